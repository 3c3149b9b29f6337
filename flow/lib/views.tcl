# Timing and abstract views of a level

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FEC_VIEW_SOURCE).odb

# Read the level's own constraints without the chip-side driving cells
set ::env(FEC_VIEWS) 1
read_sdc $::env(FEC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the view of the one corner loaded in this session, and the abstract
# write_timing_model counts source latency into the model, so it is set to zero here.
set_clock_latency -source 0 [all_clocks]
set corner [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "" ? $::env(CORNERS) : "typ"}]
if {$corner eq "typ"} {
    write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_typ.lib
} else {
    write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
}
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "Views: $corner timing view and abstract of $::env(FEC_VIEW_SOURCE)"
