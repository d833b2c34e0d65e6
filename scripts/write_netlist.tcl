# ODB=database.odb NETLIST=netlist.v openroad -exit -no_init scripts/write_netlist.tcl
source [file join [file dirname [info script]] .. flow common kit.tcl]
read_kit_lefs
if {[info exists ::env(SLICE_LEF)]} {
    read_lef $::env(SLICE_LEF)
}
read_db $::env(ODB)
write_verilog $::env(NETLIST)
