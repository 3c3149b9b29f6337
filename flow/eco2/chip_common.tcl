# Chip ECO 2 queries and edits

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set start_time [clock seconds]
proc ::step {text} {
    puts "ECO 2: $text ([expr {[clock seconds] - $::start_time}] s)"
}

# Net and cell queries
proc ::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc ::loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}
proc ::output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}
proc ::is_buffer {inst} {
    string match {sg13g2_buf_*} [[$inst getMaster] getName]
}
proc ::root {net} {
    set driver [::driver $net]
    while {$driver ne "NULL" && [::is_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [::driver $net]
    }
    return $net
}
proc ::tree {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [::loads [lindex $nets $index]] {
            if {[::is_buffer [$iterm getInst]] && [[[$iterm getInst] findITerm X] getNet] ne "NULL"} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return $nets
}
proc ::center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc ::distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) / $::micron}
}
proc ::iterm {name} {
    set split [string last / $name]
    set inst [$::block findInst [string range $name 0 [expr {$split - 1}]]]
    return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

# Take the nearest free spare of a kind
# A spare is free while its output is open and no step of this session has taken it.
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_([a-z]+)[0-9]+$} [$inst getName] -> kind]} {
        dict lappend spares $kind $inst
    }
}
set used {}
proc ::take {kind point} {
    set best ""
    foreach inst [dict get $::spares $kind] {
        if {[[::output $inst] getNet] ne "NULL" || $inst in $::used} {
            continue
        }
        set distance [::distance [::center $inst] $point]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $inst $distance]
        }
    }
    if {$best eq ""} {
        error "ECO 2: no free spare of kind $kind"
    }
    lappend ::used [lindex $best 0]
    return [lindex $best 0]
}

# Move a pin to a net, noting both nets as touched
set touched {}
proc ::attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        dict set ::touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
}
proc ::new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "ECO 2: net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

# Route the touched nets again
# Their wires go, global routing takes them incrementally, and the detailed router routes them. No
# parasitics are extracted in this session, since extraction orders every wire of the block afresh.
proc ::route {name} {
    foreach net_name [dict keys $::touched] {
        set net [$::block findNet $net_name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    set report $::env(REPORTS_DIR)/${name}_drc.rpt
    detailed_route -output_drc $report -drc_report_iter_step 1 -verbose 1
    set handle [open $report]
    set violations [regexp -all {violation type} [read $handle]]
    close $handle
    if {$violations > 0} {
        error "ECO 2: $violations routing violations left, see $report"
    }
    if {[check_antennas -report_file $::env(REPORTS_DIR)/${name}_antennas.log]} {
        error "ECO 2: antenna violations, which no diode may mend in a metal-only change"
    }
    ::step "[dict size $::touched] nets routed again"
}
