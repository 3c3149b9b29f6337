# Partition netlist edits ahead of the ECO repair

set block [ord::get_db_block]

# Strengthen the slow drivers on the worst setup paths
# The repair below times new and changed nets by estimate, and passed the channel gate's enable, whose
# nand3_1 drives a 122 fF wire with a 1.66 ns slew, while the extracted load missed setup by 0.065 ns.
# A driver with a larger size of its own is resized, any other gets a buffer after it.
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

        # Leave the registers to the repair below when the round holds the clock tree
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst isDoNotTouch] || ([info exists ::env(FEC_ECO_KEEP_CLOCKS)] && $::env(FEC_ECO_KEEP_CLOCKS) eq "1"
                && [$inst findITerm CLK] ne "NULL")} {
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

# Buffer each SRAM output over its capacitance limit, beside the pin
# repair_design leaves a macro's output as it is, and the extracted load of a long read-data net
# can exceed the SRAM's 64 fF.
sta::with_output_to_variable report {report_check_types -max_capacitance -violators -digits 4}
set pins {}
foreach {- name} [regexp -all -inline -line {^(\S+/u_macro/\S+)\s} $report] {
    if {$name ni $pins} {
        lappend pins $name
    }
}
proc ::buffer_sram_output {name} {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set y [expr {[ord::dbu_to_microns [$box yMin]] - 40.0}]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [[$iterm getNet] getName] -location [list $x $y] \
        -buffer_name sram_out_buffer -net_name sram_out_buffered
    puts "ECO: buffered $name"
}
foreach name $pins {
    ::buffer_sram_output $name
}

# Buffer the worst pin too while it is an SRAM output over its limit
# At two digits the violator list left out a pin over by less than its rounding (64.71 fF against 64).
# A buffered pin keeps its net's extracted load in this session, so the loop ends when it comes back.
for {set round 0} {$round < 8} {incr round} {
    sta::with_output_to_variable report {report_check_types -max_capacitance}
    if {![regexp -line {^(\S+/u_macro/\S+)\s.*VIOLATED} $report - name] || $name in $pins} {
        break
    }
    lappend pins $name
    ::buffer_sram_output $name
}

# Remove tie cells that drive nothing
# Scan stitching moves the scan_out port off the RTL's tie cell, and the net left on that cell
# keeps the port's name, so the written netlist would drive scan_out twice.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tielo sg13g2_tiehi}} {
        continue
    }
    set output [$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        puts "ECO: removed [$inst getName] and its net [$net getName]"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Tell whether a port's net holds only the port and one buffer
proc ::port_buffered {bterm} {
    set iterms [[$bterm getNet] getITerms]
    return [expr {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]}]
}

# Buffer the scan input, which the chain stitching joined straight to a flip-flop
set scan_in [$block findBTerm scan_in]
if {![::port_buffered $scan_in]} {
    set box [$scan_in getBBox]
    insert_buffer -buffer_cell sg13g2_buf_1 -net [[$scan_in getNet] getName] \
        -location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name scan_in_buffer -net_name scan_in_buffered
    puts "ECO: buffered scan_in"
}

# Buffer the scan output, whose last flip-flop also drives logic
# The port keeps its net, so the written netlist names no second scan_out net.
set scan_out [$block findBTerm scan_out]
if {![::port_buffered $scan_out]} {
    set port_net [$scan_out getNet]
    set chain_end [odb::dbNet_create $block scan_out_chain_end]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $chain_end
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] scan_out_buffer]
    set box [$scan_out getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 20000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 20000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $chain_end
    [$buffer findITerm X] connect $port_net
    global_connect
    puts "ECO: buffered scan_out"
}

# Repair slew and capacitance at the extracted loads, such as the long nets from the SRAM outputs
repair_design_helper
