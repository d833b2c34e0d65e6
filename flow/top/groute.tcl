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

# The north row's scan ports stand on the die's north edge above their slices, and their
# nets cross the slice on M7 to the slice's pins and pads on its south edge (floorplan.tcl).
# Repair gave such a net a buffer, which no row over the slice could hold: legalized east
# of slice 7, the buffer of scan_in[300] stood at (806.7, 393.7 um), and the nets to it ran
# over the slice on the horizontal layers that it closes, 233 congested gcells on
# top-groute-29 and 1,354 on top-groute-31 (runs/top_route_16.rst). Those nets are kept
# from repair; on M7 they are about 195 um long.
set north_scan {}
set chains 0
foreach mterm [[[ord::get_db] findMaster pucch_slice] getMTerms] {
    if {[string match {scan_in\[*} [$mterm getName]]} {
        incr chains
    }
}
for {set bit [expr {4 * $chains}]} {$bit < 8 * $chains} {incr bit} {
    foreach kind {in out} {
        set net [[[ord::get_db_block] findBTerm scan_${kind}\[$bit\]] getNet]
        $net setDoNotTouch 1
        lappend north_scan $net
    }
}
puts "north scan port nets kept from repair: [llength $north_scan]"

# Signals are on M2 to M7; M8 and M9 carry only the supplies.
# The global router closes the routing range's top layer over a macro whose obstructions
# reach the layer below it (its extendObstructions step), so with M7 on top the slices'
# M6 obstructions took M7 over all eight slices, and every top route had to pass the
# channels (top route 3). Routed up to M8 with none of M8's capacity, the router leaves
# M7 open over the slices: on the tree database of top placement 16, M7's resource went
# from 2,111,049 to 5,120,983 and the overflow of the first route, before any rounds, on
# the vertical layers (M3, M5, M7) from 16,410 to 1,195. Detailed routing keeps to M7
# (route.tcl).
set top_layer M8

# Every route over a slice is on M7, and every horizontal top route in the spine, the
# channels or the east block, so the top keeps less in reserve than M2 and M3 in the slice.
# With 0.4 on M2 and 0.25 on M3, top-groute-21 used 10.4% of the resources, and its
# detailed route spent 2 h 23 min in the first two passes, most of it on end-of-line
# markers on M2 in the spine and channels (top-route-14).
set adjustments {M2 0.6 M3 0.4 M4-M6 0.1 M7 0.0 M8 1.0}

# With M7 open over the slices, ten rounds on the same tree database left 14,138 of
# overflow (top route 12, with M7 closed: 14,598), all of it horizontal: in the channel between the rows
# near slices 2 and 6, and on about 150 nets that leave that channel over slice 2's upper
# edge. The global route is kept, so that detailed routing and sign-off can run, and the
# overflow is recorded with the run. Ten rounds, at about a minute a round.
set congestion {-congestion_iterations 10 -allow_congestion}

# No setup repair on the top's global route: on top route 13's global route, setup
# repair on the worst fifth of 1,511 failing endpoints (-284.8 ps) had not finished its
# first pass after 50 minutes, single-threaded (top route 3 met the same). Setup is
# repaired at the tree, on the placement's estimate, and judged by sign-off on the
# extracted wires.
set repair_timing_here 0

# M5 supply straps clear of the slices' edge pins
# Where a core strap ran up to an M8 strap that ends 0.21 um below the north slices, a
# signal wire into the slice pin above it broke M5 spacing against the strap's end (24
# markers left by top-route-14). Such straps end at their last M5 via instead.
set m5 [[ord::get_db_tech] findLayer M5]
set slice_edges {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend slice_edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}
set near [expr {int(0.3 * [[ord::get_db_block] getDbUnitsPerMicron])}]
set trimmed 0
foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
        set straps {}
        set vias {}
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[$box getTechLayer] eq $m5} {
                    lappend straps $box
                }
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[$via getBottomLayer] eq $m5 || [$via getTopLayer] eq $m5} {
                lappend vias [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
        foreach strap $straps {
            set x0 [$strap xMin]
            set x1 [$strap xMax]
            set y0 [$strap yMin]
            set y1 [$strap yMax]
            foreach edge $slice_edges {
                lassign $edge ex0 ex1 ey0 ey1
                if {$x1 <= $ex0 || $x0 >= $ex1} {
                    continue
                }
                set own [lmap via $vias {
                    lassign $via vx0 vx1 vy0 vy1
                    expr {$vx1 > $x0 && $vx0 < $x1 && $vy1 <= $y1 && $vy0 >= $y0 ? $via : [continue]}
                }]
                if {$y1 <= $ey0 && $ey0 - $y1 < $near} {
                    set y1 [tcl::mathfunc::max $y0 {*}[lmap via $own {lindex $via 3}]]
                }
                if {$y0 >= $ey1 && $y0 - $ey1 < $near} {
                    set y0 [tcl::mathfunc::min $y1 {*}[lmap via $own {lindex $via 2}]]
                }
            }
            if {$y0 != [$strap yMin] || $y1 != [$strap yMax]} {
                set type [$strap getWireShapeType]
                odb::dbSBox_destroy $strap
                odb::dbSBox_create $swire $m5 $x0 $y0 $x1 $y1 $type
                incr trimmed
            }
        }
    }
}
puts "M5 supply straps cut back from the slices' edges: $trimmed"

# Clock nets on M5 to M7, the layers whose resistance and capacitance the tree is built
# on (wires.tcl). Left free, the global router put the clock nets mostly on M2 and
# M3 (about 5,500 and 3,100 um of guides, M5 under 200): on top route 13's first global
# route the core registers' clock arrivals spread from 46 ps (5% to 95%, at the tree) to
# 153 ps, and the AXI tree came 125 ps after the core tree instead of 67 ps.
rename set_routing_layers set_routing_layers_default
proc set_routing_layers {args} {
    set_routing_layers_default {*}$args
    set_routing_layers_default -clock M5-$::top_layer
}
# The legalization after repair, in the script that the slice shares, reaches as far as
# the top's other stages (global_place.tcl): a repair buffer in a gap between slices is
# up to 96 um from a free row.
# Every net is routed again after that legalization (global_route below). An incremental
# route started after it, as in the script that the slice shares, kept the routes of the
# long-wire buffers that repair put on the north scan ports' nets over the north slices
# once legalization had moved them up to 168 um into the channel, and 40 gcells over the
# north slices overflowed (top-groute-17).
# Hold is repaired here, ahead of detailed routing, since no later repair can add cells:
# the detailed router reroutes the whole top for any change (top-route-14's ECO, and a
# trial on its repaired database that kept the other nets' wires stood at 117,504
# violations after 10% of its first pass). Repair runs on the placement's estimate, whose
# incremental updates are quick. On the global route's wires it had not finished its first
# round after 35 minutes (1,264 endpoints, -101.0 ps), and the tree's placement figures
# read hold 30 to 45 ps better than top-route-14's routed wires, hence the margin.
# That margin was 40 ps; on top-cts-31's database 8,705 register paths stood under it at
# FF with one corner a session, 261 of them under 0 ps, and top-groute-29's repair put in
# 7,601 buffers. With 20 ps, 1,800 stand under it, top-groute-31 put in 1,031, and its
# legalized database read hold -21.4 ps at SS and -22.9 ps at FF against -20.3 and -16.8 ps
# with 40 ps, on the placement estimate (runs/top_route_16.rst).
set hold_margin 20
source [file join [file dirname [info script]] wires.tcl]
source [file join [file dirname [info script]] port_hold.tcl]
rename detailed_placement detailed_placement_default
# The port pads are judged and placed after the rest is legal, and only they move in
# their own legalization: on top-groute-23, judged before legalization, the pads' 40 ps of
# setup was lost when legalization moved them and their neighbours in the spine by up to
# 193.6 um, and 511 port endpoints failed setup.
proc detailed_placement {args} {
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $::hold_margin
    detailed_placement_default -max_displacement {30 110} {*}$args
    set block [ord::get_db_block]
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend placed $inst
        }
    }
    estimate_parasitics -placement
    pad_port_holds $::hold_margin
    foreach inst $placed {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement_default -max_displacement {30 110} {*}$args
    foreach inst $placed {
        $inst setPlacementStatus PLACED
    }
}
# Slew and capacitance are repaired again on the global route's wires after legalization.
# The first repair places its buffers on the straight line between their pins, often over
# a slice, and legalization moved them up to 110 um into the channels and the spine, so
# that the nets between them grew long and went unrepaired: 222 pins over the slew limit
# at SS on top-signoff-6, 168 of their 172 nets over 150 um of routed wire, the worst
# 336 um on M2 and M3 between two such buffers (runs/top_route_13.rst). Each round
# legalizes its own buffers and routes the top again; a second round takes what the
# first one's moves made.
proc slew_rounds {route_args} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= 2} {incr round} {
        estimate_parasitics -global_routing
        set cells [llength [$block getInsts]]
        repair_design -slew_margin $::slew_margin -cap_margin 10
        set added [expr {[llength [$block getInsts]] - $cells}]
        puts "SLEW round $round after legalization: $added buffers"
        if {$added == 0} {
            break
        }
        detailed_placement_default -max_displacement {30 110}
        global_route_default {*}$route_args -congestion_report_file $::build/reports/7_congestion_slew$round.rpt
    }
}
# Each route names its congestion report: left unnamed, the routes after the first wrote
# theirs to a file named by a newline in the working folder (top-groute-29).
# No incremental route: legalization moves repair buffers up to 110 um, so after it the
# top is routed again from the start (about 11 minutes), and the legalized placement is
# kept ahead of that route.
rename global_route global_route_default
proc global_route {args} {
    if {"-start_incremental" in $args} {
        return
    }
    if {"-end_incremental" in $args} {
        set args [lsearch -all -inline -not -exact $args -end_incremental]
        if {![info exists ::slew_repaired]} {
            set ::slew_repaired 1
            write_db $::build/7_groute_legal.odb
            global_route_default {*}$args -verbose -congestion_report_file $::build/reports/7_congestion_legal.rpt
            slew_rounds [concat $args -verbose]
            return
        }
    }
    global_route_default {*}$args
}
source [file join [file dirname [info script]] .. common groute.tcl]
