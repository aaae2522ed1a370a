# ============================================================================
# Makefile : Haugesund-DEMOD build targets
# ============================================================================

DESIGN    := haugesund_demod
BUILD     := build
RTL_FILES := rtl/demod_pkg.sv $(filter-out rtl/demod_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: all
all: place

# ============================================================================
# Content stamps
# ============================================================================

# A stage reruns when the content of its source inputs changes, not their
# dates, so a fresh checkout over a kept build folder rebuilds nothing.
STAMPS := $(BUILD)/stamps

.PHONY: FORCE
FORCE:

define stamp_rule
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ============================================================================
# Physical flow
# ============================================================================

FLOW_DIR     := $(BUILD)/flow
FLOW_RTL     := $(RTL_FILES)
FLOW_SDC     := constraints/func.sdc
FLOW_UPF     := upf/haugesund_demod.upf
FLOW_RESULTS := $(FLOW_DIR)/results
FLOW_REPORTS := $(FLOW_DIR)/reports
FLOW_LOGS    := $(FLOW_DIR)/logs
FLOW_COMMON  := flow/kit.tcl flow/common.tcl flow/domains.tcl $(FLOW_UPF)
OPENROAD     := openroad -no_init -no_splash -threads 4 -exit

FLOW_ENV = FLOW_TOP=$(DESIGN) FLOW_SDC=$(FLOW_SDC) FLOW_UPF=$(FLOW_UPF) \
           FLOW_OUT=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS)

# Each stage writes a log of its own and stops the build on a failure
define flow_run
	@mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	@echo "flow: $(1) -> $(FLOW_LOGS)/$(1).log"
	@$(FLOW_ENV) $(2) > $(FLOW_LOGS)/$(1).log 2>&1 || (tail -30 $(FLOW_LOGS)/$(1).log; exit 1)
endef

SYNTH_NETLIST   := $(FLOW_RESULTS)/1_synth.v
FLOORPLAN_DB    := $(FLOW_RESULTS)/2_floorplan.odb
SCAN_DB         := $(FLOW_RESULTS)/3_scan.odb
PDN_DB          := $(FLOW_RESULTS)/4_pdn.odb
PLACE_DB        := $(FLOW_RESULTS)/5_place.odb

.PHONY: synth floorplan scan pdn place check-floorplan flow-clean

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)

$(eval $(call stamp_rule,synth,$(FLOW_RTL) flow/synth.tcl flow/synth_settings.tcl flow/kit.tcl scripts/unit_cells.tcl $(FLOW_UPF)))
$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	$(call flow_run,synth,FLOW_RTL="$(FLOW_RTL)" yosys -c flow/synth.tcl)
	$(call flow_run,unit_cells,FLOW_NETLIST=$@ $(OPENROAD) scripts/unit_cells.tcl)
	@cat $(FLOW_REPORTS)/unit_cells.rpt

$(eval $(call stamp_rule,floorplan,flow/floorplan.tcl flow/floorplan_settings.tcl $(FLOW_COMMON) $(wildcard constraints/*.sdc)))
$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(STAMPS)/floorplan.sha
	$(call flow_run,floorplan,FLOW_NETLIST=$< $(OPENROAD) flow/floorplan.tcl)

$(eval $(call stamp_rule,scan,flow/scan.tcl flow/scan_settings.tcl $(FLOW_COMMON)))
$(SCAN_DB): $(FLOORPLAN_DB) $(STAMPS)/scan.sha
	$(call flow_run,scan,FLOW_ODB=$< $(OPENROAD) flow/scan.tcl)

$(eval $(call stamp_rule,pdn,flow/pdn.tcl flow/pdn_settings.tcl $(FLOW_COMMON)))
$(PDN_DB): $(SCAN_DB) $(STAMPS)/pdn.sha
	$(call flow_run,pdn,FLOW_ODB=$< $(OPENROAD) flow/pdn.tcl)

$(eval $(call stamp_rule,place,flow/place.tcl flow/place_settings.tcl flow/port_buffers.tcl flow/report.tcl $(FLOW_COMMON) $(wildcard constraints/*.sdc)))
$(PLACE_DB): $(PDN_DB) $(STAMPS)/place.sha
	$(call flow_run,place,FLOW_ODB=$< $(OPENROAD) flow/place.tcl)
	$(call flow_run,report_place,FLOW_ODB=$@ $(OPENROAD) flow/report.tcl)
	@cat $(FLOW_REPORTS)/timing_place.rpt $(FLOW_REPORTS)/area_place.rpt

# Timing and area of the placed checkpoint alone
.PHONY: report-place
report-place:
	$(call flow_run,report_place,FLOW_ODB=$(PLACE_DB) $(OPENROAD) flow/report.tcl)
	@cat $(FLOW_REPORTS)/timing_place.rpt $(FLOW_REPORTS)/area_place.rpt

# Worst clk_core paths of a checkpoint by start and end register, with
# logic depth, wire delay and clock skew
PATH_DB    ?= $(PLACE_DB)
PATH_COUNT ?= 3000
PATH_SLACK ?= 0.5
.PHONY: path-classes
path-classes:
	$(call flow_run,path_classes,FLOW_ODB=$(PATH_DB) FLOW_PATHS=$(FLOW_REPORTS)/paths.tsv FLOW_PATH_COUNT=$(PATH_COUNT) \
	  $(OPENROAD) scripts/path_classes.tcl)
	python3 scripts/path_classes.py $(FLOW_REPORTS)/paths.tsv $(PATH_SLACK) | tee $(FLOW_REPORTS)/path_classes.rpt

check-floorplan: $(PLACE_DB) scripts/check_floorplan.tcl
	$(call flow_run,check_floorplan,FLOW_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl)
	@grep -E '^(PASS|FAIL)|checks' $(FLOW_LOGS)/check_floorplan.log

# The supply pins of the grid, which must stand in the sign-off
# configuration as its power sources. Both releases take them from the
# shared part of the configuration.
SOURCES_CONFIG := signoff/$(DESIGN).base.toml
.PHONY: supply-pins
supply-pins: $(PDN_DB)
	$(call flow_run,supply_pins,FLOW_ODB=$< $(OPENROAD) scripts/supply_pins.tcl)
	@cat $(FLOW_REPORTS)/supply_pins.toml
	@test -s $(SOURCES_CONFIG) || { echo "FAIL no $(SOURCES_CONFIG)"; exit 1; }
	@missing=$$(grep -v -x -F -f $(SOURCES_CONFIG) $(FLOW_REPORTS)/supply_pins.toml); \
	if [ -n "$$missing" ]; then echo "FAIL supply pins not in $(SOURCES_CONFIG):"; echo "$$missing"; exit 1; fi; \
	echo "PASS supply pins match $(SOURCES_CONFIG)"

# Picture of the placed design for the README (doc/images/layout_place.png)
KIT_LEFS = $(subst $(space),$(comma),$(strip $(shell FLOW_OUT=/tmp FLOW_REPORTS=/tmp tclsh scripts/kit_lefs.tcl)))
space := $(subst ,, )
comma := ,

# Picture of the finished layout for the README. FINAL_PNG is set in
# flow/backend.mk, included below, so the rule names the gds target, which
# builds the picture with the GDS.
.PHONY: picture
picture: gds
	cp $(FINAL_PNG) doc/images/layout.png

.PHONY: picture-place
picture-place: $(PLACE_DB) scripts/write_def.tcl flow/layout_picture.py
	$(call flow_run,write_def,FLOW_ODB=$< FLOW_DEF=$(FLOW_RESULTS)/5_place.def $(OPENROAD) scripts/write_def.tcl)
	klayout -zz -r flow/layout_picture.py -rd def_file=$(FLOW_RESULTS)/5_place.def \
	  -rd lefs=$(KIT_LEFS) -rd png=doc/images/layout_place.png

flow-clean:
	rm -rf $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)

-include flow/backend.mk
include flow/views.mk

# ============================================================================
# Verification
# ============================================================================

SIGNOFF_CONFIG := signoff/$(DESIGN)-125.toml
SIGNOFF_OUT    := $(BUILD)/signoff

include tb/unit/unit.mk
include tb/stream_125.mk
-include scripts/checks.mk
include scripts/power.mk

.PHONY: model-test cases bench mutants coverage early signoff

# Reference model self-test
model-test:
	python3 model/test_model.py

# Test vectors of the top-level bench, written by the reference model
cases:
	python3 model/make_cases.py

# Top-level bench on the RTL, with the locked limits and design checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

# Constraints and taps of the placed database in every mode and corner
early: $(PLACE_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DB) --out $(SIGNOFF_OUT)/early

# The whole sign-off on the finished layout, then the project's own checks.
# A release run records its figures: make signoff SIGNOFF_FLAGS=--record
SIGNOFF_FLAGS ?=
signoff: $(FINAL_DB) $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full
	$(MAKE) check-floorplan
	$(MAKE) supply-pins
	$(MAKE) clock-report CLOCK_DB=$(FINAL_DB)
	$(MAKE) -k checks

# ============================================================================
# Continuous integration
# ============================================================================

.PHONY: ci ci-verify ci-flow ci-bench ci-bench-125 ci-mutants ci-coverage

# Cores of the 15-core CI machine
CI_FLOW_CORES     := 4
CI_MUTANT_CORES   := 11
CI_BENCH_CORES    := 2
CI_COVERAGE_CORES := 2

# The bench, mutant and coverage runs each start with a testbench compile of
# about nine minutes on one core, so they run side by side, each in its own
# output folder. Bench and coverage need few cores after that compile, and
# the mutants take the cores that the flow lane leaves.
CI_VERIFY := ci-mutants ci-coverage ci-bench ci-bench-125 model-test unit

# Every lane starts at once. With -k the other lanes run to their end after
# one has failed, and make still exits with an error.
ci:
	$(MAKE) -k -j8 ci-flow $(CI_VERIFY)

ci-verify:
	$(MAKE) -k -j7 $(CI_VERIFY)

ci-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_BENCH_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# The three cases of the 125 MHz stream, one after the other in one build folder
ci-bench-125:
	$(MAKE) bench-125
	$(MAKE) bench-125 STREAM_125_ARGS=+cases=tests/cases/clk125_early_lock
	$(MAKE) bench-125 STREAM_125_ARGS="+test=burst +cases=tests/cases/clk125_burst"
	$(MAKE) bench-125 STREAM_125_ARGS="+test=held +cases=tests/cases/clk125_held"

ci-mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_MUTANT_CORES) --only mutants --out $(SIGNOFF_OUT)/mutants

ci-coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_COVERAGE_CORES) --only coverage --out $(SIGNOFF_OUT)/coverage

# Early sign-off gets the four cores of the flow lane
ci-flow:
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) supply-pins
	signoff run $(SIGNOFF_CONFIG) -j $(CI_FLOW_CORES) --early $(PLACE_DB) --out $(SIGNOFF_OUT)/early

include scripts/doc.mk
include scripts/antenna.mk
