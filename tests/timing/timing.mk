# Flat chip timing

.PHONY: flat-timing

# Final netlists and sign-off parasitics of both levels
# The chip's defaults follow its sign-off configuration, which times the layout after the chip's ECO round.
CHIP_FINAL ?= build/flow/clarion_fec/results/ihp-sg13g2/clarion_fec/eco
CHIP_SPEF_DIR ?= build/signoff/clarion_fec/parasitics
CHANNEL_FINAL ?= build/flow/fec_channel/results/ihp-sg13g2/fec_channel/eco
CHANNEL_SPEF_DIR ?= build/signoff/fec_channel/parasitics

# Sign-off's chip timing reports, whose slack at each partition pin is printed beside the flat one
CHIP_TIMING_DIR ?= build/signoff/clarion_fec/timing

# Constraints as committed in this revision, or the work tree's if empty
FLAT_SDC_REVISION ?= HEAD

# Partition views that the chip is timed with here
# FLAT_VIEWS_BOUND (ns) fails any partition pin at which the views read more than that optimistic in function
# mode, against flat timing. Left empty, the comparison is printed and judges nothing.
FLAT_CHANNEL_VIEWS ?= $(CHANNEL_FINAL)/routed_views
FLAT_VIEWS_BOUND ?=

# Every mode at every corner, corners in parallel, three at a time
# FLAT_BREAK=1 cuts the core period to 8 ns in a copy of the functional constraints.
FLAT_BREAK ?= 0
flat-timing:
	FLAT_JOBS=3 FLOW_HOME="$(FLOW_HOME)" FLAT_VIEWS="$(FLAT_CHANNEL_VIEWS)" FLAT_VIEWS_BOUND="$(FLAT_VIEWS_BOUND)" \
	  bash tests/timing/run_flat.sh $(CHIP_FINAL) $(CHIP_SPEF_DIR) $(CHANNEL_FINAL) $(CHANNEL_SPEF_DIR) \
	  $(FLAT_BREAK) $(CHIP_TIMING_DIR) "$(FLAT_SDC_REVISION)"
