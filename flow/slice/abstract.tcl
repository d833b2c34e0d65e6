source [file join [file dirname [info script]] .. common kit.tcl]
set build $::env(BUILD_DIR)
set corner $::env(CORNER)

suppress_message STA 1212
read_kit_lefs
read_db $build/5_place.odb
read_kit_liberty $corner

# write_timing_model would count the ports' driving cell into every arc, and the
# top drives the pins with its own cells, so the SDC is read without it.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_constraints constraints/pucch_slice_func.sdc

set_kit_parasitics
estimate_parasitics -placement
write_timing_model -library_name pucch_slice_$corner $build/pucch_slice_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/pucch_slice.lef
}
