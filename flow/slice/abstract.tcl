source [file join [file dirname [info script]] .. common kit.tcl]
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set source $::env(ABSTRACT_SOURCE)
set views $::env(VIEW_DIR)
file mkdir $views

suppress_message STA 1212
read_kit_lefs
read_db $build/$source.odb
read_kit_liberty $corner

# write_timing_model would count the ports' driving cell into every arc, and the
# top drives the pins with its own cells, so the SDC is read without it.
rename set_driving_cell {}
proc set_driving_cell {args} {}

# A routed slice is timed on its extracted wires and its built tree, so the view carries
# the tree's latency for the top's clock tree to balance against; a placed one has an
# ideal clock and estimated wires.
# The routed database before its ECO (7_route) keeps the final pins and outline, so its
# views let the top start while the slice's ECO runs; its wires are extracted here, or
# read from the ECO's extraction of the same database (checked by its digest).
if {$source eq "8_final"} {
    set ::clock_tree_built 1
    read_constraints constraints/pucch_slice_func.sdc
    set_propagated_clock [all_clocks]
    read_spef $build/pucch_slice.spef
} elseif {$source eq "7_route"} {
    set digest [lindex [exec sha256sum $build/7_route.odb] 0]
    set digest_file $build/7_eco_before.spef.sha256
    set ::clock_tree_built 1
    read_constraints constraints/pucch_slice_func.sdc
    set_propagated_clock [all_clocks]
    if {[file exists $digest_file] && [string trim [read [open $digest_file]]] eq $digest} {
        read_spef $build/7_eco_before.spef
    } else {
        # The extraction is written out and read back: timed on the session's own
        # extraction, the slow view of slice pass 7 gave the slice 273.3 ps of internal
        # clock latency, against 460.1 ps from the same extraction read as SPEF (and
        # 486 ps mean at sign-off), and the top's tree was balanced to it.
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $views/pucch_slice_$corner.extracted.spef
        read_spef $views/pucch_slice_$corner.extracted.spef
        file delete $views/pucch_slice_$corner.extracted.spef
    }
} else {
    read_constraints constraints/pucch_slice_func.sdc
    set_kit_parasitics
    estimate_parasitics -placement
}
write_timing_model -library_name pucch_slice_$corner $views/pucch_slice_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/pucch_slice.lef
}
