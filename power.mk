# Power of the routed row under the workload

# Each grade's row is measured in its own build folder, with the bench
# clocked at the grade's period. The power check takes the period from the
# constraints and stops where the bench's clock differs.
POWER_DIR := $(BUILD_DIR)/power
POWER_PERIOD_NS := $(shell awk 'BEGIN { print $(PERIOD_PS) / 1000 }')
POWER_RUNS := off on
POWER_SIM := $(POWER_DIR)/sim
POWER_TILE := $(LG_TILE_TREE)/lane_tile

# The released layout of the top, whose RTL carries register revision 2, run
# with the project's own bench and model
POWER_TOP := $(BUILD_DIR)/lamego_trig/eco/lamego_trig
POWER_SRC := .
POWER_SOURCES := design$(GRADE_SUFFIX).json

# The typical corner, which sign-off takes for power. The SDC's driving
# cell outside the ports is an RVT buffer, so its Liberty is read too.
POWER_CORNER := tt
POWER_LIBS := $(KIT_LIBS_TT) $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

# Bench files of the sign-off description, with the package they import
POWER_BENCH := $(addprefix $(POWER_SRC)/,$(shell python3 -c 'import json; entry = json.load(open("$(POWER_SOURCES)")); \
	print(" ".join([name for name in entry["files"] if name.endswith("_pkg.sv")] + entry["bench"]["files"]))')) \
	scripts/power_activity.sv
POWER_NETLISTS := $(POWER_TOP).v $(POWER_TILE).v

sim_activity = $(subst {top},lamego_tb,$(subst {build},$(POWER_SIM),$(subst {files},$(POWER_SIM)/files.f,$(1))))

.PHONY: power power-bad

# Both runs side by side, each on one thread, then the power of each
power:
	$(MAKE) -j 2 $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)/activity.saif)
	$(MAKE) $(POWER_DIR)/passed

# Bench on the routed netlists of both levels, with the kit's cell models.
# The layouts are read as they are and never rebuilt here.
$(POWER_SIM)/built: $(POWER_SOURCES) scripts/power_activity.sv $(CHECK_CELLS) $(POWER_NETLISTS)
	@for file in $(POWER_NETLISTS); do test -f $$file || { echo "power: FAIL no netlist $$file"; exit 1; }; done
	@mkdir -p $(@D)
	@rm -f $@
	@{ printf '%s\n' $(filter %_pkg.sv,$(POWER_BENCH)); cat $(CHECK_CELLS); printf '%s\n' $(POWER_NETLISTS) \
		$(filter-out %_pkg.sv,$(POWER_BENCH)); } > $(@D)/files.f
	@echo "power: building the bench on $(POWER_TOP).v and 16 copies of $(POWER_TILE).v"
	@$(call sim_activity,$(SIM_ACTIVITY_BUILD))
	@touch $@

# Workload vectors with sequencing held, and the first cycle of the window
.SECONDARY: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)/cases/workload.hex)
$(POWER_DIR)/%/cases/workload.hex: scripts/power_cases.py $(POWER_SOURCES)
	@python3 scripts/power_cases.py --sequencing $* --output $(@D) --model $(POWER_SRC)/model

# Run the bench and keep the activity of the window. The dump holds every
# net of both levels, so only its windowed copy is kept.
$(POWER_DIR)/%/activity.saif: $(POWER_SIM)/built $(POWER_DIR)/%/cases/workload.hex scripts/saif_window.py
	@echo "power: workload with sequencing $*, clk $(PERIOD_PS) ps"
	@$(call sim_activity,$(SIM_ACTIVITY_RUN)) +test=workload +cases=$(@D)/cases +period_ns=$(POWER_PERIOD_NS) \
		+activity_from=$$(cat $(@D)/cases/window.txt) +activity_file=$(@D)/dump.saif > $(@D)/run.log 2>&1 \
		|| { grep 'BENCH FAIL' $(@D)/run.log; tail -5 $(@D)/run.log; exit 1; }
	@grep -q '^BENCH PASS' $(@D)/run.log || { echo "power: FAIL the bench gave no verdict"; exit 1; }
	@grep '^run workload:' $(@D)/run.log | tail -1
	@python3 scripts/saif_window.py --log $(@D)/run.log --input $(@D)/dump.saif --output $@ --clock lamego_tb/dut/clk
	@rm -f $(@D)/dump.saif

POWER_ENV := POWER_CORNER=$(POWER_CORNER) POWER_LIBS="$(POWER_LIBS)" POWER_SDC=$(LG_SDC) POWER_SCOPE=lamego_tb/dut \
	POWER_TOP_NETLIST=$(POWER_TOP).v POWER_TOP_SPEF=$(POWER_TOP).spef \
	POWER_TILE_NETLIST=$(POWER_TILE).v POWER_TILE_SPEF=$(POWER_TILE)_$(POWER_CORNER).spef

$(POWER_DIR)/passed: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)/activity.saif) scripts/power.tcl \
		$(POWER_TOP).spef $(POWER_TILE)_$(POWER_CORNER).spef
	@rm -f $@
	@$(POWER_ENV) POWER_DIR=$(POWER_DIR) POWER_RUNS="$(foreach run,$(POWER_RUNS),$(run) $(POWER_DIR)/$(run)/activity.saif)" \
		$(PNR) scripts/power.tcl > $(POWER_DIR)/power.log 2>&1 \
		|| { grep '^power:' $(POWER_DIR)/power.log; tail -5 $(POWER_DIR)/power.log; exit 1; }
	@grep '^power:' $(POWER_DIR)/power.log
	@touch $@

# Show each step failing on a bad input: a workload that also flips the
# trigger enable, a run log whose window is ten cycles long, activity read
# from the dump's scope of the window signals, which holds no net of the
# design, and constraints of another period than the bench's clock
POWER_BAD := $(POWER_DIR)/bad
POWER_BAD_PERIOD := $(if $(filter 1500,$(GRADE)),711,667)
power-bad: $(POWER_DIR)/off/activity.saif
	@rm -rf $(POWER_BAD)
	@mkdir -p $(POWER_BAD)
	@cp -r $(POWER_SRC)/model $(POWER_BAD)/model
	@sed -i 's/control ^= 2/control ^= 3/' $(POWER_BAD)/model/make_cases.py
	! cmp -s $(POWER_SRC)/model/make_cases.py $(POWER_BAD)/model/make_cases.py
	! python3 scripts/power_cases.py --sequencing on --output $(POWER_BAD)/cases --model $(POWER_BAD)/model \
		2>&1 | tee $(POWER_BAD)/cases.log
	@grep -q 'FAIL triggering is off at the apply' $(POWER_BAD)/cases.log
	@sed -n '/^(DURATION/{s/^(DURATION \([0-9]*\))$$/activity: from cycle 0 at 0 ps\nactivity: to cycle 10 at \1 ps/p;q}' \
		$(POWER_DIR)/off/activity.saif > $(POWER_BAD)/short_window.log
	! python3 scripts/saif_window.py --log $(POWER_BAD)/short_window.log --input $(POWER_DIR)/off/activity.saif \
		--output $(POWER_BAD)/short_window.saif --clock lamego_tb/dut/clk 2>&1 | tee $(POWER_BAD)/window.log
	@grep -q 'FAIL lamego_tb/dut/clk toggles .* times in 10 cycles' $(POWER_BAD)/window.log
	! $(POWER_ENV) POWER_SCOPE=lamego_tb/activity POWER_DIR=$(POWER_BAD) POWER_RUNS="off $(POWER_DIR)/off/activity.saif" \
		$(PNR) scripts/power.tcl > $(POWER_BAD)/power.log 2>&1
	@grep '^power:' $(POWER_BAD)/power.log
	@grep -q 'FAIL off: only .* of the pins have activity' $(POWER_BAD)/power.log
	! $(POWER_ENV) PERIOD_PS=$(POWER_BAD_PERIOD) POWER_DIR=$(POWER_BAD)/period \
		POWER_RUNS="off $(POWER_DIR)/off/activity.saif" $(PNR) scripts/power.tcl > $(POWER_BAD)/period.log 2>&1
	@grep '^power:' $(POWER_BAD)/period.log
	@grep -q 'FAIL off: the bench clocked clk at .* ps, the constraints at $(POWER_BAD_PERIOD) ps' $(POWER_BAD)/period.log

# Power by unit: each instance of a run sorted into the unit of its name, or
# of the registers and ports that it reaches, from the run's instance table,
# pin activity and netlists. power-units reads both runs of make power, and
# power-units-signoff the sign-off power folders of both levels, the top
# with its tiles as macros at the tile's own figure. Neither reruns power.
POWER_UNITS_DIR := $(POWER_DIR)/units
POWER_UNITS = python3 scripts/power_units.py --liberty $(KIT_LIBS_TT)
POWER_SIGNOFF_DIR := $(BUILD_DIR)/signoff
POWER_SIGNOFF_TILE := $(POWER_SIGNOFF_DIR)/lane_tile$(GRADE_SUFFIX)
POWER_SIGNOFF_TOP := $(POWER_SIGNOFF_DIR)/lamego_trig$(GRADE_SUFFIX)

# Setup slack at SS of the tile's SLVT cells on its final netlist and wires,
# from which the breakdown gives what LVT would save in cells of 16 ps or more
POWER_SLACK := $(POWER_UNITS_DIR)/lane_tile_slack.tsv
POWER_SLACK_TILE := $(LT_BUILD)/eco/lane_tile
$(POWER_SLACK): $(POWER_SLACK_TILE).v $(POWER_SLACK_TILE).spef $(LT_SDC) scripts/slvt_slack.tcl
	@mkdir -p $(@D)
	@SLACK_LIBS="$(KIT_LIBS_SS)" SLACK_NETLIST=$(POWER_SLACK_TILE) SLACK_SDC=$(LT_SDC) SLACK_OUT=$@ \
		$(PNR) scripts/slvt_slack.tcl > $(@D)/lane_tile_slack.log 2>&1 \
		|| { grep '^slack:' $(@D)/lane_tile_slack.log; tail -3 $(@D)/lane_tile_slack.log; exit 1; }
	@grep '^slack:' $(@D)/lane_tile_slack.log

# Use as: $(call power_units,NAME,TABLE,ACTIVITY,REFERENCE,NETLIST,TILE NETLIST)
define power_units
@mkdir -p $(POWER_UNITS_DIR)
@$(POWER_UNITS) --name $(1) --table $(2) --activity $(3) --reference $(4) --netlist $(5) $(if $(6),--tile-netlist $(6)) \
	--slack $(POWER_SLACK) --output $(POWER_UNITS_DIR)/$(1) > $(POWER_UNITS_DIR)/$(1).log 2>&1 \
	|| { grep '^power-units:' $(POWER_UNITS_DIR)/$(1).log; exit 1; }
@grep '^power-units:' $(POWER_UNITS_DIR)/$(1).log
endef

.PHONY: power-units power-units-signoff power-units-bad
power_units_run = $(call power_units,$(1),$(POWER_DIR)/$(1)_instances.tsv,$(POWER_DIR)/$(1)_activity.tsv,\
	$(POWER_DIR)/$(1)_power.rpt,$(POWER_TOP).v,$(POWER_TILE).v)

power-units: $(POWER_SLACK)
	$(call power_units_run,off)
	$(call power_units_run,on)

power-units-signoff: $(POWER_SLACK)
	$(call power_units,signoff_tile,$(POWER_SIGNOFF_TILE)/power/instances.tsv,$(POWER_SIGNOFF_TILE)/activity/activity.tcl,\
		$(POWER_SIGNOFF_TILE)/report.json,$(POWER_SIGNOFF_TILE)/layout/final.v)
	$(call power_units,signoff_top,$(POWER_SIGNOFF_TOP)/power/instances.tsv,$(POWER_SIGNOFF_TOP)/activity/activity.tcl,\
		$(POWER_SIGNOFF_TOP)/report.json,$(POWER_SIGNOFF_TOP)/layout/final.v,$(POWER_SIGNOFF_TILE)/layout/final.v)

# Show the breakdown failing on copies of the tile's sign-off inputs: a
# table without its instance of highest power, a table with an instance
# that the netlist lacks, half of the activity, a missing netlist, and the
# slack of only the first hundred SLVT cells
POWER_UNITS_BAD := $(POWER_DIR)/units_bad
power_units_bad = $(POWER_UNITS) --name bad --table $(or $(1),$(POWER_SIGNOFF_TILE)/power/instances.tsv) \
	--activity $(or $(2),$(POWER_SIGNOFF_TILE)/activity/activity.tcl) --reference $(POWER_SIGNOFF_TILE)/report.json \
	--netlist $(or $(3),$(POWER_SIGNOFF_TILE)/layout/final.v) --output $(POWER_UNITS_BAD)/units
power-units-bad: $(POWER_SLACK)
	@rm -rf $(POWER_UNITS_BAD)
	@mkdir -p $(POWER_UNITS_BAD)
	awk -F'\t' 'NR == FNR { if (FNR > 1 && $$6 > most) { most = $$6; row = FNR }; next } FNR != row' \
		$(POWER_SIGNOFF_TILE)/power/instances.tsv $(POWER_SIGNOFF_TILE)/power/instances.tsv > $(POWER_UNITS_BAD)/dropped.tsv
	@! $(call power_units_bad,$(POWER_UNITS_BAD)/dropped.tsv) > $(POWER_UNITS_BAD)/dropped.log 2>&1
	grep 'FAIL bad: the units sum to .* the run.s total is' $(POWER_UNITS_BAD)/dropped.log
	awk -F'\t' '!done && /^_[0-9]+_\t/ { sub(/^_/, "_renamed"); done = 1 } 1' \
		$(POWER_SIGNOFF_TILE)/power/instances.tsv > $(POWER_UNITS_BAD)/renamed.tsv
	@! $(call power_units_bad,$(POWER_UNITS_BAD)/renamed.tsv) > $(POWER_UNITS_BAD)/renamed.log 2>&1
	grep 'FAIL bad: 1 instances of the table are not in the netlists, such as _renamed' $(POWER_UNITS_BAD)/renamed.log
	awk 'NR % 2' $(POWER_SIGNOFF_TILE)/activity/activity.tcl > $(POWER_UNITS_BAD)/activity.tcl
	@! $(call power_units_bad,,$(POWER_UNITS_BAD)/activity.tcl) > $(POWER_UNITS_BAD)/activity.log 2>&1
	grep 'FAIL bad: only .* of the pins have activity' $(POWER_UNITS_BAD)/activity.log
	@! $(call power_units_bad,,,$(POWER_UNITS_BAD)/final.v) > $(POWER_UNITS_BAD)/netlist.log 2>&1
	grep 'FAIL missing input $(POWER_UNITS_BAD)/final.v' $(POWER_UNITS_BAD)/netlist.log
	head -101 $(POWER_SLACK) > $(POWER_UNITS_BAD)/slack.tsv
	@! $(call power_units_bad) --slack $(POWER_UNITS_BAD)/slack.tsv > $(POWER_UNITS_BAD)/slack.log 2>&1
	grep 'FAIL bad: .* SLVT cells of the tile have no slack in $(POWER_UNITS_BAD)/slack.tsv' $(POWER_UNITS_BAD)/slack.log

# Glitch power of the tile. Lane 8's ports under the sign-off workload are
# recorded from the RTL bench and replayed on the routed tile twice, at zero
# delay and with the typical corner's delays from SDF, over the same window.
# The extra toggles of the second run are the glitches, and the timer prices
# both runs from the tile's wires and the Liberty files at TT. Give another
# ECO stage folder in GLITCH_TILE_DIR.
GLITCH_DIR := build/glitch/$(GRADE)
GLITCH_TILE_DIR ?= $(LT_BUILD)/eco
GLITCH_TILE = $(GLITCH_TILE_DIR)/lane_tile
GLITCH_FROM := 1000
GLITCH_TO := 4800
GLITCH_RECORD := $(GLITCH_DIR)/record
GLITCH_SDF := $(GLITCH_DIR)/sdf/lane_tile.sdf
GLITCH_ENV = GLITCH_LIBS="$(KIT_LIBS_TT)" GLITCH_NETLIST=$(GLITCH_TILE).v GLITCH_SPEF=$(GLITCH_TILE).spef \
	GLITCH_SDC=$(GLITCH_TILE).sdc

# The inputs change this long after the tile's mean clock arrival, the
# launch of the lateral budget at SS, which is late for TT
GLITCH_LEAD_PS := $(if $(filter 1500,$(GRADE)),150,158)

.PHONY: power-glitch power-glitch-bad
power-glitch: $(GLITCH_DIR)/passed

# Record lane 8's inputs and outputs in every cycle of the workload
$(GLITCH_RECORD)/inputs.hex: $(POWER_SOURCES) scripts/glitch_record.sv scripts/glitch_ports.svh $(CHECK_CELLS) \
		tests/cases/workload.hex
	@mkdir -p $(@D)
	@{ echo +incdir+scripts; cat $(CHECK_CELLS); printf '%s\n' $(filter %_pkg.sv,$(POWER_BENCH)); \
		python3 -c 'import json; entry = json.load(open("$(POWER_SOURCES)")); \
		print("\n".join([name for name in entry["files"] if not name.endswith("_pkg.sv")] + entry["bench"]["files"]))'; \
		echo scripts/glitch_record.sv; } > $(@D)/files.f
	@echo "glitch: recording lane 8 under the workload, clk $(PERIOD_PS) ps"
	@$(subst {files},$(@D)/files.f,$(subst {top},lamego_tb,$(SIM_COMMAND))) +test=workload +cases=tests/cases \
		+period_ns=$(POWER_PERIOD_NS) +record_inputs=$@.new +record_outputs=$(@D)/outputs.hex > $(@D)/run.log 2>&1 \
		|| { tail -5 $(@D)/run.log; echo "glitch: FAIL the workload stopped"; exit 1; }
	@grep -q '^BENCH PASS' $(@D)/run.log || { echo "glitch: FAIL the workload gave no verdict"; exit 1; }
	@grep '^record:' $(@D)/run.log
	@mv $@.new $@

# Write the tile's delays at TT and the clock arrival that the ports count from
$(GLITCH_SDF): $(GLITCH_TILE).v $(GLITCH_TILE).spef $(GLITCH_TILE).sdc scripts/glitch_sdf.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@$(GLITCH_ENV) GLITCH_SDF=$@ GLITCH_ARRIVAL=$(@D)/arrival_ps.txt $(PNR) scripts/glitch_sdf.tcl > $(@D)/sdf.log 2>&1 \
		|| { grep '^sdf:' $(@D)/sdf.log; tail -5 $(@D)/sdf.log; exit 1; }
	@grep '^sdf:' $(@D)/sdf.log

# Use as: $(call glitch_replay,COMMAND,FOLDER,SDF,INPUTS), after glitch_timing
glitch_replay = $(subst {files},$(GLITCH_DIR)/files.f,$(subst {top},glitch_tb,$(subst {scope},glitch_tb.dut,\
	$(subst {activity},$(2)/activity.saif,$(subst {from},$$from,$(subst {sdf},$(3),$(subst {checks},$(2)/checks.tsv,$(1)))))))) \
	+vectors=$(strip $(4)) +expected=$(GLITCH_RECORD)/outputs.hex +period_ns=$(POWER_PERIOD_NS) +input_delay_ns=$$input_ns \
	+window_from=$(GLITCH_FROM) +window_to=$(GLITCH_TO) > $(2)/run.log 2>&1
glitch_timing = from=$$(( $(GLITCH_FROM) * $(PERIOD_PS) + $(PERIOD_PS) - $(PERIOD_PS) / 2 - 10 )); \
	input_ns=$$(awk "BEGIN { print ($$(cat $(GLITCH_DIR)/sdf/arrival_ps.txt) + $(GLITCH_LEAD_PS)) / 1000 }")

$(GLITCH_DIR)/files.f: $(CHECK_CELLS) $(GLITCH_TILE).v scripts/glitch_bench.sv scripts/glitch_ports.svh
	@mkdir -p $(@D)
	@{ echo +incdir+scripts; cat $(CHECK_CELLS); printf '%s\n' $(GLITCH_TILE).v scripts/glitch_bench.sv; } > $@

# Replay at zero delay and with the delays, each on its own threads
GLITCH_REPLAY_IN := $(GLITCH_DIR)/files.f $(GLITCH_RECORD)/inputs.hex $(GLITCH_SDF)
$(GLITCH_DIR)/zero/activity.saif: $(GLITCH_REPLAY_IN)
	@mkdir -p $(@D)
	@echo "glitch: replay at zero delay, cycles $(GLITCH_FROM) to $(GLITCH_TO)"
	@$(glitch_timing); $(call glitch_replay,$(SIM_ZERO_COMMAND),$(@D),,$(GLITCH_RECORD)/inputs.hex) \
		|| { tail -5 $(@D)/run.log; echo "glitch: FAIL the replay at zero delay stopped"; exit 1; }
	@grep '^replay: outputs' $(@D)/run.log

$(GLITCH_DIR)/delay/activity.saif: $(GLITCH_REPLAY_IN)
	@mkdir -p $(@D)
	@echo "glitch: replay with the delays of $(GLITCH_SDF), cycles $(GLITCH_FROM) to $(GLITCH_TO)"
	@$(glitch_timing); $(call glitch_replay,$(SIM_DELAY_COMMAND),$(@D),$(GLITCH_SDF),$(GLITCH_RECORD)/inputs.hex) \
		|| { tail -5 $(@D)/run.log; echo "glitch: FAIL the replay with delays stopped"; exit 1; }
	@$(SIM_DELAY_SUMMARY) $(@D)/run.log > $(@D)/annotation.txt
	@cat $(@D)/annotation.txt
	@grep '^replay: outputs' $(@D)/run.log

# Give every pin its net's activity, then price each run
$(GLITCH_DIR)/%/power.tsv: $(GLITCH_DIR)/%/activity.saif scripts/glitch_activity.py scripts/glitch_power.tcl
	@python3 scripts/glitch_activity.py --saif $< --log $(@D)/run.log --netlist $(GLITCH_TILE).v --output $(@D)/pins.saif
	@$(GLITCH_ENV) GLITCH_RUN=$* GLITCH_ACTIVITY=$(@D)/pins.saif GLITCH_OUT=$(@D)/power \
		$(PNR) scripts/glitch_power.tcl > $(@D)/power.log 2>&1 || { grep '^glitch:' $(@D)/power.log; tail -5 $(@D)/power.log; exit 1; }
	@grep '^glitch:' $(@D)/power.log

$(GLITCH_DIR)/passed: $(GLITCH_DIR)/zero/power.tsv $(GLITCH_DIR)/delay/power.tsv scripts/glitch_power.py
	@rm -f $@
	@python3 scripts/glitch_power.py --name $(GRADE) --netlist $(GLITCH_TILE).v --zero $(GLITCH_DIR)/zero \
		--delay $(GLITCH_DIR)/delay --output $(GLITCH_DIR)/units | tee $(GLITCH_DIR)/glitch.log
	@touch $@

# Show the check failing on a missing SDF file, on an SDF whose every other
# cell names no instance of the tile, and on inputs one cycle early
GLITCH_BAD := $(GLITCH_DIR)/bad
power-glitch-bad: $(GLITCH_DIR)/passed
	@rm -rf $(GLITCH_BAD)
	@mkdir -p $(GLITCH_BAD)/missing $(GLITCH_BAD)/renamed $(GLITCH_BAD)/early
	-@$(glitch_timing); $(call glitch_replay,$(SIM_DELAY_COMMAND),$(GLITCH_BAD)/missing,$(GLITCH_BAD)/missing.sdf,\
		$(GLITCH_RECORD)/inputs.hex)
	@$(SIM_DELAY_SUMMARY) $(GLITCH_BAD)/missing/run.log > $(GLITCH_BAD)/missing/annotation.txt
	! python3 scripts/glitch_power.py --name missing --netlist $(GLITCH_TILE).v --zero $(GLITCH_DIR)/zero \
		--delay $(GLITCH_BAD)/missing --output $(GLITCH_BAD)/missing/units 2>&1 | tee $(GLITCH_BAD)/missing.log
	@grep -q 'FAIL missing: the run with delays reports no annotation' $(GLITCH_BAD)/missing.log
	awk '/^ *\(INSTANCE [^)]/ && ++count % 2 { sub(/\(INSTANCE /, "(INSTANCE renamed_") } 1' $(GLITCH_SDF) \
		> $(GLITCH_BAD)/renamed.sdf
	-@$(glitch_timing); $(call glitch_replay,$(SIM_DELAY_COMMAND),$(GLITCH_BAD)/renamed,$(GLITCH_BAD)/renamed.sdf,\
		$(GLITCH_RECORD)/inputs.hex)
	@$(SIM_DELAY_SUMMARY) $(GLITCH_BAD)/renamed/run.log > $(GLITCH_BAD)/renamed/annotation.txt
	! python3 scripts/glitch_power.py --name renamed --netlist $(GLITCH_TILE).v --zero $(GLITCH_DIR)/zero \
		--delay $(GLITCH_BAD)/renamed --output $(GLITCH_BAD)/renamed/units 2>&1 | tee $(GLITCH_BAD)/renamed.log
	@grep -q 'FAIL renamed: the delays reach .* of .* cells' $(GLITCH_BAD)/renamed.log
	tail -n +2 $(GLITCH_RECORD)/inputs.hex > $(GLITCH_BAD)/early.hex
	-@$(glitch_timing); $(call glitch_replay,$(SIM_ZERO_COMMAND),$(GLITCH_BAD)/early,,$(GLITCH_BAD)/early.hex)
	! python3 scripts/glitch_power.py --name early --netlist $(GLITCH_TILE).v --zero $(GLITCH_BAD)/early \
		--delay $(GLITCH_DIR)/delay --output $(GLITCH_BAD)/early/units 2>&1 | tee $(GLITCH_BAD)/early.log
	@grep -q "FAIL early, zero: the replay's outputs differ from lane 8's" $(GLITCH_BAD)/early.log
