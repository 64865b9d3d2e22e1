# Lane tile rules

BLOCKS += lane_tile
LT_BUILD := $(BUILD_DIR)/lane_tile
LT_FLOW := flow/lane_tile
LT_SDC := constraints/lane_tile/func.sdc
LT_RTL := rtl/lamego_pkg.sv $(filter-out rtl/lamego_pkg.sv rtl/lamego_trig.sv,$(sort $(wildcard rtl/lamego_*.sv))) \
	$(sort $(wildcard rtl/tile_*.sv)) rtl/lane_tile.sv

# Synthesis settings
LT_SYNTH_EFFORT ?= medium
LT_SYNTH_KEEP ?= tile_wrap_bus tile_result_bus
LT_SYNTH_ENV := \
	SYNTH_TOP=lane_tile \
	SYNTH_FILES="$(LT_RTL)" \
	SYNTH_LIBS="$(KIT_LIBS_SS)" \
	SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS)" \
	SYNTH_SDC=$(LT_SDC) \
	SYNTH_SDC_DIRS=$(SDC_HELPER_DIR) \
	SYNTH_DONT_USE="$(KIT_DONT_USE)" \
	SYNTH_KEEP_CELLS="$(KIT_KEEP_CELLS)" \
	SYNTH_RESETS=rst \
	SYNTH_PORT_BUFFER=BUFx4f_ASAP7_75t_SL \
	SYNTH_KEEP_MODULES="$(LT_SYNTH_KEEP)" \
	SYNTH_EFFORT=$(LT_SYNTH_EFFORT) \
	SYNTH_NETLIST=$(LT_BUILD)/synth/lane_tile.v \
	SYNTH_REPORTS=$(LT_BUILD)/synth/reports

# Layout stages run with these
LT_PNR_ENV := BLOCK=lane_tile BLOCK_DIR=$(LT_FLOW) BUILD=$(LT_BUILD)

.PHONY: lane_tile lane_tile-gds lane_tile-synth lane_tile-floorplan lane_tile-place lane_tile-clock lane_tile-route lane_tile-recover lane_tile-recover-bad lane_tile-eco \
	lane_tile-eco-bad lane_tile-shift lane_tile-check lane_tile-check-bad lane_tile-spares-bad lane_tile-image lane_tile-final-image clean-lane_tile
all: lane_tile
lane_tile: lane_tile-eco lane_tile-gds lane_tile-shift lane_tile-check lane_tile-image lane_tile-final-image
lane_tile-synth: $(LT_BUILD)/synth/lane_tile.v
lane_tile-floorplan: $(LT_BUILD)/floorplan/lane_tile.odb
lane_tile-place: $(LT_BUILD)/place/lane_tile.odb
lane_tile-clock: $(LT_BUILD)/clock/lane_tile.odb
lane_tile-route: $(LT_BUILD)/route/lane_tile.odb
lane_tile-recover: $(LT_BUILD)/recover/lane_tile.odb
lane_tile-eco: $(LT_BUILD)/eco/lane_tile.odb

# Synthesis
$(LT_BUILD)/synth.sum: FORCE
	$(call checksum,$(LT_RTL) $(LT_SDC) $(TOOLS_DIR)/synth.tcl,$(LT_SYNTH_ENV) $(TOOL_VERSIONS))

$(LT_BUILD)/synth/lane_tile.v: $(LT_BUILD)/synth.sum
	@mkdir -p $(@D)
	@echo "synthesis: lane_tile"
	@$(LT_SYNTH_ENV) $(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@tr '\n' ' ' < $(@D)/reports/summary.txt; echo
	cp $(LT_SDC) $(@D)/lane_tile.sdc

# Floorplan, scan swap, taps, grid and pins
LT_FLOORPLAN_IN := $(LT_BUILD)/synth/lane_tile.v $(LT_BUILD)/synth/lane_tile.sdc \
	$(FLOW_LIB)/common.tcl $(FLOW_LIB)/spares.tcl $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/pins.tcl $(FLOW_LIB)/reports.tcl $(FLOW_LIB)/floorplan.tcl \
	$(LT_FLOW)/setup.tcl $(LT_FLOW)/floorplan.tcl $(LT_FLOW)/pins.tcl

$(LT_BUILD)/floorplan.sum: $(LT_BUILD)/synth/lane_tile.v FORCE
	$(call checksum,$(LT_FLOORPLAN_IN),$(LT_PNR_ENV) $(TOOL_VERSIONS))

$(LT_BUILD)/floorplan/lane_tile.odb: $(LT_BUILD)/floorplan.sum
	@mkdir -p $(@D)
	$(LT_PNR_ENV) STAGE=floorplan $(PNR) $(FLOW_LIB)/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

# Timing-driven global placement, scan stitching, repair and legal placement
LT_PLACE_IN := $(LT_BUILD)/floorplan/lane_tile.def $(LT_BUILD)/synth/lane_tile.sdc $(TOOLS_DIR)/pnr_hooks.tcl \
	$(FLOW_LIB)/common.tcl $(FLOW_LIB)/spares.tcl $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/pins.tcl $(FLOW_LIB)/reports.tcl $(FLOW_LIB)/place.tcl \
	$(LT_FLOW)/setup.tcl $(LT_FLOW)/scan.tcl $(LT_FLOW)/floorplan.tcl

$(LT_BUILD)/place.sum: $(LT_BUILD)/floorplan/lane_tile.odb FORCE
	$(call checksum,$(LT_PLACE_IN),$(LT_PNR_ENV) $(TOOL_VERSIONS))

$(LT_BUILD)/place/lane_tile.odb: $(LT_BUILD)/place.sum
	@mkdir -p $(@D)
	$(LT_PNR_ENV) STAGE=place $(PNR) $(FLOW_LIB)/place.tcl 2>&1 | tee $(@D)/place.log

# Clock tree, with setup and hold repair on the built tree
LT_CLOCK_IN := $(LT_BUILD)/place/lane_tile.def $(LT_BUILD)/synth/lane_tile.sdc $(TOOLS_DIR)/pnr_hooks.tcl \
	$(FLOW_LIB)/common.tcl $(FLOW_LIB)/spares.tcl $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/pins.tcl $(FLOW_LIB)/reports.tcl $(FLOW_LIB)/clock.tcl \
	$(LT_FLOW)/setup.tcl $(LT_FLOW)/clock.tcl

$(LT_BUILD)/clock.sum: $(LT_BUILD)/place/lane_tile.odb FORCE
	$(call checksum,$(LT_CLOCK_IN),$(LT_PNR_ENV) $(TOOL_VERSIONS))

$(LT_BUILD)/clock/lane_tile.odb: $(LT_BUILD)/clock.sum
	@mkdir -p $(@D)
	$(LT_PNR_ENV) STAGE=clock $(PNR) $(FLOW_LIB)/clock.tcl 2>&1 | tee $(@D)/clock.log

# Global and detailed routing, fill and extracted timing
LT_ROUTE_IN := $(LT_BUILD)/clock/lane_tile.def $(LT_BUILD)/synth/lane_tile.sdc $(TOOLS_DIR)/pnr_hooks.tcl \
	$(FLOW_LIB)/common.tcl $(FLOW_LIB)/spares.tcl $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/pins.tcl $(FLOW_LIB)/reports.tcl $(FLOW_LIB)/extract.tcl $(FLOW_LIB)/route.tcl \
	$(LT_FLOW)/setup.tcl

$(LT_BUILD)/route.sum: $(LT_BUILD)/clock/lane_tile.odb FORCE
	$(call checksum,$(LT_ROUTE_IN),$(LT_PNR_ENV) $(TOOL_VERSIONS))

$(LT_BUILD)/route/lane_tile.odb: $(LT_BUILD)/route.sum
	@mkdir -p $(@D)
	$(LT_PNR_ENV) STAGE=route $(PNR) $(FLOW_LIB)/route.tcl 2>&1 | tee $(@D)/route.log

$(LT_BUILD)/route/lane_tile.def $(LT_BUILD)/route/lane_tile.spef: $(LT_BUILD)/route/lane_tile.odb

# Power recovery on the routed database, in both modes at both corners:
# SLVT cells back to LVT and smaller cells where every path through them
# keeps its setup, then a check of the saved stage in a session of its own
LT_SHIFT_SDC := constraints/lane_tile/shift.sdc
LT_RECOVER_ENV := $(LT_PNR_ENV) SHIFT_SDC=$(LT_SHIFT_SDC)
LT_RECOVER_IN := $(LT_BUILD)/route/lane_tile.def $(LT_BUILD)/route/lane_tile.spef $(LT_BUILD)/synth/lane_tile.sdc \
	$(LT_SHIFT_SDC) $(TOOLS_DIR)/pnr_hooks.tcl \
	$(FLOW_LIB)/common.tcl $(FLOW_LIB)/spares.tcl $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/pins.tcl $(FLOW_LIB)/reports.tcl $(FLOW_LIB)/extract.tcl \
	$(FLOW_LIB)/routed.tcl $(FLOW_LIB)/recover.tcl $(FLOW_LIB)/recover_check.tcl $(LT_FLOW)/setup.tcl $(LT_FLOW)/recover.tcl

$(LT_BUILD)/recover.sum: $(LT_BUILD)/route/lane_tile.odb FORCE
	$(call checksum,$(LT_RECOVER_IN),$(LT_RECOVER_ENV) $(TOOL_VERSIONS))

$(LT_BUILD)/recover/lane_tile.odb: $(LT_BUILD)/recover.sum
	@mkdir -p $(@D)
	$(LT_RECOVER_ENV) STAGE=recover $(PNR) $(FLOW_LIB)/recover.tcl 2>&1 | tee $(@D)/recover.log
	$(LT_RECOVER_ENV) STAGE=recover $(PNR) $(FLOW_LIB)/recover_check.tcl 2>&1 | tee $(@D)/check.log

$(LT_BUILD)/recover/lane_tile.def $(LT_BUILD)/recover/lane_tile.spef: $(LT_BUILD)/recover/lane_tile.odb

# Show the check failing when it is asked to keep more setup than the layout
# has, and when a cell on the worst path is swapped to LVT after the stage
LT_RECOVER_BAD := $(LT_BUILD)/recover_bad
lane_tile-recover-bad: $(LT_BUILD)/recover/lane_tile.odb
	@mkdir -p $(LT_RECOVER_BAD)
	for edit in keep_unmet critical_swap; do \
		! $(LT_RECOVER_ENV) STAGE=recover_bad RECOVER_EDIT=tests/cases/recover_$$edit.tcl \
			$(PNR) $(FLOW_LIB)/recover_check.tcl > $(LT_RECOVER_BAD)/$$edit.log 2>&1 || exit 1; \
		grep '^recover: FAIL' $(LT_RECOVER_BAD)/$$edit.log; \
	done
	grep -q '^recover: FAIL keep [0-9]* changed cells under the setup asked of them (500.0 ps or more)' $(LT_RECOVER_BAD)/keep_unmet.log
	grep -q '^recover: FAIL setup func ss ' $(LT_RECOVER_BAD)/critical_swap.log

# Hold ECO on the recovered database, in both modes at both corners, with the
# clock tree kept as routed
LT_ECO_ENV := $(LT_RECOVER_ENV) ECO_FROM=recover
LT_ECO_IN := $(LT_BUILD)/recover/lane_tile.def $(LT_BUILD)/recover/lane_tile.spef $(LT_BUILD)/synth/lane_tile.sdc \
	$(LT_SHIFT_SDC) $(TOOLS_DIR)/pnr_hooks.tcl \
	$(FLOW_LIB)/common.tcl $(FLOW_LIB)/spares.tcl $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/pins.tcl $(FLOW_LIB)/reports.tcl $(FLOW_LIB)/extract.tcl \
	$(FLOW_LIB)/routed.tcl $(FLOW_LIB)/eco.tcl $(LT_FLOW)/setup.tcl

$(LT_BUILD)/eco.sum: $(LT_BUILD)/recover/lane_tile.odb FORCE
	$(call checksum,$(LT_ECO_IN),$(LT_ECO_ENV) $(TOOL_VERSIONS))

$(LT_BUILD)/eco/lane_tile.odb: $(LT_BUILD)/eco.sum
	@mkdir -p $(@D)
	$(LT_ECO_ENV) STAGE=eco $(PNR) $(FLOW_LIB)/eco.tcl 2>&1 | tee $(@D)/eco.log

$(LT_BUILD)/eco/lane_tile.def $(LT_BUILD)/eco/lane_tile.v $(LT_BUILD)/eco/lane_tile.spef $(LT_BUILD)/eco/lane_tile.sdc: \
	$(LT_BUILD)/eco/lane_tile.odb

# Show the ECO stopping on a clock buffer resized after the repair, and on a
# cell that the repair kept moved before legalization
LT_ECO_BAD := $(LT_BUILD)/eco_bad
lane_tile-eco-bad: $(LT_BUILD)/recover/lane_tile.odb
	@mkdir -p $(LT_ECO_BAD)
	! $(LT_ECO_ENV) STAGE=eco_bad ECO_EDIT=tests/cases/eco_clock_buffer_resized.tcl \
		$(PNR) $(FLOW_LIB)/eco.tcl > $(LT_ECO_BAD)/clock_buffer_resized.log 2>&1
	grep '^eco: FAIL' $(LT_ECO_BAD)/clock_buffer_resized.log
	grep -q '^eco: FAIL clock 1 clock nets or cells changed after legalization: cell ' $(LT_ECO_BAD)/clock_buffer_resized.log
	! $(LT_ECO_ENV) STAGE=eco_bad ECO_EDIT=tests/cases/eco_kept_cell_moved.tcl \
		$(PNR) $(FLOW_LIB)/eco.tcl > $(LT_ECO_BAD)/kept_cell_moved.log 2>&1
	grep '^eco: FAIL' $(LT_ECO_BAD)/kept_cell_moved.log
	grep -q '^eco: FAIL placement 1 kept cells moved: ' $(LT_ECO_BAD)/kept_cell_moved.log
	test ! -e $(LT_ECO_BAD)/lane_tile.odb

# Placed timing in the shift mode
LT_SHIFT_IN := $(LT_BUILD)/place/lane_tile.def constraints/lane_tile/shift.sdc \
	$(FLOW_LIB)/common.tcl $(FLOW_LIB)/spares.tcl $(FLOW_LIB)/reports.tcl $(FLOW_LIB)/mode.tcl $(LT_FLOW)/setup.tcl

$(LT_BUILD)/shift.sum: $(LT_BUILD)/place/lane_tile.odb FORCE
	$(call checksum,$(LT_SHIFT_IN),$(LT_PNR_ENV) $(TOOL_VERSIONS))

$(LT_BUILD)/place/reports/shift_summary.txt: $(LT_BUILD)/shift.sum
	$(LT_PNR_ENV) STAGE=place MODE=shift MODE_SDC=constraints/lane_tile/shift.sdc $(PNR) $(FLOW_LIB)/mode.tcl \
		2>&1 | tee $(LT_BUILD)/place/shift.log

lane_tile-shift: $(LT_BUILD)/place/reports/shift_summary.txt

# Placed tile check against the floorplan and scan targets
LT_CHECK_ENV := CHECK_SETUP=$(LT_FLOW)/setup.tcl

lane_tile-check: $(LT_BUILD)/place/lane_tile.odb
	$(LT_CHECK_ENV) CHECK_DEF=$(LT_BUILD)/place/lane_tile.def $(OPENROAD) scripts/check_floorplan.tcl \
		2>&1 | tee $(LT_BUILD)/place/check.log | grep '^check:'

# Show the check failing on the placed DEF with one pin moved by one track
lane_tile-check-bad: $(LT_BUILD)/place/lane_tile.odb
	@mkdir -p $(LT_BUILD)/check
	scripts/move_pin.py $(LT_BUILD)/place/lane_tile.def 'wrap4_out[5]' 48 > $(LT_BUILD)/check/moved_pin.def
	! $(LT_CHECK_ENV) CHECK_DEF=$(LT_BUILD)/check/moved_pin.def $(OPENROAD) scripts/check_floorplan.tcl \
		2>&1 | tee $(LT_BUILD)/check/moved_pin.log | grep '^check:'
	grep -q 'FAIL wrap4_out\[5\]' $(LT_BUILD)/check/moved_pin.log

# Show the spare check failing on the final tile with a spare flop moved
# to the clock port's net, with the idle clock gate's enable moved to
# another tie net, and with its test enable tied low
lane_tile-spares-bad: $(LT_BUILD)/eco/lane_tile.odb
	@mkdir -p $(LT_BUILD)/check
	for edit in clock enable scan; do \
		! $(LT_PNR_ENV) STAGE=check SPARES_EDIT=$$edit $(PNR) scripts/spares_bad.tcl \
			> $(LT_BUILD)/check/spares_$$edit.log 2>&1 || exit 1; \
		grep '^spares:' $(LT_BUILD)/check/spares_$$edit.log; \
	done
	grep -q 'spares: FAIL spare_s05_flop/CLK is not on the idle clock' $(LT_BUILD)/check/spares_clock.log
	grep -q 'spares: FAIL idle_clock_off reaches' $(LT_BUILD)/check/spares_enable.log
	grep -q 'spares: FAIL idle_clock_gate/SE does not follow scan_en' $(LT_BUILD)/check/spares_scan.log

# Pictures of the tile with its port buffers marked, at two sites a pixel,
# which keeps cell edges on pixel edges and the PNG small. The highlights
# need the viewer's window, which runs off screen.
LT_IMAGE_RESOLUTION := 0.108
LT_IMAGE_IN := scripts/tile_image.tcl scripts/image_view.tcl

# Picture of the placed tile
lane_tile-image: $(LT_BUILD)/place/lane_tile.png
$(LT_BUILD)/place/lane_tile.png: $(LT_BUILD)/place/lane_tile.odb $(LT_IMAGE_IN)
	IMAGE_DEF=$(LT_BUILD)/place/lane_tile.def IMAGE_FILE=$@ IMAGE_RESOLUTION=$(LT_IMAGE_RESOLUTION) \
		$(OPENROAD_IMAGE) -gui scripts/tile_image.tcl

# Picture of the final tile, after the ECO
lane_tile-final-image: $(LT_BUILD)/eco/lane_tile.png
$(LT_BUILD)/eco/lane_tile.png: $(LT_BUILD)/eco/lane_tile.odb $(LT_IMAGE_IN)
	IMAGE_DEF=$(LT_BUILD)/eco/lane_tile.def IMAGE_FILE=$@ IMAGE_RESOLUTION=$(LT_IMAGE_RESOLUTION) \
		$(OPENROAD_IMAGE) -gui scripts/tile_image.tcl

clean-lane_tile:
	rm -rf $(LT_BUILD)

# GDS: the final DEF, after the ECO, with the kit's cell layouts
LT_GDS := $(LT_BUILD)/gds/lane_tile.gds
lane_tile-gds: $(LT_GDS)

$(LT_BUILD)/gds.sum: $(LT_BUILD)/eco/lane_tile.odb FORCE
	$(call checksum,$(LT_BUILD)/eco/lane_tile.def scripts/stream_gds.py,$(KIT_CELL_LEFS) $(KLAYOUT_VERSION))

$(LT_GDS): $(LT_BUILD)/gds.sum
	@mkdir -p $(@D)
	$(KLAYOUT) -rd def=$(LT_BUILD)/eco/lane_tile.def -rd out=$@ -r scripts/stream_gds.py 2>&1 | tee $(@D)/gds.log
