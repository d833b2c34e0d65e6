# detailed route and fill on the layers that global routing set

if {![info exists route_passes]} {
    set route_passes 64
}
detailed_route -output_drc $build/reports/7_route_drc.rpt -droute_end_iter $route_passes -verbose 1
# the routed database is kept before fill, since a slice's detailed route takes an hour
write_db $build/7_route_unfilled.odb

# No antenna check here: the kit's LEFs carry no antenna rules, and on the routed slice
# check_antennas ran single-threaded for over 25 minutes on one net without a result.

# Fill the rows, decaps first. The rows hold all three flavours, and the filler
# placer fills each gap only with cells of its neighbours' implant, so every flavour
# needs its own fillers (DPL-0050 without them).
set fillers {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
check_placement -verbose

write_db $build/7_route.odb
