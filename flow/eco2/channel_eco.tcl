# ECO 2 on the spare partition

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FEC_ECO_INPUT).odb $::env(FEC_ECO_INPUT).sdc
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::eco_start [clock seconds]
proc ::eco_step {text} {
    puts "ECO 2: $text ([expr {[clock seconds] - $::eco_start}] s)"
}
source $::env(FEC_FLOW)/eco2/channel_common.tcl

# Note the layout before the edit
set cells_before [::cell_state $block]
set pins_before [::pin_state $block]
set wires_before {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set wires_before [$net getName] [::wire_print [$net getWire]]
    }
}
set members_before {}
foreach net [$block getNets] {
    dict set members_before [$net getName] [::net_members $net]
}
::eco_step "[dict size $cells_before] cells and [dict size $wires_before] routed nets noted"

# Check the logic of a new span's first depth
# Each depth bit b enters the four entries as nand(S, a_b) and nand(c, f_b), where c is the floor
# select, S = !c the start - 32 select, a_b the inverted bit b of start - 32 and f_b the inverted floor
# bit. Forcing c low selects start - 32, whose bits 0 to 4 are the start's own, bit 5 the start's
# inverted, and bits 6 to 11 those of the start decremented when start bit 5 is 0.
::expect_net u_window/_04968_ u_window/_10392_ Y sg13g2_nor3* {u_window/fanout1012 A u_window/fanout1013 A} exact
::expect_net u_window/net1011 u_window/fanout1012 X sg13g2_buf* {}
::expect_net u_window/net1012 u_window/fanout1013 X sg13g2_buf* {}
::expect_net u_window/_04969_ u_window/_10393_ Y sg13g2_nand2* {u_window/fanout976 A u_window/fanout977 A} exact
::expect_pin u_window/_10393_ B u_window/net1011
::expect_net net1799 fanout1800 X sg13g2_buf* {u_window/_10252_ B u_window/_10840_ B u_window/_10832_ A2 u_window/_10848_ B}
::expect_pin fanout1800 A {span_start[5]}
::expect_pin u_window/_10848_ A u_window/net975
::expect_master u_window/_10252_ sg13g2_nor2_1
::expect_master u_window/_10840_ sg13g2_nand2_1
::expect_master u_window/_10832_ sg13g2_o21ai_1
::expect_master u_window/_10848_ sg13g2_nand2_1
foreach net {u_window/net1011 u_window/net1012} {
    foreach iterm [[$block findNet $net] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ni {sg13g2_nand3_1 sg13g2_nand2_2}} {
            error "ECO 2: $net reaches [[$iterm getInst] getName], which is not a floor term"
        }
    }
}
::eco_step "span queue logic as expected"

# List the spares and their kinds
set spares [::spare_inventory $block]
::eco_step "[dict size $spares] unused spare cells"

# Open the incremental global route before the netlist changes
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Place the new pin on the next free track after cfg_timeout's last pin
set pin_x [::free_pin_track $block cfg_timeout cfg_*]
set reference [$block findBTerm {cfg_timeout[0]}]
set reference_box [lindex [[lindex [$reference getBPins] 0] getBoxes] 0]
set half_width [expr {([$reference_box xMax] - [$reference_box xMin]) / 2}]
set pin_net [odb::dbNet_create $block cfg_ahead_off]
set pin [odb::dbBTerm_create $pin_net cfg_ahead_off]
$pin setIoType INPUT
$pin setSigType SIGNAL
set pin_shape [odb::dbBPin_create $pin]
odb::dbBox_create $pin_shape [$reference_box getTechLayer] [expr {$pin_x - $half_width}] [$reference_box yMin] \
    [expr {$pin_x + $half_width}] [$reference_box yMax]
$pin_shape setPlacementStatus PLACED

# Check that the pin stays on a track when the chip mirrors the partition
set tracks [[$block findTrackGrid [$reference_box getTechLayer]] getGridX]
set mirrored [expr {[[$block getDieArea] xMax] - $pin_x}]
if {[lsearch -exact -integer $tracks $pin_x] < 0 || [lsearch -exact -integer $tracks $mirrored] < 0} {
    error "ECO 2: cfg_ahead_off at $pin_x is off the tracks in some orientation"
}
::eco_step "cfg_ahead_off placed at x = [format %.2f [expr {double($pin_x) / $micron}]] um"

# Register the pin in the spare flip-flop nearest to it, through the nearest spare buffer
# Sign-off wants a buffer between every input pin and the logic behind it.
# Its clock goes to the nearest leaf of the configuration registers' tree, below the same clock gate,
# with room for one more sink, and its reset to the configuration registers' own reset net with room
# for one more load.
set flop [::take_spare dff [::box_center $pin]]
set references {}
foreach inst [$block getInsts] {
    if {[regexp {^config_(thr_log2|timeout)\\?\[} [$inst getName]]} {
        lappend references $inst
    }
}
set reference_path [::clock_path [[[lindex $references 0] findITerm CLK] getNet]]
set gate [lindex $reference_path 0]
set branch [lindex $reference_path 2]
foreach inst $references {
    if {[lrange [::clock_path [[$inst findITerm CLK] getNet]] 0 2] ne [lrange $reference_path 0 2]} {
        error "ECO 2: the configuration registers sit on more than one clock tree"
    }
}
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [::is_leaf $net] && [::sink_count $net] < 8
            && [lrange [::clock_path $net] 0 2] eq [lrange $reference_path 0 2]} {
        lappend leaves $net
    }
}
set leaf [::nearest_net $block [::box_center $flop] $leaves]
set resets {}
foreach inst $references {
    set net [[$inst findITerm RESET_B] getNet]
    if {[::sink_count $net] < 8 && $net ni $resets} {
        lappend resets $net
    }
}
set reset [::nearest_net $block [::box_center $flop] $resets]
set input_buffer [::take_spare buf [::box_center $pin]]
set input_net [odb::dbNet_create $block ahead_off_input]
::reconnect $input_buffer A $pin_net
::reconnect $input_buffer X $input_net
::reconnect $flop D $input_net
::reconnect $flop CLK $leaf
::reconnect $flop RESET_B $reset
set off [odb::dbNet_create $block config_ahead_off]
::reconnect $flop Q $off

# Check the flip-flop's clock gate and reset by query
if {[lrange [::clock_path [[$flop findITerm CLK] getNet]] 0 2] ne [lrange $reference_path 0 2]} {
    error "ECO 2: [$flop getName] is not on the tree of [$branch getName] behind [$gate getName]"
}
set reset_nets [lmap inst $references {[$inst findITerm RESET_B] getNet}]
if {[[$flop findITerm RESET_B] getNet] ni $reset_nets} {
    error "ECO 2: [$flop getName] does not share a reset net with the configuration registers"
}
foreach net [list [[$flop findITerm SCE] getNet] [[$flop findITerm SCD] getNet]] {
    if {![::is_tie $net]} {
        error "ECO 2: [$flop getName] has its scan pins off their ties"
    }
}
::eco_step "[$flop getName] on [$leaf getName] of [$branch getName] behind [$gate getName], reset [$reset getName]"

# Force the floor select low while the bit is set
# c' = off ? 0 : c, with the multiplexer's A1 left on its tie low.
set floor_mux [::take_spare mux [::mean_center [list [$block findInst u_window/_10392_] \
    [$block findInst u_window/fanout1012] [$block findInst u_window/fanout1013]]]]
set floor_net [odb::dbNet_create $block ahead_off_floor_select]
::expect_tie [$floor_mux findITerm A1] L_LO
::reconnect $floor_mux A0 [$block findNet u_window/_04968_]
::reconnect $floor_mux S $off
::reconnect $floor_mux X $floor_net
::reconnect [$block findInst u_window/fanout1012] A $floor_net
::reconnect [$block findInst u_window/fanout1013] A $floor_net

# Hold start bit 5 high for the decrement of bits 6 to 11 while the bit is set
# start5' = off ? 1 : start5, with the multiplexer's A1 moved to its cluster's tie high.
set borrow_loads [list [$block findInst u_window/_10252_] [$block findInst u_window/_10840_] [$block findInst u_window/_10832_]]
set borrow_mux [::take_spare mux [::mean_center $borrow_loads]]
set borrow_net [odb::dbNet_create $block ahead_off_start5_high]
::reconnect $borrow_mux A0 [$block findNet net1799]
::reconnect $borrow_mux A1 [::cluster_tie $borrow_mux L_HI]
::reconnect $borrow_mux S $off
::reconnect $borrow_mux X $borrow_net
::reconnect [$block findInst u_window/_10252_] B $borrow_net
::reconnect [$block findInst u_window/_10840_] B $borrow_net
::reconnect [$block findInst u_window/_10832_] A2 $borrow_net

# Invert bit 5 of start - 32 while the bit is set
set flip_xor [::take_spare xor [::box_center [$block findInst u_window/_10848_]]]
set flip_net [odb::dbNet_create $block ahead_off_start5_flip]
::reconnect $flip_xor A [$block findNet net1799]
::reconnect $flip_xor B $off
::reconnect $flip_xor X $flip_net
::reconnect [$block findInst u_window/_10848_] B $flip_net
::eco_step "[llength $::used] spares connected"

# Check the share of each kind used within 200 um of the changed logic
set changed [lsort -unique [concat [list $pin] $::reconnected]]
set half_use [::half_use $block $changed 200]

# Drop the wires of every net whose pins changed, then route those nets again
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {$net eq $pin_net || ![dict exists $members_before $name] || [dict get $members_before $name] ne [::net_members $net]} {
        lappend touched $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
::eco_step "[llength $touched] nets to route: [lsort $touched]"
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/6_1_eco2_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set handle [open $drc_report]
set violations [regexp -all {violation type} [read $handle]]
close $handle
if {$violations > 0} {
    error "ECO 2: $violations routing violations left, see $drc_report"
}
set antenna_nets {}
foreach name $touched {
    if {[check_antennas -net $name]} {
        lappend antenna_nets $name
    }
}
if {[llength $antenna_nets] > 0} {
    error "ECO 2: antenna violations on $antenna_nets"
}
::eco_step "routed"

# Put back every clock net that the router moved though none of its pins changed
# The router redoes the pin access of the tree's nets that carry its non-default rule, also far from
# the ECO, and writes their wires again with new pieces near pins or with other taper marks. The input's
# wires of those nets are copied back, and channel_check.tcl then runs the router's checker on the result.
proc ::changed_nets {block wires_before} {
    set changed {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set print [expr {[$net getWire] eq "NULL" ? {} : [::wire_print [$net getWire]]}]
        set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : {}}]
        if {$print ne $before} {
            lappend changed $name
        }
    }
    return $changed
}
set clocks_moved {}
foreach name [::changed_nets $block $wires_before] {
    if {[[$block findNet $name] getSigType] eq "CLOCK" && $name ni $touched} {
        lappend clocks_moved $name
    }
}
set input [odb::dbDatabase_create]
odb::read_db $input $::env(RESULTS_DIR)/$::env(FEC_ECO_INPUT).odb
set input_block [[$input getChip] getBlock]
foreach name $clocks_moved {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append [[$input_block findNet $name] getWire]
}
odb::dbDatabase_destroy $input
::eco_step "[llength $clocks_moved] clock nets put back as they were: $clocks_moved"

# Find the nets whose wires changed
set rerouted [::changed_nets $block $wires_before]
set clocks_rerouted {}
foreach name $rerouted {
    if {[[$block findNet $name] getSigType] eq "CLOCK"} {
        lappend clocks_rerouted $name
    }
}
if {[llength $clocks_rerouted] > 1 || ([llength $clocks_rerouted] == 1 && $clocks_rerouted ne [$leaf getName])} {
    error "ECO 2: clock nets rerouted beyond the flip-flop's leaf: $clocks_rerouted"
}
::eco_step "[llength $rerouted] nets rerouted, of them the clock net $clocks_rerouted"

# Compare the cells and pins with the layout before the edit
set failures [::compare_layout $block $cells_before $pins_before cfg_ahead_off]

# Report the patch
set report_file $::env(REPORTS_DIR)/6_1_eco2.rpt
set handle [open $report_file w]
puts $handle "ECO 2 from $::env(FEC_ECO_INPUT).odb to $::env(FEC_ECO_OUTPUT).odb"
puts $handle "pin cfg_ahead_off: [[[lindex [$pin_shape getBoxes] 0] getTechLayer] getName] x = [format %.2f [expr {double($pin_x) / $micron}]] um"
puts $handle "\nSpares used:"
foreach inst $::used {
    set box [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
    }
    puts $handle [format "  %-16s %-22s %8.2f %8.2f  %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] [join $pins " "]]
}
puts $handle "\nHalf use within 200 um of the changed logic (kind, spares, used, limit):"
foreach row $half_use {
    puts $handle "  [join $row { }]"
}
puts $handle "\nNets whose pins changed: [llength $touched]"
foreach name [lsort $touched] {
    puts $handle "  $name"
}
puts $handle "\nNets rerouted: [llength $rerouted]"
foreach name [lsort $rerouted] {
    puts $handle "  $name[expr {$name in $touched ? "" : " (moved by the router, no pin changed)"}]"
}
puts $handle "\nClock nets whose pin access the router redid, put back as they were: [llength $clocks_moved]"
foreach name [lsort $clocks_moved] {
    puts $handle "  $name"
}
puts $handle "\nLayout check: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
foreach failure $failures {
    puts $handle "  $failure"
}
close $handle
if {[llength $failures] > 0} {
    error "ECO 2: [llength $failures] changes outside metal, see $report_file"
}

# Record the flip-flop that stays off the scan chains and the faults that this leaves untested
# The flip-flop holds its reset value 0 through scan test, so the faults that need the bit at 1, or
# that only its own D would show, are not tested. The scan check reads the first line.
if {[info exists ::env(FEC_ECO_FAULTS)] && $::env(FEC_ECO_FAULTS) ne ""} {
    file mkdir [file dirname $::env(FEC_ECO_FAULTS)]
    set handle [open $::env(FEC_ECO_FAULTS) w]
    set name [$flop getName]
    puts $handle "# Partition flip-flops that ECO 2 leaves off the scan chains, written by flow/eco2/channel_eco.tcl"
    puts $handle "$name config_ahead_off of ECO 2, its scan enable and scan input left on their ties"
    puts $handle "#"
    puts $handle "# Stuck-at faults left untested, with $name at its reset value 0 through scan test:"
    puts $handle "#   $name/D 0 and 1, [$input_buffer getName]/A and X 0 and 1, and the pin cfg_ahead_off 0 and 1:"
    puts $handle "#     the pin reaches only this flip-flop"
    puts $handle "#   $name/CLK, RESET_B, SCD and SCE 0 and 1: the flip-flop's state is never shifted out"
    puts $handle "#   $name/Q 0: Q stays 0"
    foreach inst [list $floor_mux $borrow_mux] {
        puts $handle "#   [$inst getName]/S 0: S stays 0"
        puts $handle "#   [$inst getName]/A1 0 and 1: A1 is selected only while the bit is 1"
    }
    puts $handle "#   [$flip_xor getName]/B 0: B stays 0"
    puts $handle "# Tested through the span queue's registers: $name/Q 1, the multiplexers' S 1, A0 and X, and"
    puts $handle "# [$flip_xor getName]/A, B 1 and X"
    close $handle
    ::eco_step "off-chain record in $::env(FEC_ECO_FAULTS)"
}

# Read the constraints again so that the new pin gets its budget, and write the result
set ::clock_tree_built 1
read_sdc $::env(FEC_SDC)
set_propagated_clock [all_clocks]
write_db $::env(RESULTS_DIR)/$::env(FEC_ECO_OUTPUT).odb
write_sdc $::env(RESULTS_DIR)/$::env(FEC_ECO_OUTPUT).sdc
::eco_step "written, report in $report_file"
