# Layout picture

set build $::env(FLOW_BUILD)
set level $::env(FLOW_LEVEL)
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
set output [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$build/$level.png"}]

# read the views and the layout
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
}
read_def $build/$stage.def

# draw macros and either the placement density or the signal wires, with supply straps left out
# Cells are too small to draw one by one at this scale.
set options {}
set routed [expr {$stage ni {2_floorplan 3_place 4_cts}}]
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9
        Nets/Signal Nets/Clock} {
    lappend options -display_option [list $control [expr {$routed && $control ni {Layers/M8 Layers/M9}}]]
}
foreach control {Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
lappend options -display_option [list "Heat Maps/Placement Density" [expr {!$routed}]]
save_image -resolution [expr {$level eq "mud_top" ? 1.0 : 0.6}] {*}$options $output
puts "picture: $output"
