# Scan share of the final netlists

# scanned flops over all flops at both levels, with a listed reason for every flop that is on no chain
# It runs with the netlist simulations, which also flush every chain.
SCAN_SHARE_DIR  ?= $(BUILD)/analysis
SCAN_SHARE_LEFS  = $(foreach v,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(v)_1x_220121a.lef) $(foreach m,$(MACROS),$(KIT_LEF)/$(m).lef)
SCAN_SHARE_LIBS  = $(foreach v,RVT LVT SLVT,$(KIT_LIB)/asap7sc7p5t_SEQ_$(v)_SS_nldm_220123.lib)

# A changed copy of the top names its own reason lines (SCAN_SHARE_ROWS) and leaves the base's out.
SCAN_SHARE_ROWS   ?= mud_top
SCAN_SHARE_IGNORE ?=
SCAN_SHARE_TOP    ?= $(BUILD)/mud_top/6_final.v
scan-share:
	@mkdir -p $(SCAN_SHARE_DIR)
	$(PYTHON) scripts/scan_share.py --reasons scripts/unscanned_flops.txt --block mud_cluster:8 --top mud_top:38 \
		--top-rows $(SCAN_SHARE_ROWS) $(foreach l,$(SCAN_SHARE_IGNORE),--ignore-rows $(l)) \
		$(foreach f,$(SCAN_SHARE_LEFS),--lef $(f)) $(foreach f,$(SCAN_SHARE_LIBS),--lib $(f)) \
		$(BUILD)/mud_cluster/6_final.v $(SCAN_SHARE_TOP) | tee $(SCAN_SHARE_DIR)/scan_share.log

.PHONY: scan-share
