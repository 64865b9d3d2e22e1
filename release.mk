# Drop-in checks against release 1.2

# Each grade of this release must drop in for the same grade of release 1.2:
# the same outlines, pins and pin order, the clock insertion delays of the
# top's views within 10 ps, and the power bars. The figures of release 1.2
# are generated from its build into RELEASE_REF.
RELEASE := 1.2
RELEASE_COMMIT := e29b598
RELEASE_REF := tests/cases/release_$(RELEASE)

.PHONY: release-pins release-pins-bad release-views release-views-bad power-bars power-bars-bad release-reference

# Outline, pins and pin order of each level's final layout. Both levels are
# checked before the target fails.
release-pins:
	@status=0; \
	scripts/release_pins.py check $(CHECK_TILE_FINAL) $(RELEASE_REF)/pins_lane_tile_$(GRADE).tsv || status=1; \
	scripts/release_pins.py check $(CHECK_TOP_FINAL) $(RELEASE_REF)/pins_lamego_trig_$(GRADE).tsv || status=1; \
	exit $$status

# Fail on a copy of each level with one pin moved by a track: a tile pin on
# M6 (64 nm) and a top pin on M4 (48 nm)
RELEASE_PINS_BAD := $(CHECKS_DIR)/release_pins_bad
release-pins-bad:
	@rm -rf $(RELEASE_PINS_BAD) && mkdir -p $(RELEASE_PINS_BAD)
	scripts/move_pin.py $(CHECK_TILE_FINAL) 'wrap4_out[5]' 64 > $(RELEASE_PINS_BAD)/lane_tile.def
	! scripts/release_pins.py check $(RELEASE_PINS_BAD)/lane_tile.def $(RELEASE_REF)/pins_lane_tile_$(GRADE).tsv \
		2>&1 | tee $(RELEASE_PINS_BAD)/lane_tile.log
	grep -q 'FAIL 1 pins differ in direction, layer, shape or place, first wrap4_out\[5\]' $(RELEASE_PINS_BAD)/lane_tile.log
	scripts/move_pin.py $(CHECK_TOP_FINAL) 'event_data[0]' 48 > $(RELEASE_PINS_BAD)/lamego_trig.def
	! scripts/release_pins.py check $(RELEASE_PINS_BAD)/lamego_trig.def $(RELEASE_REF)/pins_lamego_trig_$(GRADE).tsv \
		2>&1 | tee $(RELEASE_PINS_BAD)/lamego_trig.log
	grep -q 'FAIL 1 pins differ in direction, layer, shape or place, first event_data\[0\]' $(RELEASE_PINS_BAD)/lamego_trig.log

# Insertion delays of clk and reg_clk at SS and FF: the earliest and latest
# register in the top's functional views, and the port registers' mean in
# the flat skew check
RELEASE_VIEWS := scripts/clock_views.py check --build $(BUILD_DIR) --grade $(GRADE) --skew $(LG_SKEW) \
	--reference $(RELEASE_REF)/clock_views_$(GRADE).tsv
release-views: handoff-lamego_trig lamego_trig-skew
	$(RELEASE_VIEWS) --handoff $(TOP_OUT)

# Fail on a copy of the slow view whose clk tree paths come 12 ps later than
# the build's own, against the build's figures and an empty pending list
RELEASE_VIEWS_BAD := $(CHECKS_DIR)/release_views_bad
release-views-bad: handoff-lamego_trig lamego_trig-skew
	@rm -rf $(RELEASE_VIEWS_BAD) && mkdir -p $(RELEASE_VIEWS_BAD)
	awk -v delay=12 -f tests/cases/clock_view_late.awk $(TOP_VIEW)_func_ss.lib > $(RELEASE_VIEWS_BAD)/$(TOP_NAME)_func_ss.lib
	ln -s $(abspath $(TOP_VIEW)_func_ff.lib) $(RELEASE_VIEWS_BAD)/
	scripts/clock_views.py write --build $(BUILD_DIR) --grade $(GRADE) --skew $(LG_SKEW) --handoff $(TOP_OUT) \
		--release build --commit $$(git rev-parse --short HEAD) --out $(RELEASE_VIEWS_BAD)/reference.tsv
	: > $(RELEASE_VIEWS_BAD)/pending
	! $(RELEASE_VIEWS) --handoff $(RELEASE_VIEWS_BAD) --reference $(RELEASE_VIEWS_BAD)/reference.tsv \
		--pending $(RELEASE_VIEWS_BAD)/pending 2>&1 | tee $(RELEASE_VIEWS_BAD)/check.log
	grep -q 'FAIL clk_earliest_ss moved by +12.00 ps' $(RELEASE_VIEWS_BAD)/check.log
	grep -q 'FAIL clk_latest_ss moved by +12.00 ps' $(RELEASE_VIEWS_BAD)/check.log
	test $$(grep -c '^views: FAIL' $(RELEASE_VIEWS_BAD)/check.log) -eq 2

# Power of make power and of the sign-off runs against the bars. A level
# without a sign-off report in the build folder is listed as not checked.
power_bars_check = scripts/power_bars.py check --grade $(GRADE) --reference $(RELEASE_REF)/power_bars_$(GRADE).tsv \
	--figures $(1)/figures.tsv --tile-report $(2)/lane_tile$(GRADE_SUFFIX)/report.json \
	--top-report $(2)/lamego_trig$(GRADE_SUFFIX)/report.json
power-bars:
	$(call power_bars_check,$(POWER_DIR),$(BUILD_DIR)/signoff)

# Fail on figures at their bars and floors, with the sequenced run's total
# and the top's sign-off power 0.01 mW over their bars, against an empty
# pending list
POWER_BARS_BAD := $(CHECKS_DIR)/power_bars_bad
power-bars-bad:
	@rm -rf $(POWER_BARS_BAD) && mkdir -p $(POWER_BARS_BAD)/lane_tile$(GRADE_SUFFIX) $(POWER_BARS_BAD)/lamego_trig$(GRADE_SUFFIX)
	awk -v dir=$(POWER_BARS_BAD) -v over='power/on/total_mw signoff/lamego_trig/power_mw' -f tests/cases/power_bars_over.awk \
		$(RELEASE_REF)/power_bars_$(GRADE).tsv
	mv $(POWER_BARS_BAD)/lane_tile.json $(POWER_BARS_BAD)/lane_tile$(GRADE_SUFFIX)/report.json
	mv $(POWER_BARS_BAD)/lamego_trig.json $(POWER_BARS_BAD)/lamego_trig$(GRADE_SUFFIX)/report.json
	: > $(POWER_BARS_BAD)/pending
	! $(call power_bars_check,$(POWER_BARS_BAD),$(POWER_BARS_BAD)) --pending $(POWER_BARS_BAD)/pending 2>&1 | tee $(POWER_BARS_BAD)/check.log
	grep -q 'FAIL power/on/total_mw is .* mW, over its bar' $(POWER_BARS_BAD)/check.log
	grep -q 'FAIL signoff/lamego_trig/power_mw is .* mW, over its bar' $(POWER_BARS_BAD)/check.log
	test $$(grep -c '^power bars: FAIL' $(POWER_BARS_BAD)/check.log) -eq 2

# Write the references from a build of release 1.2 with both grades, their
# hand-off views, skew checks and sign-off runs (RELEASE_BUILD), and the
# power runs of both grades (RELEASE_POWER_BUILD, by default the same)
RELEASE_POWER_BUILD ?= $(RELEASE_BUILD)
release_grade_dir = $(1)$(if $(filter 1500,$(2)),/1500)
release_suffix = $(if $(filter 1500,$(1)),_1500)
define release_reference_grade
	for level in lane_tile lamego_trig; do \
		scripts/release_pins.py write $(call release_grade_dir,$(RELEASE_BUILD),$(1))/$$level/eco/$$level.def --grade $(1) \
			--release $(RELEASE) --commit $(RELEASE_COMMIT) --out $(RELEASE_REF)/pins_$${level}_$(1).tsv; \
	done
	scripts/clock_views.py write --build $(call release_grade_dir,$(RELEASE_BUILD),$(1)) --grade $(1) \
		--release $(RELEASE) --commit $(RELEASE_COMMIT) --out $(RELEASE_REF)/clock_views_$(1).tsv
	scripts/power_bars.py write --grade $(1) --figures $(call release_grade_dir,$(RELEASE_POWER_BUILD),$(1))/power/figures.tsv \
		--tile-report $(call release_grade_dir,$(RELEASE_BUILD),$(1))/signoff/lane_tile$(call release_suffix,$(1))/report.json \
		--top-report $(call release_grade_dir,$(RELEASE_BUILD),$(1))/signoff/lamego_trig$(call release_suffix,$(1))/report.json \
		--release $(RELEASE) --commit $(RELEASE_COMMIT) --out $(RELEASE_REF)/power_bars_$(1).tsv

endef

release-reference:
	@test -n "$(RELEASE_BUILD)" || { echo "release-reference: RELEASE_BUILD must name a build folder of release $(RELEASE)"; exit 1; }
	@mkdir -p $(RELEASE_REF)
	$(call release_reference_grade,1406)
	$(call release_reference_grade,1500)
