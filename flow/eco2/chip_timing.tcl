# Chip ECO 2 timing of one layout in one mode

# Load the layout with the sign-off constraints of the mode, one corner a session
# FEC_ECO2_LAYOUT names the database, FEC_ECO2_MODE the mode, and the patch's record gives the new sinks.
source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(FEC_ECO2_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
load_design $::env(FEC_ECO2_LAYOUT).odb 6_0_$mode.sdc
set_propagated_clock [all_clocks]
source $::env(RESULTS_DIR)/6_1_patch.state

# Extract the wires and time the layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set corner $::env(CORNERS)
set timing [dict create setup [sta::worst_slack -corner $corner -max] hold [sta::worst_slack -corner $corner -min]]

# Time the new sinks that exist in this layout
foreach sink $patch_sinks {
    set pins [get_pins -quiet $sink]
    if {[llength $pins] == 0} {
        continue
    }
    foreach check {hold setup} delay {min max} {
        set path [lindex [find_timing_paths -to $pins -path_delay $delay -scenes $corner] 0]
        dict set timing sinks $sink $check [expr {$path eq "" ? "" : [get_property $path slack]}]
    }
}
set out [open $::env(RESULTS_DIR)/$::env(FEC_ECO2_LAYOUT)_$mode.timing w]
puts $out [list set timing($::env(FEC_ECO2_LAYOUT),$mode) $timing]
close $out
puts "ECO 2: $::env(FEC_ECO2_LAYOUT) in $mode mode at $corner: worst setup [format %.3f [dict get $timing setup]] ns,\
      hold [format %.3f [dict get $timing hold]] ns"
if {[dict exists $timing sinks]} {
    dict for {sink slacks} [dict get $timing sinks] {
        puts "ECO 2:   $sink hold [dict get $slacks hold] setup [dict get $slacks setup]"
    }
}
