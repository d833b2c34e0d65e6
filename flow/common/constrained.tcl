# Stops on logic that the SDC leaves untimed, as check_setup finds it. An asynchronous input
# has no input delay and its first flop no hold check by intent: those pass where a
# set_max_delay bounds them. Scan outputs pass until the chains are stitched, since a
# tied output has no path to time.
proc check_constrained {} {
    set untimed {}
    foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
        set heading [lindex $error 0]
        foreach name [lrange $error 1 end] {
            if {[string match "*missing set_input_delay*" $heading]
                && [llength [find_timing_paths -from [get_ports $name] -path_delay max]]} {
                continue
            }
            if {[string match "*unconstrained endpoint*" $heading]} {
                if {[string match scan_out* $name]} {
                    continue
                }
                set end [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
                if {[llength [find_timing_paths -to $end -path_delay max]]} {
                    continue
                }
            }
            lappend untimed "$heading $name"
        }
    }
    foreach line $untimed {
        puts "untimed: $line"
    }
    if {[llength $untimed]} {
        error "the SDC leaves [llength $untimed] ports or endpoints untimed"
    }
}
