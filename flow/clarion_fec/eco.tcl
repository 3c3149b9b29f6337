# Chip timing ECO

# Repair against the parasitics of the last sign-off run of this level
set ::env(FEC_SIGNOFF_DIR) $::env(FEC_ROOT)/build/signoff/clarion_fec
source $::env(FEC_FLOW)/lib/eco_round.tcl
