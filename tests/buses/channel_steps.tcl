# Partition read-path steps

source [file join [file dirname [info script]] bus_common.tcl]
constrain

# Time the steps to the codeword buffer's latch and from it to the read-data register
set request [get_cells -regexp {u_deinterleave/(read_address\[\d+\]|read_request)\$.*}]
set latch [concat [get_pins -regexp {u_codeword/u_macro/B_(ADDR\[\d+\]|MEN|REN)}] \
    [get_pins -regexp {u_deinterleave/(read_step2|valid_step2|erase_step2\[\d+\])\$.*/D}]]
set buffer [concat [get_cells -regexp {u_codeword/u_macro}] \
    [get_cells -regexp {u_deinterleave/(read_step2|valid_step2|erase_step2\[\d+\])\$.*}]]
set data [get_pins -regexp {u_deinterleave/(rs_rd_data\[\d+\]|rs_rd_erase\[\d+\]|rs_rd_valid)\$.*/D}]
if {![llength $request] || [llength $latch] < 10 || [llength $buffer] < 2 || [llength $data] != 37} {
    stop "read port registers not found: [llength $request] request, [llength $latch] latch, [llength $data] data"
}
foreach side {max min} {
    worst rs_latch.- $side -from $request -to $latch
    worst rs_read.- $side -from $buffer -to $data
}

# Time the pins into their registers and out of them, with the budgets of the partition's constraints
foreach side {max min} {
    worst pin_request.- $side -from [get_ports {rs_addr* rs_rd_en}]
    worst pin_data.- $side -to [get_ports {rs_rd_data* rs_rd_erase* rs_rd_valid}]
}

# Count the register stages from the address pins to the read-data pins
set structure [open $out/structure.tsv w]
lassign [stages [get_ports {rs_addr* rs_rd_en}] {^rs_rd_(data\[\d+\]|erase\[\d+\]|valid)$} 5] level route
set names [lmap stage $route { groups $stage }]
puts $structure "channel\trs_read\t-\t$level\t[join $names { | }]"
puts "buses: address pins to read-data pins: $level register stage(s), [join $names { | }]"

# Check that every partition pin of the buses is registered inside
foreach {bus pattern} {input {in_*} config {cfg_*} rs_address {rs_addr* rs_rd_en} rs_done rs_done} {
    set ends [get_fanout -from [get_ports $pattern] -endpoints_only -flat]
    set kept [data_ends $ends]
    set names [lsort -unique [lmap pin $kept { get_full_name $pin }]]
    set other [llength [lmap pin $kept { if {[get_property $pin lib_pin_name] eq "D"} continue; set pin }]]
    puts $structure "channel_loads\t$bus\t-\t$other\t[groups $names]"
}
foreach {bus pattern} {status {stat_*} rs_data {rs_rd_data* rs_rd_erase* rs_rd_valid} rs_ready rs_ready} {
    set starts [get_fanin -to [get_ports $pattern] -startpoints_only -flat]
    set names [lsort -unique [lmap pin $starts { get_full_name $pin }]]
    set other [llength [lmap pin $starts { if {[get_property $pin is_register_clock]} continue; set pin }]]
    puts $structure "channel_drivers\t$bus\t-\t$other\t[groups $names]"
}
close $structure
puts "buses: partition steps of $corner written to $out"
