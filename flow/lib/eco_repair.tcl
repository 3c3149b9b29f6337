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
set frozen_masters {}
foreach inst [$frozen_block getInsts] {
    dict set frozen_masters [$inst getName] [[$inst getMaster] getName]
}
set free_nets {}
set held_cells {}
foreach inst [$block getInsts] {
    # An earlier round's diodes stay free, since the design repair cannot buffer a net with a held load
    if {[dict exists $frozen_masters [$inst getName]]
        || [[$inst getMaster] getType] ni {CORE CORE_ANTENNACELL}} {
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

# Feed a tap buffer from another net: FEC_ECO_TAP_SOURCE lists tap buffers, each with the net it reads
# ECO 3's functional round on release 2.2's partition taps the port net rst_n itself for the reset of
# its 37 new registers, which hang 0.81 ns deep on the gated clock tree at the fast corner, while the
# old registers' reset passes input867, fanout2133 and further buffers of the reset tree. The removal
# check into the new registers came 0.44 ns short at the fast corner (with rst_n at 0 ns), so the
# partition's fast view asked 0.400 ns of hold at rst_n, where ECO 2's asked 0.100 ns, and the chip
# missed its hold goal there. Timed with sign-off's parasitics, the tap read from fanout2133's output
# leaves the new registers 0.025 ns above the old registers' worst removal slack at the fast corner
# and 0.10 ns above it at the slow one, so rst_n's hold is set by the old registers again. The tap then
# moves next to its new driver below, and both nets are routed again.
if {[info exists ::env(FEC_ECO_TAP_SOURCE)] && $::env(FEC_ECO_TAP_SOURCE) ne ""} {
    foreach {tap_name net_name} $::env(FEC_ECO_TAP_SOURCE) {
        set tap [$block findInst $tap_name]
        set source [$block findNet $net_name]
        if {$tap eq "NULL" || $source eq "NULL"} {
            error "ECO: FEC_ECO_TAP_SOURCE names $tap_name and $net_name, and the layout lacks one of them"
        }
        set iterm [$tap findITerm A]
        set old [$iterm getNet]
        set held_before [list [$old isDoNotTouch] [$source isDoNotTouch]]
        $old setDoNotTouch 0
        $source setDoNotTouch 0
        $iterm disconnect
        $iterm connect $source
        $old setDoNotTouch [lindex $held_before 0]
        $source setDoNotTouch [lindex $held_before 1]
        ::eco_step "$tap_name reads $net_name instead of [$old getName]"
    }
}

# Move each tap buffer of an earlier functional round next to the frozen driver that it taps
# The functional round places a tap at the mean of its driver and its new loads, so a tap of many loads
# lands far from the driver, and the frozen net gets a long wire: on release 1.2's partition the tap of
# u_window/last_depth[0] put 61 fF more on the register's output and slowed a frozen path to
# u_fano/sym_back2[1] by 0.69 ns. The tap moves to the driver's place, and legalization puts it on the
# nearest free site. Its nets are routed again.
if {[info exists ::env(FEC_ECO_TAP_PREFIX)]} {
    foreach inst [$block getInsts] {
        if {![string match $::env(FEC_ECO_TAP_PREFIX)* [$inst getName]]} {
            continue
        }
        set driver {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isOutputSignal]} {
                        set box [$other getBBox]
                        set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                    }
                }
            }
        }
        if {$driver eq {}} {
            continue
        }
        set core [$block getCoreArea]
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        lassign $driver x y
        $inst setLocation [expr {min(max(int($x - $width / 2), [$core xMin]), [$core xMax] - $width)}] \
            [expr {min(max(int($y - $height / 2), [$core yMin]), [$core yMax] - $height)}]
        $inst setPlacementStatus PLACED
        lappend moved_cells [$inst getName]
    }
    ::eco_step "[llength $moved_cells] tap buffers moved next to their drivers"
}
# Give a frozen driver over the fanout limit a tap for its loads with the most setup slack
# The plan taps a frozen net only where its new loads would pass the limit, counting the old cones'
# loads that the ECO removes, and the router's diodes count as loads too: release 1.2's first round
# left seven frozen drivers at nine or ten loads. Sign-off counts every input pin, diodes included, so
# the diodes stay and enough of the other loads move behind a buffer next to the driver.
set fanout_taps 0
set tap_prefix [expr {[info exists ::env(FEC_ECO_TAP_PREFIX)] ? $::env(FEC_ECO_TAP_PREFIX) : "eco_tap_"}]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set excess [expr {[llength $loads] - 8}]
    if {$excess <= 0 || ($driver ne "" && ![dict exists $frozen_masters [[$driver getInst] getName]])} {
        continue
    }
    set movable {}
    foreach iterm $loads {
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
            continue
        }
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[catch {get_property [get_pins $pin_name] slack_max} slack]} {
            set slack -1e9
        } elseif {![string is double -strict $slack]} {
            set slack 1e9
        }
        lappend movable [list $iterm $slack]
    }
    set movable [lsort -real -decreasing -index 1 $movable]
    set name "${tap_prefix}fanout_$fanout_taps"
    set tapped [odb::dbNet_create $block "${tap_prefix}net_fanout_$fanout_taps"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    $net setDoNotTouch 0
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $tapped
    foreach entry [lrange $movable 0 $excess] {
        set iterm [lindex $entry 0]
        set inst [$iterm getInst]
        set was [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $tapped
        $inst setDoNotTouch $was
    }
    $net setDoNotTouch 1
    set anchor [expr {$driver ne "" ? [$driver getBBox] : [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]}]
    set core [$block getCoreArea]
    set x [expr {min(max(([$anchor xMin] + [$anchor xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$anchor yMin] + [$anchor yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "ECO: $name takes [expr {$excess + 1}] of the [llength $loads] loads of [$net getName]"
    incr fanout_taps
}
::eco_step "$fanout_taps frozen drivers over the fanout limit tapped"

# The design repair buffers the free nets that are longer than FEC_ECO_MAX_WIRE_LENGTH, if given
# A new cone can span the partition: on release 2.2's partition the path from u_window's bit_back to
# u_fano/history[0] crosses about 1,000 um, and one new a21oi_2 drove 530 um of it (126 fF, 1 ns of
# slew at sign-off). The timing repair would buffer it, but a buffering repair on that partition stops
# on the global route of a frozen net (RSZ-0074: "found route to 1 pins, expected 4", u_window/net1916,
# also with the net held), so the round buffers long wires here, where frozen nets are still held, and
# its timing repair only resizes.
if {[info exists ::env(FEC_ECO_MAX_WIRE_LENGTH)] && $::env(FEC_ECO_MAX_WIRE_LENGTH) ne ""} {
    set design_arguments [list -verbose -max_wire_length $::env(FEC_ECO_MAX_WIRE_LENGTH)]
    foreach {variable flag} {CAP_MARGIN -cap_margin SLEW_MARGIN -slew_margin} {
        if {[info exists ::env($variable)] && $::env($variable) ne ""} {
            lappend design_arguments $flag $::env($variable)
        }
    }
    if {[info exists ::env(MATCH_CELL_FOOTPRINT)] && $::env(MATCH_CELL_FOOTPRINT) eq "1"} {
        lappend design_arguments -match_cell_footprint
    }
    repair_design {*}$design_arguments
} else {
    repair_design_helper
}
# A repair that only resizes connects no new pin, but when it takes back a size that did not gain, it
# connects the cell's pins again, and a held net refuses that (ODB-0373 on ECO 3's partition of release
# 2.2). Such a repair runs with the nets free, since the cells stay held and no buffer can be added.
# FEC_ECO_FREE_NETS=1 frees them for a repair that buffers too: frozen cells stay held, so it adds
# buffers on frozen nets at most, which the frozen table allows.
if {([info exists ::env(FEC_ECO_REPAIR)] && [lrange $::env(FEC_ECO_REPAIR) end-1 end] eq "-sequence sizeup")
    || ([info exists ::env(FEC_ECO_FREE_NETS)] && $::env(FEC_ECO_FREE_NETS) eq "1")} {
    foreach name $held_nets {
        [$block findNet $name] setDoNotTouch 0
    }
    ::eco_step "[llength $held_nets] held nets freed for the repair"
}
if {[info exists ::env(FEC_ECO_REPAIR)]} {
    repair_timing_helper {*}$::env(FEC_ECO_REPAIR)
} else {
    repair_timing_helper
}

# Resize frozen drivers on the setup paths that the ECO's wires slowed
# The new wires couple into frozen nets that the repair above may not touch, such as the weak buffers
# of the reset tree. While a path is below the target, the frozen buffer or gate on it whose next
# sizes gain most is resized. Only sizes that fit the cell's own site and the free sites to its right
# are tried, so that no cell moves, and none that lowers the worst hold slack.
proc ::worst_slack {delay} {
    return [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {sta::worst_slack -$delay -scene $corner}]]
}
proc ::endpoint_slack {pin} {
    return [sta::time_sta_ui [[lindex [find_timing_paths -to $pin -path_delay max -sort_by_slack] 0] slack]]
}
proc ::room_right {block inst} {
    set box [$inst getBBox]
    set room [expr {[[$block getCoreArea] xMax] - [$box xMax]}]
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax]
            && [$other_box yMax] > [$box yMin]} {
            set room [expr {min($room, [$other_box xMin] - [$box xMax])}]
        }
    }
    return $room
}
set families {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(.*)_[0-9]+$} [$master getName] -> family]} {
            dict lappend families $family [$master getName]
        }
    }
}
set setup_target $::env(FEC_ECO_SETUP_SLACK)
set hold_floor [::worst_slack min]
while {[::worst_slack max] < $setup_target} {
    # Take the names first, since the next search frees the path
    set path_end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
    set endpoint [get_full_name [$path_end pin]]
    set drivers {}
    foreach pin [[$path_end path] pins] {
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
            lappend drivers [get_full_name [$pin instance]]
        }
    }
    set best {}
    set best_slack [::endpoint_slack $endpoint]
    foreach name $drivers {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![dict exists $frozen_masters $name] || [dict exists $held $name]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_([0-9]+)$} $master -> family drive]} {
            continue
        }
        set room [::room_right $block $inst]
        foreach size [dict get $families $family] {
            if {[regsub {.*_} $size {}] <= $drive
                || [[[ord::get_db] findMaster $size] getWidth] - [[$inst getMaster] getWidth] > $room} {
                continue
            }
            $inst setDoNotTouch 0
            replace_cell $name $size
            set slack [::endpoint_slack $endpoint]
            if {$slack > $best_slack + 0.001 && [::worst_slack min] >= $hold_floor} {
                set best [list $name $size]
                set best_slack $slack
            }
            replace_cell $name $master
            $inst setDoNotTouch 1
        }
    }
    if {$best eq {}} {
        ::eco_step "no frozen driver on the path to $endpoint gains by resizing"
        break
    }
    lassign $best name size
    [$block findInst $name] setDoNotTouch 0
    replace_cell $name $size
    [$block findInst $name] setDoNotTouch 1
    ::eco_step "$name resized to $size, path to $endpoint now [format %.4f $best_slack] ns"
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
