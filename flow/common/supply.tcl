# Stops on a supply pin left without a net, or on a supply net whose grid is open.
proc check_supplies {block nets} {
    set loose {}
    set joined 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                lappend loose [$inst getName]/[[$iterm getMTerm] getName]
            } else {
                incr joined
            }
        }
    }
    puts "supply pins joined $joined, left open [llength $loose]"
    if {[llength $loose]} {
        error "supply pins with no net: [lrange $loose 0 9]"
    }
    foreach net $nets {
        check_power_grid -net $net -error_file [file join $::env(BUILD_DIR) reports grid_$net.rpt]
    }
}
