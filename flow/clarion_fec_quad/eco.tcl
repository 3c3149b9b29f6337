# Quad chip timing ECO

# Take release 1.x's chip edits, unless the round names its own
if {![info exists ::env(FEC_ECO_EDITS)]} {
    set ::env(FEC_ECO_EDITS) $::env(FEC_CHIP_BLOCK)/eco_edits.tcl
}
if {![info exists ::env(FEC_SIGNOFF_DIR)]} {
    set ::env(FEC_SIGNOFF_DIR) $::env(FEC_ROOT)/build/signoff/clarion_fec_quad.full
}
source $::env(FEC_CHIP_BLOCK)/eco.tcl
