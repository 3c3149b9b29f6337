# ECO 2 queries on the partition

# Layout state
proc ::cell_state {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc ::pin_state {block} {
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
    return $pins
}

proc ::net_members {net} {
    set members {}
    foreach iterm [$net getITerms] {
        lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend members [$bterm getName]
    }
    return [lsort $members]
}

# The wire's encoding as written, taper marks included
proc ::wire_print {wire} {
    set print {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend print [$wire getOpcode $index]:[$wire getData $index]
    }
    return $print
}

# Places
proc ::box_center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::mean_center {objects} {
    set x 0
    set y 0
    foreach object $objects {
        lassign [::box_center $object] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    return [list [expr {$x / [llength $objects]}] [expr {$y / [llength $objects]}]]
}

proc ::distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Structure checks, which stop the ECO where the netlist differs from the one it was written for
proc ::expect_master {name pattern} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![string match $pattern [[$inst getMaster] getName]]} {
        error "ECO 2: expected $name as $pattern"
    }
}

proc ::expect_pin {name pin net_name} {
    set inst [[ord::get_db_block] findInst $name]
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [string map {\\ {}} [$net getName]] ne $net_name} {
        error "ECO 2: expected $name/$pin on $net_name"
    }
}

# A net, its driver and master, and loads that it must include, or hold exactly
proc ::expect_net {net_name driver pin pattern loads {exact ""}} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        error "ECO 2: net $net_name missing"
    }
    ::expect_master $driver $pattern
    ::expect_pin $driver $pin $net_name
    set members [::net_members $net]
    foreach {name load} $loads {
        if {"$name/$load" ni $members} {
            error "ECO 2: expected $name/$load on $net_name"
        }
    }
    if {$exact eq "exact" && [llength $members] != [llength $loads] / 2 + 1} {
        error "ECO 2: $net_name has loads beyond [dict keys $loads]"
    }
}

# Ties and spares
proc ::is_tie {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
            return 1
        }
    }
    return 0
}

proc ::expect_tie {iterm pin} {
    set net [$iterm getNet]
    foreach other [$net getITerms] {
        if {[[$other getMTerm] getName] eq $pin && [$other isOutputSignal]} {
            return
        }
    }
    error "ECO 2: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not tied by $pin"
}

# Every spare named spare_<cluster>_<kind><n> with all inputs tied and its outputs open
proc ::spare_inventory {block} {
    set spares {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\w+?)_([a-z]+)(\d+)$} [$inst getName] - cluster kind number] || $kind in {lo hi}} {
            continue
        }
        set unused 1
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$iterm isInputSignal] && ![::is_tie [$iterm getNet]]} {
                set unused 0
            }
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set unused 0
            }
        }
        dict set spares [$inst getName] [list $cluster $kind $unused]
    }
    return $spares
}

set ::used {}
set ::reconnected {}
proc ::take_spare {kind point} {
    set best ""
    dict for {name entry} $::spares {
        lassign $entry cluster spare_kind unused
        set inst [[ord::get_db_block] findInst $name]
        if {$spare_kind ne $kind || !$unused || $inst in $::used} {
            continue
        }
        set distance [::distance $point [::box_center $inst]]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "ECO 2: no unused spare of kind $kind"
    }
    lappend ::used $best
    return $best
}

proc ::cluster_tie {inst pin} {
    set block [ord::get_db_block]
    regexp {^spare_(\w+?)_[a-z]+\d+$} [$inst getName] - cluster
    foreach tie [$block getInsts] {
        if {[string match spare_${cluster}_* [$tie getName]] && [$tie findITerm $pin] ne "NULL"} {
            set net [[$tie findITerm $pin] getNet]
            if {$net ne "NULL"} {
                return $net
            }
        }
    }
    error "ECO 2: cluster $cluster has no $pin tie"
}

# Move one pin to a net, the old net keeping its other pins
proc ::reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {![string match spare_* [$inst getName]] && $inst ni $::reconnected} {
        lappend ::reconnected $inst
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Clock tree
proc ::sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc ::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The first cell above a clock net that is not a buffer: the clock gate of a gated tree
proc ::clock_gate {net} {
    return [lindex [::clock_path $net] 0]
}

# The clock gate and the nets from the gate's output down to the net
proc ::clock_path {net} {
    set nets [list $net]
    while {[set iterm [::driver $net]] ne "NULL"} {
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [list $inst {*}[lreverse $nets]]
        }
        set net [[$inst findITerm A] getNet]
        lappend nets $net
    }
    return [list NULL {*}[lreverse $nets]]
}

# A net of the tree whose every sink is a register
proc ::is_leaf {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && (![$master isSequential] || [$master isBlock])} {
            return 0
        }
    }
    return [expr {[::sink_count $net] > 0}]
}

proc ::nearest_net {block point nets} {
    set best NULL
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set distance [::distance $point [::box_center [$iterm getInst]]]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq "NULL"} {
        error "ECO 2: no candidate net"
    }
    return $best
}

# Pin slot: the track after the last pin of the group, or else the nearest free track among the pattern's pins
proc ::free_pin_track {block group pattern} {
    set span {}
    set last ""
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend span $center
        if {[string first "${group}\[" [$bterm getName]] == 0 && ($last eq "" || $center > $last)} {
            set last $center
        }
        set layer [$box getTechLayer]
        set height [$box yMax]
        set half_width [expr {([$box xMax] - [$box xMin]) / 2}]
    }
    set spacing [$layer getSpacing]

    # Collect the pin shapes, wires and vias on the layer near the edge
    set boxes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set reach [expr {$height + $spacing}]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set iterator [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $iterator begin [$net getWire]
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape yMin] >= $reach} {
                    continue
                }
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    set on_layer [expr {$layer in [list [$via getBottomLayer] [$via getTopLayer]]}]
                } else {
                    set on_layer [expr {[$shape getTechLayer] eq $layer}]
                }
                if {$on_layer} {
                    lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }

    # Try the tracks in order of distance from the group's last pin, east first
    set low [tcl::mathfunc::min {*}$span]
    set high [tcl::mathfunc::max {*}$span]
    set candidates {}
    foreach x [[$block findTrackGrid $layer] getGridX] {
        if {$x > $low && $x < $high} {
            lappend candidates [list [expr {$x <= $last ? 2 * ($last - $x) + 1 : 2 * ($x - $last)}] $x]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        set x [lindex $candidate 1]
        set free 1
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x1 + $spacing > $x - $half_width && $x0 - $spacing < $x + $half_width && $y0 < $reach} {
                set free 0
                break
            }
        }
        if {$free} {
            return $x
        }
    }
    error "ECO 2: no free track among the $pattern pins"
}

# Spares of each kind within the radius of the changed logic, against those used
# The rule allows at most half of each kind there, so that the base can take one more such change.
proc ::half_use {block changed radius} {
    set radius [expr {$radius * [$block getDbUnitsPerMicron]}]
    set points [lmap object $changed {::box_center $object}]
    set near {}
    set used {}
    dict for {name entry} $::spares {
        set inst [$block findInst $name]
        set kind [lindex $entry 1]
        foreach point $points {
            if {[::distance $point [::box_center $inst]] <= $radius} {
                dict incr near $kind
                break
            }
        }
    }
    foreach inst $::used {
        regexp {^spare_\w+?_([a-z]+)\d+$} [$inst getName] - kind
        dict incr used $kind
    }
    set rows {}
    foreach kind [lsort [dict keys $near]] {
        set count [dict get $near $kind]
        set taken [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}]
        lappend rows [list $kind $count $taken [expr {$count / 2}]]
        puts "ECO 2: $kind: $taken of $count spares within reach used, at most [expr {$count / 2}] allowed"
        if {$taken > $count / 2} {
            error "ECO 2: more than half of the $kind spares near the changed logic used"
        }
    }
    dict for {kind taken} $used {
        if {![dict exists $near $kind]} {
            error "ECO 2: no $kind spare within reach of the changed logic"
        }
    }
    return $rows
}

# No cell added, removed, resized or moved, and no pin changed but the new one
proc ::compare_layout {block cells_before pins_before new_pin} {
    set failures {}
    set cells_after [::cell_state $block]
    dict for {name state} $cells_before {
        if {![dict exists $cells_after $name]} {
            lappend failures "cell $name removed"
        } elseif {[lindex [dict get $cells_after $name] 0] ne [lindex $state 0]} {
            lappend failures "cell $name resized to [lindex [dict get $cells_after $name] 0]"
        } elseif {[lrange [dict get $cells_after $name] 1 end] ne [lrange $state 1 end]} {
            lappend failures "cell $name moved to [lrange [dict get $cells_after $name] 1 end]"
        }
    }
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name]} {
            lappend failures "cell $name added"
        }
    }
    set pins_after [::pin_state $block]
    dict for {name shapes} $pins_before {
        if {![dict exists $pins_after $name] || [dict get $pins_after $name] ne $shapes} {
            lappend failures "pin $name changed"
        }
    }
    dict for {name shapes} $pins_after {
        if {![dict exists $pins_before $name] && $name ne $new_pin} {
            lappend failures "pin $name added"
        }
    }
    return $failures
}

