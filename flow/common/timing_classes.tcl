# Setup paths at the session's corner, the worst path to each endpoint put in one class:
# a port at either end, an SRAM or hardened block at either end, or register to register.
proc path_class {path_end} {
    set ends [list [get_property $path_end startpoint] [get_property $path_end endpoint]]
    foreach pin $ends {
        if {[sta::Pin_is_top_level_port $pin]} {
            return ports
        }
    }
    foreach pin $ends {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[[[ord::get_db] findMaster $master] isBlock]} {
            return $master
        }
    }
    return internal
}

# the unit a path ends in: a port's name, or the first level of the register's name
proc path_unit {path_end} {
    set pin [get_property $path_end endpoint]
    if {[sta::Pin_is_top_level_port $pin]} {
        return [regsub {\[\d+\]$} [get_full_name $pin] {}]
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    return [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top level)"}]
}

# Path ends are read into plain names and numbers at once: a later report_checks
# searches again and frees them.
proc report_timing_classes {file {paths 50000}} {
    set slacks [dict create]
    set units [dict create]
    set worst [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -sort_by_slack] {
        set class [path_class $path_end]
        set slack [get_property $path_end slack]
        dict lappend slacks $class $slack
        if {$slack < 0} {
            dict lappend units [list $class [path_unit $path_end]] $slack
        }
        if {![dict exists $worst $class] || [llength [dict get $worst $class]] < 5} {
            dict lappend worst $class [list $slack [get_full_name [get_property $path_end startpoint]] \
                [get_full_name [get_property $path_end endpoint]]]
        }
    }

    set out [open $file w]
    puts $out [format "%-18s %9s %9s %10s %9s" class endpoints failing tns_ps wns_ps]
    dict for {class values} $slacks {
        set failing 0
        set tns 0.0
        foreach slack $values {
            if {$slack < 0} {
                incr failing
                set tns [expr {$tns + $slack}]
            }
        }
        puts $out [format "%-18s %9d %9d %10.1f %9.1f" $class [llength $values] $failing $tns \
            [tcl::mathfunc::min {*}$values]]
    }
    puts $out ""
    puts $out [format "%-18s %-28s %9s %9s" class "failing endpoints in" count wns_ps]
    foreach key [lsort -command {apply {{a b} {upvar units units
            expr {[tcl::mathfunc::min {*}[dict get $units $a]] < [tcl::mathfunc::min {*}[dict get $units $b]] ? -1 : 1}}}} \
            [dict keys $units]] {
        puts $out [format "%-18s %-28s %9d %9.1f" {*}$key [llength [dict get $units $key]] \
            [tcl::mathfunc::min {*}[dict get $units $key]]]
    }
    puts $out ""
    dict for {class ends} $worst {
        puts $out "worst $class paths"
        foreach end $ends {
            puts $out [format "%9.1f ps  %s -> %s" {*}$end]
        }
        puts $out ""
    }
    close $out

    dict for {class ends} $worst {
        puts "==== worst $class path"
        set end [lindex $ends 0 2]
        set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
        report_checks -path_delay max -to $to -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
}
