source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common constrained.tcl]
set build $::env(BUILD_DIR)
set slice_dir $::env(SLICE_DIR)

suppress_message STA 1212
read_kit_lefs
read_lef $slice_dir/pucch_slice.lef
read_db $build/3_pdn.odb
read_kit_liberty slow
read_liberty $slice_dir/pucch_slice_slow.lib
read_constraints constraints/pucch_top_func.sdc
set_kit_parasitics

# every endpoint must be constrained before placement is driven by timing
check_constrained

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# a legal start for repair, which also proves the slices and taps legal
detailed_placement
check_placement -verbose

write_db $build/4_global_place.odb
