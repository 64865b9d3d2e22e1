# Hand-off views for chip integration

# Final stage of each level. The views are written from this stage's
# database, so a later stage takes over by a change of this line.
HANDOFF_TILE_STAGE ?= eco
HANDOFF_TOP_STAGE ?= eco

# The top is handed off from its own final stage, which carries register
# revision 2 in its RTL
HANDOFF_TOP_DIR ?= $(BUILD_DIR)/lamego_trig/$(HANDOFF_TOP_STAGE)

# Each grade's views go to its own build folder, in folders and files
# named by the grade. The macro, cell and module names stay those of the
# block, since either grade drops into the same instances.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_GRADE := --grade $(GRADE) --period $(PERIOD_PS)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss ff tt
HANDOFF_COMMIT ?= $(shell git describe --always --dirty 2>/dev/null || echo unknown)

# Tile
TILE_NAME := lane_tile_$(GRADE)
TILE_OUT := $(HANDOFF_DIR)/$(TILE_NAME)
TILE_FINAL := $(BUILD_DIR)/lane_tile/$(HANDOFF_TILE_STAGE)/lane_tile.odb
TILE_VIEW := $(TILE_OUT)/$(TILE_NAME)
TILE_ENV := HANDOFF_BLOCK=lane_tile HANDOFF_NAME=$(TILE_NAME) HANDOFF_OUT=$(TILE_OUT) HANDOFF_DB=$(TILE_FINAL)
TILE_LIBS_ss := $(KIT_LIBS_SS)
TILE_LIBS_ff := $(KIT_LIBS_FF)
TILE_LIBS_tt := $(KIT_LIBS_TT)

# Top, which reads the tile's abstract and views from the tile's folder
TOP_NAME := lamego_trig_$(GRADE)
TOP_OUT := $(HANDOFF_DIR)/$(TOP_NAME)
TOP_FINAL := $(HANDOFF_TOP_DIR)/lamego_trig.odb
TOP_VIEW := $(TOP_OUT)/$(TOP_NAME)
TOP_ENV := HANDOFF_BLOCK=lamego_trig HANDOFF_NAME=$(TOP_NAME) HANDOFF_OUT=$(TOP_OUT) HANDOFF_DB=$(TOP_FINAL) \
	MACRO_LEFS=$(TILE_VIEW).lef
TOP_LIBS_ss := $(LG_LIBS_SS)
TOP_LIBS_ff := $(LG_LIBS_FF)
TOP_LIBS_tt := $(KIT_LIBS_TT) $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

handoff_libs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).lib))
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

TILE_LIBS := $(call handoff_libs,$(TILE_VIEW))
TILE_SDCS := $(foreach mode,$(HANDOFF_MODES),$(TILE_VIEW)_$(mode).sdc)
TILE_PRODUCTS := $(addprefix $(TILE_VIEW),.lef .def .v .spef .gds) $(TILE_LIBS) $(TILE_SDCS)
TOP_LIBS := $(call handoff_libs,$(TOP_VIEW))
TOP_SDCS := $(foreach mode,$(HANDOFF_MODES),$(TOP_VIEW)_$(mode).sdc)
TOP_FLAT := $(TOP_OUT)/run/flat
TOP_PRODUCTS := $(addprefix $(TOP_VIEW),.lef .def .v .spef .gds) $(TOP_LIBS) $(TOP_SDCS) $(TOP_VIEW)_flat_timing.rpt

.PHONY: handoff handoff-lane_tile handoff-lamego_trig handoff-bad clean-handoff
handoff: handoff-lane_tile handoff-lamego_trig
handoff-lane_tile: $(TILE_VIEW)_manifest.txt
handoff-lamego_trig: $(TOP_VIEW)_manifest.txt

# Time a mode on the built tree, without the driving cells
define handoff_view_sdc
@mkdir -p $(@D)
@{ echo 'set ::clock_tree_built 1'; grep -v '^ *set_driving_cell' $<; echo 'set_propagated_clock [all_clocks]'; } > $@
endef

# Extract the wires of a hand-off DEF in OpenROAD, as the routed and ECO
# stages do. Use as the recipe of the SPEF: $(call handoff_extract,SETTINGS)
define handoff_extract
@$(1) EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(OPENROAD) $(FLOW_LIB)/extract.tcl > $(@D)/run/extract.log 2>&1 \
	|| { tail -20 $(@D)/run/extract.log; exit 1; }
@echo "handoff: extracted $(notdir $<) to $(notdir $@)"
endef

# Tile layout: DEF, netlist and abstract
$(TILE_VIEW).lef: $(TILE_FINAL) scripts/handoff_layout.tcl
	@mkdir -p $(@D)/run
	@$(TILE_ENV) HANDOFF_LIBS="$(KIT_LIBS_SS)" $(PNR) scripts/handoff_layout.tcl > $(@D)/run/layout.log 2>&1 \
		|| { tail -20 $(@D)/run/layout.log; exit 1; }
	@grep '^handoff:' $(@D)/run/layout.log

$(TILE_VIEW).def $(TILE_VIEW).v: $(TILE_VIEW).lef

# Tile wires
$(TILE_VIEW).spef: $(TILE_VIEW).def $(FLOW_LIB)/extract.tcl
	$(call handoff_extract)

# Tile timing views, a mode and corner a session
$(TILE_OUT)/run/views_%.sdc: constraints/lane_tile/%.sdc
	$(handoff_view_sdc)

$(TILE_LIBS): $(TILE_VIEW)_%.lib: $(TILE_VIEW).spef scripts/handoff_timing.tcl \
		$(foreach mode,$(HANDOFF_MODES),$(TILE_OUT)/run/views_$(mode).sdc)
	@$(TILE_ENV) HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
		HANDOFF_LIBS="$(TILE_LIBS_$(call handoff_corner,$*))" \
		HANDOFF_SDC=$(TILE_OUT)/run/views_$(call handoff_mode,$*).sdc \
		$(PNR) scripts/handoff_timing.tcl > $(@D)/run/timing_$*.log 2>&1 || { tail -20 $(@D)/run/timing_$*.log; exit 1; }
	@grep '^handoff:' $(@D)/run/timing_$*.log

# Tile constraints at its ports, a mode a file
$(TILE_SDCS): $(TILE_VIEW)_%.sdc: constraints/lane_tile/%.sdc $(TILE_VIEW).v scripts/handoff_sdc.tcl scripts/handoff.py
	@$(TILE_ENV) HANDOFF_MODE=$* HANDOFF_SDC=$< HANDOFF_RAW_SDC=$(@D)/run/raw_$*.sdc HANDOFF_LIBS="$(KIT_LIBS_SS)" \
		$(PNR) scripts/handoff_sdc.tcl > $(@D)/run/sdc_$*.log 2>&1 || { tail -20 $(@D)/run/sdc_$*.log; exit 1; }
	@python3 scripts/handoff.py sdc --block lane_tile --mode $* --raw $(@D)/run/raw_$*.sdc \
		--netlist $(TILE_VIEW).v --out $@ $(HANDOFF_GRADE)

# Tile GDS
$(TILE_VIEW).gds: $(TILE_VIEW).def scripts/stream_gds.py
	@mkdir -p $(@D)/run
	@$(KLAYOUT) -rd def=$< -rd out=$@ -r scripts/stream_gds.py > $(@D)/run/gds.log 2>&1 \
		|| { tail -20 $(@D)/run/gds.log; exit 1; }
	@grep '^gds: wrote' $(@D)/run/gds.log

# Tile views against each other, and their manifest
$(TILE_VIEW)_manifest.txt: $(TILE_PRODUCTS) scripts/handoff.py
	@python3 scripts/handoff.py check --block lane_tile --name $(TILE_NAME) --dir $(TILE_OUT) --modes $(HANDOFF_MODES) \
		--corners $(HANDOFF_CORNERS) --source $(TILE_FINAL) --commit $(HANDOFF_COMMIT) $(HANDOFF_GRADE) \
		2>&1 | tee $(TILE_OUT)/run/check.log

# Top layout, with the tile's abstract
$(TOP_VIEW).lef: $(TOP_FINAL) $(TILE_VIEW).lef $(TILE_VIEW)_func_ss.lib scripts/handoff_layout.tcl
	@mkdir -p $(@D)/run
	@$(TOP_ENV) HANDOFF_LIBS="$(LG_LIBS_SS)" MACRO_LIBS=$(TILE_VIEW)_func_ss.lib \
		$(PNR) scripts/handoff_layout.tcl > $(@D)/run/layout.log 2>&1 || { tail -20 $(@D)/run/layout.log; exit 1; }
	@grep '^handoff:' $(@D)/run/layout.log

$(TOP_VIEW).def $(TOP_VIEW).v: $(TOP_VIEW).lef

# Top wires, the tiles read as their abstract
$(TOP_VIEW).spef: $(TOP_VIEW).def $(TILE_VIEW).lef $(FLOW_LIB)/extract.tcl
	$(call handoff_extract,MACRO_LEFS=$(TILE_VIEW).lef)

# Top timing views, each with the tile's view of the same mode and corner
$(TOP_OUT)/run/views_%.sdc: constraints/lamego_trig/%.sdc
	$(handoff_view_sdc)

$(TOP_LIBS): $(TOP_VIEW)_%.lib: $(TOP_VIEW).spef $(TILE_VIEW)_%.lib scripts/handoff_timing.tcl \
		$(foreach mode,$(HANDOFF_MODES),$(TOP_OUT)/run/views_$(mode).sdc)
	@$(TOP_ENV) HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
		HANDOFF_LIBS="$(TOP_LIBS_$(call handoff_corner,$*))" MACRO_LIBS=$(TILE_VIEW)_$*.lib \
		HANDOFF_SDC=$(TOP_OUT)/run/views_$(call handoff_mode,$*).sdc \
		$(PNR) scripts/handoff_timing.tcl > $(@D)/run/timing_$*.log 2>&1 || { tail -20 $(@D)/run/timing_$*.log; exit 1; }
	@grep '^handoff:' $(@D)/run/timing_$*.log

# Top constraints at its ports
$(TOP_SDCS): $(TOP_VIEW)_%.sdc: constraints/lamego_trig/%.sdc $(TOP_VIEW).v $(TILE_VIEW)_%_ss.lib \
		scripts/handoff_sdc.tcl scripts/handoff.py
	@$(TOP_ENV) HANDOFF_MODE=$* HANDOFF_SDC=$< HANDOFF_RAW_SDC=$(@D)/run/raw_$*.sdc HANDOFF_LIBS="$(LG_LIBS_SS)" \
		MACRO_LIBS=$(TILE_VIEW)_$*_ss.lib \
		$(PNR) scripts/handoff_sdc.tcl > $(@D)/run/sdc_$*.log 2>&1 || { tail -20 $(@D)/run/sdc_$*.log; exit 1; }
	@python3 scripts/handoff.py sdc --block lamego_trig --mode $* --raw $(@D)/run/raw_$*.sdc \
		--netlist $(TOP_VIEW).v --out $@ $(HANDOFF_GRADE)

# Top GDS with the tile's GDS merged
$(TOP_VIEW).gds: $(TOP_VIEW).def $(TILE_VIEW).lef $(TILE_VIEW).gds scripts/stream_gds.py
	@mkdir -p $(@D)/run
	@$(KLAYOUT) -rd def=$< -rd out=$@ -rd macro_lefs=$(TILE_VIEW).lef -rd macro_gds=$(TILE_VIEW).gds \
		-r scripts/stream_gds.py > $(@D)/run/gds.log 2>&1 || { tail -20 $(@D)/run/gds.log; exit 1; }
	@grep '^gds: macro\|^gds: wrote' $(@D)/run/gds.log

# Flat timing of the row at SS and FF, every tile read as its netlist with
# its extracted wires. A negative slack stops the hand-off unless the pending
# list names it under the final stage.
TOP_FLAT_ENV := FLAT_KEY=lamego_trig$(GRADE_SUFFIX)_flat_$(HANDOFF_TOP_STAGE) FLAT_DIR=$(TOP_FLAT) FLAT_SDC=$(LG_SDC) FLAT_PROPAGATED=1 \
	FLAT_TOP_NETLIST=$(TOP_VIEW).v FLAT_TOP_SPEF=$(TOP_VIEW).spef FLAT_TOP_SPEF_FF=$(TOP_VIEW).spef \
	FLAT_TILE_NETLIST=$(TILE_VIEW).v FLAT_TILE_SPEF=$(TILE_VIEW).spef FLAT_TILE_SPEF_FF=$(TILE_VIEW).spef \
	KIT_LIBS_SS="$(LG_LIBS_SS)" KIT_LIBS_FF="$(LG_LIBS_FF)"

$(TOP_VIEW)_flat_timing.rpt: $(TOP_VIEW).spef $(TOP_VIEW).v $(TILE_VIEW).spef $(TILE_VIEW).v $(LG_SDC) \
		scripts/flat_timing.tcl scripts/handoff_flat.tcl tb/pending
	@mkdir -p $(TOP_FLAT)
	@echo "handoff: flat timing of lamego_trig"
	@$(TOP_FLAT_ENV) $(PNR) scripts/handoff_flat.tcl > $(TOP_FLAT)/flat.log 2>&1 \
		|| { grep '^flat:' $(TOP_FLAT)/flat.log; tail -5 $(TOP_FLAT)/flat.log; exit 1; }
	@grep '^flat: setup\|^flat: hold\|^flat: worst\|^flat: passed' $(TOP_FLAT)/flat.log
	@{ echo "Flat timing of lamego_trig with every lane_tile, on extracted wires"; \
		echo "Top $(TOP_FINAL), tile $(TILE_FINAL), constraints $(LG_SDC), commit $(HANDOFF_COMMIT)"; \
		sed -n 's/^handoff: clock clk period \(.*\) ps$$/Clock clk period \1 ps in the constraints, grade $(GRADE)/p' $(TOP_FLAT)/flat.log; \
		echo; echo "Summary"; sed -n 's/^flat: //p' $(TOP_FLAT)/flat.log; \
		echo; echo "Worst setup paths"; cat $(TOP_FLAT)/setup.rpt; \
		echo; echo "Worst hold paths at FF"; cat $(TOP_FLAT)/hold.rpt; \
		echo; echo "Worst setup paths across a tile boundary"; cat $(TOP_FLAT)/boundary.rpt; } > $@

# Top views against each other, and their manifest
$(TOP_VIEW)_manifest.txt: $(TOP_PRODUCTS) scripts/handoff.py
	@python3 scripts/handoff.py check --block lamego_trig --name $(TOP_NAME) --dir $(TOP_OUT) --modes $(HANDOFF_MODES) \
		--corners $(HANDOFF_CORNERS) --macros lane_tile --source $(TOP_FINAL) --commit $(HANDOFF_COMMIT) $(HANDOFF_GRADE) \
		2>&1 | tee $(TOP_OUT)/run/check.log

# Show the hand-off stopping when the final database of a level is missing,
# its constraints failing when an output has lost its budget, and its check
# failing on an abstract that lost the first of its pins and on the top's
# views checked against the other grade's period
HANDOFF_BAD := $(BUILD_DIR)/handoff_bad
HANDOFF_CUT_PIN := !cut && !done && /^  PIN / && $$2 !~ /^VDD$$|^VSS$$/ { cut = $$2 } \
	cut && $$0 == "  END " cut { cut = ""; done = 1; next } !cut
HANDOFF_OTHER_GRADE := $(if $(filter 1500,$(GRADE)),--grade 1406 --period 711,--grade 1500 --period 667)

handoff-bad: handoff-lane_tile handoff-lamego_trig
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)/lane_tile $(HANDOFF_BAD)/other_grade
	! $(MAKE) --no-print-directory handoff HANDOFF_TILE_STAGE=missing > $(HANDOFF_BAD)/missing_stage.log 2>&1
	grep "No rule to make target '$(BUILD_DIR)/lane_tile/missing/lane_tile.odb'" $(HANDOFF_BAD)/missing_stage.log
	output=$$(sed -n 's/^set_output_delay .*\[get_ports {\(.*\)}\]$$/\1/p;T;q' $(TILE_OUT)/run/raw_func.sdc); \
		grep -vF "[get_ports {$$output}]" $(TILE_OUT)/run/raw_func.sdc > $(HANDOFF_BAD)/raw_func.sdc
	! python3 scripts/handoff.py sdc --block lane_tile --mode func --raw $(HANDOFF_BAD)/raw_func.sdc \
		--netlist $(TILE_VIEW).v --out $(HANDOFF_BAD)/lane_tile_func.sdc > $(HANDOFF_BAD)/lost_budget.log 2>&1
	grep 'outputs have no output delay' $(HANDOFF_BAD)/lost_budget.log
	@for file in $(TILE_VIEW)*; do ln -s $$(realpath $$file) $(HANDOFF_BAD)/lane_tile/; done
	@rm $(HANDOFF_BAD)/lane_tile/$(TILE_NAME).lef
	awk '$(HANDOFF_CUT_PIN)' $(TILE_VIEW).lef > $(HANDOFF_BAD)/lane_tile/$(TILE_NAME).lef
	! python3 scripts/handoff.py check --block lane_tile --name $(TILE_NAME) --dir $(HANDOFF_BAD)/lane_tile \
		--modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) > $(HANDOFF_BAD)/lost_pin.log 2>&1
	grep 'has no pin in the abstract' $(HANDOFF_BAD)/lost_pin.log
	@for file in $(TOP_VIEW)*; do ln -s $$(realpath $$file) $(HANDOFF_BAD)/other_grade/; done
	@rm $(HANDOFF_BAD)/other_grade/$(TOP_NAME)_manifest.txt $(HANDOFF_BAD)/other_grade/$(TOP_NAME)_pins.rpt
	! python3 scripts/handoff.py check --block lamego_trig --name $(TOP_NAME) --dir $(HANDOFF_BAD)/other_grade \
		--modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --macros lane_tile $(HANDOFF_OTHER_GRADE) \
		> $(HANDOFF_BAD)/other_grade.log 2>&1
	grep 'times clk at $(PERIOD_PS) ps, not the' $(HANDOFF_BAD)/other_grade.log
	test $$(grep -c 'times clk at $(PERIOD_PS) ps' $(HANDOFF_BAD)/other_grade.log) -eq 2

clean-handoff:
	rm -rf $(HANDOFF_DIR)
