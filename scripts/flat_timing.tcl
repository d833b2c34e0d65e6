# Flat setup and hold across the hierarchy: the top's final netlist with every slice
# copy linked from the slice's final netlist, each level on its own extracted parasitics.
# MODE=func|muted|shift CORNER=slow|fast TOP_NETLIST= SLICE_NETLIST= TOP_SPEF= SLICE_SPEF=
# REPORT=file; sta -exit scripts/flat_timing.tcl
source [file join [file dirname [info script]] .. flow common kit.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF} {
    if {![file exists $::env($name)]} {
        puts "FLAT FAIL $mode $corner: $name $::env($name) is missing"
        exit 1
    }
}

read_kit_liberty $corner
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pucch_top

set ::clock_tree_built 1
read_sdc constraints/pucch_top_$mode.sdc
set_propagated_clock [all_clocks]

read_spef $::env(TOP_SPEF)
for {set k 0} {$k < 8} {incr k} {
    read_spef -path u_slice_$k $::env(SLICE_SPEF)
}

# paths that cross a slice's boundary, either way
set boundary [get_pins u_slice_*/*]
set report [open $::env(REPORT) w]
set failing 0
foreach delay {max min} check {setup hold} {
    set ends [find_timing_paths -path_delay $delay -through $boundary -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack]
    set count [llength $ends]
    set negative 0
    set worst ""
    foreach path_end $ends {
        set slack [get_property $path_end slack]
        if {$worst eq ""} {
            set worst $slack
            set from [get_full_name [get_property $path_end startpoint]]
            set to [get_full_name [get_property $path_end endpoint]]
        }
        if {$slack < 0} {
            incr negative
        }
    }
    if {$count == 0} {
        puts "FLAT FAIL $mode $corner $check: no path crosses a slice boundary"
        exit 1
    }
    set line [format "FLAT %s %s %s worst %.1f ps, %d of %d endpoints failing, %s -> %s" \
        $mode $corner $check $worst $negative $count $from $to]
    puts $line
    puts $report $line
    incr failing $negative
}

puts $report ""
report_checks -path_delay max -through $boundary -format full_clock_expanded -digits 1 > $::env(REPORT).setup
report_checks -path_delay min -through $boundary -format full_clock_expanded -digits 1 > $::env(REPORT).hold
close $report
exit [expr {$failing > 0}]
