# Probe of the bench's resets run with case ahead
#
# The run fails after its last restart (all three resets together): the first bundles of the restarted
# slot differ from the expected ones in the last bits. The probe shows the cause in three sign-off bench
# runs through a copy of design.json (signoff/mud_lanes.toml at 16 lanes):
#   plain     the locked bench, which fails;
#   values    scripts/restart_values.py on that run's log, which finds the RHO and GAMMA that the model
#             needs to give the seen symbols;
#   patched   a copy of the bench with tests/probes/restart_order.patch, which holds the channel until
#             the slot's registers are written again, and passes with cases ahead and slots.
# The target fails unless all three come out so. The locked bench and the RTL are not changed.
PROBE_DIR   = $(BUILD)/probes/restart
PROBE_RUNS  = +test=resets +case=ahead +verilator+rand+reset+2 +verilator+seed+5 +verilator+quiet
PROBE_SLOTS = +test=resets +case=slots +verilator+rand+reset+2 +verilator+seed+5 +verilator+quiet
PROBE_JOBS ?= 4

# design.json with the bench's files from FOLDER and the given runs
probe_design = $(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); \
	folder = sys.argv[1]; \
	design["bench"]["files"] = [folder + "/" + path if folder and path.startswith("tb/") else path \
		for path in design["bench"]["files"]]; \
	design["bench"]["plusargs"] = sys.argv[2:]; \
	print(json.dumps(design, indent=2))'

restart-probe:
	rm -rf $(PROBE_DIR)
	mkdir -p $(PROBE_DIR)/src
	$(probe_design) "" "$(PROBE_RUNS)" > $(PROBE_DIR)/plain.json
	-signoff run signoff/mud_lanes.toml -j $(PROBE_JOBS) -D design=$(PROBE_DIR)/plain.json \
		--only design,bench --out $(PROBE_DIR)/plain > $(PROBE_DIR)/plain.log 2>&1
	grep -E "^(PASS|FAIL|ERROR) +(design|bench)" $(PROBE_DIR)/plain.log
	grep -qE "^PASS +design" $(PROBE_DIR)/plain.log
	grep -qE "^FAIL +bench" $(PROBE_DIR)/plain.log || { echo "restart-probe: the locked bench did not fail"; exit 1; }
	$(PYTHON) scripts/restart_values.py tests/cases/ahead $(PROBE_DIR)/plain/bench/run.*case=ahead*.log
	cp -r tb $(PROBE_DIR)/src/
	patch -d $(PROBE_DIR)/src -p1 --forward --no-backup-if-mismatch -i $(CURDIR)/tests/probes/restart_order.patch
	$(probe_design) $(PROBE_DIR)/src "$(PROBE_RUNS)" "$(PROBE_SLOTS)" > $(PROBE_DIR)/patched.json
	signoff run signoff/mud_lanes.toml -j $(PROBE_JOBS) -D design=$(PROBE_DIR)/patched.json \
		--only design,bench --out $(PROBE_DIR)/patched > $(PROBE_DIR)/patched.log 2>&1 || true
	grep -E "^(PASS|FAIL|ERROR) +(design|bench)" $(PROBE_DIR)/patched.log
	grep -qE "^PASS +bench" $(PROBE_DIR)/patched.log || { echo "restart-probe: the patched bench did not pass"; exit 1; }
	@echo "restart-probe: as described"
.PHONY: restart-probe
