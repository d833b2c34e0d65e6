# A stage's database written as DEF, global-route guides and a list of kept nets and
# cells (save), or read back from them into a database (restore), so that a stage's
# result can be kept in the repository without any of the kit's files: DEF names the
# kit's cells and layers but holds none of their contents, where a database holds the
# kit's LEF.
#   save:    CKPT_MODE=save CKPT_ODB=<db> CKPT_DIR=<folder> [SLICE_LEF=<lef>]
#   restore: CKPT_MODE=restore CKPT_DIR=<folder> CKPT_ODB=<db> [SLICE_LEF=<lef>]
# The top's database holds the slice's abstract, which SLICE_LEF gives at both ends.
source [file join [file dirname [info script]] .. flow common kit.tcl]
set mode $::env(CKPT_MODE)
set dir $::env(CKPT_DIR)
set odb $::env(CKPT_ODB)

read_kit_lefs
if {[info exists ::env(SLICE_LEF)]} {
    read_lef $::env(SLICE_LEF)
}

proc counts {block} {
    set wires 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            incr wires
        }
    }
    return [format "cells %d nets %d pins %d routed nets %d" [llength [$block getInsts]] \
        [llength [$block getNets]] [llength [$block getBTerms]] $wires]
}

if {$mode eq "save"} {
    file mkdir $dir
    read_db $odb
    set block [ord::get_db_block]
    write_def $dir/design.def
    set kept [open $dir/kept.txt w]
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            puts $kept "net [$net getName]"
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            puts $kept "cell [$inst getName]"
        }
    }
    close $kept
    set guides 0
    foreach net [$block getNets] {
        incr guides [llength [$net getGuides]]
    }
    if {$guides > 0} {
        # read_guides stores each net's guides in the reverse of the file's order, so
        # they are written reversed, and the restored database has the router's order
        write_guides $dir/design.guide.tmp
        set in [open $dir/design.guide.tmp]
        set out [open $dir/design.guide w]
        set shapes {}
        while {[gets $in line] >= 0} {
            if {$line eq ")"} {
                foreach shape [lreverse $shapes] {
                    puts $out $shape
                }
                set shapes {}
                puts $out $line
            } elseif {[llength $line] == 5} {
                lappend shapes $line
            } else {
                puts $out $line
            }
        }
        close $in
        close $out
        file delete $dir/design.guide.tmp
    }
    set summary [open $dir/counts.txt w]
    puts $summary "[counts $block] guides $guides"
    close $summary
    puts "CHECKPOINT saved [counts $block] guides $guides"
} elseif {$mode eq "restore"} {
    read_def $dir/design.def
    set block [ord::get_db_block]
    set kept [open $dir/kept.txt]
    while {[gets $kept line] >= 0} {
        # names keep their backslashes, so the line is split by hand, not as a list
        set space [string first " " $line]
        set kind [string range $line 0 [expr {$space - 1}]]
        set name [string range $line [expr {$space + 1}] end]
        if {$kind eq "net"} {
            set object [$block findNet $name]
        } else {
            set object [$block findInst $name]
        }
        if {$object eq "NULL"} {
            error "checkpoint: kept $kind $name is not in the DEF"
        }
        $object setDoNotTouch 1
    }
    close $kept
    set guides 0
    if {[file exists $dir/design.guide]} {
        read_guides $dir/design.guide
        foreach net [$block getNets] {
            incr guides [llength [$net getGuides]]
        }
    }
    set expected [string trim [read [open $dir/counts.txt]]]
    set found "[counts $block] guides $guides"
    if {$found ne $expected} {
        error "checkpoint: saved $expected, restored $found"
    }
    write_db $odb
    puts "CHECKPOINT restored $found"
} else {
    error "CKPT_MODE is save or restore, not $mode"
}
