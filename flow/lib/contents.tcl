# Placed contents of a level

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Sum the standard cells and macros by master class
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cells 0
set flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isPad] && ![$master isFiller] && ![$master isEndCap]} {
        incr cells
        if {[$inst findITerm SCD] ne "NULL"} {
            incr flops
        }
        set cell_area [expr {$cell_area + $area}]
    }
}
set die [$block getDieArea]

# Write them beside the database for the chip's floorplan and the checks
set path $::env(RESULTS_DIR)/$::env(DESIGN_NAME).contents
set out [open $path w]
puts $out "cells $cells"
puts $out "scan_flops $flops"
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "macro_area_um2 %.1f" $macro_area]
puts $out [format "width_um %.3f" [expr {double([$die dx]) / $micron}]]
puts $out [format "height_um %.3f" [expr {double([$die dy]) / $micron}]]
close $out
puts "Contents: $cells cells, [format %.0f $cell_area] um2 of cells, [format %.0f $macro_area] um2 of macros, in $path"
