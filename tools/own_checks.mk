# Naiad-RX own checks: scan shift, reset to known outputs and layout targets, included by the Makefile after tools/tools.mk

.PHONY: scan-shift reset-x own-checks

CHECKS_DIR ?= $(BUILD)/own_checks
CHECKS_THREADS ?= 4

# Scan shift through every chain of the stitched netlist; the final netlist replaces the placed one once it exists
SCAN_NETLIST ?= $(BUILD)/3_place.v
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt

scan-shift:
	@mkdir -p $(CHECKS_DIR)
	@THREADS=$(CHECKS_THREADS) tools/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_DIR)/scan_shift

# No control output unknown after reset, in the RTL and in the synthesized netlist; both run, and either failing fails
RESET_RTL_LIST ?= sim/rtl.f
RESET_NETLIST ?= $(BUILD)/1_synth.v

reset-x:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	  THREADS=$(CHECKS_THREADS) tools/reset_x.sh rtl $(RESET_RTL_LIST) $(CHECKS_DIR)/reset_x_rtl || status=1; \
	  THREADS=$(CHECKS_THREADS) tools/reset_x.sh netlist $(RESET_NETLIST) $(CHECKS_DIR)/reset_x_netlist || status=1; \
	  exit $$status

# Layout targets that sign-off does not measure; set OWN_CHECKS_ROUTED=1 on the routed database, where a missing tree fails
OWN_CHECKS_LAYOUT ?= $(BUILD)/3_3_place.odb
OWN_CHECKS_ROUTED ?= 0
OWN_CHECKS_SPEF ?=
OWN_CHECKS_GDS ?= $(BUILD)/6_final.gds

own-checks:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	  OWN_CHECKS_LAYOUT=$(OWN_CHECKS_LAYOUT) OWN_CHECKS_ROUTED=$(OWN_CHECKS_ROUTED) OWN_CHECKS_SPEF=$(OWN_CHECKS_SPEF) \
	  NAIAD_BUILD=$(BUILD) NAIAD_THREADS=$(CHECKS_THREADS) $(LAYOUT) scripts/own_checks.tcl > $(CHECKS_DIR)/own_checks.log 2>&1 \
	  || status=1; \
	  grep -hE "^own-check|^Error" $(CHECKS_DIR)/own_checks.log; \
	  python3 scripts/gds_layers.py $(OWN_CHECKS_GDS) || status=1; \
	  exit $$status
