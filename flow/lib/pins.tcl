# Pin groups

# List the signal pins matching any pattern
proc ::fec_pin_names {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Constrain matching pins to one edge between offsets in um
proc ::fec_pin_group {block side patterns low high} {
    set names [::fec_pin_names $block $patterns]
    if {![llength $names]} {
        error "no pin matches $patterns"
    }
    puts [format "Pins: %3d on %-6s %8.2f to %8.2f um: %s" [llength $names] $side $low $high $patterns]
    set_io_pin_constraint -region $side:$low-$high -pin_names $names
    return $names
}
