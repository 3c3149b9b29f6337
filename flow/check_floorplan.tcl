# Floorplan and scan checks

set root [file dirname [file dirname [file normalize [info script]]]]
set levels [expr {[info exists ::env(FEC_CHECK_LEVELS)] ? $::env(FEC_CHECK_LEVELS) : "fec_channel clarion_fec"}]
set passed 0
set failed 0

# Record one check
proc ::check {ok text} {
    if {$ok} {
        incr ::passed
        puts "PASS $text"
    } else {
        incr ::failed
        puts "FAIL $text"
    }
}

# Read the plain settings of a level's flow setup
proc ::settings {path} {
    set found {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[regexp {^export\s+(\w+)\s*:?=\s*(\S.*?)\s*$} $line -> name value] && ![string match *\$* $value]} {
            dict set found $name $value
        }
    }
    close $handle
    return $found
}

# Return a box in um as a list
proc ::box {rect micron} {
    return [list [expr {[$rect xMin] / double($micron)}] [expr {[$rect yMin] / double($micron)}] \
        [expr {[$rect xMax] / double($micron)}] [expr {[$rect yMax] / double($micron)}]]
}

# Return the level's placed database, or the one named in FEC_CHECK_ODB_level
# A derivative's level keeps the released design name in its results folder.
proc ::database {root level design} {
    if {[info exists ::env(FEC_CHECK_ODB_$level)]} {
        return $::env(FEC_CHECK_ODB_$level)
    }
    return $root/build/flow/$level/results/ihp-sg13g2/$design/base/3_place.odb
}

# Return the edge of the die that a point lies on
proc ::edge {x y die} {
    lassign $die left bottom right top
    set tolerance 1.0
    if {abs($x - $left) < $tolerance} { return left }
    if {abs($x - $right) < $tolerance} { return right }
    if {abs($y - $bottom) < $tolerance} { return bottom }
    if {abs($y - $top) < $tolerance} { return top }
    return inside
}

# Return the next scan input (SCD or scan_in) on a net, through buffers and lockup latches
proc ::next_scan_input {net depth} {
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "scan_in" && [[[$iterm getInst] getMaster] isBlock])} {
            return $iterm
        }
    }
    if {$depth > 0} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {($pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]) || ($pin eq "D" && [string match sg13g2_dllrq* $master])} {
                set output [expr {$pin eq "A" ? "X" : "Q"}]
                set found [::next_scan_input [[$inst findITerm $output] getNet] [expr {$depth - 1}]]
                if {$found ne ""} {
                    return $found
                }
            }
        }
    }
    return ""
}

# Trace a scan chain across the channels to its end net, and list the channels on it in ::chain_blocks
proc ::trace_chain {block net} {
    set length 0
    set last ""
    set ::chain_blocks {}
    for {set step 0} {$step < 100000} {incr step} {
        set iterm [::next_scan_input $net 8]
        if {$iterm eq ""} {
            return [list $length $last $net]
        }
        set inst [$iterm getInst]
        set last [$inst getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            dict set ::on_chain [string map {\\ {}} [$inst getName]] 1
            set net [[$inst findITerm Q] getNet]
            incr length
        } else {
            set net [[$inst findITerm scan_out] getNet]
            incr length [dict get $::channel_contents scan_flops]
            lappend ::chain_blocks [string map {\\ {}} [$inst getName]]
        }
    }
    error "scan chain loops"
}

# Tell whether a net reaches the named port, through buffers
proc ::reaches_port {net name depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
            return 1
        }
    }
    if {$depth > 0} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
                    && [::reaches_port [[$inst findITerm X] getNet] $name [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# Tell whether a net reaches a matching pad through buffers and gates
proc ::reaches_pad {net pattern depth} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isPad] && [regexp $pattern [$inst getName]]} {
            return 1
        }
        if {$depth > 0 && [[$iterm getMTerm] getName] in {A B} && [regexp {^sg13g2_(buf|dlygate|and2|nand2|inv)} [[$inst getMaster] getName]]} {
            set output [$inst findITerm X]
            if {$output eq "NULL"} {
                set output [$inst findITerm Y]
            }
            if {[::reaches_pad [$output getNet] $pattern [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# Sum a block's cell, macro and row areas, its scan flip-flops and the area of its spare cells
proc ::contents {block micron} {
    set cell 0.0
    set macro 0.0
    set flops 0
    set spare 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        if {[$master isBlock]} {
            set macro [expr {$macro + $area}]
        } elseif {[string match CORE* [$master getType]] && ![$master isFiller]} {
            set cell [expr {$cell + $area}]
            if {[$inst findITerm SCD] ne "NULL"} {
                incr flops
            }
            if {[string match spare_* [$inst getName]]} {
                set spare [expr {$spare + $area}]
            }
        }
    }
    set rows 0.0
    foreach row [$block getRows] {
        set rows [expr {$rows + double([[$row getBBox] dx]) * [[$row getBBox] dy] / $micron / $micron}]
    }
    return [list $cell $macro $rows $flops $spare]
}

# Return the cell area that a level's density and utilization count
# A layout without a placement of its own, built on a placed one by filling free sites with spare cells,
# counts the cells of that placed database (FEC_CHECK_PLACED_level) and its own spare cells, since the
# cells added after placement (clock tree, repair, diodes) were never part of the placed figures.
proc ::placed_cells {level cell_area spare_area} {
    if {![info exists ::env(FEC_CHECK_PLACED_$level)] || $::env(FEC_CHECK_PLACED_$level) eq ""} {
        return $cell_area
    }
    set path $::env(FEC_CHECK_PLACED_$level)
    if {![file exists $path]} {
        ::check 0 "$level: placed database $path exists"
        return $cell_area
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    lassign [::contents $block [$block getDbUnitsPerMicron]] placed - - - placed_spares
    odb::dbDatabase_destroy $db
    puts [format "%s: cells counted as placed, %.0f um2 in %s and %.0f um2 of spare cells (the layout checked holds %.0f um2)" \
        $level [expr {$placed - $placed_spares}] $path $spare_area $cell_area]
    return [expr {$placed - $placed_spares + $spare_area}]
}

# Tell whether a net is tied: a supply net or the output of a tie cell
proc ::tied {net} {
    if {$net eq "NULL"} {
        return 0
    }
    if {[$net getSigType] in {POWER GROUND}} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Return a level's scan flip-flops that must be on a chain, and print those that may stay off
# Unused spares (named spare_*, clock tied) are counted apart. FEC_CHECK_OFF_CHAIN_level names a list of
# flip-flops that an ECO leaves off the chains, one instance name and its reason a line. A listed name
# that is no scan flip-flop, or an unused spare, goes into ::off_chain_faults.
proc ::scan_share {block level} {
    set names {}
    set spares {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || ![string match CORE* [[$inst getMaster] getType]]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        lappend names $name
        set clock [$inst findITerm CLK]
        if {[string match spare_* $name] && $clock ne "NULL" && [::tied [$clock getNet]]} {
            dict set spares $name 1
        }
    }
    set path [expr {[info exists ::env(FEC_CHECK_OFF_CHAIN_$level)] ? $::env(FEC_CHECK_OFF_CHAIN_$level) : ""}]
    set listed {}
    set ::off_chain_faults {}
    if {$path ne ""} {
        if {![file exists $path]} {
            lappend ::off_chain_faults "missing list $path"
        } else {
            set handle [open $path]
            foreach line [split [read $handle] \n] {
                set line [string trim $line]
                if {$line eq "" || [string index $line 0] eq "#"} {
                    continue
                }
                if {![regexp {^(\S+)\s+\S} $line -> name]} {
                    lappend ::off_chain_faults "no reason in '$line'"
                    continue
                }
                dict set listed [string trimleft $name \\] 1
            }
            close $handle
        }
    }
    foreach name [dict keys $listed] {
        if {$name ni $names} {
            lappend ::off_chain_faults "$name listed but no scan flip-flop"
        } elseif {[dict exists $spares $name]} {
            lappend ::off_chain_faults "$name listed but an unused spare"
        }
    }
    set ::off_chain_listed [dict keys $listed]
    set required [lmap name $names {expr {[dict exists $spares $name] || [dict exists $listed $name] ? [continue] : $name}}]
    puts "$level: [llength $names] scan flip-flops, [dict size $spares] unused spares with their clock tied counted apart,\
        [dict size $listed] left off the chains as listed[expr {$path eq "" ? "" : " in $path"}]"
    return $required
}

# Return what the chains leave out of a share, and the listed flip-flops that they hold
proc ::off_chain {required} {
    set faults $::off_chain_faults
    set off [lmap name $required {expr {[dict exists $::on_chain $name] ? [continue] : $name}}]
    if {[llength $off]} {
        lappend faults "[llength $off] off every chain, neither unused spares nor listed: [join [lrange $off 0 4] {, }]"
    }
    set wrong [lmap name $::off_chain_listed {expr {[dict exists $::on_chain $name] ? $name : [continue]}}]
    if {[llength $wrong]} {
        lappend faults "listed as left off but on a chain: [join [lrange $wrong 0 4] {, }]"
    }
    return $faults
}

# Read the placed partition's contents that a chip level counts with
proc ::read_contents {path} {
    set found [dict create scan_flops 0]
    if {[file exists $path]} {
        set handle [open $path]
        set found [dict create {*}[read $handle]]
        close $handle
    }
    return $found
}

# Return the text of the bonding table that a level is held to
# The quad die's own table stands in a section whose title or caption names the quad-channel die.
# Without one, the released table holds, since the derivative keeps the package and its bonding order.
proc ::bonding_table {text quad} {
    set sections {}
    set title ""
    set body ""
    set previous ""
    foreach line [split $text \n] {
        if {[regexp {^([=\-~^"'`#*+])\1+\s*$} $line] && [string length [string trim $previous]] && ![regexp {^\s} $previous]} {
            lappend sections $title [string range $body 0 end-[string length $previous]]
            set title $previous
            set body ""
        }
        append body $line \n
        set previous $line
    }
    lappend sections $title $body
    set released ""
    set derived ""
    foreach {title body} $sections {
        if {![regexp {list-table} $body]} {
            continue
        }
        if {[regexp -nocase {quad|four.channel|derivative} "$title [regexp -all -inline {list-table::[^\n]*} $body]"]} {
            append derived $body
        } else {
            append released $body
        }
    }
    if {$quad && $derived ne ""} {
        puts "bonding: the quad-channel die's own table"
        return $derived
    }
    if {$quad} {
        puts "bonding: no table of the quad-channel die, so the released table holds"
    }
    return $released
}

# Return a point's offset from the nearest track of a grid pattern, in um
proc ::track_offset {position origin step} {
    set offset [expr {($position - $origin) % $step}]
    return [expr {min($offset, $step - $offset)}]
}

# Return the vertical track pattern of a layer as origin and step in database units
proc ::vertical_tracks {block layer} {
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL" || [$grid getNumGridPatternsX] < 1} {
        return {}
    }
    lassign [$grid getGridPatternX 0] origin count step
    return [list $origin $step]
}

foreach level $levels {
    set config [::settings $root/flow/$level/config.mk]
    set design [expr {[dict exists $config DESIGN_NAME] ? [dict get $config DESIGN_NAME] : $level}]
    set quad [string match *_quad $level]
    set partition [string match fec_channel* $level]
    set channel_level [string map {clarion_fec fec_channel} $level]
    set channel_contents [::read_contents $root/build/flow/$channel_level/results/ihp-sg13g2/fec_channel/base/fec_channel.contents]
    set new_pins [expr {[info exists ::env(FEC_CHECK_PINS)] ? $::env(FEC_CHECK_PINS) : ""}]
    set on_chain {}

    # Take the partition's figures from its own database, when one is named, in place of the placed contents
    # A layout without a placement stage of its own (spare cells or a metal ECO on a routed one) has no
    # contents file, and its spares and ECO flip-flops change the figures.
    if {!$partition && [info exists ::env(FEC_CHECK_CHANNEL_ODB)]} {
        set channel_path $::env(FEC_CHECK_CHANNEL_ODB)
        if {![file exists $channel_path]} {
            ::check 0 "$level: partition database $channel_path exists"
            continue
        }
        set channel_db [odb::dbDatabase_create]
        odb::read_db $channel_db $channel_path
        set channel_block [[$channel_db getChip] getBlock]
        lassign [::contents $channel_block [$channel_block getDbUnitsPerMicron]] channel_layout_cells channel_macros - - channel_spares
        set channel_cells [::placed_cells $channel_level $channel_layout_cells $channel_spares]
        set channel_share [llength [::scan_share $channel_block $channel_level]]
        set channel_contents [dict create cell_area_um2 $channel_cells macro_area_um2 $channel_macros scan_flops $channel_share \
            spare_area_um2 $channel_spares layout_cell_area_um2 $channel_layout_cells]
        puts [format "%s: partition figures from %s, %.0f um2 of cells, %.0f um2 of macros, %d scan flip-flops for its chain" \
            $level $channel_path $channel_cells $channel_macros $channel_share]
        odb::dbDatabase_destroy $channel_db
    }
    set path [::database $root $level $design]
    puts "Checking $level in $path"
    if {![file exists $path]} {
        ::check 0 "$level: placed database exists"
        continue
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set micron [$block getDbUnitsPerMicron]
    set die [::box [$block getDieArea] $micron]
    set core [::box [$block getCoreArea] $micron]
    lassign $die die_left die_bottom die_right die_top
    set halo [dict get $config FEC_HALO]

    # Move the first new pin 0.16 um off the tracks when asked, in the partition's database and in the
    # partition's master at the chip
    # The master cannot be moved, so a second shape 0.32 um east of the pin's own is added to it, which
    # moves the pin's centre 0.16 um east in every copy. The change is made in memory only.
    if {$quad && [info exists ::env(FEC_CHECK_BREAK)] && $::env(FEC_CHECK_BREAK) eq "2"} {
        set moved_pin [lindex $new_pins 0]
        if {$moved_pin eq ""} {
            ::check 0 "$level: FEC_CHECK_BREAK=2 names a new pin to move (FEC_CHECK_PINS is empty)"
        } elseif {$partition} {
            set bterm [$block findBTerm $moved_pin]
            if {$bterm ne "NULL"} {
                set old [lindex [$bterm getBPins] 0]
                set shape [lindex [$old getBoxes] 0]
                set layer [$shape getTechLayer]
                lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] left bottom right top
                odb::dbBPin_destroy $old
                set moved [odb::dbBPin_create $bterm]
                odb::dbBox_create $moved $layer [expr {$left + 160}] $bottom [expr {$right + 160}] $top
                $moved setPlacementStatus PLACED
                puts "break: pin $moved_pin moved 0.16 um east"
            }
        } else {
            foreach master [lsort -unique [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm $moved_pin] ne "NULL" ? [$inst getMaster] : [continue]}}]] {
                set mpin [lindex [[$master findMTerm $moved_pin] getMPins] 0]
                set shape [lindex [$mpin getGeometry] 0]
                odb::dbBox_create $mpin [$shape getTechLayer] [expr {[$shape xMin] + 320}] [$shape yMin] [expr {[$shape xMax] + 320}] [$shape yMax]
                puts "break: pin $moved_pin of [$master getName] given a second shape 0.32 um east, its centre 0.16 um east"
            }
        }
    }

    # Move one partition pin, or one partition in the chip, 0.16 um off the tracks when asked
    # The move is made in memory only, as the check's planted fault.
    if {$quad && [info exists ::env(FEC_CHECK_BREAK)] && $::env(FEC_CHECK_BREAK) eq "1"} {
        if {$partition} {
            set bterm [$block findBTerm in_valid]
            set old [lindex [$bterm getBPins] 0]
            set shape [lindex [$old getBoxes] 0]
            set layer [$shape getTechLayer]
            lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] left bottom right top
            odb::dbBPin_destroy $old
            set moved [odb::dbBPin_create $bterm]
            odb::dbBox_create $moved $layer [expr {$left + 160}] $bottom [expr {$right + 160}] $top
            $moved setPlacementStatus PLACED
            puts "break: pin in_valid moved 0.16 um east"
        } else {
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock] && [regexp {g_channel\\?\[1\\?\]} [$inst getName]]} {
                    lassign [$inst getLocation] x y
                    $inst setPlacementStatus PLACED
                    $inst setLocation [expr {$x + 160}] $y
                    puts "break: [$inst getName] moved 0.16 um east"
                }
            }
        }
    }

    # Check the routing layers of the setup and of the pins
    set top_layer [expr {$partition ? "Metal5" : "TopMetal1"}]
    ::check [expr {[dict get $config MAX_ROUTING_LAYER] eq $top_layer}] "$level: signals route up to $top_layer"
    set top_level [[[$db getTech] findLayer $top_layer] getRoutingLevel]
    set high_pins {}
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                if {[[$shape getTechLayer] getRoutingLevel] > $top_level && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend high_pins [$bterm getName]
                }
            }
        }
    }
    if {$partition} {
        ::check [expr {![llength $high_pins]}] "$level: no signal pin above $top_layer [lrange $high_pins 0 4]"
    } else {
        # The chip's ports are its bond pads, which sit on the top metal by design
        set loose {}
        foreach bterm [$block getBTerms] {
            if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
                continue
            }
            set on_pad 0
            foreach iterm [[$bterm getNet] getITerms] {
                if {[[[$iterm getInst] getMaster] isPad]} {
                    set on_pad 1
                }
            }
            if {!$on_pad} {
                lappend loose [$bterm getName]
            }
        }
        ::check [expr {![llength $loose]}] "$level: every signal port is on a pad [lrange $loose 0 4]"
    }

    # Check macro orientation and that each halo lies inside the outline
    set outline [expr {$partition ? $die : $core}]
    lassign $outline outline_left outline_bottom outline_right outline_top
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    # The quad chip places its partitions in a 2 x 2 array, each in the orientation of its place.
    set array_places {0 {R0 north-west} 1 {MY north-east} 2 {MX south-west} 3 {R180 south-east}}
    foreach inst $macros {
        set name [$inst getName]
        set orient [$inst getOrient]
        if {$quad && !$partition} {
            set index -1
            regexp {g_channel\\?\[(\d+)\\?\]} $name -> index
            if {![dict exists $array_places $index]} {
                ::check 0 "$level: $name has no place in the 2 x 2 array"
                continue
            }
            lassign [dict get $array_places $index] want place
            lassign [::box [$inst getBBox] $micron] left bottom right top
            set middle_x [expr {([lindex $core 0] + [lindex $core 2]) / 2}]
            set middle_y [expr {([lindex $core 1] + [lindex $core 3]) / 2}]
            set found [expr {$bottom >= $middle_y ? "north" : ($top <= $middle_y ? "south" : "middle")}]-[expr {$right <= $middle_x ? "west" : ($left >= $middle_x ? "east" : "middle")}]
            ::check [expr {$orient eq $want && $found eq $place}] "$level: channel $index $name is $orient in the $found place, wanted $want in the $place place"
        } else {
            ::check [expr {$orient in {R0 MX}}] "$level: $name is $orient, R0 or MX"
        }
        lassign [::box [$inst getBBox] $micron] left bottom right top
        set inside [expr {$left - $halo >= $outline_left - 0.01 && $bottom - $halo >= $outline_bottom - 0.01
            && $right + $halo <= $outline_right + 0.01 && $top + $halo <= $outline_top + 0.01}]
        ::check $inside [format "%s: %s with its %g um halo inside the outline" $level $name $halo]
    }
    if {$quad && !$partition} {
        ::check [expr {[llength $macros] == 4}] "$level: four partitions placed ([llength $macros])"
    }

    # Check that no row reaches into a halo
    set intruding 0
    foreach row [$block getRows] {
        lassign [::box [$row getBBox] $micron] row_left row_bottom row_right row_top
        foreach inst $macros {
            lassign [::box [$inst getBBox] $micron] left bottom right top
            if {$row_left < $right + $halo - 0.01 && $row_right > $left - $halo + 0.01
                    && $row_bottom < $top + $halo - 0.01 && $row_top > $bottom - $halo + 0.01} {
                incr intruding
            }
        }
    }
    ::check [expr {$intruding == 0}] "$level: no cell row inside a macro halo ($intruding)"

    lassign [::contents $block $micron] cell_area macro_area row_area flops spare_area
    set layout_cells $cell_area
    set cell_area [::placed_cells $level $cell_area $spare_area]
    if {$partition && $quad} {
        # Check the quad partition's macro places: both top-row macros in the north corners, the
        # codeword buffer at the east end above the read port's band
        foreach {pattern corner} {*_2P_1024x32_* north-west *_1P_256x16_* north-east *_2P_256x32_* east} {
            set found 0
            foreach inst $macros {
                if {[string match $pattern [[$inst getMaster] getName]]} {
                    lassign [::box [$inst getBBox] $micron] left bottom right top
                    set north [expr {$corner eq "east" || $die_top - $top - $halo < 3.78}]
                    set side [expr {$corner eq "north-west" ? $left - $die_left - $halo < 0.48 : $die_right - $right - $halo < 0.48}]
                    set found [expr {$north && $side && [$inst getOrient] eq "R0"}]
                }
            }
            ::check $found "$level: [string map {* {}} $pattern] macro at R0 at the $corner [expr {$corner eq "east" ? "end" : "corner"}]"
        }

        # Check the pin sides: every pin on the south edge, the input stream at the west end, the read port at the east end
        set misplaced {}
        set groups {}
        foreach bterm [$block getBTerms] {
            if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
                continue
            }
            set name [$bterm getName]
            lassign [::box [[lindex [$bterm getBPins] 0] getBBox] $micron] left bottom right top
            set side [::edge [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}] $die]
            if {$side ne "bottom"} {
                lappend misplaced "$name:$side"
            }
            set group [expr {[string match in_* $name] ? "in" : ([string match rs_* $name] ? "rs" : "other")}]
            dict lappend groups $group [expr {($left + $right) / 2}]
        }
        ::check [expr {![llength $misplaced]}] "$level: every pin on the south edge [lrange $misplaced 0 5]"
        foreach group {in rs other} {
            if {![dict exists $groups $group]} {
                dict set groups $group {}
            }
        }
        set others [concat [dict get $groups other] [dict get $groups rs]]
        set in_east [expr {[llength [dict get $groups in]] ? [tcl::mathfunc::max {*}[dict get $groups in]] : "none"}]
        set rest_west [expr {[llength $others] ? [tcl::mathfunc::min {*}$others] : "none"}]
        ::check [expr {$in_east ne "none" && $rest_west ne "none" && $in_east < $rest_west}] \
            "$level: in_* pins west of every other pin (up to x $in_east, others from x $rest_west)"
        set others [concat [dict get $groups other] [dict get $groups in]]
        set rs_west [expr {[llength [dict get $groups rs]] ? [tcl::mathfunc::min {*}[dict get $groups rs]] : "none"}]
        set rest_east [expr {[llength $others] ? [tcl::mathfunc::max {*}$others] : "none"}]
        ::check [expr {$rs_west ne "none" && $rest_east ne "none" && $rs_west > $rest_east}] \
            "$level: rs_* pins east of every other pin (from x $rs_west, others up to x $rest_east)"

        # Check that every pin sits on a vertical track, and that the outline is whole sites and row pairs
        set offsets {}
        set off_track {}
        foreach bterm [$block getBTerms] {
            if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [lindex [$bterm getBPins] 0]
            set shape [lindex [$pin getBoxes] 0]
            set tracks [::vertical_tracks $block [$shape getTechLayer]]
            if {![llength $tracks]} {
                lappend off_track "[$bterm getName]:no-tracks"
                continue
            }
            lassign $tracks origin step
            set offset [::track_offset [expr {([$shape xMin] + [$shape xMax]) / 2}] $origin $step]
            lappend offsets $offset
            if {$offset != 0} {
                lappend off_track "[$bterm getName]:[expr {$offset / double($micron)}]"
            }
        }
        set largest [expr {[llength $offsets] ? [tcl::mathfunc::max {*}$offsets] / double($micron) : "none"}]
        ::check [expr {[llength $offsets] && ![llength $off_track]}] \
            "$level: [llength $offsets] pins on the vertical tracks, largest offset $largest um [join [lrange $off_track 0 4] {, }]"

        # Check each new pin: on the south edge, in one run with the other cfg_* pins along the edge, and on a
        # vertical track both where it stands (R0 and MX copies) and mirrored about the outline's middle (MY and R180)
        set order [lsort -real -index 1 [lmap bterm [$block getBTerms] {
            if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
            set pin_box [[lindex [$bterm getBPins] 0] getBBox]
            list [$bterm getName] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        }]]
        foreach name $new_pins {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                ::check 0 "$level: new pin $name exists"
                continue
            }
            set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            lassign [::box $shape $micron] left bottom right top
            set side [::edge [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}] $die]
            set places [lsearch -all -glob [lmap item $order {lindex $item 0}] {cfg_*}]
            set run [expr {[llength $places] && [lindex $places end] - [lindex $places 0] + 1 == [llength $places]}]
            set neighbours [lmap index $places {lindex $order $index 0}]
            ::check [expr {$side eq "bottom" && $run && $name in $neighbours}] \
                "$level: new pin $name on the $side edge, the cfg_* pins in one run along it ([llength $places] pins, [lindex $neighbours 0] to [lindex $neighbours end])"
            set tracks [::vertical_tracks $block [$shape getTechLayer]]
            if {![llength $tracks]} {
                ::check 0 "$level: new pin $name on a layer with vertical tracks"
                continue
            }
            lassign $tracks origin step
            set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set outline [$block getDieArea]
            set mirrored [expr {[$outline xMin] + [$outline xMax] - $centre}]
            set offset [::track_offset $centre $origin $step]
            set mirrored_offset [::track_offset $mirrored $origin $step]
            ::check [expr {$offset == 0 && $mirrored_offset == 0}] [format \
                "%s: new pin %s on a vertical track at x %.2f um (offset %s um) and mirrored at x %.2f um (offset %s um)" \
                $level $name [expr {$centre / double($micron)}] [expr {$offset / double($micron)}] \
                [expr {$mirrored / double($micron)}] [expr {$mirrored_offset / double($micron)}]]
        }

        set width [expr {$die_right - $die_left}]
        set height [expr {$die_top - $die_bottom}]
        set sites [expr {$width / 0.48}]
        set pairs [expr {$height / 7.56}]
        ::check [expr {abs($sites - round($sites)) < 1e-6 && abs($pairs - round($pairs)) < 1e-6}] \
            [format "%s: outline %.2f x %.2f um, %.3f sites of 0.48 um and %.3f row pairs of 7.56 um" $level $width $height $sites $pairs]
    } elseif {$partition} {
        # Check the partition's macro corners
        foreach {pattern corner} {*_2P_1024x32_* north-west *_2P_256x32_* north-east} {
            set found 0
            foreach inst $macros {
                if {[string match $pattern [[$inst getMaster] getName]]} {
                    lassign [::box [$inst getBBox] $micron] left bottom right top
                    set north [expr {$die_top - $top - $halo < 3.78}]
                    set side [expr {$corner eq "north-west" ? $left - $die_left - $halo < 0.48 : $die_right - $right - $halo < 0.48}]
                    set found [expr {$north && $side && [$inst getOrient] eq "R0"}]
                }
            }
            ::check $found "$level: [string map {* {}} $pattern] buffer at R0 in the $corner corner"
        }

        # Check the pin sides: the input stream west, the rest east, the clock and reset at the middle
        set misplaced {}
        foreach bterm [$block getBTerms] {
            if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
                continue
            }
            set name [$bterm getName]
            set pin [lindex [$bterm getBPins] 0]
            lassign [::box [$pin getBBox] $micron] left bottom right top
            set side [::edge [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}] $die]
            if {[string match in_* $name]} {
                set want left
            } else {
                set want right
            }
            if {$side ne $want} {
                lappend misplaced "$name:$side"
            }
            if {$name in {clk rst_n}} {
                set middle [expr {($die_top + $die_bottom) / 2}]
                ::check [expr {abs(($bottom + $top) / 2 - $middle) < 0.05 * ($die_top - $die_bottom)}] "$level: $name at the middle of the east edge"
            }
        }
        ::check [expr {![llength $misplaced]}] "$level: in_* on the west edge, all other pins on the east edge [lrange $misplaced 0 5]"
    }
    if {$partition} {
        # Check the density of the logic rows and of the whole outline
        set logic [expr {$cell_area / $row_area}]
        set limit [expr {[dict get $config FEC_LOGIC_DENSITY] + 0.02}]
        set detail [expr {$layout_cells != $cell_area ? [format " (%.1f%% in the layout checked)" [expr {100 * $layout_cells / $row_area}]] : ""}]
        ::check [expr {$logic <= $limit}] [format "%s: logic rows at %.1f%% density%s, at most %.0f%%" $level [expr {100 * $logic}] $detail [expr {100 * $limit}]]
        set outline_area [expr {($die_right - $die_left) * ($die_top - $die_bottom)}]
        puts [format "%s: utilization %.1f%% of the outline (%.0f um2 of cells, %.0f um2 of macros)" \
            $level [expr {100 * ($cell_area + $macro_area) / $outline_area}] $cell_area $macro_area]

        # Check the one scan chain
        set share [::scan_share $block $level]
        set scan_in [[$block findBTerm scan_in] getNet]
        lassign [::trace_chain $block $scan_in] length last end_net
        set ends_out [::reaches_port $end_net scan_out 8]
        set faults [::off_chain $share]
        ::check [expr {$length == [llength $share] && $ends_out && ![llength $faults]}] \
            "$level: one chain from scan_in to scan_out through all [llength $share] scan flip-flops ($length)[join [lmap fault $faults {string cat ", " $fault}] {}]"
        ::check [expr {![string match *stage_first* $last]}] "$level: the chain does not end on a synchronizer's first stage"
    } else {
        # Check the pads: 16 on each edge, named for that edge, in the order of their names
        foreach {letter side} {w left e right n top s bottom} {
            set pads {}
            foreach inst [$block getInsts] {
                if {[regexp "u_pad_${letter}(\\d\\d)_" [$inst getName]] && [[$inst getMaster] isPad]} {
                    lassign [::box [$inst getBBox] $micron] left bottom right top
                    set position [expr {$side in {left right} ? ($bottom + $top) / 2 : ($left + $right) / 2}]
                    set near [expr {$side eq "left" ? $left - $die_left : $side eq "right" ? $die_right - $right
                        : $side eq "top" ? $die_top - $top : $bottom - $die_bottom}]
                    lappend pads [list [$inst getName] $position $near]
                }
            }
            set in_order [expr {[lsort [lmap pad $pads {lindex $pad 0}]] eq [lmap pad [lsort -real -index 1 $pads] {lindex $pad 0}]}]
            set at_edge [expr {[llength $pads] && [tcl::mathfunc::max {*}[lmap pad $pads {lindex $pad 2}]] < 200}]
            ::check [expr {[llength $pads] == 16 && $in_order && $at_edge}] "$level: 16 pads on the $side edge in name order ([llength $pads])"
        }
        ::check [expr {abs(($die_right - $die_left) - ($die_top - $die_bottom)) < 0.01}] "$level: the die is square"

        # Check the pads against the bonding table: each lead's pad and pin on its edge, in lead order
        set bonding [expr {[info exists ::env(FEC_BONDING)] ? $::env(FEC_BONDING) : "$root/doc/bonding.rst"}]
        set table {}
        if {[file exists $bonding]} {
            set handle [open $bonding]
            set text [::bonding_table [read $handle] $quad]
            close $handle
            foreach {- lead edge pad pin} [regexp -all -inline {\* - (\d+)\s+- (\w+)\s+- ``(\w+)``\s+- ``([^`]+)``} $text] {
                lappend table [list $lead [string tolower $edge] $pad $pin]
            }
        }
        set leads [lsort -integer [lmap row $table {lindex $row 0}]]
        set all_leads {}
        for {set lead 1} {$lead <= 64} {incr lead} {
            lappend all_leads $lead
        }
        ::check [expr {$leads eq $all_leads}] "$level: the bonding table $bonding lists leads 1 to 64 once ([llength $table] rows)"
        set placed {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isPad] && [regexp {(u_pad_\w+)$} [$inst getName] -> pad]} {
                lassign [::box [$inst getBBox] $micron] left bottom right top
                set gaps [list west [expr {$left - $die_left}] south [expr {$bottom - $die_bottom}] \
                    east [expr {$die_right - $right}] north [expr {$die_top - $top}]]
                set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
                set along [dict get [list west [expr {-$top}] south $left east $bottom north [expr {-$left}]] $edge]
                set pin [string tolower [string range [[$inst getMaster] getName] 12 end]]
                set pad_pin [$inst findITerm pad]
                if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL" && [llength [[$pad_pin getNet] getBTerms]]} {
                    set pin [[lindex [[$pad_pin getNet] getBTerms] 0] getName]
                }
                dict set placed $pad [list $edge $along $pin]
            }
        }
        foreach {edge first} {west 1 south 17 east 33 north 49} {
            set wanted [lmap row [lsort -integer -index 0 [lsearch -all -inline -index 1 $table $edge]] {lindex $row 2}]
            set found [lmap item [lsort -real -index 1 [lmap pad [dict keys $placed] {
                if {[lindex [dict get $placed $pad] 0] ne $edge} continue
                list $pad [lindex [dict get $placed $pad] 1]
            }]] {lindex $item 0}]
            set wrong_pins {}
            foreach row [lsearch -all -inline -index 1 $table $edge] {
                lassign $row lead - pad pin
                if {[dict exists $placed $pad] && [lindex [dict get $placed $pad] 2] ne $pin && [lindex [dict get $placed $pad] 2] ne [string tolower $pin]} {
                    lappend wrong_pins "$lead:$pad:[lindex [dict get $placed $pad] 2]"
                }
            }
            set same [expr {[llength $wanted] == 16 && $wanted eq $found && ![llength $wrong_pins]}]
            set detail [expr {$same ? "" : "placed [lrange $found 0 15] pins [lrange $wrong_pins 0 3]"}]
            ::check $same "$level: $edge pads match leads $first to [expr {$first + 15}] of the bonding table $detail"
        }

        # Check the channels' places
        set channels [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
        if {$quad} {
            # Check the 2 x 2 array: columns and rows aligned, the strip between the rows and the
            # channels between the columns
            set boxes [lmap inst $channels {::box [$inst getBBox] $micron}]
            set aligned [expr {[llength $boxes] == 4}]
            if {$aligned} {
                lassign $boxes north_west north_east south_west south_east
                foreach {first second index} {north_west south_west 0 north_east south_east 0 north_west north_east 1 south_west south_east 1} {
                    if {abs([lindex [set $first] $index] - [lindex [set $second] $index]) > 0.01} {
                        set aligned 0
                    }
                }
                set strip [expr {[lindex $north_west 1] - [lindex $south_west 3]}]
                set north_gap [expr {[lindex $north_east 0] - [lindex $north_west 2]}]
                set south_gap [expr {[lindex $south_east 0] - [lindex $south_west 2]}]
                set aligned [expr {$aligned && $strip > 2 * $halo && $north_gap > 2 * $halo && $south_gap > 2 * $halo}]
                ::check $aligned [format "%s: four channels in a 2 x 2 array, strip %.2f um high between the rows, %.2f um and %.2f um between the columns" \
                    $level $strip $north_gap $south_gap]
            } else {
                ::check 0 "$level: four channels in a 2 x 2 array ([llength $boxes] found)"
            }

            # Report the pad margin, the core and the die
            set margins [list [expr {[lindex $core 0] - $die_left}] [expr {[lindex $core 1] - $die_bottom}] \
                [expr {$die_right - [lindex $core 2]}] [expr {$die_top - [lindex $core 3]}]]
            puts [format "%s: die %.2f x %.2f um (%.3f mm2), core %.2f x %.2f um, pad margin west %.2f south %.2f east %.2f north %.2f um" \
                $level [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] \
                [expr {($die_right - $die_left) * ($die_top - $die_bottom) / 1e6}] \
                [expr {[lindex $core 2] - [lindex $core 0]}] [expr {[lindex $core 3] - [lindex $core 1]}] {*}$margins]
            set spread [expr {[tcl::mathfunc::max {*}$margins] - [tcl::mathfunc::min {*}$margins]}]
            ::check [expr {$spread < 0.48}] [format "%s: pad margins within one site of each other (%.2f um apart)" $level $spread]

            # Check each partition's pins against the chip's vertical tracks, in its orientation
            foreach inst $channels {
                set offsets {}
                set off_track {}
                foreach iterm [$inst getITerms] {
                    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                        continue
                    }
                    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
                    set layer [$shape getTechLayer]
                    if {$layer eq "NULL" || [$layer getDirection] ne "VERTICAL"} {
                        continue
                    }
                    set tracks [::vertical_tracks $block $layer]
                    if {![llength $tracks]} {
                        lappend off_track "[[$iterm getMTerm] getName]:no-tracks"
                        continue
                    }
                    lassign $tracks origin step
                    set pin_box [$iterm getBBox]
                    set offset [::track_offset [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $origin $step]
                    lappend offsets $offset
                    if {$offset != 0} {
                        lappend off_track "[[$iterm getMTerm] getName]:[expr {$offset / double($micron)}]"
                    }
                }
                set largest [expr {[llength $offsets] ? [tcl::mathfunc::max {*}$offsets] / double($micron) : "none"}]
                ::check [expr {[llength $offsets] && ![llength $off_track]}] \
                    "$level: [$inst getName] [$inst getOrient], [llength $offsets] pins on the vertical tracks, largest offset $largest um [join [lrange $off_track 0 4] {, }]"

                # Check each new pin of this copy on its own
                foreach name $new_pins {
                    set iterm [$inst findITerm $name]
                    if {$iterm eq "NULL"} {
                        ::check 0 "$level: [$inst getName] has the new pin $name"
                        continue
                    }
                    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
                    set tracks [::vertical_tracks $block $layer]
                    set pin_box [$iterm getBBox]
                    set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
                    set offset [expr {[llength $tracks] ? [::track_offset $centre {*}$tracks] : "none"}]
                    ::check [expr {$offset eq "0"}] [format "%s: %s %s, new pin %s on a vertical track at x %.2f um (offset %s um)" \
                        $level [$inst getName] [$inst getOrient] $name [expr {$centre / double($micron)}] \
                        [expr {$offset eq "none" ? "none, no tracks" : $offset / double($micron)}]]
                }
            }
        } else {
            set spacing [dict get $config FEC_CHANNEL_SPACING]
            set stacked [expr {[llength $channels] == 3}]
            for {set index 1} {$index < [llength $channels]} {incr index} {
                lassign [::box [[lindex $channels [expr {$index - 1}]] getBBox] $micron] x0 north_bottom
                lassign [::box [[lindex $channels $index] getBBox] $micron] x1 south_bottom south_right south_top
                set gap [expr {$north_bottom - $south_top}]
                if {abs($x0 - $x1) > 0.01 || $gap < $spacing - 0.01 || $gap > $spacing + 3.79} {
                    set stacked 0
                }
            }
            lassign [::box [[lindex $channels 0] getBBox] $micron] west
            set strip [expr {$west - [lindex $core 0]}]
            ::check $stacked "$level: three channels stacked north to south, $spacing um apart"
            ::check [expr {abs($strip - [dict get $config FEC_STRIP_WEST]) < 0.5}] [format "%s: west strip %.2f um" $level $strip]
        }

        # Check the utilization over all levels
        set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
        set channel_area [expr {[dict get $channel_contents cell_area_um2] + [dict get $channel_contents macro_area_um2]}]
        set all [expr {($cell_area + [llength $channels] * $channel_area) / $core_area}]
        set target [dict get $config FEC_UTILIZATION]
        set spares [expr {$spare_area + [llength $channels] * ([dict exists $channel_contents spare_area_um2] ? [dict get $channel_contents spare_area_um2] : 0)}]
        set notes {}
        if {$spares > 0} {
            lappend notes [format "spare cells %.0f um2 or %.2f points" $spares [expr {100 * $spares / $core_area}]]
        }
        if {[dict exists $channel_contents layout_cell_area_um2] && $layout_cells != $cell_area} {
            set layout_all [expr {($layout_cells + [llength $channels] * ([dict get $channel_contents layout_cell_area_um2]
                + [dict get $channel_contents macro_area_um2])) / $core_area}]
            lappend notes [format "%.1f%% in the layouts checked" [expr {100 * $layout_all}]]
        }
        set detail [expr {[llength $notes] ? " ([join $notes {, }])" : ""}]
        ::check [expr {abs($all - $target) <= 0.025}] [format "%s: %.1f%% of the core over all levels%s, target %.0f%% within 2.5 points" \
            $level [expr {100 * $all}] $detail [expr {100 * $target}]]

        # Check the chains through the channels, balanced within 10%
        set share [::scan_share $block $level]
        set lengths {}
        set chain_channels {}
        set chain_count 0
        foreach inst [$block getInsts] {
            if {[regexp {u_pad_s\d\d_scan_in\d+$} [$inst getName]] && [$inst findITerm p2c] ne "NULL"} {
                incr chain_count
            }
        }
        for {set chain 0} {$chain < $chain_count} {incr chain} {
            set start ""
            foreach inst [$block getInsts] {
                if {[regexp "u_pad_s\\d\\d_scan_in$chain\$" [$inst getName]] && [$inst findITerm p2c] ne "NULL"} {
                    set start [[$inst findITerm p2c] getNet]
                }
            }
            lassign [::trace_chain $block $start] length last end_net
            set ends_out [::reaches_pad $end_net "u_pad_s\\d\\d_scan_out$chain\$" 8]
            ::check $ends_out "$level: chain $chain from scan_in\[$chain\] to scan_out\[$chain\], $length registers"
            if {$quad} {
                puts "$level: chain $chain passes [expr {[llength $::chain_blocks] ? [join $::chain_blocks {, }] : {no channel}}]"
                lappend chain_channels {*}$::chain_blocks
            }
            lappend lengths $length
        }
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest [tcl::mathfunc::max {*}$lengths]
        ::check [expr {$longest <= 1.1 * $shortest}] "$level: chains balanced within 10% ($lengths)"
        set faults [::off_chain $share]
        ::check [expr {[tcl::mathop::+ {*}$lengths] == [llength $share] + [llength $channels] * [dict get $channel_contents scan_flops]
            && ![llength $faults]}] "$level: every scan flip-flop is on a chain[join [lmap fault $faults {string cat ", " $fault}] {}]"
        if {$quad} {
            set names [lsort [lmap inst $channels {string map {\\ {}} [$inst getName]}]]
            ::check [expr {[lsort $chain_channels] eq $names}] "$level: every channel on exactly one chain"
        }
    }
    odb::dbDatabase_destroy $db
}

puts "floorplan: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
