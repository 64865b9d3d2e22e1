# Equivalence checks

BUILD_DIR ?= build
TOOLS_DIR ?= tools
EQUIV_DIR := $(BUILD_DIR)/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 600
EQUIV_PROVE = EQUIV_REF_TOOL=gatesyn EQUIV_TOOL=eqcheck EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	$(TOOLS_DIR)/equiv/prove.sh

# RTL files as the sign-off descriptions list them
equiv_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Scan is compared in functional mode, and the scan outputs, which the RTL
# ties low, on neither side
EQUIV_SCAN := --hold 'scan_en test_mode' --remove-port scan_out

# Lane tile: the final netlist, after the hold ECO
EQUIV_TILE_NETLIST := $(BUILD_DIR)/lane_tile/eco/lane_tile.v
EQUIV_TILE = --top lane_tile --netlist $(EQUIV_TILE_NETLIST) --libs '$(KIT_LIBS_SS)' \
	--files '$(call equiv_files,designs/lane_tile.json)' --clocks clk $(EQUIV_SCAN)

# Top: the final netlist, after the hold ECO, with every tile a black box at
# its pins
EQUIV_TOP_NETLIST := $(BUILD_DIR)/lamego_trig/eco/lamego_trig.v
EQUIV_TOP = --top lamego_trig --netlist $(EQUIV_TOP_NETLIST) --libs '$(LG_LIBS_SS)' \
	--files '$(call equiv_files,design.json)' --clocks 'clk reg_clk' --blackbox lane_tile $(EQUIV_SCAN)

# Bad inputs: one scan flop with its data and scan inputs swapped, which
# makes it load its chain neighbour in functional mode
EQUIV_TILE_BAD := --swap 'gen_source[0].recursion.result[3]' D SI
EQUIV_TOP_BAD := --swap 'u_control.u_reset.tile_rst[5]' D SI

.PHONY: equiv equiv-bad ci-equiv equiv-lane_tile equiv-lane_tile-bad equiv-lamego_trig equiv-lamego_trig-bad
equiv: equiv-lane_tile equiv-lamego_trig
equiv-bad: equiv-lane_tile-bad equiv-lamego_trig-bad
ci-equiv: equiv equiv-bad

equiv-lane_tile: $(BUILD_DIR)/lane_tile/eco/lane_tile.odb
	@$(EQUIV_PROVE) --dir $(EQUIV_DIR)/lane_tile $(EQUIV_TILE)

equiv-lane_tile-bad: $(BUILD_DIR)/lane_tile/eco/lane_tile.odb
	@$(EQUIV_PROVE) --dir $(EQUIV_DIR)/lane_tile-bad $(EQUIV_TILE) $(EQUIV_TILE_BAD) --expect different

equiv-lamego_trig: $(EQUIV_TOP_NETLIST)
	@$(EQUIV_PROVE) --dir $(EQUIV_DIR)/lamego_trig $(EQUIV_TOP)

equiv-lamego_trig-bad: $(EQUIV_TOP_NETLIST)
	@$(EQUIV_PROVE) --dir $(EQUIV_DIR)/lamego_trig-bad $(EQUIV_TOP) $(EQUIV_TOP_BAD) --expect different

# Register revision 2: the metal-only ECO's netlist against the patched RTL,
# and, as the bad input, the base's netlist against the same RTL, which
# differs in the ID and FIFO_LEVEL read values
EQUIV_REV2_NETLIST := $(BUILD_DIR)/rev2/eco/lamego_trig.v
EQUIV_REV2 = --top lamego_trig --libs '$(LG_LIBS_SS)' --files '$(REV2_RTL)' --clocks 'clk reg_clk' \
	--blackbox lane_tile $(EQUIV_SCAN)

.PHONY: equiv-rev2 equiv-rev2-bad
equiv-rev2: $(EQUIV_REV2_NETLIST) $(BUILD_DIR)/rev2/design.json
	@$(EQUIV_PROVE) --dir $(EQUIV_DIR)/rev2 --netlist $(EQUIV_REV2_NETLIST) $(EQUIV_REV2)

equiv-rev2-bad: $(EQUIV_TOP_NETLIST) $(BUILD_DIR)/rev2/design.json
	@$(EQUIV_PROVE) --dir $(EQUIV_DIR)/rev2-bad --netlist $(EQUIV_TOP_NETLIST) $(EQUIV_REV2) --expect different
