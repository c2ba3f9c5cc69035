# Scan chain restitch by clock leaf

# Each chain keeps its flops, ports and length from the stitch by location, and only their order changes.
# The chain walks the clock tree depth first: flops that share a leaf (the buffer or gate that drives
# their clock pins) follow each other, leaves under one branch follow each other, and at each branch the
# subtree with the later mean clock arrival comes first, so that few shift hops launch from an earlier
# clock than they capture on. Settings: scan_chains, as for the stitch, and scan_sync_pattern.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the load of a net that is a scan input or a buffer
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# follow a hop from a net through buffers and inverter pairs to the next scan input or scan output
# Setup repair may have rebuffered a flop's output with inverters, so the polarity is followed too.
# Returns the scan input pin or port found, the cells passed on the way and the net that reaches it.
proc follow_hop {net {inverted 0} {depth 0}} {
    if {$depth > 16} {
        return {}
    }
    if {!$inverted} {
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                return [list port $bterm {} $net]
            }
        }
        foreach iterm [scan_loads $net] {
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $iterm {} $net]
            }
        }
    }
    foreach iterm [scan_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)} $master]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} continue
        set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
        set found [follow_hop $out $flip [expr {$depth + 1}]]
        if {[llength $found]} {
            lassign $found kind end passed last
            return [list $kind $end [concat [list $inst] $passed] $last]
        }
    }
    return {}
}

# read one chain from its scan input port
proc read_chain {block port} {
    set bterm [$block findBTerm "scan_in\[$port\]"]
    set head [$bterm getNet]
    set net $head
    set flops {}
    set buffers {}
    set tail ""
    while {1} {
        set hop [follow_hop $net]
        if {![llength $hop]} {
            error "scan restitch: chain $port breaks after [llength $flops] flops"
        }
        lassign $hop kind end passed last_net
        if {![llength $flops]} {
            # buffers between the port and the first flop stay, since the port buffer serves sign-off
            set head $last_net
            set passed {}
        }
        if {$kind eq "port"} {
            # the output's own buffers stay, and the new last flop drives the first of them
            # A buffer nearer the old flop that also serves functional loads keeps its input.
            set tail $end
            foreach cell [lreverse $passed] {
                set out [[$cell findITerm Y] getNet]
                if {[llength [scan_loads $out]] + [llength [$out getBTerms]] != 1} break
                set tail [$cell findITerm A]
            }
            break
        }
        lappend buffers {*}$passed
        set inst [$end getInst]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        if {[llength $flops] > 100000} {
            error "scan restitch: chain $port does not end"
        }
    }
    return [list $head $flops $buffers $tail]
}

# the clock cells above a flop, from the root down to its leaf
proc clock_path {inst} {
    set path {}
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set path [linsert $path 0 [$cell getName]]
        set iterm [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
        if {$iterm eq "NULL"} break
    }
    return $path
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# order one chain's flops by their place in the clock tree, then by location within a leaf
proc leaf_order {flops_in} {
    array set children {}
    array set flops {}
    array set sums {}
    array set counts {}
    foreach inst $flops_in {
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "scan restitch: no clock arrival at [$inst getName]"
        }
        set path [concat [list root] [clock_path $inst]]
        set leaf [join $path /]
        lappend flops($leaf) $inst
        set node ""
        foreach cell $path {
            set parent $node
            set node [expr {$node eq "" ? $cell : "$node/$cell"}]
            if {![info exists counts($node)]} {
                set counts($node) 0
                set sums($node) 0.0
                if {$parent ne ""} {
                    lappend children($parent) $node
                }
            }
            incr counts($node)
            set sums($node) [expr {$sums($node) + $arrival}]
        }
    }

    # rank each node among its siblings, later mean arrival first
    array set rank {}
    foreach parent [array names children] {
        set ranked {}
        foreach child $children($parent) {
            lappend ranked [list $child [expr {$sums($child) / $counts($child)}]]
        }
        set index 0
        foreach entry [lsort -real -decreasing -index 1 $ranked] {
            set rank([lindex $entry 0]) [format %05d $index]
            incr index
        }
    }

    # take the leaves depth first by those ranks
    set keyed {}
    foreach leaf [array names flops] {
        set key {}
        set node ""
        foreach cell [split $leaf /] {
            set node [expr {$node eq "" ? $cell : "$node/$cell"}]
            if {[info exists rank($node)]} {
                append key $rank($node)
            }
        }
        lappend keyed [list $leaf $key]
    }

    # inside a leaf, go to the nearest flop each time
    set order {}
    set here ""
    foreach leaf [lmap entry [lsort -index 1 $keyed] { lindex $entry 0 }] {
        set left $flops($leaf)
        while {[llength $left]} {
            set pick 0
            if {$here ne ""} {
                set best 1e18
                set index 0
                foreach inst $left {
                    lassign [location $inst] x y
                    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                    if {$distance < $best} {
                        set best $distance
                        set pick $index
                    }
                    incr index
                }
            }
            set inst [lindex $left $pick]
            set left [lreplace $left $pick $pick]
            lappend order $inst
            set here [location $inst]
        }
    }
    return $order
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName].scan_out"]
        $iterm connect $net
    }
    return $net
}

# restitch each chain
set restitched 0
set removed 0
foreach chain_set $scan_chains {
    lassign $chain_set clock first count
    for {set k 0} {$k < $count} {incr k} {
        set port [expr {$first + $k}]
        lassign [read_chain $block $port] head flops buffers tail
        set order [leaf_order $flops]

        # keep a synchronizer's first stage off the chain's end
        set last [expr {[llength $order] - 1}]
        while {$last >= 0 && [string match $scan_sync_pattern [[lindex $order $last] getName]]} {
            incr last -1
        }
        if {$last >= 0} {
            set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        }

        # cut every hop, then join the flops in the new order
        foreach inst $flops {
            [$inst findITerm SI] disconnect
        }
        set previous $head
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [output_net $block $inst]
        }
        $tail disconnect
        $tail connect $previous

        # remove the old hops' buffers that now drive nothing
        # A buffer that also serves functional loads stays.
        set dead 1
        while {$dead} {
            set dead 0
            set kept {}
            foreach buffer $buffers {
                set out [[$buffer findITerm Y] getNet]
                if {$out eq "NULL" || ([llength [scan_loads $out]] == 0 && [llength [$out getBTerms]] == 0)} {
                    odb::dbInst_destroy $buffer
                    if {$out ne "NULL" && [llength [$out getITerms]] == 0} {
                        odb::dbNet_destroy $out
                    }
                    incr removed
                    set dead 1
                } else {
                    lappend kept $buffer
                }
            }
            set buffers $kept
        }
        puts "scan chain $port: $clock, [llength $order] flops restitched by clock leaf"
        incr restitched [llength $order]
    }
}
puts "scan restitch: $restitched flops, $removed hop buffers removed"
