# Top power grid

# size the grid
# The first whole sign-off run measured 2.5% of static drop against 1.6% with the pitches of the IR trial on
# the empty floorplan (5.4 um on M5 and M7, 1.6 um mesh straps every 8 um). Denser M5 and M7 and the widest
# mesh straps that the wide-metal spacing of 1.0 um allows brought the same power to 1.44%
# (runs/first_full_pass.rst).
set m5_pitch 1.8
set m6_pitch 5.4
set m7_pitch 2.7
set mesh_pitch 6.2

# connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# build the spine grid and the mesh
# M8 and M9 carry only power, as a wide mesh with both rails under every bump.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 1.0
# M6 straps continue the clusters' own, which start 1.0 um into their core, 1.08 um inside the block.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 2.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing [expr {$mesh_pitch / 2 - 2.0}] -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing [expr {$mesh_pitch / 2 - 2.0}] -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays above M6 break the cut spacing rules, so their cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# reach the clusters' M6 pins from M7
# A spine strap that straddles a cluster's north or south edge is cut at the cluster's side, and its end
# would stand too close to the cluster's M6 obstruction, so such ends keep 0.2 um away.
define_pdn_grid -name clusters -voltage_domains CORE -macro -cells mud_cluster -halo {0.2 0.0 0.2 0.0}
add_pdn_connect -grid clusters -layers {M6 M7} -cut_pitch 0.078

# reach the memories
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256} \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# list the bumps
# A 50 um array centered on the die, VDD and VSS alternating both ways, less those over the PLL area.
set bump_pitch 50.0
set bump_size 16.0
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set columns [expr {int(($width - $bump_size) / $bump_pitch) + 1}]
set rows [expr {int(($height - $bump_size) / $bump_pitch) + 1}]
set x0 [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($height - ($rows - 1) * $bump_pitch) / 2}]
lassign $keepout kx1 ky1 kx2 ky2
set bumps [open $build/bumps.txt w]
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        set x [expr {$x0 + $i * $bump_pitch}]
        set y [expr {$y0 + $j * $bump_pitch}]
        if {$x + $bump_size / 2 > $kx1 && $x - $bump_size / 2 < $kx2 && $y + $bump_size / 2 > $ky1} continue
        puts $bumps "[expr {($i + $j) % 2 ? "VSS" : "VDD"}] $x $y $bump_size"
    }
}
close $bumps
puts "bumps: $columns x $rows array, written to $build/bumps.txt"
