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

# hold at the input ports
# Hold repair pads the net into a register's D pin, so it stops (RSZ-0064) where another
# path into the same pin has little setup slack: desc_data into the descriptor entries,
# whose enable from the queue's sample flag had 65 ps at SS on top-cts-27's database.
# Each of the four entries is clocked apart, so one port bit's setup slack ran from -6.7
# to 110.7 ps over them while the latest missed hold by 48.1 ps. A path from a port that
# still misses hold is padded instead at the first pin where it leaves the port's other
# paths, one buffer a round, while the paths through that pin keep 40 ps of setup.
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
proc branch_pin {path} {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input" || [llength [get_ports -quiet [get_full_name $pin]]]} {
            continue
        }
        set net [get_nets -of_objects $pin]
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 1} {
            return $pin
        }
    }
    return $pin
}
proc pad_port_holds {} {
    global hold_margin pad_master
    set block [ord::get_db_block]
    set padded 0
    for {set round 1} {$round <= 8} {incr round} {
        set pins {}
        foreach path [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max $hold_margin] {
            if {[llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]} {
                set pin [branch_pin $path]
                dict set pins [get_full_name $pin] [list $pin [sta::sta_to_db_pin $pin]]
            }
        }
        set added 0
        dict for {name pin} $pins {
            lassign $pin pin load
            set setup [find_timing_paths -through $pin -path_delay max]
            if {[llength $setup] && [get_property [lindex $setup 0] slack] < 40.0} {
                continue
            }
            set pad [odb::dbInst_create $block $pad_master hold_port_[incr padded]]
            $pad setLocation {*}[[$load getInst] getLocation]
            $pad setPlacementStatus PLACED
            set out [odb::dbNet_create $block [$pad getName]_y]
            [$pad findITerm A] connect [$load getNet]
            [$pad findITerm Y] connect $out
            $load disconnect
            $load connect $out
            incr added
        }
        puts "hold at the input ports, round $round: [dict size $pins] pins below the margin, $added padded"
        if {$added == 0} {
            break
        }
    }
    global_connect
}
rename repair_timing repair_timing_default
proc repair_timing {args} {
    repair_timing_default {*}$args
    if {"-hold" in $args} {
        pad_port_holds
    }
}

source [file join [file dirname [info script]] .. common eco_repair.tcl]
