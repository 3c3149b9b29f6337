# Quad-channel derivative

# Sources of the derivative
# They are release 1.1's sources as make eco-sources writes them. Sign-off reads the RTL with no
# parameter override, so the copy's chip top carries NUM_CHANNELS = 4 as its default, and the copy
# must differ from release 1.1's sources in that one line alone.
QUAD_SOURCE := $(BUILD)/quad/src

.PHONY: quad-sources
quad-sources:
	test -f $(ECO_SOURCE)/rtl/clarion_fec.sv || { echo "quad-sources: run make eco-sources first"; exit 1; }
	rm -rf $(QUAD_SOURCE)
	mkdir -p $(dir $(QUAD_SOURCE))
	cp -r $(ECO_SOURCE) $(QUAD_SOURCE)
	sed -i 's/^\(  parameter int NUM_CHANNELS = \)3$$/\14/' $(QUAD_SOURCE)/rtl/clarion_fec.sv
	changed=$$(diff $(ECO_SOURCE)/rtl/clarion_fec.sv $(QUAD_SOURCE)/rtl/clarion_fec.sv | grep -c '^>'); \
	  others=$$(diff -rq $(ECO_SOURCE)/rtl $(QUAD_SOURCE)/rtl | grep -vc 'clarion_fec.sv differ'); \
	  echo "quad-sources: $$changed line of the chip top changed, $$others other files differ"; \
	  test "$$changed" = 1 -a "$$others" = 0

# Quad partition
QUAD_CHANNEL_RESULTS := $(FLOW_BUILD)/fec_channel_quad/results/ihp-sg13g2/fec_channel/base

.PHONY: quad-channel-synth quad-channel-floorplan quad-channel-place quad-channel-timing

quad-channel-synth:
	$(call orfs,fec_channel_quad) synth

quad-channel-floorplan:
	$(call orfs,fec_channel_quad) floorplan

quad-channel-place:
	$(call orfs,fec_channel_quad) place
	$(MAKE) quad-channel-timing

quad-channel-timing:
	$(call orfs,fec_channel_quad) run RUN_SCRIPT=$(FLOW_DIR)/lib/report_placed.tcl RUN_LOG_NAME_STEM=3_placed_timing
