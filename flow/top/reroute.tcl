# nets that the detailed route left shorted against a slice, routed again with every
# other net held as routed
proc slice_shorted_nets {report} {
    set nets {}
    set sources {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources_text]} {
            set sources [regexp -all -inline {\S+} $sources_text]
            continue
        }
        if {![regexp {^\s*bbox} $line] || [lsearch -glob $sources {inst:u_slice_*}] < 0} {
            continue
        }
        foreach source $sources {
            if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VDD_AG VSS} && $name ni $nets} {
                lappend nets $name
            }
        }
    }
    close $channel
    return $nets
}

set reroute_nets [slice_shorted_nets $build/reports/7_route_drc.rpt]
puts "REROUTE nets shorted against a slice: [llength $reroute_nets] $reroute_nets"

if {[llength $reroute_nets] > 0} {
    set block [ord::get_db_block]

    # hold every other routed net as special wires of its own shapes, so that the global
    # and detailed routers take them as fixed metal and route only the nets above
    set held {}
    set shapes 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getName] in $reroute_nets} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        set iterator [odb::dbWirePathItr]
        $iterator begin $wire
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set point [odb::dbWirePathShape_point_get $path_shape]
                    odb::dbSBox_create $swire $via [$point x] [$point y] NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
                incr shapes
            }
        }
        $wire detach
        $net clearGuides
        $net setSpecial
        lappend held $net $wire
    }
    puts "REROUTE held [expr {[llength $held] / 2}] nets as $shapes fixed shapes"

    foreach name $reroute_nets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    # The slices' obstructions on M4 to M6 stop 0.54 um short of their east and west
    # edges, and the nets above were shorted in that strip against the slices' M6 supply
    # pins, which run up to the obstructions' edge. Their new route keeps out of the strip.
    set keepouts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        if {[$inst getOrient] ne "R0"} {
            error "reroute: [$inst getName] is not placed R0"
        }
        set outline [$inst getBBox]
        lassign [$inst getOrigin] x y
        foreach obstruction [[$inst getMaster] getObstructions] {
            set layer [$obstruction getTechLayer]
            if {[$layer getName] ni {M4 M5 M6}} {
                continue
            }
            lappend keepouts [odb::dbObstruction_create $block $layer [$outline xMin] \
                [expr {$y + [$obstruction yMin]}] [$outline xMax] [expr {$y + [$obstruction yMax]}]]
        }
    }

    global_route -verbose
    detailed_route -output_drc $build/reports/7_reroute_drc.rpt -droute_end_iter 20 -no_pin_access -verbose 1

    foreach keepout $keepouts {
        odb::dbObstruction_destroy $keepout
    }

    # give the held nets their wires back
    foreach {net wire} $held {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        $wire attach $net
    }
}
