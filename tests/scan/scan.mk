# Scan shift through the chip's chains

.PHONY: scan-check-chip

# Shift through the routed chip's three chains, partitions included
# SCAN_BREAK=1 ties one link low in a copy of the chip netlist, and SCAN_BREAK=2 takes one flip-flop off
# its chain in a copy of the partition netlist. The flow writes each netlist with its database, so a
# netlist older than its database fails. SCAN_CHIP_OFF_CHAIN and SCAN_CHANNEL_OFF_CHAIN name the lists of
# the chip's and the partition's flip-flops that an ECO leaves off the chains. SCAN_BREAK=3 leaves one
# partition flip-flop off unaccounted, as scan-check does, and SCAN_BREAK=4 one of the chip's own.
SCAN_BREAK ?= 0
SCAN_CHIP_OFF_CHAIN ?=
SCAN_CHANNEL_OFF_CHAIN ?=
SCAN_CHIP_CHAINS ?= tests/scan/clarion_fec.chains
CHIP_FINAL ?= build/flow/clarion_fec/results/ihp-sg13g2/clarion_fec/eco
CHANNEL_FINAL ?= build/flow/fec_channel/results/ihp-sg13g2/fec_channel/eco
scan-check-chip:
	@for final in $(CHIP_FINAL) $(CHANNEL_FINAL); do \
	  test -f $$final/6_final.v || { echo "scan: missing $$final/6_final.v"; echo "scan: FAIL"; exit 1; }; \
	  test -f $$final/6_final.odb || { echo "scan: missing $$final/6_final.odb"; echo "scan: FAIL"; exit 1; }; \
	  test ! $$final/6_final.odb -nt $$final/6_final.v || { echo "scan: $$final/6_final.v is older than 6_final.odb"; echo "scan: FAIL"; exit 1; }; \
	done
	SCAN_OFF_CHAIN=$(SCAN_CHIP_OFF_CHAIN) SCAN_BLOCK_OFF_CHAIN=$(SCAN_CHANNEL_OFF_CHAIN) \
	  bash tests/scan/run_scan.sh $(CHIP_FINAL)/6_final.v clarion_fec $(SCAN_CHIP_CHAINS) $(SCAN_BREAK) \
	  $(CHANNEL_FINAL)/6_final.v
