# Clock-to-output arcs of a timing model

# Return the table group that a Liberty line opens: a delay or transition table, another group, or nothing
proc ::arc_table {line} {
    if {![regexp {^\s*(\w+)\s*\(.*\{\s*$} $line -> group]} {
        return ""
    }
    return [expr {$group in {cell_rise cell_fall rise_transition fall_transition} ? $group : "other"}]
}

# Replace the tables of the clocked output arcs in a written model by the arrivals and slews that the
# session times at each load of the table.
# write_timing_model adds the output buffer's delay at the constraints' output load on top of its own
# table, so its delays read up to 0.09 ns long at the slow corner. The timer keeps a net's reduced
# parasitics, port load included, after set_load, so the parasitics are read again for every load.
# The new tables hold the wire inside the level, which write_timing_model gives the pin as its
# capacitance instead, so those pins get none, or the chip would count that wire twice.
# The chip reads one table for both sides, so the early figures are written and the late ones must agree.
proc ::set_output_arcs {path spef} {
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle

    # Find the loads of each table of the clocked output arcs
    set loads {}
    set pin ""
    set clocked 0
    set table ""
    foreach line $lines {
        set group [::arc_table $line]
        if {[regexp {^\s*(pin|bus)\("?([^")]+)"?\)} $line -> kind name]} {
            set pin [expr {$kind eq "pin" ? [string map {\\ ""} $name] : ""}]
            set clocked 0
            set table ""
        } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
            set clocked [expr {$type eq "rising_edge"}]
        } elseif {$group ne ""} {
            set table $group
        } elseif {$clocked && $table ne "other" && [regexp {index_1\("([^"]+)"\)} $line -> index]} {
            dict set loads $pin $table [lmap load [split $index ,] {expr {double($load)}}]
        }
    }
    if {![dict size $loads]} {
        error "no clocked output arc in $path"
    }

    # Time each output at each load of its tables, with the parasitics read again
    set timed {}
    set widest 0.0
    set values {}
    dict for {name tables} $loads {
        lappend values {*}[concat {*}[dict values $tables]]
    }
    set values [lsort -unique -real $values]
    foreach value $values {
        set ports {}
        dict for {name tables} $loads {
            if {[lsearch -real [concat {*}[dict values $tables]] $value] >= 0} {
                lappend ports [get_ports $name]
            }
        }
        set_load $value $ports
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
        read_spef $spef
        sta::set_path_divider /
        foreach port $ports {
            set name [get_full_name $port]
            foreach edge {rise fall} {
                set times {}
                foreach side {min max} {
                    set found [find_timing_paths -path_delay $side -${edge}_to $port]
                    if {[llength $found] != 1} {
                        error "no $side path to the $edge edge of $name"
                    }
                    set start [get_property $found startpoint]
                    if {[$start is_top_level_port]} {
                        error "the $side path to $name starts at the input [get_full_name $start]"
                    }
                    lappend times [expr {[$found data_arrival_time] * 1e9}]
                }
                set slews [list [get_property $port slew_min_$edge] [get_property $port slew_max_$edge]]
                foreach pair [list $times $slews] {
                    set widest [expr {max($widest, abs([lindex $pair 1] - [lindex $pair 0]))}]
                }
                dict set timed $name cell_$edge $value [lindex $times 0]
                dict set timed $name ${edge}_transition $value [lindex $slews 0]
            }
        }
    }
    puts "Views: [dict size $loads] clocked outputs timed at [llength $values] loads"
    if {$widest > 0.01} {
        error "early and late arrivals or slews at the outputs differ by up to [format %.4f $widest] ns"
    }

    # Write the arrivals and slews into the tables, and take the wire out of the pin capacitance
    set pin ""
    set clocked 0
    set table ""
    set count 0
    set wire 0.0
    set moved {}
    set written {}
    foreach line $lines {
        set group [::arc_table $line]
        if {[regexp {^\s*(pin|bus)\("?([^")]+)"?\)} $line -> kind name]} {
            set pin [expr {$kind eq "pin" ? [string map {\\ ""} $name] : ""}]
            set clocked 0
            set table ""
        } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
            set clocked [expr {$type eq "rising_edge"}]
        } elseif {$group ne ""} {
            set table $group
        } elseif {$table eq "" && [dict exists $loads $pin]
                  && [regexp {^(\s*capacitance\s*:\s*)([-0-9.eE+]+)(;.*)$} $line -> head old tail]} {
            set line "${head}0.0000$tail"
            set wire [expr {max($wire, $old)}]
        } elseif {$clocked && $table ne "other" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head old tail]} {
            set new {}
            foreach load [dict get $loads $pin $table] before [split $old ,] {
                set value [dict get $timed $pin $table $load]
                lappend new [format %.5f $value]
                if {[string match cell_* $table]} {
                    lappend moved [expr {$before - $value}]
                }
            }
            set line "$head[join $new ,]$tail"
            incr count
        }
        lappend written $line
    }
    set handle [open $path w]
    puts -nonewline $handle [join $written \n]
    close $handle
    puts [format "Views: %d tables of %d outputs set as timed, delays %.4f to %.4f ns below write_timing_model's, early and late within %.4f ns, pin capacitance up to %.4f pF taken out, in %s" \
        $count [dict size $loads] [tcl::mathfunc::min {*}$moved] [tcl::mathfunc::max {*}$moved] $widest $wire $path]
}
