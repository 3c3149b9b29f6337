# IR drop, current density and utilization

.PHONY: ir-levels

IR_CHIP_SIGNOFF ?= build/signoff/clarion_fec
IR_CHANNEL_SIGNOFF ?= build/signoff/fec_channel
IR_CHIP_ODB ?= build/flow/clarion_fec/results/ihp-sg13g2/clarion_fec/eco/6_final.odb
IR_CHANNEL_ODB ?= build/flow/fec_channel/results/ihp-sg13g2/fec_channel/eco/6_final.odb
IR_CHIP_PLACED ?= build/flow/clarion_fec/results/ihp-sg13g2/clarion_fec/base/3_place.odb
IR_CHANNEL_PLACED ?= build/flow/fec_channel/results/ihp-sg13g2/fec_channel/base/3_place.odb
IR_BUILD ?= build/ir
# IR_BREAK=1 scales the partition's VDD currents by 50 in a copy.
IR_BREAK ?= 0

ir-levels:
	bash tests/power/ir_levels.sh $(IR_CHIP_SIGNOFF) $(IR_CHANNEL_SIGNOFF) $(IR_CHIP_ODB) $(IR_CHANNEL_ODB) \
	  $(IR_CHIP_PLACED) $(IR_CHANNEL_PLACED) $(IR_BUILD) $(IR_BREAK)
