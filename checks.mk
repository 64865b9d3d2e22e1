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
CHECK_TILE_FINAL ?= $(BUILD_DIR)/lane_tile/route/lane_tile.def
CHECK_TOP_PLACED ?= $(BUILD_DIR)/lamego_trig/place/lamego_trig.def
CHECK_TILE_LEF ?= $(BUILD_DIR)/lamego_trig/tile/lane_tile.lef
CHECK_SLACK_STAGES ?= lane_tile/place lane_tile/place/shift lane_tile/clock lane_tile/route lamego_trig/place lamego_trig/clock

.PHONY: checks checks-bad \
	checks-xcheck checks-scan-tile checks-scan-top checks-vt checks-holdbuf checks-slack \
	checks-xcheck-bad checks-scan-tile-bad checks-scan-top-bad checks-vt-bad checks-holdbuf-bad checks-slack-bad

checks: checks-xcheck checks-scan-tile checks-scan-top checks-vt checks-holdbuf checks-slack
checks-bad: checks-xcheck-bad checks-scan-tile-bad checks-scan-top-bad checks-vt-bad checks-holdbuf-bad checks-slack-bad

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

# Scan shift through every chain of the placed tile, four-state
CHECK_SCAN_TILE := $(CHECKS_DIR)/scan-tile
checks-scan-tile: $(CHECK_CELLS)
	@mkdir -p $(CHECK_SCAN_TILE)
	SCAN_DEF=$(CHECK_TILE_PLACED) SCAN_NETLIST=$(CHECK_SCAN_TILE)/lane_tile.v \
		$(CHECK_OPENROAD) scripts/scan_shift.tcl > $(CHECK_SCAN_TILE)/netlist.log 2>&1 \
		|| { tail -5 $(CHECK_SCAN_TILE)/netlist.log; exit 1; }
	SIM_COMMAND='$(SIM_COMMAND)' scripts/scan_shift.py --top lane_tile --netlist $(CHECK_SCAN_TILE)/lane_tile.v \
		--models $(CHECK_CELLS) --build $(CHECK_SCAN_TILE) --timeout 300 2>&1 | tee $(CHECKS_DIR)/scan-tile.log

# Fail on the tile netlist with chain 3 cut in the middle
checks-scan-tile-bad: checks-scan-tile
	scripts/scan_shift.py --top lane_tile --netlist $(CHECK_SCAN_TILE)/lane_tile.v --models $(CHECK_CELLS) \
		--build $(CHECK_SCAN_TILE)-bad --break-chain 3 --out $(CHECK_SCAN_TILE)/lane_tile_cut.v
	! SIM_COMMAND='$(SIM_COMMAND)' scripts/scan_shift.py --top lane_tile --netlist $(CHECK_SCAN_TILE)/lane_tile_cut.v \
		--models $(CHECK_CELLS) --build $(CHECK_SCAN_TILE)-bad --timeout 300 2>&1 | tee $(CHECKS_DIR)/scan-tile-bad.log
	grep -q 'FAIL chain 3: the pattern never reaches' $(CHECKS_DIR)/scan-tile-bad.log

# Scan shift through the nine chains of the placed top with its sixteen
# tiles. The four-state run takes about six minutes at this size, so the
# compiled run is used.
CHECK_SCAN_TOP := $(CHECKS_DIR)/scan-top
checks-scan-top: $(CHECK_CELLS)
	@mkdir -p $(CHECK_SCAN_TOP)
	SCAN_DEF=$(CHECK_TILE_PLACED) SCAN_NETLIST=$(CHECK_SCAN_TOP)/lane_tile.v \
		$(CHECK_OPENROAD) scripts/scan_shift.tcl > $(CHECK_SCAN_TOP)/netlist.log 2>&1 \
		|| { tail -5 $(CHECK_SCAN_TOP)/netlist.log; exit 1; }
	MACRO_LEFS=$(CHECK_TILE_LEF) SCAN_DEF=$(CHECK_TOP_PLACED) SCAN_NETLIST=$(CHECK_SCAN_TOP)/lamego_trig.v \
		$(CHECK_OPENROAD) scripts/scan_shift.tcl >> $(CHECK_SCAN_TOP)/netlist.log 2>&1 \
		|| { tail -5 $(CHECK_SCAN_TOP)/netlist.log; exit 1; }
	SIM_COMMAND='$(SIM_COMPILED_COMMAND)' scripts/scan_shift.py --top lamego_trig --unscanned '*u_reset_sync.*' \
		--netlist $(CHECK_SCAN_TOP)/lamego_trig.v --netlist $(CHECK_SCAN_TOP)/lane_tile.v \
		--models $(CHECK_CELLS) --build $(CHECK_SCAN_TOP) --timeout 600 2>&1 | tee $(CHECKS_DIR)/scan-top.log

# Fail on the top netlist with the register clock chain cut in the middle
checks-scan-top-bad: checks-scan-top
	scripts/scan_shift.py --top lamego_trig --netlist $(CHECK_SCAN_TOP)/lamego_trig.v \
		--netlist $(CHECK_SCAN_TOP)/lane_tile.v --models $(CHECK_CELLS) --build $(CHECK_SCAN_TOP)-bad \
		--break-chain 8 --out $(CHECK_SCAN_TOP)/lamego_trig_cut.v
	! SIM_COMMAND='$(SIM_COMPILED_COMMAND)' scripts/scan_shift.py --top lamego_trig --unscanned '*u_reset_sync.*' \
		--netlist $(CHECK_SCAN_TOP)/lamego_trig_cut.v --netlist $(CHECK_SCAN_TOP)/lane_tile.v \
		--models $(CHECK_CELLS) --build $(CHECK_SCAN_TOP)-bad --timeout 600 2>&1 | tee $(CHECKS_DIR)/scan-top-bad.log
	grep -q 'FAIL chain 8: the pattern never reaches' $(CHECKS_DIR)/scan-top-bad.log

# SLVT share of the routed tile, and of the placed top with every tile
# counted cell by cell
checks-vt:
	@mkdir -p $(CHECKS_DIR)
	CHECK_DEF=$(CHECK_TILE_FINAL) $(CHECK_OPENROAD) scripts/vt_share.tcl 2>&1 | tee $(CHECKS_DIR)/vt-tile.log | grep '^vt:'
	CHECK_DEF=$(CHECK_TOP_PLACED) MACRO_LEFS=$(CHECK_TILE_LEF) MACRO_DEFS=$(CHECK_TILE_FINAL) \
		$(CHECK_OPENROAD) scripts/vt_share.tcl 2>&1 | tee $(CHECKS_DIR)/vt-top.log | grep '^vt:'

# Fail on a DEF with 40% SLVT cells, and on a missing DEF
checks-vt-bad:
	@mkdir -p $(CHECKS_DIR)
	! CHECK_DEF=tests/cases/checks/vt_over.def $(CHECK_OPENROAD) scripts/vt_share.tcl 2>&1 | tee $(CHECKS_DIR)/vt-bad.log
	grep -q 'FAIL the SLVT share is over the limit' $(CHECKS_DIR)/vt-bad.log
	! CHECK_DEF=$(CHECKS_DIR)/missing.def $(CHECK_OPENROAD) scripts/vt_share.tcl 2>&1 | tee $(CHECKS_DIR)/vt-missing.log
	grep -q 'FAIL missing input' $(CHECKS_DIR)/vt-missing.log

# Hold buffer area of the routed tile. The top is not yet repaired for hold.
checks-holdbuf:
	@mkdir -p $(CHECKS_DIR)
	CHECK_DEF=$(CHECK_TILE_FINAL) $(CHECK_OPENROAD) scripts/hold_buffers.tcl 2>&1 | tee $(CHECKS_DIR)/holdbuf-tile.log \
		| grep '^hold:'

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
		scripts/check_slack.py $$1 $$2 $${3:+--mode $$3} --build $(BUILD_DIR) || status=1; \
	done; exit $$status ) 2>&1 | tee $(CHECKS_DIR)/slack.log

# Fail on a summary with negative setup slack that the pending list lacks
checks-slack-bad:
	@mkdir -p $(CHECKS_DIR)
	! scripts/check_slack.py lane_tile place --summary tests/cases/checks/slack_summary.txt \
		--pending tests/cases/checks/slack_pending 2>&1 | tee $(CHECKS_DIR)/slack-bad.log
	grep -q 'FAIL setup: worst slack -12.4 ps' $(CHECKS_DIR)/slack-bad.log
