# Chip pad ring

set block [ord::get_db_block]
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

# Connect the pads' core and I/O supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Make the pad rows
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Place each edge's pads in the order of their names
# The pad names carry the edge and the position: west and east count south to north, north and south
# count west to east, which is the order in which place_pads fills a row.
foreach {edge row} {w IO_WEST e IO_EAST n IO_NORTH s IO_SOUTH} {
    set pads {}
    foreach inst [$block getInsts] {
        if {[regexp "u_pad_${edge}(\\d\\d)_" [$inst getName] -> position]} {
            lappend pads [list $position [$inst getName]]
        }
    }
    set names {}
    foreach pad [lsort -index 0 $pads] {
        lappend names [lindex $pad 1]
    }
    puts "Pads: [llength $names] on $row"
    place_pads -row $row {*}$names
}

# Close the ring with corners and fillers
place_corners sg13g2_Corner
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# Add the bond pads
place_bondpad -bond $::env(IO_BONDPAD_NAME) *u_pad_* -offset "5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]"
remove_io_rows
