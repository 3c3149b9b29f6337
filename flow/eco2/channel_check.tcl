# Router's check of a partition layout

# Check the layout with the detailed router's own checker
# With FEC_CHECK_BEFORE set, every violation must already be in that earlier report.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(FEC_CHECK_INPUT).odb

# Short the new pin's net to its neighbour when FEC_CHECK_BREAK is 1, to see the check fail
if {[info exists ::env(FEC_CHECK_BREAK)] && $::env(FEC_CHECK_BREAK) eq "1"} {
    set block [ord::get_db_block]
    [[$block findNet cfg_ahead_off] getWire] append [[$block findNet {cfg_timeout[0]}] getWire]
    puts "Check: cfg_ahead_off shorted to cfg_timeout\[0\] on purpose"
}
set report $::env(REPORTS_DIR)/$::env(FEC_CHECK_INPUT)_check.rpt
drt::check_drc -output_file $report

# Read each report's violations as type, sources and box
proc ::violations {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set entries {}
    foreach {- type sources box} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
        lappend entries "$type | $sources | $box"
    }
    if {[llength $entries] != [regexp -all {violation type} $text]} {
        error "Check: unread violations in $file"
    }
    return $entries
}
set found [::violations $report]
puts "Check: [llength $found] violations in $::env(FEC_CHECK_INPUT).odb"

# Compare with the earlier report
if {[info exists ::env(FEC_CHECK_BEFORE)] && $::env(FEC_CHECK_BEFORE) ne ""} {
    set known [::violations $::env(REPORTS_DIR)/$::env(FEC_CHECK_BEFORE)_check.rpt]
    set new {}
    foreach entry $found {
        if {$entry ni $known} {
            lappend new $entry
        }
    }
    foreach entry [lrange $new 0 9] {
        puts "Check: new $entry"
    }
    if {[llength $new] > 0} {
        error "Check: [llength $new] violations that $::env(FEC_CHECK_BEFORE).odb does not have"
    }
    puts "Check: no violation beyond those of $::env(FEC_CHECK_BEFORE).odb"
}
