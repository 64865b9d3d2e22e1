# Register revision 2: metal-only ECO of the top

RV_BUILD := $(BUILD_DIR)/rev2
RV_BASE := $(LG_BUILD)/eco/lamego_trig
RV_ECO := $(RV_BUILD)/eco/lamego_trig
RV_GDS := $(RV_BUILD)/gds/lamego_trig.gds
RV_ENV := $(LG_ECO_ENV) BUILD=$(RV_BUILD) STAGE=eco BASE_DB=$(RV_BASE).odb BASE_SPEF=$(RV_BASE).spef \
	FUNC_SDC=$(LG_SDC) PATCH=eco/rev2/patch.tcl
RV_IN := $(RV_BASE).def $(RV_BASE).spef $(LG_SDC) $(LG_SHIFT_SDC) $(LG_TREE_LIB_SS) $(LG_TREE_LIB_FF) $(LG_TREE_LEF) \
	eco/rev2/patch.tcl eco/rev2/layout.tcl $(FLOW_LIB)/common.tcl $(FLOW_LIB)/spares.tcl $(FLOW_LIB)/scan.tcl \
	$(FLOW_LIB)/pins.tcl $(FLOW_LIB)/reports.tcl $(LG_FLOW)/setup.tcl $(TOOLS_DIR)/pnr_hooks.tcl

.PHONY: rev2 rev2-eco rev2-gds rev2-image
rev2: rev2-synth rev2-eco rev2-gds rev2-image
rev2-eco: $(RV_ECO).odb
rev2-gds: $(RV_GDS)

# Synthesis of the patched RTL, which the sign-off command compares with the
# ECO's netlist. The layout takes nothing from it but its constraints, the
# base's.
RV_SYNTH_ENV = \
	SYNTH_TOP=lamego_trig \
	SYNTH_FILES="$(REV2_RTL)" \
	SYNTH_LIBS="$(LG_LIBS_SS)" \
	SYNTH_MACRO_LIBS=$(LG_TILE_LIB_SS) \
	SYNTH_BLACKBOXES=lane_tile \
	SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(LG_TILE_LEF)" \
	SYNTH_SDC=$(LG_SDC) \
	SYNTH_SDC_DIRS=$(SDC_HELPER_DIR) \
	SYNTH_DONT_USE="$(LG_DONT_USE)" \
	SYNTH_KEEP_CELLS="$(KIT_KEEP_CELLS)" \
	SYNTH_NETLIST=$(RV_BUILD)/synth/lamego_trig.v \
	SYNTH_REPORTS=$(RV_BUILD)/synth/reports

.PHONY: rev2-synth
rev2-synth: $(RV_BUILD)/synth/lamego_trig.v

$(RV_BUILD)/synth.sum: $(RV_BUILD)/design.json $(LG_TILE_LIB_SS) FORCE
	$(call checksum,$(REV2_RTL) $(LG_SDC) $(LG_TILE_LIB_SS) $(LG_TILE_LEF) $(TOOLS_DIR)/synth.tcl,$(RV_SYNTH_ENV) $(TOOL_VERSIONS))

$(RV_BUILD)/synth/lamego_trig.v: $(RV_BUILD)/synth.sum
	@mkdir -p $(@D)
	@echo "synthesis: lamego_trig register revision 2"
	@$(RV_SYNTH_ENV) $(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@tr '\n' ' ' < $(@D)/reports/summary.txt; echo
	@cp $(LG_SDC) $(@D)/lamego_trig.sdc

$(RV_BUILD)/synth/lamego_trig.sdc: $(RV_BUILD)/synth/lamego_trig.v

$(RV_BUILD)/eco.sum: $(RV_BASE).odb FORCE
	$(call checksum,$(RV_IN),$(RV_ENV) $(TOOL_VERSIONS))

$(RV_ECO).odb: $(RV_BUILD)/eco.sum $(RV_BUILD)/synth/lamego_trig.sdc
	@mkdir -p $(@D)
	@echo "metal-only ECO: lamego_trig register revision 2"
	@$(RV_ENV) $(PNR) eco/rev2/layout.tcl > $(@D)/eco.log 2>&1 \
		|| { grep '^metal eco:' $(@D)/eco.log; tail -20 $(@D)/eco.log; exit 1; }
	@grep '^metal eco:\|^flow: stage' $(@D)/eco.log

$(RV_ECO).def $(RV_ECO).v $(RV_ECO).spef $(RV_ECO).sdc: $(RV_ECO).odb

# GDS of the ECO layout, with the same tile
$(RV_BUILD)/gds.sum: $(RV_ECO).odb $(LG_TILE_GDS) FORCE
	$(call checksum,$(RV_ECO).def $(LG_TREE_LEF) $(LG_TILE_GDS) scripts/stream_gds.py,$(KIT_CELL_LEFS) $(KLAYOUT_VERSION))

$(RV_GDS): $(RV_BUILD)/gds.sum
	@mkdir -p $(@D)
	$(KLAYOUT) -rd def=$(RV_ECO).def -rd out=$@ -rd macro_lefs=$(LG_TREE_LEF) -rd macro_gds=$(LG_TILE_GDS) \
		-r scripts/stream_gds.py 2>&1 | tee $(@D)/gds.log

# Picture of the ECO layout
rev2-image: $(RV_ECO).png

$(RV_ECO).png: $(RV_ECO).odb scripts/top_picture.tcl
	@KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_CELL_LEFS="$(KIT_CELL_LEFS)" MACRO_LEFS=$(LG_TREE_LEF) \
		IMAGE_DEF=$(RV_ECO).def IMAGE_FILE=$@ IMAGE_WIDTH=1600 \
		$(OPENROAD_IMAGE) scripts/top_picture.tcl > $(@D)/image.log 2>&1 \
		|| { tail -20 $(@D)/image.log; exit 1; }
	@grep '^image:' $(@D)/image.log

# Routed checks of the ECO layout, as for the base: wires, supplies, the
# router's DRC report and the constraints, and the slack of both modes
.PHONY: rev2-route-check
RV_ROUTE_CHECK_ENV := ROUTE_CHECK_DEF=$(RV_ECO).def ROUTE_CHECK_SDC=$(RV_ECO).sdc \
	ROUTE_CHECK_DRC=$(RV_BUILD)/eco/reports/drc.rpt KIT_LIBS_SS="$(LG_LIBS_SS)" \
	MACRO_LEFS=$(LG_TREE_LEF) MACRO_LIBS_SS=$(LG_TREE_LIB_SS) ROUTE_CHECK_EXEMPT="$(LG_ROUTE_EXEMPT)"

rev2-route-check: $(RV_ECO).odb $(LG_TREE_LIB_SS)
	@mkdir -p $(ROUTE_CHECK_DIR)/rev2
	@status=0; \
	$(RV_ROUTE_CHECK_ENV) $(OPENROAD) $(ROUTE_CHECK) > $(ROUTE_CHECK_DIR)/rev2/check.log 2>&1 || status=1; \
	grep '^route_check:' $(ROUTE_CHECK_DIR)/rev2/check.log || status=1; \
	grep -q '^route_check: passed$$' $(ROUTE_CHECK_DIR)/rev2/check.log || status=1; \
	scripts/check_slack.py lamego_trig eco --summary $(RV_BUILD)/eco/reports/summary.txt || status=1; \
	scripts/check_slack.py lamego_trig eco --mode shift --summary $(RV_BUILD)/eco/reports/shift_summary.txt || status=1; \
	exit $$status
