source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
set build $::env(BUILD_DIR)
set slice_dir $::env(SLICE_DIR)

suppress_message STA 1212
read_kit_lefs
read_lef $slice_dir/pucch_slice.lef
read_kit_liberty slow
read_liberty $slice_dir/pucch_slice_slow.lib
read_verilog $build/1_synth.v
link_design pucch_top
read_constraints constraints/pucch_top_func.sdc
set block [ord::get_db_block]

# scan flops in place of every flop but the synchronizers'; chains are stitched by placement
set scan_flops [scan_swap $block [$block findNet scan_en] {*_sync.*}]
puts "scan flops [llength $scan_flops]"

# slices by name, u_slice_0 to u_slice_7
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pucch_slice"} {
        regexp {u_slice_(\d+)$} [$inst getName] -> index
        dict set slices $index $inst
    }
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
    error "expected u_slice_0 to u_slice_7, found [dict keys $slices]"
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]

# The south row stands on the spine east of the PLL keep-out, the north row one
# channel above it and flush west. The east block lies east of the north row, and one
# channel east of the south row carries the results to the east edge.
# A channel between the keep-out and slice 0 joins the strip above the keep-out to the
# spine. Without it the strip's only way out is the channel between the rows, and
# global routing overflowed there with the 600 scan nets of the strip's ports.
set keepout 60.0
# 11.9 um, so that place_macro's snap to the grid keeps every channel within 12 um
set channel 11.9
set spine 26.0
set south_y $spine
set south_x [expr {$keepout + $channel}]
set north_y [expr {$spine + $slice_height + $channel}]
set die_width [expr {ceil(($south_x + 4 * $slice_width + 4 * $channel) / 0.054) * 0.054}]
set die_height [expr {ceil(($north_y + $slice_height) / 0.27) * 0.27}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, slices %.3f x %.3f um" $die_width $die_height $slice_width $slice_height]

# slices, unmirrored, so both rows face south
for {set k 0} {$k < 4} {incr k} {
    set x [expr {$south_x + $k * ($slice_width + $channel)}]
    place_macro -macro_name u_slice_$k -location [list $x $south_y] -orientation R0
    set x [expr {$k * ($slice_width + $channel)}]
    place_macro -macro_name u_slice_[expr {$k + 4}] -location [list $x $north_y] -orientation R0
}
dict for {index inst} $slices {
    $inst setPlacementStatus FIRM
}

# No cells in the gaps between the slices of a row. Top placement 16 put 20,789 of its
# 72,891 cells there (7,285 between slices 2 and 3 alone), up to 190 um from the
# spine, and nets between two gaps then crossed a slice horizontally, where only M8, which
# carries the supplies, runs that way: that made most of the global route's overflow. The
# gaps stay open to routing; the channel west of slice 0 and the east block stay open to
# cells.
# Their rows go after the taps (below); the blockages keep global placement out.
set gaps {}
for {set k 0} {$k < 3} {incr k} {
    set x [expr {$south_x + $k * ($slice_width + $channel) + $slice_width}]
    lappend gaps [list [dbu $x] [dbu $south_y] [dbu [expr {$x + $channel}]] \
        [dbu [expr {$south_y + $slice_height}]]]
    set x [expr {$k * ($slice_width + $channel) + $slice_width}]
    lappend gaps [list [dbu $x] [dbu $north_y] [dbu [expr {$x + $channel}]] \
        [dbu [expr {$north_y + $slice_height}]]]
}
foreach gap $gaps {
    odb::dbBlockage_create $block {*}$gap
}

# PLL keep-out: no rows or cells, and no wires on the signal layers
odb::dbBlockage_create $block 0 0 [dbu $keepout] [dbu $keepout]
foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMin] >= [dbu $keepout]} {
        continue
    }
    set site [$row getSite]
    set first [expr {int(ceil([dbu $keepout] / double([$site getWidth])))}]
    set name [$row getName]
    set orient [$row getOrient]
    set count [expr {[$row getSiteCount] - $first}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [expr {$first * [$site getWidth]}] [$bbox yMin] $orient HORIZONTAL \
        $count [$site getWidth]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] 0 0 [dbu $keepout] [dbu $keepout]
}

# signals up to M7; M8 and M9 carry only the supplies
set_routing_layers -signal M2-M7 -clock M2-M7

# pins
# Ports stand only where top area backs the edge. Each ingest port is placed under its
# slice's column, with the descriptors, clocks and resets between the two middle columns.
set bands {}
for {set k 0} {$k < 4} {incr k} {
    lappend bands [expr {$k + 4}] [expr {$k * ($slice_width + $channel)}]
    lappend bands $k [expr {$south_x + $k * ($slice_width + $channel)}]
}
set pitch [expr {($die_width - $keepout) / 8.0}]
set band 30.0
set position 0
foreach {index column} $bands {
    set centre [expr {$keepout + ($position + 0.5) * $pitch}]
    set from [expr {$centre - $band / 2}]
    set to [expr {$centre + $band / 2}]
    if {$from < $column || $to > $column + $slice_width} {
        error "ingest band of slice $index leaves its column"
    }
    set bit [expr {32 * $index}]
    set_io_pin_constraint -region bottom:[format %.3f-%.3f $from $to] -pin_names [get_ports \
        [list re_data\[[join [lmap offset {0 31} {expr {$bit + $offset}}] :]\] re_valid\[$index\] re_ready\[$index\]]]
    dict set centres $position $centre
    incr position
}
set from [expr {[dict get $centres 3] + $band / 2 + 2}]
set to [expr {[dict get $centres 4] - $band / 2 - 2}]
set_io_pin_constraint -region bottom:[format %.3f-%.3f $from $to] \
    -pin_names [get_ports {desc_data* desc_valid desc_ready clk axi_aclk rst_n axi_aresetn}]

set half [expr {$die_height / 2}]
set_io_pin_constraint -region right:[format %.3f-%.3f 1.0 [expr {$half - 1}]] \
    -pin_names [get_ports {res_data* res_valid res_ready}]
set_io_pin_constraint -region right:[format %.3f-%.3f [expr {$north_y + 1}] [expr {$die_height - 1}]] \
    -pin_names [get_ports {s_axi_* pwr_ag_req pwr_ag_good}]

# scan
# Each slice's chains meet the die edge in the slice's own column, the south row's at
# the south edge under its scan pins and the north row's at the north edge on M7, which
# crosses the slice above its obstructions. With every scan port on the west edge, the
# slices' 544 scan nets ran along the channel between the rows and made most of top
# route 13's global-route overflow. The top's own chains keep the west edge.
set scan_x {}
set chains 0
foreach mterm [$slice_master getMTerms] {
    if {![regexp {^scan_(in|out)\[} [$mterm getName]]} {
        continue
    }
    if {[string match scan_in* [$mterm getName]]} {
        incr chains
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend scan_x [um [$box xMin]] [um [$box xMax]]
        }
    }
}
set scan_from [tcl::mathfunc::min {*}$scan_x]
set scan_to [tcl::mathfunc::max {*}$scan_x]
for {set k 0} {$k < 4} {incr k} {
    set x [um [[[dict get $slices $k] getBBox] xMin]]
    set bits [expr {$chains * $k}]:[expr {$chains * ($k + 1) - 1}]
    set_io_pin_constraint -region bottom:[format %.3f-%.3f [expr {$x + $scan_from - 5}] [expr {$x + $scan_to + 5}]] \
        -pin_names [get_ports [list scan_in\[$bits\] scan_out\[$bits\]]]
}

# The north row's ports stand on M7 tracks clear of the slice grid's M7 pairs (pdn.tcl:
# the first strap's centre 2.0 um from the slice's west edge, a pair every 3.6 um, 1.632
# um wide), in the order of the slice's own pins, spread over 60 um more on each side
# than the slice's scan pins. Their nets cross the slice on M7 between the pairs: spread
# over 20 um more, five nets shared each 3.6 um gap and a first global route of the
# rehearsal placement overflowed M6 by 535 over the north slices' top edge, where the
# nets turned aside; spread over 60 um, it had no overflow.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_width [um [$m7 getWidth]]
set tracks [lmap track [[$block findTrackGrid $m7] getGridX] {um $track}]
for {set k 4} {$k < 8} {incr k} {
    set x [um [[[dict get $slices $k] getBBox] xMin]]
    set free {}
    foreach track $tracks {
        set offset [expr {fmod($track - $x - 2.0, 3.6)}]
        if {$track >= $x + $scan_from - 60 && $track <= $x + $scan_to + 60 && $offset > 2.2 && $offset < 3.0} {
            lappend free $track
        }
    }
    set ports {}
    for {set bit 0} {$bit < $chains} {incr bit} {
        foreach kind {in out} {
            set mterm [$slice_master findMTerm scan_${kind}\[$bit\]]
            set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
            lappend ports [list [um [$box xMin]] scan_${kind}\[[expr {$chains * $k + $bit}]\]]
        }
    }
    set step [expr {[llength $free] / [llength $ports]}]
    if {$step < 2} {
        error "slice $k: [llength $free] free M7 tracks for [llength $ports] scan ports"
    }
    set index 0
    foreach port [lsort -real -index 0 $ports] {
        place_pin -pin_name [lindex $port 1] -layer M7 -location [list [lindex $free $index] $die_height] \
            -pin_size [list $m7_width 0.5] -force_to_die_boundary
        incr index $step
    }
}
set own [expr {8 * $chains}]:[expr {[llength [get_ports scan_in*]] - 1}]
set_io_pin_constraint -region left:[format %.3f-%.3f [expr {$keepout + 1}] [expr {$north_y - 1}]] \
    -pin_names [get_ports [list scan_en test_mode scan_in\[$own\] scan_out\[$own\]]]
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
    -exclude top:* -exclude left:0-[expr {$keepout + 1}] -exclude left:[expr {$north_y - 1}]-$die_height \
    -exclude bottom:0-[expr {$keepout + 1}]

# The rails of the rows at the die's south and north edges would lie half outside it,
# where pdngen can't drop their vias, so those two rows go.
foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMin] == 0 || [$bbox yMax] >= [dbu $die_height]} {
        odb::dbRow_destroy $row
    }
}

# taps; rows are cut around the slices
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1 -halo_width_y 1

# The rows in the gaps between a row's slices go, with their taps and end caps, so that
# no cell can be legalized there (check_placement counts a cell under a blockage as out
# of its row).
proc overlaps {box gap} {
    lassign $gap x0 y0 x1 y1
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}
set gap_rows 0
set gap_taps 0
foreach gap $gaps {
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $gap]} {
            odb::dbRow_destroy $row
            incr gap_rows
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [overlaps [$inst getBBox] $gap]} {
            odb::dbInst_destroy $inst
            incr gap_taps
        }
    }
}
puts "gaps between slices: $gap_rows row segments and $gap_taps taps and end caps removed"

write_db $build/2_floorplan.odb
