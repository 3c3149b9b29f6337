# Chip floorplan

source $::env(FEC_FLOW)/lib/measure.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set site 0.48
set row 3.78
set halo $::env(FEC_HALO)
set spacing $::env(FEC_CHANNEL_SPACING)
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]

# Find the channels in name order
set channels {}
foreach inst [::fec_block_instances $block] {
    if {[[$inst getMaster] getName] eq "fec_channel"} {
        lappend channels $inst
    }
}
set master [[lindex $channels 0] getMaster]
set channel_width [expr {double([$master getWidth]) / $micron}]
set channel_height [expr {double([$master getHeight]) / $micron}]

# Stack the channels north to south on the west side, centred in height, beside the west strip
set channel_x [expr {$core_left + [::fec_ceil $::env(FEC_STRIP_WEST) $site]}]
set pitch [::fec_ceil [expr {$channel_height + $spacing}] $row]
set count [llength $channels]
set stack [expr {($count - 1) * $pitch + $channel_height}]
set stack_bottom [expr {$core_bottom + [::fec_floor [expr {($core_top - $core_bottom - $stack) / 2}] $row]}]
set index 0
foreach inst $channels {
    set y [expr {$stack_bottom + ($count - 1 - $index) * $pitch}]
    set channel_y($index) $y
    place_macro -macro_name [$inst getName] -location [list $channel_x $y] -orientation R0
    $inst setPlacementStatus FIRM
    puts [format "Channel: %-28s at %8.2f %8.2f" [$inst getName] $channel_x $y]
    incr index
}
set east_left [expr {$channel_x + $channel_width + $halo}]

# Fence a hierarchy prefix into a rectangle in um
proc ::fec_fence {block label prefix left bottom right top} {
    set micron [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $label]
    odb::dbBox_create $region [expr {round($left * $micron)}] [expr {round($bottom * $micron)}] \
        [expr {round($right * $micron)}] [expr {round($top * $micron)}]
    set count 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first "$prefix." $name] == 0 || [string first "$prefix/" $name] == 0} {
            $region addInst $inst
            incr count
        }
    }
    puts [format "Region: %-14s %5d cells in %8.2f %8.2f to %8.2f %8.2f" $label $count $left $bottom $right $top]
    if {!$count} {
        error "no instance under $prefix"
    }
}

# Keep the input capture, FIFO and stations in the west strip, beside the input pads and the channels' inputs
::fec_fence $block west_strip u_input $core_left $core_bottom [expr {$channel_x - $halo}] $core_top

# Keep each return station just east of its channel's read-data pins
set station_width 60.0
for {set index 0} {$index < [llength $channels]} {incr index} {
    ::fec_fence $block return_$index "g_channel\[$index\].u_return" $east_left $channel_y($index) \
        [expr {$east_left + $station_width}] [expr {$channel_y($index) + $channel_height}]
}

# Keep the ring and control under the north-east ring pads
set control_bottom [expr {$core_top - 0.3 * ($core_top - $core_bottom)}]
::fec_fence $block ring_control u_ring [expr {$east_left + $station_width}] $control_bottom $core_right $core_top
set region [$block findRegion ring_control]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first "u_control." $name] == 0 || [string first "u_control/" $name] == 0} {
        $region addInst $inst
    }
}

# Swap the flip-flops for scan flip-flops before the grid is built
source $::env(FEC_FLOW)/lib/scan_replace.tcl
