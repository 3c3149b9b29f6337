# Scan shift testbench writer

if {[llength $argv] < 4} {
    puts "scan_bench: usage NETLIST TOP CHAINS BENCH \[BLOCK_NETLIST ...\]"
    exit 1
}
lassign $argv netlist top chains bench
set block_netlists [lrange $argv 4 end]

# Return the text of one module of a netlist, or nothing
proc module_body {text name} {
    if {![regexp -indices "\nmodule $name \\(" $text found]} {
        return ""
    }
    set body [string range $text [lindex $found 0] end]
    return [string range $body 0 [string first "\nendmodule" $body]]
}

# Read the cells of a module and the pins on each of its nets
# A spare flip-flop (named spare_*) whose clock sits on a tie cell or a constant is an unused spare.
proc read_module {name body} {
    set cells {}
    set loads {}
    set flops {}
    set ties {}
    foreach statement [split $body ";"] {
        set statement [string trim $statement]
        if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
            dict set cells "assign $target" [list assign [dict create A $source X $target]]
            dict lappend loads $source [list "assign $target" A]
            continue
        }
        if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> cell inst connections] || $cell eq "module"} {
            continue
        }
        set pins {}
        foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $connections] {
            dict set pins $pin $net
            if {$net ne ""} {
                dict lappend loads $net [list $inst $pin]
            }
        }
        dict set cells $inst [list $cell $pins]
        if {[regexp {^sg13g2_sdf} $cell]} {
            lappend flops $inst
        } elseif {[regexp {^sg13g2_tie(lo|hi)$} $cell]} {
            foreach pin {L_LO L_HI} {
                if {[dict exists $pins $pin]} {
                    dict set ties [dict get $pins $pin] 1
                }
            }
        }
    }
    set spares {}
    foreach inst $flops {
        set pins [lindex [dict get $cells $inst] 1]
        set clock [expr {[dict exists $pins CLK] ? [dict get $pins CLK] : ""}]
        if {[string match spare_* [string trimleft $inst \\]] && ([dict exists $ties $clock] || [regexp {^1'b[01]$} $clock])} {
            lappend spares [string trimleft $inst \\]
        }
    }
    dict set ::modules $name [dict create cells $cells loads $loads flops [llength $flops] \
        names [lmap inst $flops {string trimleft $inst \\}] spares $spares listed {} required {}]
}

# Read a list of flip-flops left off the chains, one instance name and its reason a line
proc read_off_list {path} {
    set listed {}
    if {$path eq ""} {
        return $listed
    }
    if {![file exists $path]} {
        puts "scan_bench: missing list $path"
        exit 1
    }
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {![regexp {^(\S+)\s+(\S.*)$} $line -> name reason]} {
            puts "scan_bench: $path gives no reason in '$line'"
            exit 1
        }
        set name [string trimleft $name \\]
        if {[dict exists $listed $name]} {
            puts "scan_bench: $path lists $name twice"
            exit 1
        }
        dict set listed $name $reason
    }
    close $handle
    return $listed
}

# Set aside a module's unused spares and listed flip-flops, and keep the rest as the chains' share
proc sort_flops {module path} {
    set names [dict get $::modules $module names]
    set spares [dict get $::modules $module spares]
    set listed [read_off_list $path]
    foreach name [dict keys $listed] {
        if {$name ni $names} {
            puts "scan_bench: $path lists $name, which is no scan flip-flop of $module"
            exit 1
        }
        if {$name in $spares} {
            puts "scan_bench: $path lists $name, an unused spare of $module with its clock tied"
            exit 1
        }
    }
    set apart {}
    foreach name $spares {
        dict set apart $name 1
    }
    set required [lmap name $names {expr {[dict exists $apart $name] || [dict exists $listed $name] ? [continue] : $name}}]
    dict set ::modules $module listed [dict keys $listed]
    dict set ::modules $module required $required
    puts "scan_bench: $module has [llength $names] scan flip-flops: [llength $spares] unused spares with their clock tied,\
        [dict size $listed] left off the chains as listed[expr {$path eq "" ? "" : " in $path"}], [llength $required] for the chains"
}

# Check that the chains hold a module's share and none of its listed flip-flops
proc check_share {module} {
    set on [expr {[dict exists $::on_chain $module] ? [dict get $::on_chain $module] : {}}]
    set off [lmap name [dict get $::modules $module required] {expr {[dict exists $on $name] ? [continue] : $name}}]
    if {[llength $off]} {
        puts "scan_bench: [llength $off] scan flip-flops of $module are on no chain and neither unused spares nor listed:\
            [join [lrange $off 0 4] {, }]"
        exit 1
    }
    set wrong [lmap name [dict get $::modules $module listed] {expr {[dict exists $on $name] ? $name : [continue]}}]
    if {[llength $wrong]} {
        puts "scan_bench: listed as left off but on a chain in $module: [join [lrange $wrong 0 4] {, }]"
        exit 1
    }
}

# Read the top's ports and count its scan flip-flops
set handle [open $netlist]
set text "\n[read $handle]"
close $handle
set body [module_body $text $top]
if {$body eq ""} {
    puts "scan_bench: no module $top in $netlist"
    exit 1
}
set ports {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $body] {
    lappend ports [list $direction [string trim $range] $name]
}
set flops [regexp -all -line {^\s*sg13g2_sdf\w+\s+\S+\s*\(} $body]
puts "scan_bench: $top has [llength $ports] ports and $flops scan flip-flops"
set modules {}
set on_chain {}
read_module $top $body
sort_flops $top [expr {[info exists ::env(SCAN_OFF_CHAIN)] ? $::env(SCAN_OFF_CHAIN) : ""}]
set share [llength [dict get $modules $top required]]
set apart [expr {$flops - $share}]

# Read the chain list
set clocks {}
set settings {}
set chain_list {}
set count_blocks 0
set handle [open $chains]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    switch -- [lindex $line 0] {
        clock { lappend clocks [lindex $line 1] }
        set { lappend settings [lindex $line 1] [lindex $line 2] }
        count {
            if {[lindex $line 1] ne "blocks"} {
                puts "scan_bench: line not understood: $line"
                exit 1
            }
            set count_blocks 1
        }
        chain {
            lassign $line - scan_in scan_out length
            # Trace the chain where some flip-flops stay off it, so that the right ones are found on it
            if {$length eq "all"} {
                set length [expr {$apart ? "trace" : $share}]
            }
            if {$length ne "trace" && (![string is integer -strict $length] || $length < 1)} {
                puts "scan_bench: bad chain length in '$line'"
                exit 1
            }
            lappend chain_list [list $scan_in $scan_out $length 0]
        }
        default {
            puts "scan_bench: line not understood: $line"
            exit 1
        }
    }
}
close $handle
if {![llength $clocks] || ![llength $chain_list]} {
    puts "scan_bench: $chains names no clock or no chain"
    exit 1
}
set names [lmap port $ports {lindex $port 2}]
foreach name [concat $clocks [dict keys $settings] [lmap chain $chain_list {regsub {\[.*} [lindex $chain 0] {}}] \
        [lmap chain $chain_list {regsub {\[.*} [lindex $chain 1] {}}]] {
    if {$name ni $names} {
        puts "scan_bench: $top has no port $name"
        exit 1
    }
}

# Cells that a chain may pass between two registers: cell, input pins, output pin, inversion
# The AND and NAND gates allow for a chain end that is held low outside test mode.
set links {
    {{^assign$} A X 0}
    {{^sg13g2_(buf|dlygate)\w*$} A X 0}
    {{^sg13g2_inv_\d+$} A Y 1}
    {{^sg13g2_and2_\d+$} {A B} X 0}
    {{^sg13g2_nand2_\d+$} {A B} Y 1}
    {{^sg13g2_dllrq_\d+$} D Q 0}
    {{^sg13g2_IOPadIn$} pad p2c 0}
    {{^sg13g2_IOPad(Out|TriOut)\w*$} c2p pad 0}
}

# Return the next element of a chain after a net: the end net, a scan flip-flop or a block
# The search runs breadth first through the link cells, so the nearest element wins and two at one depth are an error.
# Hold repair can leave a dozen delay cells on a register's output that the chain shares, so the search
# goes up to 64 link cells deep.
proc next_element {module net end} {
    set cells [dict get $::modules $module cells]
    set loads [dict get $::modules $module loads]
    set front [list [list $net 0 0]]
    set seen [dict create $net 1]
    for {set depth 0} {$depth < 64 && [llength $front]} {incr depth} {
        set found {}
        set next {}
        foreach entry $front {
            lassign $entry net inversions latches
            if {$net eq $end} {
                lappend found [list end "" $net $inversions $latches]
                continue
            }
            foreach load [expr {[dict exists $loads $net] ? [dict get $loads $net] : {}}] {
                lassign $load inst pin
                lassign [dict get $cells $inst] cell pins
                if {$pin eq "SCD" && [dict exists $pins Q]} {
                    lappend found [list flop $inst [dict get $pins Q] $inversions $latches]
                    continue
                }
                if {$pin eq "scan_in" && [dict exists $::modules $cell]} {
                    lappend found [list block $inst [dict get $pins scan_out] $inversions $latches]
                    continue
                }
                foreach link $::links {
                    lassign $link pattern inputs output inverting
                    if {[regexp $pattern $cell] && $pin in $inputs && [dict exists $pins $output]} {
                        set out [dict get $pins $output]
                        if {![dict exists $seen $out]} {
                            dict set seen $out 1
                            lappend next [list $out [expr {$inversions + $inverting}] \
                                [expr {$latches + [string match sg13g2_dllrq* $cell]}]]
                        }
                    }
                }
            }
        }
        if {[llength $found] > 1} {
            error "chain forks after $net in $module: [join [lmap item $found {lindex $item 1}] {, }]"
        }
        if {[llength $found]} {
            return [lindex $found 0]
        }
        set front $next
    }
    error "chain breaks after $net in $module"
}

# Follow a chain from a net to the end net and count its registers, latches, blocks and inversions
proc trace_chain {module start end} {
    set cells [dict get $::modules $module cells]
    set net $start
    set count 0
    set latch_count 0
    set inversion_count 0
    set blocks {}
    set own 0
    set visited {}
    while 1 {
        lassign [next_element $module $net $end] kind inst net inversions latches
        incr latch_count $latches
        incr inversion_count $inversions
        if {$kind eq "end"} {
            return [list $count $latch_count $inversion_count $own $blocks]
        }
        if {[dict exists $visited $inst]} {
            error "chain loops at $inst in $module"
        }
        dict set visited $inst 1
        if {$kind eq "flop"} {
            dict set ::on_chain $module [string trimleft $inst \\] 1
            incr count
            incr own
            continue
        }
        set cell [lindex [dict get $cells $inst] 0]
        if {![dict exists $::block_chains $cell]} {
            dict set ::block_chains $cell [trace_chain $cell scan_in scan_out]
        }
        lassign [dict get $::block_chains $cell] inner inner_latches inner_inversions
        incr count $inner
        incr latch_count $inner_latches
        incr inversion_count $inner_inversions
        lappend blocks "[string trimleft $inst \\] ($inner)"
    }
}

# Count the traced chains from the netlists, the blocks' own chains included
set block_chains {}
if {"trace" in [lmap chain $chain_list {lindex $chain 2}]} {
    foreach path $block_netlists {
        if {![file exists $path]} {
            puts "scan_bench: missing block netlist $path"
            exit 1
        }
        set handle [open $path]
        set block_text "\n[read $handle]"
        close $handle
        foreach {- name} [regexp -all -inline -line {^module\s+(\w+)\s*\(} $block_text] {
            read_module $name [module_body $block_text $name]
            puts "scan_bench: read block $name from $path"
            sort_flops $name [expr {[info exists ::env(SCAN_BLOCK_OFF_CHAIN)] ? $::env(SCAN_BLOCK_OFF_CHAIN) : ""}]
        }
    }
    set traced {}
    set every_chain_traced [expr {[lsearch -not -exact [lmap chain $chain_list {lindex $chain 2}] trace] < 0}]
    set on_chains 0
    set chained_blocks {}
    foreach chain $chain_list {
        lassign $chain scan_in scan_out length
        if {$length eq "trace"} {
            if {[catch {trace_chain $top $scan_in $scan_out} result]} {
                puts "scan_bench: chain from $scan_in: $result"
                exit 1
            }
            lassign $result length latches inversions own blocks
            lappend chained_blocks {*}$blocks
            puts "scan_bench: traced $scan_in to $scan_out: $own $top flip-flops, $latches lockup latches,\
                [expr {[llength $blocks] ? [join $blocks {, }] : {no block}}], $length in all, $inversions inversions"
            if {$length < 1} {
                puts "scan_bench: chain from $scan_in holds no register"
                exit 1
            }
        } else {
            set inversions 0
            set own 0
        }
        lappend traced [list $scan_in $scan_out $length [expr {$inversions % 2}]]
        incr on_chains $own
    }
    set chain_list $traced

    # Check that the traced chains hold every scan flip-flop of the top
    if {$every_chain_traced} {
        check_share $top
    }
    if {$every_chain_traced && $on_chains != $share} {
        puts "scan_bench: the chains hold $on_chains of the $share scan flip-flops of $top"
        exit 1
    }

    # Check, when the chain list asks, that the chains hold every scan flip-flop of the blocks too,
    # each block instance on one chain and each block's chain through all its own scan flip-flops
    if {$count_blocks} {
        set total $share
        set instances {}
        set per_block {}
        dict for {inst entry} [dict get $::modules $top cells] {
            set cell [lindex $entry 0]
            if {[dict exists $::modules $cell] && $cell ne $top} {
                incr total [llength [dict get $::modules $cell required]]
                lappend instances [string trimleft $inst \\]
                dict set per_block $cell [llength [dict get $::modules $cell required]]
            }
        }
        set passed [lsort [lmap item $chained_blocks {regsub { \(\d+\)$} $item {}}]]
        set length_sum [tcl::mathop::+ {*}[lmap chain $chain_list {lindex $chain 2}]]
        puts "scan_bench: the chains hold $length_sum of the $total scan flip-flops of $top ($share own) and its\
            [llength $instances] block instances ([join [lmap {cell count} $per_block {format "%s %d each" $cell $count}] {, }])"
        foreach cell [dict keys $::block_chains] {
            set inner [lindex [dict get $::block_chains $cell] 0]
            check_share $cell
            set wanted [llength [dict get $::modules $cell required]]
            if {$inner != $wanted} {
                puts "scan_bench: the chain of $cell holds $inner of its $wanted scan flip-flops"
                exit 1
            }
        }
        if {$passed ne [lsort $instances]} {
            puts "scan_bench: the chains pass the blocks [join $passed {, }], the netlist holds [join [lsort $instances] {, }]"
            exit 1
        }
        if {!$every_chain_traced || $length_sum != $total} {
            puts "scan_bench: the chains hold $length_sum of the $total scan flip-flops"
            exit 1
        }
    }
}

# Write the bench
set out [open $bench w]
puts $out "// Scan shift bench of $top, written by tests/scan/scan_bench.tcl from $chains"
puts $out ""
puts $out "`timescale 1ns/10ps"
puts $out ""
puts $out "module scan_tb;"
puts $out ""
puts $out "  localparam int CHAINS = [llength $chain_list];"
puts $out "  localparam int LONGEST = [tcl::mathfunc::max {*}[lmap chain $chain_list {lindex $chain 2}]];"
puts $out "  localparam int EXTRA = 64;"
puts $out ""
puts $out "  // Pins"
set driven [concat $clocks [lmap chain $chain_list {regsub {\[.*} [lindex $chain 0] {}}]]
foreach port $ports {
    lassign $port direction range name
    if {$direction eq "input" && $name ni $driven} {
        set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : 0}]
        puts $out "  logic $range $name = [expr {$value in {0 1} ? "'$value" : $value}];"
    } else {
        puts $out "  wire $range $name;"
    }
}
puts $out ""
puts $out "  $top dut ("
puts $out [join [lmap name $names {format "    .%s (%s)" $name $name}] ",\n"]
puts $out "  );"
puts $out ""
puts $out "  // Chain ends, lengths and inversions"
puts $out "  wire \[CHAINS-1:0\] chain_out;"
puts $out "  logic \[CHAINS-1:0\] chain_in = '0;"
puts $out "  int lengths \[CHAINS\];"
puts $out "  logic inverted \[CHAINS\];"
set index 0
foreach chain $chain_list {
    lassign $chain scan_in scan_out length inverted
    puts $out "  assign chain_out\[$index\] = $scan_out;"
    puts $out "  assign $scan_in = chain_in\[$index\];"
    puts $out "  initial lengths\[$index\] = $length;"
    puts $out "  initial inverted\[$index\] = 1'b$inverted;"
    incr index
}
puts $out ""
puts $out "  // Shift clock of 40 ns"
puts $out "  logic shift_clk = 1'b0;"
puts $out "  always #20 shift_clk = ~shift_clk;"
foreach clock $clocks {
    puts $out "  assign $clock = shift_clk;"
}
puts $out ""
puts $out "  `include \"scan_shift.svh\""
puts $out ""
puts $out "endmodule"
close $out
puts "scan_bench: wrote $bench with [llength $chain_list] chains ([join [lmap chain $chain_list {lindex $chain 2}] {, }] flip-flops)"
