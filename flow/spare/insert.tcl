# Spare cluster insertion

# Load the released layout
# SPARE_FROM names its variant folder beside this one, and SPARE_PLAN the plan that plan.py wrote from it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(SPARE_FROM)/6_final.odb ../$::env(SPARE_FROM)/6_final.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Note every signal net's wiring, to count the nets that the router changes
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
set prints {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set prints [$net getName] [::wire_print $net]
    }
}
puts "Spares: [dict size $prints] signal nets noted"

# Note every cell's master and place
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Read the plan
set cells {}
set nets {}
set removed {}
set stream [open $::env(SPARE_PLAN)]
while {[gets $stream line] >= 0} {
    switch [lindex $line 0] {
        cell {lappend cells [lrange $line 1 end]}
        net {lappend nets [lrange $line 1 end]}
        remove {lappend removed [lindex $line 1]}
    }
}
close $stream
puts "Spares: plan of [llength $cells] cells, [llength $nets] tie nets and [llength $removed] fillers to replace"

# Open the global routing for an incremental change
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Remove the fillers where spares go
foreach name $removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        error "Spares: $name is not a filler of the layout"
    }
    odb::dbInst_destroy $inst
}

# Place the spares and ties
foreach cell $cells {
    lassign $cell name master_name x y orient
    set master [$db findMaster $master_name]
    if {[$block findInst $name] ne "NULL"} {
        error "Spares: $name exists already"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Connect the ties
foreach net_line $nets {
    set pins [lassign $net_line name driver]
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    foreach pin [concat [list $driver] $pins] {
        lassign [split $pin /] inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
            error "Spares: pin $pin is missing or connected"
        }
        $iterm connect $net
    }
}

# Put filler back into the leftover sites and check the rows
# The new fillers take a prefix of their own, so that no name of a removed filler returns.
filler_placement -prefix FILLER_spare_ $::env(FILL_CELLS)
check_placement -verbose
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "Spares: $unconnected supply pins on no net"
}

# Check that no start cell but the removed fillers moved, changed or went
set kept 0
dict for {name entry} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {$name ni $removed} {
            error "Spares: $name is gone"
        }
        continue
    }
    if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $entry} {
        error "Spares: $name moved or changed"
    }
    incr kept
}
set added_fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER_spare_* [$inst getName]]} {
        incr added_fillers
    }
}
puts "Spares: $kept start cells unchanged, [llength $removed] fillers removed, [llength $cells] spares and ties and $added_fillers fillers added"

# Route the tie nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_spare_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_spare_antennas.log

# Count the nets whose wiring changed
set rerouted {}
set clock_rerouted 0
dict for {name print} $prints {
    set net [$block findNet $name]
    if {[::wire_print $net] ne $print} {
        lappend rerouted $name
        if {[$net getSigType] eq "CLOCK"} {
            incr clock_rerouted
        }
    }
}
set unrouted 0
foreach net_line $nets {
    if {[[$block findNet [lindex $net_line 0]] getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} {
    error "Spares: $unrouted tie nets left unrouted"
}
set report [open $::env(REPORTS_DIR)/6_spare_nets.txt w]
puts $report "tie_nets [llength $nets]"
puts $report "rerouted_nets [llength $rerouted]"
puts $report "rerouted_clock_nets $clock_rerouted"
foreach name $rerouted {
    puts $report "rerouted $name"
}
close $report
puts "Spares: [llength $nets] tie nets routed, [llength $rerouted] other nets rerouted ($clock_rerouted clock nets) [lrange $rerouted 0 9]"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
