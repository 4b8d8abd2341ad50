# Naiad-RX build

DESIGN := naiad_rx
BUILD ?= $(or $(realpath build),$(CURDIR)/build)/$(DESIGN)
THREADS ?= 8
RTL_LIST := $(BUILD)/rtl.f
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/interfaces.sdc
FLOW_LIBRARY := flow/lib.tcl flow/rc.tcl

include tools/tools.mk
include tools/own_checks.mk

.PHONY: all synth floorplan place bench lint model-test ci ci-flow checks equivalence early check-floorplan report picture clean
.DELETE_ON_ERROR:

all: place

$(BUILD)/logs:
	mkdir -p $@

# A copy of the RTL that the design description lists, so that synthesis and the equivalence check read the same text
RTL_COPY := $(addprefix $(BUILD)/rtl/,$(RTL_FILES))
$(RTL_LIST): design.json $(RTL_FILES) | $(BUILD)/logs
	@rm -rf $(BUILD)/rtl && mkdir -p $(BUILD)/rtl
	@cp --parents $(RTL_FILES) $(BUILD)/rtl/
	@printf '%s\n' $(RTL_COPY) > $@

# Seven-layer technology, derived from the kit's
TECH_LEF := $(BUILD)/platform/asap7_tech_7layer.lef
$(TECH_LEF): flow/setup.tcl flow/lib.tcl | $(BUILD)/logs
	$(call run_layout,setup)

synth: $(BUILD)/1_synth.v

# Floorplan, power grid and pins
$(BUILD)/2_1_floorplan.odb: flow/floorplan.tcl $(BUILD)/1_synth.v $(TECH_LEF) $(FLOW_LIBRARY) $(SDC_FILES)
	$(call run_layout,floorplan)
$(BUILD)/2_2_pdn.odb: flow/pdn.tcl $(BUILD)/2_1_floorplan.odb
	$(call run_layout,pdn)
$(BUILD)/2_3_pins.odb: flow/pins.tcl $(BUILD)/2_2_pdn.odb
	$(call run_layout,pins)
floorplan: $(BUILD)/2_3_pins.odb

# Scan flops, first placement, chains, legal placement
$(BUILD)/2_4_scan_swap.odb: flow/scan_swap.tcl $(BUILD)/2_3_pins.odb
	$(call run_layout,scan_swap)
$(BUILD)/3_1_global_place.odb: flow/global_place.tcl $(BUILD)/2_4_scan_swap.odb
	$(call run_layout,global_place)
$(BUILD)/3_2_scan_stitch.odb: flow/scan_stitch.tcl $(BUILD)/3_1_global_place.odb
	$(call run_layout,scan_stitch)
$(BUILD)/3_3_place.odb: flow/place.tcl $(BUILD)/3_2_scan_stitch.odb
	$(call run_layout,place)
place: $(BUILD)/3_3_place.odb

# Unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies
$(BUILD)/checks.pass: flow/checks.tcl $(BUILD)/3_3_place.odb
	$(call run_layout,checks)
	@grep -h "^checks:" $(BUILD)/logs/checks.log
	@touch $@
checks: $(BUILD)/checks.pass

equivalence: $(EQUIVALENCE_DIR)/pass

# Constraints and taps of the placed design
$(BUILD)/early.pass: $(BUILD)/3_3_place.odb signoff/naiad_rx.toml signoff/naiad_rx.limits.toml $(SDC_FILES)
	@echo "sign-off: early checks on the placed design"
	@signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/3_3_place.def --out $(BUILD)/signoff_early > $(BUILD)/logs/early.log 2>&1 \
	  || (tail -40 $(BUILD)/logs/early.log; exit 1)
	@tail -3 $(BUILD)/logs/early.log
	@touch $@
early: $(BUILD)/early.pass

# Floorplan and scan targets of the placed design
$(BUILD)/floorplan.pass: scripts/check_floorplan.tcl $(BUILD)/3_3_place.odb signoff/naiad_rx.toml
	@NAIAD_BUILD=$(BUILD) NAIAD_THREADS=$(THREADS) $(LAYOUT) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan.log 2>&1 \
	  || (grep "check_floorplan:" $(BUILD)/logs/check_floorplan.log; exit 1)
	@grep -h "check_floorplan:" $(BUILD)/logs/check_floorplan.log
	@touch $@
check-floorplan: $(BUILD)/floorplan.pass

ci-flow: $(BUILD)/checks.pass $(EQUIVALENCE_DIR)/pass $(BUILD)/early.pass $(BUILD)/floorplan.pass

# Sign-off's checks of the sources: locked files, design description, bench, coverage and mutants
bench:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench

# Lint of the whole RTL, and the reference model's own checks
lint:
	scripts/lint.sh

model-test:
	cd model && python3 -m pytest -q tests

ci: lint model-test bench ci-flow

# Figures of the placed design, and its picture
report: $(BUILD)/3_3_place.odb flow/report.tcl
	$(call run_layout,report)
	@grep -h "^report:" $(BUILD)/logs/report.log

picture: $(BUILD)/3_3_place.odb flow/picture.tcl
	@NAIAD_BUILD=$(BUILD) QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1

clean:
	rm -rf $(BUILD)
