# ECO 3, the restart after a short span and the carrier loss of a disabled channel

# Sources of ECO 3
# They are release 1.1's sources as make eco-sources writes them and release 2.1's as make
# ahead-off-sources writes them, each with the ECO's patches applied in name order to a copy. The
# bench's cases are generated there again by the patched model, with the options below.
RESTART_ALARM_SOURCE := $(BUILD)/restart_alarm/src
RESTART_ALARM_QUAD_SOURCE := $(BUILD)/restart_alarm_quad/src
RESTART_ALARM_PATCHES := $(sort $(wildcard eco/restart_alarm/*.patch))
RESTART_ALARM_CASES := --erase-ahead
RESTART_ALARM_QUAD_CASES := --ahead-off

.PHONY: restart-alarm-sources restart-alarm-quad-sources
restart-alarm-sources:
	test -f $(ECO_SOURCE)/rtl/clarion_fec.sv || { echo "restart-alarm-sources: run make eco-sources first"; exit 1; }
	rm -rf $(RESTART_ALARM_SOURCE)
	mkdir -p $(dir $(RESTART_ALARM_SOURCE))
	cp -r $(ECO_SOURCE) $(RESTART_ALARM_SOURCE)
	for patch in $(RESTART_ALARM_PATCHES); do \
	  echo "restart-alarm-sources: applying $$patch"; \
	  patch -p1 --forward --no-backup-if-mismatch -d $(RESTART_ALARM_SOURCE) < $$patch || exit 1; \
	done
	cd $(RESTART_ALARM_SOURCE) && $(PYTHON) -m model.make_cases $(RESTART_ALARM_CASES) --out tests/cases
	cd $(RESTART_ALARM_SOURCE) && $(PYTHON) -m model.make_cases --restart-alarm --out tests/cases

restart-alarm-quad-sources:
	test -f $(AHEAD_OFF_SOURCE)/rtl/clarion_fec.sv || { echo "restart-alarm-quad-sources: run make ahead-off-sources first"; exit 1; }
	rm -rf $(RESTART_ALARM_QUAD_SOURCE)
	mkdir -p $(dir $(RESTART_ALARM_QUAD_SOURCE))
	cp -r $(AHEAD_OFF_SOURCE) $(RESTART_ALARM_QUAD_SOURCE)
	for patch in $(RESTART_ALARM_PATCHES); do \
	  echo "restart-alarm-quad-sources: applying $$patch"; \
	  patch -p1 --forward --no-backup-if-mismatch -d $(RESTART_ALARM_QUAD_SOURCE) < $$patch || exit 1; \
	done
	cd $(RESTART_ALARM_QUAD_SOURCE) && $(PYTHON) -m model.make_cases $(RESTART_ALARM_QUAD_CASES) --out tests/cases
	cd $(RESTART_ALARM_QUAD_SOURCE) && $(PYTHON) -m model.make_cases --restart-alarm --out tests/cases

# Unit testbenches of the units that ECO 3 changes, on its sources, the path window also against
# release 1.0's
unit_restart_alarm = \
	bash $(1)/tests/unit/run_fano.sh && \
	bash $(1)/tests/unit/run_backend.sh && \
	PATH_WINDOW_REFERENCE=$(CURDIR)/rtl bash $(1)/tests/unit/run_path_window.sh $(CURDIR)/$(1)/rtl

.PHONY: unit-restart-alarm-run unit-restart-alarm-quad-run
unit-restart-alarm-run:
	$(call unit_restart_alarm,$(RESTART_ALARM_SOURCE))

unit-restart-alarm-quad-run:
	$(call unit_restart_alarm,$(RESTART_ALARM_QUAD_SOURCE))

# Testbench, coverage and mutants on the sources of ECO 3, after make restart-alarm-sources and
# restart-alarm-quad-sources
.PHONY: bench-restart-alarm mutants-restart-alarm mutants-channel-eco3 mutants-chip-eco3
.PHONY: mutants-channel-quad-eco3 mutants-chip-quad-eco3
bench-restart-alarm:
	for level in fec_channel_eco3 clarion_fec_eco3 fec_channel_quad_eco3 clarion_fec_quad_eco3; do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out $(BUILD)/signoff/$$level.bench || exit 1; \
	done

mutants-restart-alarm: mutants-channel-eco3 mutants-chip-eco3 mutants-channel-quad-eco3 mutants-chip-quad-eco3

mutants-channel-eco3:
	$(SIGNOFF) run signoff/fec_channel_eco3.toml -j $(MUTANT_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/fec_channel_eco3.mutants

mutants-chip-eco3:
	$(SIGNOFF) run signoff/clarion_fec_eco3.toml -j $(MUTANT_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/clarion_fec_eco3.mutants

mutants-channel-quad-eco3:
	$(SIGNOFF) run signoff/fec_channel_quad_eco3.toml -j $(MUTANT_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/fec_channel_quad_eco3.mutants

mutants-chip-quad-eco3:
	$(SIGNOFF) run signoff/clarion_fec_quad_eco3.toml -j $(MUTANT_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/clarion_fec_quad_eco3.mutants
