# Timing ECO round on a routed database

# Choose the round's input, output and constraints
# A first round reads 6_final, and a later round of the same ECO names its own files.
set eco_input [expr {[info exists ::env(FEC_ECO_INPUT)] ? $::env(FEC_ECO_INPUT) : "6_final"}]
set eco_output [expr {[info exists ::env(FEC_ECO_OUTPUT)] ? $::env(FEC_ECO_OUTPUT) : "6_1_eco"}]
set eco_sdc [expr {[info exists ::env(FEC_ECO_SDC)] ? $::env(FEC_ECO_SDC) : "$eco_input.sdc"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $eco_input.odb $eco_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Time with the sign-off parasitics of each corner
# Sign-off names each corner in full (slow_1p08V_125C), the flow by its first word.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [lindex [glob $::env(FEC_SIGNOFF_DIR)/parasitics/${corner}_*.spef] 0]
}
report_worst_slack -max
report_worst_slack -min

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
if {[info exists ::env(FEC_ECO_REPAIR)]} {
    repair_timing_helper {*}$::env(FEC_ECO_REPAIR)
} else {
    repair_timing_helper
}
report_worst_slack -max
report_worst_slack -min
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

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/$eco_output.odb
write_sdc $::env(RESULTS_DIR)/$eco_output.sdc
