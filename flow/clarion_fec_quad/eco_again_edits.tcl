# Quad chip netlist edits of the second ECO round

# Take release 1.x's edits of the second round
source $::env(FEC_CHIP_BLOCK)/eco_again_edits.tcl

# Give register clock pins with a slow clock a leaf buffer between their driver and them
# Sign-off allows 150 ps of clock slew at the typical corner. Channel 1's input station at the strip's
# east end hangs on a far-leaf net whose buffer the tree's far-leaf step put at the centre of far
# registers spread along the strip, 996 um west of it. After the second round of release run 12 it
# read 155.89 ps, because one buffer for all slow pins of the net, again at their centre, stood 990 um
# from it. Each register clock pin over 0.15 ns at the worst corner of the round's
# sign-off parasitics now goes behind a buffer shared only with slow pins of its net within 150 um of
# it: beside them where the driver is within 200 um, and halfway along otherwise, so that each half of
# the wire has about a quarter of the whole wire's delay. The buffers are kept from timing repair, as
# the trunk leaves are.
proc ::slow_clock_leaves {prefix min_slew} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set groups {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] - driver_x driver_y

        # Gather the slow pins of the net into clusters
        set clusters {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK" || [$inst findITerm Q] eq "NULL"} {
                continue
            }
            set pin [get_pins "[$inst getName]/CLK"]
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew] || $slew <= $min_slew} {
                continue
            }
            lassign [$iterm getAvgXY] - x y
            set joined 0
            for {set index 0} {$index < [llength $clusters]} {incr index} {
                lassign [lindex $clusters $index] first_x first_y pins sum_x sum_y
                if {abs($x - $first_x) + abs($y - $first_y) <= 150 * $micron} {
                    lset clusters $index [list $first_x $first_y [concat $pins [list $pin]] \
                        [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
                    set joined 1
                    break
                }
            }
            if {!$joined} {
                lappend clusters [list $x $y [list $pin] $x $y]
            }
        }

        # Place each cluster's buffer
        foreach cluster $clusters {
            lassign $cluster - - pins sum_x sum_y
            set x [expr {$sum_x / [llength $pins]}]
            set y [expr {$sum_y / [llength $pins]}]
            if {abs($x - $driver_x) + abs($y - $driver_y) > 200 * $micron} {
                set x [expr {($x + $driver_x) / 2}]
                set y [expr {($y + $driver_y) / 2}]
            }
            lappend groups [list [$net getName] $pins $x $y]
        }
    }
    set index 0
    foreach group $groups {
        lassign $group name pins x y
        puts [format "Slow clock leaves: %d register clock pins of %s behind a buffer at %.1f %.1f um" \
            [llength $pins] $name [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
        insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 \
            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
            -buffer_name ${prefix}_buffer_$index -net_name ${prefix}_$index
        incr index
    }
    global_connect
    foreach inst [$block getInsts] {
        if {[string match *${prefix}_buffer_* [$inst getName]]} {
            [[$inst findITerm X] getNet] setSigType CLOCK
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    puts "Slow clock leaves: [llength [concat {*}[lmap group $groups {lindex $group 1}]]] registers behind $index buffers"
}
::slow_clock_leaves slow_clock_leaf 0.15
