# Top registers against the clusters' registers

# The chip's clock tree is balanced against every register of the detector, and the clusters' registers
# sit behind their own trees. So that the top's mean clock arrival meets theirs, the earlier side gets one
# buffer: each branch that parts from the way to a cluster's clock pin and leads only to top registers,
# where it parts, or each cluster's clock pin. A cluster's insertion delay is the mean that its views give
# at the slow corner, and the means are taken on the extracted wires of the routed level.
set block [ord::get_db_block]
set balance_clock clk_core

# measure the means at the slow corner
proc mean_arrivals {block clock insertion} {
    set top {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        lappend top [get_property $pin arrival_max_rise]
    }
    set clusters {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "mud_cluster"} continue
        lappend clusters [expr {[get_property [get_pins [$inst getName]/$clock] arrival_max_rise] + $insertion}]
    }
    return [list [expr {[tcl::mathop::+ {*}$top] / [llength $top]}] [expr {[tcl::mathop::+ {*}$clusters] / [llength $clusters]}]]
}

set insertion_file [file rootname [lsearch -inline $::env(FLOW_BLOCK_LIBS) *_SS.lib]].insertion
if {![file exists $insertion_file]} {
    error "balance: $insertion_file is missing"
}
set file [open $insertion_file]
set insertion [string trim [read $file]]
close $file
lassign [mean_arrivals $block $balance_clock $insertion] top_mean cluster_mean
puts [format "balance: top registers %.1f ps, cluster registers %.1f ps at the slow corner" $top_mean $cluster_mean]

# find the nets on the way to each cluster's clock pin
set on_way [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mud_cluster"} continue
    set net [[$inst findITerm $balance_clock] getNet]
    while {$net ne "NULL"} {
        dict set on_way [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
}

# buffer each branch where it parts from that way
if {$cluster_mean - $top_mean > $balance_min_ps} {
    set added 0
    foreach name [dict keys $on_way] {
        set net [$block findNet $name]
        set branch {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "mud_cluster"} continue
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [dict exists $on_way [[$output getNet] getName]]} continue
            lappend branch [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
        if {![llength $branch]} continue
        insert_buffer -load_pins $branch -buffer_cell $balance_buffer -buffer_name clkbuf_balance -net_name clk_balance
        incr added
    }
    puts "balance: $added branch buffers for the top registers"
} elseif {$top_mean - $cluster_mean > $balance_min_ps} {
    set added 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "mud_cluster"} continue
        insert_buffer -load_pins [get_pins [$inst getName]/$balance_clock] -buffer_cell $balance_buffer \
            -buffer_name clkbuf_balance -net_name clk_balance
        incr added
    }
    puts "balance: $added cluster clock buffers"
}
