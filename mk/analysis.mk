# Analysis across the levels

ANALYSIS        = $(BUILD)/analysis
ANALYSIS_LEVELS = mud_cluster mud_top
ANALYSIS_FLAT   = $(ANALYSIS)/flat
ANALYSIS_QUIET  = grep -v -E '^(read |\[INFO|\[WARNING STA-11[24][02])|generated-by'

# final database of a level, else its routed one
analysis_db = $(firstword $(wildcard $(BUILD)/$(1)/6_final.odb) $(BUILD)/$(1)/5_route.odb)
analysis_macro_libs = $(foreach m,$(MACROS_$(1)),$(BUILD)/macros/$(m).lib)

.PHONY: analysis flat-timing slvt-share clock-report consensus-latency ir-instances cell-kinds worst-paths
analysis: flat-timing slvt-share clock-report consensus-latency ir-instances cell-kinds worst-paths

# netlist and parasitics of each level, redone when the database is newer or another one
# FLAT_BUILD names the build folder whose layouts are timed, which is only read.
# FLAT_DB_<level> names another final database for a level, such as a changed copy of the top.
FLAT_BUILD ?= $(BUILD)
flat_db = $(or $(FLAT_DB_$(1)),$(firstword $(wildcard $(FLAT_BUILD)/$(1)/6_final.odb) $(FLAT_BUILD)/$(1)/5_route.odb))
$(ANALYSIS_FLAT)/%.spef: FORCE
	@mkdir -p $(@D)
	@if [ -f $@ ] && [ $@ -nt $(call flat_db,$*) ] && [ $@ -nt scripts/flat_timing.tcl ] && \
		[ "$$(cat $(@D)/$*.source 2>/dev/null)" = "$(call flat_db,$*)" ]; then \
		echo "flat timing: $@ is newer than $(call flat_db,$*)"; \
	else \
		rm -f $(@D)/$*.source; \
		FLAT_STEP=export ANALYSIS_LEVEL=$* ANALYSIS_DB=$(call flat_db,$*) ANALYSIS_OUT=$(@D) \
		PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) scripts/flat_timing.tcl 2>&1 | tee $(@D)/$*.export.log | $(ANALYSIS_QUIET) && \
		echo "$(call flat_db,$*)" > $(@D)/$*.source; \
	fi
ANALYSIS_NETLISTS = $(foreach l,$(ANALYSIS_LEVELS),$(ANALYSIS_FLAT)/$(l).spef)

# flat timing in both modes at both corners, with port budgets from both means
FLAT_SDC_DIR ?= constraints
flat-timing: $(ANALYSIS_NETLISTS) | $(MACRO_LIBS)
	@failed=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			for reference in flat top; do \
				FLAT_STEP=time FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REFERENCE=$$reference \
				FLAT_SDC_DIR=$(FLAT_SDC_DIR) ANALYSIS_OUT=$(ANALYSIS_FLAT) \
				PLATFORM_DIR=$(PLATFORM_DIR) FLAT_MACRO_LIBS="$(MACRO_LIBS)" \
				$(PNR) scripts/flat_timing.tcl 2>&1 | tee $(ANALYSIS_FLAT)/$$mode.$$corner.$$reference.log | \
					$(ANALYSIS_QUIET) || failed=1; \
			done; \
		done; \
	done; \
	if [ $$failed = 0 ]; then echo "flat timing: pass"; else echo "flat timing: FAIL"; exit 1; fi

# SLVT share of each level
slvt-share:
	@failed=0; \
	$(foreach l,$(ANALYSIS_LEVELS),ANALYSIS_LEVEL=$(l) ANALYSIS_DB=$(call analysis_db,$(l)) \
		$(PNR) scripts/slvt_share.tcl 2>&1 | $(ANALYSIS_QUIET) || failed=1;) \
	if [ $$failed = 0 ]; then echo "slvt share: pass"; else echo "slvt share: FAIL"; exit 1; fi

# placed cells of each level by kind, at every stage
CELL_KINDS_LEFS = $(foreach v,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(v)_1x_220121a.lef)
cell-kinds:
	@mkdir -p $(ANALYSIS)
	@failed=0; \
	$(foreach l,$(ANALYSIS_LEVELS),$(PYTHON) scripts/cell_kinds.py --level $(l) --build $(BUILD)/$(l) \
		--lef $(CELL_KINDS_LEFS) $(foreach m,$(MACROS_$(l)),$(KIT_LEF)/$(m).lef) $(BLOCK_LEFS_$(l)) \
		| tee $(ANALYSIS)/cell_kinds_$(l).txt || failed=1;) \
	if [ $$failed = 0 ]; then echo "cell kinds: pass"; else echo "cell kinds: FAIL"; exit 1; fi

# ten worst setup endpoints of each level's whole sign-off run, by unit
worst-paths:
	@mkdir -p $(ANALYSIS)
	$(PYTHON) scripts/worst_paths.py $(foreach l,$(ANALYSIS_LEVELS),$(BUILD)/signoff/$(l)) | tee $(ANALYSIS)/worst_paths.txt

# utilization, insertion delay and skew of each level at each corner
clock-report: $(ANALYSIS_NETLISTS) | $(MACRO_LIBS)
	@mkdir -p $(ANALYSIS)/clocks
	@rm -f $(ANALYSIS)/clocks/*.txt
	@failed=0; \
	$(foreach l,$(ANALYSIS_LEVELS),for corner in slow fast typical; do \
		ANALYSIS_LEVEL=$(l) ANALYSIS_DB=$(call analysis_db,$(l)) ANALYSIS_SPEF=$(ANALYSIS_FLAT)/$(l).spef \
		ANALYSIS_CORNER=$$corner ANALYSIS_ROWS=$(ANALYSIS)/clocks/$(l)_$$corner.txt PLATFORM_DIR=$(PLATFORM_DIR) \
		FLOW_MACRO_LIBS="$(call analysis_macro_libs,$(l))" FLOW_BLOCK_LIBS="$(BLOCK_LIBS_$(l))" \
		$(PNR) scripts/clock_tree_report.tcl 2>&1 | $(ANALYSIS_QUIET) || failed=1; \
	done;) \
	echo; \
	printf '%-12s %-6s %-9s %7s %7s %10s %10s %7s\n' level corner clock sinks util "min, ps" "max, ps" "skew"; \
	cat $(foreach l,$(ANALYSIS_LEVELS),$(foreach c,slow fast typical,$(ANALYSIS)/clocks/$(l)_$(c).txt)) || failed=1; \
	if [ $$failed = 0 ]; then echo "clock report: pass"; else echo "clock report: FAIL"; exit 1; fi

# consensus round trip on the final netlists
consensus-latency: $(ANALYSIS_NETLISTS) | $(MACRO_LIBS)
	ANALYSIS_OUT=$(ANALYSIS_FLAT) PLATFORM_DIR=$(PLATFORM_DIR) FLAT_MACRO_LIBS="$(MACRO_LIBS)" \
	CONSENSUS_SPEC=doc/specification.rst CONSENSUS_RTL="$(RTL_mud_top)" \
	$(PNR) scripts/consensus_latency.tcl 2>&1 | tee $(ANALYSIS)/consensus_latency.log | $(ANALYSIS_QUIET)

# static IR drop of the four cluster instances, each at its own activity, one run at a time
# IR_DEF judges another layout of the cluster, IR_TOP names the top's sign-off run for the split, and
# IR_ARGS takes the script's other options (--judge-only, --only u_cluster1).
IR_DEF  ?=
IR_TOP  ?= $(wildcard $(BUILD)/signoff/mud_top)
IR_ARGS ?=
ir-instances:
	$(PYTHON) scripts/ir_instances.py --out $(ANALYSIS) --pictures runs --platform $(PLATFORM_DIR) \
		$(if $(IR_DEF),--def $(IR_DEF)) $(if $(IR_TOP),--top $(IR_TOP)) $(IR_ARGS)
