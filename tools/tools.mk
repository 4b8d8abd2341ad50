# Naiad-RX tool commands, included by the Makefile

SYNTHESIS := gatesyn
LAYOUT := laypnr -exit
EQUIVALENCE := eqcheck
ASAP7_LIB := /opt/orfs/flow/platforms/asap7/lib/NLDM

# Names that no file outside this folder may carry
TOOL_NAMES := $(SYNTHESIS) laypnr poppy $(EQUIVALENCE)

# Every Liberty file that the placed netlist may use: each threshold voltage at the slow corner, register files last
LIBERTY_FILES := $(foreach vt,RVT LVT SLVT,$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(ASAP7_LIB)/fakeregfile_128x64.lib $(ASAP7_LIB)/fakeregfile_64x64.lib

empty :=
space := $(empty) $(empty)
comma := ,
LIBERTY_YAML := $(subst $(space),$(comma)$(space),$(foreach file,$(LIBERTY_FILES),'$(file)'))

# Synthesis, with the inner stages that guide the equivalence check
$(BUILD)/1_synth.v: tools/synth.tcl $(RTL_LIST) $(SDC_FILES) | $(BUILD)/logs
	@echo "synthesis: $(RTL_LIST) -> $@"
	@$(SYNTHESIS) tools/synth.tcl $(RTL_LIST) $(FUNC_SDC) $(BUILD) $(THREADS) > $(BUILD)/logs/1_synth.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/1_synth.log; exit 1)
	@grep -h "FLOW-040" $(BUILD)/logs/1_synth.log

# One layout stage: a script of flow/ on the database of the stage before
define run_layout
	@echo "layout: flow/$(1).tcl"
	@NAIAD_BUILD=$(BUILD) NAIAD_THREADS=$(THREADS) $(LAYOUT) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 \
	  || (tail -30 $(BUILD)/logs/$(1).log; exit 1)
endef

# Equivalence of the placed netlist with the RTL, in functional mode: scan_en held at 0 and the scan outputs left out.
# The checker refuses links and inputs in its own folder, so it runs in the real folder with the inputs one below.
EQUIVALENCE_DIR = $(BUILD)/eqcheck
$(EQUIVALENCE_DIR)/pass: $(BUILD)/3_3_place.odb $(BUILD)/1_synth.v tools/eqcheck_netlist.tcl tools/eqcheck_job.yaml
	@echo "equivalence: RTL against the placed netlist"
	@rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	@$(SYNTHESIS) ref --top naiad_rx $(addprefix --lib ,$(LIBERTY_FILES)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/in/ref.findings -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL_COPY) > $(BUILD)/logs/eqcheck_ref.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/eqcheck_ref.log; exit 1)
	@NAIAD_BUILD=$(BUILD) $(LAYOUT) tools/eqcheck_netlist.tcl > $(BUILD)/logs/eqcheck_netlist.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/eqcheck_netlist.log; exit 1)
	@cp -r $(BUILD)/stages $(EQUIVALENCE_DIR)/in/stages
	@sed -e "s|@LIBERTY_FILES@|$(LIBERTY_YAML)|" -e "s|@THREADS@|$(THREADS)|" tools/eqcheck_job.yaml > $(EQUIVALENCE_DIR)/job.yaml
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIVALENCE_DIR)/in/ref.findings; then \
	  echo "equivalence: the RTL leaves values open, so the job takes golden_x: dont_care"; \
	  grep -E '^(x|undriven|full_case|parallel_case) ' $(EQUIVALENCE_DIR)/in/ref.findings; \
	  sed -i 's|^golden_x: free|golden_x: dont_care|' $(EQUIVALENCE_DIR)/job.yaml; fi
	@cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE) --config job.yaml > $(BUILD)/logs/eqcheck.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/eqcheck.log; exit 1)
	@grep -h "Verdict" $(BUILD)/logs/eqcheck.log
	@touch $@

# The same check on the netlist of release 1.4's metal-only spare cell trial (flow/spare_eco.tcl)
SPARE_ECO_EQUIVALENCE_DIR = $(BUILD)/spare_eco/eqcheck
$(SPARE_ECO_EQUIVALENCE_DIR)/pass: $(BUILD)/spare_eco/pass $(BUILD)/1_synth.v tools/eqcheck_netlist.tcl tools/eqcheck_job.yaml
	@echo "equivalence: RTL against the spare cell trial's routed netlist"
	@rm -rf $(SPARE_ECO_EQUIVALENCE_DIR) && mkdir -p $(SPARE_ECO_EQUIVALENCE_DIR)/in
	@$(SYNTHESIS) ref --top naiad_rx $(addprefix --lib ,$(LIBERTY_FILES)) --remove-port scan_out \
	  --findings $(SPARE_ECO_EQUIVALENCE_DIR)/in/ref.findings -o $(SPARE_ECO_EQUIVALENCE_DIR)/in/ref.v $(RTL_COPY) \
	  > $(BUILD)/logs/spare_eco_eqcheck_ref.log 2>&1 || (tail -20 $(BUILD)/logs/spare_eco_eqcheck_ref.log; exit 1)
	@NAIAD_BUILD=$(BUILD) NAIAD_EQ_DB=$(BUILD)/spare_eco/spare_eco.odb NAIAD_EQ_DIR=$(SPARE_ECO_EQUIVALENCE_DIR) \
	  $(LAYOUT) tools/eqcheck_netlist.tcl > $(BUILD)/logs/spare_eco_eqcheck_netlist.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/spare_eco_eqcheck_netlist.log; exit 1)
	@cp -r $(BUILD)/stages $(SPARE_ECO_EQUIVALENCE_DIR)/in/stages
	@sed -e "s|@LIBERTY_FILES@|$(LIBERTY_YAML)|" -e "s|@THREADS@|$(THREADS)|" tools/eqcheck_job.yaml > $(SPARE_ECO_EQUIVALENCE_DIR)/job.yaml
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(SPARE_ECO_EQUIVALENCE_DIR)/in/ref.findings; then \
	  echo "equivalence: the RTL leaves values open, so the job takes golden_x: dont_care"; \
	  sed -i 's|^golden_x: free|golden_x: dont_care|' $(SPARE_ECO_EQUIVALENCE_DIR)/job.yaml; fi
	@cd $(SPARE_ECO_EQUIVALENCE_DIR) && $(EQUIVALENCE) --config job.yaml > $(BUILD)/logs/spare_eco_eqcheck.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/spare_eco_eqcheck.log; exit 1)
	@grep -h "Verdict" $(BUILD)/logs/spare_eco_eqcheck.log
	@touch $@
spare-eco-equivalence: $(SPARE_ECO_EQUIVALENCE_DIR)/pass

# Release 1.2's synthesized netlist against release 1.1's RTL with the register file gates alone, registers matched by
# behaviour, with each library clock gate read as the enable of the registers below it. The checker compares the
# register files at their pins, where a gate on a clock pin cannot stand for an enable, so the reference carries those
# gates too. With the flow's own check of the netlist against release 1.2's RTL, this makes release 1.2's bank gates
# equal to release 1.1's enables; the checker takes no second word-level reference as candidate. The per-entry
# registers of the gated arrays take release 1.1's array names in the candidate's copy, so that the search pairs them
LP_RTL_EQUIVALENCE_DIR = $(LP_BUILD)/rtl_equivalence
$(LP_RTL_EQUIVALENCE_DIR)/pass: $(LP_BUILD)/1_synth.v $(ECO_SOURCE)/design.json lp/rtl_lib.patch lp/pair_names.py tools/lp_rtl_job.yaml
	@echo "equivalence: release 1.1's RTL with the register file gates against release 1.2's synthesis, clock gates as enables"
	@rm -rf $(LP_RTL_EQUIVALENCE_DIR) && mkdir -p $(LP_RTL_EQUIVALENCE_DIR)/in
	@python3 eco/source.py --out $(LP_RTL_EQUIVALENCE_DIR)/reference $(ECO_PATCHES) lp/rtl_lib.patch > $(LP_BUILD)/logs/lp_rtl_reference.log
	@$(SYNTHESIS) ref --top naiad_rx $(addprefix --lib ,$(LIBERTY_FILES)) --findings $(LP_RTL_EQUIVALENCE_DIR)/in/release.findings \
	  -o $(LP_RTL_EQUIVALENCE_DIR)/in/release.v $$(cat $(LP_RTL_EQUIVALENCE_DIR)/reference/rtl.f) > $(LP_BUILD)/logs/lp_rtl_ref.log 2>&1 \
	  || (tail -20 $(LP_BUILD)/logs/lp_rtl_ref.log; exit 1)
	@python3 lp/pair_names.py $(LP_BUILD)/1_synth.v $(LP_RTL_EQUIVALENCE_DIR)/in/patched.v
	@cp -r $(LP_BUILD)/stages $(LP_RTL_EQUIVALENCE_DIR)/in/stages
	@sed -e "s|@LIBERTY_FILES@|$(LIBERTY_YAML)|" -e "s|@THREADS@|$(THREADS)|" tools/lp_rtl_job.yaml > $(LP_RTL_EQUIVALENCE_DIR)/job.yaml
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(LP_RTL_EQUIVALENCE_DIR)/in/release.findings; then \
	  echo "equivalence: the reference leaves values open, so the job takes golden_x: dont_care"; \
	  grep -E '^(x|undriven|full_case|parallel_case) ' $(LP_RTL_EQUIVALENCE_DIR)/in/release.findings; \
	  sed -i 's|^golden_x: free|golden_x: dont_care|' $(LP_RTL_EQUIVALENCE_DIR)/job.yaml; fi
	@cd $(LP_RTL_EQUIVALENCE_DIR) && $(EQUIVALENCE) --config job.yaml > $(LP_BUILD)/logs/lp_rtl_equivalence.log 2>&1 \
	  || (tail -30 $(LP_BUILD)/logs/lp_rtl_equivalence.log; exit 1)
	@grep -h "Verdict" $(LP_BUILD)/logs/lp_rtl_equivalence.log
	@touch $@
lp-rtl-equivalence: $(LP_RTL_EQUIVALENCE_DIR)/pass

# The locked RLS and stream unit benches, unchanged, on release 1.2's patched copy. They run in the four-state
# simulator, since under Verilator an input that the bench drives at a rising edge reaches the flops on clk at that
# edge but a clock gate only at the next one, which release 1.2's gated banks do not survive (see the README)
.PHONY: lp-unit-locked
LP_UNIT_LOCKED_DIR = $(LP_BUILD)/unit_locked
lp-unit-locked: $(LP_SOURCE)/design.json tools/lp_unit_locked.sh
	@rm -rf $(LP_UNIT_LOCKED_DIR)
	@THREADS=$(THREADS) tools/lp_unit_locked.sh $(LP_SOURCE) $(LP_UNIT_LOCKED_DIR)
