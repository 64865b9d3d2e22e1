# Register revision 2 on a copy of the frozen sources

REV2_DIR := $(BUILD_DIR)/rev2
REV2_SRC := $(REV2_DIR)/src
REV2_PATCH := eco/rev2/function.patch
REV2_DESIGN := $(REV2_DIR)/design.json

# Frozen sources, and the copy's RTL in the order of design.json
REV2_SOURCES := design.json $(shell find rtl tb model tests designs -name __pycache__ -prune -o -type f -print | LC_ALL=C sort)
REV2_RTL := $(addprefix $(REV2_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# Paths in the copy's design.json are relative to the repository root, and
# every run reads its vectors from the copy, since the bench takes
# tests/cases from the folder it runs in
REV2_ROOT := $(shell realpath -m --relative-to=. $(REV2_SRC))

define REV2_DESIGN_PY
import json, sys
source, root = sys.argv[1:]
design = json.load(open(source))
bench = design["bench"]
design["files"] = [f"{root}/{name}" for name in design["files"]]
design["model"] = f"{root}/{design['model']}"
bench["files"] = [f"{root}/{name}" for name in bench["files"]]
bench["data"] = [f"{root}/{name}" for name in bench["data"]]
bench["plusargs"] = [f"{entry} +cases={root}/tests/cases" for entry in bench["plusargs"]]
json.dump(design, sys.stdout, indent=2)
print()
endef
export REV2_DESIGN_PY

.PHONY: rev2-src rev2-bench rev2-bench-bad rev2-function

rev2-src: $(REV2_DESIGN)

$(REV2_DIR)/src.sum: FORCE
	$(call checksum,$(REV2_SOURCES) $(REV2_PATCH),$(REV2_ROOT))

# Copy and patch. Any hunk that does not apply exactly fails the stage.
$(REV2_DIR)/src.done: $(REV2_DIR)/src.sum
	@rm -rf $(REV2_SRC) $@
	@mkdir -p $(REV2_SRC)
	@tar -c $(REV2_SOURCES) | tar -x -C $(REV2_SRC)
	@echo "rev2: applying $(REV2_PATCH) in $(REV2_SRC)"
	@patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(REV2_SRC) -i $(abspath $(REV2_PATCH)) \
		> $(REV2_DIR)/patch.log 2>&1 || { cat $(REV2_DIR)/patch.log; echo "rev2: FAIL $(REV2_PATCH) does not apply"; exit 1; }
	@sed 's/^/rev2: /' $(REV2_DIR)/patch.log
	@touch $@

$(REV2_DESIGN): $(REV2_DIR)/src.done
	@python3 -c "$$REV2_DESIGN_PY" $(REV2_SRC)/design.json $(REV2_ROOT) > $@.new
	@mv $@.new $@
	@echo "rev2: wrote $@"

# Every testbench run on the copy, as checks-bench runs them on the frozen sources
rev2-bench: $(REV2_DESIGN)
	@mkdir -p $(REV2_DIR)/bench
	BENCH_BUILD=$(abspath $(REV2_DIR)/bench) BENCH_JOBS=4 sh $(REV2_SRC)/tb/run_bench.sh 2>&1 | tee $(REV2_DIR)/bench.log

# Fail on the copy with the frozen register file, which reads ID 0x4C540001
# and FIFO_LEVEL without flags, and with the vectors of the rounding run,
# which read neither register, in place of those of the backpressure run
REV2_BAD := $(REV2_DIR)/bad
rev2-bench-bad: $(REV2_DESIGN)
	rm -rf $(REV2_BAD)
	mkdir -p $(REV2_BAD)
	cp -r $(REV2_SRC)/. $(REV2_BAD)/
	cp rtl/trig_registers.sv $(REV2_BAD)/rtl/trig_registers.sv
	cp $(REV2_SRC)/tests/cases/rounding.hex $(REV2_BAD)/tests/cases/backpressure.hex
	! BENCH_BUILD=$(abspath $(REV2_BAD)/bench) BENCH_JOBS=4 sh $(REV2_BAD)/tb/run_bench.sh workload reset_main backpressure \
		2>&1 | tee $(REV2_DIR)/bench-bad.log
	grep -q '^FAIL  workload .*BENCH FAIL: ID reads 4c540001, not 4c540002' $(REV2_DIR)/bench-bad.log
	grep -q '^FAIL  reset_main .*BENCH FAIL: FIFO_LEVEL reads 00000000, empty 0 at level 0' $(REV2_DIR)/bench-bad.log
	grep -q '^FAIL  backpressure .*BENCH FAIL: no FIFO_LEVEL read with 0 events stored' $(REV2_DIR)/bench-bad.log

# Function checks of the sign-off command on the copy. Its configuration
# reads the copy's description from build/, so another build folder fails.
rev2-function: $(REV2_DESIGN)
	@test "$(REV2_DESIGN)" = build/rev2/design.json \
		|| { echo "rev2: FAIL signoff/lamego_trig_rev2.toml reads build/rev2/design.json, not $(REV2_DESIGN)"; exit 1; }
	signoff run signoff/lamego_trig_rev2.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD_DIR)/signoff/rev2_function
