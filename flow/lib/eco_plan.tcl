# Functional ECO netlist changes from a plan

# Read the plan
set plan_cells {}
set plan_sinks {}
set plan_clocks {}
set handle [open $::env(FEC_ECO_PLAN)]
foreach line [split [read $handle] \n] {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        cell {lappend plan_cells [lrange $fields 1 end]}
        sink {lappend plan_sinks [lrange $fields 1 end]}
        clock {lappend plan_clocks [lrange $fields 1 end]}
    }
}
close $handle
if {[llength $plan_sinks] == 0} {
    error "ECO: the plan $::env(FEC_ECO_PLAN) rewires no register"
}

# Find a net of the frozen database, or make a new one
proc ::eco_net {block name} {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        return $net
    }
    if {![string match eco_* $name]} {
        error "ECO: net $name is not in the frozen database"
    }
    return [odb::dbNet_create $block $name]
}

# Add the new cells of the changed cones
foreach entry $plan_cells {
    lassign $entry name master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "ECO: could not create $name"
    }
    foreach connection [lrange $entry 2 end] {
        regexp {^([^=]+)=(.+)$} $connection - pin net_name
        set net [::eco_net $block $net_name]
        [$inst findITerm $pin] connect $net
        dict set pins_changed [$net getName] 1
    }
    lappend added $name
}

# Move each changed register input to its new cone
set loose {}
foreach entry $plan_sinks {
    lassign $entry inst_name pin old_name new_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net eq "NULL" || [$old_net getName] ne $old_name} {
        error "ECO: $inst_name/$pin is not on $old_name"
    }
    $iterm disconnect
    $iterm connect [::eco_net $block $new_name]
    dict set pins_changed $old_name 1
    dict set pins_changed $new_name 1
    lappend loose $old_name
}
::eco_step "[llength $added] cells added, [llength $plan_sinks] register inputs rewired"

# Tell whether a net still feeds a cell input or a port
# Antenna diodes count as no load, since they go with the gate that drove the net.
proc ::net_loaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            return 1
        }
    }
    return 0
}

# Remove the gates that no longer drive anything, from the old register inputs backwards
while {[llength $loose] > 0} {
    set loose [lassign $loose name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [::net_loaded $net]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [dict exists $held [$driver getName]] || [$driver isDoNotTouch]} {
        continue
    }
    set dead 1
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [::net_loaded [$iterm getNet]]} {
            set dead 0
        }
    }
    if {!$dead} {
        continue
    }
    set outputs {}
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL" || [$input isSpecial]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs $input
        } else {
            lappend loose [$input getName]
            dict set pins_changed [$input getName] 1
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach output $outputs {
        foreach iterm [$output getITerms] {
            lappend removed [[$iterm getInst] getName]
            odb::dbInst_destroy [$iterm getInst]
        }
        dict unset pins_changed [$output getName]
        odb::dbNet_destroy $output
    }
}
::eco_step "[llength $removed] cells removed"

