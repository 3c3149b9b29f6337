# Partition clock tree follow-up

# Rebuild the ungated branch of the partition's tree
# The tree builder balanced the 34 registers ahead of the channel gate against the gated tree, with nine
# delay buffers and an H-tree of 28 more, all of them clocked in idle (0.9 mW a partition). They get
# short leaves of their own here, behind a chain of small cells that gives the balancing delay.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set gate_clock [[$block findInst u_clock/u_gate/u_cell] findITerm CLK]
set root [[$block findBTerm clk] getNet]
set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
set root_y [expr {([$box yMin] + [$box yMax]) / 2}]

# Mark the buffers between the clock pin and the gate, which stay
set gate_path {}
set net [$gate_clock getNet]
while {$net ne $root} {
    set driver [[$net getFirstOutput] getInst]
    lappend gate_path $driver
    set net [[$driver findITerm A] getNet]
}

# Collect the branch's registers and buffers below the clock pin
set sinks {}
set buffers {}
set pending {}
foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend pending $iterm
    }
}
while {[llength $pending] > 0} {
    set iterm [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set inst [$iterm getInst]
    if {$iterm eq $gate_clock} {
        continue
    }
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        if {$inst ni $gate_path} {
            lappend buffers $inst
        }
        foreach load [[[$inst findITerm X] getNet] getITerms] {
            if {![$load isOutputSignal]} {
                lappend pending $load
            }
        }
    } else {
        lappend sinks $iterm
    }
}
puts "Clock: [llength $sinks] registers ahead of the gate on [llength $buffers] buffers"

# Remove the branch's buffers and their nets
foreach inst $buffers {
    set net [[$inst findITerm X] getNet]
    foreach iterm [$net getITerms] {
        $iterm disconnect
    }
    odb::dbNet_destroy $net
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
}

# Group the registers into leaves of at most eight within 100 um
set entries {}
foreach iterm $sinks {
    lassign [$iterm getAvgXY] - x y
    lappend entries [list $x $y $iterm]
}
set leaves {}
foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry x y iterm
    set joined 0
    for {set index 0} {$index < [llength $leaves]} {incr index} {
        lassign [lindex $leaves $index] first_x first_y members
        if {[llength $members] < 8 && abs($x - $first_x) < 100 * $micron && abs($y - $first_y) < 100 * $micron} {
            lset leaves $index 2 [concat $members [list $entry]]
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend leaves [list $x $y [list $entry]]
    }
}

# Run a spine of repeaters from the gate's clock driver towards the farthest leaf
set far_x $root_x
set far_y $root_y
foreach leaf $leaves {
    lassign $leaf x y
    if {abs($x - $root_x) + abs($y - $root_y) > abs($far_x - $root_x) + abs($far_y - $root_y)} {
        set far_x $x
        set far_y $y
    }
}
set length [expr {abs($far_x - $root_x) + abs($far_y - $root_y)}]
set steps [expr {int($length / (400.0 * $micron))}]
set nodes [list [list $root_x $root_y $root]]
set feed $root
for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$root_x + ($far_x - $root_x) * $step / ($steps + 1)}]
    set y [expr {$root_y + ($far_y - $root_y) * $step / ($steps + 1)}]
    set inst [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] ungated_spine_$step]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ungated_spine_clk_$step]
    $net setSigType CLOCK
    [$inst findITerm A] connect $feed
    [$inst findITerm X] connect $net
    set feed $net
    lappend nodes [list $x $y $net]
}

# Hang each leaf buffer on the nearest spine node
set index 0
foreach leaf $leaves {
    set sum_x 0
    set sum_y 0
    foreach member [lindex $leaf 2] {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
    }
    set count [llength [lindex $leaf 2]]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set best ""
    set best_distance 0
    foreach node $nodes {
        set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [lindex $node 2]
            set best_distance $distance
        }
    }
    set inst [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] ungated_leaf_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ungated_leaf_clk_$index]
    $net setSigType CLOCK
    [$inst findITerm A] connect $best
    [$inst findITerm X] connect $net
    foreach member [lindex $leaf 2] {
        [lindex $member 2] connect $net
    }
    incr index
}
puts "Clock: rebuilt with $steps spine repeaters and [llength $leaves] leaf buffers"
global_connect
detailed_placement

# Measure the clock arrivals at the slow corner
# Returns the mean over the gated registers and the earliest and latest ungated register.
set ungated_names [dict create]
foreach iterm $sinks {
    dict set ungated_names [[$iterm getInst] getName] 1
}
proc ::arrivals {ungated_names} {
    set sum 0.0
    set count 0
    set early 1e9
    set late -1e9
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e10} {
            continue
        }
        if {[dict exists $ungated_names [[$iterm getInst] getName]]} {
            set early [expr {min($early, $arrival)}]
            set late [expr {max($late, $arrival)}]
        } else {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0 || $late < 0} {
        error "Clock: no arrival measured on the gated or the ungated registers"
    }
    return [list [expr {$sum / $count}] $early $late]
}
proc ::leaf_arrival {leaf} {
    set late -1e9
    foreach pin [get_pins -of_objects [get_nets [[[$leaf findITerm X] getNet] getName]] -filter "direction == input"] {
        set late [expr {max($late, [get_property $pin arrival_max_rise])}]
    }
    return $late
}

# Insert a small cell ahead of an instance's input pin
proc ::delay_ahead {inst pin name master} {
    set block [ord::get_db_block]
    set input [$inst findITerm $pin]
    set feed [$input getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$cell findITerm A] connect $feed
    [$cell findITerm X] connect $net
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Even out the leaves
# Leaves further along the spine come later by the repeaters ahead of them. Each earlier leaf gets
# small cells ahead of its buffer until it is within 0.1 ns of the latest at the slow corner.
set leaf_cells {}
foreach inst [$block getInsts] {
    if {[string match ungated_leaf_* [$inst getName]]} {
        lappend leaf_cells $inst
    }
}
set latest -1e9
foreach leaf $leaf_cells {
    set latest [expr {max($latest, [::leaf_arrival $leaf])}]
}
set added 0
foreach leaf $leaf_cells {
    set count 0
    while {[set gap [expr {$latest - [::leaf_arrival $leaf]}]] > 0.1 && $count < 12} {
        set master [expr {$gap > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
        ::delay_ahead $leaf A [$leaf getName]_delay_$count $master
        estimate_parasitics -placement
        incr count
        incr added
    }
}
puts "Clock: $added cells even out [llength $leaf_cells] leaves"

# Delay the ungated branch to the gated registers' mean arrival
# Most of those registers sit on port paths, which sign-off holds within 0.5 ns of the mean clock
# arrival of the port registers. A chain of small cells ahead of the branch (a few microwatts in idle,
# against the balancing buffers' 0.9 mW) centres the branch 0.1 ns ahead of that mean, which the
# routed layout has read up to 0.25 ns later than this estimate.
lassign [::arrivals $ungated_names] mean early late
puts [format "Clock: gated mean %.3f ns, ungated registers %.3f to %.3f ns at the slow corner" $mean $early $late]
set chain {}
if {$mean - 0.1 - ($early + $late) / 2 > 0.05} {
    set ungated [odb::dbNet_create $block ungated_root_clk]
    $ungated setSigType CLOCK
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal] || $iterm eq $gate_clock || [$iterm getInst] in $gate_path} {
            continue
        }
        $iterm disconnect
        $iterm connect $ungated
    }
    set head [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] ungated_delay_0]
    $head setLocation $root_x $root_y
    $head setPlacementStatus PLACED
    [$head findITerm A] connect $root
    [$head findITerm X] connect $ungated
    lappend chain $head
    estimate_parasitics -placement
    lassign [::arrivals $ungated_names] mean early late
}
while {[set gap [expr {$mean - 0.1 - ($early + $late) / 2}]] > 0.05 && [llength $chain] < 24} {
    set master [expr {$gap > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
    set index [llength $chain]
    set inst [odb::dbInst_create $block [$db findMaster $master] ungated_delay_$index]
    $inst setLocation $root_x $root_y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ungated_delay_clk_$index]
    $net setSigType CLOCK
    [$head findITerm A] disconnect
    [$head findITerm A] connect $net
    [$inst findITerm A] connect $root
    [$inst findITerm X] connect $net
    set head $inst
    lappend chain $inst
    estimate_parasitics -placement
    lassign [::arrivals $ungated_names] mean early late
}
if {$gap > 0.05} {
    error [format "Clock: ungated branch still %.3f ns early after %d cells" $gap [llength $chain]]
}
puts [format "Clock: %d cells ahead of the ungated branch, its registers at %.3f to %.3f ns against a gated mean of %.3f ns" \
    [llength $chain] $early $late $mean]
global_connect
detailed_placement

# Count the port budgets from the built tree
set ::clock_tree_built 1
source $::env(FEC_SDC)
estimate_parasitics -placement
report_clock_latency -clock core

# Repair setup and hold against those budgets at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
