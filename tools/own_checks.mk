# Naiad-RX own checks: scan shift, reset to known outputs, layout targets and hand-off views, included by the Makefile after tools/tools.mk

.PHONY: scan-shift reset-x own-checks lef-view-check liberty-view-check lvs-netlist-check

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
OWN_CHECKS_SYNTH ?=
OWN_CHECKS_GDS ?= $(BUILD)/6_final.gds

own-checks:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	  OWN_CHECKS_LAYOUT=$(OWN_CHECKS_LAYOUT) OWN_CHECKS_ROUTED=$(OWN_CHECKS_ROUTED) OWN_CHECKS_SPEF=$(OWN_CHECKS_SPEF) \
	  OWN_CHECKS_SYNTH=$(OWN_CHECKS_SYNTH) NAIAD_BUILD=$(BUILD) NAIAD_THREADS=$(CHECKS_THREADS) $(LAYOUT) scripts/own_checks.tcl > $(CHECKS_DIR)/own_checks.log 2>&1 \
	  || status=1; \
	  grep -hE "^own-check|^Error" $(CHECKS_DIR)/own_checks.log; \
	  python3 scripts/gds_layers.py $(OWN_CHECKS_GDS) || status=1; \
	  exit $$status

# Hand-off views against the routed block: the LEF abstract, and each Liberty model at its own corner and mode
VIEWS_DIR ?= $(BUILD)/views
VIEW_DEF ?= $(BUILD)/6_final.def
VIEW_DATABASE ?= $(BUILD)/6_final.odb
VIEW_LEF ?= $(VIEWS_DIR)/naiad_rx.lef
ASAP7_LEF := /opt/orfs/flow/platforms/asap7/lef
VIEW_CELL_LEFS := $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_LEF)/fakeregfile_128x64.lef $(ASAP7_LEF)/fakeregfile_64x64.lef

lef-view-check:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/check_lef_view.py --lef $(VIEW_LEF) --def $(VIEW_DEF) --tech-lef $(TECH_LEF) \
	  $(addprefix --cell-lef ,$(VIEW_CELL_LEFS)) > $(CHECKS_DIR)/lef_view.log 2>&1; \
	  status=$$?; grep -h "^lef-view-check:" $(CHECKS_DIR)/lef_view.log; exit $$status

# The LVS netlist against the routed block's components, pins and nets, and against the stream's cells by master
VIEW_LVS_NETLIST ?= $(VIEWS_DIR)/naiad_rx_lvs.v
VIEW_GDS ?= $(VIEWS_DIR)/naiad_rx.gds

lvs-netlist-check:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/check_lvs_netlist.py --netlist $(VIEW_LVS_NETLIST) --def $(VIEW_DEF) --gds $(VIEW_GDS) \
	  $(addprefix --cell-lef ,$(VIEW_CELL_LEFS)) > $(CHECKS_DIR)/lvs_netlist.log 2>&1; \
	  status=$$?; grep -h "^lvs-netlist-check:" $(CHECKS_DIR)/lvs_netlist.log; exit $$status

# Each model is timed against the block in a session of its own; an empty VIEW_SPEF extracts the wires there instead.
# The conditions lie inside every table of the models: 30 ps at each input, clocks included, and 8 fF on each output
LIBERTY_VIEWS ?= func_SS func_TT func_FF shift_SS shift_FF
VIEW_SPEF ?= $(VIEWS_DIR)/naiad_rx.spef
VIEW_SLEW ?= 30
VIEW_LOAD ?= 8

liberty-view-check:
	@mkdir -p $(CHECKS_DIR)/liberty_view
	@status=0; \
	  for view in $(LIBERTY_VIEWS); do \
	    python3 scripts/check_liberty_view.py --model $(VIEWS_DIR)/naiad_rx_$$view.lib --corner $${view#*_} \
	      --mode-sdc constraints/$${view%%_*}.sdc --database $(VIEW_DATABASE) --spef "$(VIEW_SPEF)" --build $(BUILD) \
	      --work $(CHECKS_DIR)/liberty_view/$$view --layout-command "$(LAYOUT)" --timer-command "sta -no_init -no_splash -exit" \
	      --slew $(VIEW_SLEW) --load $(VIEW_LOAD) --threads $(CHECKS_THREADS) > $(CHECKS_DIR)/liberty_view/$$view.log 2>&1 \
	      || status=1; \
	    grep -h "^liberty-view-check:" $(CHECKS_DIR)/liberty_view/$$view.log | grep -v ": \(block\|model\): "; \
	  done; \
	  exit $$status
