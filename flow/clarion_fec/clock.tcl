# Chip clock tree follow-up

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_16]

# Drop clock buffers left without loads, walking up the tree
proc ::drop_unloaded {net} {
    while {$net ne "NULL"} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "" || [llength [$net getBTerms]] > 0} {
            return
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# Add one clock buffer at a place, between two nets
proc ::add_clock_buffer {name x y input output} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_16] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
}

# Feed the partitions' clock pins from the root of the core tree
# The level's own script places the feed, since it follows the partitions' floorplan.
source $::env(FEC_BLOCK)/channel_feed.tcl

# Feed the chain inputs' clock branch from the root of the core tree
# The branch's delay cells follow once the tree is timed below.
set root_buffer [$block findInst clkbuf_0_core_clk_core]
lassign [$root_buffer getLocation] root_x root_y
set moved 0
foreach inst [$block getInsts] {
    if {[regexp {^scan_(retime|lockup)_\d+_input(_tie\w*)?$} [$inst getName]]} {
        $inst setLocation $root_x $root_y
        $inst setPlacementStatus PLACED
        incr moved
    }
}
set input_clock [$block findNet scan_input_clk]
set input_pins [llength [$input_clock getITerms]]
if {$input_pins != 6} {
    error "Scan inputs: $input_pins clock pins on scan_input_clk, 6 expected"
}
set input_head [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] scan_input_clk_buffer_0]
$input_head setLocation $root_x $root_y
$input_head setPlacementStatus PLACED
[$input_head findITerm A] connect $root
[$input_head findITerm X] connect $input_clock
puts "Scan inputs: $moved cells at the root buffer, scan_input_clk fed from [$root getName]"

# Clock the output divider from a tap of the register tree
# From the root, the divider led the core registers that take its tick by about 2 ns, and hold
# repair put 14 delay cells on the tick path, which then missed setup by 1.2 ns. The tap is the net
# above the leaf buffer of the tick's registers (next_data), so the tick meets them without skew and
# the port registers on out_phase start after the core registers that feed them by the divider's own
# delay only, which hold repair covers on the short port paths.
set tap ""
foreach inst [$block getInsts] {
    if {[string match u_output/next_data* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set tap [[[$iterm getInst] findITerm A] getNet]
            }
        }
        break
    }
}
if {$tap eq "" || $tap eq "NULL"} {
    error "Divider: no register-tree tap above u_output/next_data"
}
set divider_net [odb::dbNet_create $block divider_clk]
$divider_net setSigType CLOCK
set divider_x 0
set divider_y 0
set divider_count 0
foreach inst [$block getInsts] {
    if {[string match u_output/divider_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        set clk [$inst findITerm CLK]
        set old [$clk getNet]
        $clk disconnect
        $clk connect $divider_net
        lassign [$inst getLocation] x y
        set divider_x [expr {$divider_x + $x}]
        set divider_y [expr {$divider_y + $y}]
        incr divider_count
        ::drop_unloaded $old
    }
}
puts "Divider: $divider_count registers on tap [$tap getName]"
::add_clock_buffer divider_clk_buffer [expr {$divider_x / $divider_count}] [expr {$divider_y / $divider_count}] \
    $tap $divider_net
global_connect
detailed_placement

# Count the port budgets from the built tree
set ::clock_tree_built 1
source $::env(FEC_SDC)

# Time the tree on the layer it is routed on, with every clock propagated
# The platform's clock wire model is a lower metal's and put the 2 mm trunks up to 0.5 ns late at the
# fast corner, and the divided clocks stayed ideal, so hold repair here added 1,300 delay cells that
# the routed tree did not need and that then missed setup by up to 1.35 ns.
set_wire_rc -clock -layer Metal4
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clock core

# Delay the chain inputs' branch to the mean arrival of the core registers
# Sign-off holds port registers within 0.5 ns of their clock's mean arrival. Small cells go ahead of
# the branch's buffer until the input registers come 0.1 ns ahead of that mean at the slow corner.
proc ::input_gap {} {
    set sum 0.0
    set count 0
    set inputs {}
    foreach pin [all_registers -clock_pins] {
        set clocks [get_property $pin clock_domains]
        if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "core"} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e10} {
            continue
        }
        if {[string match scan_retime_* [get_full_name $pin]]} {
            lappend inputs $arrival
        } else {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0 || [llength $inputs] != 3} {
        error "Scan inputs: [llength $inputs] input registers and $count core registers timed"
    }
    set late [tcl::mathfunc::max {*}$inputs]
    return [list [expr {$sum / $count - 0.1 - $late}] [expr {$sum / $count}] $late]
}
set input_cells 0
lassign [::input_gap] gap mean late
while {$gap > 0.05 && $input_cells < 24} {
    set master [expr {$gap > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] scan_input_clk_delay_$input_cells]
    $cell setLocation $root_x $root_y
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_input_clk_delayed_$input_cells]
    $net setSigType CLOCK
    [$input_head findITerm A] disconnect
    [$input_head findITerm A] connect $net
    [$cell findITerm A] connect $root
    [$cell findITerm X] connect $net
    set input_head $cell
    incr input_cells
    estimate_parasitics -placement
    lassign [::input_gap] gap mean late
}
if {$gap > 0.05} {
    error [format "Scan inputs: still %.3f ns early after %d cells" $gap $input_cells]
}
puts [format "Scan inputs: %d delay cells, input registers at %.3f ns against a core mean of %.3f ns (slow)" \
    $input_cells $late $mean]
detailed_placement
report_checks -path_delay min -to [get_clocks out_phase] -format full_clock_expanded
foreach inst [get_cells -hierarchical -filter "ref_name == fec_channel"] {
    report_checks -path_delay max -through [get_pins [get_full_name $inst]/clk] -format full_clock_expanded \
        -group_path_count 1
}

# Give each register on a trunk net a leaf buffer of its own
# The tree builder hung a few registers straight on nets that also feed leaf buffers, and the long
# trunk wire then slowed their clock pins to 210 ps at the typical corner, against 150.
source $::env(FEC_FLOW)/lib/trunk_leaves.tcl
::trunk_leaves trunk_leaf
detailed_placement

# Give distant registers a leaf buffer beside them
# The tree builder hung the west strip's input registers on leaf nets whose buffers stand up to 1.9 mm
# away, and after routing their clock pins slewed at 572 ps (typical) against the 150 ps allowed.
set micron [$block getDbUnitsPerMicron]
set far_groups {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK" || [$inst findITerm Q] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] - x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > 250 * $micron} {
            lappend pins [get_pins "[$inst getName]/CLK"]
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {[llength $pins] > 0} {
        lappend far_groups [list $pins [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
    }
}
set index 0
foreach group $far_groups {
    lassign $group pins x y
    insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name far_leaf_buffer_$index -net_name far_leaf_$index
    incr index
}
global_connect
foreach inst [$block getInsts] {
    if {[string match *far_leaf_buffer_* [$inst getName]]} {
        [[$inst findITerm X] getNet] setSigType CLOCK
        set_dont_touch [get_cells [$inst getName]]
    }
}
puts "Far leaves: [llength [concat {*}[lmap group $far_groups {lindex $group 0}]]] registers behind $index buffers"
detailed_placement

# Buffer the test_mode pad's net
# buffer_ports skips an input under case analysis, and its constant net gets no slew repair, so the
# pad's 27 loads go to groups of seven behind a buffer each.
set test_mode_net [get_nets -of_objects [get_pins u_io/u_pad_s07_test_mode/p2c]]
insert_buffer -net $test_mode_net -buffer_cell sg13g2_buf_8 -buffer_name test_mode_buffer \
    -net_name test_mode_pad
set test_mode_loads {}
set test_mode_driver [get_pins -of_objects [get_cells -hierarchical *test_mode_buffer*] -filter "direction == output"]
foreach pin [get_pins -of_objects [get_nets -of_objects $test_mode_driver] -filter "direction == input"] {
    set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
    lappend test_mode_loads [list [lindex $location 1] [lindex $location 0] [get_full_name $pin]]
}
set test_mode_loads [lsort -integer -index 0 $test_mode_loads]
set group 0
for {set first 0} {$first < [llength $test_mode_loads]} {incr first 7} {
    set pins [lmap load [lrange $test_mode_loads $first [expr {$first + 6}]] {lindex $load 2}]
    insert_buffer -load_pins [get_pins $pins] -buffer_cell sg13g2_buf_4 \
        -buffer_name test_mode_group_$group -net_name test_mode_group_$group
    incr group
}
puts "Test mode: [llength $test_mode_loads] loads in $group groups"
detailed_placement

# Leave hold into the divided clocks to sign-off and the ECO
# With both corners in one session, out_div and out_phase take the slow corner's latency up to the
# divider at the fast corner too, and hold into the output registers read 2.8 ns short. Sign-off
# times those paths one corner at a time, and this exception is the flow's only.
set_false_path -hold -to [get_clocks {out_div out_phase}]

# Repair setup and hold against those budgets at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
