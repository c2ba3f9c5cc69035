# Margarite-MUD implementation

SHELL        := bash
.SHELLFLAGS  := -o pipefail -c
PYTHON       ?= python3
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        ?= build
THREADS      ?= 8
PORT_BRANCH  ?= 1
VIEW_STAGE   ?= 6_final
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.DEFAULT_GOAL := all

include tools/tools.mk
include $(filter-out tools/tools.mk,$(wildcard tools/*.mk)) $(wildcard mk/*.mk)

KIT_LIB  = $(PLATFORM_DIR)/lib/NLDM
KIT_LEF  = $(PLATFORM_DIR)/lef
MACROS   = fakeram_256x128 fakeregfile_64x64 fakeram_256x64 fakeram7_64x256
MACRO_LIBS = $(foreach m,$(MACROS),$(BUILD)/macros/$(m).lib)

# RTL of each level, from its design description; simulation models stay out
rtl_files = $(filter-out tb/%,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null))
RTL_mud_cluster ?= $(call rtl_files,designs/mud_cluster.json)
RTL_mud_top     ?= $(call rtl_files,design.json)

# level settings
CLUSTER_VIEWS = $(BUILD)/mud_cluster/views
MACROS_mud_cluster     = fakeram_256x128 fakeregfile_64x64
MACROS_mud_top         = fakeram_256x64 fakeram7_64x256
BLACKBOXES_mud_cluster =
BLACKBOXES_mud_top     = mud_cluster
BLOCK_LEFS_mud_top     = $(CLUSTER_VIEWS)/mud_cluster.lef
BLOCK_LIBS_mud_top     = $(foreach c,SS FF TT,$(CLUSTER_VIEWS)/mud_cluster_$(c).lib)

# stages and their scripts
STAGES = 2_floorplan 3_place 4_cts 5_route 5_1_eco
SCRIPTS_2_floorplan = flow/common/setup.tcl flow/%/floorplan.tcl flow/%/pdn.tcl flow/scan/swap.tcl
SCRIPTS_3_place     = flow/common/setup.tcl flow/%/place.tcl flow/common/place.tcl flow/scan/stitch.tcl flow/common/spares.tcl
SCRIPTS_4_cts       = flow/common/setup.tcl flow/%/cts.tcl flow/common/cts.tcl flow/scan/restitch.tcl $$(wildcard flow/%/port_branch.tcl)
SCRIPTS_5_route     = flow/common/setup.tcl flow/%/route.tcl flow/common/route.tcl
SCRIPTS_5_1_eco     = flow/common/setup.tcl flow/%/eco.tcl $(wildcard flow/common/eco.tcl) $$(wildcard flow/%/balance.tcl) $$(wildcard flow/%/trim.tcl)
SCRIPTS_6_final     = flow/common/setup.tcl flow/common/final.tcl flow/common/final_timing.tcl
PREVIOUS_3_place = 2_floorplan
PREVIOUS_4_cts   = 3_place
PREVIOUS_5_route = 4_cts
PREVIOUS_5_1_eco = 5_route
PREVIOUS_6_final = 5_1_eco

# GDS of the cells and blocks that each level places
KIT_GDS = $(foreach v,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(v)_220121a.gds)
GDS_mud_cluster = $(KIT_GDS)
GDS_mud_top     = $(KIT_GDS) $(BUILD)/mud_cluster/6_final.gds

.SECONDARY:
.PHONY: all synth floorplan place cts route views signoff early ci test check ir-trial pictures sources clean FORCE
all: route

# run-time macro views
# The kit's macro Liberty charges a placeholder energy on every clock edge, so the flow reads copies without it.
$(BUILD)/macros/%.lib: $(KIT_LIB)/%.lib scripts/macro_liberty.py
	$(PYTHON) scripts/macro_liberty.py $(@D) $<

# content stamps
# A stage reruns only when the content of its inputs changed, not their dates.
$(BUILD)/%/stamps/synth: FORCE
	@mkdir -p $(@D)
	@sha256sum $(RTL_$*) $(SYNTH_SCRIPT) constraints/$*.func.sdc > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

.SECONDEXPANSION:
define stage_stamp
$(BUILD)/%/stamps/$(1): $(BUILD)/%/$(2) $$$$(BLOCK_LEFS_$$$$*) $$$$(BLOCK_LIBS_$$$$*) $(MACRO_LIBS) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$< $(subst %,$$*,$(SCRIPTS_$(1))) $(wildcard $(PNR_HOOKS)/*.tcl) constraints/$$*.func.sdc $$(BLOCK_LEFS_$$*) $$(BLOCK_LIBS_$$*) $(MACRO_LIBS) > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@; rm -f $$@.new
endef
$(eval $(call stage_stamp,2_floorplan,1_synth.v))
$(foreach s,3_place 4_cts 5_route 5_1_eco 6_final,$(eval $(call stage_stamp,$(s),$(PREVIOUS_$(s)).odb)))

# environment of the layout sessions
layout_env = FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(THREADS) \
	FLOW_PORT_BRANCH=$(PORT_BRANCH) \
	FLOW_SDC=constraints/$(1).func.sdc FLOW_HOOKS=$(PNR_HOOKS) \
	FLOW_MACRO_LEFS="$(foreach m,$(MACROS_$(1)),$(KIT_LEF)/$(m).lef) $(BLOCK_LEFS_$(1))" \
	FLOW_MACRO_LIBS="$(foreach m,$(MACROS_$(1)),$(BUILD)/macros/$(m).lib)" \
	FLOW_BLOCK_LIBS="$(BLOCK_LIBS_$(1))"

# synthesis
$(BUILD)/%/1_synth.v: $(BUILD)/%/stamps/synth | $(MACRO_LIBS)
	@mkdir -p $(@D)/logs
	SYNTH_TOP=$* SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports/synth SYNTH_THREADS=$(THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	SYNTH_CELL_LIBS="$(foreach v,RVT LVT SLVT,$(wildcard $(KIT_LIB)/asap7sc7p5t_*_$(v)_SS_nldm_2*.lib*))" \
	SYNTH_MACRO_LIBS="$(foreach m,$(MACROS_$*),$(BUILD)/macros/$(m).lib)" \
	TECH_LEF=$(KIT_LEF)/asap7_tech_1x_201209.lef \
	SYNTH_LEFS="$(foreach v,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(v)_1x_220121a.lef) $(foreach m,$(MACROS_$*),$(KIT_LEF)/$(m).lef)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" SYNTH_FILES="$(RTL_$*)" SYNTH_SDC=constraints/$*.func.sdc \
	$(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(@D)/logs/1_synth.log

# layout stages
define layout_stage
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamps/$(2) | $(MACRO_LIBS) $(BLOCK_LIBS_$(1))
	@mkdir -p $(BUILD)/$(1)/logs
	$(call layout_env,$(1)) $(PNR) flow/$(1)/$(lastword $(subst _, ,$(2))).tcl \
		2>&1 | tee $(BUILD)/$(1)/logs/$(2).log
endef
$(foreach l,mud_cluster mud_top,$(foreach s,$(STAGES),$(eval $(call layout_stage,$(l),$(s)))))

# final stage: database, netlist and GDS
define final_stage
$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/stamps/6_final | $(MACRO_LIBS) $(BLOCK_LIBS_$(1))
	@mkdir -p $(BUILD)/$(1)/logs
	$(call layout_env,$(1)) FLOW_FINAL_FROM=5_1_eco $(PNR) flow/common/final.tcl 2>&1 | tee $(BUILD)/$(1)/logs/6_final.log
	for corner in slow fast; do \
		$(call layout_env,$(1)) FLOW_CORNERS=$$$$corner $(PNR) flow/common/final_timing.tcl 2>&1 | \
			tee $(BUILD)/$(1)/logs/6_final_$$$$corner.log || exit 1; \
	done
$(BUILD)/$(1)/stamps/gds: $(BUILD)/$(1)/6_final.odb $(filter $(BUILD)/%,$(GDS_$(1))) FORCE
	@sha256sum $(BUILD)/$(1)/6_final.def scripts/stream_gds.py $(filter $(BUILD)/%,$(GDS_$(1))) > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@; rm -f $$@.new
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/stamps/gds
	$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $(BUILD)/$(1)/6_final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(foreach f,$(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach v,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(v)_1x_220121a.lef) \
		$(foreach m,$(MACROS_$(1)),$(KIT_LEF)/$(m).lef) $(BLOCK_LEFS_$(1)),--lef $(f)) \
		$(foreach f,$(GDS_$(1)),--gds $(f)) $(foreach b,$(BLACKBOXES_$(1)),--block $(b)) \
		--empty 'fakeram*' --empty 'fakeregfile*' --out $$@ \
		2>&1 | tee $(BUILD)/$(1)/logs/6_final_gds.log
endef
$(foreach l,mud_cluster mud_top,$(eval $(call final_stage,$(l))))

# hand-off views of each level, one session a corner
define level_views
$(BUILD)/$(1)/stamps/views: $(BUILD)/$(1)/$(VIEW_STAGE).odb FORCE
	@sha256sum $(BUILD)/$(1)/$(VIEW_STAGE).def flow/common/views.tcl constraints/$(1).func.sdc > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@; rm -f $$@.new
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/stamps/views
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	for corner in slow fast typical; do \
		$(call layout_env,$(1)) FLOW_CORNERS=$$$$corner FLOW_VIEW_STAGE=$(VIEW_STAGE) SDC_NO_DRIVERS=1 \
		$(PNR) flow/common/views.tcl 2>&1 | tee $(BUILD)/$(1)/logs/views_$$$$corner.log || exit 1; \
	done
endef
$(foreach l,mud_cluster mud_top,$(eval $(call level_views,$(l))))
$(BLOCK_LIBS_mud_top): $(CLUSTER_VIEWS)/mud_cluster.lef

# targets by level and stage
cluster-synth:     $(BUILD)/mud_cluster/1_synth.v
top-synth:         $(BUILD)/mud_top/1_synth.v
cluster-floorplan: $(BUILD)/mud_cluster/2_floorplan.odb
top-floorplan:     $(BUILD)/mud_top/2_floorplan.odb
cluster-place:     $(BUILD)/mud_cluster/3_place.odb
top-place:         $(BUILD)/mud_top/3_place.odb
cluster-cts:       $(BUILD)/mud_cluster/4_cts.odb
top-cts:           $(BUILD)/mud_top/4_cts.odb
cluster-route:     $(BUILD)/mud_cluster/5_route.odb
top-route:         $(BUILD)/mud_top/5_route.odb
cluster-eco:       $(BUILD)/mud_cluster/5_1_eco.odb
top-eco:           $(BUILD)/mud_top/5_1_eco.odb
cluster-final:     $(BUILD)/mud_cluster/6_final.gds
top-final:         $(BUILD)/mud_top/6_final.gds
cluster-views:     $(CLUSTER_VIEWS)/mud_cluster.lef $(BUILD)/mud_cluster/6_final.gds
top-views:         $(BUILD)/mud_top/views/mud_top.lef $(BUILD)/mud_top/6_final.gds
.PHONY: cluster-synth top-synth cluster-floorplan top-floorplan cluster-place top-place cluster-cts top-cts \
	cluster-route top-route cluster-eco top-eco cluster-final top-final cluster-views top-views

synth:     cluster-synth top-synth
floorplan: cluster-floorplan top-floorplan
place:     cluster-place top-place
cts:       cluster-cts top-cts
route:     cluster-route top-route
eco:       cluster-eco top-eco
final:     cluster-final top-final
views:     cluster-views top-views

# floorplan and scan targets
check: place
	$(foreach l,mud_cluster mud_top,$(call layout_env,$(l)) $(VIEWER) scripts/check_floorplan.tcl &&) true

# IR trial on the empty floorplans
ir-trial: floorplan
	$(foreach l,mud_cluster mud_top,$(call layout_env,$(l)) $(VIEWER) scripts/ir_trial.tcl &&) true

# pictures of the placed and the final levels, kept in runs/
pictures: place final
	$(foreach l,mud_cluster mud_top,$(call layout_env,$(l)) PICTURE_FILE=runs/$(l)_placed.png \
		QT_QPA_PLATFORM=offscreen $(VIEWER) scripts/picture.tcl &&) true
	$(foreach l,mud_cluster mud_top,$(call layout_env,$(l)) PICTURE_STAGE=6_final PICTURE_FILE=runs/$(l)_final.png \
		QT_QPA_PLATFORM=offscreen $(VIEWER) scripts/picture.tcl &&) true

# feed points for the top's sign-off, from its floorplan
signoff/mud_top.sources.toml: $(BUILD)/mud_top/2_floorplan.odb scripts/bump_sources.tcl
	$(call layout_env,mud_top) $(VIEWER) scripts/bump_sources.tcl
sources: signoff/mud_top.sources.toml

# sign-off
early: place bench-sources
	signoff run signoff/mud_cluster.toml --early $(BUILD)/mud_cluster/3_place.def
	signoff run signoff/mud_top.toml --early $(BUILD)/mud_top/3_place.def

# whole sign-off of each level, the cluster before the top
# The top's run reads the cluster's report, so it starts only after the cluster's run has ended. Under make -j2
# the top's layout runs beside the cluster's sign-off. Each level's exit status is kept, so that every part
# runs even when an earlier one fails, and the target fails at the end if any did.
SIGNOFF_CHECKS ?= analysis netlist-sims equiv
# Cores a run: the mutation check stops each bench run at 10 s of CPU, and the top's radio run (its
# bench as the release run of 5e48b89 built it) took 8.4 s alone, at most 9.6 s with three or five copies
# beside it, and up to 10.9 s with seven (2 of 8 over 10 s) or 13.8 s with thirteen (runs/release_1.2.rst).
# The cluster's check passed in every run at six cores. The top's stopped the radio run's repeat at six
# cores in the release run of 0a2a1d3 with nothing else on the machine, and passed every repeat in a whole
# run of the same build at four, so the top runs at four.
SIGNOFF_JOBS     ?= 6
SIGNOFF_JOBS_TOP ?= 4
SIGNOFF_FLAGS  ?=
SIGNOFF_STATUS  = $(BUILD)/signoff_status
$(SIGNOFF_STATUS)/mud_cluster: cluster-final cluster-views FORCE
	@mkdir -p $(@D)
	signoff run signoff/mud_cluster.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); echo $$? > $@
$(SIGNOFF_STATUS)/mud_top: top-final top-views bench-sources $(SIGNOFF_STATUS)/mud_cluster FORCE
	@mkdir -p $(@D)
	signoff run signoff/mud_top.toml -j $(SIGNOFF_JOBS_TOP) $(SIGNOFF_FLAGS); echo $$? > $@
# The project's checks wait for the top's run, because the mutation check gives each bench run a fixed
# CPU-time limit of 10 s, which the longest runs (8.4 to 8.6 s alone) pass only on a machine that is not
# busy with other work: in the release runs of 5e48b89 and bd00df5 a repeat was stopped while the project's
# checks ran beside a sign-off run.
$(SIGNOFF_STATUS)/checks: $(SIGNOFF_STATUS)/mud_top FORCE
	@mkdir -p $(@D)
	$(MAKE) $(SIGNOFF_CHECKS); echo $$? > $@
signoff-cluster: $(SIGNOFF_STATUS)/mud_cluster
signoff-top:     $(SIGNOFF_STATUS)/mud_top
signoff: $(SIGNOFF_STATUS)/mud_cluster $(SIGNOFF_STATUS)/mud_top $(SIGNOFF_STATUS)/checks
	status=0; \
	for part in mud_cluster mud_top checks; do \
		[ "$$(cat $(SIGNOFF_STATUS)/$$part)" = 0 ] || { echo "signoff: $$part did not pass"; status=1; }; \
	done; \
	exit $$status
.PHONY: signoff-cluster signoff-top

ci: final equiv check early

# the test command of the README, as CI runs it
test:
	scripts/run_tests.sh

# top bench at other lane counts
# The bench cannot set a parameter, so each count runs a copy of design.json that defines MUD_LANES, the
# default of the cluster's LANES. LANES_RUNS keeps one test a count; give LANES_RUNS= for the whole bench.
LANES_COUNTS ?= 8 12 16 18
LANES_RUNS   ?= +test=workload +case=full41 +verilator+quiet
lanes-bench:
	@mkdir -p $(BUILD)/lanes
	status=0; \
	for lanes in $(LANES_COUNTS); do \
		echo "lanes-bench: $$lanes lanes"; \
		$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); \
			design["defines"] = {"MUD_LANES": int(sys.argv[1])}; \
			design["bench"]["plusargs"] = [sys.argv[2]] if sys.argv[2] else design["bench"]["plusargs"]; \
			print(json.dumps(design, indent=2))' $$lanes "$(LANES_RUNS)" > $(BUILD)/lanes/design_$$lanes.json || exit 1; \
		signoff run signoff/mud_lanes.toml -j 4 -D lanes=$$lanes -D design=$(BUILD)/lanes/design_$$lanes.json \
			--only design,bench --out $(BUILD)/lanes/bench_$$lanes || status=1; \
	done; \
	exit $$status
.PHONY: lanes-bench

clean:
	rm -rf $(BUILD)/mud_cluster $(BUILD)/mud_top $(BUILD)/macros
