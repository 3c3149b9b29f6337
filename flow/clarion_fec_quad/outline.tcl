# Quad-channel chip outline

source $::env(FEC_FLOW)/lib/measure.tcl

# Read the placed partition's contents
set handle [open $::env(FEC_CHANNEL_CONTENTS)]
set channel [dict create {*}[read $handle]]
close $handle

# Sum the contents of every level, with the chip's growth
set block [ord::get_db_block]
set channels 0
foreach inst [::fec_block_instances $block] {
    if {[[$inst getMaster] getName] eq "fec_channel"} {
        incr channels
    }
}
set chip_area [expr {[::fec_cell_area $block] * $::env(FEC_GROWTH)}]
set channel_area [expr {[dict get $channel cell_area_um2] + [dict get $channel macro_area_um2]}]
set content [expr {$chip_area + $channels * $channel_area}]
puts [format "Outline: chip cells %.0f um2 with growth, %d channels of %.0f um2, all levels %.0f um2" \
    $chip_area $channels $channel_area $content]

# Leave the seal ring, bond pads, pads and core ring around the core
# The margin is a multiple of both the site width and the row height, so that rows and tracks line up.
set margin [::fec_ceil [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH) + 30.0}] 30.24]

# Derive a square core at the utilization from the contents, unless the outline is already fixed
# The core's height is a whole number of row pairs and its width a whole number of sites below it.
if {[info exists ::env(FEC_OUTLINE)] && $::env(FEC_OUTLINE) ne ""} {
    lassign $::env(FEC_OUTLINE) die core_width core_height
    puts [format "Outline: fixed die %.2f um, core %.2f x %.2f um" $die $core_width $core_height]
} else {
    set side [expr {sqrt($content / $::env(FEC_UTILIZATION))}]
    set core_height [::fec_ceil $side 7.56]
    set core_width [::fec_floor $core_height 0.48]
    set die [expr {$core_height + 2 * $margin}]
    puts [format "Outline: derived die %.2f um, core %.2f x %.2f um from %.0f um2 at %.0f%%" $die $core_width \
        $core_height $content [expr {100.0 * $::env(FEC_UTILIZATION)}]]
}
set utilization [expr {$content / ($core_width * $core_height)}]
puts [format "Outline: core %.2f x %.2f um at %.1f%% over all levels, die %.3f mm2" $core_width $core_height \
    [expr {100.0 * $utilization}] [expr {$die * $die / 1e6}]]
if {$utilization > $::env(FEC_UTILIZATION) + 0.005} {
    error [format "the contents fill %.1f%% of the core, over %.0f%%: revisit the outline" \
        [expr {100.0 * $utilization}] [expr {100.0 * $::env(FEC_UTILIZATION)}]]
}

# Check that the 2 x 2 array of partitions and the strip between its rows fit the core
set array_width [expr {2 * [dict get $channel width_um] + 2 * $::env(FEC_CHANNEL_EDGE) + 40.0}]
set array_height [expr {2 * [dict get $channel height_um] + 2 * $::env(FEC_CHANNEL_EDGE) + 200.0}]
puts [format "Outline: array of partitions with a 40 um channel %.2f um wide, with a 200 um strip %.2f um high" \
    $array_width $array_height]
if {$array_width > $core_width || $array_height > $core_height} {
    error "the partitions do not fit the core: reshape the partition"
}
if {abs($die - $core_height - 2 * $margin) > 0.005 || $core_width > $core_height} {
    error "the outline does not leave the pad margin of $margin um round the core"
}
puts [format "Outline: die %.2f um square, core from %.2f um" $die $margin]

set ::env(DIE_AREA) "0 0 $die $die"
set ::env(CORE_AREA) "$margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]"
