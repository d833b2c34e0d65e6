source [file join [file dirname [info script]] .. common kit.tcl]
set build $::env(BUILD_DIR)

suppress_message STA 1212
read_kit_lefs
read_db $build/6_cts.odb
read_kit_liberty_corners
set ::clock_tree_built 1
read_constraints constraints/pucch_slice_flow.sdc
set_propagated_clock [all_clocks]
set_kit_parasitics

# signals on M2 to M6, M2 and M3 kept freer for pin access
set top_layer M6

# Hold is repaired here with the slow and fast corners loaded together, and sign-off
# times each corner alone: slice sign-off run 2 found the ports' first registers 8 to
# 10 ps short at TT and FF after a 10 ps margin had left +1.2 ps at this stage. Flat
# timing reads a block's hold 4 to 6 ps worse than the block alone ('signoff help
# closing').
set hold_margin 25
source [file join [file dirname [info script]] .. common groute.tcl]
