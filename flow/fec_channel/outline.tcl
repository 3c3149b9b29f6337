# Partition outline

source $::env(FEC_FLOW)/lib/measure.tcl

# Measure the contents
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo $::env(FEC_HALO)
set site 0.48
set row 3.78
set cell_area [::fec_cell_area $block]
set logic_area [expr {$cell_area * $::env(FEC_GROWTH)}]
set free_area [expr {$logic_area / $::env(FEC_LOGIC_DENSITY)}]

foreach {name pattern} {backtrack *_2P_1024x32_* path *_1P_256x16_* codeword *_2P_256x32_*} {
    set master [[::fec_find_macro $block $pattern] getMaster]
    set width($name) [expr {double([$master getWidth]) / $micron}]
    set height($name) [expr {double([$master getHeight]) / $micron}]
}

# Set the width by the top row: halo, backtrack buffer, shared halo, codeword buffer, halo
set backtrack_x [::fec_ceil $halo $site]
set codeword_x [::fec_ceil [expr {$backtrack_x + $width(backtrack) + $halo}] $site]
set outline_width [::fec_ceil [expr {$codeword_x + $width(codeword) + $halo}] $site]

# Count the area that the macros and their halos take from the logic
set gap [expr {$codeword_x - $backtrack_x - $width(backtrack)}]
set blocked [expr {($width(backtrack) + 2 * $halo) * ($height(backtrack) + 2 * $halo)
                 + ($width(codeword) + 2 * $halo) * ($height(codeword) + 2 * $halo)
                 - max(0.0, 2 * $halo - $gap) * ($height(codeword) + 2 * $halo)
                 + ($width(path) + 2 * $halo) * ($height(path) + 2 * $halo)}]

# Set the height for the logic at its density, and no lower than the macro column under the codeword buffer
set outline_height [::fec_ceil [expr {($free_area + $blocked) / $outline_width}] $row]
set column [expr {$height(codeword) + $height(path) + 4 * $halo + 20 * $row}]
if {$outline_height < $column} {
    set outline_height [::fec_ceil $column $row]
}

puts [format "Outline: cells %.0f um2, with growth %.0f um2, free area needed %.0f um2" $cell_area $logic_area $free_area]
puts [format "Outline: macros and halos %.0f um2, outline %.2f x %.2f um" $blocked $outline_width $outline_height]
puts [format "Outline: logic density at this growth %.3f" \
    [expr {$logic_area / ($outline_width * $outline_height - $blocked)}]]

# Hand the outline to the floorplan step
# The rows start one row and two sites inside the outline, so that the rails and their vias stay inside it.
set ::env(DIE_AREA) "0 0 $outline_width $outline_height"
set ::env(CORE_AREA) "[expr {2 * $site}] $row [expr {$outline_width - 2 * $site}] [expr {$outline_height - $row}]"
