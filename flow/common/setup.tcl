# Layout session setup

set level    $::env(FLOW_LEVEL)
set build    $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set reports  $build/reports
file mkdir $reports

set_thread_count $::env(FLOW_THREADS)

# read technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
}

# read the corners
# Macros have a typical view only, which every corner reads; the SDC derates it by 10%.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow fast"}]
set corner_libs {slow SS fast FF typical TT}
define_corners {*}$corners
foreach corner $corners {
    set suffix [dict get $corner_libs $corner]
    foreach vt {RVT LVT SLVT} {
        foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${suffix}_nldm_2*.lib*]] {
            if {[string match *_250407.lib* $lib]} continue
            read_liberty -corner $corner $lib
        }
    }
    foreach lib $::env(FLOW_MACRO_LIBS) {
        read_liberty -corner $corner $lib
    }
    foreach lib [lsearch -all -inline $::env(FLOW_BLOCK_LIBS) *_${suffix}.lib] {
        read_liberty -corner $corner $lib
    }
}

# bar cells the layout must not add
# Only DFFHQN flops have a scan twin, and the multi-bit and fake cells have no layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DHL* DLL* *DFFHQNV* *DFFHQNH* ICGx*DC*}

# load the design
proc load_design {stage} {
    global build level
    if {$stage eq "synth"} {
        read_verilog $build/1_synth.v
        link_design $level
    } else {
        read_db $build/$stage.odb
    }
}

# read the constraints
# The SDC is read once a session, because port delays that name a reference pin cannot be replaced.
proc load_constraints {{tree_built 0}} {
    global platform
    set ::clock_tree_built $tree_built
    read_sdc $::env(FLOW_SDC)
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    # M8 and M9 carry only power, and the platform leaves them without resistance.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.10
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# run a tool hook
proc run_hook {stage} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$stage.tcl]} {
        source $::env(FLOW_HOOKS)/$stage.tcl
    }
}

# write a stage's results
proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
    puts "saved $build/$stage.odb"
}

# report timing at both corners
proc report_stage {stage} {
    global reports
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/$stage.hold.rpt
    puts "$stage timing, ps:"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_design_area
}

# pad hold paths
# Hold buffers take no SLVT, which would only add leakage and count against the SLVT share.
proc repair_hold {margin} {
    set barred [get_lib_cells -quiet -filter "dont_use == 1" */*_ASAP7_75t_SL]
    set_dont_use *_ASAP7_75t_SL
    repair_timing -hold -hold_margin $margin
    unset_dont_use *_ASAP7_75t_SL
    set_dont_use $barred
}
