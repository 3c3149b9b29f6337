# Area measures

# Return the standard-cell area of the block in um2, each flip-flop counted as its scan twin
proc ::fec_cell_area {block} {
    set db [ord::get_db]
    set micron [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad] || [$master isFiller]} {
            continue
        }
        set twin [$db findMaster [regsub {^sg13g2_(df)} [$master getName] {sg13g2_s\1}]]
        if {$twin ne "NULL"} {
            set master $twin
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    }
    return $area
}

# Return the instances whose master is a block, sorted by name
proc ::fec_block_instances {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Return the one instance whose master name matches the pattern
proc ::fec_find_macro {block pattern} {
    set found {}
    foreach inst [::fec_block_instances $block] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro of $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Round up or down to a multiple of the step
proc ::fec_ceil {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc ::fec_floor {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}
