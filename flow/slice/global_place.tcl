source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common constrained.tcl]
set build $::env(BUILD_DIR)

suppress_message STA 1212
read_kit_lefs
read_db $build/3_pdn.odb
read_kit_liberty slow
read_constraints constraints/pucch_slice_func.sdc
set_kit_parasitics

# every endpoint must be constrained before placement is driven by timing
check_constrained

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# a legal start for repair, which also proves the SRAMs and taps legal
detailed_placement
check_placement -verbose

write_db $build/4_global_place.odb
