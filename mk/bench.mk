# Top bench with the project's own tests

# The bench in tb/ is locked. The project's own tests of the top are a patch that make applies to a copy,
# and the sign-off of the top reads the copy's design description, which adds their runs.
BENCH_DIR   = $(BUILD)/bench
BENCH_SRC   = $(BENCH_DIR)/src
BENCH_PATCH = tests/bench/mud_tb.patch
BENCH_RUNS  = tests/bench/runs.txt

$(BENCH_DIR)/stamps/sources: FORCE
	@mkdir -p $(@D)
	@sha256sum design.json $$(find tb -type f | LC_ALL=C sort) $(BENCH_PATCH) $(BENCH_RUNS) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(BENCH_DIR)/design.json: $(BENCH_DIR)/stamps/sources
	rm -rf $(BENCH_SRC)
	mkdir -p $(BENCH_SRC)
	cp -r tb $(BENCH_SRC)/
	patch -d $(BENCH_SRC) -p1 --forward --no-backup-if-mismatch -i $(CURDIR)/$(BENCH_PATCH)
	$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); \
		bench = design["bench"]; \
		bench["files"] = [sys.argv[1] + "/" + path if path.startswith("tb/") else path for path in bench["files"]]; \
		bench["plusargs"] += [line.strip() for line in open(sys.argv[2]) if line.strip()]; \
		print(json.dumps(design, indent=2))' $(BENCH_SRC) $(BENCH_RUNS) > $@.new
	mv $@.new $@

bench-sources: $(BENCH_DIR)/design.json
.PHONY: bench-sources
