# Quad partition outline

source $::env(FEC_FLOW)/lib/measure.tcl

# Measure the contents
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo $::env(FEC_HALO)
set density $::env(FEC_LOGIC_DENSITY)
set growth $::env(FEC_GROWTH)
set site 0.48
set row_pair 7.56
set cell_area [::fec_cell_area $block]
set logic_area [expr {$cell_area * $growth}]
set free_area [expr {$logic_area / $density}]

foreach {name pattern} {backtrack *_2P_1024x32_* path *_1P_256x16_* codeword *_2P_256x32_*} {
    set master [[::fec_find_macro $block $pattern] getMaster]
    set width($name) [expr {double([$master getWidth]) / $micron}]
    set height($name) [expr {double([$master getHeight]) / $micron}]
}

# Measure the deinterleaver and read port, which sit in the band under the codeword buffer
set band_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
    if {![string match u_deinterleave* [$inst getName]]} {
        continue
    }
    set master [$inst getMaster]
    set twin [$db findMaster [regsub {^sg13g2_(df)} [$master getName] {sg13g2_s\1}]]
    if {$twin ne "NULL"} {
        set master $twin
    }
    set band_area [expr {$band_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
if {$band_area == 0.0} {
    error "Outline: no cell of u_deinterleave found"
}

# Set the width by the north row: halo, backtrack buffer, shared halo, path memory, halo
# A whole number of sites keeps every pin of a mirrored copy on the vertical tracks.
set backtrack_x [::fec_ceil $halo $site]
set path_x [::fec_ceil [expr {$backtrack_x + $width(backtrack) + $halo}] $site]
set outline_width [::fec_ceil [expr {$path_x + $width(path) + $halo}] $site]

# Size the band under the codeword buffer for the deinterleaver at the logic density
set band [::fec_ceil [expr {$band_area * $growth / $density / $width(codeword)}] $row_pair]

# Count the area that the macros and their halos take from the logic
set gap [expr {$path_x - $backtrack_x - $width(backtrack)}]
set blocked [expr {($width(backtrack) + 2 * $halo) * ($height(backtrack) + 2 * $halo)
                 + ($width(path) + 2 * $halo) * ($height(path) + 2 * $halo)
                 - max(0.0, 2 * $halo - $gap) * ($height(path) + 2 * $halo)
                 + ($width(codeword) + 2 * $halo) * ($height(codeword) + 2 * $halo)}]

# Set the height for the logic at its density, in whole row pairs, and no lower than the column of
# band, codeword buffer and backtrack buffer with a logic band of 20 rows between the two buffers
set outline_height [::fec_ceil [expr {($free_area + $blocked) / $outline_width}] $row_pair]
set column [expr {$band + $height(codeword) + $height(backtrack) + 4 * $halo + 20 * $row_pair / 2}]
if {$outline_height < $column} {
    set outline_height [::fec_ceil $column $row_pair]
}

puts [format "Outline: cells %.0f um2, with growth %.0f um2, free area needed %.0f um2" $cell_area $logic_area $free_area]
puts [format "Outline: deinterleaver %.0f um2, band %.2f um under the codeword buffer" $band_area $band]
puts [format "Outline: macros and halos %.0f um2, outline %.2f x %.2f um (%d sites, %d row pairs)" $blocked \
    $outline_width $outline_height [expr {round($outline_width / $site)}] [expr {round($outline_height / $row_pair)}]]
puts [format "Outline: logic density at this growth %.3f" \
    [expr {$logic_area / ($outline_width * $outline_height - $blocked)}]]

# Hand the outline and the band to the floorplan step
# The rows start one row and two sites inside the outline, so that the rails and their vias stay inside it.
set row [expr {$row_pair / 2}]
set ::env(FEC_READ_BAND) $band
set ::env(DIE_AREA) "0 0 $outline_width $outline_height"
set ::env(CORE_AREA) "[expr {2 * $site}] $row [expr {$outline_width - 2 * $site}] [expr {$outline_height - $row}]"
