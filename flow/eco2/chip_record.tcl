# Chip ECO 2 record and checks

# Load the patched chip, and the rebuilt spare chip into a database of its own
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_0_rebuilt.sdc
source $::env(FEC_FLOW)/eco2/chip_common.tcl
source $::env(RESULTS_DIR)/6_1_patch.state
source $::env(RESULTS_DIR)/6_1_fill.state
foreach layout {6_0_rebuilt 6_1_patch 6_1_fill} {
    foreach mode {func shift} {
        source $::env(RESULTS_DIR)/${layout}_$mode.timing
    }
}
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(RESULTS_DIR)/6_0_rebuilt.odb
set base [[$base_db getChip] getBlock]
set failures {}

# Compare the cells with the spare chip: none added, removed, resized or moved
foreach inst [$base getInsts] {
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set now [$block findInst [$inst getName]]
    if {$now eq "NULL"} {
        lappend failures "cell [$inst getName] removed"
    } elseif {[list [[$now getMaster] getName] {*}[$now getLocation] [$now getOrient]] ne $state} {
        lappend failures "cell [$inst getName] resized or moved"
    }
}
if {[llength [$block getInsts]] != [llength [$base getInsts]]} {
    lappend failures "[expr {[llength [$block getInsts]] - [llength [$base getInsts]]}] cells added"
}

# Find the nets whose wires changed
proc ::wire_print {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set print {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend print [$wire getOpcode $index]:[$wire getData $index]
    }
    return $print
}
set rerouted {}
set moved {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set before [$base findNet [$net getName]]
    if {$before ne "NULL" && [::wire_print $before] eq [::wire_print $net]} {
        continue
    }
    if {[$net getName] in $fill_touched} {
        lappend rerouted $net
    } else {
        lappend moved $net
    }
}
set clocks_moved [lmap net $moved {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]

# Read the violations that the detailed router repaired, after each of its passes
# A net that it moved without a changed pin stands in one of them, which gives the cause.
set causes {}
foreach file [glob -nocomplain $::env(REPORTS_DIR)/6_1_patch_drc.rpt-*.rpt $::env(REPORTS_DIR)/6_1_hold_drc.rpt-*.rpt] {
    set handle [open $file]
    foreach {match type sources} [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)} [read $handle]] {
        set nets {}
        foreach source [split [string trim $sources] " "] {
            if {[string match net:* $source]} {
                lappend nets [string range $source 4 end]
            }
        }
        foreach name $nets {
            set others [lsearch -all -inline -not -exact $nets $name]
            dict set causes $name "[string tolower $type] to [expr {[llength $others] ? [join $others {, }] : "itself"}]"
        }
    }
    close $handle
}
::step "[llength $rerouted] touched nets and [llength $moved] others routed again, [llength $clocks_moved] of them clock nets"

# Count the spares of each kind within 200 um of the logic that the ECO changes
# That logic is each channel's chain bit and the partition's new pin. A spare is used once its output
# drives a net. The tie cells always drive theirs and are no spares of a kind.
set shares {}
foreach kind [lsort [dict keys $spares]] {
    if {$kind in {lo hi}} {
        continue
    }
    set near 0
    set taken 0
    foreach inst [dict get $spares $kind] {
        set distance [tcl::mathfunc::min {*}[lmap point $patch_points {::distance [::center $inst] $point}]]
        set busy [expr {[[::output $inst] getNet] ne "NULL"}]
        if {$distance <= 200} {
            incr near
            incr taken $busy
        } elseif {$busy} {
            lappend failures "[$inst getName] used [format %.0f $distance] um from the changed logic"
        }
    }
    dict set shares $kind [list $near $taken]
    if {2 * $taken > $near} {
        lappend failures "$taken of the $near $kind spares within 200 um used, more than half"
    }
}

# Check hold at the new sinks and the worst slacks against the spare chip
foreach mode {func shift} {
    set target [expr {[dict get $timing(6_0_rebuilt,$mode) hold] + $::env(FEC_ECO2_HOLD_MARGIN)}]
    dict for {sink slacks} [dict get $timing(6_1_fill,$mode) sinks] {
        if {[dict get $slacks hold] ne "" && [dict get $slacks hold] < $target} {
            lappend failures "hold at $sink in $mode mode [format %.3f [dict get $slacks hold]] ns, target [format %.3f $target]"
        }
    }
    foreach check {setup hold} {
        set before [dict get $timing(6_0_rebuilt,$mode) $check]
        set after [dict get $timing(6_1_fill,$mode) $check]
        if {$after < $before - 0.020} {
            lappend failures "worst $check in $mode mode [format %.3f $after] ns against [format %.3f $before] before"
        }
    }
}

# Write the record
set report [open $::env(REPORTS_DIR)/6_1_eco2.rpt w]
puts $report "ECO 2 on the spare chip, metal and via layers only"
puts $report "\nPatch"
puts $report [format "%-7s %-16s %-22s %s" channel spare master "function; pins and nets"]
foreach row $fill_rows {
    lassign $row channel name function
    set spare [$block findInst $name]
    set pins {}
    foreach iterm [$spare getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] && ![string match spare_* [[$iterm getNet] getName]]} {
            lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
    }
    puts $report [format "%-7s %-16s %-22s %s; %s" $channel $name [[$spare getMaster] getName] $function [join $pins " "]]
}
puts $report "\nClock gate and reset of each ECO flip-flop, against the registers that it joins"
foreach line $patch_checks {
    puts $report "  $line"
}
puts $report "\nSpares within 200 um of the chain bits and the partition pins"
puts $report [format "  %-6s %8s %6s" kind near used]
dict for {kind counts} $shares {
    puts $report [format "  %-6s %8d %6d" $kind {*}$counts]
}
puts $report "\nWorst slack of the session's extraction at the fast corner (ns): spare chip, patch, repaired"
foreach mode {func shift} {
    foreach check {setup hold} {
        puts $report [format "  %-6s %-6s %8.3f %8.3f %8.3f" $mode $check \
                          {*}[lmap layout {6_0_rebuilt 6_1_patch 6_1_fill} {dict get $timing($layout,$mode) $check}]]
    }
}
puts $report "\nHold at the new sinks (ns): patch and repaired, in each mode"
foreach sink $patch_sinks {
    set line [format "  %-48s" $sink]
    foreach mode {func shift} {
        foreach layout {6_1_patch 6_1_fill} {
            set slack [dict get $timing($layout,$mode) sinks $sink hold]
            if {$slack eq ""} {
                append line "        -"
            } else {
                append line [format " %8.3f" $slack]
            }
        }
    }
    puts $report $line
}
puts $report "\nCells added, removed, resized or moved: [llength [lsearch -all -inline $failures cell*]]"
puts $report "Nets routed again: [expr {[llength $rerouted] + [llength $moved]}], [llength $rerouted] whose pins changed\
              and [llength $moved] that the detailed router moved beside them ([llength $clocks_moved] clock nets)"
foreach {title nets} [list "Nets whose pins changed" $rerouted "Nets that the detailed router moved" $moved] {
    puts $report "\n$title"
    foreach name [lsort [lmap net $nets {$net getName}]] {
        set net [$block findNet $name]
        set line "  $name"
        if {$net in $moved} {
            append line "  [expr {[$net getSigType] eq "CLOCK" ? "clock net, " : ""}]in the router's repair of\
                         [expr {[dict exists $causes $name] ? [dict get $causes $name] : "a violation of its first pass, which it does not write out"}]"
        } elseif {[$net getSigType] eq "CLOCK"} {
            set nearest ""
            foreach iterm [$net getITerms] {
                foreach row [lsearch -all -inline -glob -index 1 $fill_rows *_dff*] {
                    set spare [$block findInst [lindex $row 1]]
                    set distance [::distance [::center $iterm] [::center $spare]]
                    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                        set nearest [list $distance [$spare getName]]
                    }
                }
            }
            append line [format "  clock leaf of the ECO flip-flop %s" [lindex $nearest 1]]
        }
        puts $report $line
    }
}
puts $report "\nChecks: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
foreach failure $failures {
    puts $report "  $failure"
}
close $report

# Write the faults that the ECO flip-flops leave untested by scan
# They are off every chain, so neither their pins nor the branches of their outputs are controlled or
# observed by a shift.
set faults [open $::env(FEC_ECO2_FAULTS) w]
puts $faults "# Stuck-at faults left untested by scan, since ECO 2's flip-flops stay off the chains"
puts $faults "# cell pin net fault"
foreach row $fill_rows {
    set spare [$block findInst [lindex $row 1]]
    if {![string match *_dff* [$spare getName]]} {
        continue
    }
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {SCD SCE}} {
            continue
        }
        set sites [list "[$spare getName] [[$iterm getMTerm] getName]"]
        if {[$iterm isOutputSignal]} {
            foreach load [::loads $net] {
                lappend sites "[[$load getInst] getName] [[$load getMTerm] getName]"
            }
        }
        foreach site $sites {
            foreach value {0 1} {
                puts $faults "$site [$net getName] stuck-at-$value"
            }
        }
    }
}
close $faults

# List the ECO flip-flops that stay off the chains, for the scan check
set off_chain [open $::env(FEC_ECO2_SCAN_OFF) w]
puts $off_chain "# Flip-flops that ECO 2 leaves off the scan chains, with their untested faults in [file tail $::env(FEC_ECO2_FAULTS)]"
foreach row [lsearch -all -inline -glob -index 1 $fill_rows *_dff*] {
    puts $off_chain "[lindex $row 1] ECO 2's [lindex $row 2], off the chains"
}
close $off_chain
::step "record in $::env(REPORTS_DIR)/6_1_eco2.rpt, untested faults in $::env(FEC_ECO2_FAULTS)"
if {[llength $failures] > 0} {
    error "ECO 2: [llength $failures] checks failed: [join [lrange $failures 0 9] {; }]"
}
