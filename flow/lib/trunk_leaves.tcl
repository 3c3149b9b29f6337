# Clock trunk leaf buffers

# Give each register on a clock trunk net a leaf buffer of its own
# A trunk net also feeds clock buffers. The new buffers are kept from timing repair, which otherwise
# removes them again. A buffer takes the hierarchy of its loads, so its name carries a prefix
# (u_output/trunk_leaf_buffer_0). Each pin is found by its own name, because a list of names with
# escaped brackets finds nothing. With a slew given, only clock pins above it (ns, worst corner) are
# moved. The supplies are joined before dont_touch is set, because global_connect passes over a
# dont_touch cell.
proc ::trunk_leaves {prefix {min_slew 0.0}} {
    set block [ord::get_db_block]
    set trunk_pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set buffers 0
        set registers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                incr buffers
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm Q] ne "NULL"} {
                set pin [get_pins "[$inst getName]/CLK"]
                if {$min_slew <= 0.0 || [get_property $pin slew_max] > $min_slew} {
                    lappend registers $pin
                }
            }
        }
        if {$buffers > 0 && [llength $registers] > 0} {
            lappend trunk_pins $registers
        }
    }
    set leaf 0
    foreach registers $trunk_pins {
        insert_buffer -load_pins $registers -buffer_cell sg13g2_buf_4 \
            -buffer_name ${prefix}_buffer_$leaf -net_name ${prefix}_$leaf
        incr leaf
    }
    global_connect
    foreach inst [$block getInsts] {
        if {[string match *${prefix}_buffer_* [$inst getName]]} {
            [[$inst findITerm X] getNet] setSigType CLOCK
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    puts "Trunk leaves: [llength [concat {*}$trunk_pins]] registers behind $leaf buffers"
}
