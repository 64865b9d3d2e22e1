# Top level rules

BLOCKS += lamego_trig
LG_BUILD := $(BUILD_DIR)/lamego_trig
LG_FLAT := $(BUILD_DIR)/flat
LG_FLOW := flow/lamego_trig
LG_SDC := constraints/lamego_trig/func.sdc
LG_RTL := rtl/lamego_pkg.sv $(filter-out rtl/lamego_pkg.sv rtl/lamego_trig.sv,$(sort $(wildcard rtl/lamego_*.sv))) \
	$(sort $(wildcard rtl/trig_*.sv)) rtl/lane_tile.sv rtl/lamego_trig.sv

# The port budgets name an RVT buffer as the driver outside, so its Liberty
# is read too. KIT_DONT_USE still bars the RVT cells.
LG_LIBS_SS := $(KIT_LIBS_SS) $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
LG_LIBS_FF := $(KIT_LIBS_FF) $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# The two reset synchronizers need the kit's only flop with an asynchronous
# clear, which stays barred for every other register
LG_DONT_USE := $(filter-out DFFASR*,$(KIT_DONT_USE))

# Lane tile views, written from the final tile (after its hold ECO) with its
# clock tree and extracted wires, for every stage of the top. Their clocks
# are propagated, so each arc and the clock pin's tree paths carry the tile's
# insertion delay.
LG_TREE_TILE_STAGE ?= eco
LT_TREE := $(BUILD_DIR)/lane_tile/$(LG_TREE_TILE_STAGE)/lane_tile
LG_TILE_TREE := $(LG_BUILD)/tile_tree
LG_TREE_LEF := $(LG_TILE_TREE)/lane_tile.lef
LG_TREE_LIB_SS := $(LG_TILE_TREE)/lane_tile_ss.lib
LG_TREE_LIB_FF := $(LG_TILE_TREE)/lane_tile_ff.lib
LG_TREE_LIB_TT := $(LG_TILE_TREE)/lane_tile_tt.lib
LG_TILE := $(LG_TILE_TREE)
LG_TILE_LEF := $(LG_TREE_LEF)
LG_TILE_LIB_SS := $(LG_TREE_LIB_SS)
LG_TILE_LIB_FF := $(LG_TREE_LIB_FF)
LG_TILE_LIB_TT := $(LG_TREE_LIB_TT)

LG_SYNTH_ENV := \
	SYNTH_TOP=lamego_trig \
	SYNTH_FILES="$(LG_RTL)" \
	SYNTH_LIBS="$(LG_LIBS_SS)" \
	SYNTH_MACRO_LIBS=$(LG_TILE_LIB_SS) \
	SYNTH_BLACKBOXES=lane_tile \
	SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(LG_TILE_LEF)" \
	SYNTH_SDC=$(LG_SDC) \
	SYNTH_SDC_DIRS=$(SDC_HELPER_DIR) \
	SYNTH_DONT_USE="$(LG_DONT_USE)" \
	SYNTH_KEEP_CELLS="$(KIT_KEEP_CELLS)" \
	SYNTH_NETLIST=$(LG_BUILD)/synth/lamego_trig.v \
	SYNTH_REPORTS=$(LG_BUILD)/synth/reports

LG_PNR_ENV := BLOCK=lamego_trig BLOCK_DIR=$(LG_FLOW) BUILD=$(LG_BUILD) \
	KIT_LIBS_SS="$(LG_LIBS_SS)" KIT_LIBS_FF="$(LG_LIBS_FF)" \
	MACRO_LEFS=$(LG_TILE_LEF) MACRO_LIBS_SS=$(LG_TILE_LIB_SS) MACRO_LIBS_FF=$(LG_TILE_LIB_FF)

.PHONY: lamego_trig lamego_trig-event-ready lamego_trig-event-ready-bad lamego_trig-tile lamego_trig-synth lamego_trig-floorplan lamego_trig-place \
	lamego_trig-check lamego_trig-check-bad lamego_trig-image lamego_trig-flat lamego_trig-flat-bad clean-lamego_trig \
	lamego_trig-tile-tree lamego_trig-clock lamego_trig-route lamego_trig-recover lamego_trig-eco lamego_trig-gds lamego_trig-route-flat \
	lamego_trig-skew lamego_trig-skew-bad lamego_trig-final-image
all: lamego_trig
lamego_trig: lamego_trig-tile lamego_trig-place lamego_trig-check lamego_trig-image lamego_trig-flat \
	lamego_trig-clock lamego_trig-route-flat lamego_trig-skew lamego_trig-eco lamego_trig-gds lamego_trig-final-image
lamego_trig-tile: $(LG_TILE_LIB_SS) $(LG_TILE_LIB_FF) $(LG_TILE_LIB_TT)
lamego_trig-synth: $(LG_BUILD)/synth/lamego_trig.v
lamego_trig-floorplan: $(LG_BUILD)/floorplan/lamego_trig.odb
lamego_trig-place: $(LG_BUILD)/place/lamego_trig.odb
lamego_trig-check: $(LG_BUILD)/check/passed
lamego_trig-image: $(LG_BUILD)/lamego_trig.png
lamego_trig-flat: $(LG_FLAT)/passed

# Tile views: abstract, netlist, and a timing view and parasitics for each
# corner, each corner in a session of its own. A routed tile gives its
# extracted wires, an earlier stage its estimates.
LG_TREE_SPEF := $(if $(filter route eco,$(LG_TREE_TILE_STAGE)),$(LT_TREE).spef)
LG_TREE_IN := $(LT_TREE).odb $(LT_TREE).sdc $(LG_TREE_SPEF) $(LG_FLOW)/tile_views.tcl
LG_TREE_ENV := TILE_DB=$(LT_TREE).odb TILE_SPEF=$(LG_TREE_SPEF) VIEW_SDC=$(LG_TILE_TREE)/lane_tile_views.sdc \
	VIEW_DIR=$(LG_TILE_TREE)

lamego_trig-tile-tree: $(LG_TREE_LIB_SS) $(LG_TREE_LIB_FF) $(LG_TREE_LIB_TT)

$(LG_TILE_TREE).sum: $(LT_TREE).odb FORCE
	$(call checksum,$(LG_TREE_IN),$(LG_TREE_ENV) $(TOOL_VERSIONS))

$(LG_TREE_LIB_SS): $(LG_TILE_TREE).sum
	@mkdir -p $(@D)
	@echo "tile views: lane_tile with its clock tree, slow corner"
	@{ echo 'set ::clock_tree_built 1'; grep -v '^ *set_driving_cell' $(LT_TREE).sdc; \
		echo 'set_propagated_clock [all_clocks]'; } > $(LG_TILE_TREE)/lane_tile_views.sdc
	@$(LG_TREE_ENV) VIEW_CORNER=ss $(PNR) $(LG_FLOW)/tile_views.tcl > $(LG_TILE_TREE)/views_ss.log 2>&1 \
		|| { tail -20 $(LG_TILE_TREE)/views_ss.log; exit 1; }

$(LG_TREE_LEF) $(LG_TILE_TREE)/lane_tile.v $(LG_TILE_TREE)/lane_tile_ss.spef $(LG_TILE_TREE)/lane_tile_clock.txt: $(LG_TREE_LIB_SS)

$(LG_TREE_LIB_FF): $(LG_TREE_LIB_SS)
	@echo "tile views: lane_tile with its clock tree, fast corner"
	@$(LG_TREE_ENV) VIEW_CORNER=ff $(PNR) $(LG_FLOW)/tile_views.tcl > $(LG_TILE_TREE)/views_ff.log 2>&1 \
		|| { tail -20 $(LG_TILE_TREE)/views_ff.log; exit 1; }

$(LG_TILE_TREE)/lane_tile_ff.spef: $(LG_TREE_LIB_FF)

$(LG_TREE_LIB_TT): $(LG_TREE_LIB_FF)
	@echo "tile views: lane_tile with its clock tree, typical corner"
	@$(LG_TREE_ENV) VIEW_CORNER=tt $(PNR) $(LG_FLOW)/tile_views.tcl > $(LG_TILE_TREE)/views_tt.log 2>&1 \
		|| { tail -20 $(LG_TILE_TREE)/views_tt.log; exit 1; }

# Synthesis, with the tile as a hard macro timed by its slow view
$(LG_BUILD)/synth.sum: $(LG_TILE_LIB_SS) FORCE
	$(call checksum,$(LG_RTL) $(LG_SDC) $(LG_TILE_LIB_SS) $(LG_TILE_LEF) $(TOOLS_DIR)/synth.tcl,$(LG_SYNTH_ENV) $(TOOL_VERSIONS))

$(LG_BUILD)/synth/lamego_trig.v: $(LG_BUILD)/synth.sum
	@mkdir -p $(@D)
	@echo "synthesis: lamego_trig"
	@$(LG_SYNTH_ENV) $(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@tr '\n' ' ' < $(@D)/reports/summary.txt; echo
	@cp $(LG_SDC) $(@D)/lamego_trig.sdc

# Floorplan: scan swap, tiles, blockages, taps, grid, pins and port buffers
LG_FLOORPLAN_IN := $(LG_BUILD)/synth/lamego_trig.v $(LG_BUILD)/synth/lamego_trig.sdc $(LG_TILE_LEF) \
	$(LG_TILE_LIB_SS) $(LG_TILE_LIB_FF) \
	$(FLOW_LIB)/common.tcl $(FLOW_LIB)/spares.tcl $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/pins.tcl $(FLOW_LIB)/reports.tcl $(FLOW_LIB)/floorplan.tcl \
	$(LG_FLOW)/setup.tcl $(LG_FLOW)/tiles.tcl $(LG_FLOW)/floorplan.tcl $(LG_FLOW)/grid.tcl $(LG_FLOW)/pins.tcl $(TOOLS_DIR)/pnr_hooks.tcl

$(LG_BUILD)/floorplan.sum: $(LG_BUILD)/synth/lamego_trig.v $(LG_TILE_LIB_FF) FORCE
	$(call checksum,$(LG_FLOORPLAN_IN),$(LG_PNR_ENV) $(TOOL_VERSIONS))

$(LG_BUILD)/floorplan/lamego_trig.odb: $(LG_BUILD)/floorplan.sum
	@mkdir -p $(@D)
	@echo "floorplan: lamego_trig"
	@$(LG_PNR_ENV) STAGE=floorplan $(PNR) $(FLOW_LIB)/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
		|| { tail -20 $(@D)/floorplan.log; exit 1; }
	@grep '^floorplan:\|^grid:\|^pins:\|^flow: stage' $(@D)/floorplan.log

$(LG_BUILD)/floorplan/lamego_trig.def: $(LG_BUILD)/floorplan/lamego_trig.odb

# Timing-driven global placement of the top's cells, scan stitching, repair
# and legal placement
LG_PLACE_IN := $(LG_BUILD)/synth/lamego_trig.sdc $(LG_BUILD)/floorplan/lamego_trig.def \
	$(FLOW_LIB)/common.tcl $(FLOW_LIB)/spares.tcl $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/reports.tcl $(FLOW_LIB)/place.tcl \
	$(LG_FLOW)/setup.tcl $(LG_FLOW)/tiles.tcl $(LG_FLOW)/scan.tcl $(TOOLS_DIR)/pnr_hooks.tcl

$(LG_BUILD)/place.sum: $(LG_BUILD)/floorplan/lamego_trig.odb FORCE
	$(call checksum,$(LG_PLACE_IN),$(LG_PNR_ENV) $(TOOL_VERSIONS))

$(LG_BUILD)/place/lamego_trig.odb: $(LG_BUILD)/place.sum
	@mkdir -p $(@D)
	@echo "placement: lamego_trig"
	@$(LG_PNR_ENV) STAGE=place $(PNR) $(FLOW_LIB)/place.tcl > $(@D)/place.log 2>&1 \
		|| { tail -20 $(@D)/place.log; exit 1; }
	@grep '^scan: chain\|^flow: stage' $(@D)/place.log

$(LG_BUILD)/place/lamego_trig.def $(LG_BUILD)/place/lamego_trig.v: $(LG_BUILD)/place/lamego_trig.odb

# Placed design against the floorplan (tiles, channels, pins), placed
# timing, and the parasitics estimate of the top's nets for flat timing
LG_CHECK_IN := $(LG_BUILD)/place/lamego_trig.def $(FLOW_LIB)/common.tcl $(FLOW_LIB)/spares.tcl $(LG_FLOW)/setup.tcl $(LG_FLOW)/tiles.tcl $(LG_FLOW)/check.tcl

$(LG_BUILD)/check.sum: $(LG_BUILD)/place/lamego_trig.odb FORCE
	$(call checksum,$(LG_CHECK_IN),$(LG_PNR_ENV) $(TOOL_VERSIONS))

$(LG_BUILD)/check/passed: $(LG_BUILD)/check.sum
	@mkdir -p $(@D)
	@rm -f $@
	@$(LG_PNR_ENV) STAGE=check $(PNR) $(LG_FLOW)/check.tcl > $(@D)/check.log 2>&1 \
		|| { grep '^check:' $(@D)/check.log; tail -5 $(@D)/check.log; exit 1; }
	@grep '^check:' $(@D)/check.log
	@touch $@

$(LG_BUILD)/check/lamego_trig_ss.spef: $(LG_BUILD)/check/passed

# Show the check failing on the placed design with one cell moved into a channel
lamego_trig-check-bad: $(LG_BUILD)/place/lamego_trig.odb
	@mkdir -p $(LG_BUILD)/check_bad
	! $(LG_PNR_ENV) STAGE=check_bad CHECK_EDIT=tests/cases/lamego_trig_cell_in_channel.tcl \
		$(PNR) $(LG_FLOW)/check.tcl > $(LG_BUILD)/check_bad/check.log 2>&1
	@grep '^check:' $(LG_BUILD)/check_bad/check.log
	@grep -q 'lies in a channel' $(LG_BUILD)/check_bad/check.log

# Picture of the placed top
$(LG_BUILD)/lamego_trig.png: $(LG_BUILD)/place/lamego_trig.def scripts/top_picture.tcl
	@KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_CELL_LEFS="$(KIT_CELL_LEFS)" MACRO_LEFS=$(LG_TILE_LEF) \
		IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_WIDTH=1600 \
		$(OPENROAD_IMAGE) scripts/top_picture.tcl > $(LG_BUILD)/image.log 2>&1 \
		|| { tail -20 $(LG_BUILD)/image.log; exit 1; }
	@grep '^image:' $(LG_BUILD)/image.log

# Flat timing across the hierarchy on the placed netlists
LG_FLAT_ENV := FLAT_KEY=lamego_trig$(GRADE_SUFFIX)_flat_place FLAT_TOP_NETLIST=$(LG_BUILD)/place/lamego_trig.v FLAT_TOP_SPEF=$(LG_BUILD)/check/lamego_trig_ss.spef \
	FLAT_TILE_NETLIST=$(LG_TILE)/lane_tile.v FLAT_TILE_SPEF=$(LG_TILE)/lane_tile_ss.spef \
	KIT_LIBS_SS="$(LG_LIBS_SS)"
LG_FLAT_IN := $(LG_BUILD)/place/lamego_trig.v $(LG_BUILD)/check/lamego_trig_ss.spef \
	$(LG_TILE)/lane_tile.v $(LG_TILE)/lane_tile_ss.spef $(LG_SDC) scripts/flat_timing.tcl tb/pending

$(LG_FLAT).sum: $(LG_BUILD)/check/passed $(LG_TILE_LIB_SS) FORCE
	$(call checksum,$(LG_FLAT_IN),$(LG_FLAT_ENV) $(TOOL_VERSIONS))

$(LG_FLAT)/passed: $(LG_FLAT).sum
	@mkdir -p $(@D)
	@rm -f $@
	@$(LG_FLAT_ENV) FLAT_DIR=$(@D) FLAT_SDC=$(LG_SDC) $(PNR) scripts/flat_timing.tcl > $(@D)/flat.log 2>&1 \
		|| { grep '^flat:' $(@D)/flat.log; tail -5 $(@D)/flat.log; exit 1; }
	@grep '^flat:' $(@D)/flat.log
	@touch $@

# Show flat timing failing when a constraint cuts a named leg
lamego_trig-flat-bad: $(LG_BUILD)/check/passed $(LG_TILE_LIB_SS)
	@mkdir -p $(LG_FLAT)/cut_leg
	! $(LG_FLAT_ENV) FLAT_DIR=$(LG_FLAT)/cut_leg FLAT_SDC=tests/cases/lamego_trig_cut_leg.sdc \
		$(PNR) scripts/flat_timing.tcl > $(LG_FLAT)/cut_leg/flat.log 2>&1
	@grep '^flat:' $(LG_FLAT)/cut_leg/flat.log
	@grep -q 'leg wrap1_lane8_to_lane0: no path found' $(LG_FLAT)/cut_leg/flat.log

# Clock tree: trunk and row tree by hand, the control region's trees,
# balance, then setup and hold repair with the tree views
LG_CLOCK_ENV := BLOCK=lamego_trig BLOCK_DIR=$(LG_FLOW) BUILD=$(LG_BUILD) \
	KIT_LIBS_SS="$(LG_LIBS_SS)" KIT_LIBS_FF="$(LG_LIBS_FF)" \
	MACRO_LEFS=$(LG_TREE_LEF) MACRO_LIBS_SS=$(LG_TREE_LIB_SS) MACRO_LIBS_FF=$(LG_TREE_LIB_FF) \
	TILE_CLOCK=$(LG_TILE_TREE)/lane_tile_clock.txt
LG_CLOCK_IN := $(LG_BUILD)/synth/lamego_trig.sdc $(LG_BUILD)/place/lamego_trig.def $(LG_TREE_LIB_SS) $(LG_TREE_LIB_FF) $(LG_TREE_LEF) \
	$(LG_TILE_TREE)/lane_tile_clock.txt \
	$(FLOW_LIB)/common.tcl $(FLOW_LIB)/spares.tcl $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/pins.tcl $(FLOW_LIB)/reports.tcl $(FLOW_LIB)/clock.tcl \
	$(LG_FLOW)/setup.tcl $(LG_FLOW)/tiles.tcl $(LG_FLOW)/clock.tcl $(TOOLS_DIR)/pnr_hooks.tcl

lamego_trig-clock: $(LG_BUILD)/clock/lamego_trig.odb

$(LG_BUILD)/clock.sum: $(LG_BUILD)/place/lamego_trig.odb $(LG_TREE_LIB_FF) FORCE
	$(call checksum,$(LG_CLOCK_IN),$(LG_CLOCK_ENV) $(TOOL_VERSIONS))

$(LG_BUILD)/clock/lamego_trig.odb: $(LG_BUILD)/clock.sum
	@mkdir -p $(@D)
	@echo "clock tree: lamego_trig"
	@$(LG_CLOCK_ENV) STAGE=clock $(PNR) $(FLOW_LIB)/clock.tcl > $(@D)/clock.log 2>&1 \
		|| { tail -20 $(@D)/clock.log; exit 1; }
	@grep '^clock:\|^flow: stage' $(@D)/clock.log

$(LG_BUILD)/clock/lamego_trig.v $(LG_BUILD)/clock/lamego_trig_ss.spef $(LG_BUILD)/clock/lamego_trig_ff.spef: \
	$(LG_BUILD)/clock/lamego_trig.odb

# Global and detailed routing on M2 to M7, fill and extracted timing
LG_ROUTE_IN := $(LG_BUILD)/synth/lamego_trig.sdc $(LG_BUILD)/clock/lamego_trig.def $(LG_TREE_LIB_SS) $(LG_TREE_LIB_FF) $(LG_TREE_LEF) \
	$(FLOW_LIB)/common.tcl $(FLOW_LIB)/spares.tcl $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/pins.tcl $(FLOW_LIB)/reports.tcl $(FLOW_LIB)/extract.tcl $(FLOW_LIB)/route.tcl \
	$(LG_FLOW)/setup.tcl $(TOOLS_DIR)/pnr_hooks.tcl

lamego_trig-route: $(LG_BUILD)/route/lamego_trig.odb

$(LG_BUILD)/route.sum: $(LG_BUILD)/clock/lamego_trig.odb FORCE
	$(call checksum,$(LG_ROUTE_IN),$(LG_CLOCK_ENV) $(TOOL_VERSIONS))

$(LG_BUILD)/route/lamego_trig.odb: $(LG_BUILD)/route.sum
	@mkdir -p $(@D)
	@echo "routing: lamego_trig"
	@$(LG_CLOCK_ENV) STAGE=route $(PNR) $(FLOW_LIB)/route.tcl > $(@D)/route.log 2>&1 \
		|| { tail -20 $(@D)/route.log; exit 1; }
	@grep '^flow: stage' $(@D)/route.log

$(LG_BUILD)/route/lamego_trig.def $(LG_BUILD)/route/lamego_trig.v $(LG_BUILD)/route/lamego_trig.spef: \
	$(LG_BUILD)/route/lamego_trig.odb

# Power recovery on the routed database, as in the tile
LG_SHIFT_SDC := constraints/lamego_trig/shift.sdc
LG_RECOVER_ENV := $(LG_CLOCK_ENV) SHIFT_SDC=$(LG_SHIFT_SDC)
LG_RECOVER_IN := $(LG_BUILD)/synth/lamego_trig.sdc $(LG_BUILD)/route/lamego_trig.def $(LG_BUILD)/route/lamego_trig.spef $(LG_SHIFT_SDC) \
	$(LG_TREE_LIB_SS) $(LG_TREE_LIB_FF) $(LG_TREE_LEF) \
	$(FLOW_LIB)/common.tcl $(FLOW_LIB)/spares.tcl $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/pins.tcl $(FLOW_LIB)/reports.tcl $(FLOW_LIB)/extract.tcl \
	$(FLOW_LIB)/routed.tcl $(FLOW_LIB)/recover.tcl $(FLOW_LIB)/recover_check.tcl \
	$(LG_FLOW)/setup.tcl $(LG_FLOW)/recover.tcl $(TOOLS_DIR)/pnr_hooks.tcl

lamego_trig-recover: $(LG_BUILD)/recover/lamego_trig.odb

$(LG_BUILD)/recover.sum: $(LG_BUILD)/route/lamego_trig.odb FORCE
	$(call checksum,$(LG_RECOVER_IN),$(LG_RECOVER_ENV) $(TOOL_VERSIONS))

$(LG_BUILD)/recover/lamego_trig.odb: $(LG_BUILD)/recover.sum
	@mkdir -p $(@D)
	@echo "power recovery: lamego_trig"
	@$(LG_RECOVER_ENV) STAGE=recover $(PNR) $(FLOW_LIB)/recover.tcl > $(@D)/recover.log 2>&1 \
		|| { grep '^recover:' $(@D)/recover.log; tail -20 $(@D)/recover.log; exit 1; }
	@$(LG_RECOVER_ENV) STAGE=recover $(PNR) $(FLOW_LIB)/recover_check.tcl > $(@D)/check.log 2>&1 \
		|| { grep '^recover:' $(@D)/check.log; tail -20 $(@D)/check.log; exit 1; }
	@grep -h '^recover:\|^flow: stage' $(@D)/recover.log $(@D)/check.log

$(LG_BUILD)/recover/lamego_trig.def $(LG_BUILD)/recover/lamego_trig.spef: $(LG_BUILD)/recover/lamego_trig.odb

# Hold ECO on the recovered database, in both modes at both corners, with
# the clock tree kept as routed
LG_ECO_ENV := $(LG_RECOVER_ENV) ECO_FROM=recover
LG_ECO_IN := $(LG_BUILD)/synth/lamego_trig.sdc $(LG_BUILD)/recover/lamego_trig.def $(LG_BUILD)/recover/lamego_trig.spef $(LG_SHIFT_SDC) \
	$(LG_TREE_LIB_SS) $(LG_TREE_LIB_FF) $(LG_TREE_LEF) \
	$(FLOW_LIB)/common.tcl $(FLOW_LIB)/spares.tcl $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/pins.tcl $(FLOW_LIB)/reports.tcl $(FLOW_LIB)/extract.tcl \
	$(FLOW_LIB)/routed.tcl $(FLOW_LIB)/eco.tcl $(LG_FLOW)/setup.tcl $(TOOLS_DIR)/pnr_hooks.tcl

lamego_trig-eco: $(LG_BUILD)/eco/lamego_trig.odb

$(LG_BUILD)/eco.sum: $(LG_BUILD)/recover/lamego_trig.odb FORCE
	$(call checksum,$(LG_ECO_IN),$(LG_ECO_ENV) $(TOOL_VERSIONS))

$(LG_BUILD)/eco/lamego_trig.odb: $(LG_BUILD)/eco.sum
	@mkdir -p $(@D)
	@echo "hold ECO: lamego_trig"
	@$(LG_ECO_ENV) STAGE=eco $(PNR) $(FLOW_LIB)/eco.tcl > $(@D)/eco.log 2>&1 \
		|| { grep '^eco:' $(@D)/eco.log; tail -20 $(@D)/eco.log; exit 1; }
	@grep '^eco:\|^flow: stage' $(@D)/eco.log

$(LG_BUILD)/eco/lamego_trig.def $(LG_BUILD)/eco/lamego_trig.v $(LG_BUILD)/eco/lamego_trig.spef \
	$(LG_BUILD)/eco/lamego_trig.sdc: $(LG_BUILD)/eco/lamego_trig.odb

# Flat timing of the routed row after the ECO: the top's netlist and
# extracted wires, and the final tile's netlist and extracted wires in every
# copy, with hold at the fast corner too
LG_ROUTED := $(LG_BUILD)/eco/lamego_trig
LG_TREE_FLAT := $(BUILD_DIR)/flat_route
LG_TREE_FLAT_ENV := FLAT_KEY=lamego_trig$(GRADE_SUFFIX)_flat_eco FLAT_TOP_NETLIST=$(LG_ROUTED).v FLAT_TOP_SPEF=$(LG_ROUTED).spef \
	FLAT_TILE_NETLIST=$(LG_TILE_TREE)/lane_tile.v FLAT_TILE_SPEF=$(LG_TILE_TREE)/lane_tile_ss.spef \
	FLAT_TOP_SPEF_FF=$(LG_ROUTED).spef FLAT_TILE_SPEF_FF=$(LG_TILE_TREE)/lane_tile_ff.spef \
	KIT_LIBS_SS="$(LG_LIBS_SS)" KIT_LIBS_FF="$(LG_LIBS_FF)" FLAT_PROPAGATED=1
LG_TREE_FLAT_IN := $(LG_ROUTED).v $(LG_ROUTED).spef \
	$(LG_ROUTED).spef $(LG_TILE_TREE)/lane_tile.v $(LG_TILE_TREE)/lane_tile_ss.spef \
	$(LG_TILE_TREE)/lane_tile_ff.spef $(LG_SDC) scripts/flat_timing.tcl tb/pending

lamego_trig-route-flat: $(LG_TREE_FLAT)/passed

$(LG_TREE_FLAT).sum: $(LG_ROUTED).odb $(LG_TREE_LIB_FF) FORCE
	$(call checksum,$(LG_TREE_FLAT_IN),$(LG_TREE_FLAT_ENV) $(TOOL_VERSIONS))

$(LG_TREE_FLAT)/passed: $(LG_TREE_FLAT).sum
	@mkdir -p $(@D)
	@rm -f $@
	@$(LG_TREE_FLAT_ENV) FLAT_DIR=$(@D) FLAT_SDC=$(LG_SDC) $(PNR) scripts/flat_timing.tcl > $(@D)/flat.log 2>&1 \
		|| { grep '^flat:' $(@D)/flat.log; tail -5 $(@D)/flat.log; exit 1; }
	@grep '^flat:' $(@D)/flat.log
	@touch $@

# Insertion delay and skew to every register of the routed row, tiles
# included, on the flat netlists, one corner a session
LG_SKEW := $(BUILD_DIR)/skew
skew_env = FLAT_TOP_NETLIST=$(LG_ROUTED).v FLAT_TOP_SPEF=$(LG_ROUTED).spef \
	FLAT_TILE_NETLIST=$(LG_TILE_TREE)/lane_tile.v FLAT_TILE_SPEF=$(LG_TILE_TREE)/lane_tile_$(1).spef \
	SKEW_LIBS="$(LG_LIBS_$(2))" SKEW_CORNER=$(1) SKEW_SDC=$(LG_SDC) SKEW_KEY=lamego_trig$(GRADE_SUFFIX)
LG_SKEW_IN := $(LG_ROUTED).v $(LG_ROUTED).spef $(LG_ROUTED).spef \
	$(LG_TILE_TREE)/lane_tile.v $(LG_TILE_TREE)/lane_tile_ss.spef $(LG_TILE_TREE)/lane_tile_ff.spef \
	$(LG_SDC) scripts/clock_skew.tcl tb/pending

lamego_trig-skew: $(LG_SKEW)/passed

$(LG_SKEW).sum: $(LG_ROUTED).odb $(LG_TREE_LIB_FF) FORCE
	$(call checksum,$(LG_SKEW_IN),$(TOOL_VERSIONS))

$(LG_SKEW)/passed: $(LG_SKEW).sum
	@mkdir -p $(@D)
	@rm -f $@
	@$(call skew_env,ss,SS) SKEW_DIR=$(@D)/ss $(PNR) scripts/clock_skew.tcl > $(@D)/skew_ss.log 2>&1 \
		|| { grep '^skew:' $(@D)/skew_ss.log; tail -5 $(@D)/skew_ss.log; exit 1; }
	@grep '^skew:' $(@D)/skew_ss.log
	@$(call skew_env,ff,FF) SKEW_DIR=$(@D)/ff $(PNR) scripts/clock_skew.tcl > $(@D)/skew_ff.log 2>&1 \
		|| { grep '^skew:' $(@D)/skew_ff.log; tail -5 $(@D)/skew_ff.log; exit 1; }
	@grep '^skew:' $(@D)/skew_ff.log
	@touch $@

# Show the skew check failing when one tile's clock pin arrives 150 ps late
lamego_trig-skew-bad: $(LG_ROUTED).odb $(LG_TREE_LIB_SS)
	@mkdir -p $(LG_SKEW)/late_tile
	! $(call skew_env,ss,SS) SKEW_DIR=$(LG_SKEW)/late_tile SKEW_EDIT=tests/cases/lamego_trig_late_tile_clock.tcl \
		$(PNR) scripts/clock_skew.tcl > $(LG_SKEW)/late_tile/skew.log 2>&1
	@grep '^skew:' $(LG_SKEW)/late_tile/skew.log
	@grep -q 'FAIL skew of clk' $(LG_SKEW)/late_tile/skew.log
	@grep -q 'FAIL tile clock pins spread over' $(LG_SKEW)/late_tile/skew.log

# Setup at SS of the worst path from event_ready, and of the worst into the
# FIFO's fill level, on the routed top with the tile's slow view
event_ready_env = EVENT_LIBS="$(LG_LIBS_SS) $(LG_TREE_LIB_SS)" EVENT_SPEF=$(LG_ROUTED).spef EVENT_SDC=$(LG_SDC)
lamego_trig-event-ready: $(LG_ROUTED).odb $(LG_TREE_LIB_SS)
	@mkdir -p $(LG_BUILD)/event_ready
	@$(event_ready_env) EVENT_NETLIST=$(LG_ROUTED).v $(PNR) scripts/event_ready_slack.tcl > $(LG_BUILD)/event_ready/slack.log 2>&1 \
		|| { grep '^event_ready:' $(LG_BUILD)/event_ready/slack.log; tail -3 $(LG_BUILD)/event_ready/slack.log; exit 1; }
	@grep '^event_ready:' $(LG_BUILD)/event_ready/slack.log

# Show the report failing on a top whose FIFO level registers are missing
lamego_trig-event-ready-bad: $(LG_ROUTED).odb $(LG_TREE_LIB_SS)
	@mkdir -p $(LG_BUILD)/event_ready
	sed 's/u_control\.u_fifo\.level/u_control.u_fifo.renamed_level/g' $(LG_ROUTED).v > $(LG_BUILD)/event_ready/renamed.v
	! $(event_ready_env) EVENT_NETLIST=$(LG_BUILD)/event_ready/renamed.v $(PNR) scripts/event_ready_slack.tcl \
		> $(LG_BUILD)/event_ready/bad.log 2>&1
	grep -q 'FAIL no path into the FIFO level' $(LG_BUILD)/event_ready/bad.log

clean-lamego_trig:
	rm -rf $(LG_BUILD) $(LG_FLAT) $(LG_TREE_FLAT) $(LG_SKEW)

# GDS: the final DEF, after the ECO, with the kit's cell layouts and the
# tile's GDS
LG_GDS := $(LG_BUILD)/gds/lamego_trig.gds
LG_TILE_GDS := $(BUILD_DIR)/lane_tile/gds/lane_tile.gds
lamego_trig-gds: $(LG_GDS)

$(LG_BUILD)/gds.sum: $(LG_ROUTED).odb $(LG_TILE_GDS) FORCE
	$(call checksum,$(LG_ROUTED).def $(LG_TREE_LEF) $(LG_TILE_GDS) scripts/stream_gds.py,$(KIT_CELL_LEFS) $(KLAYOUT_VERSION))

$(LG_GDS): $(LG_BUILD)/gds.sum
	@mkdir -p $(@D)
	$(KLAYOUT) -rd def=$(LG_ROUTED).def -rd out=$@ -rd macro_lefs=$(LG_TREE_LEF) -rd macro_gds=$(LG_TILE_GDS) \
		-r scripts/stream_gds.py 2>&1 | tee $(@D)/gds.log

# Picture of the final top, after the ECO
lamego_trig-final-image: $(LG_BUILD)/eco/lamego_trig.png

$(LG_BUILD)/eco/lamego_trig.png: $(LG_ROUTED).odb scripts/top_picture.tcl
	@KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_CELL_LEFS="$(KIT_CELL_LEFS)" MACRO_LEFS=$(LG_TREE_LEF) \
		IMAGE_DEF=$(LG_ROUTED).def IMAGE_FILE=$@ IMAGE_WIDTH=1600 \
		$(OPENROAD_IMAGE) scripts/top_picture.tcl > $(@D)/image.log 2>&1 \
		|| { tail -20 $(@D)/image.log; exit 1; }
	@grep '^image:' $(@D)/image.log
