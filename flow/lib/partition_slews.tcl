# Slews at the partition pins in the chip

# Read one corner's libraries, the chip's layout and its sign-off parasitics
# Sign-off writes a flat layout's parasitics with | as the divider, since its instance names hold slashes,
# and reads them into its own copy of the layout, whose names it has made plain.
source $::env(FEC_FLOW)/views/libraries.tcl
set corner $::env(SLEW_CORNER)
set full [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
foreach lib [concat [view_libraries $corner fec_channel {}] $::env(SLEW_VIEWS)/fec_channel_$corner.lib] {
    read_liberty $lib
}
read_db $::env(SLEW_SIGNOFF)/layout/final.odb
set spef $::env(SLEW_SIGNOFF)/parasitics/$full.spef
proc ::read_parasitics {spef} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}
::read_parasitics $spef

# Read the functional constraints as sign-off does, then the parasitics again for the arrivals they ask for
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $full
set ::clock_tree_built 1
set here [pwd]
cd $::env(FEC_ROOT)
source $::env(FEC_FLOW)/sdc/clarion_fec_func.sdc
cd $here
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
::read_parasitics $spef

# Write the slowest and fastest slew at each input over the partitions, rising or falling
set slews {}
foreach cell [get_cells -filter "ref_name == fec_channel" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        dict lappend slews [get_property $pin lib_pin_name] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
    }
}
set handle [open $::env(SLEW_OUT) a]
set widest 0.0
dict for {port values} $slews {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set widest [expr {max($widest, $high - $low)}]
    puts $handle [format "%s %s %.4f %.4f" $corner $port $high $low]
}
close $handle
puts [format "Slews: %d partition inputs at %s, up to %.4f ns apart between the partitions" [dict size $slews] $full $widest]
