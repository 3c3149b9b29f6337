# Bus steps of the routed chip at one corner

source [file join [file dirname [info script]] bus_common.tcl]
set channels $::env(BUSES_CHANNELS)

# Bypass channel 1's return station for the valid bit when asked
# The station's loads move onto the net at its input, in this session's copy of the netlist only.
if {[info exists ::env(BUSES_BREAK)] && $::env(BUSES_BREAK) eq "1"} {
    set station ""
    foreach instance [$block getInsts] {
        if {[string map {\\ {}} [$instance getName]] eq {g_channel[1].u_return/ret_valid$_DFF_PN0_}} { set station $instance }
    }
    if {$station eq ""} { stop "no return station register to bypass" }
    set input [[$station findITerm D] getNet]
    set output [[$station findITerm Q] getNet]
    foreach load [$output getITerms] {
        if {[$load getInst] eq $station} continue
        $load disconnect
        $load connect $input
    }
    puts "buses: planted fault, g_channel\[1\].u_return/ret_valid bypassed"
}

constrain

# Time every step of every channel
for {set k 0} {$k < $channels} {incr k} {
    set part "g_channel\\\[$k\\\]\\.u_channel"
    set station "g_channel\\\[$k\\\]\\.u_return"
    puts "buses: $corner channel $k"
    foreach side {max min} {
        worst rs_address.$k $side -from [get_cells -regexp "u_rs/(rs_addr\\\[\\d+\\\]|rs_rd_en\\\[$k\\\])\\$.*"] \
            -to [get_pins -regexp "$part/(rs_addr\\\[\\d+\\\]|rs_rd_en)"]
        worst rs_return.$k $side -through [get_pins -regexp "$part/(rs_rd_data\\\[\\d+\\\]|rs_rd_erase\\\[\\d+\\\]|rs_rd_valid)"] \
            -to [get_pins -regexp "$station/.*\\$.*/D"]
        worst rs_select.$k $side -from [get_cells -regexp "$station/ret_.*\\$.*"] \
            -to [get_pins -regexp "u_rs/in_(data\\\[\\d+\\\]|erase|valid\\\[$k\\\])\\$.*/D"]
        worst rs_ready.$k $side -through [get_pins -regexp "$part/rs_ready"]
        worst rs_done.$k $side -to [get_pins -regexp "$part/rs_done"]
        worst input.$k $side -to [get_pins -regexp "$part/in_.*"]
        worst config.$k $side -to [get_pins -regexp "$part/cfg_.*"]
        worst status.$k $side -through [get_pins -regexp "$part/stat_.*"] -to [get_cells -regexp "u_control/.*"]
        worst lock_alarm.$k $side -through [get_pins -regexp "$part/stat_(lock|alarm)"] -to [get_cells -regexp "u_output/.*"]
    }

    # Time the feed into the channel's input station, the registers that drive its in_* pins, when asked
    if {[info exists ::env(BUSES_FARTHEST)] && $::env(BUSES_FARTHEST) eq "1"} {
        set stations [lsort -unique [lmap pin [get_fanin -to [get_pins -regexp "$part/in_.*"] -startpoints_only -flat] {
            expr {[$pin is_top_level_port] ? [continue] : [get_full_name [$pin instance]]}
        }]]
        set inputs [get_pins -quiet [lmap name $stations { string cat $name /D }]]
        if {![llength $inputs]} { stop "no input station register drives the in_* pins of channel $k" }
        foreach side {max min} {
            worst input_feed.$k $side -to $inputs
        }
    }
}

# Time the shared byte bus and the output stage
foreach side {max min} {
    worst byte_bus.- $side -from [get_cells -regexp "u_rs/.*"] -to [get_cells -regexp {u_output/g_entry\[\d+\]\.entry_word.*}]
    worst output_pins.- $side -to [get_ports {out_data* out_tag* out_strobe out_frame out_uncorr lock* alarm}]
}

# Count the register stages of each bus in the chip's netlist
set structure [open $out/structure.tsv w]
for {set k 0} {$k < $channels} {incr k} {
    set part "g_channel\\\[$k\\\]\\.u_channel"
    set station "g_channel\\\[$k\\\]\\.u_return"

    # Check that the address registers reach the partition's pins without a register between
    set starts [get_pins -regexp "u_rs/(rs_addr\\\[\\d+\\\]|rs_rd_en\\\[$k\\\])\\$.*/Q"]
    lassign [stages $starts "^$part/(rs_addr\\\[\\d+\\\]|rs_rd_en)\$" 0] level route
    puts $structure "chip\trs_address\t$k\t$level\t[groups [lindex $route 0]]"

    # Count the stages from the partition's read-data pins to the decoder's input register
    set starts [get_pins -regexp "$part/(rs_rd_data\\\[\\d+\\\]|rs_rd_erase\\\[\\d+\\\]|rs_rd_valid)"]
    lassign [stages $starts "^u_rs/in_(data\\\[\\d+\\\]|erase|valid\\\[$k\\\])\\$.*/D\$" 4] level route
    set names [lmap stage $route { groups $stage }]
    puts $structure "chip\trs_return\t$k\t$level\t[join $names { | }]"
    puts "buses: channel $k read data to decoder input: $level stage(s) between, [join $names { | }]"

    # Name the registers that drive the partition's input pins and load its output pins
    foreach {bus pattern} {input in_.* config cfg_.* rs_done rs_done} {
        set starts [get_fanin -to [get_pins -regexp "$part/$pattern"] -startpoints_only -flat]
        set names [lsort -unique [lmap pin $starts { get_full_name $pin }]]
        puts $structure "chip_drivers\t$bus\t$k\t[llength $names]\t[groups $names]"
    }
    foreach {bus pattern} {status stat_.* rs_ready rs_ready} {
        set ends [data_ends [get_fanout -from [get_pins -regexp "$part/$pattern"] -endpoints_only -flat]]
        set names [lsort -unique [lmap pin $ends { get_full_name $pin }]]
        puts $structure "chip_loads\t$bus\t$k\t[llength $names]\t[groups $names]"
    }
}
close $structure
puts "buses: chip steps of $corner written to $out"
