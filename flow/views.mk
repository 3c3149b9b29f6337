# Views of both levels

.PHONY: views views-fec_channel views-clarion_fec views-check bonding-gds

VIEWS := $(CURDIR)/build/views
VIEW_TOOLS := $(FLOW_DIR)/views
VIEW_ENV = FLOW_HOME=$(FLOW_HOME) VIEW_DIR=$(VIEWS)
VIEWS_BREAK ?= 0

# Write one level's views: $(1) level, $(2) final folder, $(3) streamed GDS, $(4) sign-off run, $(5) Liberty script
# The parasitics are those that the level's sign-off run extracted and timed with.
define write_views
	@echo "views $(1): writing from $(2)"
	mkdir -p $(VIEWS)/$(1)
	cp $(2)/$(3) $(VIEWS)/$(1)/$(1).gds
	VIEW_LEVEL=$(1) VIEW_ODB=$(2)/6_final.odb $(VIEW_ENV) \
	  $(OPENROAD) -no_splash -no_init -exit $(VIEW_TOOLS)/abstract.tcl > $(VIEWS)/$(1)/abstract.log
	for corner in slow typ fast; do \
	  case $$corner in slow) full=slow_1p08V_125C;; typ) full=typ_1p20V_25C;; fast) full=fast_1p32V_m40C;; esac; \
	  cp $(4)/parasitics/$$full.spef $(VIEWS)/$(1)/$(1)_$$corner.spef || exit 1; \
	done
	for mode in func shift; do cp $(FLOW_DIR)/sdc/$(1)_$$mode.sdc $(VIEWS)/$(1)/$(1)_$$mode.sdc || exit 1; done
	for corner in slow typ fast; do \
	  echo "views $(1): $$corner timing view"; \
	  VIEW_LEVEL=$(1) VIEW_CORNER=$$corner VIEW_ODB=$(2)/6_final.odb VIEW_SPEF=$(VIEWS)/$(1)/$(1)_$$corner.spef \
	    VIEW_SDC=$(FLOW_DIR)/sdc/$(1)_func.sdc VIEW_SLEWS=$(VIEW_SLEWS) $(VIEW_ENV) \
	    $(OPENROAD) -no_splash -no_init -exit $(5) > $(VIEWS)/$(1)/liberty_$$corner.log || exit 1; \
	done
endef

# The sign-off runs whose parasitics the views take
VIEWS_CHANNEL_SIGNOFF ?= $(CURDIR)/build/signoff/fec_channel
VIEWS_CHIP_SIGNOFF ?= $(CURDIR)/build/signoff/clarion_fec

# CHANNEL_VIEW_LIBERTY=$(VIEW_TOOLS)/liberty_flat.tcl writes the partition's timing views as flat timing of the
# chip reads them, with the derates in the setup and hold values and the slews at the partition pins in
# the file VIEW_SLEWS (make partition-slews), which may be empty.
CHANNEL_VIEW_LIBERTY ?= $(VIEW_TOOLS)/liberty.tcl
VIEW_SLEWS ?=
# VIEWS_CHANNEL_ANTENNA=1 writes the partition's gate and diffusion areas per pin into its abstract.
VIEWS_CHANNEL_ANTENNA ?= 0
views-fec_channel:
	$(call write_views,fec_channel,$(CHANNEL_ECO_RESULTS),6_final.gds,$(VIEWS_CHANNEL_SIGNOFF),$(CHANNEL_VIEW_LIBERTY))
	if [ "$(VIEWS_CHANNEL_ANTENNA)" = 1 ]; then \
	  $(MAKE) channel-eco-antenna-lef ANTENNA_ODB=$(CHANNEL_ECO_RESULTS)/6_final.odb \
	    ANTENNA_LEF=$(VIEWS)/fec_channel/fec_channel.lef ANTENNA_LEF_OUT=$(VIEWS)/fec_channel/fec_channel_antenna.lef \
	    && mv $(VIEWS)/fec_channel/fec_channel_antenna.lef $(VIEWS)/fec_channel/fec_channel.lef; \
	fi

# The chip's timing views link the partition by its own new views.
views-clarion_fec: views-fec_channel
	$(call write_views,clarion_fec,$(CHIP_ECO_RESULTS),clarion_fec.gds,$(VIEWS_CHIP_SIGNOFF),$(VIEW_TOOLS)/liberty.tcl)

# Read every view back
# VIEWS_BREAK=1 drops a pin from a copy of the partition's abstract.
views-check:
	VIEWS_BREAK=$(VIEWS_BREAK) FLOW_HOME=$(FLOW_HOME) VIEW_DIR=$(VIEWS) PYTHON_EXE=$(PYTHON_EXE) \
	  CHANNEL_FINAL=$(CHANNEL_ECO_RESULTS) CHIP_FINAL=$(CHIP_ECO_RESULTS) bash $(VIEW_TOOLS)/check_views.sh

views: views-fec_channel views-clarion_fec
	$(MAKE) -k views-check bonding-gds

# Bond pads of the final DEF and the streamed chip against the bonding table
# BONDING_BREAK=1 swaps leads 2 and 3 in a copy of the table, as check-bonding does, and BONDING_BREAK=2
# sets the first bond pad coordinate of a table that gives them to 0.00.
BONDING_BREAK ?= 0
bonding-gds:
	mkdir -p $(VIEWS)/check
	if [ "$(BONDING_BREAK)" = 1 ]; then \
	  sed -e 's/u_pad_w14_sym_tag1/SWAP/; s/u_pad_w13_sym_tag0/u_pad_w14_sym_tag1/; s/SWAP/u_pad_w13_sym_tag0/' \
	    doc/bonding.rst > $(VIEWS)/check/bonding.rst; \
	elif [ "$(BONDING_BREAK)" = 2 ]; then \
	  sed -E '0,/^     - [0-9]+\.[0-9]{2}$$/s//     - 0.00/' doc/bonding.rst > $(VIEWS)/check/bonding.rst; \
	else \
	  cp doc/bonding.rst $(VIEWS)/check/bonding.rst; \
	fi
	$(PYTHON_EXE) $(VIEW_TOOLS)/bonding.py $(VIEWS)/check/bonding.rst $(CHIP_ECO_RESULTS)/6_final.def \
	  $(CHIP_ECO_RESULTS)/clarion_fec.gds $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

# Gate and diffusion areas of the ECO partition's pins, written into a copy of its abstract
# OpenROAD's abstract has no antenna figures, so without them the chip's antenna check can't see the
# gates behind a partition input. ANTENNA_ODB and ANTENNA_LEF name the partition's final database and
# abstract, ANTENNA_LEF_OUT the copy, which may be the abstract itself.
.PHONY: channel-eco-antenna-lef
ECO_CHANNEL_RESULTS ?= $(FLOW_BUILD)/fec_channel/results/ihp-sg13g2/fec_channel/erase_ahead
ANTENNA_ODB ?= $(ECO_CHANNEL_RESULTS)/6_final.odb
ANTENNA_LEF ?= $(ECO_CHANNEL_RESULTS)/routed_views/fec_channel.lef
ANTENNA_LEF_OUT ?= $(ANTENNA_LEF:.lef=_antenna.lef)
channel-eco-antenna-lef:
	set -o pipefail; $(OPENROAD) -python -no_splash -exit $(VIEW_TOOLS)/antenna_areas.py \
	  $(ANTENNA_ODB) $(ANTENNA_LEF) $(ANTENNA_LEF_OUT) 2>&1 | tee $(ANTENNA_LEF_OUT:.lef=.log)
