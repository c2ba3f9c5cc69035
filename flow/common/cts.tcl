# Clock tree

# build the tree
# SLVT buffers keep the insertion delay short; the skew bound keeps the builder from trading skew for slack.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -sink_clustering_enable -max_skew $max_skew
repair_clock_nets

# time against the built tree
# Port delays follow the registers' mean clock arrival, which exists only now.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# give the port registers' branches the depth of the average sink
if {[info exists port_branch_buffer] && $::env(FLOW_PORT_BRANCH)} {
    source flow/mud_cluster/port_branch.tcl
}

# restitch the scan chains by clock leaf
# The chains were stitched by location before the tree existed, and hops between leaves would need hold
# buffers.
source flow/scan/restitch.tcl
estimate_parasitics -placement

# repair setup, then hold
detailed_placement
repair_timing -setup -repair_tns 100
repair_hold $hold_margin
detailed_placement
check_placement

report_clock_skew
report_stage 4_cts
save_stage 4_cts
