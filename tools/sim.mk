# Simulator

SIM_TOOL ?= poppy
SIM_THREADS ?= 2

# Four-state simulation. Netlists and the RTL's clock gate use the kit's cell
# models, whose timing checks and path delays are turned off. Scripts replace
# {files} by a file list and {top} by the bench module.
SIM_COMMAND = $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify -f {files} --top {top}

# Compiled two-state simulation, for netlists too large for the four-state
# run. It builds in {build}/obj and then runs the bench.
SIM_COMPILED_COMMAND = $(SIM_TOOL) verilate --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	--top-module {top} -Mdir {build}/obj -f {files} > {build}/build.log 2>&1 \
	|| { tail -20 {build}/build.log; exit 1; }; {build}/obj/V{top}

# Compiled two-state build of a bench that dumps activity. The bench opens
# the dump with $dumpfile and $dumpvars, and the run writes it as SAIF, with
# the netlist's underscore names kept. The window starts where the bench
# opens the dump, but DURATION and T0 count from time 0.
SIM_ACTIVITY_BUILD = $(SIM_TOOL) verilate --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	--trace-saif --trace-underscore --top-module {top} -Mdir {build} -f {files} > {build}/build.log 2>&1 \
	|| { tail -20 {build}/build.log; exit 1; }
SIM_ACTIVITY_RUN = {build}/V{top}

# Gate-level replay of a netlist, with the layout's delays from an SDF file
# and at zero delay, writing the activity of the nets of {scope} from time
# {from} in ps to the end. Timing checks only report, into {checks}.
SIM_REPLAY = $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f {files} --top {top} \
	--activity {activity} --activity-scope {scope} --activity-from {from}
SIM_DELAY_COMMAND = $(SIM_REPLAY) -sdf typ:{scope}={sdf} -tchk_report {checks}
SIM_ZERO_COMMAND = $(SIM_REPLAY) -nospecify

# Restate the simulator's annotation summary and timing check count of a
# run with delays in the words that scripts/glitch_power.py reads
SIM_DELAY_SUMMARY = sed -n \
	-e 's/^\[sdf\] .*cells \([0-9]*\)\/\([0-9]*\) matched.* IOPATH \([0-9]*\) (\([0-9]*\) applied).* parse errors \([0-9]*\);.*/annotation: cells \1 of \2, paths \4 of \3, parse errors \5/p' \
	-e 's/^\[tchk\] timing checks .*: \([0-9]*\) violation(s) .*/timing checks: \1 violations/p'
