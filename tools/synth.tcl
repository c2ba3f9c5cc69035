# Synthesis with gatesyn

set top      $::env(SYNTH_TOP)
set netlist  $::env(SYNTH_NETLIST)
set reports  $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# read the SS libraries, standard cells first for the ps time unit
foreach lib $::env(SYNTH_CELL_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef -library $lef
}

# bar flops without a scan twin and cells the flow leaves to placement
# DFFHQNx1-3 swap to SDFHx1-3 after the floorplan, so they are the only plain flops allowed.
# DFFASRHQNx1 stays for the reset synchronizers, which are left off the chains.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFLQN* SDF* DHL* DLL*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    FILLER* DECAP* TAPCELL*
}

# keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# read the RTL
set options {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_FILES)
link_design $top

# hold instantiated clock gates
# An enable tied high would otherwise let the gate go, and its registers would lose the gated tree.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# estimate the SLVT price
# A leakier twin counts as larger by this share, which holds SLVT near its 28% target.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# keep the inner stages beside the netlist as hints for the equivalence check
synthesize -effort $::env(SYNTH_EFFORT) -stages [file join [file dirname $netlist] stages]

report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
write_netlist -flat $netlist
