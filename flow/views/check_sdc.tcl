# Mode constraint read-back

source [file dirname [info script]]/libraries.tcl
set level $::env(VIEW_LEVEL)
set mode $::env(VIEW_MODE)
set folder $::env(VIEW_DIR)/$level
set sdc $folder/${level}_$mode.sdc

# Load the typical corner, the netlist and its parasitics
puts "Reading the typ libraries, $folder/$level.v and ${level}_typ.spef"
read_view_libraries typ $level $::env(VIEW_DIR)
read_verilog $folder/$level.v
link_design $level
read_spef $folder/${level}_typ.spef

# Read the constraints as sign-off does, on a built clock tree
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) typ_1p20V_25C
set ::env(SIGNOFF_ROLE) typical
set ::clock_tree_built 1
set log $folder/check/sdc_$mode.log
file mkdir [file dirname $log]
puts "Reading $sdc"
log_begin $log
set status [catch {read_sdc $sdc} message]
log_end
set problems {}
if {$status} {
    lappend problems "read_sdc stopped: $message"
}
set warnings 0
set handle [open $log]
foreach line [split [read $handle] \n] {
    if {[string match *Warning* $line]} {
        incr warnings
        if {[string match "*not found*" $line]} {
            lappend problems "read_sdc: $line"
        }
    }
}
close $handle

# List the unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained 0
if {[regexp {(\d+) unconstrained endpoints} $report -> unconstrained]} {
    foreach line [lrange [split [string trim $report] \n] 1 10] {
        lappend problems "unconstrained endpoint [string trim $line]"
    }
    if {!$unconstrained} {
        lappend problems "check_setup reports 0 unconstrained endpoints as a warning"
    }
}
puts "SDC $mode: [llength [all_clocks]] clocks, $warnings warnings from read_sdc, $unconstrained unconstrained endpoints"
if {[llength $problems]} {
    foreach problem [lrange $problems 0 9] {
        puts "  $problem"
    }
    puts "views $level sdc $mode: FAIL"
    exit 1
}
puts "views $level sdc $mode: PASS"
