# Final timing, one corner a session

# With both corners loaded, the SDC takes one port reference register for both, which can sit some ps
# off the mean at either corner. Sign-off times each corner alone, so the gate's setup report comes from
# a session with the slow corner alone and its hold report from one with the fast corner alone.
source flow/common/setup.tcl
load_design 6_final
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}
load_constraints 1
set check [expr {[lindex $corners 0] eq "slow" ? "setup" : "hold"}]
set delay [expr {$check eq "setup" ? "max" : "min"}]
report_checks -path_delay $delay -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/6_final.$check.rpt
puts "6_final $check at [lindex $corners 0], ps:"
report_worst_slack -$delay -digits 1
