source [file join [file dirname [info script]] .. common kit.tcl]
set build $::env(BUILD_DIR)
set slice_dir $::env(SLICE_DIR)

read_kit_lefs
read_lef $slice_dir/pucch_slice.lef
read_db $build/7_groute.odb

# Top route 12, whose global route had overflow at the west end of the channel between
# the rows, fell from 40,311 violations to 797 in ten passes and to 187 in twenty (3 h
# 07 min, runs/top_route_5.rst). The floorplan since then routes globally without
# overflow (top-groute-20), so the top takes up to sixteen passes; the router stops
# earlier once none is left, and any that are left stand in the run record and in
# sign-off's routing check.
set route_passes 16
# The global route reached up to M8, with no capacity there, and its layers stay in the
# database, where detailed routing reads them: signals stay on M2 to M7.
set_routing_layers -signal M2-M7 -clock M2-M7
source [file join [file dirname [info script]] .. common route.tcl]
