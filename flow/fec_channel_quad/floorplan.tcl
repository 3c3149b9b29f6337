# Quad partition floorplan

source $::env(FEC_FLOW)/lib/measure.tcl
source $::env(FEC_FLOW)/lib/pins.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo $::env(FEC_HALO)
set band $::env(FEC_READ_BAND)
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

# Place the backtrack buffer in the north-west corner, pins facing the depuncturer and decoder to the south
set backtrack_x [::fec_ceil $halo $site]
set backtrack_y [::fec_floor [expr {$outline_height - $halo - $height(backtrack)}] $row]
place_macro -macro_name [$macro(backtrack) getName] -location [list $backtrack_x $backtrack_y] -orientation R0

# Place the path memory in the north-east corner beside it, pins facing the decoder and frame sync
set path_x [::fec_floor [expr {$outline_width - $halo - $width(path)}] $site]
set path_y [::fec_floor [expr {$outline_height - $halo - $height(path)}] $row]
place_macro -macro_name [$macro(path) getName] -location [list $path_x $path_y] -orientation R0

# Place the codeword buffer at the east end over the band that holds the deinterleaver and read port
# Its pins face south into that band, next to the rs_* pins on the south edge.
set codeword_x [::fec_floor [expr {$outline_width - $halo - $width(codeword)}] $site]
set codeword_y [::fec_ceil [expr {$band + $halo}] $row]
place_macro -macro_name [$macro(codeword) getName] -location [list $codeword_x $codeword_y] -orientation R0

# Move a macro west by whole sites until its halo lies inside the outline
# place_macro rounds the origin up to align the macro's pins with the tracks, which can take the east
# halo past the edge.
foreach name {path codeword} {
    while {[[$macro($name) getBBox] xMax] / double($micron) + $halo > $outline_width + 1e-6} {
        lassign [$macro($name) getLocation] x y
        $macro($name) setPlacementStatus PLACED
        $macro($name) setLocation [expr {$x - round($site * $micron)}] $y
    }
}

foreach name {backtrack path codeword} {
    set box [$macro($name) getBBox]
    puts [format "Macro: %-9s %-40s %-3s at %8.2f %8.2f to %8.2f %8.2f" $name [$macro($name) getName] \
        [$macro($name) getOrient] [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
        [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
    $macro($name) setPlacementStatus FIRM
}
set middle_band [expr {$backtrack_y - $halo - ($codeword_y + $height(codeword) + $halo)}]
puts [format "Floorplan: band %.2f um under the codeword buffer, %.2f um between the buffers" $band $middle_band]

# Place every pin on the south edge, west to east in the order of the data flow
# The input stream enters at the west end under the depuncturer, and the read port leaves at the east
# end under the codeword buffer. The chip mirrors the copies so that every south edge faces its strip.
set west_end [expr {$codeword_x - $halo}]
set middle [expr {$outline_width / 2}]
::fec_pin_group $block bottom {in_*} 20 [expr {$west_end * 0.6}]
::fec_pin_group $block bottom {scan_* test_mode} [expr {$west_end * 0.6 + 10}] [expr {$west_end - 10}]
::fec_pin_group $block bottom {cfg_*} $west_end [expr {$middle - 20}]
::fec_pin_group $block bottom {clk rst_n} [expr {$middle - 4}] [expr {$middle + 4}]
::fec_pin_group $block bottom {stat_*} [expr {$middle + 20}] [expr {$middle + 80}]
::fec_pin_group $block bottom {rs_*} [expr {$middle + 100}] [expr {$outline_width - 20}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1

# Swap the flip-flops for scan flip-flops before the grid is built
source $::env(FEC_FLOW)/lib/scan_replace.tcl
