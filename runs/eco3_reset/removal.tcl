# Removal checks from the partition pin rst_n, with the tap of ECO 3's new registers read from other nets
# Loads a routed partition with the parasitics of a sign-off run at one corner (CORNERS), times rst_n
# at 0 ns without derates, and prints the worst removal slack over all registers, over the old
# registers (through input867) and over the new ones (through eco_restart_tap_rst_n). With REMOVAL_TRIES
# set to net names, it then reconnects the tap's input to each net in turn, in the session only.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FEC_VIEW_SOURCE).odb
set corner $::env(CORNERS)
set ::env(FEC_VIEWS) 1
read_sdc $::env(FEC_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set spef [lindex [glob $::env(FEC_VIEW_SPEF_DIR)/${corner}_*.spef] 0]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_input_delay -clock [lindex [all_clocks] 0] 0 [get_ports rst_n]
set_input_transition 0.05 [get_ports rst_n]

proc ::worst {args} {
    set path [lindex [find_timing_paths {*}$args -path_delay min -sort_by_slack] 0]
    if {$path eq ""} {
        error "removal: no path for $args"
    }
    return "[format %.4f [sta::time_sta_ui [$path slack]]] at [get_full_name [$path pin]]"
}
proc ::report {tag} {
    puts "removal $tag $::env(CORNERS): all [::worst -from [get_ports rst_n]]"
    puts "removal $tag $::env(CORNERS): old registers [::worst -from [get_ports rst_n] -through [get_pins input867/X]]"
    puts "removal $tag $::env(CORNERS): new registers [::worst -from [get_ports rst_n] -through [get_pins eco_restart_tap_rst_n/X]]"
}
::report "as laid out"
set tap_input [get_full_name [get_nets -of_objects [get_pins eco_restart_tap_rst_n/A]]]
foreach net [expr {[info exists ::env(REMOVAL_TRIES)] ? $::env(REMOVAL_TRIES) : ""}] {
    disconnect_pin $tap_input eco_restart_tap_rst_n/A
    connect_pin $net eco_restart_tap_rst_n/A
    ::report "tap on $net"
    disconnect_pin $net eco_restart_tap_rst_n/A
    connect_pin $tap_input eco_restart_tap_rst_n/A
}
