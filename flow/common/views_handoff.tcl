# Power netlist and shift-mode SDC of a level

source flow/common/setup.tcl
set stage $::env(FLOW_VIEW_STAGE)
load_design $stage
set views [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "$build/views"}]
file mkdir $views

# write the netlist with supply connections
# Fill, tap and decap cells stay in, because LVS and power-aware simulation see every cell of the layout.
write_verilog -include_pwr_gnd $views/${level}_power.v
puts "views: $views/${level}_power.v"

# read the slow corner's extraction, then the shift constraints
# The port reference registers depend on the wires, so the SPEF is read before the SDC, as for the corner views.
read_spef -corner slow $build/views/${level}_SS.spef
set ::env(FLOW_SDC) constraints/$level.shift.sdc
load_constraints 1
write_sdc -no_timestamp $views/$level.shift.sdc
puts "views: $views/$level.shift.sdc from $stage"
