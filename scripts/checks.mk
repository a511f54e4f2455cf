# ============================================================================
# checks.mk : project checks of targets that sign-off does not measure
# ============================================================================

CHECKS_BUILD  := build/checks
CHECKS_TCL    := openroad -threads 3 -no_init -exit

# Inputs by stage. The defaults are the placed database until the clock tree
# and the final database exist. The checks read what the flow has built and
# never start a flow stage themselves.
GATING_ODB    ?= $(BUILD)/3_place.odb
POWER_ODB     ?= $(BUILD)/3_place.odb
POWER_NETLIST ?=
POWER_SPEF    ?=
CLOCK_ODB     ?= $(BUILD)/4_cts.odb
CLOCK_SPEF    ?=
SCAN_NETLIST  ?= $(BUILD)/4_scan.v
SCAN_CHAINS   ?= $(BUILD)/scan_chains.txt

.PHONY: checks reset-sim gating-share idle-power clock-check scan-shift

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

reset-sim:
	@mkdir -p $(CHECKS_BUILD)
	RESET_SIM_BUILD=$(CHECKS_BUILD)/reset_sim scripts/reset_sim.sh

# ----------------------------------------------------------------------------
# Clock gating and idle power
# ----------------------------------------------------------------------------

gating-share:
	@mkdir -p $(CHECKS_BUILD)
	@GATING_INPUT=$(GATING_ODB) GATING_REPORT=$(CHECKS_BUILD)/gating_share.txt \
	    $(CHECKS_TCL) scripts/gating_share.tcl > $(CHECKS_BUILD)/gating_share.log 2>&1; \
	    status=$$?; awk '/^gating share:/ { body = 1 } body || /^GATING SHARE/' $(CHECKS_BUILD)/gating_share.log; \
	    grep -q '^GATING SHARE' $(CHECKS_BUILD)/gating_share.log || tail -5 $(CHECKS_BUILD)/gating_share.log; \
	    exit $$status

idle-power:
	@mkdir -p $(CHECKS_BUILD)
	POWER_ODB=$(POWER_ODB) POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) \
	    POWER_BUILD=$(CHECKS_BUILD)/power POWER_THREADS=3 scripts/idle_power.sh

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

clock-check:
	@mkdir -p $(CHECKS_BUILD)
	@CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_REPORT=$(CHECKS_BUILD)/clock_check.txt \
	    $(CHECKS_TCL) scripts/clock_check.tcl > $(CHECKS_BUILD)/clock_check.log 2>&1; \
	    status=$$?; awk '/^clock check:/ { body = 1 } body || /^CLOCK CHECK/' $(CHECKS_BUILD)/clock_check.log; \
	    grep -q '^CLOCK CHECK' $(CHECKS_BUILD)/clock_check.log || tail -5 $(CHECKS_BUILD)/clock_check.log; \
	    exit $$status

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The chain file must come from the same run as the netlist. A later netlist
# such as $(BUILD)/6_final.v keeps the flop names and can be given instead.
scan-shift:
	@mkdir -p $(CHECKS_BUILD)
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_BUILD=$(CHECKS_BUILD)/scan_shift \
	    scripts/scan_shift.sh

# ----------------------------------------------------------------------------
# All checks of the present stage
# ----------------------------------------------------------------------------

# The clock check joins once a database with a clock tree exists, and the
# scan shift once the scan netlist exists.
CHECKS_NOW := reset-sim gating-share idle-power $(if $(wildcard $(CLOCK_ODB)),clock-check) \
              $(if $(wildcard $(SCAN_NETLIST)),scan-shift)

checks:
	@failed=""; \
	for check in $(CHECKS_NOW); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	$(if $(wildcard $(CLOCK_ODB)),,echo "== clock-check not run: $(CLOCK_ODB) does not exist yet";) \
	$(if $(wildcard $(SCAN_NETLIST)),,echo "== scan-shift not run: $(SCAN_NETLIST) does not exist yet";) \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS: $(CHECKS_NOW)"

# ----------------------------------------------------------------------------
# Register port around a core reset
# ----------------------------------------------------------------------------

# Bounds go to the bench as plusargs, for example
# PROBE_ARGS="+zero_read_bound=4 +transfer_bound=12"
.PHONY: cfg-reset-probe

cfg-reset-probe:
	@mkdir -p $(CHECKS_BUILD)
	PROBE_BUILD=$(CHECKS_BUILD)/cfg_reset_probe scripts/cfg_reset_probe.sh $(PROBE_ARGS)
