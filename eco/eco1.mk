# ============================================================================
# eco1.mk : antenna and hold ECO on the release 1.0 database
# ============================================================================

# Included by the Makefile after the flow, views and checks. The ECO starts
# from the finished release database, which make builds first when it is
# missing, and writes only below ECO1_DIR.
ECO1_DIR      := $(BUILD)/eco1
ECO1_PATHS    := $(ECO1_DIR)/0_paths
ECO1_EDIT     := $(ECO1_DIR)/1_edit
ECO1_FINISH   := $(ECO1_DIR)/2_finish
ECO1_DB       := $(ECO1_FINISH)/6_final.odb
ECO1_GDS      := $(ECO1_FINISH)/6_final.gds
ECO1_PNG      := $(ECO1_FINISH)/layout.png
ECO1_CONFIG   := signoff/$(DESIGN)-eco1.toml
ECO1_MODES    := func sw_off shift

ECO1_COMMON   := eco/eco1_settings.tcl $(BACKEND_COMMON) $(wildcard constraints/*.sdc)

.PHONY: eco1 eco1-gds eco1-paths eco1-after signoff-eco1 checks-eco1 handoff-eco1 eco1-clean

eco1: $(ECO1_DB)
eco1-gds: $(ECO1_GDS) $(ECO1_PNG)

# ============================================================================
# Hold endpoints of the release layout, one session a mode
# ============================================================================

$(eval $(call stamp_rule,eco1_paths,eco/eco1_paths.tcl $(ECO1_COMMON)))
ECO1_PATH_FILES := $(foreach mode,$(ECO1_MODES),$(ECO1_PATHS)/hold_$(mode).txt)

$(ECO1_PATHS)/hold_%.txt: $(FINAL_DB) $(STAMPS)/eco1_paths.sha
	$(call backend_run,$(ECO1_PATHS),paths_$*,FLOW_ODB=$(FINAL_DB) FLOW_SPEF=$(FINISH_DIR)/6_final \
	  FLOW_MODE_SDC=constraints/$*.sdc $(OPENROAD) eco/eco1_paths.tcl)

eco1-paths: $(ECO1_PATH_FILES)

# ============================================================================
# Edit, route, fill and stream
# ============================================================================

$(eval $(call stamp_rule,eco1_edit,eco/eco1_edit.tcl eco/antenna_pins.tcl flow/route_settings.tcl flow/finish_settings.tcl $(ECO1_COMMON)))
$(ECO1_EDIT)/1_edit.odb: $(FINAL_DB) $(ECO1_PATH_FILES) $(STAMPS)/eco1_edit.sha
	$(call backend_run,$(ECO1_EDIT),edit,FLOW_ODB=$(FINAL_DB) ECO1_PATHS=$(ECO1_PATHS) $(OPENROAD_ROUTE) eco/eco1_edit.tcl)
	@grep -E "^Fill cells|^Hold pads|^SRAM inputs|^Pass |^Nets routed|^ECO cells" $(ECO1_EDIT)/edit.log

# The release's own finish stage, on the edited database
$(eval $(call stamp_rule,eco1_finish,flow/finish.tcl flow/finish_settings.tcl flow/eco_settings.tcl flow/parasitics.tcl scripts/clock_report.tcl $(ECO1_COMMON)))
$(ECO1_DB): $(ECO1_EDIT)/1_edit.odb $(STAMPS)/eco1_finish.sha
	$(call backend_run,$(ECO1_FINISH),finish,FLOW_ODB=$< $(OPENROAD) flow/finish.tcl)
	@cat $(ECO1_FINISH)/clock_skew.rpt $(ECO1_FINISH)/timing_final.rpt

$(eval $(call stamp_rule,eco1_stream,flow/stream_gds.py))
$(ECO1_GDS): $(ECO1_DB) $(STAMPS)/eco1_stream.sha
	$(call backend_run,$(ECO1_FINISH),stream,$(KLAYOUT) -r flow/stream_gds.py \
	  -rd def_path=$(ECO1_FINISH)/6_final.def -rd gds=$@ -rd top=$(DESIGN))

$(eval $(call stamp_rule,eco1_picture,flow/layout_picture.py))
$(ECO1_PNG): $(ECO1_GDS) $(STAMPS)/eco1_picture.sha
	$(call backend_run,$(ECO1_FINISH),picture,$(KLAYOUT) -r flow/layout_picture.py \
	  -rd gds=$< -rd png=$@)

# Hold and setup of every mode on the ECO's extracted layout. The ECO's
# target is sign-off's; this reading only shows it in the flow's terms.
ECO1_AFTER := $(ECO1_DIR)/3_after
eco1-after: $(ECO1_DB)
	@for mode in $(ECO1_MODES); do \
	  $(MAKE) --no-print-directory eco1-after-mode ECO1_MODE=$$mode || exit 1; \
	done
	@cat $(foreach mode,$(ECO1_MODES),$(ECO1_AFTER)/slack_$(mode).rpt)

.PHONY: eco1-after-mode
eco1-after-mode:
	$(call backend_run,$(ECO1_AFTER),paths_$(ECO1_MODE),FLOW_ODB=$(ECO1_DB) FLOW_SPEF=$(ECO1_FINISH)/6_final \
	  FLOW_MODE_SDC=constraints/$(ECO1_MODE).sdc $(OPENROAD) eco/eco1_paths.tcl)

# ============================================================================
# Stricter antenna probe
# ============================================================================

# The kit's antenna deck counts a diffusion on a net even where only a
# higher metal joins it. The probe runs a copy that counts it only from the
# layer where it joins. The copy is written into the build folder from the
# kit's deck at each run, and is not kept in the project. One thread, about
# 55 minutes. PROBE_GDS and PROBE_DIR name another layout and folder. The
# deck saves its report relative to the GDS's folder, so both paths are
# given whole.
PROBE_GDS  ?= $(ECO1_GDS)
PROBE_DIR  ?= $(ECO1_DIR)/probe
KIT_DECKS  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-probe
antenna-probe: eco/antenna_probe.py
	@test -s $(PROBE_GDS) || { echo "probe: no GDS $(PROBE_GDS)"; exit 1; }
	@mkdir -p $(PROBE_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $(KIT_DECKS)/antenna.drc > $(PROBE_DIR)/strict_antenna.drc
	@test $$(grep -c -e 'area(d) > 0.16 ? 0 : ' -e "put('has_diode', 0)" $(PROBE_DIR)/strict_antenna.drc) -eq 2 \
	  || { echo "probe: the kit's deck no longer matches the edit"; exit 1; }
	rm -f $(PROBE_DIR)/antenna.lyrdb
	klayout -b -r $(PROBE_DIR)/strict_antenna.drc -rd input=$(abspath $(PROBE_GDS)) -rd topcell=$(DESIGN) \
	  -rd report=$(abspath $(PROBE_DIR))/antenna.lyrdb > $(PROBE_DIR)/probe.log 2>&1 || { tail -20 $(PROBE_DIR)/probe.log; exit 1; }
	python3 eco/antenna_probe.py $(PROBE_DIR)/antenna.lyrdb

# ============================================================================
# Sign-off, checks and hand-off of release 1.1
# ============================================================================

# The sign-off command and the project's checks run side by side on the
# ECO's layout. Record a release run with:
#   make signoff-eco1 SIGNOFF_FLAGS=--record
signoff-eco1: $(ECO1_DB) $(ECO1_GDS) $(ECO1_PNG)
	$(MAKE) -k -j2 signoff-eco1-command checks-eco1
	$(MAKE) clock-report CLOCK_DB=$(ECO1_DB) CLOCK_DIR=$(ECO1_DIR)/clock_report

.PHONY: signoff-eco1-command
signoff-eco1-command:
	signoff run $(ECO1_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/eco1

checks-eco1:
	$(MAKE) -k checks CHECK_NETLIST=$(ECO1_FINISH)/6_final.v CHECK_DB=$(ECO1_DB) CHECK_DIR=$(ECO1_DIR)/checks

# The views of the ECO's database, in folders of their own
handoff-eco1:
	$(MAKE) handoff FINISH_DIR=$(ECO1_FINISH) FINAL_DB=$(ECO1_DB) FINAL_GDS=$(ECO1_GDS) \
	  VIEWS_DIR=$(ECO1_DIR)/views STAMPS=$(ECO1_DIR)/stamps HANDOFF_DIR=$(BUILD)/handoff_eco1 RUN="$(RUN)"

eco1-clean:
	rm -rf $(ECO1_DIR)
