# Partition netlist edits ahead of the ECO repair

set block [ord::get_db_block]

# Buffer each SRAM output over its capacitance limit, beside the pin
# repair_design leaves a macro's output as it is, and the extracted load of a long read-data net
# can exceed the SRAM's 64 fF.
sta::with_output_to_variable report {report_check_types -max_capacitance -violators}
set pins {}
foreach {- name} [regexp -all -inline -line {^(\S+/u_macro/\S+)\s} $report] {
    if {$name ni $pins} {
        lappend pins $name
    }
}
foreach name $pins {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set y [expr {[ord::dbu_to_microns [$box yMin]] - 40.0}]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [[$iterm getNet] getName] -location [list $x $y] \
        -buffer_name sram_out_buffer -net_name sram_out_buffered
    puts "ECO: buffered $name"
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

# Buffer the scan input, which the chain stitching joined straight to a flip-flop
set scan_in [$block findBTerm scan_in]
set box [$scan_in getBBox]
insert_buffer -buffer_cell sg13g2_buf_1 -net [[$scan_in getNet] getName] \
    -location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name scan_in_buffer -net_name scan_in_buffered

# Repair slew and capacitance at the extracted loads, such as the long nets from the SRAM outputs
repair_design_helper
