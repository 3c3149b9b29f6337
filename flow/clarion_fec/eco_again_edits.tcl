# Chip netlist edits of the second ECO round

# Tell whether cells of an earlier round of these edits are in the layout
proc ::has_cells {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Delay the output clock gate's enable
# Sign-off read hold into the gate at -1.09 ns (slow) and -0.60 ns (fast) after the first round, which
# left the gate to it. A delay cell gives 0.25 to 0.35 ns at the fast corner, so three go before the pin.
if {![::has_cells *gate_enable_delay_*]} {
    set gate_enable [get_pins u_output/u_out_clk_gate/u_cell/GATE]
    for {set index 0} {$index < 3} {incr index} {
        insert_buffer -load_pins $gate_enable -buffer_cell sg13g2_dlygate4sd3_1 \
            -buffer_name gate_enable_delay_$index -net_name gate_enable_delayed_$index
    }
    puts "ECO: three delay cells before the output clock gate's enable"
}

# Delay the symbol inputs at their capture registers
# In shift mode the capture registers run on the core tree, and hold from the symbol pins missed by up
# to 0.52 ns (slow) and 0.29 ns (fast), which hold repair left (RSZ-0064). Two delay cells go before each
# register, which the symbol clock's 20 ns period and 9 ns input budget leave room for in function.
if {![::has_cells *capture_delay_*]} {
    set captures [get_pins u_input/capture_*/D]
    set count 0
    foreach pin $captures {
        for {set index 0} {$index < 2} {incr index} {
            insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name capture_delay_$count \
                -net_name capture_delayed_$count
            incr count
        }
    }
    puts "ECO: two delay cells before each of [llength $captures] symbol capture registers"
}

# Strengthen the slow drivers on the worst setup paths
# The core gate's enable comes from the reset synchronizer through weak cells over long wires, and the
# round's repair, which times changed nets by estimate, passed it.
set strengthened {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -slack_max 0.02] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < 0.6} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {$name in $strengthened || ![regexp {^(sg13g2_\w+?)_(\d+)$} $master - function drive]} {
            continue
        }
        lappend strengthened $name
        set bigger {}
        foreach size {4 2} {
            if {$size > $drive && [llength [get_lib_cells -quiet */${function}_$size]] > 0} {
                set bigger [lindex [get_lib_cells */${function}_$size] 0]
                break
            }
        }
        if {$bigger ne {}} {
            replace_cell $cell $bigger
            puts "ECO: resized $name from $master to [get_name $bigger]"
        } else {
            set box [[sta::sta_to_db_inst $cell] getBBox]
            insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects $pin]] \
                -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
                -buffer_name drive_buffer -net_name drive_buffered
            puts "ECO: buffered the output of $name ($master)"
        }
    }
}

# Leave hold into the divided output clock's gate to the cells above, unless the round times as sign-off does
if {$::signoff_mode eq ""} {
    set_false_path -hold -to [get_clocks out_div]
}

# Give registers on clock trunk nets whose clock pins are slow a leaf buffer
source $::env(FEC_FLOW)/lib/trunk_leaves.tcl
::trunk_leaves eco_again_trunk_leaf 0.2

# Repair slew and capacitance at the extracted loads again
# The first round's repair buffers its nets against estimated wires, and the routed wire and antenna
# diodes can then overload them. Release run 8 left a buf_1 in the east strip driving the symbol
# reset synchronizer in the west strip (509 fF against 300, 3.28 ns of slew), which no later round
# repaired.
repair_design_helper
