source [file join [file dirname [info script]] .. common kit.tcl]
set build $::env(BUILD_DIR)
set slice_dir $::env(SLICE_DIR)

read_kit_lefs
read_lef $slice_dir/pucch_slice.lef
read_db $build/7_groute.odb

# The global route keeps overflow on the nets that cross the slices, which the router
# can take only through the channels (runs/top_route_3.rst). After the first passes
# the violations fall by a few percent a pass, so the top stops at 20 passes and the
# violations left stand in the run record and in sign-off's routing check.
set route_passes 20
# The global route reached up to M8, with no capacity there, and its layers stay in the
# database, where detailed routing reads them: signals stay on M2 to M7.
set_routing_layers -signal M2-M7 -clock M2-M7
source [file join [file dirname [info script]] .. common route.tcl]
