# Quad partition timing ECO

# Repair against the parasitics of the last sign-off run of this level, holding the clock tree
if {![info exists ::env(FEC_SIGNOFF_DIR)]} {
    set ::env(FEC_SIGNOFF_DIR) $::env(FEC_ROOT)/build/signoff/fec_channel_quad.full
}
set ::env(FEC_ECO_EDITS) $::env(FEC_CHANNEL_BLOCK)/eco_edits.tcl
set ::env(FEC_ECO_KEEP_CLOCKS) 1
source $::env(FEC_FLOW)/lib/eco_round.tcl
