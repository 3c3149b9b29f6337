# Timing repair of the logic that a functional ECO added

# Time with the sign-off parasitics of each corner
# Sign-off names each corner in full (slow_1p08V_125C), the flow by its first word.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [lindex [glob $::env(FEC_SIGNOFF_DIR)/parasitics/${corner}_*.spef] 0]
}

# Read the constraints once the parasitics are in
# Port budgets count from the register at the mean clock arrival, which the SDC picks as it is read, as
# sign-off does. The round loads an empty SDC first, since the written one names the register that was
# at the mean on the layout before and read 15 ps off sign-off after the functional round.
set ::clock_tree_built 1
read_sdc $::env(FEC_SDC)
set_propagated_clock [all_clocks]
proc ::eco_slacks {} {
    set slacks {}
    foreach corner $::env(CORNERS) {
        lappend slacks $corner [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]
    }
    return $slacks
}
set slacks_before [::eco_slacks]
set paths_report $::env(REPORTS_DIR)/$::env(FEC_ECO_NAME)_paths.rpt
file delete $paths_report
foreach corner $::env(CORNERS) {
    foreach delay {max min} {
        report_checks -path_delay $delay -scene $corner -fields {cap slew} -digits 4 >> $paths_report
    }
}

# Hold every frozen cell, and every net that no added cell drives
# The frozen database is the one that the functional round started from.
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(RESULTS_DIR)/$::env(FEC_ECO_FROZEN).odb
set frozen_block [[$frozen_db getChip] getBlock]
set free_nets {}
set held_cells {}
foreach inst [$block getInsts] {
    if {[$frozen_block findInst [$inst getName]] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_cells [$inst getName]
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set free_nets [[$iterm getNet] getName] 1
        }
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $free_nets [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets [$net getName]
    }
}
odb::dbDatabase_destroy $frozen_db
::eco_step "[expr {[llength [$block getInsts]] - [llength $held_cells]}] cells and [dict size $free_nets] nets free for repair"

# Note each net's pins, then repair
proc ::net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
                list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
        }
    }
    return $pins
}
set pins_before [::net_pins $block]
repair_design_helper
if {[info exists ::env(FEC_ECO_REPAIR)]} {
    repair_timing_helper {*}$::env(FEC_ECO_REPAIR)
} else {
    repair_timing_helper
}
set slacks_after [::eco_slacks]

# Free the held cells and nets again
foreach name $held_cells {
    [$block findInst $name] setDoNotTouch 0
}
foreach name $held_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
    }
}

# Find the added, removed and resized cells, and every net whose pins changed
set cells_now {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set cells_now $name 1
    if {![dict exists [dict get $before cells] $name]} {
        lappend added $name
    } elseif {[lindex [dict get [dict get $before cells] $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized_cells $name
    }
}
foreach name [dict keys [dict get $before cells]] {
    if {![dict exists $cells_now $name] && [lindex [dict get [dict get $before cells] $name] 0] ni $fillers} {
        lappend removed $name
    }
}
dict for {name pins} [::net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set pins_changed $name 1
    }
}
foreach name $resized_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set pins_changed [[$iterm getNet] getName] 1
        }
    }
}

# Record the flow's slack before and after the repair
set handle [open $::env(REPORTS_DIR)/$::env(FEC_ECO_NAME)_timing.rpt w]
puts $handle "Flow slack on $::env(FEC_ECO_INPUT).odb with the parasitics of $::env(FEC_SIGNOFF_DIR) (ns)"
puts $handle [format "%-6s %-22s %9s %9s" corner stage setup hold]
foreach {corner setup hold} $slacks_before {
    puts $handle [format "%-6s %-22s %9.4f %9.4f" $corner "before repair" $setup $hold]
}
foreach {corner setup hold} $slacks_after {
    puts $handle [format "%-6s %-22s %9.4f %9.4f" $corner "after repair, estimated" $setup $hold]
}
close $handle
::eco_step "repair: [llength $added] cells added, [llength $resized_cells] resized, [llength $removed] removed; slack before and after: $slacks_before / $slacks_after"
