# Setup repair by threshold-voltage swaps alone, on the routed database after its ECO
# route, read by the level's script with its views, the flow SDC and its corners. A
# swapped cell keeps its outline and pins, so every wire stands and the extraction holds.

# the extraction is kept with the digest of its database, and read again while that holds
source [file join [file dirname [info script]] extract.tcl]
extract_once $build/7_eco.odb $build/7_swap_before.spef
foreach corner $corners {
    read_spef -corner $corner $build/7_swap_before.spef
}

proc report_state {label} {
    puts "SWAP $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}
report_state before

set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The kit's wire model, which repair asks for even when it only swaps, and the global
# router's state, without which a swap's callback to the router crashed (signal 11 in
# GlobalRouter::addDirtyNet).
set_kit_parasitics
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_pin_swap \
    -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp

# Hold by slower flavours, where a level sets hold_margin: on each failing hold path the
# cell with the most setup slack goes to RVT, if that slack exceeds the setup margin by
# 15 ps. Buffers for hold would need new wires. The hold paths are read out before any
# setup slack is asked for, since that query rebuilds the paths and the held ones then
# crashed on stale arcs (an assertion in sta::Path::prevArc).
if {[info exists hold_margin]} {
    sta::delays_invalid
    set hold_paths {}
    foreach end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 5000 -endpoint_path_count 1] {
        set outputs {}
        foreach point [lrange [get_property $end points] 1 end-1] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                lappend outputs $pin
            }
        }
        lappend hold_paths $outputs
    }
    set chosen {}
    foreach outputs $hold_paths {
        set best ""
        set best_slack [expr {$setup_margin + 15}]
        foreach pin $outputs {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem]
                || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
                continue
            }
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && $slack > $best_slack} {
                set best_slack $slack
                set best [list [get_full_name $cell] ${stem}R]
            }
        }
        if {$best ne ""} {
            dict set chosen {*}$best
        }
    }
    dict for {name master} $chosen {
        replace_cell $name $master
    }
    puts "SWAP [llength $hold_paths] hold paths under the margin, [dict size $chosen] cells to RVT"
    report_state "after hold"
}

# outline and pin shapes of a master
proc pin_shapes {master_name} {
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
    return [lsort $shapes]
}

# No cell may be added, removed or moved. Repair also counts some cells of another outline
# as threshold-voltage twins (a hold buffer HB4xp67 became BUFx4 in SLVT), and those swaps
# are left out, since their pins would need new wires.
set swaps {}
set left_out 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        error "swap: new cell $name"
    }
    lassign [dict get $cells $name] master x y
    if {[list $x $y] ne [$inst getLocation]} {
        error "swap: $name moved"
    }
    set now [[$inst getMaster] getName]
    if {$master ne $now} {
        if {[pin_shapes $master] ne [pin_shapes $now]} {
            incr left_out
        } else {
            lappend swaps [list $name $now]
        }
    }
}
if {[llength [$block getInsts]] != [dict size $cells]} {
    error "swap: cells were removed"
}
report_state "after repair, before $left_out swaps to other pins are left out"

# The swaps are made again in a session of their own on the routed database. In this one
# the router's callbacks took the wires off every net of a swapped cell (157 nets of the
# slice), and without an open incremental route a swap crashed in them.
set channel [open $build/reports/7_swap_cells.txt w]
foreach swap $swaps {
    puts $channel $swap
}
close $channel
puts "SWAP [llength $swaps] cells to swap in place, $left_out swaps to other pins left out"
exec openroad -exit -no_init -threads 1 [file join [file dirname [info script]] swap_apply.tcl] >@ stdout 2>@ stderr
