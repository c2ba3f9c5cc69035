# Netlist simulations

# netlists and settings
NETLIST_CLUSTER ?= $(BUILD)/mud_cluster/6_final.v
NETLIST_TOP     ?= $(BUILD)/mud_top/6_final.v
NETSIM_DIR      ?= $(BUILD)/netsim
NETSIM_THREADS  ?= 4
NETSIM_EXTRA    ?=
NETSIM_CELLS     = $(NETSIM_DIR)/cells
NETSIM_NETLISTS  = $(NETLIST_CLUSTER) $(NETLIST_TOP)
NETSIM_MACROS    = tb/macros/mud_macro_fault_pkg.sv $(foreach m,$(MACROS),tb/macros/$(m).sv)
NETSIM_BENCH     = tb/mud_tb_apb_master.sv tb/netlist/mud_tap_bypass.sv tb/netlist/mud_netlist_tb.sv
NETSIM_LEFS      = $(foreach v,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(v)_1x_220121a.lef) \
	$(foreach m,$(MACROS),$(KIT_LEF)/$(m).lef)

# simulator command lines
# Specify blocks are off, so every cell switches in zero time, the clock tree's buffers included.
NETSIM_RUN     = scripts/netlist_run.sh
NETSIM_OPTIONS = --timescale 1ns/1ps --threads $(NETSIM_THREADS)
NETSIM_GATES   = -nospecify $(NETSIM_OPTIONS) $(NETSIM_MACROS) \
	-f $(NETSIM_CELLS)/cells.f $(NETSIM_NETLISTS)
NETSIM_RTL     = $(NETSIM_OPTIONS) $(NETSIM_MACROS) tb/macros/ICGx1_ASAP7_75t_R.sv $(RTL_mud_top)
NETSIM_TOP     = $(NETSIM_BENCH) --top mud_netlist_tb

# netlists
# They come from the final stage, which these targets never start, so that a simulation does not rebuild a level.
netlist-inputs:
	@for netlist in $(NETSIM_NETLISTS); do \
		[ -f $$netlist ] || { echo "netlist sims: $$netlist is missing; build the final stage first"; exit 1; }; \
	done

# cell models of all three thresholds
$(NETSIM_CELLS)/cells.f: scripts/netlist_cells.sh
	scripts/netlist_cells.sh $(PLATFORM_DIR)/verilog/stdcell $(NETSIM_CELLS)

# scan flush of all 38 chains from the top's ports, with their lengths and polarities taken from the netlists
netlist-scan: netlist-inputs $(NETSIM_CELLS)/cells.f
	@mkdir -p $(NETSIM_DIR)
	$(PYTHON) scripts/netlist_chains.py --top mud_top --chains 38 --out $(NETSIM_DIR)/chains.txt \
		$(foreach l,$(NETSIM_LEFS),--lef $(l)) $(NETSIM_NETLISTS)
	$(NETSIM_RUN) $(NETSIM_DIR)/scan.log "SCAN PASS" -- \
		$(SIM) $(NETSIM_GATES) $(NETSIM_EXTRA) tb/netlist/mud_scan_tb.sv --top mud_scan_tb +chains=$(NETSIM_DIR)/chains.txt

# four-state reset, on the RTL first, then on the netlist in both release orders
netlist-reset: netlist-inputs $(NETSIM_CELLS)/cells.f
	$(NETSIM_RUN) $(NETSIM_DIR)/reset_rtl.log "NETLIST PASS" -- \
		$(SIM) $(NETSIM_RTL) $(NETSIM_TOP) +test=reset
	$(NETSIM_RUN) $(NETSIM_DIR)/reset_core_last.log "NETLIST PASS" -- \
		$(SIM) $(NETSIM_GATES) $(NETSIM_EXTRA) $(NETSIM_TOP) +test=reset +release=core_last
	$(NETSIM_RUN) $(NETSIM_DIR)/reset_minimum.log "NETLIST PASS" -- \
		$(SIM) $(NETSIM_GATES) $(NETSIM_EXTRA) $(NETSIM_TOP) +test=reset +release=minimum

# MBIST and the TAP, after a power-up with every reset at its minimum
netlist-mbist: netlist-inputs $(NETSIM_CELLS)/cells.f
	$(NETSIM_RUN) $(NETSIM_DIR)/mbist.log "NETLIST PASS" -- \
		$(SIM) $(NETSIM_GATES) $(NETSIM_EXTRA) $(NETSIM_TOP) +test=mbist +release=minimum

# a stuck cell in each of the 79 memories in turn
netlist-mbist-map: netlist-inputs $(NETSIM_CELLS)/cells.f
	$(NETSIM_RUN) $(NETSIM_DIR)/mbist_map.log "NETLIST PASS" -- \
		$(SIM) $(NETSIM_GATES) $(NETSIM_EXTRA) $(NETSIM_TOP) +test=mbist_map +release=minimum

netlist-tap: netlist-inputs $(NETSIM_CELLS)/cells.f
	$(NETSIM_RUN) $(NETSIM_DIR)/tap.log "NETLIST PASS" -- \
		$(SIM) $(NETSIM_GATES) $(NETSIM_EXTRA) $(NETSIM_TOP) +test=tap +release=minimum

# all of them, one at a time
netlist-sims: netlist-scan scan-share netlist-mbist netlist-mbist-map netlist-tap netlist-reset
.NOTPARALLEL: netlist-sims
.PHONY: netlist-inputs netlist-scan netlist-reset netlist-mbist netlist-mbist-map netlist-tap netlist-sims
