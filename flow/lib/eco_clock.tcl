# Clock tree leaves for an ECO's new registers

# Every leaf of the tree already drives up to eight registers, the kit's fanout limit, so the new
# registers get leaf buffers of their own. Each takes the master of its reference register's leaf
# buffer and hangs on a parent net of the same tree that has room for one more load, so its
# latency matches the leaves around it. The plan names a frozen register on the same clock for
# every new one.
proc ::clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc ::input_iterms {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}
proc ::signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Trace a clock net up through buffers to the gate or port that roots it, counting the buffers
proc ::clock_trace {net} {
    set stages 0
    while {1} {
        set driver [::clock_driver $net]
        if {$driver eq "" || [[$driver getMaster] isSequential] || [llength [::signal_loads $net]] == 0} {
            return [list [$net getName] $stages]
        }
        set inputs [::input_iterms $driver]
        if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
            return [list [$net getName] $stages]
        }
        set net [[lindex $inputs 0] getNet]
        incr stages
    }
}

# Group the new registers by the root of their reference's tree
# One gate can root branches of different depths, such as the registers' tree and the macros' tree
# behind a chain of delay buffers, so the new leaves take parents of the depth that most leaves of the
# root have. A parent of another depth would clock the new registers early or late, and a leaf buffer
# also loads its parent: five on one parent of the macros' tree clocked a macro 37 ps later.
set clock_prefix [expr {[info exists ::env(FEC_ECO_CLOCK_PREFIX)] ? $::env(FEC_ECO_CLOCK_PREFIX) : "eco_"}]
set clock_groups {}
foreach entry $plan_clocks {
    lassign $entry cell reference
    set reference_inst [$block findInst $reference]
    if {$reference_inst eq "NULL"} {
        error "ECO: clock reference $reference is not in the database"
    }
    set leaf [[$reference_inst findITerm CLK] getNet]
    set leaf_buffer [::clock_driver $leaf]
    if {$leaf_buffer eq "" || [$leaf getSigType] ne "CLOCK"} {
        error "ECO: the clock of $reference has no leaf buffer"
    }
    set key [lindex [::clock_trace $leaf] 0]
    dict lappend clock_groups $key $cell
    dict set clock_masters $key [[$leaf_buffer getMaster] getName]
}

# List the parent nets of a root at the depth of most leaves, those that feed leaf buffers, with their loads
proc ::tree_parents {block key} {
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [::clock_driver $net]
        if {$driver eq "" || [[$driver getMaster] isSequential]} {
            continue
        }
        set feeds_registers 0
        foreach iterm [::signal_loads $net] {
            if {[[[$iterm getInst] getMaster] isSequential]} {
                set feeds_registers 1
            }
        }
        if {!$feeds_registers} {
            continue
        }
        set inputs [::input_iterms $driver]
        if {[llength $inputs] != 1} {
            continue
        }
        set parent [[lindex $inputs 0] getNet]
        if {$parent ne "NULL" && [lindex [::clock_trace $parent] 0] eq $key} {
            dict set found [$parent getName] [list [llength [::signal_loads $parent]] [lindex [::clock_trace $parent] 1]]
        }
    }
    set depths {}
    dict for {name entry} $found {
        dict incr depths [lindex $entry 1]
    }
    set depth [lindex [lsort -stride 2 -index 1 -integer -decreasing $depths] 0]
    set parents {}
    dict for {name entry} $found {
        if {[lindex $entry 1] == $depth} {
            dict set parents $name [lindex $entry 0]
        }
    }
    puts "ECO: clock root $key: [dict size $parents] of [dict size $found] leaf parents at depth $depth, the most common"
    return $parents
}

# Split a group of registers along its longer side, in parts of as few leaves as it needs
proc ::split_leaves {block cells limit} {
    if {[llength $cells] <= $limit} {
        return [list $cells]
    }
    set xs [lmap cell $cells {lindex [::box_center [$block findInst $cell]] 0}]
    set ys [lmap cell $cells {lindex [::box_center [$block findInst $cell]] 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -command [list apply {{block axis a b} {
        expr {[lindex [::box_center [$block findInst $a]] $axis] - [lindex [::box_center [$block findInst $b]] $axis]}
    }} $block $axis] $cells]
    set leaves [expr {([llength $sorted] + $limit - 1) / $limit}]
    set half [expr {int(round([llength $sorted] * double($leaves / 2) / $leaves))}]
    return [concat [::split_leaves $block [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [::split_leaves $block [lrange $sorted $half end] $limit]]
}

# Add a leaf buffer for each group at its registers' mean place, on the nearest parent with room
set leaf_index 0
dict for {key cells} $clock_groups {
    set parents [::tree_parents $block $key]
    if {[dict size $parents] == 0} {
        error "ECO: no parent net found in the clock tree of $key"
    }
    set master [[ord::get_db] findMaster [dict get $clock_masters $key]]
    foreach leaf_cells [::split_leaves $block $cells 8] {
        lassign [::mean [lmap cell $leaf_cells {::box_center [$block findInst $cell]}]] x y
        set best ""
        set best_distance 0
        dict for {name count} $parents {
            if {$count >= 8} {
                continue
            }
            set net [$block findNet $name]
            set points [lmap iterm [::signal_loads $net] {::box_center $iterm}]
            lassign [::mean $points] px py
            set distance [expr {hypot($px - $x, $py - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "ECO: every parent net of $key at its leaves' depth already has eight loads"
        }
        set name "${clock_prefix}clkbuf_$leaf_index"
        set leaf_net [odb::dbNet_create $block "${clock_prefix}clknet_$leaf_index"]
        $leaf_net setSigType CLOCK
        set buffer [odb::dbInst_create $block $master $name]
        [$buffer findITerm A] connect [$block findNet $best]
        [$buffer findITerm X] connect $leaf_net
        foreach cell $leaf_cells {
            [[$block findInst $cell] findITerm CLK] connect $leaf_net
        }
        set width [$master getWidth]
        set height [$master getHeight]
        $buffer setLocation [expr {int($x - $width / 2)}] [expr {int($y - $height / 2)}]
        $buffer setPlacementStatus PLACED
        dict set targets $name [list $x $y]
        dict incr parents $best
        dict set pins_changed $best 1
        dict set pins_changed [$leaf_net getName] 1
        lappend added $name
        dict set is_added $name 1
        puts "ECO: $name on $best ([format %.1f [expr {$best_distance / [$block getDbUnitsPerMicron]}]] um away) clocks [llength $leaf_cells] new registers"
        incr leaf_index
    }
}
