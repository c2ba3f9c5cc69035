# Top floorplan

source flow/common/setup.tcl
load_design synth
load_constraints
run_hook floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# size the die from the cluster
# Two columns of clusters face a north-south spine, with a channel at mid-height in each column.
set cluster [$db findMaster mud_cluster]
set cluster_width [expr {double([$cluster getWidth]) / $dbu}]
set cluster_height [expr {double([$cluster getHeight]) / $dbu}]
set spine 91.962
# The channel is about 20 um and puts the north clusters on the 5.4 um grid of the M6 straps, so that the
# top's straps meet the clusters' M6 pins end to end.
set strap_step 5.4
set channel [expr {$strap_step * ceil(($cluster_height + 19.0) / $strap_step) - $cluster_height}]
set die_width [expr {2 * $cluster_width + $spine}]
set die_height [expr {2 * $cluster_height + $channel}]
set center_x [expr {$die_width / 2}]
set center_y [expr {$die_height / 2}]
puts [format "cluster %.3f x %.3f um, die %.3f x %.3f um" $cluster_width $cluster_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# place the clusters
# The west column is R0 and the east column MY, so that every cluster's pins face the spine.
set east_x [expr {$cluster_width + $spine}]
set north_y [expr {$cluster_height + $channel}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mud_cluster"} continue
    switch -glob [$inst getName] {
        *u_cluster0 { place_macro -macro_name [$inst getName] -location [list 0 0] -orientation R0 }
        *u_cluster1 { place_macro -macro_name [$inst getName] -location [list 0 $north_y] -orientation R0 }
        *u_cluster2 { place_macro -macro_name [$inst getName] -location [list $east_x 0] -orientation MY }
        *u_cluster3 { place_macro -macro_name [$inst getName] -location [list $east_x $north_y] -orientation MY }
        default     { error "unexpected cluster instance [$inst getName]" }
    }
}

# keep the PLL area clear
# The package places the clock PLL here, so it gets no cells, straps or wires on any layer.
set keepout_width 80.0
set keepout_height 60.0
set keepout [list [expr {$center_x - $keepout_width / 2}] [expr {$die_height - $keepout_height}] \
    [expr {$center_x + $keepout_width / 2}] $die_height]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lassign $keepout x1 y1 x2 y2
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

# find the top memories
set buffers {}
set gains {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64  { lappend buffers [$inst getName] }
        fakeram7_64x256 { lappend gains [$inst getName] }
    }
}
set buffers [lsort -dictionary $buffers]
puts "memories: [llength $buffers] 256x64, [llength $gains] 64x256"

# place the output buffer south-east of the center
# Two rows of three, a mirrored pair around a pin channel and one memory facing the east lane, which leaves
# 10 um beside the east clusters for their pins and the symbols on their way to the east edge.
# The rows stand 2.16 um apart, because the lowest pin of each memory sits 48 nm above its edge and a
# wire to it breaks M4 spacing to a memory that abuts from below.
set buffer_width 16.72
set buffer_height 42.0
set row_gap 2.16
set pin_channel 10.0
set lane 10.5
set center_band 10.0
set x_right [expr {$east_x - $lane}]
set x_left [expr {$x_right - 3 * $buffer_width - $pin_channel - 2.0}]
for {set i 0} {$i < [llength $buffers]} {incr i} {
    set column [expr {$i % 3}]
    set y [expr {$center_y - $center_band - (1 + $i / 3) * $buffer_height - ($i / 3) * $row_gap}]
    switch $column {
        0 { place_macro -macro_name [lindex $buffers $i] -location [list $x_left $y] -orientation MY }
        1 { place_macro -macro_name [lindex $buffers $i] -location [list [expr {$x_left + $buffer_width + $pin_channel}] $y] -orientation R0 }
        2 { place_macro -macro_name [lindex $buffers $i] -location [list [expr {$x_right - $buffer_width}] $y] -orientation MY }
    }
}
set buffer_channels {}
foreach row {0 1} {
    set y [expr {$center_y - $center_band - (1 + $row) * $buffer_height - $row * $row_gap}]
    lappend buffer_channels [list [expr {$x_left + $buffer_width}] $y [expr {$x_left + $buffer_width + $pin_channel}] [expr {$y + $buffer_height}]]
}

# place the gain memory north of the center
# The fusion node and gain unit sit in the band between it and the output buffer, where the channels meet the spine.
set gain_width 33.25
set gain_height 46.8
foreach gain $gains {
    place_macro -macro_name $gain -location [list [expr {$center_x - $gain_width / 2}] [expr {$center_y + $center_band}]] -orientation MY
}

# keep the pin channel and the PLL area free of rows
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
foreach box [concat $buffer_channels [list $keepout]] {
    lassign $box x1 y1 x2 y2
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds xMax] > round($x1 * $dbu) && [$bounds xMin] < round($x2 * $dbu) &&
            [$bounds yMax] > round($y1 * $dbu) && [$bounds yMin] < round($y2 * $dbu)} {
            odb::dbRow_destroy $row
        }
    }
    create_blockage -region $box
}

# take the rows out of the east lane
# The 10.5 um lane between the output buffer and the east clusters is narrower than a channel with rows
# may be, so it only routes. Its row segments are the ones that cut_rows left between the two.
set lane_west [tcl::mathfunc::max {*}[lmap name $buffers {[[$block findInst $name] getBBox] xMax}]]
set lane_east [expr {round($die_width * $dbu)}]
foreach inst [$block getInsts] {
    set bounds [$inst getBBox]
    if {[[$inst getMaster] getName] eq "mud_cluster" && [$bounds xMin] > $lane_west} {
        set lane_east [expr {min($lane_east, [$bounds xMin])}]
    }
}
set lane_rows 0
foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds xMin] >= $lane_west && [$bounds xMax] <= $lane_east} {
        odb::dbRow_destroy $row
        incr lane_rows
    }
}
puts [format "east lane: %.3f um wide, %d row segments removed" [expr {double($lane_east - $lane_west) / $dbu}] $lane_rows]

# drop the rows on the die's south and north edges
# Their outer rails would lie half outside the die, where no strap reaches them.
foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] == 0 || [$bounds yMax] == round($die_height * $dbu)} {
        odb::dbRow_destroy $row
    }
}

# insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2.0 -halo_width_y 2.0

source flow/mud_top/pins.tcl

source flow/mud_top/pdn.tcl

source flow/scan/swap.tcl

report_design_area
save_stage 2_floorplan
