# Common bus timing steps

# Stop on a missing input or a failed step, with the reason
proc stop {message} {
    puts "buses: $message"
    exit 1
}

foreach name {BUSES_CORNER BUSES_LIBS BUSES_ODB BUSES_SPEF BUSES_SDC BUSES_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set corner $::env(BUSES_CORNER)
set out $::env(BUSES_OUT)
file mkdir $out
foreach file [concat $::env(BUSES_LIBS) $::env(BUSES_ODB) $::env(BUSES_SPEF) $::env(BUSES_SDC)] {
    if {![file isfile $file]} { stop "missing $file" }
}

# Read the corner's libraries and the routed database
suppress_message STA 1212
suppress_message STA 1010
foreach library $::env(BUSES_LIBS) { read_liberty $library }
read_db $::env(BUSES_ODB)
if {[[ord::get_db] hasHierarchy]} { stop "$::env(BUSES_ODB) holds a hierarchical netlist" }

# Rename escaped dividers in the flat names
# The extracted parasitics name these objects with a plain divider, as the sign-off run reads them.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
}
puts "buses: $corner, [llength [$block getInsts]] instances in $::env(BUSES_ODB)"

# Write a report of the worst path of a set, or an empty one, as JSON
proc worst {name side args} {
    sta::redirect_string_begin
    report_checks -path_delay $side {*}$args -format json
    set text [sta::redirect_string_end]
    set handle [open $::out/$name.$side.json w]
    puts $handle $text
    close $handle
}

# Keep the endpoints that load a register or macro with data, a partition pin or a port
proc data_ends {pins} {
    set kept {}
    foreach pin $pins {
        if {[$pin is_top_level_port]} { lappend kept $pin; continue }
        set cell [get_property [$pin instance] ref_name]
        set port [get_property $pin lib_pin_name]
        if {$cell eq "fec_channel" || ($port eq "D" && [string match sg13g2_* $cell])
            || ([string match RM_IHPSG13_* $cell] && ![string match *CLK $port])} {
            lappend kept $pin
        }
    }
    return $kept
}

# Count register stages from start pins until a pin that matches the target
# Each stage is the data endpoints of the previous stage's registers. The result gives, per stage,
# the registers through which the target is reached, so a bypass or an extra register shows.
proc stages {starts target limit} {
    set frontier [dict create]
    foreach pin $starts { dict set frontier [get_full_name $pin] [list $pin] }
    set seen [dict create]
    set links [dict create]
    for {set level 0} {$level <= $limit} {incr level} {
        set next [dict create]
        set hit {}
        dict for {source outputs} $frontier {
            foreach end [data_ends [get_fanout -from $outputs -endpoints_only -flat]] {
                if {[regexp $target [get_full_name $end]]} {
                    lappend hit $source
                    continue
                }
                if {[$end is_top_level_port]} continue
                set cell [$end instance]
                set instance [get_full_name $cell]
                dict lappend links $level $source $instance
                if {[dict exists $seen $instance]} continue
                dict set seen $instance 1
                if {[get_property $cell ref_name] eq "fec_channel"} continue
                dict set next $instance [get_pins -of_objects $cell -filter "direction == output"]
            }
        }
        if {[llength $hit]} { return [list $level [on_route $level [lsort -unique $hit] $links]] }
        if {![dict size $next]} break
        set frontier $next
    }
    return [list -1 {}]
}

# Walk back from the registers that reach the target to the start, one stage at a time
proc on_route {level hit links} {
    set route [list $hit]
    set current $hit
    for {set stage [expr {$level - 1}]} {$stage >= 0} {incr stage -1} {
        set before {}
        foreach {source instance} [expr {[dict exists $links $stage] ? [dict get $links $stage] : {}}] {
            if {$instance in $current} { lappend before $source }
        }
        set current [lsort -unique $before]
        set route [linsert $route 0 $current]
    }
    return $route
}

# Name a set of registers by their bit groups, as "u_return/ret_data[*] 32"
proc groups {names} {
    set counts [dict create]
    foreach name $names {
        regsub -all {\[\d+\](?!\.)} $name {[*]} group
        regsub {\$_.*$} $group {} group
        dict incr counts $group
    }
    set text {}
    dict for {group count} $counts { lappend text "$group $count" }
    return [join $text ", "]
}

# Read the parasitics and the functional constraints as sign-off does
proc constrain {} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(BUSES_SPEF)] 1]
    read_spef $::env(BUSES_SPEF)
    sta::set_path_divider /
    set ::env(SIGNOFF_MODE) func
    set ::env(SIGNOFF_CORNER) $::corner
    set ::clock_tree_built 1
    source $::env(BUSES_SDC)
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    puts "buses: [string trim [string map {\n " "} $annotation]]"
}
