# Lamego-TRIG implementation

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

TOOLS_DIR := tools

# Speed grade: 1406 (711 ps, 1.40625 GHz) or 1500 (667 ps, 1.5 GHz). Both
# build from the same sources, each in a build folder of its own, and every
# constraint reads the period from PERIOD_PS.
GRADE ?= 1406
ifeq ($(GRADE),1406)
PERIOD_PS := 711
GRADE_SUFFIX :=
BUILD_DIR := build
else ifeq ($(GRADE),1500)
PERIOD_PS := 667
GRADE_SUFFIX := _1500
BUILD_DIR := build/1500
else
$(error GRADE is 1406 or 1500, not $(GRADE))
endif
export GRADE PERIOD_PS
FLOW_LIB := flow/lib

.PHONY: all help FORCE
all:

# ASAP7 kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KIT_VTS := LVT SLVT
KIT_CELL_LEFS := $(foreach vt,$(KIT_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
kit_libs = $(foreach vt,$(KIT_VTS),$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_,\
	AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
# The RTL's clock gate wrapper instantiates an RVT gate, so the RVT
# sequential cells are read too and barred from use below
kit_libs_rvt = $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib
KIT_LIBS_SS := $(call kit_libs,SS) $(call kit_libs_rvt,SS)
KIT_LIBS_FF := $(call kit_libs,FF) $(call kit_libs_rvt,FF)
KIT_LIBS_TT := $(call kit_libs,TT) $(call kit_libs_rvt,TT)
KIT_CELL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Cells kept out of synthesis and repair. Flops without a scan twin
# (DFFHQx4, the negative-edge and set/reset flops) and latches are barred so
# that every register can be swapped to SDFH. The full adder is barred,
# as an empty adder map does in the stock flow, because sums of plain gates
# were faster at SS.
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* FAx1* *_ASAP7_75t_R
KIT_KEEP_CELLS := ICG*

# Delay cells that the bar on *xp* cells would take from hold repair. They
# give more delay per area than buffers.
KIT_HOLD_CELLS := HB*xp67_ASAP7*

# Open tools for pictures and checks, which read each stage's DEF
OPENROAD := openroad -no_splash -threads 4 -exit
OPENROAD_IMAGE := QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$(USER) $(OPENROAD)

# Layout viewer in batch, which streams the GDS
KLAYOUT := klayout -zz
KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)

# Port budget helper of the sign-off command, sourced by the constraints
SDC_HELPER_DIR := /opt/signoff

export PLATFORM_DIR KIT_TECH_LEF KIT_CELL_LEFS KIT_LIBS_SS KIT_LIBS_FF KIT_LIBS_TT KIT_DONT_USE KIT_HOLD_CELLS

# Stage checksums. A stage depends on its checksum file, which is rewritten
# only when the hash of its input files and settings changes, so a stage is
# redone when the content of its inputs changes, not their dates.
# Use as the recipe of NAME.sum: $(call checksum,FILES,SETTINGS)
define checksum
@mkdir -p $(@D)
@{ sha256sum $(1); printf '%s\n' '$(subst ','"'"',$(strip $(2)))' 'grade $(GRADE) $(PERIOD_PS)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

FORCE:

include $(TOOLS_DIR)/tools.mk
include $(wildcard flow/*/rules.mk)
include checks.mk
include $(wildcard $(TOOLS_DIR)/equiv.mk)
include handoff.mk
include power.mk
include release.mk
include $(wildcard eco/*.mk)
include images.mk

# Sign-off command runs, each into its own folder
SIGNOFF_JOBS ?= 4
signoff_run = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/$(2)

.PHONY: ci ci-function ci-tile-function ci-grade-design ci-flow ci-early ci-checks ci-spares ci-release
ci-function:
	$(call signoff_run,lamego_trig,ci_top_function) --only lock,design,bench,coverage,mutants
ci-tile-function:
	$(call signoff_run,lane_tile,ci_tile_function) --only lock,design,bench,coverage,mutants

# The 1.5 GHz grade's configurations and descriptions, which share the RTL
# and testbench. The descriptions must be the base ones with the 667 ps
# clock (scripts/grade_design.py writes them), shown failing on a copy whose
# tile description lacks a file. Its flow is left to make signoff.
ci-grade-design:
	scripts/grade_design.py --check
	rm -rf $(BUILD_DIR)/checks/grade_design && mkdir -p $(BUILD_DIR)/checks/grade_design/designs
	cp design.json design_1500.json $(BUILD_DIR)/checks/grade_design/
	cp designs/lane_tile.json designs/lane_tile_1500.json $(BUILD_DIR)/checks/grade_design/designs/
	sed -i '/"rtl\/tile_config.sv",/d' $(BUILD_DIR)/checks/grade_design/designs/lane_tile_1500.json
	! scripts/grade_design.py --check --root $(BUILD_DIR)/checks/grade_design > $(BUILD_DIR)/checks/grade_design.log
	grep -q 'FAIL designs/lane_tile_1500.json differs' $(BUILD_DIR)/checks/grade_design.log
	$(call signoff_run,lane_tile_1500,ci_tile_1500_design) --only lock,design
	$(call signoff_run,lamego_trig_1500,ci_top_1500_design) --only lock,design

# Both levels of the 1.40625 GHz grade at full size through detailed routing
# and GDS, with the placed and routed checks
ci-flow:
	$(MAKE) lane_tile lane_tile-check-bad lane_tile-spares-bad lane_tile-route-check
	$(MAKE) lamego_trig lamego_trig-check-bad lamego_trig-flat-bad lamego_trig-skew-bad lamego_trig-route-check \
		lamego_trig-event-ready lamego_trig-event-ready-bad

# Constraints and taps of each placed level
ci-early: ci-flow
	$(call signoff_run,lane_tile,ci_tile_early) --early $(BUILD_DIR)/lane_tile/place/lane_tile.def
	$(call signoff_run,lamego_trig,ci_top_early) --early $(BUILD_DIR)/lamego_trig/place/lamego_trig.def

ci-checks: ci-flow
	$(MAKE) checks checks-bad
	$(MAKE) -j 3 lane_tile-route-check-bad lamego_trig-route-check-bad

# Spare cells of both levels, and the metal-only ECO checks on their bad
# inputs, which are edited copies of the base top. The ECO itself and the
# proofs that compare it with its base are the procedure of the next ECO and
# do not run on main (eco/README.rst).
ci-spares: ci-flow
	$(MAKE) -j 3 spares-lane_tile spares-lamego_trig spares-bad eco-instances-bad eco-gds-layers-bad

# Outline, pins and pin order of both levels against release 1.2, with
# their failing inputs, and the power bars on their failing input, which
# the committed figures of release 1.2 give. The power runs, the hand-off
# views and the 1.5 GHz layouts are left out, since CI builds none of them.
ci-release: ci-flow
	$(MAKE) release-pins release-pins-bad power-bars-bad

# The test command: the function checks beside the flow, then the checks on
# its results and the equivalence of the last netlists with the RTL
ci:
	$(MAKE) -j 4 --output-sync=target ci-function ci-tile-function ci-grade-design ci-flow
	$(MAKE) ci-early ci-checks ci-equiv ci-spares ci-release

# Rows of tb/pending that belong to this grade: those of the 1.5 GHz grade
# start with its configuration names, and every other row is the 1.40625 GHz
# grade's. A grade with rows of the sign-off command (NAME:CHECK) runs
# without the release bars, since they allow nothing open, and its runs end
# SIGNOFF OPEN at best. Rows without a colon are the project's own figures,
# which the sign-off command does not read; the project's checks judge them.
PENDING_ROWS := $(shell sed -n 's/^\([^\#[:space:]][^[:space:]]*\).*/\1/p' tb/pending 2>/dev/null)
PENDING_1500 := $(filter lane_tile_1500% lamego_trig_1500%,$(PENDING_ROWS))
GRADE_ROWS := $(if $(GRADE_SUFFIX),$(PENDING_1500),$(filter-out $(PENDING_1500),$(PENDING_ROWS)))
GRADE_SIGNOFF_ROWS := $(foreach row,$(GRADE_ROWS),$(if $(findstring :,$(row)),$(row)))
GRADE_SIGNOFF_FLAGS := $(if $(GRADE_SIGNOFF_ROWS),$(filter-out --release,$(SIGNOFF_FLAGS)),$(SIGNOFF_FLAGS))

# Whole sign-off of both grades from this checkout, with the project's own
# checks, the grades side by side. In each grade the tile runs first, since
# the top's check of levels reads the tile's run of the same grade.
# SIGNOFF_FLAGS=--release applies the release bars. Outside CI.
.PHONY: signoff signoff-grade signoff-1406 signoff-1500
signoff:
	$(MAKE) -j 2 signoff-1406 signoff-1500
	$(MAKE) grade-pins grade-pins-bad

# Outline, pins and pin order of the two grades' final layouts, which must
# be the same, since either grade drops in for the other; shown failing on a
# copy of the tile with one pin moved by a track
.PHONY: grade-pins grade-pins-bad
grade-pins:
	scripts/compare_pins.py build/lane_tile/eco/lane_tile.def build/1500/lane_tile/eco/lane_tile.def
	scripts/compare_pins.py build/lamego_trig/eco/lamego_trig.def build/1500/lamego_trig/eco/lamego_trig.def

grade-pins-bad:
	@mkdir -p build/checks
	scripts/move_pin.py build/lane_tile/eco/lane_tile.def 'wrap4_out[5]' 48 > build/checks/grade_moved_pin.def
	! scripts/compare_pins.py build/lane_tile/eco/lane_tile.def build/checks/grade_moved_pin.def \
		> build/checks/grade_pins_bad.log
	grep -q 'pins: FAIL 1 pins differ in direction, layer, shape or place, first wrap4_out\[5\]' build/checks/grade_pins_bad.log

signoff-1406 signoff-1500: signoff-%:
	@mkdir -p $(BUILD_DIR)
	$(MAKE) GRADE=$* signoff-grade > $(BUILD_DIR)/signoff-$*.log 2>&1 \
		|| { tail -40 $(BUILD_DIR)/signoff-$*.log; exit 1; }
	tail -40 $(BUILD_DIR)/signoff-$*.log

signoff-grade:
	$(MAKE) lane_tile lamego_trig
	$(MAKE) lane_tile-route-check lamego_trig-route-check checks checks-bad ci-equiv ci-spares
	@mkdir -p $(BUILD_DIR)/signoff
	@echo "signoff: grade $(GRADE), $(words $(GRADE_ROWS)) rows in tb/pending, $(words $(GRADE_SIGNOFF_ROWS)) of the sign-off command, flags $(or $(GRADE_SIGNOFF_FLAGS),none)"
	signoff run signoff/lane_tile$(GRADE_SUFFIX).toml -j $(SIGNOFF_JOBS) $(GRADE_SIGNOFF_FLAGS) \
		--out $(BUILD_DIR)/signoff/lane_tile$(GRADE_SUFFIX)
	signoff run signoff/lamego_trig$(GRADE_SUFFIX).toml -j $(SIGNOFF_JOBS) $(GRADE_SIGNOFF_FLAGS) \
		--out $(BUILD_DIR)/signoff/lamego_trig$(GRADE_SUFFIX)

help:
	@echo "Blocks: $(BLOCKS)"
	@echo "Targets for each block B: B (all stages), B-synth, B-floorplan, B-place, B-check, B-image, clean-B"
