# Trials of the cluster's layout for fewer placed cells
#
# Each trial starts from the base's placed cluster (build/mud_cluster/3_place.odb) and runs the clock tree,
# routing, ECO and final stages in a build folder of its own, with the layout tool's settings of the base
# and the lines of tools/hooks/trials/NAME/STAGE.tcl added to that stage's settings. It then counts the
# placed cells by kind and prints the final stage's worst setup at SS and hold at FF. A trial is a
# measurement: it changes nothing in the base, and its result is read, not judged, by this target.
#   make cell-trials                  all trials one after another, at the flow's thread count
#   make cell-trial-price3            one trial
TRIAL_DIR   = $(BUILD)/trials
TRIAL_NAMES = $(notdir $(wildcard tools/hooks/trials/*))
TRIAL_FROM  = 1_synth.v 2_floorplan.odb 2_floorplan.def 3_place.odb 3_place.def

cell-trial-%: $(BUILD)/mud_cluster/3_place.odb
	@test -d tools/hooks/trials/$* || { echo "cell-trial: no trial named $*"; exit 1; }
	rm -rf $(TRIAL_DIR)/$*
	mkdir -p $(TRIAL_DIR)/$*/mud_cluster $(TRIAL_DIR)/$*/hooks
	cp $(addprefix $(BUILD)/mud_cluster/,$(TRIAL_FROM)) $(TRIAL_DIR)/$*/mud_cluster/
	cp $(PNR_HOOKS)/*.tcl $(TRIAL_DIR)/$*/hooks/
	for f in tools/hooks/trials/$*/*.tcl; do \
		printf '\n# trial %s\n' $* >> $(TRIAL_DIR)/$*/hooks/$$(basename $$f); \
		cat $$f >> $(TRIAL_DIR)/$*/hooks/$$(basename $$f); \
	done
	$(MAKE) BUILD=$(abspath $(TRIAL_DIR)/$*) PNR_HOOKS=$(abspath $(TRIAL_DIR)/$*/hooks) \
		$(foreach f,$(filter %.odb %.v,$(TRIAL_FROM)),-o $(abspath $(TRIAL_DIR)/$*/mud_cluster/$(f))) \
		$(abspath $(TRIAL_DIR)/$*/mud_cluster/6_final.odb) > $(TRIAL_DIR)/$*/make.log 2>&1 \
		|| { echo "cell-trial $*: the layout failed, see $(TRIAL_DIR)/$*/make.log"; exit 1; }
	$(PYTHON) scripts/cell_kinds.py --level mud_cluster --build $(TRIAL_DIR)/$*/mud_cluster \
		--lef $(CELL_KINDS_LEFS) $(foreach m,$(MACROS_mud_cluster),$(KIT_LEF)/$(m).lef) \
		> $(TRIAL_DIR)/$*/cell_kinds.txt
	@{ echo "cell-trial $*: $$(grep '^placed cells' $(TRIAL_DIR)/$*/cell_kinds.txt | awk '{print $$NF}') placed cells at 6_final;" \
		"setup at SS $$(grep -A1 'setup at slow' $(TRIAL_DIR)/$*/mud_cluster/logs/6_final_slow.log | awk '/worst/ {print $$NF}') ps;" \
		"hold at FF $$(grep -A1 'hold at fast' $(TRIAL_DIR)/$*/mud_cluster/logs/6_final_fast.log | awk '/worst/ {print $$NF}') ps;" \
		"final DEF sha256 $$(sha256sum $(TRIAL_DIR)/$*/mud_cluster/6_final.def | cut -c1-16)"; } \
		| tee $(TRIAL_DIR)/$*/summary.txt
	@grep -qE '^cell-trial [^:]+: [0-9]+ placed cells at 6_final; setup at SS -?[0-9][0-9.]* ps; hold at FF -?[0-9][0-9.]* ps; final DEF sha256 [0-9a-f]{16}$$' \
		$(TRIAL_DIR)/$*/summary.txt \
		|| { echo "cell-trial $*: a figure could not be read"; exit 1; }

cell-trials:
	@for t in $(TRIAL_NAMES); do $(MAKE) --no-print-directory cell-trial-$$t || exit 1; done
.PHONY: cell-trials
