# Timing libraries of a corner

# Return the kit's and the SRAMs' Liberty files of one corner, and the partition's view for the chip
# The SRAMs have no fast view at -40 C, so the -55 C one stands in, as in sign-off.
proc view_libraries {corner level views} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set names [dict get {
        slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
        typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
        fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
    } $corner]
    lassign $names cells pads memories
    set files [list $platform/sg13g2_stdcell_$cells.lib $kit/sg13g2_io/lib/sg13g2_io_$pads.lib]
    if {$level eq "clarion_fec"} {
        lappend files $views/fec_channel/fec_channel_$corner.lib
    }
    foreach sram {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
        lappend files $kit/sg13g2_sram/lib/${sram}_$memories.lib
    }
    return $files
}

# Read the libraries of a corner
proc read_view_libraries {corner level views} {
    foreach file [view_libraries $corner $level $views] {
        if {![file exists $file]} {
            error "missing library $file"
        }
        read_liberty $file
    }
}
