# ECO round layout, loaded as sign-off loads it

# Load one corner's libraries, the layout, its constraints and the sign-off run's parasitics
# The constraints hold the test pins as sign-off holds them in the mode of FEC_ECO_SIGNOFF_MODE, and the
# port budgets count from the mean clock arrival of the built tree. That arrival picks its reference
# register, so the parasitics are read ahead of the constraints as well as after, as in sign-off.
proc ::eco_load {input sdc} {
    if {[llength $::env(CORNERS)] != 1} {
        error "FEC_ECO_SIGNOFF_MODE needs one corner a session, not CORNERS=$::env(CORNERS)"
    }
    set ::env(SIGNOFF_MODE) $::env(FEC_ECO_SIGNOFF_MODE)
    set ::clock_tree_built 1
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db {*}[hier_options] $::env(RESULTS_DIR)/$input.odb
    set corner $::env(CORNERS)
    set spef [lindex [glob $::env(FEC_SIGNOFF_DIR)/parasitics/${corner}_*.spef] 0]
    read_spef -corner $corner $spef
    read_sdc $::env(RESULTS_DIR)/$sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_propagated_clock [all_clocks]
    read_spef -corner $corner $spef
}
