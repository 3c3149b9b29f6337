# Chip timing of one mode and corner

# Stop on a missing setting
proc fail {message} {
    puts "flat session: $message"
    exit 1
}
foreach name {FLAT_LEVEL FLAT_MODE FLAT_CORNER FLAT_ROLE FLAT_LIBS FLAT_CHIP_NETLIST FLAT_SPEF FLAT_SDC FLAT_ROOT FLAT_OUT FLAT_PARTITIONS} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set level $::env(FLAT_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set partitions $::env(FLAT_PARTITIONS)
file mkdir $out
set facts [open $out/facts.tsv w]
puts "flat session: $level $mode $corner"

# Name objects and places
proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }
proc name {object} { sta::get_full_name $object }
proc inside {name} {
    foreach instance $::partitions { if {[string first $instance/ $name] == 0} { return $instance } }
    return ""
}

# Read the libraries and netlists
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $::env(FLAT_CHIP_NETLIST)
if {$level eq "flat"} { read_verilog $::env(FLAT_CHANNEL_NETLIST) }
link_design clarion_fec
set cells {}
foreach instance $partitions {
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $instance]]
    if {[llength $cell] != 1} { fail "no instance $instance" }
    if {[$cell is_leaf] != ($level eq "views")} { fail "$instance is not what a $level session reads" }
    dict set cells $instance $cell
}
puts "flat session: [sta::network_leaf_instance_count] leaf instances"

# Read the parasitics and check that every net with loads has them
# A port's net to its pad has no wire, and dummy clock loads and unused macro outputs drive nothing.
proc annotated {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> count] || ![regexp {Found (\d+) partially} $text -> partial]} {
        fail "cannot read report_parasitic_annotation"
    }
    set missing {}
    set whole 0
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ unannotated} $line]} { set whole 1; continue }
        if {[regexp {^Found} $line]} { set whole 0; continue }
        if {!$whole || ![regexp {^ (\S+)$} $line -> label]} continue
        if {[llength [get_ports -quiet $label]]} continue
        set pin [get_pins -quiet $label]
        if {[llength $pin] != 1} { fail "cannot find the unannotated driver $label" }
        set net [$pin net]
        if {$net eq "NULL"} continue
        set loads 0
        set port 0
        set pins [$net pin_iterator]
        while {[$pins has_next]} {
            set other [$pins next]
            if {[$other is_top_level_port]} { set port 1 }
            if {$other ne $pin && [sta::pin_direction $other] ne "output"} { incr loads }
        }
        $pins finish
        if {$loads && !$port} { lappend missing $label }
    }
    puts "flat session: $count drivers without parasitics, [llength $missing] of them with loads, $partial partly annotated"
    puts $::facts "annotation\t[llength $missing]\t$partial"
    if {[llength $missing] || $partial} { fail "nets without parasitics: [lrange $missing 0 4]" }
}
read_spef $::env(FLAT_SPEF)
annotated

# Count the port budgets from the chip's own registers, as the chip's sign-off does
# The partitions' registers, or their views' clock pins, would move the mean clock arrival that the SDC
# asks for, so they are left out of all_registers while the SDC is read.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
    set found [::sta::all_registers_flat {*}$args]
    lmap object $found { expr {[inside [sta::get_full_name $object]] eq "" ? $object : [continue]} }
}

# Read the mode's SDC as sign-off does, with the clocks propagated
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $::env(FLAT_ROLE) SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
set here [pwd]
cd $::env(FLAT_ROOT)
if {[catch { source $::env(FLAT_SDC) } message]} { fail "$::env(FLAT_SDC): $message" }
cd $here
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again
# Once the SDC has asked for an arrival, the timer keeps each net's reduced model.
read_spef $::env(FLAT_SPEF)

# Record every endpoint's worst slack on each side
set worst {}
foreach side {max min} {
    set count 0
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
        set slack [$end slack]
        if {$slack > 1e10} continue
        puts $facts "end\t$side\t[$end check_role]\t[ns $slack]\t[name [$end pin]]\t[name [get_property $end startpoint]]"
        incr count
    }
    puts "flat session: $count endpoints on the $side side, worst slack [ns [sta::worst_slack_cmd $side]] ns"
    if {$count == 0} { fail "no endpoint on the $side side" }
}

# Report the worst paths of each side
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out/setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out/hold.rpt

# Find the leaf pins beyond a partition pin
# Inputs are followed into the partition, outputs out of it and into any partition that they reach.
proc beyond {pin} {
    if {$::level eq "views"} {
        if {[sta::pin_direction $pin] eq "input"} { return [list $pin] }
        set net [$pin net]
    } elseif {[sta::pin_direction $pin] eq "input"} {
        set net [[$pin term] net]
    } else {
        set net [$pin net]
    }
    set found {}
    if {$net eq "NULL"} { return $found }
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {$other eq $pin || [sta::pin_direction $other] ne "input"} continue
        if {[$other is_leaf]} {
            lappend found $other
        } elseif {[[$other term] net] ne "NULL"} {
            set inner [[[$other term] net] pin_iterator]
            while {[$inner has_next]} {
                set leaf [$inner next]
                if {[$leaf is_leaf] && [sta::pin_direction $leaf] eq "input"} { lappend found $leaf }
            }
            $inner finish
        }
    }
    $pins finish
    return $found
}

proc slack {pins property} {
    set least ""
    foreach pin $pins {
        set value [get_property $pin $property]
        if {![string is double -strict $value] || abs($value) > 1e10} continue
        if {$least eq "" || $value < $least} { set least $value }
    }
    return [expr {$least eq "" ? "-" : [format %.4f $least]}]
}

# Record the worst path through each partition pin
set crossing {}
dict for {instance cell} $cells {
    foreach pin [get_pins -of_objects $cell] {
        set port [lindex [split [name $pin] /] end]
        if {$port eq "clk"} continue
        set direction [sta::pin_direction $pin]
        set loads [beyond $pin]
        set setup [slack $loads slack_max]
        set hold [slack $loads slack_min]
        puts $facts "pin\t$instance\t$port\t$direction\t$setup\t$hold"
        foreach {side value} [list max $setup min $hold] {
            if {$value ne "-"} { lappend crossing [list $value $side $direction $instance $port $loads] }
        }
    }
}

# Report the worst path into and out of the partitions on each side
foreach side {max min} {
    foreach direction {input output} {
        set ranked [lsort -real -index 0 [lmap entry $crossing {
            expr {[lindex $entry 1] eq $side && [lindex $entry 2] eq $direction ? $entry : [continue]}
        }]]
        if {![llength $ranked]} continue
        lassign [lindex $ranked 0] value _ _ instance port loads
        set file $out/crossing_${direction}_$side.rpt
        report_checks -path_delay $side -through $loads -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $file
        puts "flat session: worst $side path through a partition $direction: $value ns at $instance/$port"
    }
}

# Measure the clock insertion delay of the port registers
# Each register's early and late arrival of its active edge from the clock port, with the derates, less
# the time of that edge in the clock's waveform.
if {$level eq "flat"} {
    set clock_pin {}
    foreach pin [all_registers -clock_pins] { dict set clock_pin [$pin instance] $pin }

    proc registers {pins} {
        set found {}
        foreach pin $pins {
            if {[$pin is_top_level_port]} continue
            set instance [$pin instance]
            if {[dict exists $::clock_pin $instance]} { dict set found [dict get $::clock_pin $instance] 1 }
        }
        return [dict keys $found]
    }

    proc record {group pins} {
        set registers [registers $pins]
        if {![llength $registers]} { fail "no register in the group $group" }
        foreach pin $registers { arrival $group $pin }
    }

    # Find the edge of a clock pin that launches its register's output
    # A pin that launches nothing, such as a clock buffer's input, is timed on its rising edge.
    proc active_edge {pin} {
        set cell [[$pin instance] liberty_cell]
        if {$cell eq "NULL"} { return rise }
        set port [get_property $pin lib_pin_name]
        foreach arc_set [$cell timing_arc_sets] {
            if {[[$arc_set from] name] ne $port} continue
            if {[$arc_set role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
            return [[lindex [$arc_set timing_arcs] 0] from_edge_name]
        }
        return rise
    }

    proc arrival {group pin} {
        set clocks [get_property $pin clock_domains]
        if {[llength $clocks] != 1} { fail "[name $pin] is reached by [llength $clocks] clocks, not one" }
        set clock [lindex $clocks 0]
        set edge [active_edge $pin]
        set early [get_property $pin arrival_min_$edge]
        set late [get_property $pin arrival_max_$edge]
        foreach value [list $early $late] {
            if {![string is double -strict $value] || abs($value) > 1e10} { fail "no arrival at [name $pin]" }
        }
        # The pin's arrivals come in nanoseconds, the edge time in seconds
        set origin [expr {[$clock time $edge] * 1e9}]
        set early [format %.4f [expr {$early - $origin}]]
        set late [format %.4f [expr {$late - $origin}]]
        puts $::facts "register\t$group\t[get_name $clock]\t[name $pin]\t$early\t$late"
    }

    proc inputs {ports} { get_fanout -from [get_ports $ports] -flat -endpoints_only }
    proc outputs {ports} { get_fanin -to [get_ports $ports] -flat -startpoints_only }
    record "input capture" [inputs {sym_i* sym_q* sym_tag* sym_valid sym_punct}]
    record "output stage" [outputs {out_data* out_tag* out_strobe out_frame out_uncorr lock* alarm}]
    record "ring data input" [inputs ring_din]
    record "ring load input" [inputs ring_load]
    record "ring output" [outputs {ring_dout}]
    record "scan input" [inputs {scan_in*}]
    # The scan outputs are held low outside test mode, so only shift mode has registers behind them
    if {$mode eq "shift"} {
        record "scan output" [outputs {scan_out*}]
    }

    # Group each partition's port registers and the chip registers across from them
    # The clock, reset and test pins reach every register and are left out.
    dict for {instance cell} $cells {
        set side {}
        foreach pin [get_pins -of_objects $cell] {
            set port [lindex [split [name $pin] /] end]
            if {$port in {clk rst_n scan_en test_mode}} continue
            set inner {}
            set outer {}
            set term_net [[$pin term] net]
            set net [$pin net]
            foreach {list where} [list inner $term_net outer $net] {
                if {$where eq "NULL"} continue
                set pins [$where pin_iterator]
                while {[$pins has_next]} {
                    set other [$pins next]
                    if {[$other is_leaf]} { lappend $list $other }
                }
                $pins finish
            }
            set drivers {}
            set loads {}
            foreach other $inner { lappend [expr {[sta::pin_direction $other] eq "output" ? "drivers" : "loads"}] $other }
            set outside_drivers {}
            set outside_loads {}
            foreach other $outer {
                if {[inside [name $other]] eq $instance} continue
                lappend [expr {[sta::pin_direction $other] eq "output" ? "outside_drivers" : "outside_loads"}] $other
            }
            if {[sta::pin_direction $pin] eq "input"} {
                if {[llength $loads]} { dict lappend side "$instance inputs" {*}[get_fanout -from $loads -flat -endpoints_only] }
                if {[llength $outside_drivers]} { dict lappend side "$instance chip launch" {*}[get_fanin -to $outside_drivers -flat -startpoints_only] }
            } else {
                if {[llength $drivers]} { dict lappend side "$instance outputs" {*}[get_fanin -to $drivers -flat -startpoints_only] }
                if {[llength $outside_loads]} { dict lappend side "$instance chip capture" {*}[get_fanout -from $outside_loads -flat -endpoints_only] }
            }
        }
        dict for {group pins} $side { record $group $pins }

        # Measure the arrival at the partition's clock pin
        set clock_net [[[get_pins -of_objects $cell -filter "name == clk"] term] net]
        set pins [$clock_net pin_iterator]
        while {[$pins has_next]} {
            set other [$pins next]
            if {[$other is_leaf]} { arrival "$instance clock pin" $other }
        }
        $pins finish
    }
}

puts $facts "done"
close $facts
puts "flat session: done"
