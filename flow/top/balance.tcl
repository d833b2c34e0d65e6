# Delay padding of a register clock tree, top down.
#
# The tree builder left the top's registers spread over about 200 ps at SS (core_clk
# 777 to 980 ps, axi_clk 587 to 775 ps in top clock tree run 10), and that spread
# became the hold misses at the AXI ports and on the offset-row copies. Each buffer
# of the tree is given delay in front of its input where every register below it
# arrives early against the latest register of the clock, at SS and at FF alike. A
# node takes as many buffers as the smaller of its two gaps allows, where a gap counts
# the padding already put above it, so a branch that is early as a whole is padded once
# near its root and its leaves only for what is left. Both corners count, because a pad
# buffer loses half its delay at FF while a branch of long clock wires keeps most of its
# own: padded at SS alone, the top's registers still spread over 160 ps at FF. Two
# rounds: the second measures anew and pads what the first left.

# the net that an instance of the tree drives
proc tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc tree_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

# children of a clock net: {buffer output_net} pairs and register clock pins
proc tree_walk {net arrivals} {
    global tree_children tree_latest
    set children {}
    set latest {slow -1.0 fast -1.0}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[tree_buffer $inst]} {
            set out [tree_output $inst]
            if {$out eq ""} {
                continue
            }
            lappend children [list $inst $out]
            set below [tree_walk $out $arrivals]
            foreach corner {slow fast} {
                dict set latest $corner [expr {max([dict get $latest $corner], [dict get $below $corner])}]
            }
            continue
        }
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "" && [dict exists $arrivals $pin]} {
            foreach corner {slow fast} {
                dict set latest $corner [expr {max([dict get $latest $corner], [dict get $arrivals $pin $corner])}]
            }
        }
    }
    set tree_children($net) $children
    set tree_latest($net) $latest
    return $latest
}

# k delay buffers in front of a tree buffer's input, placed on it for legalisation
proc pad_buffer {inst count master prefix} {
    global pad_count
    set block [ord::get_db_block]
    set input ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        }
    }
    set box [$inst getBBox]
    for {set k 0} {$k < $count} {incr k} {
        set name ${prefix}_[incr pad_count]
        set pad [odb::dbInst_create $block $master $name]
        $pad setLocation [$box xMin] [$box yMin]
        $pad setPlacementStatus PLACED
        # a net named as its driver reads as that instance's pin in SPEF (STA-1652)
        set net [odb::dbNet_create $block ${name}_y]
        $net setSigType CLOCK
        [$pad findITerm A] connect [$input getNet]
        [$pad findITerm Y] connect $net
        $input disconnect
        $input connect $net
    }
}

# target, above and step are dicts of corner to time
proc pad_walk {net target above step master prefix} {
    global tree_children tree_latest
    set added 0
    foreach child $tree_children($net) {
        lassign $child inst out
        if {[dict get $tree_latest($out) slow] < 0} {
            continue
        }
        set counts {}
        foreach corner {slow fast} {
            set gap [expr {[dict get $target $corner] - [dict get $tree_latest($out) $corner] - [dict get $above $corner]}]
            lappend counts [expr {int(floor($gap / [dict get $step $corner]))}]
        }
        set count [tcl::mathfunc::min {*}$counts]
        set below $above
        if {$count > 0} {
            pad_buffer $inst $count $master $prefix
            incr added $count
            foreach corner {slow fast} {
                dict set below $corner [expr {[dict get $above $corner] + $count * [dict get $step $corner]}]
            }
        }
        incr added [pad_walk $out $target $below $step $master $prefix]
    }
    return $added
}

# arrivals of a clock's registers, {pin {slow time fast time} ...}
proc register_arrivals {clock} {
    sta::worst_slack_cmd max
    return [lindex [::clock_arrival::measure $clock] 1]
}

proc spread_summary {clock arrivals corner} {
    set values [lsort -real [lmap {pin corners} $arrivals {dict get $corners $corner}]]
    set n [llength $values]
    set pick {}
    foreach q {0 0.05 0.5 0.95 1} {
        lappend pick [format %.1f [expr {[lindex $values [expr {min($n - 1, int($q * $n))}]] * 1e12}]]
    }
    return "$clock at $corner: $n registers, min / 5% / median / 95% / max $pick ps"
}

# root_net: the clock port's net; step: the delay that one pad buffer is counted at,
# for each corner
proc balance_tree {clock root_net master step} {
    global tree_children tree_latest
    set master_obj [[ord::get_db] findMaster $master]
    for {set round 1} {$round <= 2} {incr round} {
        array unset tree_children
        array unset tree_latest
        set arrivals [register_arrivals $clock]
        set target {}
        foreach corner {slow fast} {
            puts "balance round $round, before: [spread_summary $clock $arrivals $corner]"
            dict set target $corner [tcl::mathfunc::max {*}[lmap {pin corners} $arrivals {dict get $corners $corner}]]
        }
        tree_walk $root_net $arrivals
        set added [pad_walk $root_net $target {slow 0.0 fast 0.0} $step $master_obj clock_pad_$clock]
        puts "balance round $round: $added delay buffers ($master, counted at $step)"
        estimate_parasitics -placement
    }
    set arrivals [register_arrivals $clock]
    foreach corner {slow fast} {
        puts "balance, after: [spread_summary $clock $arrivals $corner]"
    }
}
