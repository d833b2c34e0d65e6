source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common constrained.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
set build $::env(BUILD_DIR)
set slice_dir $::env(SLICE_DIR)

suppress_message STA 1212
read_kit_lefs
read_lef $slice_dir/pucch_slice.lef
read_db $build/3_pdn.odb
read_kit_liberty slow
read_liberty $slice_dir/pucch_slice_slow.lib
read_constraints constraints/pucch_top_func.sdc
set_kit_parasitics
source [file join [file dirname [info script]] wires.tcl]
signal_wires layers

# every endpoint must be constrained before placement is driven by timing
check_constrained

# Each north-row output must reach its clamp first, so the nets from those pins take no
# buffer. Timing-driven placement buffers nets too, so they are held before it starts.
set block [ord::get_db_block]
set clamped 0
foreach inst [$block getInsts] {
    if {![regexp {^u_slice_[4-7]$} [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set_dont_touch [get_nets [[$iterm getNet] getName]]
            incr clamped
        }
    }
}
puts "north-row output nets kept whole: $clamped"

# The north row's clamps and port registers belong in the channel between the rows: every
# clamp, every register behind a clamp, and every register that drives a north slice
# input, directly or through one inverter. Left free, global placement put the job
# register of slices 4 and 5 in the spine, 300 um from both pins (-170.9 ps placed), and
# held in the channel by a region it diverged (GPL-0307), so they are moved there after it.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
set beside {}
for {set k 4} {$k < 8} {incr k} {
    foreach iterm [[$block findInst u_slice_$k] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set driver [driver_of $net]
            if {$driver eq ""} {
                continue
            }
            set inst [$driver getInst]
            if {[[$inst getMaster] isSequential]} {
                dict set beside [$inst getName] $inst
            } elseif {[regexp {^INV} [[$inst getMaster] getName]]} {
                set upstream [driver_of [[$inst findITerm A] getNet]]
                if {$upstream ne "" && [[[$upstream getInst] getMaster] isSequential]} {
                    dict set beside [$inst getName] $inst
                    dict set beside [[$upstream getInst] getName] [$upstream getInst]
                }
            }
            continue
        }
        foreach load [$net getITerms] {
            set clamp [$load getInst]
            if {$clamp eq [$iterm getInst] || ![string match AND2* [[$clamp getMaster] getName]]} {
                continue
            }
            dict set beside [$clamp getName] $clamp
            foreach next [[[$clamp findITerm Y] getNet] getITerms] {
                if {[$next isInputSignal] && [[[$next getInst] getMaster] isSequential]} {
                    dict set beside [[$next getInst] getName] [$next getInst]
                }
            }
        }
    }
}

# The job word's north branch on a buffer of its own
# Each bit of a south copy of the job word drives a south slice pair's pins in the spine
# and the logic of the two north copies in the channel on one net. That net's Steiner
# tree turns at slice 0's pin, so the repeater that timing-driven placement gave it stood
# in the free area west of slice 0 (69.2, 93.2 um), 230 um off the straight way up, and the
# net read -161.3 ps placed (top-place-28: south_word[0][26] to north_word[1][26], 345 ps
# on that repeater and 282 ps on the next). The loads in the channel therefore take a
# buffer of their own at each net's driver, which leaves placement and repair a net from
# the spine to the channel alone.
set north_branches 0
set split {}
for {set k 0} {$k < 4} {incr k} {
    foreach iterm [[$block findInst u_slice_$k] getITerms] {
        set net [$iterm getNet]
        if {![string match job_data* [[$iterm getMTerm] getName]] || $net eq "NULL" || [dict exists $split [$net getName]]} {
            continue
        }
        dict set split [$net getName] 1
        set driver [driver_of $net]
        if {$driver eq ""} {
            continue
        }
        set loads [lmap load [$net getITerms] {
            expr {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] ? $load : [continue]}
        }]
        if {[llength $loads] == 0} {
            continue
        }
        set name north_job_branch_$north_branches
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
        $buffer setLocation {*}[[$driver getInst] getLocation]
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block $name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        foreach load $loads {
            $load disconnect
            $load connect $branch
        }
        incr north_branches
    }
}
# the new buffers take their supplies as the other cells did at the floorplan
global_connect
puts "job word's north branches on buffers of their own: $north_branches"

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

set south_top [[[$block findInst u_slice_0] getBBox] yMax]
set north_bottom [[[$block findInst u_slice_4] getBBox] yMin]
set moved 0
dict for {name inst} $beside {
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    set inside [expr {min(max($y, $south_top), $north_bottom - $height)}]
    if {$inside != $y} {
        $inst setLocation $x $inside
        incr moved
    }
}
puts "north row's clamps and port registers: [dict size $beside], moved into the channel: $moved"

# result port's handshake at its pins
# Global placement pulled the cone from res_ready to the result flag and to held next to
# the ranker's end of the queue, 190 um south of the pins, so that the input crossed that
# distance twice and led the placed timing (top-place-25, -20.0 ps, and -129.6 ps after
# the tree in top-cts-22). Its cells, the port's buffers among them, go beside the pins.
set ready_pin [[lindex [[$block findBTerm res_ready] getBPins] 0] getBBox]
set cone {}
set frontier [list [[$block findBTerm res_ready] getNet]]
while {[llength $frontier] > 0} {
    set frontier [lassign $frontier net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [dict exists $cone [$inst getName]]} {
            continue
        }
        dict set cone [$inst getName] $inst
        if {[[$inst getMaster] isSequential]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend frontier [$output getNet]
            }
        }
    }
}
set port_x [expr {[$ready_pin xMin] - [dbu 6.0]}]
set port_y [$ready_pin yMin]
dict for {name inst} $cone {
    $inst setLocation [expr {$port_x - [[$inst getMaster] getWidth]}] $port_y
}
puts "result port's handshake cone beside its pins: [dict size $cone] cells"

# The top's own chains follow the slices' on the scan ports. Each chain stays in one
# clock domain, so no chain needs a lockup latch; the chains are shared between the
# domains by their flop counts.
set per_slice [llength [lsearch -all [lmap iterm [[$block findInst u_slice_0] getITerms] {[$iterm getMTerm] getName}] scan_in*]]
set slice_chains [expr {8 * $per_slice}]
set own_chains [expr {[llength [get_ports scan_in*]] - $slice_chains}]
set core_flops {}
set axi_flops {}
foreach flop [scan_flops $block {*_sync.*}] {
    switch [scan_clock_port $flop] {
        clk { lappend core_flops $flop }
        axi_aclk { lappend axi_flops $flop }
        default { error "[$flop getName] has no clock port behind it" }
    }
}
set total [expr {[llength $core_flops] + [llength $axi_flops]}]
# The last six ports take the axi_clk chains, which the port constraints time against
# axi_clk.
set axi_chains 6
set core_chains [expr {$own_chains - $axi_chains}]
set chains [concat [scan_order $core_flops $core_chains] [scan_order $axi_flops $axi_chains]]
scan_stitch $block $chains $slice_chains
scan_write_chains $chains $slice_chains $build/reports/chains.txt
puts "top chains: $core_chains of [llength $core_flops] core_clk flops, $axi_chains of [llength $axi_flops] axi_clk flops"

# a legal start for repair, which also proves the slices and taps legal
# The gaps between a row's slices hold no cells, and a cell that global placement leaves
# in one is up to 96 um from the nearest free row: the default reach (+/- 100 rows) left
# 34 buffers unplaced (DPL-0036). Every legalization of the top reaches 110 um up and down.
detailed_placement -max_displacement {30 110}
check_placement -verbose

write_db $build/4_global_place.odb
