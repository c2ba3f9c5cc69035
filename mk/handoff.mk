# Hand-off folders

HANDOFF        ?= $(BUILD)/handoff
HANDOFF_LEVELS  = mud_cluster mud_top

# the build folder and sign-off report of each level's hand-off
HANDOFF_FROM_mud_cluster = $(BUILD)/mud_cluster
HANDOFF_FROM_mud_top     = $(BUILD)/mud_top
HANDOFF_REPORT_mud_cluster = $(BUILD)/signoff/mud_cluster/report.json
HANDOFF_REPORT_mud_top     = $(BUILD)/signoff/mud_top/report.json

# files of a level's folder, each as NAME=SOURCE
handoff_files = \
	$(1).gds=$(HANDOFF_FROM_$(1))/6_final.gds \
	$(1).v=$(HANDOFF_FROM_$(1))/views/$(1).v \
	$(1)_power.v=$(HANDOFF_FROM_$(1))/views/$(1)_power.v \
	$(1).lef=$(HANDOFF_FROM_$(1))/views/$(1).lef \
	$(foreach c,SS TT FF,$(1)_$(c).lib=$(HANDOFF_FROM_$(1))/views/$(1)_$(c).lib $(1)_$(c).spef=$(HANDOFF_FROM_$(1))/views/$(1)_$(c).spef) \
	$(1).func.sdc=$(HANDOFF_FROM_$(1))/views/$(1).sdc \
	$(1).shift.sdc=$(HANDOFF_FROM_$(1))/views/$(1).shift.sdc \
	$(1)_grid.def=$(HANDOFF_FROM_$(1))/views/$(1)_grid.def \
	$(HANDOFF_EXTRA_$(1))

# the top's bump list, which its grid script writes at the floorplan
HANDOFF_EXTRA_mud_top = mud_top_bumps.txt=$(BUILD)/mud_top/bumps.txt
$(BUILD)/mud_top/bumps.txt: $(BUILD)/mud_top/2_floorplan.odb

# power netlist, shift SDC and grid DEF beside the corner views
# The corner views come from the LEF's recipe. The layout environment is expanded in the recipe, because the Makefile defines it after this include.
define handoff_views
$(foreach f,$(1).v $(1).sdc $(foreach c,SS TT FF,$(1)_$(c).lib $(1)_$(c).spef),$(BUILD)/$(1)/views/$(f)): \
	$(BUILD)/$(1)/views/$(1).lef
$(BUILD)/$(1)/views/$(1)_power.v $(BUILD)/$(1)/views/$(1).shift.sdc &: $(BUILD)/$(1)/views/$(1).lef \
		flow/common/views_handoff.tcl constraints/$(1).shift.sdc
	$$(call layout_env,$(1)) FLOW_CORNERS=slow FLOW_VIEW_STAGE=$(VIEW_STAGE) SDC_NO_DRIVERS=1 \
		$(PNR) flow/common/views_handoff.tcl 2>&1 | tee $(BUILD)/$(1)/logs/views_handoff.log
$(BUILD)/$(1)/views/$(1)_grid.def: $(BUILD)/$(1)/6_final.odb scripts/grid_def.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/grid_def.py $(BUILD)/$(1)/6_final.def $$@
endef
$(foreach l,$(HANDOFF_LEVELS),$(eval $(call handoff_views,$(l))))
cluster-views: $(BUILD)/mud_cluster/views/mud_cluster_power.v $(BUILD)/mud_cluster/views/mud_cluster.shift.sdc \
	$(BUILD)/mud_cluster/views/mud_cluster_grid.def
top-views: $(BUILD)/mud_top/views/mud_top_power.v $(BUILD)/mud_top/views/mud_top.shift.sdc \
	$(BUILD)/mud_top/views/mud_top_grid.def

# one folder a level, with its manifest
define handoff_level
$(HANDOFF)/$(1)/MANIFEST.json: $(filter-out $(HANDOFF_FROM_$(1))/6_final.gds,$(foreach f,$(call handoff_files,$(1)),$(lastword $(subst =, ,$(f))))) \
		$(HANDOFF_FROM_$(1))/6_final.gds scripts/handoff_manifest.py FORCE
	$(PYTHON) scripts/handoff_manifest.py --level $(1) --out $(HANDOFF)/$(1) --signoff $(HANDOFF_REPORT_$(1)) \
		--gds $(1).gds $(call handoff_files,$(1))
endef
$(foreach l,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(l))))

.PHONY: handoff
handoff: final views $(foreach l,$(HANDOFF_LEVELS),$(HANDOFF)/$(l)/MANIFEST.json)
