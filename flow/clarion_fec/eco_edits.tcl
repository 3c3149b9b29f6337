# Chip netlist edits ahead of the ECO repair

# Leave hold into the divided output clock's gate to sign-off
# With both corners in one session, out_div takes the slow corner's latency up to the divider at the
# fast corner too. Its gate's enable, which sign-off passes by over 6 ns, then read 2.6 ns short, and
# delay cells went into the output FIFO's read logic, which they pushed over its setup limit. A round
# that times one corner as sign-off does (FEC_ECO_SIGNOFF_MODE) reads that hold right and repairs it.
if {$::signoff_mode eq ""} {
    set_false_path -hold -to [get_clocks out_div]
}

# Turn hold delay cells on the setup paths they broke into plain buffers
# A path keeps enough of its delay to stay 0.15 ns clear of hold at the fast corner, counting each
# changed cell there as 0.35 ns. Removing the cells instead stops the incremental router (GRT-0703).
set removed {}
set path_cells {}
foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0.0] {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            set cell [get_cells -of_objects $pin]
            if {[string match sg13g2_dlygate* [get_property $cell ref_name]]} {
                lappend cells [get_full_name $pin]
            }
        }
    }
    lappend path_cells $cells
}
foreach cells $path_cells {
    set hold_slack 1e9
    foreach name $cells {
        set hold_slack [expr {min($hold_slack, [get_property [get_pins $name] slack_min])}]
    }
    set count [expr {int(floor(($hold_slack - 0.15) / 0.35))}]
    set names [lmap name $cells {file dirname $name}]
    foreach name $names {
        if {$name in $removed} {
            incr count -1
        }
    }
    foreach name $names {
        if {$count <= 0} {
            break
        }
        if {$name ni $removed} {
            lappend removed $name
            incr count -1
        }
    }
}
set buffer [lindex [get_lib_cells */sg13g2_buf_1] 0]
foreach name $removed {
    replace_cell [get_cells $name] $buffer
}
puts "ECO: [llength $removed] hold delay cells on failing setup paths made plain buffers"

# Hold every net to the library's fanout limit of 8
# The flow's hold repair left buffers on the scan enables that drive up to 25 pins.
set_max_fanout 8 [current_design]

# Repair slew and capacitance at the extracted loads
# The partitions' pins and their diodes load the shared decoder registers more than the estimate.
repair_design_helper

# Give registers that timing repair left on clock trunk nets a leaf buffer again
source $::env(FEC_FLOW)/lib/trunk_leaves.tcl
::trunk_leaves eco_trunk_leaf
