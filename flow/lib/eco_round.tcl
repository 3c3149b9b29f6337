# Timing ECO round on a routed database

# Choose the round's input, output and constraints
# A first round reads 6_final, and a later round of the same ECO names its own files.
set eco_input [expr {[info exists ::env(FEC_ECO_INPUT)] ? $::env(FEC_ECO_INPUT) : "6_final"}]
set eco_output [expr {[info exists ::env(FEC_ECO_OUTPUT)] ? $::env(FEC_ECO_OUTPUT) : "6_1_eco"}]
set eco_sdc [expr {[info exists ::env(FEC_ECO_SDC)] ? $::env(FEC_ECO_SDC) : "$eco_input.sdc"}]

# Time as sign-off does when FEC_ECO_SIGNOFF_MODE names the mode
# The round then takes one corner, because with two in one session each generated clock gets the other
# corner's latency up to its divider. Without it the round reads the constraints as the flow does, with
# scan_en free, on every corner of the flow.
set signoff_mode [expr {[info exists ::env(FEC_ECO_SIGNOFF_MODE)] ? $::env(FEC_ECO_SIGNOFF_MODE) : ""}]
source $::env(SCRIPTS_DIR)/load.tcl
if {$signoff_mode ne ""} {
    source $::env(FEC_FLOW)/lib/eco_load.tcl
    ::eco_load $eco_input $eco_sdc
} else {
    load_design $eco_input.odb $eco_sdc
    set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]

# Time with the sign-off parasitics of each corner
# Sign-off names each corner in full (slow_1p08V_125C), the flow by its first word.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [lindex [glob $::env(FEC_SIGNOFF_DIR)/parasitics/${corner}_*.spef] 0]
}
report_worst_slack -max
report_worst_slack -min
proc ::eco_figures {stage} {
    if {$::signoff_mode eq ""} {
        return
    }
    foreach {side word} {max setup min hold} {
        set slack [sta::worst_slack_scene [sta::find_scene $::env(CORNERS)] $side]
        puts [format "ECO timing: %s %s %s %s %+.4f" $stage $::signoff_mode $::env(CORNERS) $word [sta::time_sta_ui $slack]]
    }
}
::eco_figures $eco_input

# Hold the clock tree when FEC_ECO_KEEP_CLOCKS is 1
# No clock net may be buffered and no cell on one resized, so that the round leaves every clock wire as
# it was. The registers are held from the repair on, since the edits buffer some of their outputs,
# which a held driver refuses. Each clock net's wiring is noted here and compared after routing.
set keep_clocks [expr {[info exists ::env(FEC_ECO_KEEP_CLOCKS)] && $::env(FEC_ECO_KEEP_CLOCKS) eq "1"}]
proc ::wire_print {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set print {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend print [$wire getOpcode $index]:[$wire getData $index]
    }
    return $print
}
set clock_prints {}
set clock_sinks {}
if {$keep_clocks} {
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        dict set clock_prints [$net getName] [::wire_print $net]
        set_dont_touch [get_nets [$net getName]]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set_dont_touch [get_cells [$inst getName]]
            } else {
                dict set clock_sinks [$inst getName] 1
            }
        }
    }
    puts "ECO: [dict size $clock_prints] clock nets and their cells held"
}

# Note every cell's master and place, then lock them so that only new and resized cells move
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
if {[info exists ::env(FEC_ECO_EDITS)] && $::env(FEC_ECO_EDITS) ne ""} {
    source $::env(FEC_ECO_EDITS)
}
foreach name [dict keys $clock_sinks] {
    set_dont_touch [get_cells $name]
}
if {[info exists ::env(FEC_ECO_REPAIR)]} {
    repair_timing_helper {*}$::env(FEC_ECO_REPAIR)
} else {
    repair_timing_helper
}
report_worst_slack -max
report_worst_slack -min
::eco_figures repaired
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Drop the wires of every net on a new, resized or moved cell, then route those again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
}
if {$keep_clocks} {
    foreach name [dict keys $touched] {
        if {[dict exists $clock_prints $name]} {
            error "ECO: clock net $name is on a changed cell"
        }
    }
}
dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
}
puts "ECO: [dict size $touched] nets rerouted"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# Repair antennas on the rerouted nets once, then check them
if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}
check_antennas

# Count the clock nets that the router routed again
# The detailed router routes again clock nets that carry the tree's non-default rule, though no pin of
# theirs changed. Marking them special to hold them stops it (DRT-0218, a guide not connected to the
# design), and taking the rule off makes it route all of them, so the count goes to a report that the
# project's checks hold to zero.
if {$keep_clocks} {
    set rerouted {}
    dict for {name print} $clock_prints {
        set net [$block findNet $name]
        if {$net eq "NULL" || [::wire_print $net] ne $print} {
            lappend rerouted $name
        }
    }
    puts "ECO: [llength $rerouted] of [dict size $clock_prints] clock nets rerouted [lrange $rerouted 0 9]"
    set report [open $::env(REPORTS_DIR)/${eco_output}_clocks.txt w]
    puts $report "clock_nets [dict size $clock_prints]"
    puts $report "clock_nets_rerouted [llength $rerouted]"
    foreach name $rerouted {
        puts $report "rerouted $name"
    }
    close $report
}

# Release the held cells, so that later rounds and the database start free
if {$keep_clocks} {
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
        }
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
        }
    }
}

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/$eco_output.odb
write_sdc $::env(RESULTS_DIR)/$eco_output.sdc
