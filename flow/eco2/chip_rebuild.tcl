# Chip database on the new partition abstract

# OpenDB freezes a master once it is read, so the partition's new pin can only enter through a new
# database: the spare chip goes out as DEF and comes back in over the new abstract.
set base_path $::env(FEC_ECO2_BASE)
set results $::env(RESULTS_DIR)
puts "Rebuild: spare chip $base_path"

# Note what DEF leaves out, or a block's layout as a whole
proc ::layout_counts {block} {
    set counts [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict incr counts "cells: macros"
        } elseif {[$master isPad]} {
            dict incr counts "cells: pads and bond pads"
        } elseif {[$master getType] eq "CORE_SPACER"} {
            dict incr counts "cells: fill"
        } elseif {[string match spare_* [$inst getName]]} {
            dict incr counts "cells: spares and ties"
        } else {
            dict incr counts "cells: other"
        }
        dict incr counts "cells placed [$inst getPlacementStatus]"
        if {[$inst isDoNotTouch]} {
            dict incr counts "cells dont_touch"
        }
    }
    foreach net [$block getNets] {
        dict incr counts [expr {[$net isSpecial] ? "nets: special" : "nets: signal"}]
        if {[$net getWire] ne "NULL"} {
            dict incr counts "nets with wires"
            dict incr counts "wire shapes" [[$net getWire] count]
        }
        dict incr counts "routing guides" [llength [$net getGuides]]
        if {[$net getNonDefaultRule] ne "NULL"} {
            dict incr counts "nets on a non-default rule"
        }
        foreach swire [$net getSWires] {
            dict incr counts "special wire shapes" [llength [$swire getWires]]
        }
        foreach iterm [$net getITerms] {
            dict incr counts "connections"
        }
        if {[$net isDoNotTouch]} {
            dict incr counts "nets dont_touch"
        }
    }
    foreach {key objects} [list fills [$block getFills] blockages [$block getBlockages] \
                               obstructions [$block getObstructions] "non-default rules" [$block getNonDefaultRules] \
                               rows [$block getRows] "track grids" [$block getTrackGrids] regions [$block getRegions] \
                               vias [$block getVias] "global connections" [$block getGlobalConnects] \
                               ports [$block getBTerms]] {
        dict set counts $key [llength $objects]
    }
    foreach region [$block getRegions] {
        dict incr counts "region members" [llength [$region getRegionInsts]]
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            dict incr counts "port pins placed [$bpin getPlacementStatus]"
        }
    }
    return $counts
}
proc ::layout_frame {block} {
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set ports {}
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        lappend ports [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $shapes]
    }
    return [concat [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax] core [$core xMin] [$core yMin] \
                      [$core xMax] [$core yMax]] [lsort $ports]]
}

# Read the spare chip into a database of its own and write it as DEF
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_path
set base [[$base_db getChip] getBlock]
set base_def $results/6_0_base.def
odb::write_def $base $base_def
puts "Rebuild: [llength [$base getInsts]] cells and [llength [$base getNets]] nets written to $base_def"

# Read the kit, the pads and the new partition abstract, then the DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
set partition [[ord::get_db] findMaster fec_channel]
if {$partition eq "NULL" || [$partition findMTerm cfg_ahead_off] eq "NULL"} {
    error "Rebuild: the partition abstract in ADDITIONAL_LEFS has no pin cfg_ahead_off"
}
read_def $base_def
set block [ord::get_db_block]

# Restore what DEF does not carry: dont_touch, firm placement, the routing guides and the supply rules
# The detailed router reroutes only nets that have guides, so without them it cannot clear a violation
# on a net that the ECO does not touch.
set restored 0
foreach inst [$base getInsts] {
    set copy [$block findInst [$inst getName]]
    if {$copy eq "NULL"} {
        continue
    }
    if {[$inst isDoNotTouch] != [$copy isDoNotTouch]} {
        $copy setDoNotTouch [$inst isDoNotTouch]
        incr restored
    }
    if {[$inst getPlacementStatus] ne [$copy getPlacementStatus]} {
        $copy setPlacementStatus [$inst getPlacementStatus]
        incr restored
    }
}
foreach net [$base getNets] {
    set copy [$block findNet [$net getName]]
    if {$copy ne "NULL" && [$net isDoNotTouch] != [$copy isDoNotTouch]} {
        $copy setDoNotTouch [$net isDoNotTouch]
        incr restored
    }
}
foreach bterm [$base getBTerms] {
    set copy [$block findBTerm [$bterm getName]]
    if {$copy eq "NULL"} {
        continue
    }
    foreach bpin [$bterm getBPins] copy_pin [$copy getBPins] {
        if {$bpin ne "" && $copy_pin ne "" && [$bpin getPlacementStatus] ne [$copy_pin getPlacementStatus]} {
            $copy_pin setPlacementStatus [$bpin getPlacementStatus]
            incr restored
        }
    }
}
set tech [[ord::get_db] getTech]
set guides 0
foreach net [$base getNets] {
    set copy [$block findNet [$net getName]]
    foreach guide [$net getGuides] {
        set new_guide [odb::dbGuide_create $copy [$tech findLayer [[$guide getLayer] getName]] \
                         [$tech findLayer [[$guide getViaLayer] getName]] [$guide getBox] [$guide isCongested]]
        $new_guide setIsJumper [$guide isJumper]
        $new_guide setIsConnectedToTerm [$guide isConnectedToTerm]
        incr guides
    }
}
foreach rule [$base getGlobalConnects] {
    add_global_connection -net [[$rule getNet] getName] -inst_pattern [$rule getInstPattern] \
      -pin_pattern [$rule getPinPattern]
}
puts "Rebuild: $restored flags restored, $guides routing guides and [llength [$base getGlobalConnects]] supply connection rules copied"

# FEC_ECO2_BREAK=rebuild moves one fill cell by a site, to see the comparison below fail
if {[info exists ::env(FEC_ECO2_BREAK)] && $::env(FEC_ECO2_BREAK) eq "rebuild"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            $inst setLocation {*}[lmap value [$inst getLocation] offset {480 0} {expr {$value + $offset}}]
            puts "Rebuild: FEC_ECO2_BREAK=rebuild moved [$inst getName]"
            break
        }
    }
}

# Compare the two layouts: the DEF that each writes, the counts and the frame
set rebuilt_def $results/6_0_rebuilt.def
write_def $rebuilt_def
set failures 0
if {[catch {exec diff $base_def $rebuilt_def} difference]} {
    puts "Rebuild: FAIL the DEF of the rebuilt chip differs\n[join [lrange [split $difference \n] 0 19] \n]"
    incr failures
}
set report [open $::env(REPORTS_DIR)/6_0_rebuild.txt w]
puts $report "Round trip of the spare chip through DEF onto the new partition abstract"
puts $report "spare chip: $base_path"
puts $report [format "%-34s %10s %10s" figure "spare chip" rebuilt]
set base_counts [::layout_counts $base]
set counts [::layout_counts $block]
foreach key [lsort [lsort -unique [concat [dict keys $base_counts] [dict keys $counts]]]] {
    set before [expr {[dict exists $base_counts $key] ? [dict get $base_counts $key] : 0}]
    set after [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
    set line [format "%-34s %10d %10d" $key $before $after]
    if {$before != $after} {
        append line "  differs"
        incr failures
    }
    puts $report $line
    puts "Rebuild: $line"
}
if {[::layout_frame $base] ne [::layout_frame $block]} {
    foreach before [::layout_frame $base] after [::layout_frame $block] {
        if {$before ne $after} {
            puts "Rebuild: FAIL spare chip $before, rebuilt $after"
            break
        }
    }
    puts $report "die, core, ports and port shapes: differ"
    incr failures
} else {
    puts $report "die, core, ports and port shapes: equal"
}
puts $report "DEF written by each database: [expr {$failures ? "see the log" : "equal"}]"
puts $report "module records of the synthesis hierarchy (not carried by DEF): [llength [$base getModInsts]] before, [llength [$block getModInsts]] after"
close $report
if {$failures} {
    error "Rebuild: $failures differences between the spare chip and its rebuilt database"
}

# Check the new pin on every partition
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fec_channel"} {
        set iterm [$inst findITerm cfg_ahead_off]
        if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
            error "Rebuild: [$inst getName] has no free pin cfg_ahead_off"
        }
    }
}
puts "Rebuild: DEF, counts, die, core and ports equal; the partitions carry cfg_ahead_off"

write_db $results/6_0_rebuilt.odb
