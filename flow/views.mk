# ============================================================================
# views.mk : hand-off views of the finished block
# ============================================================================

# Included by the Makefile after backend.mk
VIEWS_DIR     := $(FLOW_DIR)/10_views
HANDOFF_DIR   ?= $(BUILD)/handoff
RUN           ?= unnamed

VIEWS_STATES  := func sw_off
VIEWS_CORNERS := slow fast
VIEWS_MODES   := func sw_off shift capture
VIEWS_SPEF    := slow typical fast

# Inputs that carry no timing once VDD_SW is off
VIEWS_SWITCHED_INPUTS := 'smp_*'

VIEWS_LIBS     := $(foreach state,$(VIEWS_STATES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(state)_$(corner).lib))
VIEWS_SDC      := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEWS_LEF      := $(VIEWS_DIR)/$(DESIGN).lef
VIEWS_NETLISTS := $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_physical.v
VIEWS_COPIES   := $(VIEWS_DIR)/$(DESIGN).gds \
                  $(foreach corner,$(VIEWS_SPEF),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef) \
                  $(addprefix $(VIEWS_DIR)/,$(wildcard constraints/*.sdc) $(wildcard upf/*.upf))
VIEWS_FILES    := $(VIEWS_LIBS) $(VIEWS_SDC) $(VIEWS_LEF) $(VIEWS_NETLISTS) $(VIEWS_COPIES)

.PHONY: views handoff views-clean

views: $(VIEWS_FILES)
	@ls -l $(VIEWS_DIR)

# ============================================================================
# Inputs
# ============================================================================

# The views read the finished database and the finish stage's files, but
# never name them as prerequisites: their rules would start the flow. A
# content stamp of those files stands in for them and stops on a missing one.
VIEWS_INPUTS := $(FINAL_DB) $(FINAL_GDS) $(FINISH_DIR)/6_final.def \
                $(foreach corner,$(VIEWS_SPEF),$(FINISH_DIR)/6_final_$(corner).spef)

$(STAMPS)/views_inputs.sha: FORCE
	@for input in $(VIEWS_INPUTS); do \
	  if [ ! -s $$input ]; then echo "views: missing input $$input"; exit 1; fi; \
	done
	@mkdir -p $(STAMPS)
	@sha256sum $(VIEWS_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call stamp_rule,views_model,flow/views.tcl scripts/check_model.tcl $(FLOW_COMMON) $(wildcard constraints/*.sdc)))
$(eval $(call stamp_rule,views_sdc,scripts/mode_sdc.tcl $(FLOW_COMMON) $(wildcard constraints/*.sdc)))
$(eval $(call stamp_rule,views_block,scripts/block_views.tcl scripts/check_abstract.tcl $(FLOW_COMMON)))

# ============================================================================
# Timing models
# ============================================================================

# One session a power state and corner. A model that fails its check is
# removed, so that the next run writes it again.
define views_model
$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).lib: $(STAMPS)/views_model.sha $(STAMPS)/views_inputs.sha
	$$(call backend_run,$(VIEWS_DIR),model_$(1)_$(2),FLOW_ODB=$(FINAL_DB) FLOW_STATE=$(1) FLOW_CORNER=$(2) \
	  FLOW_SDC=constraints/$(1).sdc FLOW_SPEF=$(FINISH_DIR)/6_final_$(2).spef $(OPENROAD) flow/views.tcl)
	@tclsh scripts/check_model.tcl $$@ $(if $(filter sw_off,$(1)),$(VIEWS_SWITCHED_INPUTS)) || { rm -f $$@; exit 1; }
endef

$(foreach state,$(VIEWS_STATES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(state),$(corner)))))

# Each mode's constraints, written out at the slow corner
$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(STAMPS)/views_sdc.sha $(STAMPS)/views_inputs.sha
	$(call backend_run,$(VIEWS_DIR),sdc_$*,FLOW_ODB=$(FINAL_DB) FLOW_SDC=constraints/$*.sdc \
	  FLOW_SPEF=$(FINISH_DIR)/6_final_slow.spef FLOW_SDC_OUT=$@ $(OPENROAD) scripts/mode_sdc.tcl)

# ============================================================================
# Abstract and netlists
# ============================================================================

$(VIEWS_LEF) $(VIEWS_NETLISTS) &: $(STAMPS)/views_block.sha $(STAMPS)/views_inputs.sha
	$(call backend_run,$(VIEWS_DIR),block_views,FLOW_ODB=$(FINAL_DB) $(OPENROAD) scripts/block_views.tcl)
	@tclsh scripts/check_abstract.tcl $(VIEWS_LEF) $(FINISH_DIR)/6_final.def > $(VIEWS_DIR)/check_abstract.log 2>&1; \
	status=$$?; cat $(VIEWS_DIR)/check_abstract.log; \
	if [ $$status -ne 0 ]; then rm -f $(VIEWS_LEF); exit 1; fi

# ============================================================================
# Abstract check on a faulty input
# ============================================================================

# The raw abstract blocks the notch on every layer and has neither an
# OVERLAP outline nor antenna values, so the check must fail on it with
# each of these faults. ABSTRACT_DIR and ABSTRACT_DEF point it at the
# views of another run.
ABSTRACT_DIR ?= $(VIEWS_DIR)
ABSTRACT_DEF ?= $(FINISH_DIR)/6_final.def

.PHONY: check-abstract-fault
check-abstract-fault: scripts/check_abstract.tcl
	@test -s $(ABSTRACT_DIR)/abstract_raw.lef || { echo "check: no $(ABSTRACT_DIR)/abstract_raw.lef, which make views writes"; exit 1; }
	@test -s $(ABSTRACT_DEF) || { echo "check: no DEF $(ABSTRACT_DEF)"; exit 1; }
	@log=$(ABSTRACT_DIR)/check_abstract_fault.log; \
	tclsh scripts/check_abstract.tcl $(ABSTRACT_DIR)/abstract_raw.lef $(ABSTRACT_DEF) > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "check: abstract_fault FAIL, the raw abstract passed"; exit 1; fi; \
	for pattern in '^FAIL no OVERLAP rectangles' \
	               '^FAIL Metal1 obstructions cover .* outside the outline \(the notch\)' \
	               '^FAIL inputs that reach a cell but carry no ANTENNAGATEAREA' \
	               '^FAIL outputs that carry no ANTENNADIFFAREA'; do \
	  grep -m 1 -E "$$pattern" $$log || { echo "check: abstract_fault FAIL, no line matching '$$pattern'"; exit 1; }; \
	done; \
	echo "check: abstract_fault PASS, all three faults reported"

# ============================================================================
# Copies
# ============================================================================

$(VIEWS_DIR)/$(DESIGN).gds: $(STAMPS)/views_inputs.sha
	@mkdir -p $(@D)
	cp $(FINAL_GDS) $@

$(VIEWS_DIR)/$(DESIGN)_%.spef: $(STAMPS)/views_inputs.sha
	@mkdir -p $(@D)
	cp $(FINISH_DIR)/6_final_$*.spef $@

$(VIEWS_DIR)/constraints/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/upf/%: upf/%
	@mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Hand-off folder
# ============================================================================

# The folder is written afresh, so that no view of an earlier run stays
handoff: views
	@test -n "$(HANDOFF_DIR)"
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cd $(VIEWS_DIR) && cp --parents $(patsubst $(VIEWS_DIR)/%,%,$(VIEWS_FILES)) $(abspath $(HANDOFF_DIR))
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sed 's|^\./||' | sort | xargs sha256sum > SHA256SUMS
	@commit=$$(git rev-parse --short HEAD) || exit 1; \
	if [ -n "$$(git status --porcelain)" ]; then commit="$$commit, with uncommitted changes"; fi; \
	tclsh scripts/manifest.tcl $(HANDOFF_DIR) $(DESIGN) "$(RUN)" "$$commit" $(abspath $(FINAL_DB))
	@cat $(HANDOFF_DIR)/MANIFEST.txt

views-clean:
	rm -rf $(VIEWS_DIR)
