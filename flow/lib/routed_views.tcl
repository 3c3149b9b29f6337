# Timing view of a routed level, as flat timing sees it

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FEC_VIEW_SOURCE).odb
set corner [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "" ? $::env(CORNERS) : "typ"}]
set folder [expr {[info exists ::env(FEC_VIEW_DIR)] ? $::env(FEC_VIEW_DIR) : $::env(RESULTS_DIR)}]
file mkdir $folder

# Read the level's own constraints without the chip-side driving cells
set ::env(FEC_VIEWS) 1
read_sdc $::env(FEC_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Read the parasitics of the corner's sign-off run, or extract them as sign-off does
# Sign-off's extraction adds the cut resistances that the rules leave out and scales capacitance by
# 1.12 at the slow corner and 0.88 at the fast one. Without both, rst_n's setup read 0.28 ns short of
# flat timing at the slow corner.
set spef $folder/$::env(DESIGN_NAME)_$corner.spef
if {[info exists ::env(FEC_VIEW_SPEF_DIR)] && $::env(FEC_VIEW_SPEF_DIR) ne ""} {
    file copy -force [lindex [glob $::env(FEC_VIEW_SPEF_DIR)/${corner}_*.spef] 0] $spef
} else {
    set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
    foreach {layer ohms} $cuts {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef.raw
    set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
    set input [open $spef.raw]
    set output [open $spef w]
    set text [read $input]
    close $input
    puts -nonewline $output [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $output
    file delete $spef.raw
}

# Read the file with its own hierarchy divider, as sign-off does
# Sign-off writes | for a flat layout, whose instance names hold slashes.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Write the timing view with the chip's derates and slews
source $::env(FEC_FLOW)/lib/write_view.tcl
set slews [expr {[info exists ::env(FEC_VIEW_SLEWS)] ? $::env(FEC_VIEW_SLEWS) : ""}]
if {$corner eq "typ"} {
    ::write_view $folder/$::env(DESIGN_NAME)_typ.lib typ $slews
} else {
    ::write_view $folder/$::env(DESIGN_NAME)_$corner.lib $corner $slews -scene $corner
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $folder/$::env(DESIGN_NAME).lef
puts "Views: $corner timing view and abstract of $::env(FEC_VIEW_SOURCE) in $folder"
