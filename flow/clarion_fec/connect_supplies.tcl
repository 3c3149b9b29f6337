# Supplies of dont_touch cells

# global_connect passes over a dont_touch cell, so leaf buffers that an ECO round marked before joining
# them kept their supply pins on no net. The cells sit on the rows' rails, so only the database changes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held $inst
        $inst setDoNotTouch 0
    }
}
global_connect
set joined 0
foreach inst $held {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            incr joined
        }
    }
}
puts "Supplies: [llength $held] dont_touch cells, $joined of their supply pins on a net"
orfs_write_db $::env(RESULTS_DIR)/6_final.odb

# Write the final DEF and netlist again, as the final report does
# The checks fail a netlist that is older than its database.
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
