# Judge a placement method for the new cells of a functional ECO plan at placement (runs/eco3_place/try.sh)
# Harness: place the functional ECO's new cells by one of several methods and judge the result at placement
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FEC_ECO_INPUT).odb $::env(FEC_ECO_INPUT).sdc
set block [ord::get_db_block]
set ::eco_start [clock seconds]
proc ::eco_step {text} { puts "ECO: $text ([expr {[clock seconds] - $::eco_start}] s)" }
set held {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { dict set held [$inst getName] macro
    } elseif {[$master isSequential]} { dict set held [$inst getName] register
    } else {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                dict set held [$inst getName] "clock tree"
            }
        }
    }
}
remove_fillers
source $::env(PLATFORM_DIR)/setRC.tcl
set added {}; set removed {}; set resized_cells {}; set moved_cells {}; set pins_changed {}
source $::env(FEC_FLOW)/lib/eco_plan.tcl
set is_added {}
foreach name $added { dict set is_added $name 1 }
source $::env(PLACE_METHOD)
::eco_step "placed by $::env(PLACE_METHOD)"
check_placement -verbose
# Judge: distance of each new cell from the mean of the pins it connects to
set dbu [$block getDbUnitsPerMicron]
set far {}
foreach name $added {
    set inst [$block findInst $name]
    set b [$inst getBBox]
    set cx [expr {([$b xMin]+[$b xMax])/2.0}]; set cy [expr {([$b yMin]+[$b yMax])/2.0}]
    set maxd 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            if {[[$other getInst] getName] eq $name} continue
            set ob [[$other getInst] getBBox]
            set d [expr {(abs(([$ob xMin]+[$ob xMax])/2.0-$cx)+abs(([$ob yMin]+[$ob yMax])/2.0-$cy))/$dbu}]
            if {$d > $maxd} {set maxd $d}
        }
    }
    lappend far [list $name $maxd]
}
set far [lsort -real -decreasing -index 1 $far]
puts "JUDGE: farthest connected pin (manhattan um), top 10: [lrange $far 0 9]"
set over50 [llength [lsearch -all -inline -index 1 -real -regexp $far {.}]]
set n50 0; set n100 0
foreach f $far { if {[lindex $f 1] > 50} {incr n50}; if {[lindex $f 1] > 100} {incr n100} }
puts "JUDGE: new cells with a pin over 50 um away: $n50, over 100 um: $n100"
estimate_parasitics -placement
set hp 0
foreach name [dict keys $pins_changed] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set xs {}; set ys {}
    foreach it [$net getITerms] { set b [[$it getInst] getBBox]; lappend xs [$b xMin]; lappend ys [$b yMin] }
    if {[llength $xs] > 1} { set hp [expr {$hp + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] }
}
puts "JUDGE: HPWL of changed nets [format %.0f [expr {$hp / 1000.0}]] um"
puts "JUDGE: through the depth chain:"
report_checks -path_delay max -through [get_pins eco_restart_u_fano_4158/Y] -format end

puts "JUDGE: worst setup slack [format %.4f [sta::worst_slack -max]], tns [format %.3f [sta::total_negative_slack -max]]"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
