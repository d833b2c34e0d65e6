source [file join [file dirname [info script]] .. common kit.tcl]
set build $::env(BUILD_DIR)
set slice_dir $::env(SLICE_DIR)

read_kit_lefs
read_lef $slice_dir/pucch_slice.lef
read_db $build/7_eco_repair.odb
set_routing_layers -signal M2-M7 -clock M2-M7

# detailed route of the changed nets
# The repair took the wires off the changed nets only, and the others keep theirs. The
# slice's ECO routes from the guides alone to save memory; at the top that worked like a
# whole route (5,656 violations at 40% of the first pass after 21 min, top-route-14),
# and the routed top fits in memory with its wires.
set changed [split [string trim [read [open $build/reports/7_eco_nets.txt]]] "\n"]
if {[llength $changed] > 0} {
    detailed_route -output_drc $build/reports/7_eco_drc.rpt -droute_end_iter 10 -verbose 1
} else {
    puts "ECO no net changed: the routed wires stand, and no detailed route is run"
}

source [file join [file dirname [info script]] .. common fill.tcl]
global_connect

write_db $build/7_eco.odb
