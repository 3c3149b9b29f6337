# Baseline: copy of functional_eco.tcl's placement (mean of pins), then legalize
proc ::box_center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc ::mean {points} {
    set x [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]
    set y [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set anchors {}; set neighbours {}
foreach name $added {
    set points {}; set near {}
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set other_name [[$other getInst] getName]
            if {$other_name eq $name || ([$iterm isInputSignal] && ![$other isOutputSignal])} continue
            if {[dict exists $is_added $other_name]} { lappend near $other_name } else { lappend points [::box_center $other] }
        }
        foreach bterm [$net getBTerms] { lappend points [::box_center $bterm] }
    }
    dict set anchors $name $points
    dict set neighbours $name $near
    if {[string match "eco_restart_tap_*" $name]} {
        set input [[[$block findInst $name] findITerm A] getNet]
        set driver_points {}
        foreach other [$input getITerms] {
            if {[$other isOutputSignal] && ![dict exists $is_added [[$other getInst] getName]]} { lappend driver_points [::box_center $other] }
        }
        foreach bterm [$input getBTerms] { lappend driver_points [::box_center $bterm] }
        if {[llength $driver_points] > 0} { dict set anchors $name $driver_points; dict set neighbours $name {} }
    }
}
set targets {}
set start [::mean [concat {*}[dict values $anchors]]]
foreach name $added { dict set targets $name $start }
for {set round 0} {$round < 30} {incr round} {
    foreach name $added {
        set points [dict get $anchors $name]
        foreach other [dict get $neighbours $name] { lappend points [dict get $targets $other] }
        if {[llength $points] > 0} { dict set targets $name [::mean $points] }
    }
}
set core [$block getCoreArea]
foreach name $added {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]; set height [[$inst getMaster] getHeight]
    lassign [dict get $targets $name] x y
    set x [expr {min(max(int($x - $width / 2), [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(int($y - $height / 2), [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
if {[llength $plan_clocks] > 0} { source $::env(FEC_FLOW)/lib/eco_clock.tcl }
if {![info exists ::skip_legalize]} {
set statuses {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $is_added $name]} { dict set statuses $name [$inst getPlacementStatus]; $inst setPlacementStatus LOCKED }
}
detailed_placement
dict for {name status} $statuses { [$block findInst $name] setPlacementStatus $status }
set distances {}
dict for {name target} $targets {
    set center [::box_center [$block findInst $name]]
    lappend distances [expr {hypot([lindex $center 0] - [lindex $target 0], [lindex $center 1] - [lindex $target 1])}]
}
set distances [lsort -real -decreasing $distances]
puts "JUDGE: from targets, top: [lmap d [lrange $distances 0 9] {format %.1f [expr {$d/[$block getDbUnitsPerMicron]}]}], over 20 um: [llength [lmap d $distances {if {$d > 20000} {set d} else continue}]]"
}
