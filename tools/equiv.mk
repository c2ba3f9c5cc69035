# Equivalence with eqcheck

EQUIV_DIR     = $(BUILD)/equiv
EQUIV_THREADS ?= 4

# netlists of each level
EQUIV_SYNTH_mud_cluster ?= $(BUILD)/mud_cluster/1_synth.v
EQUIV_SYNTH_mud_top     ?= $(BUILD)/mud_top/1_synth.v
EQUIV_FINAL_mud_cluster ?= $(BUILD)/mud_cluster/6_final.v
EQUIV_FINAL_mud_top     ?= $(BUILD)/mud_top/6_final.v
$(BUILD)/%/6_final.v: $(BUILD)/%/6_final.odb ;

# libraries of the reference and the proof, as synthesis reads them
equiv_libs = $(foreach v,RVT LVT SLVT,$(wildcard $(KIT_LIB)/asap7sc7p5t_*_$(v)_SS_nldm_2*.lib*)) \
	$(foreach m,$(MACROS_$(1)),$(BUILD)/macros/$(m).lib)

# proof of one netlist against the RTL: target, level, netlist, and for a changed copy its stages, its RTL
# and the netlist that stands for that RTL
# The include comes before the level settings, so these are expanded when the proof runs.
define equiv_proof
$(1): $(3) tools/equiv/$(2).yaml tools/equiv/prove.sh scripts/equiv_netlist.py
	EQUIV_LEVEL=$(2) EQUIV_NAME=$(patsubst equiv-%,%,$(1)) EQUIV_NETLIST=$(3) \
	EQUIV_RUN=$(EQUIV_DIR)/$(2)/$(patsubst equiv-%,%,$(1)) EQUIV_STAGES=$(or $(4),$(BUILD)/$(2)/stages) \
	EQUIV_JOB=tools/equiv/$(2).yaml EQUIV_LIBS="$$(call equiv_libs,$(2))" EQUIV_BLACKBOXES="$$(BLACKBOXES_$(2))" \
	EQUIV_RTL="$(or $(5),$$(RTL_$(2)))" EQUIV_GOLDEN=$(6) EQUIV_THREADS=$(EQUIV_THREADS) SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" PYTHON="$$(PYTHON)" \
	tools/equiv/prove.sh
endef
$(eval $(call equiv_proof,equiv-cluster-synth,mud_cluster,$(EQUIV_SYNTH_mud_cluster)))
$(eval $(call equiv_proof,equiv-cluster-final,mud_cluster,$(EQUIV_FINAL_mud_cluster)))
$(eval $(call equiv_proof,equiv-top-synth,mud_top,$(EQUIV_SYNTH_mud_top)))
$(eval $(call equiv_proof,equiv-top-final,mud_top,$(EQUIV_FINAL_mud_top)))

# targets by level
# The proofs run one at a time, since each takes all the threads it is given.
equiv-cluster: equiv-cluster-synth equiv-cluster-final
equiv-top:     equiv-top-synth equiv-top-final
equiv:         equiv-cluster equiv-top
.PHONY: equiv equiv-cluster equiv-top equiv-cluster-synth equiv-cluster-final equiv-top-synth equiv-top-final
.NOTPARALLEL: equiv equiv-cluster equiv-top

# proof of the cluster's synthesized netlist against the RTL of the freeze
# The frozen files are taken from git into the build folder, so a change to the RTL since then must leave
# the netlist equal to them. It holds for the default of 16 lanes only.
FROZEN_COMMIT  ?= 2ac76d5
FROZEN_RTL_DIR  = $(EQUIV_DIR)/frozen_rtl
equiv-cluster-frozen: $(EQUIV_SYNTH_mud_cluster) tools/equiv/mud_cluster.yaml tools/equiv/prove.sh scripts/equiv_netlist.py
	rm -rf $(FROZEN_RTL_DIR)
	for file in $(RTL_mud_cluster); do \
		mkdir -p $(FROZEN_RTL_DIR)/$$(dirname $$file) && git show $(FROZEN_COMMIT):$$file > $(FROZEN_RTL_DIR)/$$file || exit 1; \
	done
	EQUIV_LEVEL=mud_cluster EQUIV_NAME=frozen EQUIV_NETLIST=$(EQUIV_SYNTH_mud_cluster) \
	EQUIV_RUN=$(EQUIV_DIR)/mud_cluster/frozen EQUIV_STAGES=$(BUILD)/mud_cluster/stages \
	EQUIV_JOB=tools/equiv/mud_cluster.yaml EQUIV_LIBS="$(call equiv_libs,mud_cluster)" EQUIV_BLACKBOXES="$(BLACKBOXES_mud_cluster)" \
	EQUIV_RTL="$(addprefix $(FROZEN_RTL_DIR)/,$(RTL_mud_cluster))" EQUIV_THREADS=$(EQUIV_THREADS) SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" \
	PYTHON="$(PYTHON)" tools/equiv/prove.sh
.PHONY: equiv-cluster-frozen
