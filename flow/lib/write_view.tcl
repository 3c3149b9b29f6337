# Timing model of a level with the chip's derates and slews

# Write the model of the loaded level at one corner, its setup and hold set as flat timing reads them
# write_timing_model leaves the timing derates out, while the chip derates the model's delay arcs but not
# its checks, and it writes the checks for the slews in the session, which the chip does not change.
# Each input is timed from a clock edge at the pin with the constraints' derates, setup at the slowest
# slew that the chip drives it with and hold at the fastest, and the model's constraint values move by
# the difference to the slack of the session that writes it. The slews file holds lines of a corner, a
# port and its slowest and fastest slew in ns over the partitions, and may be empty. The level has one clock.
proc ::write_view {path corner slews_file args} {
    set clock [lindex [all_clocks] 0]
    set clock_pins [lmap pin [get_property $clock sources] {get_full_name $pin}]
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_pins} {
            lappend inputs $port
        }
    }

    # Read the slews
    set slowest {}
    set fastest {}
    if {$slews_file ne ""} {
        set handle [open $slews_file]
        foreach line [split [read $handle] \n] {
            if {[llength $line] == 4 && [lindex $line 0] eq $corner} {
                dict set slowest [lindex $line 1] [lindex $line 2]
                dict set fastest [lindex $line 1] [lindex $line 3]
            }
        }
        close $handle
        puts "Views: slews of [dict size $slowest] pins at the $corner corner from $slews_file"
    }

    # Give the clock pin its fastest slew, which gives the shortest latency
    # The partitions' clock pins differ by a few picoseconds.
    foreach name $clock_pins {
        if {[dict exists $fastest $name]} {
            set_input_transition [dict get $fastest $name] [get_ports $name]
        }
    }

    # Time setup and hold at each input as the chip does, then as the model is written
    set_input_delay -clock $clock 0 $inputs
    set setup_slacks [::input_slacks $inputs $slowest]
    set hold_slacks [::input_slacks $inputs $fastest]
    unset_timing_derate
    set model_slacks [::input_slacks $inputs {}]
    set shares {}
    dict for {name slacks} $model_slacks {
        foreach {side edge} {setup rise setup fall hold rise hold fall} {
            set property [expr {$side eq "setup" ? "slack_max_$edge" : "slack_min_$edge"}]
            set chip [dict get [expr {$side eq "setup" ? $setup_slacks : $hold_slacks}] $name $property]
            set model [dict get $slacks $property]
            if {[string is double -strict $chip] && [string is double -strict $model] && abs($model) < 1e6} {
                dict set shares $name $side $edge [expr {$model - $chip}]
            }
        }
    }

    # Write the model and move each setup and hold constraint by its input's share
    write_timing_model {*}$args $path.raw
    set handle [open $path.raw]
    set lines [split [read $handle] \n]
    close $handle
    set pin ""
    set side ""
    set edge ""
    set moved 0
    set written {}
    foreach line $lines {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
            set pin [string map {\\ ""} $name]
            set side ""
        } elseif {[regexp {timing_type\s*:\s*(setup|hold)_(rising|falling)} $line -> side -]} {
        } elseif {[regexp {timing_type} $line]} {
            set side ""
        } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
        } elseif {$side ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]
                  && [dict exists $shares $pin $side $edge]} {
            set line "$head[format %.5f [expr {$value + [dict get $shares $pin $side $edge]}]]$tail"
            incr moved
        }
        lappend written $line
    }
    set handle [open $path w]
    puts -nonewline $handle [join $written \n]
    close $handle
    file delete $path.raw
    puts "Views: $moved setup and hold constraints of [dict size $shares] inputs set as the chip times them, in $path"
}

# Return each input's worst slacks with the given slews, zero for an input without one
proc ::input_slacks {ports slews} {
    foreach port $ports {
        set name [get_full_name $port]
        set_input_transition [expr {[dict exists $slews $name] ? [dict get $slews $name] : 0.0}] $port
    }
    set slacks {}
    foreach port $ports {
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            dict set slacks [get_full_name $port] $property [get_property $port $property]
        }
    }
    return $slacks
}
