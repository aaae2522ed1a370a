# ============================================================================
# backend.mk : scan stitching, clock tree, routing and finish
# ============================================================================

# Included by the Makefile after the placement rules
BACKEND_START  ?= $(PLACE_DB)
STITCH_DIR     := $(FLOW_DIR)/6_stitch
CTS_DIR        := $(FLOW_DIR)/7_cts
ROUTE_DIR      := $(FLOW_DIR)/8_route
ECO_DIR        := $(FLOW_DIR)/8_eco
LEAVES_DIR     := $(FLOW_DIR)/8_leaves
DIODES_DIR     := $(FLOW_DIR)/8_diodes
SLEW_DIR       := $(FLOW_DIR)/8_slew
SETUP_DIR      := $(FLOW_DIR)/8_setup
FINISH_DIR     := $(FLOW_DIR)/9_finish

STITCH_DB      := $(STITCH_DIR)/6_stitch.odb
CTS_DB         := $(CTS_DIR)/7_cts.odb
ROUTE_DB       := $(ROUTE_DIR)/8_route.odb
ECO_DB         := $(ECO_DIR)/8_eco.odb
LEAVES_DB      := $(LEAVES_DIR)/8_leaves.odb
DIODES_DB      := $(DIODES_DIR)/8_diodes.odb
SLEW_DB        := $(SLEW_DIR)/8_slew.odb
SETUP_DB       := $(SETUP_DIR)/8_setup.odb
FINAL_DB       := $(FINISH_DIR)/6_final.odb
FINAL_GDS      := $(FINISH_DIR)/6_final.gds
FINAL_PNG      := $(FINISH_DIR)/layout.png

BACKEND_COMMON := flow/backend.tcl $(FLOW_COMMON)
OPENROAD_ROUTE := openroad -no_init -no_splash -threads 8 -exit
KLAYOUT        := klayout -zz

# Each stage logs into its own folder and prints its run time
define backend_run
	@mkdir -p $(1)
	@echo "flow: $(2) -> $(1)/$(2).log"
	@start=$$(date +%s); \
	$(FLOW_ENV) FLOW_OUT=$(1) FLOW_REPORTS=$(1) $(3) > $(1)/$(2).log 2>&1 || { tail -30 $(1)/$(2).log; exit 1; }; \
	echo "flow: $(2) took $$(( $$(date +%s) - start )) s" | tee -a $(1)/$(2).log
endef

.PHONY: stitch cts route eco leaves diodes slew setup finish gds backend-clean

stitch: $(STITCH_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
leaves: $(LEAVES_DB)
diodes: $(DIODES_DB)
slew: $(SLEW_DB)
setup: $(SETUP_DB)
finish: $(FINAL_DB)
gds: $(FINAL_GDS) $(FINAL_PNG)

$(eval $(call stamp_rule,stitch,flow/stitch.tcl flow/stitch_settings.tcl $(BACKEND_COMMON) $(wildcard constraints/*.sdc)))
$(STITCH_DB): $(BACKEND_START) $(STAMPS)/stitch.sha
	$(call backend_run,$(STITCH_DIR),stitch,FLOW_ODB=$< $(OPENROAD) flow/stitch.tcl)
	@cat $(STITCH_DIR)/scan_chains.rpt

# The tree and the functional repair, then setup and recovery in shift, in
# a session of its own
$(eval $(call stamp_rule,cts,flow/cts.tcl flow/cts_settings.tcl flow/clock_balance.tcl flow/clock_skew.tcl flow/mode_repair.tcl scripts/clock_report.tcl $(BACKEND_COMMON) $(wildcard constraints/*.sdc)))
$(CTS_DB): $(STITCH_DB) $(STAMPS)/cts.sha
	$(call backend_run,$(CTS_DIR),cts,FLOW_ODB=$< $(OPENROAD) flow/cts.tcl)
	$(call backend_run,$(CTS_DIR),cts_shift,FLOW_ODB=$(CTS_DIR)/7_1_func.odb FLOW_MODE_SDC=constraints/shift.sdc \
	  FLOW_CHECKPOINT=7_cts $(OPENROAD) flow/mode_repair.tcl)
	@cat $(CTS_DIR)/clock_skew.rpt $(CTS_DIR)/timing_cts.rpt $(CTS_DIR)/timing_shift.rpt

# The clock stage's check for clock cells without load must stop on a copy
# of its database whose first switched leaf lost its sinks
CTS_FAULT_DIR := $(CTS_DIR)/fault
.PHONY: cts-fault
cts-fault: scripts/cts_fault.tcl
	@test -s $(CTS_DB) || { echo "cts-fault: no database $(CTS_DB)"; exit 1; }
	@mkdir -p $(CTS_FAULT_DIR)
	@$(FLOW_ENV) FLOW_OUT=$(CTS_FAULT_DIR) FLOW_REPORTS=$(CTS_FAULT_DIR) FLOW_ODB=$(CTS_DB) \
	  $(OPENROAD) scripts/cts_fault.tcl > $(CTS_FAULT_DIR)/cts_fault.log 2>&1; status=$$?; \
	grep '^Fault' $(CTS_FAULT_DIR)/cts_fault.log; \
	if [ $$status -eq 0 ] || ! grep -q 'FLW-0121' $(CTS_FAULT_DIR)/cts_fault.log; then \
	  echo "cts-fault: FAIL, the cut leaf was not reported"; exit 1; fi; \
	echo "cts-fault: PASS, $$(grep -o 'clock cells without load: .*' $(CTS_FAULT_DIR)/cts_fault.log)"

$(eval $(call stamp_rule,route,flow/route.tcl flow/route_settings.tcl flow/decap.tcl flow/decap_settings.tcl $(BACKEND_COMMON) $(wildcard constraints/*.sdc)))
$(ROUTE_DB): $(CTS_DB) $(STAMPS)/route.sha
	$(call backend_run,$(ROUTE_DIR),route,FLOW_ODB=$< $(OPENROAD_ROUTE) flow/route.tcl)
	@cat $(ROUTE_DIR)/timing_global.rpt

# Repair on extracted parasitics, each corner with its own RC rules. Each
# round extracts the database that the round before wrote, so every
# insertion is judged on its own routes; a round that changes nothing ends
# the loop. A round repairs the shift mode first, in a session of its own
# (eco_mode.tcl), then the functional mode (eco.tcl), which also routes
# the shift session's changes. Two rounds: a third round's extraction of
# the second's result found every mode met, and its resizer stopped
# (RSZ-0074) on a net whose kept global route reached one of its two loads.
ECO_ROUNDS := 2

$(eval $(call stamp_rule,eco,flow/eco.tcl flow/eco_mode.tcl flow/eco_fixes.tcl flow/eco_settings.tcl flow/extract.tcl flow/parasitics.tcl flow/route_settings.tcl $(BACKEND_COMMON) $(wildcard constraints/*.sdc)))
$(ECO_DB): $(ROUTE_DB) $(STAMPS)/eco.sha
	@mkdir -p $(ECO_DIR)
	@start=$$(date +%s); db=$(ROUTE_DB); \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  dir=$(ECO_DIR)/round_$$round; mkdir -p $$dir; \
	  echo "flow: eco round $$round -> $$dir"; \
	  $(FLOW_ENV) FLOW_OUT=$$dir FLOW_REPORTS=$$dir FLOW_ODB=$$db $(OPENROAD) flow/extract.tcl \
	    > $$dir/extract.log 2>&1 || { tail -30 $$dir/extract.log; exit 1; }; \
	  $(FLOW_ENV) FLOW_OUT=$$dir FLOW_REPORTS=$$dir FLOW_ODB=$$db FLOW_SPEF_DIR=$$dir FLOW_MODE_SDC=constraints/shift.sdc \
	    $(OPENROAD_ROUTE) flow/eco_mode.tcl > $$dir/eco_shift.log 2>&1 || { tail -30 $$dir/eco_shift.log; exit 1; }; \
	  grep -E "^Mode|^worst slack|^tns" $$dir/eco_shift.log; \
	  $(FLOW_ENV) FLOW_OUT=$$dir FLOW_REPORTS=$$dir FLOW_ODB=$$dir/8_eco_shift.odb FLOW_SPEF_DIR=$$dir $(OPENROAD_ROUTE) flow/eco.tcl \
	    > $$dir/eco.log 2>&1 || { tail -30 $$dir/eco.log; exit 1; }; \
	  grep -E "^worst slack|^ECO:|^Clock net|^Repeaters|^Upsizing|^Slew pass|^Cells changed" $$dir/eco.log; \
	  db=$$dir/8_eco.odb; \
	  if grep -q "^ECO: 0 new" $$dir/eco.log; then break; fi; \
	  if [ $$round -eq $(ECO_ROUNDS) ]; then echo "flow: eco: changes of round $$round are not extracted again"; fi; \
	done; \
	cp $$db $(ECO_DB); cp $${db%.odb}.v $(ECO_DIR)/8_eco.v; \
	echo "flow: eco took $$(( $$(date +%s) - start )) s"

# Repeaters for register clock gates far from their leaf and for clock pins
# over the slew bound on the extracted layout
$(eval $(call stamp_rule,leaves,flow/clock_leaves.tcl flow/clock_balance.tcl flow/cts_settings.tcl flow/eco_fixes.tcl flow/extract.tcl flow/parasitics.tcl flow/eco_settings.tcl flow/route_settings.tcl $(BACKEND_COMMON) $(wildcard constraints/*.sdc)))
$(LEAVES_DB): $(ECO_DB) $(STAMPS)/leaves.sha
	@rm -rf $(LEAVES_DIR)
	$(call backend_run,$(LEAVES_DIR),extract,FLOW_ODB=$< $(OPENROAD) flow/extract.tcl)
	$(call backend_run,$(LEAVES_DIR),leaves,FLOW_ODB=$< FLOW_SPEF_DIR=$(LEAVES_DIR) $(OPENROAD_ROUTE) flow/clock_leaves.tcl)
	@grep -E "^Capacitance|^Drivers made larger|^Far clock gates|^Slow clock pins|^Clock cells without|^Nets routed|^Detailed route|^Nets without|^Worst register" $(LEAVES_DIR)/leaves.log
	@cat $(LEAVES_DIR)/clock_leaves.rpt $(LEAVES_DIR)/timing_leaves.rpt

# Antenna diodes and fast hold, closed before finish. The first session of
# flow/diodes.tcl takes diodes of always-on nets off the VDD_SW rows and
# puts diodes beside SRAM inputs at antenna risk. Each mode's hold is read
# on the extraction of its result, the second session pads the endpoints
# under the target's margin, and the padded layout is extracted and read
# again, which fails under the target.
DIODES_MODES   := func sw_off shift capture
DIODES_ANTENNA := $(DIODES_DIR)/1_antenna
DIODES_HOLD    := $(DIODES_DIR)/2_hold
DIODES_PADS    := $(DIODES_DIR)/3_pads
DIODES_CHECK   := $(DIODES_DIR)/4_check

# Extraction of a database and fast hold of each mode in a folder
define diodes_hold
	$(call backend_run,$(1),extract,FLOW_ODB=$(2) $(OPENROAD) flow/extract.tcl)
	@for mode in $(DIODES_MODES); do \
	  echo "flow: hold of $$mode -> $(1)/hold_$$mode.log"; \
	  $(FLOW_ENV) FLOW_OUT=$(1) FLOW_REPORTS=$(1) FLOW_ODB=$(2) FLOW_SPEF_DIR=$(1) FLOW_MODE_SDC=constraints/$$mode.sdc $(3) \
	    $(OPENROAD) flow/hold_paths.tcl > $(1)/hold_$$mode.log 2>&1 || { tail -30 $(1)/hold_$$mode.log; exit 1; }; \
	done
	@cat $(foreach mode,$(DIODES_MODES),$(1)/slack_$(mode).rpt)
endef

$(eval $(call stamp_rule,diodes,flow/diodes.tcl flow/diodes_settings.tcl flow/antenna_sram.tcl flow/hold_paths.tcl flow/extract.tcl flow/parasitics.tcl flow/eco_fixes.tcl flow/eco_settings.tcl flow/route_settings.tcl $(BACKEND_COMMON) $(wildcard constraints/*.sdc)))
$(DIODES_DB): $(LEAVES_DB) $(STAMPS)/diodes.sha
	@rm -rf $(DIODES_DIR)
	@mkdir -p $(DIODES_DIR) && date +%s > $(DIODES_DIR)/start.txt
	$(call backend_run,$(DIODES_ANTENNA),diodes,FLOW_ODB=$< FLOW_CHECKPOINT=8_1_antenna $(OPENROAD_ROUTE) flow/diodes.tcl)
	@grep -E "^Re-drive|^Held diodes|^Diode |^Always-on nets|^Pass |^SRAM inputs|^Nets without|^Detailed route" $(DIODES_ANTENNA)/diodes.log
	$(call diodes_hold,$(DIODES_HOLD),$(DIODES_ANTENNA)/8_1_antenna.odb)
	$(call backend_run,$(DIODES_PADS),diodes,FLOW_ODB=$(DIODES_ANTENNA)/8_1_antenna.odb FLOW_HOLD_DIR=$(DIODES_HOLD) \
	  FLOW_HOLD_MODES="$(DIODES_MODES)" FLOW_CHECKPOINT=8_diodes $(OPENROAD_ROUTE) flow/diodes.tcl)
	@grep -E "^Hold |^Pass |^SRAM inputs|^Nets without|^Detailed route" $(DIODES_PADS)/diodes.log
	@cat $(DIODES_PADS)/stage_cells.rpt
	$(call diodes_hold,$(DIODES_CHECK),$(DIODES_PADS)/8_diodes.odb,FLOW_HOLD_CHECK=1)
	cp $(DIODES_PADS)/8_diodes.odb $(DIODES_DB)
	cp $(DIODES_PADS)/8_diodes.v $(DIODES_DIR)/8_diodes.v
	@echo "flow: diodes stage took $$(( $$(date +%s) - $$(cat $(DIODES_DIR)/start.txt) )) s"

# Drivers of pins over their slew limit on the padded layout's extraction
$(eval $(call stamp_rule,slew,flow/slew.tcl flow/driver_buffer.tcl flow/extract.tcl flow/parasitics.tcl flow/eco_fixes.tcl flow/eco_settings.tcl flow/route_settings.tcl $(BACKEND_COMMON) $(wildcard constraints/*.sdc)))
$(SLEW_DB): $(DIODES_DB) $(STAMPS)/slew.sha
	@rm -rf $(SLEW_DIR)
	$(call backend_run,$(SLEW_DIR),extract,FLOW_ODB=$< $(OPENROAD) flow/extract.tcl)
	$(call backend_run,$(SLEW_DIR),slew,FLOW_ODB=$< FLOW_SPEF_DIR=$(SLEW_DIR) $(OPENROAD_ROUTE) flow/slew.tcl)
	@grep -E "^Slew pass|^Driver made larger|^Slew buffer|^Nets routed|^Detailed route|^Nets without|^Pins over" $(SLEW_DIR)/slew.log

# Setup paths under the target, each mode read with the extraction loaded
# before its SDC as sign-off reads it: drivers listed by mode, edited and
# routed in one session, and the result extracted and checked by mode
SETUP_MODES    := func sw_off shift capture

define setup_modes
	@for mode in $(SETUP_MODES); do \
	  echo "flow: setup $(2) of $$mode -> $(1)/$(2)_$$mode.log"; \
	  $(FLOW_ENV) FLOW_OUT=$(1) FLOW_REPORTS=$(1) FLOW_ODB=$(3) FLOW_SPEF_DIR=$(1) FLOW_MODE_SDC=constraints/$$mode.sdc \
	    FLOW_SETUP_STEP=$(2) $(OPENROAD) flow/setup_eco.tcl > $(1)/$(2)_$$mode.log 2>&1 || { tail -30 $(1)/$(2)_$$mode.log; exit 1; }; \
	  grep -hE "^Setup paths|^Setup stage check" $(1)/$(2)_$$mode.log; \
	done
endef

$(eval $(call stamp_rule,setup,flow/setup_eco.tcl flow/driver_buffer.tcl flow/extract.tcl flow/parasitics.tcl flow/eco_fixes.tcl flow/eco_settings.tcl flow/route_settings.tcl flow/diodes_settings.tcl $(BACKEND_COMMON) $(wildcard constraints/*.sdc)))
$(SETUP_DB): $(SLEW_DB) $(STAMPS)/setup.sha
	@rm -rf $(SETUP_DIR)
	$(call backend_run,$(SETUP_DIR)/1_list,extract,FLOW_ODB=$< $(OPENROAD) flow/extract.tcl)
	$(call setup_modes,$(SETUP_DIR)/1_list,list,$<)
	$(call backend_run,$(SETUP_DIR)/2_edit,setup,FLOW_SETUP_STEP=edit FLOW_ODB=$< FLOW_SPEF_DIR=$(SETUP_DIR)/1_list \
	  FLOW_SETUP_LIST=$(SETUP_DIR)/1_list $(OPENROAD_ROUTE) flow/setup_eco.tcl)
	@grep -E "^Setup driver|^Setup buffer|^Setup drivers|^Detailed route" $(SETUP_DIR)/2_edit/setup.log
	$(call backend_run,$(SETUP_DIR)/3_check,extract,FLOW_ODB=$(SETUP_DIR)/2_edit/8_setup.odb $(OPENROAD) flow/extract.tcl)
	$(call setup_modes,$(SETUP_DIR)/3_check,check,$(SETUP_DIR)/2_edit/8_setup.odb)
	cp $(SETUP_DIR)/2_edit/8_setup.odb $(SETUP_DB)
	cp $(SETUP_DIR)/2_edit/8_setup.v $(SETUP_DIR)/8_setup.v

$(eval $(call stamp_rule,finish,flow/finish.tcl flow/finish_settings.tcl flow/eco_settings.tcl flow/parasitics.tcl scripts/clock_report.tcl $(BACKEND_COMMON) $(wildcard constraints/*.sdc)))
$(FINAL_DB): $(SETUP_DB) $(STAMPS)/finish.sha
	$(call backend_run,$(FINISH_DIR),finish,FLOW_ODB=$< $(OPENROAD) flow/finish.tcl)
	@cat $(FINISH_DIR)/clock_skew.rpt $(FINISH_DIR)/timing_final.rpt

$(eval $(call stamp_rule,stream,flow/stream_gds.py))
$(FINAL_GDS): $(FINAL_DB) $(STAMPS)/stream.sha
	$(call backend_run,$(FINISH_DIR),stream,$(KLAYOUT) -r flow/stream_gds.py \
	  -rd def_path=$(FINISH_DIR)/6_final.def -rd gds=$@ -rd top=$(DESIGN))

$(eval $(call stamp_rule,picture,flow/layout_picture.py))
$(FINAL_PNG): $(FINAL_GDS) $(STAMPS)/picture.sha
	$(call backend_run,$(FINISH_DIR),picture,$(KLAYOUT) -r flow/layout_picture.py \
	  -rd gds=$< -rd png=$@)

# Skew and insertion delay of the tree on any checkpoint after it, on the
# extracted parasitics beside the database where they exist
CLOCK_DB  ?= $(CTS_DB)
CLOCK_DIR ?= $(FLOW_DIR)/clock_report
.PHONY: clock-report
clock-report:
	$(call backend_run,$(CLOCK_DIR),clock_report,FLOW_ODB=$(CLOCK_DB) $(OPENROAD) scripts/clock_report_db.tcl)
	@cat $(CLOCK_DIR)/clock_skew.rpt

# The early SRAM clocks' lead as the saved database gives it, measured
# from the capture registers' mean arrival, at each corner
LEADS_DB  ?= $(FINAL_DB)
LEADS_DIR ?= $(FLOW_DIR)/macro_leads
.PHONY: macro-leads
macro-leads:
	$(call backend_run,$(LEADS_DIR),macro_leads,FLOW_ODB=$(LEADS_DB) $(OPENROAD) scripts/macro_leads_db.tcl)

# Each register's clock arrival with its head gate on a finished database's
# extracted parasitics, summed by head gate at the slow and fast corners
ARRIVALS_DB  ?= $(FINAL_DB)
ARRIVALS_DIR ?= $(FLOW_DIR)/clock_arrivals
.PHONY: clock-arrivals
clock-arrivals:
	$(call backend_run,$(ARRIVALS_DIR),clock_arrivals,FLOW_ODB=$(ARRIVALS_DB) $(OPENROAD) scripts/clock_arrivals.tcl)
	python3 scripts/clock_arrivals.py $(ARRIVALS_DIR)/clock_arrivals.tsv
	python3 scripts/clock_arrivals.py --corner fast $(ARRIVALS_DIR)/clock_arrivals.tsv

backend-clean:
	rm -rf $(STITCH_DIR) $(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR) $(LEAVES_DIR) $(DIODES_DIR) $(FINISH_DIR)
