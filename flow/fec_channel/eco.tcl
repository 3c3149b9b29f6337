# Partition timing ECO

# Repair against the parasitics of the last sign-off run of this level
if {![info exists ::env(FEC_SIGNOFF_DIR)]} {
    set ::env(FEC_SIGNOFF_DIR) $::env(FEC_ROOT)/build/signoff/fec_channel
}
set ::env(FEC_ECO_EDITS) $::env(FEC_BLOCK)/eco_edits.tcl
source $::env(FEC_FLOW)/lib/eco_round.tcl
