source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common timing_classes.tcl]
set build $::env(BUILD_DIR)

suppress_message STA 1212
read_kit_lefs
read_db $build/5_place.odb
read_kit_liberty_corners
read_constraints constraints/pucch_slice_flow.sdc
set_kit_parasitics
set_routing_layers -signal M2-M6 -clock M2-M6

# clock tree of BUFx12 trunks and BUFx4 to BUFx8 leaves, wires on M5
# The builder's dummy loads stop it with CTS-0118 (no layout found for the inverter it
# picks) when both corners are loaded, so it balances without them.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints constraints/pucch_slice_flow.sdc
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_pin_swap
repair_timing -hold -hold_margin 12
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_timing_classes $build/reports/6_cts_classes.rpt
report_design_area

write_db $build/6_cts.odb
