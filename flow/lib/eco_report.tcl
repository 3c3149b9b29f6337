# Timing of an ECO round's layout, as sign-off reads it

# Load the layout as a round does with FEC_ECO_SIGNOFF_MODE
set eco_input [expr {[info exists ::env(FEC_ECO_INPUT)] ? $::env(FEC_ECO_INPUT) : "6_final"}]
set eco_sdc [expr {[info exists ::env(FEC_ECO_SDC)] ? $::env(FEC_ECO_SDC) : "$eco_input.sdc"}]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FEC_FLOW)/lib/eco_load.tcl
::eco_load $eco_input $eco_sdc

# Print the worst slack of each side and its endpoint
set corner $::env(CORNERS)
foreach {side word} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "ECO timing: %s %s %s %s %+.4f %s" $eco_input $::env(FEC_ECO_SIGNOFF_MODE) $corner $word \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]] $endpoint]
}
