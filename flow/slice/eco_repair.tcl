source [file join [file dirname [info script]] .. common kit.tcl]
set build $::env(BUILD_DIR)

suppress_message STA 1212
read_kit_lefs
read_db $build/7_route.odb
set corners {slow typical fast}
read_kit_liberty_corners $corners
set ::clock_tree_built 1
read_constraints constraints/pucch_slice_flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M2-M6

# Slew and capacitance are repaired to the limits themselves. Sign-off extracts with the
# same rules and reads the same slews, and any new cell here routes the whole slice again
# (about two hours): on pass 7 a 10% margin buffered one net whose slew met the limit.
set slew_margin 0
set cap_margin 0
# Setup is left to the swap stage after the route stage, which repairs it by
# threshold-voltage swaps alone and takes back any swap to a cell with other pins, so
# that no net changes for setup and the route stage after this repair can be skipped.
set repair_setup 0
set setup_margin 10
# Hold is repaired to zero here, not to the 4 to 6 ps by which flat timing reads a
# block's hold worse: on pass 6 the 15 ps margin resized one cell, whose two nets lost
# their wires, and the route stage that follows would have routed the whole slice again.
set hold_margin 0
source [file join [file dirname [info script]] .. common eco_repair.tcl]
