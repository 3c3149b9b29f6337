# Partition floorplan

source $::env(FEC_FLOW)/lib/measure.tcl
source $::env(FEC_FLOW)/lib/pins.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo $::env(FEC_HALO)
set site 0.48
set row 3.78
set die [$block getDieArea]
set outline_width [expr {double([$die xMax]) / $micron}]
set outline_height [expr {double([$die yMax]) / $micron}]

foreach {name pattern} {backtrack *_2P_1024x32_* path *_1P_256x16_* codeword *_2P_256x32_*} {
    set macro($name) [::fec_find_macro $block $pattern]
    set master [$macro($name) getMaster]
    set width($name) [expr {double([$master getWidth]) / $micron}]
    set height($name) [expr {double([$master getHeight]) / $micron}]
}

# Place the backtrack buffer in the north-west corner, pins facing the decoder to the south
set backtrack_x [::fec_ceil $halo $site]
set backtrack_y [::fec_floor [expr {$outline_height - $halo - $height(backtrack)}] $row]
place_macro -macro_name [$macro(backtrack) getName] -location [list $backtrack_x $backtrack_y] -orientation R0

# Place the codeword buffer in the north-east corner, pins facing the deinterleaver to the south
set codeword_x [::fec_floor [expr {$outline_width - $halo - $width(codeword)}] $site]
set codeword_y [::fec_floor [expr {$outline_height - $halo - $height(codeword)}] $row]
place_macro -macro_name [$macro(codeword) getName] -location [list $codeword_x $codeword_y] -orientation R0

# Place the path memory on the south edge between the decoder and frame sync
# It is mirrored so that its pins face north, into the logic between the two.
set east_low [expr {$backtrack_x + $width(backtrack) + $halo}]
set path_x [::fec_floor [expr {($east_low + $outline_width - $width(path)) / 2}] $site]
set path_y [::fec_ceil $halo $row]
place_macro -macro_name [$macro(path) getName] -location [list $path_x $path_y] -orientation MX

foreach name {backtrack codeword path} {
    set box [$macro($name) getBBox]
    puts [format "Macro: %-9s %-40s %-3s at %8.2f %8.2f to %8.2f %8.2f" $name [$macro($name) getName] \
        [$macro($name) getOrient] [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
        [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
    $macro($name) setPlacementStatus FIRM
}

set middle [expr {$outline_height / 2}]

# Place the input stream on the west edge beside the depuncturer, under the backtrack buffer
set band_top [expr {$backtrack_y - $halo}]
::fec_pin_group $block left {in_*} [expr {$band_top * 0.25}] [expr {$band_top * 0.75}]

# Place the clock and channel reset at the middle of the east edge
::fec_pin_group $block right {clk rst_n} [expr {$middle - 4}] [expr {$middle + 4}]

# Place the read port above them, next to the codeword buffer
::fec_pin_group $block right {rs_*} [expr {$middle + 10}] [expr {$outline_height - 20}]

# Place configuration and status below them
::fec_pin_group $block right {cfg_* stat_*} [expr {$middle * 0.3}] [expr {$middle - 10}]

# Place the scan pins at the south end of the east edge
::fec_pin_group $block right {scan_* test_mode} 10 [expr {$middle * 0.25}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1

# Swap the flip-flops for scan flip-flops before the grid is built
source $::env(FEC_FLOW)/lib/scan_replace.tcl
