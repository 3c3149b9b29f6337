# Scan shift testbench writer
# Usage: tclsh scan_bench.tcl NETLIST TOP CHAINS BENCH

lassign $argv netlist top chains bench
if {[llength $argv] != 4} {
    puts "scan_bench: usage NETLIST TOP CHAINS BENCH"
    exit 1
}

# Read the top's ports and count its scan flip-flops
set handle [open $netlist]
set text "\n[read $handle]"
close $handle
if {![regexp -indices "\nmodule $top \\(" $text found]} {
    puts "scan_bench: no module $top in $netlist"
    exit 1
}
set body [string range $text [lindex $found 0] end]
set body [string range $body 0 [string first "\nendmodule" $body]]
set ports {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $body] {
    lappend ports [list $direction [string trim $range] $name]
}
set flops [regexp -all -line {^\s*sg13g2_sdf\w+\s+\S+\s*\(} $body]
puts "scan_bench: $top has [llength $ports] ports and $flops scan flip-flops"

# Read the chain list
set clocks {}
set settings {}
set chain_list {}
set handle [open $chains]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    switch -- [lindex $line 0] {
        clock { lappend clocks [lindex $line 1] }
        set { lappend settings [lindex $line 1] [lindex $line 2] }
        chain {
            lassign $line - scan_in scan_out length
            if {$length eq "all"} {
                set length $flops
            }
            if {![string is integer -strict $length] || $length < 1} {
                puts "scan_bench: bad chain length in '$line'"
                exit 1
            }
            lappend chain_list [list $scan_in $scan_out $length]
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
puts $out "  // Chain ends and lengths"
puts $out "  wire \[CHAINS-1:0\] chain_out;"
puts $out "  logic \[CHAINS-1:0\] chain_in = '0;"
puts $out "  int lengths \[CHAINS\];"
set index 0
foreach chain $chain_list {
    lassign $chain scan_in scan_out length
    puts $out "  assign chain_out\[$index\] = $scan_out;"
    puts $out "  assign $scan_in = chain_in\[$index\];"
    puts $out "  initial lengths\[$index\] = $length;"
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
