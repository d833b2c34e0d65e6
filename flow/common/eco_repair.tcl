# ECO repair on the routed database, after the level's script has read it with its views,
# the flow SDC and the corners in its list: repair on the extracted wires, and take the
# wires off the nets whose cells or pins changed, for the route stage that follows

# extracted wires at every corner; the extraction is kept with the digest of the
# database it came from, and read again while that digest holds
source [file join [file dirname [info script]] extract.tcl]
extract_once $build/7_route.odb $build/7_eco_before.spef
foreach corner $corners {
    read_spef -corner $corner $build/7_eco_before.spef
}

proc report_state {label} {
    puts "ECO $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -violators
}
report_state before

remove_fillers
set block [ord::get_db_block]

# the kit's wire model, which repair needs for its longest buffered wire and for the new
# cells' wires until the route
set_kit_parasitics

# cells and each net's pins before the repair
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
set pins {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins [$net getName] [net_pins $net]
    }
}

global_route -start_incremental

# The margins are the level's; repair stops at slew and capacitance before timing, as
# at global route. A level may limit setup repair to some moves (setup_moves, as
# repair_timing -sequence names them), for example to threshold-voltage swaps, which
# keep each cell's outline and pins and so its wires.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
if {$repair_setup} {
    if {[info exists setup_moves]} {
        repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -sequence $setup_moves
    } else {
        repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    }
}
repair_timing -hold -hold_margin $hold_margin

# Unchanged cells are locked through legalization, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# A master's outline and pin shapes; two masters with the same need no new wires
# when one replaces the other in place (the kit's threshold-voltage flavours differ
# only in their implant layers).
set pin_shapes {}
proc pin_shapes {master_name} {
    global pin_shapes
    if {![dict exists $pin_shapes $master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        set shapes [list [$master getWidth] [$master getHeight]]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        dict set pin_shapes $master_name [lsort $shapes]
    }
    return [dict get $pin_shapes $master_name]
}

# nets whose pins changed, or whose cells are new, moved or resized to other pin
# shapes, lose their wires
set changed {}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
    if {[dict exists $cells $name] && [lrange [dict get $cells $name] 0 2] eq [lrange $now 0 2]} {
        continue
    }
    if {[dict exists $cells $name] && [lrange [dict get $cells $name] 1 2] eq [lrange $now 1 2]
        && [pin_shapes [lindex [dict get $cells $name] 0]] eq [pin_shapes [lindex $now 0]]} {
        incr swapped
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
        dict set changed $name $net
    }
}
set rerouted 0
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "ECO [llength $locked] cells locked, $swapped cells swapped in place, [dict size $changed] nets changed, $rerouted wires removed"

if {![info exists incremental_options]} {
    set incremental_options {}
}
global_route -end_incremental -guide_file $build/eco.guide {*}$incremental_options

# The route is a stage of its own: the detailed router takes up the whole block again
# even for a few nets, and with the extracted wires of three corners still loaded the
# slice's route would need some 60 GB.
set channel [open $build/reports/7_eco_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    puts $channel $name
}
close $channel
write_db $build/7_eco_repair.odb
