# Chip partition clock feed, partitions stacked

# Feed the partitions' clock pins from the root of the core tree
# The tree builder put the three partitions on one tree with the clock gates, and their pins then
# arrived 1.9 to 3.6 ns after the pad, so their registers ran up to 2.7 ns behind the chip's own.
# A short trunk of its own, east of the partitions, lets them be clocked by their insertion delay ahead.
set root [[[$block findInst clkbuf_0_core_clk_core] findITerm A] getNet]
set feed $root
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
        set feed_y [lindex [$iterm getAvgXY] 2]
    }
}
set channels {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fec_channel"} {
        lappend channels [list [lindex [[$inst findITerm clk] getAvgXY] 2] $inst]
    }
}
set trunk_x [expr {[lindex [[[lindex $channels 0 1] findITerm clk] getAvgXY] 1] + 20000}]
set index 0
foreach entry [lsort -integer -decreasing -index 0 $channels] {
    lassign $entry pin_y inst
    set clk [$inst findITerm clk]
    set old [$clk getNet]
    if {$feed_y - $pin_y > 200000} {
        set trunk [odb::dbNet_create $block channel_clk_trunk_$index]
        $trunk setSigType CLOCK
        ::add_clock_buffer channel_clk_trunk_buffer_$index $trunk_x [expr {$pin_y + 300000}] $feed $trunk
        set feed $trunk
        set feed_y [expr {$pin_y + 300000}]
    }
    set net [odb::dbNet_create $block channel_clk_$index]
    $net setSigType CLOCK
    $clk disconnect
    $clk connect $net
    ::add_clock_buffer channel_clk_buffer_$index $trunk_x $pin_y $feed $net
    ::drop_unloaded $old
    incr index
}
