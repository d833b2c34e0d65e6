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

# Every route over a slice is on M7, and every horizontal top route in the spine, the
# channels or the east block, so the top keeps less in reserve than the slice. With the
# slice's settings, three rounds left 48,408 of overflow, and these left 15,235.
set adjustments {M2 0.4 M3 0.25 M4-M6 0.1 M7 0.0}

# The remaining overflow stands in the channel between the rows and on about 50 long
# nets that the router keeps on M3 over the slices; the global route is kept, so that
# detailed routing and sign-off can run, and the overflow is recorded with the run.
# Ten rounds, as in the trial, at about 1.5 minutes a round.
set congestion {-congestion_iterations 10 -allow_congestion}

# No timing repair on the top's global route. Its wires for the nets that overflow take
# long detours that detailed routing does not keep: setup read -1,007 ps at a slice's
# job_data, and repair on them ran 20 minutes without finishing a pass (top route 3).
# Timing is repaired at the tree, on the placement's estimate, and judged by sign-off on
# the extracted wires.
set repair_timing_here 0
source [file join [file dirname [info script]] .. common groute.tcl]
