# Cluster power grid

# size the grid
# The M6 pitch comes from the IR trial on the empty floorplan (runs/ir_trial.rst). M5 is denser than that
# trial asked for, because the SRAMs' clock buffers draw their current through the few M2 to M5 via stacks
# beside each memory (runs/first_full_pass.rst).
set m5_pitch 1.8
set m6_pitch 5.4

# connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# build the cell grid
# M6 straps run the full width and are the supply pins that the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# reach the memories
# Their supply pins are M4 rails, joined by M5 straps over each macro.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_64x64} \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
