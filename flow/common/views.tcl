# Hand-off views of a level

source flow/common/setup.tcl
set stage $::env(FLOW_VIEW_STAGE)
load_design $stage

# extract the stage's parasitics
# Timing sees an extraction only once it is read back from SPEF, and the SDC is read after it, as in
# sign-off, because the port reference registers depend on the wires.
set corner [lindex $corners 0]
set suffix [dict get $corner_libs $corner]
set views $build/views
file mkdir $views
if {$stage in {5_route 5_1_eco 6_final}} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/${level}_$suffix.spef
    read_spef -corner $corner $views/${level}_$suffix.spef
    load_constraints 1
} else {
    load_constraints 0
    estimate_parasitics -placement
}

# write the mean clock arrival at the registers
# A level above balances its own registers against it.
set arrivals {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
}
if {![llength $arrivals]} {
    error "views: no register clock arrival"
}
set file [open $views/${level}_$suffix.insertion w]
puts $file [format %.2f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
close $file

# write this session's corner
# One corner a session, because a view written with several loaded takes the slow clock-to-output.
write_timing_model -library_name ${level}_$suffix $views/${level}_$suffix.lib

# write the corner-free views once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
    write_verilog $views/$level.v
    write_sdc -no_timestamp $views/$level.sdc
}
puts "views: $corner from $stage"
