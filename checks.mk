# Project checks beside sign-off

include $(TOOLS_DIR)/sim.mk

CHECKS_DIR := $(BUILD_DIR)/checks
CHECK_THREADS ?= 2
CHECK_OPENROAD := openroad -no_splash -threads $(CHECK_THREADS) -exit

# Inputs from the flow, which the checks read as they are and never rebuild.
# Every check has a -bad target that passes only when the check fails on its
# bad input for the expected reason.
CHECK_TILE_SYNTH ?= $(BUILD_DIR)/lane_tile/synth/lane_tile.v
CHECK_TOP_SYNTH ?= $(BUILD_DIR)/lamego_trig/synth/lamego_trig.v
CHECK_TILE_PLACED ?= $(BUILD_DIR)/lane_tile/place/lane_tile.def
CHECK_TILE_FINAL ?= $(BUILD_DIR)/lane_tile/eco/lane_tile.def
CHECK_TOP_FINAL ?= $(BUILD_DIR)/lamego_trig/eco/lamego_trig.def
CHECK_TILE_LEF ?= $(BUILD_DIR)/lamego_trig/tile_tree/lane_tile.lef
CHECK_SLACK_STAGES ?= lane_tile/place lane_tile/place/shift lane_tile/clock lane_tile/route lane_tile/recover \
	lane_tile/recover/shift lane_tile/eco lane_tile/eco/shift \
	lamego_trig/place lamego_trig/clock lamego_trig/route lamego_trig/recover lamego_trig/recover/shift lamego_trig/eco \
	lamego_trig/eco/shift

.PHONY: checks checks-bad checks-bench checks-gating-bad \
	checks-xcheck checks-scan-tile checks-scan-top checks-vt checks-holdbuf checks-slack \
	checks-xcheck-bad checks-scan-tile-bad checks-scan-top-bad checks-vt-bad checks-holdbuf-bad checks-slack-bad \
	checks-gds-bad

checks: checks-bench checks-xcheck checks-scan-tile checks-scan-top checks-vt checks-holdbuf checks-slack
checks-bad: checks-gating-bad checks-linger-bad checks-xcheck-bad checks-scan-tile-bad checks-scan-top-bad checks-vt-bad checks-holdbuf-bad \
	checks-slack-bad checks-gds-bad

# Run every testbench run in Verilator with the clock gating checks and the
# timestamp run, which reach inside the design and so stay out of the
# sign-off command's bench. The highpass run, which sets highpass on each
# source alone, runs here too, since the sign-off bench takes no more runs.
BENCH_RUNS := workload reset_main reset_reg backpressure sequence midstream fraction select saturation regcdc \
	rounding restart timestamp highpass reset_linger
checks-bench:
	@mkdir -p $(CHECKS_DIR)/bench
	BENCH_BUILD=$(abspath $(CHECKS_DIR)/bench) BENCH_JOBS=4 sh tb/run_bench.sh $(BENCH_RUNS) 2>&1 | tee $(CHECKS_DIR)/bench.log

# Fail the clock gating checks on copies of the RTL with one gate enable
# forced open or shut. Each case names the file, the gate and its new enable,
# and the start of the failure that the workload must end with.
GATING_BAD_DIR := $(CHECKS_DIR)/gating-bad
GATING_BAD := load_open delay_shut staged_shut word_open
gating_bad_file.load_open := rtl/tile_interpolator.sv
gating_bad_gate.load_open := first_load_gate
gating_bad_enable.load_open := 1'b1
gating_bad_line.load_open := crossing gating: .*gen_source\[0\]\.interpolator\.first_load_gate.* pulses with no valid sample
gating_bad_file.delay_shut := rtl/lane_tile.sv
gating_bad_gate.delay_shut := delay_gate
gating_bad_enable.delay_shut := rst
gating_bad_line.delay_shut := delay line: .*delay_gate.* stays off while a highpass output select will read
gating_bad_file.staged_shut := rtl/trig_registers.sv
gating_bad_gate.staged_shut := staged_gate
gating_bad_enable.staged_shut := reset
gating_bad_line.staged_shut := register file: .*staged_gate.* pulses 0 times in the write of
gating_bad_file.word_open := rtl/trig_event.sv
gating_bad_gate.word_open := word_gate
gating_bad_enable.word_open := 1'b1
gating_bad_line.word_open := event word: .*word_gate.* pulses with no event_trigger in the cycle after it

checks-gating-bad: $(addprefix checks-gating-bad-,$(GATING_BAD))

.PHONY: $(addprefix checks-gating-bad-,$(GATING_BAD))
$(addprefix checks-gating-bad-,$(GATING_BAD)): checks-gating-bad-%:
	rm -rf $(GATING_BAD_DIR)/$*
	mkdir -p $(GATING_BAD_DIR)/$*/src/tests/cases
	cp -r rtl tb $(GATING_BAD_DIR)/$*/src/
	cp tests/cases/workload.hex $(GATING_BAD_DIR)/$*/src/tests/cases/
	sed -i "/ $(gating_bad_gate.$*) (/,/);/s/\.enable *(.*)/.enable ($(gating_bad_enable.$*))/" \
		$(GATING_BAD_DIR)/$*/src/$(gating_bad_file.$*)
	! cmp -s $(gating_bad_file.$*) $(GATING_BAD_DIR)/$*/src/$(gating_bad_file.$*)
	! BENCH_BUILD=$(abspath $(GATING_BAD_DIR)/$*/bench) BENCH_JOBS=4 sh $(GATING_BAD_DIR)/$*/src/tb/run_bench.sh workload \
		2>&1 | tee $(GATING_BAD_DIR)/$*.log
	grep -q '^FAIL  workload .*BENCH FAIL: $(gating_bad_line.$*)' $(GATING_BAD_DIR)/$*.log

# Fail the reset_linger run on a copy of the RTL whose register port starts
# an access for a request that it has already acknowledged, as it did before
# a request acknowledged ahead of a reset was marked
LINGER_BAD_DIR := $(CHECKS_DIR)/linger-bad
.PHONY: checks-linger-bad
checks-linger-bad:
	rm -rf $(LINGER_BAD_DIR)
	mkdir -p $(LINGER_BAD_DIR)/src/tests/cases
	cp -r rtl tb $(LINGER_BAD_DIR)/src/
	cp tests/cases/reset_linger.hex $(LINGER_BAD_DIR)/src/tests/cases/
	sed -i 's/ & ~acknowledged & / \& /' $(LINGER_BAD_DIR)/src/rtl/trig_port.sv
	! cmp -s rtl/trig_port.sv $(LINGER_BAD_DIR)/src/rtl/trig_port.sv
	! BENCH_BUILD=$(abspath $(LINGER_BAD_DIR)/bench) BENCH_JOBS=4 sh $(LINGER_BAD_DIR)/src/tb/run_bench.sh reset_linger \
		2>&1 | tee $(LINGER_BAD_DIR).log
	grep -q '^FAIL  reset_linger .*BENCH FAIL: second acknowledgement for the access to 0002' $(LINGER_BAD_DIR).log

# Cell models. The platform has Verilog models of the RVT cells only, so the
# LVT and SLVT cells take renamed copies, which have the same function.
KIT_CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
KIT_MODELS := $(KIT_CELL_MODELS) $(PLATFORM_DIR)/verilog/stdcell/empty.v
CHECK_CELLS := $(CHECKS_DIR)/cells/cells.f

$(CHECK_CELLS): $(KIT_MODELS) checks.mk
	@test -n "$(KIT_CELL_MODELS)" || { echo "checks: no cell models in $(PLATFORM_DIR)"; exit 1; }
	@mkdir -p $(@D)
	@rm -f $@.new
	@for model in $(KIT_MODELS); do \
		for flavour in R L SL; do \
			copy=$(@D)/$$(basename $$model .v)_$$flavour.v; \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $$copy; \
			echo $$copy >> $@.new; \
		done; \
	done
	@mv $@.new $@

# Four-state reset check on the RTL, on the RTL with the synthesized tile,
# and on both synthesized netlists
checks-xcheck: $(CHECK_CELLS)
	SIM_COMMAND='$(SIM_COMMAND)' scripts/reset_xcheck.sh --cells $(CHECK_CELLS) \
		--build $(CHECKS_DIR)/xcheck/rtl 2>&1 | tee $(CHECKS_DIR)/xcheck-rtl.log
	SIM_COMMAND='$(SIM_COMMAND)' scripts/reset_xcheck.sh --cells $(CHECK_CELLS) --tile-netlist $(CHECK_TILE_SYNTH) \
		--build $(CHECKS_DIR)/xcheck/tile_netlist 2>&1 | tee $(CHECKS_DIR)/xcheck-netlist.log
	SIM_COMMAND='$(SIM_COMMAND)' scripts/reset_xcheck.sh --cells $(CHECK_CELLS) --tile-netlist $(CHECK_TILE_SYNTH) \
		--top-netlist $(CHECK_TOP_SYNTH) --build $(CHECKS_DIR)/xcheck/netlists 2>&1 | tee $(CHECKS_DIR)/xcheck-netlists.log

# Fail on a copy of the RTL whose event counter lost its reset
CHECK_XCHECK_BAD := $(CHECKS_DIR)/xcheck-bad
checks-xcheck-bad: $(CHECK_CELLS)
	rm -rf $(CHECK_XCHECK_BAD)
	mkdir -p $(CHECK_XCHECK_BAD)
	cp -r rtl $(CHECK_XCHECK_BAD)/rtl
	sed -i "/event_number <= '0;/d" $(CHECK_XCHECK_BAD)/rtl/trig_event.sv
	! cmp -s rtl/trig_event.sv $(CHECK_XCHECK_BAD)/rtl/trig_event.sv
	! SIM_COMMAND='$(SIM_COMMAND)' scripts/reset_xcheck.sh --cells $(CHECK_CELLS) --rtl $(CHECK_XCHECK_BAD)/rtl \
		--build $(CHECK_XCHECK_BAD) 2>&1 | tee $(CHECKS_DIR)/xcheck-bad.log
	grep -q 'event_data is unknown while event_valid is high' $(CHECKS_DIR)/xcheck-bad.log

# Clock gate cells that the scan check must find with their SE on scan_en:
# every gate of the RTL, and in the tile the idle gate of the spare flops
SCAN_TILE_GATES := 85
SCAN_TOP_GATES := 23

# Scan shift through every chain of the routed tile, four-state
CHECK_SCAN_TILE := $(CHECKS_DIR)/scan-tile
checks-scan-tile: $(CHECK_CELLS)
	@mkdir -p $(CHECK_SCAN_TILE)
	SCAN_DEF=$(CHECK_TILE_FINAL) SCAN_NETLIST=$(CHECK_SCAN_TILE)/lane_tile.v \
		$(CHECK_OPENROAD) scripts/scan_shift.tcl > $(CHECK_SCAN_TILE)/netlist.log 2>&1 \
		|| { tail -5 $(CHECK_SCAN_TILE)/netlist.log; exit 1; }
	SIM_COMMAND='$(SIM_COMMAND)' scripts/scan_shift.py --top lane_tile --unscanned 'spare_*' \
		--gates lane_tile=$(SCAN_TILE_GATES) --netlist $(CHECK_SCAN_TILE)/lane_tile.v \
		--models $(CHECK_CELLS) --build $(CHECK_SCAN_TILE) --timeout 300 2>&1 | tee $(CHECKS_DIR)/scan-tile.log

# Fail on the tile netlist with chain 3 cut in the middle, and on the tile
# netlist without the delay line's clock gate
checks-scan-tile-bad: checks-scan-tile
	scripts/scan_shift.py --top lane_tile --netlist $(CHECK_SCAN_TILE)/lane_tile.v --models $(CHECK_CELLS) \
		--build $(CHECK_SCAN_TILE)-bad --break-chain 3 --out $(CHECK_SCAN_TILE)/lane_tile_cut.v
	! SIM_COMMAND='$(SIM_COMMAND)' scripts/scan_shift.py --top lane_tile --unscanned 'spare_*' \
		--netlist $(CHECK_SCAN_TILE)/lane_tile_cut.v \
		--models $(CHECK_CELLS) --build $(CHECK_SCAN_TILE)-bad --timeout 300 2>&1 | tee $(CHECKS_DIR)/scan-tile-bad.log
	grep -q 'FAIL chain 3: the pattern never reaches' $(CHECKS_DIR)/scan-tile-bad.log
	scripts/scan_shift.py --top lane_tile --netlist $(CHECK_SCAN_TILE)/lane_tile.v --models $(CHECK_CELLS) \
		--build $(CHECK_SCAN_TILE)-bad --remove-gate delay_gate.gate --out $(CHECK_SCAN_TILE)/lane_tile_ungated.v
	! SIM_COMMAND='$(SIM_COMMAND)' scripts/scan_shift.py --top lane_tile --unscanned 'spare_*' \
		--gates lane_tile=$(SCAN_TILE_GATES) --netlist $(CHECK_SCAN_TILE)/lane_tile_ungated.v \
		--models $(CHECK_CELLS) --build $(CHECK_SCAN_TILE)-bad --timeout 300 2>&1 | tee $(CHECKS_DIR)/scan-tile-gate-bad.log
	grep -q 'FAIL lane_tile has $(shell expr $(SCAN_TILE_GATES) - 1) clock gates, where $(SCAN_TILE_GATES) are expected' \
		$(CHECKS_DIR)/scan-tile-gate-bad.log

# Scan shift through the nine chains of the routed top with its sixteen
# tiles. The four-state run takes about six minutes at this size, so the
# compiled run is used.
CHECK_SCAN_TOP := $(CHECKS_DIR)/scan-top
checks-scan-top: $(CHECK_CELLS)
	@mkdir -p $(CHECK_SCAN_TOP)
	SCAN_DEF=$(CHECK_TILE_FINAL) SCAN_NETLIST=$(CHECK_SCAN_TOP)/lane_tile.v \
		$(CHECK_OPENROAD) scripts/scan_shift.tcl > $(CHECK_SCAN_TOP)/netlist.log 2>&1 \
		|| { tail -5 $(CHECK_SCAN_TOP)/netlist.log; exit 1; }
	MACRO_LEFS=$(CHECK_TILE_LEF) SCAN_DEF=$(CHECK_TOP_FINAL) SCAN_NETLIST=$(CHECK_SCAN_TOP)/lamego_trig.v \
		$(CHECK_OPENROAD) scripts/scan_shift.tcl >> $(CHECK_SCAN_TOP)/netlist.log 2>&1 \
		|| { tail -5 $(CHECK_SCAN_TOP)/netlist.log; exit 1; }
	SIM_COMMAND='$(SIM_COMPILED_COMMAND)' scripts/scan_shift.py --top lamego_trig --unscanned '*u_reset_sync.* spare_*' \
		--gates lane_tile=$(SCAN_TILE_GATES) --gates lamego_trig=$(SCAN_TOP_GATES) \
		--netlist $(CHECK_SCAN_TOP)/lamego_trig.v --netlist $(CHECK_SCAN_TOP)/lane_tile.v \
		--models $(CHECK_CELLS) --build $(CHECK_SCAN_TOP) --timeout 600 2>&1 | tee $(CHECKS_DIR)/scan-top.log

# Fail on the top netlist with the register clock chain cut in the middle
checks-scan-top-bad: checks-scan-top
	scripts/scan_shift.py --top lamego_trig --netlist $(CHECK_SCAN_TOP)/lamego_trig.v \
		--netlist $(CHECK_SCAN_TOP)/lane_tile.v --models $(CHECK_CELLS) --build $(CHECK_SCAN_TOP)-bad \
		--break-chain 8 --out $(CHECK_SCAN_TOP)/lamego_trig_cut.v
	! SIM_COMMAND='$(SIM_COMPILED_COMMAND)' scripts/scan_shift.py --top lamego_trig --unscanned '*u_reset_sync.* spare_*' \
		--netlist $(CHECK_SCAN_TOP)/lamego_trig_cut.v --netlist $(CHECK_SCAN_TOP)/lane_tile.v \
		--models $(CHECK_CELLS) --build $(CHECK_SCAN_TOP)-bad --timeout 600 2>&1 | tee $(CHECKS_DIR)/scan-top-bad.log
	grep -q 'FAIL chain 8: the pattern never reaches' $(CHECKS_DIR)/scan-top-bad.log

# SLVT share of the routed tile, and of the routed top with every tile
# counted cell by cell
checks-vt:
	@mkdir -p $(CHECKS_DIR)
	CHECK_DEF=$(CHECK_TILE_FINAL) $(CHECK_OPENROAD) scripts/vt_share.tcl 2>&1 | tee $(CHECKS_DIR)/vt-tile.log | grep '^vt:'
	CHECK_DEF=$(CHECK_TOP_FINAL) MACRO_LEFS=$(CHECK_TILE_LEF) MACRO_DEFS=$(CHECK_TILE_FINAL) \
		$(CHECK_OPENROAD) scripts/vt_share.tcl 2>&1 | tee $(CHECKS_DIR)/vt-top.log | grep '^vt:'

# Fail on a DEF with 40% SLVT cells, and on a missing DEF
checks-vt-bad:
	@mkdir -p $(CHECKS_DIR)
	! CHECK_DEF=tests/cases/checks/vt_over.def $(CHECK_OPENROAD) scripts/vt_share.tcl 2>&1 | tee $(CHECKS_DIR)/vt-bad.log
	grep -q 'FAIL the SLVT share is over the limit' $(CHECKS_DIR)/vt-bad.log
	! CHECK_DEF=$(CHECKS_DIR)/missing.def $(CHECK_OPENROAD) scripts/vt_share.tcl 2>&1 | tee $(CHECKS_DIR)/vt-missing.log
	grep -q 'FAIL missing input' $(CHECKS_DIR)/vt-missing.log

# Hold buffer area of the routed tile and of the top's own cells
checks-holdbuf:
	@mkdir -p $(CHECKS_DIR)
	CHECK_DEF=$(CHECK_TILE_FINAL) $(CHECK_OPENROAD) scripts/hold_buffers.tcl 2>&1 | tee $(CHECKS_DIR)/holdbuf-tile.log \
		| grep '^hold:'
	CHECK_DEF=$(CHECK_TOP_FINAL) MACRO_LEFS=$(CHECK_TILE_LEF) MACRO_DEFS=$(CHECK_TILE_FINAL) \
		$(CHECK_OPENROAD) scripts/hold_buffers.tcl 2>&1 \
		| tee $(CHECKS_DIR)/holdbuf-top.log | grep '^hold:'

# Fail on a DEF whose hold delay cells take a quarter of the area, and on a
# missing DEF
checks-holdbuf-bad:
	@mkdir -p $(CHECKS_DIR)
	! CHECK_DEF=tests/cases/checks/hold_over.def $(CHECK_OPENROAD) scripts/hold_buffers.tcl 2>&1 \
		| tee $(CHECKS_DIR)/holdbuf-bad.log
	grep -q 'FAIL the hold buffer area is over the limit' $(CHECKS_DIR)/holdbuf-bad.log
	! CHECK_DEF=$(CHECKS_DIR)/missing.def $(CHECK_OPENROAD) scripts/hold_buffers.tcl 2>&1 | tee $(CHECKS_DIR)/holdbuf-missing.log
	grep -q 'FAIL missing input' $(CHECKS_DIR)/holdbuf-missing.log

# Slack of each stage against the pending list, as BLOCK/STAGE or
# BLOCK/STAGE/MODE. Every stage is checked before the target fails.
checks-slack:
	@mkdir -p $(CHECKS_DIR)
	@( status=0; \
	for stage in $(CHECK_SLACK_STAGES); do \
		set -- $${stage//\// }; \
		scripts/check_slack.py $$1 $$2 $${3:+--mode $$3} --build $(BUILD_DIR) --name $$1$(GRADE_SUFFIX) || status=1; \
	done; exit $$status ) 2>&1 | tee $(CHECKS_DIR)/slack.log

# Fail on a summary with negative setup slack that the pending list lacks,
# and on an ECO summary with negative hold slack at SS
checks-slack-bad:
	@mkdir -p $(CHECKS_DIR)
	! scripts/check_slack.py lane_tile place --summary tests/cases/checks/slack_summary.txt \
		--pending tests/cases/checks/slack_pending 2>&1 | tee $(CHECKS_DIR)/slack-bad.log
	grep -q 'FAIL setup: worst slack -12.4 ps' $(CHECKS_DIR)/slack-bad.log
	! scripts/check_slack.py lane_tile eco --summary tests/cases/checks/slack_summary_eco.txt \
		--pending tests/cases/checks/slack_pending 2>&1 | tee $(CHECKS_DIR)/slack-bad-eco.log
	grep -q 'FAIL hold_ss: worst slack -1.6 ps, and tests/cases/checks/slack_pending has no row lane_tile_eco_hold_ss_wns_ps' \
		$(CHECKS_DIR)/slack-bad-eco.log

# Fail to stream a DEF that places a cell with no layout
checks-gds-bad:
	@mkdir -p $(CHECKS_DIR)
	! $(KLAYOUT) -rd def=tests/cases/checks/gds_no_layout.def -rd out=$(CHECKS_DIR)/gds-bad.gds \
		-r scripts/stream_gds.py 2>&1 | tee $(CHECKS_DIR)/gds-bad.log
	grep -q 'FAIL gds_no_layout places cells that no given GDS file draws: INVx9_ASAP7_75t_L' $(CHECKS_DIR)/gds-bad.log
	test ! -e $(CHECKS_DIR)/gds-bad.gds
# Routed layout check of each level, on the final layout after the hold ECO:
# constraints, placement, macros, supplies, wires and the router's
# violations, then the stage's slack in both modes against the pending list.
# Each -bad target passes only when the check fails on every bad input for
# the expected reason.

ROUTE_CHECK_DIR ?= $(BUILD_DIR)/route_check
ROUTE_CHECK := scripts/check_route.tcl

.PHONY: lane_tile-route-check lane_tile-route-check-bad lamego_trig-route-check lamego_trig-route-check-bad

# Run the check and the slack of a level's routing stage, and fail after both
# if either fails: $(call route_check,BLOCK,ENV)
define route_check
	@mkdir -p $(ROUTE_CHECK_DIR)/$(1)
	@status=0; \
	$(2) $(OPENROAD) $(ROUTE_CHECK) > $(ROUTE_CHECK_DIR)/$(1)/check.log 2>&1 || status=1; \
	grep '^route_check:' $(ROUTE_CHECK_DIR)/$(1)/check.log || status=1; \
	grep -q '^route_check: passed$$' $(ROUTE_CHECK_DIR)/$(1)/check.log || status=1; \
	scripts/check_slack.py $(1) eco --build $(BUILD_DIR) --name $(1)$(GRADE_SUFFIX) || status=1; \
	scripts/check_slack.py $(1) eco --mode shift --build $(BUILD_DIR) --name $(1)$(GRADE_SUFFIX) || status=1; \
	exit $$status
endef

# Bad inputs, each with the check's settings and the line it must print
route_bad_env.wire_removed := ROUTE_CHECK_EDIT=tests/cases/route_wire_removed.tcl
route_bad_line.wire_removed := FAIL unrouted 1 signal nets with pins have no wire
route_bad_env.wire_cut := ROUTE_CHECK_EDIT=tests/cases/route_wire_cut.tcl
route_bad_line.wire_cut := FAIL opens 1 nets leave pins apart
route_bad_env.supply_pin_off := ROUTE_CHECK_EDIT=tests/cases/route_supply_pin_off.tcl
route_bad_line.supply_pin_off := FAIL supply_pins 1 supply pins off VDD and VSS
route_bad_env.rail_cut := ROUTE_CHECK_EDIT=tests/cases/route_rail_cut.tcl
route_bad_line.rail_cut := FAIL power_VDD 2 shapes and
route_bad_env.register_unclocked := ROUTE_CHECK_EDIT=tests/cases/route_register_unclocked.tcl
route_bad_line.register_unclocked := FAIL setup There is 1 unclocked register/latch pin
route_bad_env.filler_overlap := ROUTE_CHECK_EDIT=tests/cases/route_filler_overlap.tcl
route_bad_line.filler_overlap := FAIL placement .*Overlap check failed
route_bad_env.drc_short := ROUTE_CHECK_DRC=tests/cases/route_drc_short.rpt
route_bad_line.drc_short := FAIL drc 1 violations in tests/cases/route_drc_short.rpt: 1 Short
route_bad_env.drc_unreadable := ROUTE_CHECK_DRC=tests/cases/route_unmatched_port.sdc
route_bad_line.drc_unreadable := FAIL drc cannot read tests/cases/route_unmatched_port.sdc at line 1
route_bad_env.tile_off_grid := ROUTE_CHECK_EDIT=tests/cases/lamego_trig_tile_off_grid.tcl
route_bad_line.tile_off_grid := FAIL macros tile.*off the 0.054 by 0.270 um site grid
route_bad_env.tile_on_tile := ROUTE_CHECK_EDIT=tests/cases/lamego_trig_tile_on_tile.tcl
route_bad_line.tile_on_tile := FAIL macros tile.*overlaps tile

# Run the check on one bad input: $(call route_check_bad,BLOCK,CASE,ENV)
define route_check_bad
	@mkdir -p $(ROUTE_CHECK_DIR)/$(1)/bad
	! $(3) $(route_bad_env.$(2)) $(OPENROAD) $(ROUTE_CHECK) > $(ROUTE_CHECK_DIR)/$(1)/bad/$(2).log 2>&1
	@grep '^route_check: FAIL' $(ROUTE_CHECK_DIR)/$(1)/bad/$(2).log
	@grep -q '^route_check: $(route_bad_line.$(2))' $(ROUTE_CHECK_DIR)/$(1)/bad/$(2).log
endef

# Lane tile
LT_ROUTE_CHECK_ENV := ROUTE_CHECK_DEF=$(LT_BUILD)/eco/lane_tile.def ROUTE_CHECK_SDC=$(LT_BUILD)/eco/lane_tile.sdc \
	ROUTE_CHECK_DRC=$(LT_BUILD)/eco/reports/drc.rpt

lane_tile-route-check: $(LT_BUILD)/eco/lane_tile.odb
	$(call route_check,lane_tile,$(LT_ROUTE_CHECK_ENV))

# One target for each bad input, so that they can run side by side. The
# unreadable DRC report is a file in another format, the constraints case
# adds an SDC line whose port matches nothing, and the last case gives no
# DRC report at all. The ECO's own checks of the clock tree and the kept
# cells, and the power recovery stage's check, run with them.
LT_ROUTE_BAD := wire_removed wire_cut supply_pin_off rail_cut register_unclocked filler_overlap drc_short drc_unreadable
LT_ROUTE_BAD_TARGETS := $(addprefix lane_tile-route-bad-,$(LT_ROUTE_BAD) unmatched_port drc_missing)
.PHONY: $(LT_ROUTE_BAD_TARGETS)
lane_tile-route-check-bad: $(LT_ROUTE_BAD_TARGETS) lane_tile-eco-bad lane_tile-recover-bad

$(addprefix lane_tile-route-bad-,$(LT_ROUTE_BAD)): lane_tile-route-bad-%: $(LT_BUILD)/eco/lane_tile.odb
	$(call route_check_bad,lane_tile,$*,$(LT_ROUTE_CHECK_ENV))

lane_tile-route-bad-unmatched_port: $(LT_BUILD)/eco/lane_tile.odb
	@mkdir -p $(ROUTE_CHECK_DIR)/lane_tile/bad
	! $(LT_ROUTE_CHECK_ENV) ROUTE_CHECK_SDC="$(LT_BUILD)/eco/lane_tile.sdc tests/cases/route_unmatched_port.sdc" \
		$(OPENROAD) $(ROUTE_CHECK) > $(ROUTE_CHECK_DIR)/lane_tile/bad/unmatched_port.log 2>&1
	@grep '^route_check: FAIL' $(ROUTE_CHECK_DIR)/lane_tile/bad/unmatched_port.log
	@grep -q '^route_check: FAIL sdc 2 warnings while reading: .*lane_strap' $(ROUTE_CHECK_DIR)/lane_tile/bad/unmatched_port.log

lane_tile-route-bad-drc_missing: $(LT_BUILD)/eco/lane_tile.odb
	@mkdir -p $(ROUTE_CHECK_DIR)/lane_tile/bad
	! $(LT_ROUTE_CHECK_ENV) ROUTE_CHECK_DRC=$(ROUTE_CHECK_DIR)/lane_tile/bad/missing.rpt \
		$(OPENROAD) $(ROUTE_CHECK) > $(ROUTE_CHECK_DIR)/lane_tile/bad/drc_missing.log 2>&1
	@grep '^route_check: FAIL' $(ROUTE_CHECK_DIR)/lane_tile/bad/drc_missing.log
	@grep -q '^route_check: FAIL drc no report' $(ROUTE_CHECK_DIR)/lane_tile/bad/drc_missing.log

# Top, with the tiles as hard macros by their views from the routed tile. The
# port budgets name an RVT buffer, so the top's Liberty files are read.
# The reset pins have no input delay, since they are asynchronous, and the
# functional constraints cut the scan data inputs by a false path; both are
# explained in the top's SDC.
LG_ROUTE_EXEMPT := rst_n reg_rst_n tile*/scan_in* *u_main_sync.first*/SI
LG_ROUTE_CHECK_ENV := ROUTE_CHECK_DEF=$(LG_BUILD)/eco/lamego_trig.def ROUTE_CHECK_SDC=$(LG_BUILD)/eco/lamego_trig.sdc \
	ROUTE_CHECK_DRC=$(LG_BUILD)/eco/reports/drc.rpt KIT_LIBS_SS="$(LG_LIBS_SS)" \
	MACRO_LEFS=$(LG_TREE_LEF) MACRO_LIBS_SS=$(LG_TREE_LIB_SS) ROUTE_CHECK_EXEMPT="$(LG_ROUTE_EXEMPT)"

lamego_trig-route-check: $(LG_BUILD)/eco/lamego_trig.odb $(LG_TREE_LIB_SS)
	$(call route_check,lamego_trig,$(LG_ROUTE_CHECK_ENV))

# Tile 5 half a site off the grid, and tile 6 on the right half of tile 5
LG_ROUTE_BAD := tile_off_grid tile_on_tile
.PHONY: $(addprefix lamego_trig-route-bad-,$(LG_ROUTE_BAD))
lamego_trig-route-check-bad: $(addprefix lamego_trig-route-bad-,$(LG_ROUTE_BAD))

$(addprefix lamego_trig-route-bad-,$(LG_ROUTE_BAD)): lamego_trig-route-bad-%: $(LG_BUILD)/eco/lamego_trig.odb $(LG_TREE_LIB_SS)
	$(call route_check_bad,lamego_trig,$*,$(LG_ROUTE_CHECK_ENV))
