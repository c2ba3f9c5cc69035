# MBIST status crossing proof

# The proof, a bounded run and the cover run share three cores. Each stops at 280 s, and the whole target at 300 s.
FORMAL_DIR     = $(BUILD)/formal
FORMAL_SBY     = tests/formal/status_crossing.sby
FORMAL_RTL    ?= rtl
FORMAL_TASKS  ?= prove bmc cover
FORMAL_JOBS   ?= 3
FORMAL_LIMIT  ?= 300

status-crossing:
	@mkdir -p $(FORMAL_DIR)
	FORMAL_RTL=$(abspath $(FORMAL_RTL)) timeout $(FORMAL_LIMIT) \
		sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL_DIR)/status_crossing $(FORMAL_SBY) $(FORMAL_TASKS)

# The previous design, with a synchronizer for each status level, must fail the same check with a counterexample.
FORMAL_PREVIOUS_REV ?= 334ce5c
FORMAL_PREVIOUS_RTL  = $(FORMAL_DIR)/previous_rtl

status-crossing-previous:
	rm -rf $(FORMAL_PREVIOUS_RTL)
	mkdir -p $(FORMAL_PREVIOUS_RTL)/top
	git show $(FORMAL_PREVIOUS_REV):rtl/top/mud_tap.sv > $(FORMAL_PREVIOUS_RTL)/top/mud_tap.sv
	FORMAL_RTL=$(abspath $(FORMAL_PREVIOUS_RTL)) timeout $(FORMAL_LIMIT) \
		sby -f --prefix $(FORMAL_DIR)/status_crossing $(FORMAL_SBY) previous; \
	status=$$?; \
	[ $$status = 2 ] && [ -f $(FORMAL_DIR)/status_crossing_previous/engine_0/trace.vcd ] || \
		{ echo "status-crossing-previous: expected a counterexample, sby returned $$status"; exit 1; }
	@echo "status-crossing-previous: the previous design fails as expected"

.PHONY: status-crossing status-crossing-previous
