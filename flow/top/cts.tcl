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

source [file join [file dirname [info script]] wires.tcl]
set block [ord::get_db_block]

proc centre {object} {
    set box [$object getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# slice clock trunk
# The tree builder hung the slices' clock pins on a branch of their own and then delayed
# it to 950 ps, where the slices' internal latency asks for about 100. The slices
# therefore take a trunk of their own from the clock port, which the builder leaves
# alone, and the registers' tree is later brought to the slices' registers.
# Slices 4 to 7 are clocked through their gates, which stand next to their pins.
set clock_net [$block findNet clk]
set south_sinks {}
set north_sinks {}
for {set k 0} {$k < 8} {incr k} {
    set pin [[$block findInst u_slice_$k] findITerm clk]
    if {[$pin getNet] eq $clock_net} {
        lappend south_sinks u_slice_$k/clk
        continue
    }
    set gate [[[$pin getNet] getFirstOutput] getInst]
    lassign [centre $pin] x y
    $gate setLocation [dbu [expr {$x - 1.0}]] [dbu [expr {$y - 3.0}]]
    lappend north_sinks [$gate getName]/CLK
}
if {[llength $south_sinks] != 4 || [llength $north_sinks] != 4} {
    error "slice clock sinks: south $south_sinks, north $north_sinks"
}

lassign [centre [lindex [[$block findBTerm clk] getBPins] 0]] port_x port_y
set spine_y [expr {[um [[[$block findInst u_slice_0] getBBox] yMin]] / 2}]
set between_y [expr {([um [[[$block findInst u_slice_0] getBBox] yMax]] + [um [[[$block findInst u_slice_4] getBBox] yMin]]) / 2}]
set column_x [expr {([um [[[$block findInst u_slice_1] getBBox] xMax]] + [um [[[$block findInst u_slice_2] getBBox] xMin]]) / 2}]

proc sink_iterm {sink} {
    regexp {^(.*)/([^/]+)$} $sink -> inst pin
    return [[[ord::get_db_block] findInst $inst] findITerm $pin]
}
set south_sinks [lmap sink $south_sinks {sink_iterm $sink}]
set north_sinks [lmap sink $north_sinks {sink_iterm $sink}]

# The builder skips a clock net that already drives a buffer (CTS-0105), so the trunk's
# sinks leave the clock net while it builds the registers' tree, and the trunk follows.
foreach sink [concat $south_sinks $north_sinks] {
    $sink disconnect
}

# Both register trees of BUFx12 trunks and BUFx4 to BUFx8 leaves, wires on M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# The builder's own wire repair left clock wires of 300 um and more to the far clusters,
# 80 ps a stage at FF as at SS, while a pad buffer loses half its delay at FF: padded at
# SS, those branches still came 160 ps after the rest at FF, and the hold repair could
# not pad their inputs without breaking setup at SS. Shorter wires take most of that
# corner difference out of the tree.
repair_clock_nets -max_wire_length 100

# Each register tree is padded to its latest register (balance.tcl). A BUFx2 is counted
# at 30 ps at SS and 15 ps at FF, at least its delay into a tree buffer, so that a pad
# never overshoots.
source [file join [file dirname [info script]] balance.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set pad_step {slow 30e-12 fast 15e-12}
balance_tree core_clk [$block findNet clk] BUFx2_ASAP7_75t_R $pad_step
balance_tree axi_clk [$block findNet axi_aclk] BUFx2_ASAP7_75t_R $pad_step

# The trunk: a root at the port, repeaters along the spine to each pair of south slices,
# and up the channel between slices 1 and 2 and along the channel between the rows to
# each pair of north gates. It is built in the database, since insert_buffer renames
# what it adds and the gates' names need escapes.
proc trunk_buffer {name x y input sinks} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_R] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_y]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    foreach sink $sinks {
        $sink disconnect
        $sink connect $net
    }
    return $net
}
# A BUFx12 takes about 45 ps at SS, and a repeater every 150 to 200 um of M5 gives the
# least delay per length (about 0.5 ps/um).
proc repeaters {input from to name} {
    lassign $from x0 y0
    lassign $to x1 y1
    set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / 180.0)))}]
    set net $input
    for {set k 1} {$k <= $count} {incr k} {
        set x [expr {$x0 + ($x1 - $x0) * $k / double($count)}]
        set y [expr {$y0 + ($y1 - $y0) * $k / double($count)}]
        set net [trunk_buffer ${name}_$k $x $y $net {}]
    }
    return $net
}
set root [trunk_buffer slice_clock_root $port_x [expr {$port_y + 2.0}] $clock_net {}]
set south [trunk_buffer slice_clock_south $port_x $spine_y $root {}]
set north [repeaters $root [list $port_x $spine_y] [list $column_x $spine_y] slice_clock_column]
set north [repeaters $north [list $column_x $spine_y] [list $column_x $between_y] slice_clock_north]
set pairs {}
foreach {name row sinks y} [list south_west $south [lrange $south_sinks 0 1] $spine_y \
                                 south_east $south [lrange $south_sinks 2 3] $spine_y \
                                 north_west $north [lrange $north_sinks 0 1] $between_y \
                                 north_east $north [lrange $north_sinks 2 3] $between_y] {
    set x [mean [lmap sink $sinks {lindex [centre $sink] 0}]]
    set start [expr {[string match south* $name] ? $port_x : $column_x}]
    set net [repeaters $row [list $start $y] [list $x $y] slice_clock_$name]
    # Each sink takes a buffer of its own beside it. The global router keeps to the clock
    # layers only the clock nets that reach no register clock pin, and a slice's clk and a
    # gate's CLK are such pins, so the 100 um from the last repeater to each sink could take
    # any layer (top-groute-15).
    set index 0
    foreach sink $sinks {
        lassign [centre $sink] sink_x sink_y
        trunk_buffer slice_clock_${name}_sink_$index $sink_x [expr {$sink_y - 2.0}] $net [list $sink]
        incr index
    }
    dict set pairs $name [list [$net getFirstOutput] $sinks]
}
set trunk_root [$block findInst slice_clock_root]
estimate_parasitics -placement

# pairs that arrive early take delay buffers in front of their last repeater
proc pin_arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    return [dict get [::clock_arrival::at_vertex $vertex rise 1] core_clk slow]
}
proc slice_pin {sink} {
    set inst [$sink getInst]
    if {[[$inst getMaster] isBlock]} {
        return $sink
    }
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return $iterm
        }
    }
    error "[$inst getName] clocks no slice"
}
sta::worst_slack_cmd max
set latest [tcl::mathfunc::max {*}[lmap {name pair} $pairs {pin_arrival [slice_pin [lindex $pair 1 0]]}]]
dict for {name pair} $pairs {
    lassign $pair driver sinks
    set last [$driver getInst]
    set count 0
    while {$count < 10 && $latest - [pin_arrival [slice_pin [lindex $sinks 0]]] > 25e-12} {
        lassign [centre $last] x y
        trunk_buffer slice_clock_${name}_delay_$count $x $y [[$last findITerm A] getNet] [list [$last findITerm A]]
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        incr count
    }
    puts [format "$name: %.1f ps after %d delay buffers, latest %.1f ps" [expr {[pin_arrival [slice_pin [lindex $sinks 0]]] * 1e12}] $count [expr {$latest * 1e12}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The slices' registers see the pin's arrival and the view's internal latency, the
# longest of which (max_clock_tree_path, rise) stands for the port registers.
set view [open $slice_dir/pucch_slice_slow.lib]
set text [read $view]
close $view
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> internal_ps]} {
    error "no max_clock_tree_path in the slice's slow view"
}
proc slice_register_latency {internal_ps} {
    sta::worst_slack_cmd max
    set arrivals {}
    for {set k 0} {$k < 8} {incr k} {
        set vertex [lindex [[sta::find_pin u_slice_$k/clk] vertices] 0]
        set found [::clock_arrival::at_vertex $vertex rise 1]
        if {![dict exists $found core_clk slow]} {
            error "u_slice_$k/clk has no core_clk arrival at slow: $found"
        }
        set arrival [dict get $found core_clk slow]
        puts [format "u_slice_$k/clk %.1f ps" [expr {$arrival * 1e12}]]
        lappend arrivals [expr {$arrival + $internal_ps * 1e-12}]
    }
    return [mean $arrivals]
}
proc register_latency {clock} {
    return [dict get [lindex [::clock_arrival::measure $clock] 2] slow]
}

# Delay buffers at the clock port bring the earlier of the two, the registers' tree or
# the slices' trunk, to the other.
set count 0
while {$count < 40} {
    set gap [expr {[slice_register_latency $internal_ps] - [register_latency core_clk]}]
    if {abs($gap) < 20e-12} {
        break
    }
    if {$gap > 0} {
        set loads [lmap iterm [$clock_net getITerms] {expr {[$iterm getInst] eq $trunk_root ? [continue] : $iterm}}]
    } else {
        set loads [list [$trunk_root findITerm A]]
    }
    trunk_buffer clock_delay_$count $port_x [expr {$port_y + 4.0}] $clock_net $loads
    estimate_parasitics -placement
    incr count
}
puts [format "core_clk registers %.1f ps, slices' registers %.1f ps, after %d delay buffers" \
    [expr {[register_latency core_clk] * 1e12}] [expr {[slice_register_latency $internal_ps] * 1e12}] $count]
report_clock_latency -include_internal_latency -digits 1

# The AXI tree is far smaller than the core tree. Delay buffers at its root bring its
# registers to the core registers' mean arrival, the source window of axi_aclk included,
# so that the crossings need little hold repair.
set axi_net [$block findNet axi_aclk]
lassign [centre [lindex [[$block findBTerm axi_aclk] getBPins] 0]] axi_x axi_y
set gap [expr {[register_latency core_clk] - [register_latency axi_clk]}]
puts [format "axi_clk registers %.1f ps before core_clk registers" [expr {$gap * 1e12}]]
set count 0
while {$count < 40 && [register_latency core_clk] - [register_latency axi_clk] > 20e-12} {
    trunk_buffer axi_delay_$count $axi_x [expr {$axi_y + 2.0}] $axi_net [$axi_net getITerms]
    estimate_parasitics -placement
    incr count
}
set gap [expr {[register_latency core_clk] - [register_latency axi_clk]}]
puts [format "axi_clk registers %.1f ps before core_clk registers after %d delay buffers" [expr {$gap * 1e12}] $count]
estimate_parasitics -placement

# port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints constraints/pucch_top_flow.sdc

# scan ports' setup left out again, since the SDC was read anew
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

set_propagated_clock [all_clocks]

detailed_placement -max_displacement {30 110}
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_pin_swap

# core reset synchronizer's output stage on an early tap
# Its output is the synchronous reset of 659 registers from x 114 to 882 um, whose paths
# are mostly wire. After the tree and repair of top-cts-23 they read -91.5 ps (332 of the
# failing endpoints started there) with the stage clocked near the registers' mean. In a
# trial on that database, the stage hung on a tree net 111 ps earlier read +24.2 ps on
# those paths, with hold -16.8 ps left for repair. After setup repair, the stage is
# therefore moved to the nearest tree net that arrives early enough to bring its worst
# path to 70 ps of slack (at most 150 ps earlier), and hold repair follows. With 20 ps
# asked, top-cts-26 moved it by 9.1 ps and its paths lost 52 ps in the last
# legalization (-38.0 ps); with 70 ps, top-cts-27 moved it by 60 ps and no core reset
# path failed (-27.3 ps overall). The first
# stage stays on its leaf: the output stage then captures it early, which its one-cell
# path allows at both corners.
proc register_tree_nets {root} {
    set nets {}
    set frontier [list $root]
    while {[llength $frontier] > 0} {
        set frontier [lassign $frontier net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [string match slice_clock_* [$inst getName]] || \
                ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} {
                continue
            }
            lappend frontier $out
            # a net in front of the slices' trunk is no register tap
            if {[lsearch -glob [lmap load [$out getITerms] {[$load getInst] getName}] slice_clock_*] < 0} {
                lappend nets [list $out [$inst findITerm Y]]
            }
        }
    }
    return $nets
}
proc reset_stage_slack {side} {
    set path_end [lindex [find_timing_paths -from [get_pins {u_core_reset_sync.rst_out_n$_DFF_PN0_/QN}] \
        -path_delay $side -group_path_count 1] 0]
    return [expr {[get_property $path_end slack] * 1e-12}]
}
set reset_stage [$block findInst {u_core_reset_sync.rst_out_n$_DFF_PN0_}]
if {$reset_stage eq "NULL"} {
    error "no output stage of u_core_reset_sync"
}
set reset_clock [$reset_stage findITerm CLK]
lassign [centre $reset_clock] reset_x reset_y
estimate_parasitics -placement
sta::worst_slack_cmd max
set before [pin_arrival $reset_clock]
set setup_before [reset_stage_slack max]
set hold_before [reset_stage_slack min]
set shift [expr {min(150e-12, 70e-12 - $setup_before)}]
if {$shift > 0} {
    set target [expr {$before - $shift}]
    set chosen ""
    foreach pair [register_tree_nets $clock_net] {
        lassign $pair net driver
        lassign [centre $driver] x y
        if {abs($x - $reset_x) + abs($y - $reset_y) > 100.0} {
            continue
        }
        set arrival [pin_arrival $driver]
        if {$arrival <= $target && ($chosen eq "" || $arrival > [lindex $chosen 1])} {
            set chosen [list $net $arrival]
        }
    }
    if {$chosen eq ""} {
        error "no register tree net within 100 um of the core reset's output stage arrives by [expr {$target * 1e12}] ps"
    }
    $reset_clock disconnect
    $reset_clock connect [lindex $chosen 0]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    puts [format "core reset output stage: clock %.1f -> %.1f ps on %s, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
        [expr {$before * 1e12}] [expr {[pin_arrival $reset_clock] * 1e12}] [[lindex $chosen 0] getName] \
        [expr {$setup_before * 1e12}] [expr {[reset_stage_slack max] * 1e12}] \
        [expr {$hold_before * 1e12}] [expr {[reset_stage_slack min] * 1e12}]]
} else {
    puts [format "core reset output stage: stays at %.1f ps, setup %.1f ps" [expr {$before * 1e12}] [expr {$setup_before * 1e12}]]
}

repair_timing -hold -hold_margin 12
detailed_placement -max_displacement {30 110}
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
