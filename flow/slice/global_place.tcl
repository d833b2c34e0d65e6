source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common constrained.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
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

# scan chains by placement, one for each scan_in port
set block [ord::get_db_block]
set chains [scan_order [scan_flops $block {}] [llength [get_ports scan_in*]]]
scan_stitch $block $chains 0
scan_write_chains $chains 0 $build/reports/chains.txt

# a legal start for repair, which also proves the SRAMs and taps legal
detailed_placement
check_placement -verbose

write_db $build/4_global_place.odb
