# Scan insertion by odb. The kit's scan flop SDFH has only QN, so every link of a chain
# inverts; the shift simulation accounts for it.

# DFFHQNxN of any flavour becomes SDFHxN of the same flavour
proc scan_master {master} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
        return ""
    }
    return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
}

# Replaces every flop but those whose names match a pattern of keep (synchronizers) by
# its scan twin, in place, with the scan enable joined. Returns the scan flops.
proc scan_swap {block enable_net keep} {
    set flops {}
    foreach inst [$block getInsts] {
        set twin [scan_master [$inst getMaster]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set skip 0
        foreach pattern $keep {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        if {$skip} {
            continue
        }
        set nets {}
        foreach pin {D CLK QN} {
            lappend nets [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        foreach pin {D CLK QN} net $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $enable_net
        # until the chains are stitched each flop shifts into itself, so that every scan
        # input is timed and none pulls on placement
        set own [[$flop findITerm QN] getNet]
        if {$own eq "NULL"} {
            set own [odb::dbNet_create $block "${name}_scan_q"]
            [$flop findITerm QN] connect $own
        }
        [$flop findITerm SI] connect $own
        if {$status ne "NONE" && $status ne "UNPLACED"} {
            $flop setOrient $orient
            $flop setLocation {*}$location
            $flop setPlacementStatus $status
        }
        lappend flops $flop
    }
    return $flops
}

# the scan flops of a block, found again in a later stage
proc scan_flops {block keep} {
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set skip 0
        foreach pattern $keep {
            if {[string match $pattern [$inst getName]]} {
                set skip 1
            }
        }
        if {!$skip} {
            lappend flops $inst
        }
    }
    return $flops
}

proc inst_x {inst} {
    return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
    return [lindex [$inst getLocation] 1]
}

# Splits placed flops into count chains of nearly equal length by placement: strips
# from west to east, each walked north in its west half and back south in its east
# half, so that both ends of a chain lie near the south edge.
proc scan_order {flops count} {
    set flops [lsort -integer -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $flops]
    set total [llength $flops]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($chain + 1) * $total / $count}]
        set strip [lrange $flops $start [expr {$end - 1}]]
        set half [expr {[llength $strip] / 2}]
        set up [lsort -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} [lrange $strip 0 [expr {$half - 1}]]]
        set down [lsort -command {apply {{a b} {expr {[inst_y $b] - [inst_y $a]}}}} [lrange $strip $half end]]
        lappend chains [concat $up $down]
        set start $end
    }
    return $chains
}

# Joins scan_in[first + k] through chain k to scan_out[first + k]. A scan output port is
# taken off the constant that the RTL ties it to.
proc scan_stitch {block chains first} {
    set index $first
    foreach chain $chains {
        set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set out_term [$block findBTerm "scan_out\[$index\]"]
        set previous $in_net
        foreach flop $chain {
            set si [$flop findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
                [$flop findITerm QN] connect $previous
            }
        }
        set tied [$out_term getNet]
        $out_term disconnect
        $out_term connect $previous
        scan_drop_tie $tied
        puts [format "chain %d: %d flops" $index [llength $chain]]
        incr index
    }
}

# one line a chain, scan_in first: the port index, then the flops in shift order
proc scan_write_chains {chains first file} {
    set out [open $file w]
    set index $first
    foreach chain $chains {
        puts $out [concat $index [lmap flop $chain {$flop getName}]]
        incr index
    }
    close $out
}

# a constant net that nothing reads any more goes, with its tie cell
proc scan_drop_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}

# the clock port behind a flop, through buffers and clock gates
proc scan_clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}
