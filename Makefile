# Naiad-RX build

DESIGN := naiad_rx
BUILD ?= $(or $(realpath build),$(CURDIR)/build)/$(DESIGN)
THREADS ?= 8
RTL_LIST := $(BUILD)/rtl.f
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Functional constraints of the grade, which synthesis and every layout stage read
FUNC_SDC ?= constraints/func.sdc
export NAIAD_FUNC_SDC := $(FUNC_SDC)
SDC_FILES := $(FUNC_SDC) constraints/shift.sdc constraints/interfaces.sdc
FLOW_LIBRARY := flow/lib.tcl flow/rc.tcl
STREAM := $(or $(PYTHON_EXE),python3)

# Release 1.1.1: release 1.1's function (functional ECO 1's patches) with the APB reset mend, laid out afresh in a
# build of its own beside release 1.0's. Its copy of the sources is source/; source_1_1/ holds release 1.1's, without
# the mend, which the APB reset bench must fail on and the unit benches of release 1.2 compare with
ECO := eco1
ECO_BUILD ?= $(BUILD)_$(ECO)
ECO_SOURCE := $(ECO_BUILD)/source
ECO_1_1_SOURCE := $(ECO_BUILD)/source_1_1

# Release 1.2, gated register file and bank clocks, laid out afresh in a build of its own
LP := low_power
LP_BUILD ?= $(BUILD)_$(LP)
LP_SOURCE := $(LP_BUILD)/source

# Release 1.3, release 1.2 at 900 MHz on the same footprint, in a build of its own
GRADE := 900
GRADE_BUILD ?= $(BUILD)_$(GRADE)
GRADE_SOURCE := $(GRADE_BUILD)/source

# Release 1.4, release 1.2 on the compact outline with spare cells, in a build of its own
COMPACT := compact
COMPACT_BUILD ?= $(BUILD)_$(COMPACT)

# Outline of a layout: release 1.0's, or the compact one, whose spare cells go in between the tree and global route
OUTLINE ?= release
export NAIAD_OUTLINE := $(OUTLINE)
ROUTE_START := $(if $(filter compact,$(OUTLINE)),4_2_spares,4_1_cts)

include tools/tools.mk
include tools/own_checks.mk

.PHONY: eco-drc-windows macro-clock-report lp-picture gate-report lp-power-plan lp-unit lp-source lp-bench lp-verify lp-duty lp-layout lp-views macro-gate-check eco-picture eco-source eco-ci eco-bench eco-unit eco-ci-flow eco-layout eco-views all synth floorplan place cts route eco finish gds views check-sdc-views signoff release signoff-timing bench lint model-test ci ci-flow checks equivalence early check-floorplan report picture picture-routed clean
.PHONY: compact-ci lp-ci-flow grade-ci-flow lp-model-test compact-spare-eco spare-eco-equivalence compact-picture compact-power-plan compact-route compact-layout compact-views grade-picture grade-equivalence grade-source grade-bench grade-verify grade-fade-timing grade-unit grade-power-plan grade-layout grade-views path-report
.DELETE_ON_ERROR:

all: finish

$(BUILD)/logs:
	mkdir -p $@

# A copy of the RTL that the design description lists, so that synthesis and the equivalence check read the same text
# A patched copy elsewhere (release 1.2's) comes with its own list, given as RTL_LIST on make's command line
ifeq ($(origin RTL_LIST),file)
RTL_COPY := $(addprefix $(BUILD)/rtl/,$(RTL_FILES))
$(RTL_LIST): design.json $(RTL_FILES) | $(BUILD)/logs
	@rm -rf $(BUILD)/rtl && mkdir -p $(BUILD)/rtl
	@cp --parents $(RTL_FILES) $(BUILD)/rtl/
	@printf '%s\n' $(RTL_COPY) > $@
else
RTL_COPY := $(shell cat $(RTL_LIST))
endif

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

# Clock trees, timing repair at both corners, legal placement
$(BUILD)/4_1_cts.odb: flow/cts.tcl flow/macro_clock.tcl $(BUILD)/3_3_place.odb $(FUNC_SDC)
	$(call run_layout,cts)
cts: $(BUILD)/4_1_cts.odb

# Spare cells of the compact outline
$(BUILD)/4_2_spares.odb: flow/spares.tcl $(BUILD)/4_1_cts.odb
	$(call run_layout,spares)

# Global route and antenna repair, then detailed route, fill and supply connections
$(BUILD)/5_1_global_route.odb: flow/global_route.tcl $(BUILD)/$(ROUTE_START).odb
	$(call run_layout,global_route)
$(BUILD)/5_2_route.odb: flow/route.tcl $(BUILD)/5_1_global_route.odb
	$(call run_layout,route)
route: $(BUILD)/5_2_route.odb

# Hold ECO on the routed database, on extracted wires; a design that meets hold passes unchanged
$(BUILD)/5_3_eco.odb: flow/eco.tcl $(BUILD)/5_2_route.odb
	$(call run_layout,eco)
eco: $(BUILD)/5_3_eco.odb

# Final database, DEF and netlist, then the GDS with the kit's cells and the check that nothing lies above M7
$(BUILD)/6_final.odb: flow/finish.tcl $(BUILD)/5_3_eco.odb
	$(call run_layout,finish)
$(BUILD)/6_final.gds: flow/stream.py $(BUILD)/6_final.odb
	@echo "layout: flow/stream.py"
	@NAIAD_BUILD=$(BUILD) $(STREAM) flow/stream.py > $(BUILD)/logs/stream.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/stream.log; exit 1)
	@grep -h "^stream:" $(BUILD)/logs/stream.log
finish gds: $(BUILD)/6_final.gds

# Views for the modem top, from the routed database, in one hand-off folder. Each timing model and its constraints
# take a session of their own, since with several corners loaded a model gets the slow corner's delays
VIEWS := $(BUILD)/views
VIEW_MODELS := func_SS func_TT func_FF shift_SS shift_FF
VIEW_LAYOUT := $(addprefix $(VIEWS)/naiad_rx,.v _lvs.v .spef .lef .pin_order _feed_points.txt)
VIEW_TIMING := $(foreach model,$(VIEW_MODELS),$(VIEWS)/naiad_rx_$(model).lib $(VIEWS)/naiad_rx_$(model).sdc)

# Put the project's generated-by line in place of the first line that the tool writes
$(VIEW_LAYOUT) &: flow/views.tcl $(BUILD)/6_final.odb $(BUILD)/power_sources.toml | $(BUILD)/logs
	@echo "views: flow/views.tcl"
	@NAIAD_BUILD=$(BUILD) NAIAD_THREADS=$(THREADS) $(LAYOUT) flow/views.tcl > $(BUILD)/logs/views.log 2>&1 \
	  || (tail -30 $(BUILD)/logs/views.log; exit 1)
	@grep -h "^views:" $(BUILD)/logs/views.log
	@sed -i -e '1i # generated-by: flow/views.tcl (make views)' -e '1{/generated-by:/d}' $(VIEWS)/naiad_rx.lef

$(VIEWS)/naiad_rx_%.lib $(VIEWS)/naiad_rx_%.sdc: flow/timing_views.tcl flow/top_sdc.tcl $(VIEWS)/naiad_rx.spef $(SDC_FILES)
	@echo "views: flow/timing_views.tcl, $*"
	@NAIAD_BUILD=$(BUILD) NAIAD_THREADS=$(THREADS) NAIAD_MODE=$(word 1,$(subst _, ,$*)) NAIAD_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(LAYOUT) flow/timing_views.tcl > $(BUILD)/logs/views_$*.log 2>&1 || (tail -30 $(BUILD)/logs/views_$*.log; exit 1)
	@grep -h "^views: .*\(port registers\|corrected\)" $(BUILD)/logs/views_$*.log
	@sed -i -e '1i /* generated-by: flow/timing_views.tcl (make views) */' -e '1{/generated-by:/d}' $(VIEWS)/naiad_rx_$*.lib

$(VIEWS):
	mkdir -p $@
$(VIEWS)/naiad_rx.gds: $(BUILD)/6_final.gds | $(VIEWS)
	cp $< $@

# Checksums of every view, with the release name, the commit and the run that made them. A released layout that
# changes takes a new name
RELEASE_NAME ?= 1.0
$(VIEWS)/MANIFEST.txt: flow/manifest.py $(VIEW_LAYOUT) $(VIEW_TIMING) $(VIEWS)/naiad_rx.gds
	@python3 flow/manifest.py $(VIEWS) $(BUILD)/6_final.odb "$(TOOL_NAMES)" $(RELEASE_NAME)
views: $(VIEWS)/MANIFEST.txt

# Unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies
$(BUILD)/checks.pass: flow/checks.tcl $(BUILD)/3_3_place.odb
	$(call run_layout,checks)
	@grep -h "^checks:" $(BUILD)/logs/checks.log
	@touch $@
checks: $(BUILD)/checks.pass

equivalence: $(EQUIVALENCE_DIR)/pass

# Constraints and taps of the placed design, by the sign-off configuration of the release that the build holds
EARLY_CONFIG ?= signoff/$(DESIGN).toml
EARLY_SIGNOFF ?= signoff run $(EARLY_CONFIG)
$(BUILD)/early.pass: $(BUILD)/3_3_place.odb $(EARLY_CONFIG) $(wildcard signoff/*.limits.toml) $(SDC_FILES)
	@echo "sign-off: early checks on the placed design, $(EARLY_CONFIG)"
	@$(EARLY_SIGNOFF) -j $(THREADS) --early $(BUILD)/3_3_place.def --out $(BUILD)/signoff_early > $(BUILD)/logs/early.log 2>&1 \
	  || (tail -40 $(BUILD)/logs/early.log; exit 1)
	@tail -3 $(BUILD)/logs/early.log
	@touch $@
early: $(BUILD)/early.pass

# Floorplan and scan targets of the placed design
$(BUILD)/floorplan.pass: scripts/check_floorplan.tcl $(or $(FLOORPLAN_LAYOUT),$(BUILD)/3_3_place.odb) \
  $(if $(filter compact,$(OUTLINE)),signoff/naiad_rx_compact.toml,signoff/naiad_rx.toml)
	@NAIAD_BUILD=$(BUILD) NAIAD_THREADS=$(THREADS) $(LAYOUT) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan.log 2>&1 \
	  || (grep "check_floorplan:" $(BUILD)/logs/check_floorplan.log; exit 1)
	@grep -h "check_floorplan:" $(BUILD)/logs/check_floorplan.log
	@touch $@
check-floorplan: $(BUILD)/floorplan.pass

ci-flow: $(BUILD)/checks.pass $(EQUIVALENCE_DIR)/pass $(BUILD)/early.pass $(BUILD)/floorplan.pass

# Sign-off's checks of release 1.0's sources: locked files, design description and bench. Its RTL and bench are held
# by the lock; coverage and mutants run on the RTL that the later releases ship (lp-verify)
bench:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff_bench

# Lint of the whole RTL, and the reference model's own checks
lint:
	scripts/lint.sh

model-test:
	cd model && python3 -m pytest -q --slow tests

# CI: release 1.0's locked sources, and the RTL that releases 1.2.3, 1.3.2 and 1.4.2 ship, with coverage and mutants,
# its unit benches, and its flow through placement on each outline with sign-off's early run in each release's own
# configuration
ci: lint model-test bench eco-ci eco-unit eco-ci-flow lp-model-test lp-verify lp-unit lp-unit-locked grade-bench lp-ci-flow grade-ci-flow compact-ci

# Figures of the placed design, and its picture
report: $(BUILD)/3_3_place.odb flow/report.tcl
	$(call run_layout,report)
	@grep -h "^report:" $(BUILD)/logs/report.log

picture: $(BUILD)/3_3_place.odb flow/picture.tcl
	@NAIAD_BUILD=$(BUILD) QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1

lp-picture: flow/picture.tcl
	@NAIAD_BUILD=$(LP_BUILD) NAIAD_PICTURE=6_final NAIAD_PICTURE_GATES=1 QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/picture.tcl \
	  > $(LP_BUILD)/logs/picture_routed.log 2>&1

grade-picture: flow/picture.tcl
	@NAIAD_BUILD=$(GRADE_BUILD) NAIAD_PICTURE=6_final NAIAD_PICTURE_GATES=1 QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/picture.tcl \
	  > $(GRADE_BUILD)/logs/picture_routed.log 2>&1

compact-picture: flow/picture.tcl
	@NAIAD_BUILD=$(COMPACT_BUILD) NAIAD_PICTURE=6_final NAIAD_PICTURE_GATES=1 QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/picture.tcl \
	  > $(COMPACT_BUILD)/logs/picture_routed.log 2>&1

eco-picture: flow/picture.tcl
	@NAIAD_BUILD=$(ECO_BUILD) NAIAD_PICTURE=6_final NAIAD_PICTURE_GATES=1 QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/picture.tcl \
	  > $(ECO_BUILD)/logs/picture_routed.log 2>&1

picture-routed: $(BUILD)/6_final.odb flow/picture.tcl
	@NAIAD_BUILD=$(BUILD) NAIAD_PICTURE=6_final QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/picture.tcl > $(BUILD)/logs/picture_routed.log 2>&1

# The constraints for the top read with each timing model, as the top reads them; CHECK_VIEWS=views checks the committed copies
CHECK_VIEWS ?= $(VIEWS)
check-sdc-views: $(if $(filter $(VIEWS),$(CHECK_VIEWS)),$(VIEW_TIMING))
	@mkdir -p $(BUILD)/own_checks/sdc_views
	@status=0; for model in $(VIEW_MODELS); do \
	  NAIAD_VIEWS=$(CHECK_VIEWS) NAIAD_CHECK_DIR=$(BUILD)/own_checks/sdc_views NAIAD_MODEL=$$model \
	    sta -no_init -exit scripts/check_sdc_views.tcl > $(BUILD)/own_checks/sdc_views/$$model.out 2>&1; \
	  grep -h "^check-sdc-views:" $(BUILD)/own_checks/sdc_views/$$model.out; \
	  grep -q "^check-sdc-views: $$model: PASS$$" $(BUILD)/own_checks/sdc_views/$$model.out \
	    || { status=1; grep -h "^Error" $(BUILD)/own_checks/sdc_views/$$model.out; }; \
	done; \
	if [ $$status = 0 ]; then echo "check-sdc-views: PASS, $(words $(VIEW_MODELS)) models in $(CHECK_VIEWS)"; \
	else echo "check-sdc-views: FAIL, see $(BUILD)/own_checks/sdc_views"; fi; \
	exit $$status

# Sign-off of the routed design: timing and electrical checks alone, while closing
signoff-timing: $(BUILD)/6_final.gds
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -j $(THREADS) --only slack,electrical,clocks --out $(BUILD)/signoff_timing

# Whole sign-off of release 1.0, of release 1.1.1, of release 1.2.3, of release 1.3.2 (the 900 MHz grade) and of
# release 1.4.2 (the compact outline) from clean builds with their hand-off views, then the project's own checks on each
# final layout, netlist and views. SIGNOFF_CONFIGS=eco1, low_power, 900 or compact signs off one of them alone
# (release 1.0 is still built, since the ECO starts from it and the others take its ports and pin order). The grade's
# own checks add the equivalence of its placed netlist with its patched RTL, and the compact outline's add the
# floorplan check on its routed layout. SIGNOFF_CLEAN=0 keeps the builds, so that only what is out of date is made again
OWN_CHECKS ?= scan-shift reset-x own-checks check-sdc-views lef-view-check liberty-view-check lvs-netlist-check
OWN_CHECKS_FINAL := SCAN_NETLIST=$(BUILD)/6_final.v OWN_CHECKS_LAYOUT=$(BUILD)/6_final.odb OWN_CHECKS_ROUTED=1
ECO_OWN_CHECKS_FINAL := SCAN_NETLIST=$(ECO_BUILD)/6_final.v OWN_CHECKS_LAYOUT=$(ECO_BUILD)/6_final.odb OWN_CHECKS_ROUTED=1 \
  RESET_RTL_LIST=$(ECO_SOURCE)/rtl.f OWN_CHECKS_SYNTH=$(BUILD)/1_synth.v
LP_OWN_CHECKS_FINAL := SCAN_NETLIST=$(LP_BUILD)/6_final.v OWN_CHECKS_LAYOUT=$(LP_BUILD)/6_final.odb OWN_CHECKS_ROUTED=1 \
  RESET_RTL_LIST=$(LP_SOURCE)/rtl.f OWN_CHECKS_SYNTH=$(BUILD)/1_synth.v
GRADE_OWN_CHECKS_FINAL := SCAN_NETLIST=$(GRADE_BUILD)/6_final.v OWN_CHECKS_LAYOUT=$(GRADE_BUILD)/6_final.odb OWN_CHECKS_ROUTED=1 \
  RESET_RTL_LIST=$(GRADE_SOURCE)/rtl.f OWN_CHECKS_SYNTH=$(BUILD)/1_synth.v
COMPACT_OWN_CHECKS_FINAL := SCAN_NETLIST=$(COMPACT_BUILD)/6_final.v OWN_CHECKS_LAYOUT=$(COMPACT_BUILD)/6_final.odb \
  OWN_CHECKS_ROUTED=1 RESET_RTL_LIST=$(LP_SOURCE)/rtl.f OWN_CHECKS_SYNTH=$(COMPACT_BUILD)/1_synth.v \
  FLOORPLAN_LAYOUT=$(COMPACT_BUILD)/6_final.odb
SIGNOFF_JOBS ?= 8
SIGNOFF_CLEAN ?= 1
SIGNOFF_CONFIGS ?= 1.0 eco1 low_power 900 compact
signoff release:
	$(if $(filter 1,$(SIGNOFF_CLEAN)),rm -rf $(BUILD) $(ECO_BUILD) $(LP_BUILD) $(GRADE_BUILD) $(COMPACT_BUILD))
	$(MAKE) finish views
	$(if $(filter eco1,$(SIGNOFF_CONFIGS)),$(MAKE) eco-layout eco-views)
	$(if $(filter low_power,$(SIGNOFF_CONFIGS)),$(MAKE) lp-views)
	$(if $(filter 900,$(SIGNOFF_CONFIGS)),$(MAKE) grade-views)
	$(if $(filter compact,$(SIGNOFF_CONFIGS)),$(MAKE) compact-views)
	@status=0; \
	if [ -n "$(filter 1.0,$(SIGNOFF_CONFIGS))" ]; then \
	  echo "$@: release 1.0, signoff/$(DESIGN).toml"; \
	  signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff \
	    > $(BUILD)/logs/signoff.log 2>&1 || status=1; \
	  tail -60 $(BUILD)/logs/signoff.log; \
	  for check in $(OWN_CHECKS); do $(MAKE) $$check $(OWN_CHECKS_FINAL) || status=1; done; \
	fi; \
	if [ -n "$(filter eco1,$(SIGNOFF_CONFIGS))" ]; then \
	  echo "$@: release 1.1.1, signoff/$(DESIGN)_$(ECO).toml"; \
	  $(ECO_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_BUILD)/signoff > $(ECO_BUILD)/logs/signoff.log 2>&1 || status=1; \
	  tail -60 $(ECO_BUILD)/logs/signoff.log; \
	  for check in $(OWN_CHECKS) macro-clock-report; do $(ECO_MAKE) $$check $(ECO_OWN_CHECKS_FINAL) || status=1; done; \
	fi; \
	if [ -n "$(filter low_power,$(SIGNOFF_CONFIGS))" ]; then \
	  echo "$@: release 1.2.3, signoff/$(DESIGN)_$(LP).toml"; \
	  $(LP_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(LP_BUILD)/signoff > $(LP_BUILD)/logs/signoff.log 2>&1 || status=1; \
	  tail -60 $(LP_BUILD)/logs/signoff.log; \
	  for check in $(OWN_CHECKS) macro-gate-check macro-clock-report; do $(LP_MAKE) $$check $(LP_OWN_CHECKS_FINAL) || status=1; done; \
	fi; \
	if [ -n "$(filter 900,$(SIGNOFF_CONFIGS))" ]; then \
	  echo "$@: release 1.3.2, signoff/$(DESIGN)_$(GRADE).toml"; \
	  $(GRADE_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(GRADE_BUILD)/signoff > $(GRADE_BUILD)/logs/signoff.log 2>&1 || status=1; \
	  tail -60 $(GRADE_BUILD)/logs/signoff.log; \
	  for check in $(OWN_CHECKS) macro-gate-check macro-clock-report equivalence; do \
	    $(GRADE_MAKE) $$check $(GRADE_OWN_CHECKS_FINAL) || status=1; done; \
	fi; \
	if [ -n "$(filter compact,$(SIGNOFF_CONFIGS))" ]; then \
	  echo "$@: release 1.4.2, signoff/$(DESIGN)_$(COMPACT).toml"; \
	  $(COMPACT_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(COMPACT_BUILD)/signoff > $(COMPACT_BUILD)/logs/signoff.log 2>&1 \
	    || status=1; \
	  tail -60 $(COMPACT_BUILD)/logs/signoff.log; \
	  for check in $(OWN_CHECKS) check-floorplan macro-gate-check macro-clock-report; do \
	    $(COMPACT_MAKE) $$check $(COMPACT_OWN_CHECKS_FINAL) || status=1; done; \
	fi; \
	echo "$@: $(SIGNOFF_CONFIGS): sign-off and own checks $$( [ $$status = 0 ] && echo passed || echo FAILED )"; \
	exit $$status

# A release applies sign-off's release bars, under which no item may stand open; the record is written by a
# plain sign-off run, since a release only compares its figures with it
signoff: SIGNOFF_FLAGS = $(if $(RECORD),--record)
release: SIGNOFF_FLAGS = --release

# Release 1.1.1's sources: release 1.0's with functional ECO 1's patches of eco/ and the APB reset mend, in a copy in
# the build, so that rtl/, tb/, tests/ and model/ still rebuild release 1.0. The mend is release 1.2.3's: the hold
# chain of the APB reset (eco/mend/rtl_reset.patch, lp/rtl_reset.patch with the context of one hunk taken from release
# 1.1's top, which has no scan_en on the APB block) and the slave's return to idle (lp/rtl_apb_cut.patch, as it is)
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_MEND_PATCHES := eco/mend/rtl_reset.patch lp/rtl_apb_cut.patch
ECO_TRACKED := $(shell git ls-files rtl tb tests model sim 2>/dev/null)
ECO_SIGNOFF := signoff run signoff/$(DESIGN)_$(ECO).toml -D build=$(BUILD) -D eco=$(ECO_BUILD)

$(ECO_SOURCE)/design.json: eco/source.py $(ECO_PATCHES) $(ECO_MEND_PATCHES) design.json $(ECO_TRACKED)
	@python3 eco/source.py --out $(ECO_SOURCE) $(ECO_PATCHES) $(ECO_MEND_PATCHES)
eco-source: $(ECO_SOURCE)/design.json

# Release 1.1's sources, without the mend
$(ECO_1_1_SOURCE)/design.json: eco/source.py $(ECO_PATCHES) design.json $(ECO_TRACKED)
	@python3 eco/source.py --out $(ECO_1_1_SOURCE) $(ECO_PATCHES)

# Layout of release 1.1.1 by release 1.0's stages on its copy, and its views. Functional ECO 1's stage on release 1.0's
# routed database (flow/eco_status.tcl, eco_cones.py, eco_slack.tcl, eco_picture.tcl, tools/eco_points.*), which made
# release 1.1, is no longer built; it runs at commit 18ef32f (make eco-layout)
ECO_MAKE := $(MAKE) BUILD=$(ECO_BUILD) RTL_LIST=$(ECO_SOURCE)/rtl.f RELEASE_NAME=1.1.1
eco-layout: $(ECO_SOURCE)/design.json
	$(ECO_MAKE) finish
eco-views: eco-layout
	$(ECO_MAKE) views

# The patched reference model and sign-off's bench, for CI
eco-ci: $(ECO_SOURCE)/design.json
	cd $(ECO_SOURCE)/model && python3 -m pytest -q --slow tests
	$(ECO_SIGNOFF) -j $(THREADS) --only design,bench --out $(ECO_BUILD)/signoff_ci

# Sign-off's checks of the patched sources
eco-bench: $(ECO_SOURCE)/design.json
	$(ECO_SIGNOFF) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(ECO_BUILD)/signoff_bench

# The APB reset bench: release 1.1.1 must pass it, release 1.1 must fail it
eco-unit: $(ECO_SOURCE)/design.json $(ECO_1_1_SOURCE)/design.json
	lp/unit/apb/run_reset.sh $(ECO_SOURCE) $(ECO_BUILD)/unit/apb_reset
	lp/unit/apb/run_reset.sh $(ECO_1_1_SOURCE) $(ECO_BUILD)/unit/apb_reset_release_1_1 --expect-fail

# The flow up to placement with its checks, the placed netlist's equivalence and sign-off's early run, for CI
eco-ci-flow: $(ECO_SOURCE)/design.json
	$(ECO_MAKE) ci-flow EARLY_CONFIG=signoff/$(DESIGN)_$(ECO).toml EARLY_SIGNOFF="$(ECO_SIGNOFF)" FLOORPLAN_FROZEN=1

# Release 1.2: release 1.1's function with gated register file and bank clocks, laid out afresh in a build of its own.
# Its sources are release 1.1's with the patches of lp/ applied after ECO 1's
LP_PATCHES ?= $(sort $(wildcard lp/rtl_*.patch))
LP_ALL_PATCHES := lp/rtl_lib.patch $(filter-out lp/rtl_lib.patch,$(LP_PATCHES))
LP_SIGNOFF := signoff run signoff/$(DESIGN)_$(LP).toml -D build=$(BUILD) -D eco=$(ECO_BUILD) -D lp=$(LP_BUILD)

$(LP_SOURCE)/design.json: lp/source.py eco/source.py $(ECO_PATCHES) $(LP_ALL_PATCHES) design.json $(ECO_TRACKED) $(ECO_SOURCE)/design.json
	@python3 lp/source.py --out $(LP_SOURCE) --release $(ECO_SOURCE) $(ECO_PATCHES) $(LP_ALL_PATCHES)
lp-source: $(LP_SOURCE)/design.json

# Release 1.2.2's sources, without the mend of the APB slave's cut access, for the reset bench to fail on
LP_CUT_PATCH := lp/rtl_apb_cut.patch
LP_1_2_2_SOURCE := $(LP_BUILD)/source_1_2_2
$(LP_1_2_2_SOURCE)/design.json: lp/source.py eco/source.py $(ECO_PATCHES) $(LP_ALL_PATCHES) design.json $(ECO_TRACKED) $(ECO_SOURCE)/design.json
	@python3 lp/source.py --out $(LP_1_2_2_SOURCE) --release $(ECO_SOURCE) $(ECO_PATCHES) $(filter-out $(LP_CUT_PATCH),$(LP_ALL_PATCHES))

# The patched reference model's own checks
lp-model-test: $(LP_SOURCE)/design.json
	cd $(LP_SOURCE)/model && python3 -m pytest -q --slow tests

# Sign-off's checks of the patched sources: the locked bench alone, or with coverage and mutants
lp-bench: $(LP_SOURCE)/design.json
	$(LP_SIGNOFF) -j $(THREADS) --only design,bench --out $(LP_BUILD)/signoff_bench
lp-verify: $(LP_SOURCE)/design.json
	@echo "sign-off: lock, design, bench, coverage and mutants of the shipped RTL, signoff/$(DESIGN)_$(LP).toml"
	$(LP_SIGNOFF) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(LP_BUILD)/signoff_verify

# Unit benches of the gated banks, each beside release 1.1's unit, and the APB reset bench: release 1.2.2 must pass its
# reset cuts and fail its cuts with other values on the idle bus (release 1.1 fails it in eco-unit)
lp-unit: $(LP_SOURCE)/design.json $(LP_1_2_2_SOURCE)/design.json $(ECO_1_1_SOURCE)/design.json
	lp/unit/rls/run_rls.sh $(LP_BUILD)/unit/rls
	lp/unit/carrier/run.sh $(LP_SOURCE) $(ECO_1_1_SOURCE) $(LP_BUILD)/unit/carrier
	lp/unit/macro/run.sh $(LP_SOURCE) $(LP_BUILD)/unit/macro
	lp/unit/apb/run.sh $(LP_SOURCE) $(ECO_1_1_SOURCE) $(LP_BUILD)/unit/apb
	lp/unit/apb/run_reset.sh $(LP_SOURCE) $(LP_BUILD)/unit/apb_reset
	lp/unit/apb/run_reset.sh $(LP_1_2_2_SOURCE) $(LP_BUILD)/unit/apb_reset_release_1_2_2 --cases reset
	lp/unit/apb/run_reset.sh $(LP_1_2_2_SOURCE) $(LP_BUILD)/unit/apb_reset_release_1_2_2 --cases lines --expect-fail

# Duty of each register file port and gated bank on the workload, on release 1.1's sources
lp-duty: $(ECO_1_1_SOURCE)/design.json lp/duty.py $(wildcard lp/banks/*.tsv)
	python3 lp/duty.py $(sort $(wildcard lp/banks/*.tsv)) --source $(ECO_1_1_SOURCE) --build $(LP_BUILD)/duty --threads $(THREADS) \
	  --out $(LP_BUILD)/duty.tsv

# Expected power of release 1.2, from release 1.1's sign-off power (LP_PLAN_SIGNOFF, run LP_PLAN_RUN) and the duties.
# doc/power_plan.rst was written from run release1_1, release 1.1's sign-off folder, which ECO_BUILD held until
# commit 18ef32f; ECO_BUILD now holds release 1.1.1's
LP_PLAN_SIGNOFF ?= $(ECO_BUILD)/signoff
LP_PLAN_RUN ?= release1_1
lp-power-plan: lp-duty lp/power_plan.py
	python3 lp/power_plan.py --instances $(LP_PLAN_SIGNOFF)/power/instances.tsv --report $(LP_PLAN_SIGNOFF)/report.json \
	  --duty $(LP_BUILD)/duty.tsv --synth $(LP_BUILD)/1_synth.v --liberty $(ASAP7_LIB)/fakeregfile_128x64.lib \
	  $(ASAP7_LIB)/fakeregfile_64x64.lib --run $(LP_PLAN_RUN) --out doc/power_plan.rst

# Layout of release 1.2.3 by release 1.0's stages, on the patched copy, and its views
LP_MAKE := $(MAKE) BUILD=$(LP_BUILD) RTL_LIST=$(LP_SOURCE)/rtl.f RELEASE_NAME=1.2.3
lp-layout: $(LP_SOURCE)/design.json
	$(LP_MAKE) finish
lp-views: lp-layout
	$(LP_MAKE) views

# Release 1.3: release 1.2's sources with the patches of grade/ applied after release 1.2's, clk at 1.111 ns
GRADE_PATCHES ?= $(sort $(wildcard grade/*.patch))
GRADE_SIGNOFF := signoff run signoff/$(DESIGN)_$(GRADE).toml -D build=$(BUILD) -D eco=$(ECO_BUILD) -D lp=$(LP_BUILD) \
  -D grade=$(GRADE_BUILD)

$(GRADE_SOURCE)/design.json: grade/source.py lp/source.py eco/source.py $(ECO_PATCHES) $(LP_ALL_PATCHES) $(GRADE_PATCHES) \
  design.json $(ECO_TRACKED) $(ECO_SOURCE)/design.json
	@python3 grade/source.py --out $(GRADE_SOURCE) --release $(ECO_SOURCE) $(ECO_PATCHES) $(LP_ALL_PATCHES) $(GRADE_PATCHES)
grade-source: $(GRADE_SOURCE)/design.json

# Layout of release 1.3.2 by release 1.0's stages on the grade's copy, at its own period, and its views
GRADE_MAKE := $(MAKE) BUILD=$(GRADE_BUILD) RTL_LIST=$(GRADE_SOURCE)/rtl.f FUNC_SDC=constraints/func_900.sdc RELEASE_NAME=1.3.2
grade-layout: $(GRADE_SOURCE)/design.json
	$(GRADE_MAKE) finish
grade-views: grade-layout
	$(GRADE_MAKE) views

# Layout of release 1.4.2 by release 1.0's stages on release 1.2's sources, on the compact outline, and its views.
# compact-route stops at global route, where a new outline is judged
COMPACT_MAKE := $(MAKE) BUILD=$(COMPACT_BUILD) RTL_LIST=$(LP_SOURCE)/rtl.f OUTLINE=compact RELEASE_NAME=1.4.2
COMPACT_SIGNOFF := signoff run signoff/$(DESIGN)_$(COMPACT).toml -D build=$(BUILD) -D eco=$(ECO_BUILD) -D lp=$(LP_BUILD) \
  -D compact=$(COMPACT_BUILD)
compact-route: $(LP_SOURCE)/design.json
	$(COMPACT_MAKE) $(COMPACT_BUILD)/5_1_global_route.odb
compact-layout: $(LP_SOURCE)/design.json
	$(COMPACT_MAKE) finish
compact-views: compact-layout
	$(COMPACT_MAKE) views

# A metal-only ECO trial on release 1.4's routed database with a spare buffer, written beside it into spare_eco/,
# and the check that only signal nets changed
compact-spare-eco: $(LP_SOURCE)/design.json
	$(COMPACT_MAKE) $(COMPACT_BUILD)/spare_eco/pass spare-eco-equivalence
$(BUILD)/spare_eco/pass: flow/spare_eco.tcl scripts/check_metal_only.py $(FLOW_LIBRARY) $(BUILD)/6_final.odb
	@echo "layout: flow/spare_eco.tcl"
	@mkdir -p $(BUILD)/spare_eco
	@NAIAD_BUILD=$(BUILD) NAIAD_THREADS=$(THREADS) $(LAYOUT) flow/spare_eco.tcl > $(BUILD)/logs/spare_eco.log 2>&1 \
	  || (tail -30 $(BUILD)/logs/spare_eco.log; exit 1)
	@grep -h "^spare-eco:" $(BUILD)/logs/spare_eco.log
	@python3 scripts/check_metal_only.py $(BUILD)/spare_eco/base.def $(BUILD)/spare_eco/spare_eco.def
	@touch $@

# The shipped RTL through placement on each outline, for CI: the layout checks, the equivalence of the placed netlist
# with the patched RTL, sign-off's early run with the release's own configuration, and the floorplan check
lp-ci-flow: $(LP_SOURCE)/design.json
	$(LP_MAKE) ci-flow EARLY_CONFIG=signoff/$(DESIGN)_$(LP).toml EARLY_SIGNOFF="$(LP_SIGNOFF)" FLOORPLAN_FROZEN=1
grade-ci-flow: $(GRADE_SOURCE)/design.json
	$(GRADE_MAKE) ci-flow EARLY_CONFIG=signoff/$(DESIGN)_$(GRADE).toml EARLY_SIGNOFF="$(GRADE_SIGNOFF)" FLOORPLAN_FROZEN=1
compact-ci: $(LP_SOURCE)/design.json
	$(COMPACT_MAKE) ci-flow EARLY_CONFIG=signoff/$(DESIGN)_$(COMPACT).toml EARLY_SIGNOFF="$(COMPACT_SIGNOFF)"

# The grade's placed netlist against its patched RTL, by the flow's equivalence check
grade-equivalence: grade-layout
	$(GRADE_MAKE) equivalence

# Sign-off's checks of the grade's patched sources: the bench alone, or with coverage and mutants
grade-bench: $(GRADE_SOURCE)/design.json
	$(GRADE_SIGNOFF) -j $(THREADS) --only design,bench --out $(GRADE_BUILD)/signoff_bench
grade-verify: $(GRADE_SOURCE)/design.json
	$(GRADE_SIGNOFF) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(GRADE_BUILD)/signoff_verify

# Cycle of the fade case's timed STATUS clear against the last limited update, at the grade's period. Pass
# FADE_TIMING="--delays 0,1,... --samples ..." to search for the figures again
grade-fade-timing: $(GRADE_SOURCE)/design.json
	python3 grade/fade_timing.py --source $(GRADE_SOURCE) --build $(GRADE_BUILD)/fade_timing --threads $(THREADS) $(FADE_TIMING)

# RLS update and interval of the grade's sources at 12, 16 and 20 kernels and at the built count
grade-unit: $(GRADE_SOURCE)/design.json
	THREADS=$(THREADS) grade/unit/rls/run.sh $(GRADE_SOURCE) $(GRADE_BUILD)/unit/rls

# Expected power of release 1.3, from release 1.2's sign-off power (GRADE_PLAN_SIGNOFF, run GRADE_PLAN_RUN) at the
# grade's clock, with the layout's Vt swaps and added cells as assumed counts
GRADE_PLAN_SIGNOFF ?= $(LP_BUILD)/signoff
GRADE_PLAN_RUN ?= lp1
GRADE_PLAN_LVT ?= 15000
GRADE_PLAN_SLVT ?= 3000
GRADE_PLAN_FLOPS ?= 1000
GRADE_PLAN_CELLS ?= 3000
grade-power-plan: grade/power_plan.py
	python3 grade/power_plan.py --instances $(GRADE_PLAN_SIGNOFF)/power/instances.tsv \
	  --report $(GRADE_PLAN_SIGNOFF)/report.json --limits signoff/$(DESIGN)_$(GRADE).limits.toml --liberty-dir $(ASAP7_LIB) \
	  --run $(GRADE_PLAN_RUN) --lvt $(GRADE_PLAN_LVT) --slvt $(GRADE_PLAN_SLVT) --added-flops $(GRADE_PLAN_FLOPS) \
	  --added-cells $(GRADE_PLAN_CELLS) --out doc/grade_power_plan.rst

# Expected power of release 1.4, from release 1.2's sign-off power and wire (COMPACT_PLAN_SIGNOFF, run
# COMPACT_PLAN_RUN), with the wire scaled by COMPACT_PLAN_WIRE: the dies' linear size ratio before layout, the
# measured wire length (--wire-length-um LENGTH --wire-run RUN) after
COMPACT_PLAN_SIGNOFF ?= $(LP_BUILD)/signoff
COMPACT_PLAN_RUN ?= lp2
COMPACT_PLAN_SPARES ?= 60
COMPACT_PLAN_WIRE ?= --wire-ratio 0.868
compact-power-plan: compact/power_plan.py
	python3 compact/power_plan.py --instances $(COMPACT_PLAN_SIGNOFF)/power/instances.tsv \
	  --report $(COMPACT_PLAN_SIGNOFF)/report.json --parasitics $(COMPACT_PLAN_SIGNOFF)/parasitics/TT.spef \
	  --activity $(COMPACT_PLAN_SIGNOFF)/activity/activity.tcl --record runs/signoff_$(COMPACT_PLAN_RUN).txt \
	  --limits signoff/$(DESIGN)_$(COMPACT).limits.toml --ceiling-config signoff/$(DESIGN)_$(LP).toml \
	  --liberty-dir $(ASAP7_LIB) --run $(COMPACT_PLAN_RUN) --spare-groups $(COMPACT_PLAN_SPARES) $(COMPACT_PLAN_WIRE) \
	  --out doc/compact_power_plan.rst

# Each clock gate of a stage: its clock arrival, its enable's slack against it and the tree below it
GATE_REPORT_STAGE ?= 4_1_cts
gate-report:
	@NAIAD_BUILD=$(BUILD) NAIAD_THREADS=$(THREADS) NAIAD_STAGE=$(GATE_REPORT_STAGE) $(LAYOUT) flow/gate_report.tcl \
	  > $(BUILD)/logs/gate_report_$(GATE_REPORT_STAGE).log 2>&1 || (tail -20 $(BUILD)/logs/gate_report_$(GATE_REPORT_STAGE).log; exit 1)
	@grep -h "^gate-report: [0-9]* gates" $(BUILD)/logs/gate_report_$(GATE_REPORT_STAGE).log

# Worst setup and hold by unit, the ready inputs' paths and the port registers' skew, on a stage's database at SS
PATH_REPORT_STAGE ?= 4_1_cts
path-report:
	@NAIAD_BUILD=$(BUILD) NAIAD_THREADS=$(THREADS) NAIAD_STAGE=$(PATH_REPORT_STAGE) $(LAYOUT) flow/path_report.tcl \
	  > $(BUILD)/logs/path_report_$(PATH_REPORT_STAGE).log 2>&1 || (tail -20 $(BUILD)/logs/path_report_$(PATH_REPORT_STAGE).log; exit 1)
	@grep -h "^path-report:" $(BUILD)/logs/path_report_$(PATH_REPORT_STAGE).log

# Windows of the cells of ECO_BUILD's layout that release 1.0's lacks, against the windows that DRC runs drew (DRC_RUNS)
DRC_RUNS ?= $(ECO_BUILD)/signoff/drc
eco-drc-windows:
	$(STREAM) scripts/drc_windows.py --old $(BUILD)/6_final.def --new $(ECO_BUILD)/6_final.def --lef $(VIEW_CELL_LEFS) \
	  --runs $(DRC_RUNS)

# Each register file clock pin against the mean clock arrival of the flip-flops that exchange data with it, on a
# stage's database at one corner
MACRO_CLOCK_STAGE ?= 6_final
MACRO_CLOCK_CORNER ?= SS
macro-clock-report:
	@NAIAD_BUILD=$(BUILD) NAIAD_THREADS=$(THREADS) NAIAD_STAGE=$(MACRO_CLOCK_STAGE) NAIAD_CORNER=$(MACRO_CLOCK_CORNER) \
	  $(LAYOUT) flow/macro_clock_report.tcl > $(BUILD)/logs/macro_clock_$(MACRO_CLOCK_STAGE).log 2>&1; \
	  status=$$?; grep -h "^macro-clock:" $(BUILD)/logs/macro_clock_$(MACRO_CLOCK_STAGE).log \
	  || tail -20 $(BUILD)/logs/macro_clock_$(MACRO_CLOCK_STAGE).log; exit $$status

# Each register file clock pin driven by its own buffer below its own gate, on the routed DEF
macro-gate-check:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/check_macro_gates.py --def $(VIEW_DEF) > $(CHECKS_DIR)/macro_gates.log 2>&1; \
	  status=$$?; grep -h "^macro-gate-check: \(PASS\|FAIL\|.*: the\)" $(CHECKS_DIR)/macro_gates.log; exit $$status

clean:
	rm -rf $(BUILD)
