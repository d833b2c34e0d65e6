source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common timing_classes.tcl]
set build $::env(BUILD_DIR)
set slice_dir $::env(SLICE_DIR)

suppress_message STA 1212
read_kit_lefs
read_lef $slice_dir/pucch_slice.lef
read_db $build/5_place.odb
read_kit_liberty_corners
read_liberty -corner slow $slice_dir/pucch_slice_slow.lib
read_liberty -corner fast $slice_dir/pucch_slice_fast.lib
read_constraints constraints/pucch_top_flow.sdc

# The scan ports shift at 100 MHz only, so repair takes no setup of theirs at the core
# period; their hold stays, and sign-off times them in shift.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

set_kit_parasitics
set_routing_layers -signal M2-M7 -clock M2-M7

# Both trees of BUFx12 trunks and BUFx4 to BUFx8 leaves, wires on M5. The builder takes
# each slice's internal latency from its view, so the top's registers are balanced
# against the slices' own registers rather than their clock pins.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
report_clock_latency -include_internal_latency -digits 1

# The AXI tree is far smaller than the core tree, which carries the slices' own latency.
# Delay buffers at its root bring its registers to the core registers' mean arrival,
# the source window of axi_aclk included, so that the crossings need little hold repair.
proc mean_latency {clock} {
    set total 0.0
    set count 0
    dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
        set total [expr {$total + [dict get $corners slow]}]
        incr count
    }
    return [expr {$total / $count}]
}
set block [ord::get_db_block]
set axi_pin [lindex [[$block findBTerm axi_aclk] getBPins] 0]
set axi_box [$axi_pin getBBox]
set axi_location [list [um [expr {([$axi_box xMin] + [$axi_box xMax]) / 2}]] [um [expr {([$axi_box yMin] + [$axi_box yMax]) / 2}]]]
set gap [expr {[mean_latency core_clk] - [mean_latency axi_clk]}]
puts [format "axi_clk registers %.1f ps before core_clk registers" [expr {$gap * 1e12}]]
set step [expr {31e-12}]
for {set k 0} {$k < int(floor($gap / $step))} {incr k} {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -net [get_nets axi_aclk] -location $axi_location \
        -buffer_name axi_delay_$k
}
set gap [expr {[mean_latency core_clk] - [mean_latency axi_clk]}]
puts [format "axi_clk registers %.1f ps before core_clk registers after %d delay buffers" [expr {$gap * 1e12}] $k]

# port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints constraints/pucch_top_flow.sdc

# scan ports' setup left out again, since the SDC was read anew
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_pin_swap
repair_timing -hold -hold_margin 12
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -include_internal_latency
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_timing_classes $build/reports/6_cts_classes.rpt
report_design_area

write_db $build/6_cts.odb
