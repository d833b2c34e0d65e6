source [file join [file dirname [info script]] .. common kit.tcl]
set build $::env(BUILD_DIR)
set slice_dir $::env(SLICE_DIR)

read_kit_lefs
read_lef $slice_dir/pucch_slice.lef
read_db $build/7_groute.odb

# The global route keeps overflow at the west end of the channel between the rows
# (runs/top_route_5.rst). Top route 12 fell from 40,311 violations to 797 in ten passes
# and to 187 in twenty (3 h 07 min); the top stops at ten passes, about 1 h 40 min on 15
# threads, and the violations left stand in the run record and in sign-off's routing
# check until an ECO stage on the routed database takes them.
set route_passes 10
# The global route reached up to M8, with no capacity there, and its layers stay in the
# database, where detailed routing reads them: signals stay on M2 to M7.
set_routing_layers -signal M2-M7 -clock M2-M7
source [file join [file dirname [info script]] .. common route.tcl]
