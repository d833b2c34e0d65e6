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

# global route on M2 to M6, with M2 and M3 kept freer for pin access
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.2
global_route -guide_file $build/route.guide -congestion_iterations 30 \
    -congestion_report_file $build/reports/7_congestion.rpt -verbose

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -skip_pin_swap
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -guide_file $build/route.guide

estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

detailed_route -output_drc $build/reports/7_route_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer M6 -droute_end_iter 64 -verbose 0
# the kit's LEFs carry no antenna rules and no diode cell, so this finds nothing to repair
check_antennas -report_file $build/reports/7_antennas.rpt

# fill the rows, decaps first
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose

write_db $build/7_route.odb
