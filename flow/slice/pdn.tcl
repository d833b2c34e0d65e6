source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common supply.tcl]
set build $::env(BUILD_DIR)

read_kit_lefs
read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, a mesh on M5 and M6. The M6 straps are the slice's supply pins,
# which the top reaches from M7 and above. M5 stands at half the M6 pitch, to shorten
# the M1 and M2 rails between straps: at 5.4 um the drop reached 0.367% against the
# slice's 0.3%, at the clock buffers above the west SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins are M4 bars. Over each SRAM, M5 straps at a fifth of the core pitch
# join them to the M6 straps; with the core's M5 straps alone the estimate SRAM's pins
# dropped 0.65% against the slice's share of 0.3%.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_128x64} \
    -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_supplies $block {VDD VSS}

write_db $build/3_pdn.odb
