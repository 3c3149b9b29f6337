# Chip outline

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

# The outline is fixed at RTL freeze (plan, RTL freeze): FEC_OUTLINE gives the die's side
# and the core's width and height. The core must hold all levels at no more than FEC_UTILIZATION.
lassign $::env(FEC_OUTLINE) die core_width core_height
set core [expr {max($core_width, $core_height)}]
set utilization [expr {$content / ($core_width * $core_height)}]
puts [format "Outline: chip cells %.0f um2 with growth, %d channels of %.0f um2, all levels %.0f um2" \
    $chip_area $channels $channel_area $content]
puts [format "Outline: fixed core %.2f x %.2f um at %.1f%% over all levels" $core_width $core_height \
    [expr {100.0 * $utilization}]]
if {$utilization > $::env(FEC_UTILIZATION)} {
    error [format "the contents fill %.1f%% of the fixed core, over %.0f%%: revisit the outline" \
        [expr {100.0 * $utilization}] [expr {100.0 * $::env(FEC_UTILIZATION)}]]
}

# Check that the channel stack and both strips fit the core
set stack [expr {$channels * [dict get $channel height_um] + ($channels - 1) * $::env(FEC_CHANNEL_SPACING)}]
set row [expr {$::env(FEC_STRIP_WEST) + [dict get $channel width_um]}]
puts [format "Outline: channel stack %.2f um high, west strip and channel %.2f um wide" $stack $row]
if {$stack > $core || $row > $core} {
    error "the channel stack does not fit the core: reshape the partition"
}

# Leave the seal ring, bond pads, pads and core ring around the core
# The margin is a multiple of both the site width and the row height, so that rows and tracks line up.
set margin [::fec_ceil [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH) + 30.0}] 30.24]
if {abs($die - $core_height - 2 * $margin) > 0.005 || $core_width > $core_height} {
    error "the fixed outline does not leave the pad margin of $margin um round the core"
}
puts [format "Outline: die %.2f um square, core from %.2f um" $die $margin]

set ::env(DIE_AREA) "0 0 $die $die"
set ::env(CORE_AREA) "$margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]"
