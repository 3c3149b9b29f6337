# Timing and abstract views of a level

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FEC_VIEW_SOURCE).odb

# Read the level's own constraints without the chip-side driving cells
set ::env(FEC_VIEWS) 1
read_sdc $::env(FEC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract a routed source, estimate a placed one
set corner [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "" ? $::env(CORNERS) : "typ"}]
set folder [expr {[info exists ::env(FEC_VIEW_DIR)] ? $::env(FEC_VIEW_DIR) : $::env(RESULTS_DIR)}]
file mkdir $folder
if {[string match 6_* $::env(FEC_VIEW_SOURCE)]} {
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $folder/$::env(DESIGN_NAME)_$corner.spef
    read_spef $folder/$::env(DESIGN_NAME)_$corner.spef
} else {
    estimate_parasitics -placement
}

# Write the view of the one corner loaded in this session, and the abstract
# write_timing_model counts source latency into the model, so it is set to zero here.
set_clock_latency -source 0 [all_clocks]
if {$corner eq "typ"} {
    write_timing_model $folder/$::env(DESIGN_NAME)_typ.lib
} else {
    write_timing_model -scene $corner $folder/$::env(DESIGN_NAME)_$corner.lib
}
write_abstract_lef -bloat_occupied_layers $folder/$::env(DESIGN_NAME).lef
report_worst_slack -max
report_worst_slack -min
puts "Views: $corner timing view and abstract of $::env(FEC_VIEW_SOURCE) in $folder"
