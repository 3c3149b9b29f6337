# Supply shapes and contents of a level

set path $::env(IR_ODB)
set out_path $::env(IR_SHAPES)
puts "ir_levels: reading $path"
read_db $path
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Write one shape in um
proc shape {out kind layer box owner} {
    puts $out [format "%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%s" $kind $layer \
        [expr {[$box xMin] / $::micron}] [expr {[$box yMin] / $::micron}] \
        [expr {[$box xMax] / $::micron}] [expr {[$box yMax] / $::micron}] $owner]
}

# Write a via's cut layer, cut count and cut area, placed at a point, and its metal as wires
proc via {out via_boxes origin_x origin_y owner} {
    set cuts 0
    set cut_area 0.0
    set layers {}
    set left 1e12
    set bottom 1e12
    set right -1e12
    set top -1e12
    foreach box $via_boxes {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} {
            incr cuts
            set cut_layer [$layer getName]
            set cut_area [expr {$cut_area + [$box getDX] * [$box getDY] / $::micron / $::micron}]
            set left [expr {min($left, [$box xMin])}]
            set bottom [expr {min($bottom, [$box yMin])}]
            set right [expr {max($right, [$box xMax])}]
            set top [expr {max($top, [$box yMax])}]
        } else {
            lappend layers [$layer getName]
            puts $out [format "wire\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%s" [$layer getName] \
                [expr {([$box xMin] + $origin_x) / $::micron}] [expr {([$box yMin] + $origin_y) / $::micron}] \
                [expr {([$box xMax] + $origin_x) / $::micron}] [expr {([$box yMax] + $origin_y) / $::micron}] $owner:via]
        }
    }
    if {$cuts == 0} {
        error "via without cuts at $origin_x $origin_y"
    }
    puts $out [format "via\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%s\t%d\t%.5f\t%s" $cut_layer \
        [expr {($left + $origin_x) / $::micron}] [expr {($bottom + $origin_y) / $::micron}] \
        [expr {($right + $origin_x) / $::micron}] [expr {($top + $origin_y) / $::micron}] \
        $owner $cuts $cut_area [join [lsort -unique $layers] ,]]
}

# Place a point of a master by the instance's orientation and origin
# The database's own transform is not reachable from Tcl here, so the orientations are spelled out.
proc place {orient origin_x origin_y x y} {
    switch $orient {
        R0 { set point [list $x $y] }
        R90 { set point [list [expr {-$y}] $x] }
        R180 { set point [list [expr {-$x}] [expr {-$y}]] }
        R270 { set point [list $y [expr {-$x}]] }
        MY { set point [list [expr {-$x}] $y] }
        MYR90 { set point [list [expr {-$y}] [expr {-$x}]] }
        MX { set point [list $x [expr {-$y}]] }
        MXR90 { set point [list $y $x] }
        default { error "unknown orientation $orient" }
    }
    return [list [expr {[lindex $point 0] + $origin_x}] [expr {[lindex $point 1] + $origin_y}]]
}

set out [open $out_path w]
puts $out "# Supply shapes of $path, written by tests/power/ir_levels.tcl"
foreach name [split $::env(IR_NETS) ,] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in $path"
    }

    # Dump the special wires and their vias
    set wires 0
    set vias 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set tech_via [$box getTechVia]
                set via_boxes [expr {$tech_via ne "NULL" ? [$tech_via getBoxes] : [[$box getBlockVia] getBoxes]}]
                lassign [$box getViaXY] x y
                via $out $via_boxes $x $y "$name:swire"
                incr vias
            } else {
                shape $out wire [[$box getTechLayer] getName] $box "$name:swire:[$box getWireShapeType]"
                incr wires
            }
        }
    }

    # Dump the block pins, which sign-off turns into wires
    set pins 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                shape $out wire [[$box getTechLayer] getName] $box "$name:pin"
                incr pins
            }
        }
    }

    # Dump the supply pins of macros and pads, placed
    set cell_shapes 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match CORE* [[$inst getMaster] getType]]} {
            continue
        }
        lassign [$inst getOrigin] origin_x origin_y
        set orient [$inst getOrient]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box isVia]} {
                    continue
                }
                lassign [place $orient $origin_x $origin_y [$box xMin] [$box yMin]] x0 y0
                lassign [place $orient $origin_x $origin_y [$box xMax] [$box yMax]] x1 y1
                set placed [odb::new_Rect]
                $placed init [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]
                shape $out wire [[$box getTechLayer] getName] $placed "$name:cell:[[$inst getMaster] getName]:[$inst getName]"
                incr cell_shapes
            }
        }
    }

    # Dump the outline of every instance on the net by kind: macro, standard cell or pad
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set kind [expr {[$master isBlock] ? "macro" : [string match CORE* [$master getType]] ? "cell" : "pad"}]
        shape $out $kind [$master getName] [$inst getBBox] "$name:[$inst getName]"
    }
    puts "ir_levels: $name has $wires wires, $vias vias, $pins pin shapes, $cell_shapes macro and pad pin shapes, [llength [$net getITerms]] instance pins"
}

# Sum the standard cells and macros as the floorplan check does, without fill and decap (CORE SPACER)
# The spare cells (spare_*) count as cells and are summed apart as well.
set cells 0
set cell_area 0.0
set macro_area 0.0
set macros 0
set spares 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[string match CORE* [$master getType]] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
            incr spares
        }
    }
}
set core [$block getCoreArea]
puts $out [format "contents\tcells\t%d\t%.4f\t%d\t%.4f\t%.4f\t%d\t%.4f" $cells $cell_area $macros $macro_area \
    [expr {[$core dx] * double([$core dy]) / $micron / $micron}] $spares $spare_area]
close $out
puts [format "ir_levels: %d cells of %.1f um2 (%d spare cells of %.1f um2), %d macros of %.1f um2, written to %s" \
    $cells $cell_area $spares $spare_area $macros $macro_area $out_path]
