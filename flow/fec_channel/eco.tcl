# Partition timing ECO

# Repair against the parasitics of the last sign-off run of this level
set ::env(FEC_SIGNOFF_DIR) $::env(FEC_ROOT)/build/signoff/fec_channel
source $::env(FEC_FLOW)/lib/eco_round.tcl
