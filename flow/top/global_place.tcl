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

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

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
