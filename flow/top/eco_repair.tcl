source [file join [file dirname [info script]] .. common kit.tcl]
set build $::env(BUILD_DIR)
set slice_dir $::env(SLICE_DIR)

suppress_message STA 1212
read_kit_lefs
read_lef $slice_dir/pucch_slice.lef
read_db $build/7_route.odb
set corners {slow typical fast}
read_kit_liberty_corners $corners
foreach corner $corners {
    read_liberty -corner $corner $slice_dir/pucch_slice_$corner.lib
}
set ::clock_tree_built 1
read_constraints constraints/pucch_top_flow.sdc
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
set_propagated_clock [all_clocks]

# No cell is added after detailed routing, since the detailed router then takes up the
# whole top again: top-route-14's ECO stood at 40% of its first pass after 21 minutes,
# and a trial that kept the unchanged nets' wires at 10% with 117,504 violations. Hold is
# repaired at global route and by threshold-voltage swaps (swap.tcl), and slew and
# capacitance stand as routed. With eco_repairs set to 1 the stage repairs them and
# takes the changed nets' wires off for a new route (eco.tcl).
set eco_repairs 0
if {!$eco_repairs} {
    close [open $build/reports/7_eco_nets.txt w]
    write_db $build/7_eco_repair.odb
    puts "ECO repairs off: the routed database passes on unchanged"
    exit
}

# the global route's layers and reserves (groute.tcl)
set_routing_layers -signal M2-M8 -clock M5-M8
foreach {layers adjustment} {M2 0.6 M3 0.4 M4-M6 0.1 M7 0.0 M8 1.0} {
    set_global_routing_layer_adjustment $layers $adjustment
}

# Setup is the RTL's and the floorplan's to meet at the top: its repair on the routed
# wires had not finished a pass in 50 minutes. The ECO takes hold, slew, capacitance
# and the route's violations.
set slew_margin 10
set cap_margin 10
set repair_setup 0
set setup_margin 0
set hold_margin 10
set incremental_options -allow_congestion

source [file join [file dirname [info script]] port_hold.tcl]
rename repair_timing repair_timing_default
proc repair_timing {args} {
    repair_timing_default {*}$args
    if {"-hold" in $args} {
        pad_port_holds $::hold_margin
    }
}

source [file join [file dirname [info script]] .. common eco_repair.tcl]
