# Quad chip partition clock feed

# Feed the partitions' clock pins from the root of the core tree
# Each partition's clock pin sits at the middle of its pin edge, on the strip's north or south side,
# and its gate is at the partition's clock root. A trunk buffer on each side of the root serves the
# two partitions of its column, and a buffer beside each pin drives it, so that the four pins see the
# same number of stages and nearly equal wire.
set root [[[$block findInst clkbuf_0_core_clk_core] findITerm A] getNet]
set channels {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fec_channel"} {
        lappend channels $inst
    }
}
if {[llength $channels] != 4} {
    error "Clock: expected four channels, found [llength $channels]"
}
set root_x 0
set root_y 0
foreach inst $channels {
    lassign [[$inst findITerm clk] getAvgXY] - x y
    incr root_x $x
    incr root_y $y
}
set root_x [expr {$root_x / 4}]
set root_y [expr {$root_y / 4}]
set trunks [dict create]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $channels] {
    set clk [$inst findITerm clk]
    lassign [$clk getAvgXY] - pin_x pin_y
    set side [expr {$pin_x < $root_x ? "west" : "east"}]
    if {![dict exists $trunks $side]} {
        set trunk [odb::dbNet_create $block channel_clk_trunk_$side]
        $trunk setSigType CLOCK
        ::add_clock_buffer channel_clk_trunk_buffer_$side [expr {($pin_x + $root_x) / 2}] $root_y $root $trunk
        dict set trunks $side $trunk
    }
    set old [$clk getNet]
    set net [odb::dbNet_create $block channel_clk_$index]
    $net setSigType CLOCK
    $clk disconnect
    $clk connect $net
    set buffer_y [expr {$pin_y < $root_y ? $pin_y + 20000 : $pin_y - 20000}]
    ::add_clock_buffer channel_clk_buffer_$index $pin_x $buffer_y [dict get $trunks $side] $net
    ::drop_unloaded $old
    puts [format "Clock: %s fed on the %s trunk, pin at %.1f %.1f um" [$inst getName] $side \
        [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]]
    incr index
}
