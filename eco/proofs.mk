# Spare cell and metal-only ECO checks

# Inputs from the flow, which these checks read as they are and never
# rebuild. Every check has a -bad target that passes only when the check fails
# on its bad input for the expected reason.
SPARES_TILE_DEF ?= $(BUILD_DIR)/lane_tile/eco/lane_tile.def
SPARES_TOP_DEF ?= $(BUILD_DIR)/lamego_trig/eco/lamego_trig.def
SPARES_TILE_LEF ?= $(BUILD_DIR)/lamego_trig/tile_tree/lane_tile.lef
SPARES_TILE_MAX_UM ?= 15
SPARES_TOP_MAX_UM ?= 50
SPARES_TYPES ?= INVx2 BUFx2 NAND2x1 NOR2x1 AND3x1 AOI22x1 OAI22x1 XOR2x1 AO22x1 SDFHx1
SPARES_TIE ?= TIELOx1
ECO_BASE_DEF ?= $(BUILD_DIR)/lamego_trig/eco/lamego_trig.def
ECO_DEF ?= $(BUILD_DIR)/rev2/eco/lamego_trig.def
ECO_BASE_GDS ?= $(BUILD_DIR)/lamego_trig/gds/lamego_trig.gds
ECO_GDS ?= $(BUILD_DIR)/rev2/gds/lamego_trig.gds
PROOFS_DIR ?= $(BUILD_DIR)/proofs

# Bad inputs are edited copies of these
SPARES_BAD_DEF ?= $(SPARES_TILE_DEF)
SPARES_BAD_REGION ?= 0,0,1,0.5
ECO_BAD_DEF ?= $(ECO_BASE_DEF)
ECO_BAD_GDS ?= $(ECO_BASE_GDS)

SPARES_OPTIONS = $(addprefix --lef ,$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SPARES_TILE_LEF)) \
	--types $(SPARES_TYPES) --tie $(SPARES_TIE)

.PHONY: spares-lane_tile spares-lamego_trig spares-bad eco-instances eco-instances-bad eco-gds-layers eco-gds-layers-bad

# Register to spare distance, spare area and utilization of each level
spares-lane_tile:
	@mkdir -p $(PROOFS_DIR)
	scripts/check_spares.py $(SPARES_TILE_DEF) $(SPARES_OPTIONS) --max-um $(SPARES_TILE_MAX_UM) 2>&1 \
		| tee $(PROOFS_DIR)/spares-lane_tile.log

spares-lamego_trig:
	@mkdir -p $(PROOFS_DIR)
	scripts/check_spares.py $(SPARES_TOP_DEF) $(SPARES_OPTIONS) --max-um $(SPARES_TOP_MAX_UM) 2>&1 \
		| tee $(PROOFS_DIR)/spares-lamego_trig.log

# Fail with every spare removed, then with the spares of the lower half
# removed, where the upper half must still hold every type
spares-bad:
	@mkdir -p $(PROOFS_DIR)
	! scripts/check_spares.py $(SPARES_BAD_DEF) $(SPARES_OPTIONS) --max-um $(SPARES_TILE_MAX_UM) --remove '*' 2>&1 \
		| tee $(PROOFS_DIR)/spares-bad-none.log
	grep -q '^spares: FAIL no spare of type $(firstword $(SPARES_TYPES))$$' $(PROOFS_DIR)/spares-bad-none.log
	grep -q '^spares: FAIL no spare tie cell $(SPARES_TIE)$$' $(PROOFS_DIR)/spares-bad-none.log
	! scripts/check_spares.py $(SPARES_BAD_DEF) $(SPARES_OPTIONS) --max-um $(SPARES_TILE_MAX_UM) \
		--remove-region $(SPARES_BAD_REGION) 2>&1 | tee $(PROOFS_DIR)/spares-bad-region.log
	grep -q '^spares: FAIL largest register to spare distance .* is over --max-um' $(PROOFS_DIR)/spares-bad-region.log
	! grep '^spares: FAIL' $(PROOFS_DIR)/spares-bad-region.log | grep -v 'largest register to spare distance'

# Placement of the ECO against its base, and the nets it rewired
eco-instances:
	@mkdir -p $(PROOFS_DIR)
	scripts/check_eco_instances.py $(ECO_BASE_DEF) $(ECO_DEF) 2>&1 | tee $(PROOFS_DIR)/eco-instances.log

# Fail on a copy with one cell moved by a site and one cell added
eco-instances-bad:
	@mkdir -p $(PROOFS_DIR)
	tests/cases/eco_cell_moved_added.py $(ECO_BAD_DEF) $(PROOFS_DIR)/eco-instances-bad.def
	! scripts/check_eco_instances.py $(ECO_BAD_DEF) $(PROOFS_DIR)/eco-instances-bad.def 2>&1 \
		| tee $(PROOFS_DIR)/eco-instances-bad.log
	grep -q '^eco instances: FAIL 2 components differ (0 removed, 1 added, 1 changed)$$' $(PROOFS_DIR)/eco-instances-bad.log
	grep -q '^eco instances: added eco_added_buffer BUFx2_ASAP7_75t_L' $(PROOFS_DIR)/eco-instances-bad.log
	grep -q '^eco instances: changed .* location: ' $(PROOFS_DIR)/eco-instances-bad.log
	rm -f $(PROOFS_DIR)/eco-instances-bad.def

# Layers of the ECO's GDS against its base. Layers up to M1 must match.
eco-gds-layers:
	@mkdir -p $(PROOFS_DIR)
	$(KLAYOUT) -rd base=$(ECO_BASE_GDS) -rd eco=$(ECO_GDS) -r scripts/compare_gds_layers.py 2>&1 \
		| tee $(PROOFS_DIR)/eco-gds-layers.log

# Fail on a copy with one standard cell of the top moved by a site, and on a
# copy with a shape on a layer that the kit does not name
eco-gds-layers-bad:
	@mkdir -p $(PROOFS_DIR)
	$(KLAYOUT) -rd source=$(ECO_BAD_GDS) -rd target=$(PROOFS_DIR)/eco-gds-moved.gds -r tests/cases/gds_top_edited.py
	! $(KLAYOUT) -rd base=$(ECO_BAD_GDS) -rd eco=$(PROOFS_DIR)/eco-gds-moved.gds -r scripts/compare_gds_layers.py 2>&1 \
		| tee $(PROOFS_DIR)/eco-gds-layers-bad.log
	grep -q '^gds layers: FAIL base layers differ: .*Active drawing 11/0, .*M1 drawing 19/0' \
		$(PROOFS_DIR)/eco-gds-layers-bad.log
	$(KLAYOUT) -rd source=$(ECO_BAD_GDS) -rd target=$(PROOFS_DIR)/eco-gds-layer.gds -rd layer=255/0 \
		-r tests/cases/gds_top_edited.py
	! $(KLAYOUT) -rd base=$(ECO_BAD_GDS) -rd eco=$(PROOFS_DIR)/eco-gds-layer.gds -r scripts/compare_gds_layers.py 2>&1 \
		| tee $(PROOFS_DIR)/eco-gds-layers-bad-layer.log
	grep -q "^gds layers: FAIL layers that the kit's layer map does not name: 255/0 in eco$$" \
		$(PROOFS_DIR)/eco-gds-layers-bad-layer.log
	rm -f $(PROOFS_DIR)/eco-gds-moved.gds $(PROOFS_DIR)/eco-gds-layer.gds
