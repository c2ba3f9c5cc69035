# Metal-only change

# A change takes spare cells of the base layout and joins them to the base's nets by wires alone. No cell
# is moved, added, removed or resized, so the base layers stay as they are, and only the touched nets are
# routed again. Settings: FLOW_ECO_BASE (the base's final database), FLOW_ECO_PATCH (the change's patch).
source flow/common/setup.tcl
read_db $::env(FLOW_ECO_BASE)
set block [ord::get_db_block]
set top_layer M7

# read the patch
# A patch names signals by the base pin whose net carries them (tap), gives each spare it uses the signal
# on every input and output (spare), and moves base pins onto new signals (join).
set taps [dict create]
set spares [dict create]
set joins [dict create]
proc tap {signal pin} {
    dict set ::taps $signal $pin
}
proc spare {name inputs output signal} {
    dict set ::spares $name [list $inputs $output $signal]
}
proc join_pin {pin signal} {
    dict set ::joins $pin $signal
}
source $::env(FLOW_ECO_PATCH)
puts "metal change: [dict size $taps] taps, [dict size $spares] spares, [dict size $joins] joined pins"

# find a pin of the base by instance and pin name
proc base_iterm {pin} {
    set split [string last / $pin]
    set inst [$::block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "metal change: no instance for $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        error "metal change: no pin $pin"
    }
    return $iterm
}

# resolve the taps before any pin moves
set signals [dict create]
dict for {signal pin} $taps {
    set net [[base_iterm $pin] getNet]
    if {$net eq "NULL"} {
        error "metal change: tap $signal ($pin) has no net"
    }
    dict set signals $signal $net
}

# create the nets that the spares drive
set touched [dict create]
dict for {name entry} $spares {
    lassign $entry inputs output signal
    if {![string match spare_* $name] || [$block findInst $name] eq "NULL"} {
        error "metal change: $name is not a spare cell of the base"
    }
    if {[dict exists $signals $signal]} {
        error "metal change: signal $signal has two drivers"
    }
    set net [odb::dbNet_create $block "eco_$signal"]
    dict set signals $signal $net
}

# take each spare off its ties and onto its signals
# Gates, buffers and ties are dont_touch in the base, which also bars reconnection, so each is freed for
# its edit and marked again afterwards.
dict for {name entry} $spares {
    lassign $entry inputs output signal
    set inst [$block findInst $name]
    set guarded [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach {pin input} [concat $inputs [list $output $signal]] {
        if {![dict exists $signals $input]} {
            error "metal change: $name/$pin takes $input, which nothing drives"
        }
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict set touched [$old getName] 1
            $old setDoNotTouch 0
            $iterm disconnect
        }
        $iterm connect [dict get $signals $input]
        dict set touched [[dict get $signals $input] getName] 1
    }
    $inst setDoNotTouch $guarded
}

# move the joined base pins
dict for {pin signal} $joins {
    set iterm [base_iterm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect [dict get $signals $signal]
    dict set touched [[dict get $signals $signal] getName] 1
}
foreach net [$block getNets] {
    if {[string match spare_g*_tie* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# check that every touched net has one driver
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        }
    }
    if {$drivers != 1} {
        error "metal change: net $name has $drivers drivers"
    }
}
puts "metal change: [dict size $touched] nets touched"

# route the touched nets again
# Incremental global routing keeps every other net's guides; only the touched nets lose their wires.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_route -start_incremental
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/metal_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer
global_connect

# save before extraction, which drops the router's patches
save_stage 6_final
write_verilog $build/6_final.v
set listing [open $build/metal_touched.txt w]
puts $listing [join [lsort [dict keys $touched]] "\n"]
close $listing

# time on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}
load_constraints 1
report_stage 6_final
foreach name [dict keys $spares] {
    report_checks -through [get_pins $name/*] -path_delay min_max -format end -digits 1
}
