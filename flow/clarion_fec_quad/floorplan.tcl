# Quad-channel chip floorplan

source $::env(FEC_FLOW)/lib/measure.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set site 0.48
set row_pair 7.56
set halo $::env(FEC_HALO)
set edge $::env(FEC_CHANNEL_EDGE)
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
if {[llength $channels] != 4} {
    error "expected four channels, found [llength $channels]"
}
set master [[lindex $channels 0] getMaster]
set channel_width [expr {double([$master getWidth]) / $micron}]
set channel_height [expr {double([$master getHeight]) / $micron}]

# Place the channels as a 2 x 2 array, each with its pin edge facing the strip between the rows
# The partition's pins are on its south edge, so the north row is R0 and MY and the south row MX and
# R180. Channels 1 and 3 are mirrored east to west, which brings every codeword buffer and read port
# to the die's vertical centre line, where the RS decoder sits. Each origin is on a site and a row pair
# from the core's corner, and the partition is whole sites wide and whole row pairs high, so every
# copy's pins land on the tracks.
set west_x [expr {$core_left + [::fec_ceil $edge $site]}]
set east_x [expr {$core_left + [::fec_floor [expr {$core_right - $core_left - $edge - $channel_width}] $site]}]
set north_y [expr {$core_bottom + [::fec_floor [expr {$core_top - $core_bottom - $edge - $channel_height}] $row_pair]}]
set south_y [expr {$core_bottom + [::fec_ceil $edge $row_pair]}]
set places [list \
    [list $west_x $north_y R0] \
    [list $east_x $north_y MY] \
    [list $west_x $south_y MX] \
    [list $east_x $south_y R180]]
set index 0
foreach inst $channels {
    lassign [lindex $places $index] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "Channel: %-28s %-4s at %8.2f %8.2f" [$inst getName] $orientation $x $y]
    incr index
}
set strip_bottom [expr {$south_y + $channel_height + $halo}]
set strip_top [expr {$north_y - $halo}]
set centre_x [expr {($core_left + $core_right) / 2}]
puts [format "Floorplan: strip %.2f to %.2f um (%.2f um high), channel between the columns %.2f um wide" \
    $strip_bottom $strip_top [expr {$strip_top - $strip_bottom}] [expr {$east_x - $west_x - $channel_width}]]

# Make a fence of a rectangle in um
proc ::fec_region {block label left bottom right top} {
    set micron [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $label]
    odb::dbBox_create $region [expr {round($left * $micron)}] [expr {round($bottom * $micron)}] \
        [expr {round($right * $micron)}] [expr {round($top * $micron)}]
    return $region
}

# Fence the given instances, and those under any of the hierarchy prefixes that no fence holds yet
proc ::fec_fence {block label left bottom right top instances prefixes} {
    set region [::fec_region $block $label $left $bottom $right $top]
    foreach inst $instances {
        $region addInst $inst
    }
    set count [llength $instances]
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {([string first "$prefix." $name] == 0 || [string first "$prefix/" $name] == 0)
                    && [$inst getRegion] eq "NULL"} {
                $region addInst $inst
                incr count
                break
            }
        }
    }
    puts [format "Region: %-14s %5d cells in %8.2f %8.2f to %8.2f %8.2f" $label $count $left $bottom $right $top]
    if {!$count} {
        error "no instance for the fence $label"
    }
}

# Return a partition's pins by name pattern
proc ::fec_partition_pins {inst pattern} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
            lappend found $iterm
        }
    }
    if {![llength $found]} {
        error "no pin $pattern on [$inst getName]"
    }
    return $found
}

# Return the mean place of pins in um
proc ::fec_pin_place {iterms} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] - x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count / $micron}] [expr {$sum_y / $count / $micron}]]
}

# Keep each channel's input station and return station in the strip beside that channel's pins
# The stations are the registers that drive the channel's in_* pins. The north row's stations sit under
# its pins at the strip's north side, the south row's at its south side.
set depth 40.0
for {set index 0} {$index < 4} {incr index} {
    set inst [lindex $channels $index]
    if {$index < 2} {
        set low [expr {$strip_top - $depth}]
        set high $strip_top
    } else {
        set low $strip_bottom
        set high [expr {$strip_bottom + $depth}]
    }
    set pins [::fec_partition_pins $inst in_*]
    set drivers {}
    foreach iterm $pins {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE"} {
            error "in pin [[$iterm getMTerm] getName] of [$inst getName] has no register driving it"
        }
        lappend drivers [$driver getInst]
    }
    lassign [::fec_pin_place $pins] x -
    ::fec_fence $block input_$index [expr {$x - 60}] $low [expr {$x + 60}] $high [lsort -unique $drivers] {}
    lassign [::fec_pin_place [::fec_partition_pins $inst rs_*]] x -
    ::fec_fence $block return_$index [expr {$x - 120}] $low [expr {$x + 120}] $high {} \
        [list "g_channel\[$index\].u_return"]
}

# Keep the input capture, FIFO and tag demultiplexer at the strip's west end, behind the input pads
::fec_fence $block input_capture $core_left [expr {$strip_bottom + $depth + 5}] [expr {$core_left + 150}] \
    [expr {$strip_top - $depth - 5}] {} u_input

# Keep the ring and control where the north channel meets the strip, under the ring pads
# The two hold about 0.11 mm2 of cells with their scan flip-flops, which the fence takes at about half
# its area, as the placement density does elsewhere.
::fec_fence $block ring_control [expr {$centre_x - 550}] [expr {$strip_top - $depth - 205}] \
    [expr {$centre_x + 550}] [expr {$strip_top - $depth - 5}] {} {u_ring u_control}

# Swap the flip-flops for scan flip-flops before the grid is built
source $::env(FEC_FLOW)/lib/scan_replace.tcl
