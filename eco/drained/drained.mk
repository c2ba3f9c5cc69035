# STATUS.DRAINED change

# The frozen RTL and bench stay as they are. The change's sources are patched copies under the build folder.
DRAINED_DIR     = $(BUILD)/eco/drained
DRAINED_SRC     = $(DRAINED_DIR)/src
DRAINED_PATCHES = eco/drained/rtl.patch eco/drained/bench.patch
DRAINED_DESIGN  = $(DRAINED_DIR)/design.json
DRAINED_RTL     = $(addprefix $(DRAINED_SRC)/,$(RTL_mud_top))
DRAINED_JOBS   ?= 4

# patched copies
$(DRAINED_DIR)/stamps/sources: FORCE
	@mkdir -p $(@D)
	@sha256sum design.json $$(find rtl tb -type f | LC_ALL=C sort) $(DRAINED_PATCHES) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(DRAINED_DESIGN): $(DRAINED_DIR)/stamps/sources
	rm -rf $(DRAINED_SRC)
	mkdir -p $(DRAINED_SRC)
	cp -r rtl tb design.json $(DRAINED_SRC)/
	patch -d $(DRAINED_SRC) -p1 --forward --no-backup-if-mismatch -i $(CURDIR)/eco/drained/rtl.patch
	patch -d $(DRAINED_SRC) -p1 --forward --no-backup-if-mismatch -i $(CURDIR)/eco/drained/bench.patch
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1] + "/design.json")); \
		copy = lambda path: sys.argv[1] + "/" + path if path.startswith(("rtl/", "tb/")) else path; \
		design["files"] = [copy(path) for path in design["files"]]; \
		design["bench"]["files"] = [copy(path) for path in design["bench"]["files"]]; \
		print(json.dumps(design, indent=2))' $(DRAINED_SRC) > $@.new
	mv $@.new $@

# synthesis of the patched top, as for mud_top
$(DRAINED_DIR)/stamps/synth: $(DRAINED_DESIGN) FORCE
	@mkdir -p $(@D)
	@sha256sum $(DRAINED_RTL) $(SYNTH_SCRIPT) constraints/mud_top.func.sdc > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

# The Makefile sets its macro lists after it includes this file, so the top's two are named here.
DRAINED_MACRO_LIBS = $(BUILD)/macros/fakeram_256x64.lib $(BUILD)/macros/fakeram7_64x256.lib

$(DRAINED_DIR)/1_synth.v: $(DRAINED_DIR)/stamps/synth | $(DRAINED_MACRO_LIBS)
	@mkdir -p $(@D)/logs
	SYNTH_TOP=mud_top SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports/synth SYNTH_THREADS=$(THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	SYNTH_CELL_LIBS="$(foreach v,RVT LVT SLVT,$(wildcard $(KIT_LIB)/asap7sc7p5t_*_$(v)_SS_nldm_2*.lib*))" \
	SYNTH_MACRO_LIBS="$(DRAINED_MACRO_LIBS)" \
	TECH_LEF=$(KIT_LEF)/asap7_tech_1x_201209.lef \
	SYNTH_LEFS="$(foreach v,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(v)_1x_220121a.lef) $(foreach m,$(MACROS_mud_top),$(KIT_LEF)/$(m).lef)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_mud_top)" SYNTH_FILES="$(DRAINED_RTL)" SYNTH_SDC=constraints/mud_top.func.sdc \
	$(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(@D)/logs/1_synth.log

# bench of the patched copies through sign-off
# The pass is kept in a stamp of its own, so that the run repeats after a failure or a change of its inputs.
$(DRAINED_DIR)/stamps/bench: $(DRAINED_DESIGN) FORCE
	@mkdir -p $(@D)
	@sha256sum $(DRAINED_DESIGN) $$(find $(DRAINED_SRC) -type f | LC_ALL=C sort) \
		$$(find tests/cases -type f | LC_ALL=C sort) signoff/mud_top_drained.toml signoff/mud_top.limits.toml > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(DRAINED_DIR)/stamps/bench_pass: $(DRAINED_DIR)/stamps/bench
	rm -f $@
	signoff run signoff/mud_top_drained.toml -j $(DRAINED_JOBS) --only lock,design,bench --out $(DRAINED_DIR)/bench
	cp $< $@

drained-sources: $(DRAINED_DESIGN)
drained-synth:   $(DRAINED_DIR)/1_synth.v
drained-bench:   $(DRAINED_DIR)/stamps/bench_pass
.PHONY: drained-sources drained-synth drained-bench

# metal-only change on the base's final top database
# The stage reads the base's final database and the patch, and writes the change's final database,
# netlist and GDS in a build folder of its own.
DRAINED_LAYOUT = $(BUILD)/mud_top_drained
DRAINED_PATCH  = eco/drained/metal.tcl

$(DRAINED_LAYOUT)/stamps/6_final: $(BUILD)/mud_top/6_final.odb FORCE
	@mkdir -p $(@D)
	@sha256sum $(BUILD)/mud_top/6_final.def $(DRAINED_PATCH) flow/eco/metal.tcl flow/common/setup.tcl \
		constraints/mud_top.func.sdc $(BLOCK_LEFS_mud_top) $(BLOCK_LIBS_mud_top) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(DRAINED_LAYOUT)/6_final.odb: $(DRAINED_LAYOUT)/stamps/6_final | $(DRAINED_MACRO_LIBS)
	@mkdir -p $(@D)/logs
	$(call layout_env,mud_top) FLOW_BUILD=$(DRAINED_LAYOUT) FLOW_ECO_BASE=$(BUILD)/mud_top/6_final.odb \
		FLOW_ECO_PATCH=$(DRAINED_PATCH) $(PNR) flow/eco/metal.tcl 2>&1 | tee $(@D)/logs/6_final.log

$(DRAINED_LAYOUT)/stamps/gds: $(DRAINED_LAYOUT)/6_final.odb $(BUILD)/mud_cluster/6_final.gds FORCE
	@sha256sum $(DRAINED_LAYOUT)/6_final.def scripts/stream_gds.py $(BUILD)/mud_cluster/6_final.gds > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(DRAINED_LAYOUT)/6_final.gds: $(DRAINED_LAYOUT)/stamps/gds
	$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $(DRAINED_LAYOUT)/6_final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(foreach f,$(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach v,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(v)_1x_220121a.lef) \
		$(foreach m,fakeram_256x64 fakeram7_64x256,$(KIT_LEF)/$(m).lef) $(BLOCK_LEFS_mud_top),--lef $(f)) \
		$(foreach f,$(KIT_GDS) $(BUILD)/mud_cluster/6_final.gds,--gds $(f)) --block mud_cluster \
		--empty 'fakeram*' --empty 'fakeregfile*' --out $@ 2>&1 | tee $(DRAINED_LAYOUT)/logs/6_final_gds.log

drained-final: $(DRAINED_LAYOUT)/6_final.gds $(DRAINED_DIR)/1_synth.v $(DRAINED_DESIGN)
.PHONY: drained-final

# equivalence of the change's final netlist with the patched RTL's synthesis
$(eval $(call equiv_proof,equiv-drained-final,mud_top,$(DRAINED_LAYOUT)/6_final.v,$(DRAINED_DIR)/stages,$$(DRAINED_RTL),$(DRAINED_DIR)/1_synth.v))
equiv-drained-final: $(DRAINED_DIR)/1_synth.v
$(DRAINED_LAYOUT)/6_final.v: $(DRAINED_LAYOUT)/6_final.odb ;
.PHONY: equiv-drained-final

# netlist simulations and scan share on the change's final netlist
# The scan flush takes every chain's length and polarity from the netlist, the lengthened one included.
drained-netlist-sims: $(DRAINED_LAYOUT)/6_final.v $(DRAINED_DESIGN)
	$(MAKE) netlist-sims NETLIST_TOP=$(DRAINED_LAYOUT)/6_final.v NETSIM_DIR=$(BUILD)/netsim_drained \
		RTL_mud_top="$(DRAINED_RTL)" SCAN_SHARE_DIR=$(BUILD)/netsim_drained SCAN_SHARE_TOP=$(DRAINED_LAYOUT)/6_final.v \
		SCAN_SHARE_ROWS=mud_top_drained SCAN_SHARE_IGNORE=mud_top
.PHONY: drained-netlist-sims

# flat timing across the levels with the change's top
drained-flat-timing: $(DRAINED_LAYOUT)/6_final.odb
	$(MAKE) flat-timing ANALYSIS=$(BUILD)/analysis_drained FLAT_DB_mud_top=$(DRAINED_LAYOUT)/6_final.odb

# the change's own checks: flat timing, netlist simulations, equivalence and the layout comparison
drained-checks: drained-flat-timing drained-netlist-sims equiv-drained-final
	$(PYTHON) scripts/eco_diff.py $(BUILD)/mud_top/6_final.def $(DRAINED_LAYOUT)/6_final.def | tee $(BUILD)/eco/drained/eco_diff.txt
.NOTPARALLEL: drained-checks
.PHONY: drained-flat-timing drained-checks

# hand-off views of the changed top, one session a corner
DRAINED_VIEWS = $(DRAINED_LAYOUT)/views
$(DRAINED_VIEWS)/mud_top.lef: $(DRAINED_LAYOUT)/6_final.odb flow/common/views.tcl constraints/mud_top.func.sdc
	@mkdir -p $(@D)
	for corner in slow fast typical; do \
		$(call layout_env,mud_top) FLOW_BUILD=$(DRAINED_LAYOUT) FLOW_CORNERS=$$corner FLOW_VIEW_STAGE=6_final \
		SDC_NO_DRIVERS=1 $(PNR) flow/common/views.tcl 2>&1 | tee $(DRAINED_LAYOUT)/logs/views_$$corner.log || exit 1; \
	done
$(foreach f,mud_top.v mud_top.sdc $(foreach c,SS TT FF,mud_top_$(c).lib mud_top_$(c).spef),$(DRAINED_VIEWS)/$(f)): \
	$(DRAINED_VIEWS)/mud_top.lef
$(DRAINED_VIEWS)/mud_top_power.v $(DRAINED_VIEWS)/mud_top.shift.sdc &: $(DRAINED_VIEWS)/mud_top.lef \
		flow/common/views_handoff.tcl constraints/mud_top.shift.sdc
	$(call layout_env,mud_top) FLOW_BUILD=$(DRAINED_LAYOUT) FLOW_CORNERS=slow FLOW_VIEW_STAGE=6_final SDC_NO_DRIVERS=1 \
		$(PNR) flow/common/views_handoff.tcl 2>&1 | tee $(DRAINED_LAYOUT)/logs/views_handoff.log
$(DRAINED_VIEWS)/mud_top_grid.def: $(DRAINED_LAYOUT)/6_final.odb scripts/grid_def.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/grid_def.py $(DRAINED_LAYOUT)/6_final.def $@
drained-views: $(DRAINED_VIEWS)/mud_top.lef $(DRAINED_VIEWS)/mud_top_power.v $(DRAINED_VIEWS)/mud_top.shift.sdc \
	$(DRAINED_VIEWS)/mud_top_grid.def
.PHONY: drained-views
