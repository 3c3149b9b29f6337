# Abstract and netlist of a level

set level $::env(VIEW_LEVEL)
set folder $::env(VIEW_DIR)/$level
file mkdir $folder
read_db $::env(VIEW_ODB)
write_abstract_lef -bloat_occupied_layers $folder/$level.lef

# Write the netlist without the cells that have no signal pin
# Fill, taps and the I/O fillers go, but the antenna diodes stay, because the extracted
# parasitics run through their pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach pin [$master getMTerms] {
            if {[$pin getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $folder/$level.v
puts "Views: abstract and netlist of $level in $folder, without [llength $physical] physical masters"
