# MESH_ODB=8_final.odb MESH_OUT=remeshed.odb openroad -exit -no_init flow/top/mesh.tcl
# rebuilds the M8 and M9 mesh of a routed top; pdn.tcl sources it after pdngen
# Apply it once, to a database whose M8 straps are still pdngen's full-width ones: their
# nets and positions are read as the part that the stacked vias from M5 hold in place.

set bump_pitch 50.0
set pad_half 8.0
set pll_keepout 60.0

# Bump sites of one array at 50 um from the die's corner, none over the PLL keep-out,
# as {x y row column net} in um. The nets alternate between a rail and VSS, the rail
# being VDD_AG over the north row and VDD elsewhere.
proc bump_sites {block} {
    global bump_pitch pad_half pll_keepout
    set die [$block getDieArea]
    set north [supply_box $block VDD_AG]
    lassign $north north_x0 north_y0 north_x1 north_y1
    set sites {}
    for {set row 0} {$bump_pitch * ($row + 0.5) < [ord::dbu_to_microns [$die yMax]]} {incr row} {
        for {set column 0} {$bump_pitch * ($column + 0.5) < [ord::dbu_to_microns [$die xMax]]} {incr column} {
            set x [expr {$bump_pitch * ($column + 0.5)}]
            set y [expr {$bump_pitch * ($row + 0.5)}]
            if {$x - $pad_half < $pll_keepout && $y - $pad_half < $pll_keepout} {
                continue
            }
            if {($row + $column) % 2} {
                set net_name VSS
            } elseif {$x > $north_x0 && $x < $north_x1 && $y > $north_y0 && $y < $north_y1} {
                set net_name VDD_AG
            } else {
                set net_name VDD
            }
            lappend sites [list $x $y $row $column $net_name]
        }
    }
    return $sites
}

# the bounding box, in um, of the slices whose VDD pin is on a net
proc supply_box {block net_name} {
    set box {}
    foreach inst [slices $block] {
        if {[[[$inst findITerm VDD] getNet] getName] ne $net_name} {
            continue
        }
        set bbox [$inst getBBox]
        set corners [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] {ord::dbu_to_microns $value}]
        if {$box eq ""} {
            set box $corners
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
                [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
        }
    }
    return $box
}

proc slices {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Splits a strap's span into pieces by net. Each cut is {low high}, the gap left
# between two pieces when their nets differ; nets lists the net of each stretch between
# cuts. Stretches of one net merge across their cut.
proc pieces {low high cuts nets} {
    set result {}
    set start $low
    set net_name [lindex $nets 0]
    foreach cut $cuts next [lrange $nets 1 end] {
        if {$next eq $net_name} {
            continue
        }
        lassign $cut gap_low gap_high
        lappend result [list $start $gap_low $net_name]
        set start $gap_high
        set net_name $next
    }
    lappend result [list $start $high $net_name]
    return $result
}

# the space between the two M8 straps nearest to y, where an M9 strap can end
proc track_gap {track_ys half y} {
    set best {}
    foreach lower [lrange $track_ys 0 end-1] upper [lrange $track_ys 1 end] {
        set middle [expr {($lower + $upper) / 2}]
        if {$best eq "" || abs($middle - $y) < abs([lindex $best 2] - $y)} {
            set best [list [expr {$lower + $half}] [expr {$upper - $half}] $middle]
        }
    }
    return [lrange $best 0 1]
}

proc via_bottom {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
        set via [$box getTechVia]
    }
    return [[$via getBottomLayer] getName]
}

proc rebuild_mesh {block {landings {M8 M9}}} {
    global bump_pitch
    set tech [ord::get_db_tech]
    set m7 [$tech findLayer M7]
    set m8 [$tech findLayer M8]
    set m9 [$tech findLayer M9]
    set width [ord::microns_to_dbu 2.0]
    set half [expr {$width / 2}]
    set edge_gap [ord::microns_to_dbu 0.6]
    set stack_clearance [ord::microns_to_dbu 0.1]
    set rails {VDD VDD_AG VSS}

    # present M8 straps, stacked vias and slice straps
    set tracks {}
    set stacks {}
    set slice_straps {}
    set dropped {}
    foreach net_name $rails {
        set net [$block findNet $net_name]
        set landed {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    if {[via_bottom $box] eq "M6" && [$box getDX] < [ord::microns_to_dbu 0.3]} {
                        lappend landed [$box getViaXY]
                    }
                    continue
                }
                set layer [$box getTechLayer]
                if {$layer eq $m8} {
                    lappend tracks [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax] $net_name]
                } elseif {$layer eq $m7 && [$box getDX] > [ord::microns_to_dbu 0.3]} {
                    lappend slice_straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] $net_name]
                }
            }
        }
        # A V7 via over a V6 via tops a stack from an M5 strap and stays where it is.
        set landed_at [dict create]
        foreach point $landed {
            dict set landed_at $point 1
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set bottom [via_bottom $box]
                    if {$bottom eq "M8" || ($bottom eq "M7" && ![dict exists $landed_at [$box getViaXY]])} {
                        lappend dropped $box
                    } elseif {$bottom eq "M7"} {
                        lassign [$box getViaXY] x y
                        dict lappend stacks $y [list [$box xMin] [$box xMax]]
                    }
                } elseif {[$box getTechLayer] in [list $m8 $m9]} {
                    lappend dropped $box
                }
            }
        }
    }
    foreach box $dropped {
        odb::dbSBox_destroy $box
    }
    puts "mesh: [llength $dropped] M8, M9, V7 and V8 shapes taken off, [llength $tracks] M8 straps rebuilt"

    set slice_boxes {}
    foreach inst [slices $block] {
        set bbox [$inst getBBox]
        lappend slice_boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] [[[$inst findITerm VDD] getNet] getName]]
    }
    set sites [bump_sites $block]
    set site_net [dict create]
    foreach site $sites {
        lassign $site x y row column net_name
        dict set site_net $row,$column $net_name
    }
    set pad [ord::microns_to_dbu 7.0]

    # M8: over a slice the power straps take the slice's own supply, and in the rows of
    # bumps each stretch between two bump columns takes the net of its bump
    set m8_pieces {}
    foreach track $tracks {
        lassign $track y x0 x1 net_name
        set cuts {}
        set nets [list $net_name]
        foreach slice [lsort -integer -index 0 $slice_boxes] {
            lassign $slice sx0 sy0 sx1 sy1 supply
            if {$y - $half < $sy0 || $y + $half > $sy1 || $sx1 <= $x0 || $sx0 >= $x1} {
                continue
            }
            set over [expr {$net_name eq "VSS" ? "VSS" : $supply}]
            # Leave every stacked via whole on its strap: the gap at a slice's edge moves
            # into the slice when a via lies under it.
            set low [expr {$sx0 + $edge_gap}]
            set high [expr {$sx1 - $edge_gap}]
            foreach span [expr {[dict exists $stacks $y] ? [dict get $stacks $y] : {}}] {
                lassign $span vx0 vx1
                if {$vx1 > $sx0 - 2 * $edge_gap - $stack_clearance && $vx0 < $low + $edge_gap + $stack_clearance} {
                    set low [expr {max($low, $vx1 + $stack_clearance + 2 * $edge_gap)}]
                }
                if {$vx0 < $sx1 + 2 * $edge_gap + $stack_clearance && $vx1 > $high - $edge_gap - $stack_clearance} {
                    set high [expr {min($high, $vx0 - $stack_clearance - 2 * $edge_gap)}]
                }
            }
            set inner_cuts {}
            set inner_nets [list $over]
            if {"M8" in $landings} {
                foreach site $sites {
                    lassign $site bx by row column bump_net
                    if {abs($y - [ord::microns_to_dbu $by]) > $pad || $bump_net ni [list $supply VSS]} {
                        continue
                    }
                    # the gap between bump columns falls between two M9 straps
                    set gap_low [ord::microns_to_dbu [expr {$bump_pitch * $column + 0.8}]]
                    set gap_high [ord::microns_to_dbu [expr {$bump_pitch * $column + 2.3}]]
                    set before $row,[expr {$column - 1}]
                    if {$gap_low < $low + $width} {
                        lset inner_nets end $bump_net
                    } elseif {$gap_high < $high - $width} {
                        if {[dict exists $site_net $before] && [dict get $site_net $before] in [list $supply VSS]} {
                            lset inner_nets end [dict get $site_net $before]
                        }
                        lappend inner_cuts [list $gap_low $gap_high]
                        lappend inner_nets $bump_net
                    }
                }
            }
            # a slice at the die's edge takes the strap to its end
            if {$sx0 <= $x0} {
                lset nets end [lindex $inner_nets 0]
                set inner_nets [lrange $inner_nets 1 end]
            } else {
                lappend cuts [list [expr {$low - 2 * $edge_gap}] $low]
            }
            lappend cuts {*}$inner_cuts
            lappend nets {*}$inner_nets
            if {$sx1 < $x1} {
                lappend cuts [list $high [expr {$high + 2 * $edge_gap}]]
                lappend nets $net_name
            }
        }
        foreach piece [pieces $x0 $x1 $cuts $nets] {
            lassign $piece low high piece_net
            lappend m8_pieces [list $y $low $high $piece_net]
        }
    }

    # M9: sixteen straps a bump column, the middle five of each column split into one
    # piece a bump; elsewhere the rail and VSS alternate, VDD over the north row's channels
    set die [$block getDieArea]
    lassign [supply_box $block VDD_AG] north_x0 north_y0 north_x1 north_y1
    set north_y0 [ord::microns_to_dbu $north_y0]
    set north_x1 [ord::microns_to_dbu $north_x1]
    set track_ys [lsort -integer -unique [lmap track $tracks {lindex $track 0}]]
    set bottom [expr {[lindex $track_ys 0] - $half}]
    set top [expr {[lindex $track_ys end] + $half}]
    set spine_cut [track_gap $track_ys $half $north_y0]
    set channels {}
    set north_slices [lsort -integer -index 0 [lmap slice $slice_boxes {
        if {[lindex $slice 4] ne "VDD_AG"} continue
        set slice
    }]]
    foreach left [lrange $north_slices 0 end-1] right [lrange $north_slices 1 end] {
        lappend channels [expr {([lindex $left 2] + [lindex $right 0]) / 2}]
    }
    set channel_straps {}
    set columns [expr {int(ceil([ord::dbu_to_microns [$die xMax]] / $bump_pitch))}]
    set straps {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set j -7} {$j <= 8} {incr j} {
            set x [ord::microns_to_dbu [expr {$bump_pitch * ($column + 0.5) + 3.1 * $j}]]
            if {$x - $half < [$die xMin] || $x + $half > [$die xMax]} {
                continue
            }
            lappend straps [list $x $column $j]
        }
    }
    foreach channel $channels {
        set nearest {}
        foreach strap $straps {
            if {$nearest eq "" || abs([lindex $strap 0] - $channel) < abs([lindex $nearest 0] - $channel)} {
                set nearest $strap
            }
        }
        lappend channel_straps [lindex $nearest 0]
    }
    set m9_pieces {}
    foreach strap $straps {
        lassign $strap x column j
        set rail [expr {$x + $half <= $north_x1 ? "VDD_AG" : "VDD"}]
        if {$x in $channel_straps} {
            set south_net VDD
            set north_net VDD
        } elseif {$j % 2} {
            set south_net VSS
            set north_net VSS
        } else {
            set south_net VDD
            set north_net $rail
        }
        set cuts {}
        set nets [list $south_net]
        if {$south_net ne $north_net} {
            lappend cuts $spine_cut
            lappend nets $north_net
        }
        if {"M9" in $landings && abs($j) <= 2} {
            set cuts {}
            set nets {}
            set rows [expr {int(ceil([ord::dbu_to_microns [$die yMax]] / $bump_pitch))}]
            for {set row 0} {$row < $rows} {incr row} {
                if {[dict exists $site_net $row,$column]} {
                    lappend nets [dict get $site_net $row,$column]
                } else {
                    lappend nets [expr {$row * $bump_pitch < [ord::dbu_to_microns $north_y0] ? $south_net : $north_net}]
                }
                if {$row == 0} {
                    continue
                }
                set y [ord::microns_to_dbu [expr {$bump_pitch * $row}]]
                if {abs($y - $north_y0) < [ord::microns_to_dbu [expr {$bump_pitch / 2}]]} {
                    lappend cuts $spine_cut
                } else {
                    lappend cuts [track_gap $track_ys $half $y]
                }
            }
        }
        foreach piece [pieces $bottom $top $cuts $nets] {
            lassign $piece low high piece_net
            lappend m9_pieces [list $x $low $high $piece_net]
        }
    }

    # shapes
    foreach net_name $rails {
        set target($net_name) [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    }
    foreach piece $m8_pieces {
        lassign $piece y low high net_name
        odb::dbSBox_create $target($net_name) $m8 $low [expr {$y - $half}] $high [expr {$y + $half}] STRIPE
    }
    foreach piece $m9_pieces {
        lassign $piece x low high net_name
        odb::dbSBox_create $target($net_name) $m9 [expr {$x - $half}] $low [expr {$x + $half}] $high STRIPE
    }

    # Pins at the die's edge follow the M8 straps that reach it. The pin of each rail is
    # rebuilt whole, with its M1 and M2 shapes as they were.
    set stub [ord::microns_to_dbu 0.04]
    foreach net_name $rails {
        set bterm [lindex [[$block findNet $net_name] getBTerms] 0]
        if {$bterm eq ""} {
            continue
        }
        set kept {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ni [list $m8 $m9]} {
                    lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $bpin
        }
        foreach piece $m8_pieces {
            lassign $piece y low high piece_net
            if {$piece_net ne $net_name} {
                continue
            }
            if {$low == [$die xMin]} {
                lappend kept [list $m8 $low [expr {$y - $half}] [expr {$low + $stub}] [expr {$y + $half}]]
            }
            if {$high == [$die xMax]} {
                lappend kept [list $m8 [expr {$high - $stub}] [expr {$y - $half}] $high [expr {$y + $half}]]
            }
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $kept {
            odb::dbBox_create $bpin {*}$shape
        }
        $bpin setPlacementStatus FIRM
    }

    # vias where a strap crosses a whole strap of its own net
    set v7 [$block findVia via7_8_544_2000_26_7_78_78]
    set v8 [$block findVia via8_9_2000_2000_17_18_114_114]
    set by_track [dict create]
    foreach piece $m8_pieces {
        dict lappend by_track [lindex $piece 0] [lrange $piece 1 3]
    }
    set count [crossing_vias $m9_pieces $track_ys $by_track $half $half $v8 target]
    puts "mesh: [llength $m8_pieces] M8 pieces, [llength $m9_pieces] M9 pieces, $count V8 vias"
    set count [crossing_vias $slice_straps $track_ys $by_track $half [ord::microns_to_dbu 0.272] $v7 target]
    puts "mesh: $count V7 vias onto the slice straps"
}

# vias where a vertical strap crosses a whole M8 piece of its own net, the piece
# reaching past the strap's centre line by at least reach
proc crossing_vias {straps track_ys by_track half reach via target_name} {
    upvar 1 $target_name target
    set count 0
    foreach strap $straps {
        lassign $strap x low high net_name
        foreach y $track_ys {
            if {$y - $half < $low || $y + $half > $high} {
                continue
            }
            foreach span [dict get $by_track $y] {
                lassign $span x0 x1 track_net
                if {$track_net eq $net_name && $x0 <= $x - $reach && $x1 >= $x + $reach} {
                    odb::dbSBox_create $target($net_name) $via $x $y STRIPE
                    incr count
                }
            }
        }
    }
    return $count
}

if {[info exists ::env(MESH_ODB)]} {
    read_db $::env(MESH_ODB)
    rebuild_mesh [ord::get_db_block]
    global_connect
    write_db $::env(MESH_OUT)
}
