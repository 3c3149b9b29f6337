# Partition functional ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FEC_ECO_INPUT).odb $::env(FEC_ECO_INPUT).sdc
set block [ord::get_db_block]
set ::eco_start [clock seconds]
proc ::eco_step {text} {
    puts "ECO: $text ([expr {[clock seconds] - $::eco_start}] s)"
}

# Note the layout before the round
# Every cell is noted with its master and place, ports with their shapes and supplies with their straps.
proc ::layout_state {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set pins {}
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        dict set pins [$bterm getName] $shapes
    }
    set straps {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            set shapes {}
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    set layer [expr {[$sbox isVia] ? "via" : [[$sbox getTechLayer] getName]}]
                    lappend shapes [list $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
            dict set straps [$net getName] [lsort $shapes]
        }
    }
    return [dict create cells $cells pins $pins straps $straps]
}
set before [::layout_state $block]
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
            lappend fillers [$master getName]
        }
    }
}

# Tell which cells never change: macros, registers and the clock tree
set held {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set held [$inst getName] macro
    } elseif {[$master isSequential]} {
        dict set held [$inst getName] register
    } else {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                dict set held [$inst getName] "clock tree"
            }
        }
    }
}
::eco_step "[dict size [dict get $before cells]] cells noted, [dict size $held] of them macros, registers or clock tree"

# Open the incremental global route before the netlist changes
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Make the round's netlist changes
# A functional round reads the plan of new cones, a timing round repairs the logic that the ECO added.
set added {}
set removed {}
set resized_cells {}
set moved_cells {}
set pins_changed {}
if {[info exists ::env(FEC_ECO_PLAN)]} {
    source $::env(FEC_FLOW)/lib/eco_plan.tcl
} else {
    source $::env(FEC_FLOW)/lib/eco_repair.tcl
}
set is_added {}
foreach name $added {
    dict set is_added $name 1
}

# Place each new cell of a plan at the mean of the pins that it reads from and drives
# A cell that reaches only new cells takes the mean of their places, so the new cone settles
# between the registers that it reads and the registers that it feeds.
proc ::box_center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc ::mean {points} {
    set x [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]
    set y [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
if {[info exists ::env(FEC_ECO_PLAN)]} {
    set anchors {}
    set neighbours {}
    foreach name $added {
        set points {}
        set near {}
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$other_name eq $name || ([$iterm isInputSignal] && ![$other isOutputSignal])} {
                    continue
                }
                if {[dict exists $is_added $other_name]} {
                    lappend near $other_name
                } else {
                    lappend points [::box_center $other]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend points [::box_center $bterm]
            }
        }
        dict set anchors $name $points
        dict set neighbours $name $near

        # Put a tap on a frozen net next to that net's driver, so that the frozen net stays short
        # A tap placed among its loads left the port net rst_n long enough to break the antenna rule,
        # and the router's diode repair then crashed on it (release 2.2).
        if {[info exists ::env(FEC_ECO_TAP_PREFIX)] && [string match "$::env(FEC_ECO_TAP_PREFIX)*" $name]} {
            set input [[[$block findInst $name] findITerm A] getNet]
            set driver_points {}
            foreach other [$input getITerms] {
                if {[$other isOutputSignal] && ![dict exists $is_added [[$other getInst] getName]]} {
                    lappend driver_points [::box_center $other]
                }
            }
            foreach bterm [$input getBTerms] {
                lappend driver_points [::box_center $bterm]
            }
            if {[llength $driver_points] > 0} {
                dict set anchors $name $driver_points
                dict set neighbours $name {}
            }
        }
    }
    set targets {}
    set start [::mean [concat {*}[dict values $anchors]]]
    foreach name $added {
        dict set targets $name $start
    }
    for {set round 0} {$round < 30} {incr round} {
        foreach name $added {
            set points [dict get $anchors $name]
            foreach other [dict get $neighbours $name] {
                lappend points [dict get $targets $other]
            }
            if {[llength $points] > 0} {
                dict set targets $name [::mean $points]
            }
        }
    }
    set core [$block getCoreArea]
    foreach name $added {
        set inst [$block findInst $name]
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        lassign [dict get $targets $name] x y
        set x [expr {min(max(int($x - $width / 2), [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max(int($y - $height / 2), [$core yMin]), [$core yMax] - $height)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }

    # Spread the new cells by global placement, with every other cell and the taps fixed
    # The mean of the pins puts many cells on the same crowded spot, and legalizing them one by one then
    # scattered a chain of gates over 100 um and more (release 2.2's first functional round: setup
    # -5.357 ns at sign-off on a chain from u_fano/depth). The placer instead weighs every new net and
    # the free room around the fixed cells. Taps stay at the driver of the frozen net that they tap.
    if {[info exists ::env(FEC_ECO_GLOBAL_DENSITY)] && $::env(FEC_ECO_GLOBAL_DENSITY) ne ""} {
        set statuses {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $is_added $name]
                || ([info exists ::env(FEC_ECO_TAP_PREFIX)] && [string match "$::env(FEC_ECO_TAP_PREFIX)*" $name])} {
                dict set statuses $name [$inst getPlacementStatus]
                $inst setPlacementStatus FIRM
            }
        }
        global_placement -skip_initial_place -density $::env(FEC_ECO_GLOBAL_DENSITY)
        dict for {name status} $statuses {
            [$block findInst $name] setPlacementStatus $status
        }
        foreach name $added {
            dict set targets $name [::box_center [$block findInst $name]]
        }
        ::eco_step "new cells placed globally at a density of $::env(FEC_ECO_GLOBAL_DENSITY)"
    }
    if {[llength $plan_clocks] > 0} {
        source $::env(FEC_FLOW)/lib/eco_clock.tcl
    }
}

# Legalize the new and resized cells with every other cell locked
set statuses {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $is_added $name] && $name ni $resized_cells && $name ni $moved_cells} {
        dict set statuses $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
if {[info exists targets]} {
    set distances {}
    dict for {name target} $targets {
        set center [::box_center [$block findInst $name]]
        lappend distances [expr {hypot([lindex $center 0] - [lindex $target 0], [lindex $center 1] - [lindex $target 1])}]
    }
    ::eco_step "new cells placed, at most [format %.1f [expr {[tcl::mathfunc::max {*}$distances] / [$block getDbUnitsPerMicron]}]] um from their targets"
}

# Drop the wires of every net whose pins changed or moved, then route those nets again
foreach name [concat $added $resized_cells $moved_cells] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set pins_changed [[$iterm getNet] getName] 1
        }
    }
}
set rerouted {}
foreach name [dict keys $pins_changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
::eco_step "[llength $rerouted] nets to route"
global_route -end_incremental

# Note the wires of every other net
# The router also moves neighbours to clear its violations, clock nets too, and the report lists them.
# Holding them as special wires instead left over a thousand spacing violations among the held wires.
proc ::wire_shapes {wire} {
    set shapes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}
set other_wires {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $pins_changed [$net getName]]} {
        dict set other_wires [$net getName] [::wire_shapes [$net getWire]]
    }
}

# Fill the gaps in the numbers of the diodes named ANTENNA_n with placeholders
# The diode repair numbers its new diodes from the count of those names, so a gap makes it reuse a
# name, and it then crashed on the instance that it could not create (release 2.1's partition lacks
# ANTENNA_6 and has ANTENNA_21). The placeholders are removed again before routing.
proc ::fill_diode_names {block} {
    set numbers {}
    foreach inst [$block getInsts] {
        if {[regexp {^ANTENNA_(\d+)$} [$inst getName] - number]} {
            lappend numbers $number
        }
    }
    if {[llength $numbers] == 0} {
        return {}
    }
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set placeholders {}
    for {set number 1} {$number < [tcl::mathfunc::max {*}$numbers]} {incr number} {
        if {$number ni $numbers} {
            odb::dbInst_create $block $master ANTENNA_$number
            lappend placeholders ANTENNA_$number
        }
    }
    if {[llength $placeholders] > 0} {
        puts "ECO: diode names $placeholders held by placeholders during the repair"
    }
    return $placeholders
}

# Route, then repair antennas in at most three rounds
set drc_report $::env(REPORTS_DIR)/$::env(FEC_ECO_NAME)_drc.rpt
set drt_arguments [list -output_drc $drc_report -verbose 1]
close [open $drc_report w]
set round 0
set antenna_arguments [expr {[info exists ::env(FEC_ECO_ANTENNA_ARGS)] ? $::env(FEC_ECO_ANTENNA_ARGS) : ""}]
if {[llength $rerouted] > 0} {
    detailed_route {*}$drt_arguments
    ::eco_step "routed"

    # Keep the routed database, so that a failed antenna round can be studied without routing again
    write_db $::env(RESULTS_DIR)/$::env(FEC_ECO_NAME)_routed.odb
    for {} {$round < 3 && [check_antennas -verbose]} {incr round} {
        set placeholders [::fill_diode_names $block]
        repair_antennas {*}$antenna_arguments
        foreach name $placeholders {
            odb::dbInst_destroy [$block findInst $name]
        }
        detailed_route {*}$drt_arguments
    }
}

# Find the other nets whose wires the router moved
set moved_wires {}
set moved_clocks 0
dict for {name shapes} $other_wires {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [::wire_shapes [$net getWire]] ne $shapes} {
        lappend moved_wires $name
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            incr moved_clocks
        }
    }
}
set handle [open $drc_report]
set violations [regexp -all {violation type} [read $handle]]
close $handle
if {$violations > 0} {
    error "ECO: $violations routing violations left, see $drc_report"
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/$::env(FEC_ECO_NAME)_antennas.log]} {
    error "ECO: antenna violations left after $round repair rounds"
}
::eco_step "antennas repaired in $round rounds, [llength $moved_wires] other nets moved by the router"

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect

# Compare with the layout before the round
# No macro, register, clock tree cell, port or supply strap may change. Every other cell stays as and
# where it was, unless the round removed or resized it, and a resized frozen cell stays in place.
set after [::layout_state $block]
if {![info exists frozen_masters]} {
    set frozen_masters [dict map {name state} [dict get $before cells] {lindex $state 0}]
}
set failures {}
set cells_after [dict get $after cells]
set antenna_added {}
dict for {name state} [dict get $before cells] {
    if {[lindex $state 0] in $fillers} {
        continue
    }
    if {![dict exists $cells_after $name]} {
        if {[dict exists $held $name]} {
            lappend failures "[dict get $held $name] cell $name removed"
        } elseif {$name ni $removed} {
            lappend failures "cell $name removed unplanned"
        }
        continue
    }
    set now [dict get $cells_after $name]
    if {[dict exists $held $name] && $now ne $state} {
        lappend failures "[dict get $held $name] cell $name changed from $state to $now"
    } elseif {(($name ni $resized_cells && $name ni $moved_cells) || [dict exists $frozen_masters $name])
              && [lrange $now 1 end] ne [lrange $state 1 end]} {
        lappend failures "cell $name moved from [lrange $state 1 end] to [lrange $now 1 end]"
    } elseif {$name ni $resized_cells && [lindex $now 0] ne [lindex $state 0]} {
        lappend failures "cell $name resized from [lindex $state 0] to [lindex $now 0]"
    }
}
dict for {name state} $cells_after {
    if {![dict exists [dict get $before cells] $name] && ![dict exists $is_added $name]} {
        if {[[[$block findInst $name] getMaster] getType] eq "CORE_ANTENNACELL"} {
            lappend antenna_added $name
        } elseif {[lindex $state 0] ni $fillers} {
            lappend failures "cell $name added unplanned"
        }
    }
}
foreach kind {pins straps} {
    dict for {name shapes} [dict get $before $kind] {
        if {![dict exists [dict get $after $kind] $name] || [dict get [dict get $after $kind] $name] ne $shapes} {
            lappend failures "[string trimright $kind s] $name changed"
        }
    }
}
# Report the figures and the changed cells
set report_file $::env(REPORTS_DIR)/$::env(FEC_ECO_NAME).rpt
set handle [open $report_file w]
foreach line [list \
    "ECO round from $::env(FEC_ECO_INPUT).odb to $::env(FEC_ECO_OUTPUT).odb" \
    "cells added: [llength $added], and [llength $antenna_added] antenna diodes" \
    "cells removed: [llength $removed]" \
    "cells resized: [llength $resized_cells]" \
    "cells moved: [llength $moved_cells]" \
    "nets rerouted: [llength $rerouted] whose pins changed or moved, and [llength $moved_wires] others that the router moved ($moved_clocks clock nets)" \
    "run time: [expr {[clock seconds] - $::eco_start}] s"] {
    puts "ECO: $line"
    puts $handle $line
}
foreach {title names} [list "Added cells" [concat $added $antenna_added] "Resized cells" $resized_cells "Moved cells" $moved_cells] {
    puts $handle "\n$title:"
    foreach name $names {
        puts $handle "  $name [[[$block findInst $name] getMaster] getName]"
    }
}
puts $handle "\nRemoved cells:"
foreach name $removed {
    puts $handle "  $name [lindex [dict get [dict get $before cells] $name] 0]"
}
puts $handle "\nRerouted nets:"
foreach name [lsort $rerouted] {
    puts $handle "  $name"
}
puts $handle "\nNets moved by the router:"
foreach name [lsort $moved_wires] {
    puts $handle "  $name"
}
puts $handle "\nLayout check: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
foreach failure $failures {
    puts $handle "  $failure"
}
close $handle

# Write the frozen cells that the ECO removed so far as sign-off's [frozen] exceptions
# Sign-off names the hierarchy with dots. Its placement check counts no resize in place, and fails
# on an exception that matches no change, so resized cells are listed as comments only.
set frozen_removed {}
set frozen_resized {}
set diode_masters [lmap master [concat {*}[lmap lib [[ord::get_db] getLibs] {$lib getMasters}]] {
    expr {[$master getType] eq "CORE_ANTENNACELL" ? [$master getName] : [continue]}
}]
dict for {name master} $frozen_masters {
    if {$master in $fillers} {
        continue
    } elseif {![dict exists $cells_after $name]} {
        # Sign-off's frozen placement counts no removed diode: release 2.2's verdict run failed on the
        # exception ANTENNA_6 (the diode of a net that the ECO removed) as matching no change
        if {$master in $diode_masters} {
            continue
        }
        lappend frozen_removed $name
    } elseif {[lindex [dict get $cells_after $name] 0] ne $master} {
        lappend frozen_resized $name
    }
}
set handle [open $::env(REPORTS_DIR)/$::env(FEC_ECO_NAME)_except.toml w]
puts $handle "# Frozen cells that the ECO changed up to $::env(FEC_ECO_NAME), written by functional_eco.tcl"
puts $handle "except = \["
puts $handle "  # Removed with the old fan-in cones"
foreach name [lsort $frozen_removed] {
    puts $handle "  \"[string map {/ . \\ {}} $name]\","
}
if {[llength $frozen_resized] > 0} {
    puts $handle "  # Resized in place: recovery/setup path slowed by the ECO's wire coupling"
}
foreach name [lsort $frozen_resized] {
    puts $handle "  #   [string map {/ . \\ {}} $name] [lindex [dict get $cells_after $name] 0]"
}
set clock_added {}
foreach inst [$block getInsts] {
    if {![dict exists $frozen_masters [$inst getName]] && [string match eco_* [$inst getName]]} {
        set clocked [[$inst getMaster] isSequential]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set clocked 1
            }
        }
        if {$clocked} {
            lappend clock_added [$inst getName]
        }
    }
}
if {[llength $clock_added] > 0} {
    puts $handle "  # Added to the clock tree: new registers and their leaf buffers"
}
foreach name [lsort $clock_added] {
    puts $handle "  \"[string map {/ . \\ {}} $name]\","
}
puts $handle "\]"
close $handle
if {[llength $failures] > 0} {
    foreach failure [lrange $failures 0 19] {
        puts "ECO: FAIL $failure"
    }
    error "ECO: [llength $failures] changes outside the ECO, see $report_file"
}
puts "ECO: macros, registers, clock tree, ports and straps kept, report in $report_file"

write_db $::env(RESULTS_DIR)/$::env(FEC_ECO_OUTPUT).odb
write_sdc $::env(RESULTS_DIR)/$::env(FEC_ECO_OUTPUT).sdc
