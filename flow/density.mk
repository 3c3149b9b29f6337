# Placement density map

.PHONY: density-map

DENSITY_DATABASE ?= build/flow/fec_channel/results/ihp-sg13g2/fec_channel/base/3_place.odb
DENSITY_DIR := build/density
DENSITY_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef)

# Logic regions under the backtrack buffer and under the codeword buffer, bounded by their halos, in um
DENSITY_REGIONS ?= west=0,0,766,134 east=766,0,1509.12,384

# Copy the placed partition to a DEF and draw its bins
density-map:
	mkdir -p $(DENSITY_DIR)
	printf 'read_db %s\nwrite_def %s\n' $(DENSITY_DATABASE) $(DENSITY_DIR)/fec_channel_place.def > $(DENSITY_DIR)/write_def.tcl
	$(OPENROAD) -no_init -exit $(DENSITY_DIR)/write_def.tcl
	klayout -zz -r flow/lib/density_map.py -rd def=$(DENSITY_DIR)/fec_channel_place.def \
	  -rd lefs="$(DENSITY_LEFS)" -rd regions="$(DENSITY_REGIONS)" -rd out=runs/density_fec_channel.png
