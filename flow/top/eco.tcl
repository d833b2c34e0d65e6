source [file join [file dirname [info script]] .. common kit.tcl]
set build $::env(BUILD_DIR)
set slice_dir $::env(SLICE_DIR)

read_kit_lefs
read_lef $slice_dir/pucch_slice.lef
read_db $build/7_eco_repair.odb

set route_passes 10
set_routing_layers -signal M2-M7 -clock M2-M7
source [file join [file dirname [info script]] reroute.tcl]
source [file join [file dirname [info script]] .. common eco_route.tcl]
