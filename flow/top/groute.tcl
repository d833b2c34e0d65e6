source [file join [file dirname [info script]] .. common kit.tcl]
set build $::env(BUILD_DIR)
set slice_dir $::env(SLICE_DIR)

suppress_message STA 1212
read_kit_lefs
read_lef $slice_dir/pucch_slice.lef
read_db $build/6_cts.odb
read_kit_liberty_corners
read_liberty -corner slow $slice_dir/pucch_slice_slow.lib
read_liberty -corner fast $slice_dir/pucch_slice_fast.lib
set ::clock_tree_built 1
read_constraints constraints/pucch_top_flow.sdc

# The scan ports shift at 100 MHz only, so repair takes no setup of theirs at the core
# period; their hold stays, and sign-off times them in shift.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

set_propagated_clock [all_clocks]
set_kit_parasitics

# signals on M2 to M7; M8 and M9 carry only the supplies
set top_layer M7
source [file join [file dirname [info script]] .. common groute.tcl]
