# Chip timing ECO

# Repair against the parasitics of the sign-off run of the layout before the round
if {![info exists ::env(FEC_SIGNOFF_DIR)]} {
    set ::env(FEC_SIGNOFF_DIR) $::env(FEC_ROOT)/build/signoff/clarion_fec.full
}
# The shift round sets the edits empty and repairs hold alone.
if {![info exists ::env(FEC_ECO_EDITS)]} {
    set ::env(FEC_ECO_EDITS) $::env(FEC_BLOCK)/eco_edits.tcl
}
source $::env(FEC_FLOW)/lib/eco_round.tcl
