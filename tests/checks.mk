# Project checks beside sign-off

.PHONY: xcheck scan-check check-bonding

# Check the chip's reset in four-state simulation
# XCHECK_BREAK=1 leaves reset high.
XCHECK_BREAK ?= 0
XCHECK_DESIGN ?= designs/clarion_fec.json
xcheck:
	XCHECK_BREAK=$(XCHECK_BREAK) XCHECK_DESIGN=$(XCHECK_DESIGN) bash tests/xcheck/run_xcheck.sh

# Shift through the routed partition's chain
# SCAN_BREAK=1 ties one link low in a copy, and SCAN_BREAK=2 takes one flip-flop off the chain in a copy.
# The flow writes the netlist with the database, so a netlist older than the database fails.
# Unused spares (spare_*, clock tied) stay off the chain and are counted apart. SCAN_CHANNEL_OFF_CHAIN names
# the list of the partition's flip-flops that an ECO leaves off the chain, one instance and its reason a
# line. SCAN_BREAK=3 drops the first entry from a copy of the list, or without one ties a spare's clock to
# a register clock in a copy of the netlist, so that one flip-flop is off the chain unaccounted.
SCAN_BREAK ?= 0
SCAN_CHANNEL_OFF_CHAIN ?=
CHANNEL_FINAL := build/flow/fec_channel/results/ihp-sg13g2/fec_channel/eco
scan-check:
	@test -f $(CHANNEL_FINAL)/6_final.odb || { echo "scan: missing $(CHANNEL_FINAL)/6_final.odb"; echo "scan: FAIL"; exit 1; }
	@test ! $(CHANNEL_FINAL)/6_final.odb -nt $(CHANNEL_FINAL)/6_final.v || { echo "scan: 6_final.v is older than 6_final.odb"; echo "scan: FAIL"; exit 1; }
	SCAN_OFF_CHAIN=$(SCAN_CHANNEL_OFF_CHAIN) \
	  bash tests/scan/run_scan.sh $(CHANNEL_FINAL)/6_final.v fec_channel tests/scan/fec_channel.chains $(SCAN_BREAK)

# Check the chip pads against the bonding table
# BONDING_BREAK=1 swaps leads 2 and 3 in a copy of the table. BONDING_LEVEL=clarion_fec_quad checks the
# quad-channel chip instead.
BONDING_BREAK ?= 0
BONDING_LEVEL ?= clarion_fec
check-bonding:
	mkdir -p build/checks
	if [ "$(BONDING_BREAK)" = 1 ]; then \
	  sed -e 's/u_pad_w14_sym_tag1/SWAP/; s/u_pad_w13_sym_tag0/u_pad_w14_sym_tag1/; s/SWAP/u_pad_w13_sym_tag0/' \
	    doc/bonding.rst > build/checks/bonding.rst; \
	else \
	  cp doc/bonding.rst build/checks/bonding.rst; \
	fi
	FEC_BONDING=$(CURDIR)/build/checks/bonding.rst $(MAKE) check-floorplan CHECK_LEVELS=$(BONDING_LEVEL)
