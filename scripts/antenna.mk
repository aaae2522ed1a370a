# ============================================================================
# antenna.mk : stricter antenna probe of a layout
# ============================================================================

# The kit's antenna deck counts a diffusion on a net even where only a
# higher metal joins it. The probe runs a copy that counts it only from the
# layer where it joins. The copy is written into the build folder from the
# kit's deck at each run, and is not kept in the project. One thread, about
# 55 minutes. PROBE_GDS and PROBE_DIR name another layout and folder. The
# deck saves its report relative to the GDS's folder, so both paths are
# given whole.
PROBE_GDS  ?= $(FINAL_GDS)
PROBE_DIR  ?= $(BUILD)/antenna_probe
KIT_DECKS  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-probe
antenna-probe: scripts/antenna_probe.py
	@test -s $(PROBE_GDS) || { echo "probe: no GDS $(PROBE_GDS)"; exit 1; }
	@mkdir -p $(PROBE_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $(KIT_DECKS)/antenna.drc > $(PROBE_DIR)/strict_antenna.drc
	@test $$(grep -c -e 'area(d) > 0.16 ? 0 : ' -e "put('has_diode', 0)" $(PROBE_DIR)/strict_antenna.drc) -eq 2 \
	  || { echo "probe: the kit's deck no longer matches the edit"; exit 1; }
	rm -f $(PROBE_DIR)/antenna.lyrdb
	klayout -b -r $(PROBE_DIR)/strict_antenna.drc -rd input=$(abspath $(PROBE_GDS)) -rd topcell=$(DESIGN) \
	  -rd report=$(abspath $(PROBE_DIR))/antenna.lyrdb > $(PROBE_DIR)/probe.log 2>&1 || { tail -20 $(PROBE_DIR)/probe.log; exit 1; }
	python3 scripts/antenna_probe.py $(PROBE_DIR)/antenna.lyrdb
