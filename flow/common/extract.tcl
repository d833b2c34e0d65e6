# Extraction of a routed database into SPEF, kept with the digest of the database and
# read again while that digest holds. OpenRCX rewrites the wires of the database that it
# extracts: on slice pass 7's routed database 5.79 million wire entries became 1.06
# million, and the databases written after it held 19,195 of the router's rule markers in
# one 15 um square where the routed database held 2, so that sign-off read 38,391 routing
# markers on the final slice. The extraction therefore runs in a session of its own,
# which writes no database.
set extract_script [file normalize [info script]]

proc extract_once {odb spef} {
    set digest [lindex [exec sha256sum $odb] 0]
    set digest_file $spef.sha256
    if {[file exists $spef] && [file exists $digest_file]
        && [string trim [read [open $digest_file]]] eq $digest} {
        puts "reading the extraction of $odb from $spef"
        return
    }
    file delete -force $digest_file $spef
    exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef openroad -exit -no_init $::extract_script >@ stdout 2>@ stderr
    if {![file exists $spef]} {
        error "extraction of $odb wrote no $spef"
    }
    set channel [open $digest_file w]
    puts $channel $digest
    close $channel
}

if {[info exists ::env(EXTRACT_ODB)]} {
    source [file join [file dirname $extract_script] kit.tcl]
    read_kit_lefs
    read_db $::env(EXTRACT_ODB)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(EXTRACT_SPEF)
}
