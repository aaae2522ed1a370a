# ============================================================================
# power.mk : power of a database on workload activity
# ============================================================================

# Any checkpoint from the clock tree on, with its netlist beside it, for
# example
#   make power-estimate POWER_DB=build/flow/7_cts/7_cts.odb
# Without POWER_SPEF the database is read on placement parasitics.
POWER_DB            ?= $(CTS_DB)
POWER_NETLIST       ?= $(basename $(POWER_DB)).v
POWER_SPEF          ?=
POWER_DIR           ?= $(BUILD)/power
POWER_MIN_ANNOTATED ?= 95
POWER_JOBS          ?= 4

POWER_SIM     = $(POWER_DIR)/sim
POWER_OBJ     = $(POWER_SIM)/obj
POWER_CELLS   = $(POWER_SIM)/cells.v
POWER_GATES   = $(POWER_SIM)/netlist.v
POWER_SAMPLER = $(POWER_SIM)/sampler.sv
POWER_NAMES   = $(POWER_SIM)/nets.txt
POWER_TOGGLES = $(POWER_SIM)/toggles.dat
POWER_DUTY    = $(POWER_SIM)/duty.txt
POWER_STEPS   = $(POWER_DIR)/steps.tsv
# The full-load run of sign-off's power check. The estimate counts the whole
# run, where sign-off reads its window from 630 to 3,206 us.
POWER_RUN    := +test=workload +cases=tests/cases/full_load +period_ns=8.0

# ============================================================================
# Gate-level workload run
# ============================================================================

# Functional cell models come from the slow Liberty. Clock gates have no
# function there, and the models of tb/models/kit_cells.sv replace those
# that the Liberty would give a second time. Fill and decap cells have no
# pins and are left out of the simulated copy of the netlist.
POWER_LIBERTY   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
POWER_KIT_CELLS := $(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' tb/models/kit_cells.sv)

# Toggles are counted by Verilator's toggle coverage on the netlist module
# alone (scripts/power_activity.vlt), with no trace. Names that start with
# an underscore are counted, since the netlist names most nets that way.
# Duty comes from a sampler module written from the netlist's own net list
# (scripts/power_duty.awk). A probe bound to every cell output, sampled each
# cycle, took half of a 22-minute run; the sampler adds one line a net.
VERILATOR_POWER = verilator --cc --exe --main --timing --coverage-toggle --coverage-underscore \
                  --output-split-cfuncs 1000 --output-groups 0 --verilate-jobs $(POWER_JOBS) --timescale 1ns/1ps \
                  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
                  +define+FUNCTIONAL --top-module power_activity_tb

# The bench's sequence compiles to one coroutine of about 180,000 lines,
# which g++ takes over 15 minutes to build at -O2 and half a minute at -O0.
# Every file that defines a coroutine is therefore built at -O0, and without
# the precompiled header, which g++ refuses across optimization levels. The
# netlist itself is built at -O2. Verilator's grouping of files into larger
# ones is off, since it would put the bench into a group built at -O2.
POWER_MAKE = $(MAKE) --no-print-directory -j $(POWER_JOBS) -C $(POWER_OBJ) -f Vpower_activity_tb.mk -f bench.mk \
             OPT_FAST=-O2 OPT_SLOW=-O0

# Each step's wall time goes to steps.tsv
define power_step
	@start=$$(date +%s); \
	$(2); status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	printf '%s\t%s\t%s\n' "$(1)" $$seconds $$status >> $(POWER_STEPS); \
	echo "power: $(1) took $$seconds s"; \
	exit $$status
endef

define power_simulate
	@rm -rf $(POWER_SIM) $(POWER_STEPS) && mkdir -p $(POWER_SIM)
	@printf 'step\tseconds\tstatus\n' > $(POWER_STEPS)
	@echo "power: workload on $(POWER_NETLIST) -> $(POWER_SIM)"
	@test -s $(POWER_NETLIST) || { echo "power: no netlist $(POWER_NETLIST)"; exit 1; }
	@test -s $(POWER_LIBERTY) || { echo "power: no Liberty $(POWER_LIBERTY)"; exit 1; }

	@yosys -q -l $(POWER_SIM)/cells.log \
	  -p "read_liberty -ignore_miss_func $(POWER_LIBERTY); delete $(POWER_KIT_CELLS); write_verilog -noattr $(POWER_CELLS)" \
	  > /dev/null 2>&1 || { tail -20 $(POWER_SIM)/cells.log; exit 1; }
	@test $$(grep -c '^module sg13g2_' $(POWER_CELLS)) -gt 70 || { echo "power: too few cell models in $(POWER_CELLS)"; exit 1; }
	@awk '!/^ sg13g2_(fill|decap)_[0-9]+ [^ ]+ \(\);$$/' $(POWER_NETLIST) > $(POWER_GATES)
	@awk -v names_file=$(POWER_NAMES) -f scripts/power_duty.awk $(POWER_GATES) > $(POWER_SAMPLER)
	@echo "power: $$(wc -l < $(POWER_NAMES)) nets sampled for duty"

	$(call power_step,verilate,$(VERILATOR_POWER) -Mdir $(POWER_OBJ) -o power_sim scripts/power_activity.vlt \
	  $(SRAM_FILES) tb/models/kit_cells.sv $(POWER_CELLS) $(POWER_GATES) tb/haugesund_demod_tb.sv \
	  scripts/power_activity_tb.sv $(POWER_SAMPLER) > $(POWER_SIM)/verilate.log 2>&1 \
	  || { grep -E '%Error' $(POWER_SIM)/verilate.log | head -20; false; })
	@for file in $$(grep -l '^VlCoroutine' $(POWER_OBJ)/Vpower_activity_tb___024root__*.cpp); do \
	  object=$$(basename $$file .cpp).o; \
	  printf '%s: override OPT_FAST = -O0\n%s: override VK_PCH_I_FAST =\n' $$object $$object; \
	done > $(POWER_OBJ)/bench.mk
	@test -s $(POWER_OBJ)/bench.mk || { echo "power: no coroutine file found in $(POWER_OBJ)"; exit 1; }
	$(call power_step,compile,$(POWER_MAKE) power_sim > $(POWER_SIM)/compile.log 2>&1 \
	  || { grep -E 'error' $(POWER_SIM)/compile.log | head -20; false; })

	$(call power_step,workload,$(POWER_OBJ)/power_sim $(POWER_RUN) +duty=$(POWER_DUTY) \
	  +verilator+coverage+file+$(POWER_TOGGLES) > $(POWER_SIM)/run.log 2>&1 \
	  || { tail -20 $(POWER_SIM)/run.log; false; })
	@grep -E '^(FIGURE|run )' $(POWER_SIM)/run.log || true
	@if grep -q 'BENCH FAIL' $(POWER_SIM)/run.log || ! grep -q '^BENCH PASS' $(POWER_SIM)/run.log; then \
	  grep 'FAIL' $(POWER_SIM)/run.log | head -20; echo "power: workload run FAIL"; exit 1; fi
	@test -s $(POWER_TOGGLES) || { echo "power: no toggle counts $(POWER_TOGGLES)"; exit 1; }
	@grep -q '^samples [1-9]' $(POWER_DUTY) || { echo "power: no duty samples in $(POWER_DUTY)"; exit 1; }
	@sha256sum < $(POWER_NETLIST) | cut -d ' ' -f 1 > $(POWER_SIM)/netlist.sha256
	@echo "power: workload PASS, counts in $(POWER_TOGGLES) and $(POWER_DUTY)"
endef

# ============================================================================
# Power report
# ============================================================================

# The counts are kept with the hash of the netlist they were simulated on,
# so that a report of another netlist is refused.
define power_report
	@mkdir -p $(POWER_DIR)
	@test -f $(POWER_STEPS) || printf 'step\tseconds\tstatus\n' > $(POWER_STEPS)
	@test -s $(POWER_NETLIST) || { echo "power: no netlist $(POWER_NETLIST)"; exit 1; }
	@test "$$(cat $(POWER_SIM)/netlist.sha256 2>/dev/null)" = "$$(sha256sum < $(POWER_NETLIST) | cut -d ' ' -f 1)" \
	  || { echo "power: the counts in $(POWER_SIM) were not simulated on $(POWER_NETLIST)"; exit 1; }
	@echo "power: $(POWER_DB) -> $(POWER_DIR)"
	$(call power_step,report,FLOW_SDC=$(FLOW_SDC) FLOW_OUT=$(POWER_DIR) FLOW_REPORTS=$(POWER_DIR) \
	  POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_TOGGLES=$(POWER_TOGGLES) POWER_DUTY=$(POWER_DUTY) \
	  POWER_NAMES=$(POWER_NAMES) POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) \
	  $(OPENROAD) scripts/power_estimate.tcl > $(POWER_DIR)/power.log 2>&1; status=$$?; \
	  grep -E '^\[ERROR' $(POWER_DIR)/power.log; \
	  [ $$status -eq 0 ] && grep -q '^Power estimate: ' $(POWER_DIR)/power.log \
	  || { tail -5 $(POWER_DIR)/power.log; echo "power: report FAIL"; false; })
	@column -t -s "$$(printf '\t')" $(POWER_DIR)/groups.tsv
	@column -t -s "$$(printf '\t')" $(POWER_DIR)/units.tsv
	@cat $(POWER_DIR)/clock_gates_summary.txt
	@grep '^Power estimate: ' $(POWER_DIR)/power.log
endef

.PHONY: power-estimate power-report

power-estimate: scripts/power_estimate.tcl scripts/power_activity_tb.sv scripts/power_activity.vlt scripts/power_duty.awk
	$(power_simulate)
	$(power_report)

# The report alone, on the counts of an earlier power-estimate of the same
# netlist, for example with other parasitics
power-report: scripts/power_estimate.tcl
	$(power_report)

# ============================================================================
# Failure on cut counts
# ============================================================================

# The counts of an earlier power-estimate, with the toggle file cut to its
# first 40 % as a crashed run would leave it, must stop the report on its
# annotated share (FLW-0114).
POWER_FAULT = $(POWER_DIR)/fault

.PHONY: power-estimate-fault
power-estimate-fault: scripts/power_estimate.tcl
	@test -s $(POWER_TOGGLES) || { echo "power: no counts in $(POWER_SIM), run power-estimate first"; exit 1; }
	@rm -rf $(POWER_FAULT) && mkdir -p $(POWER_FAULT)/sim
	@cp $(POWER_SIM)/netlist.sha256 $(POWER_NAMES) $(POWER_DUTY) $(POWER_FAULT)/sim/
	@lines=$$(wc -l < $(POWER_TOGGLES)); head -n $$(( lines * 2 / 5 )) $(POWER_TOGGLES) > $(POWER_FAULT)/sim/toggles.dat
	@if $(MAKE) --no-print-directory power-report POWER_DB=$(POWER_DB) POWER_DIR=$(POWER_FAULT) \
	  > $(POWER_FAULT)/make.log 2>&1; then \
	  echo "FAIL power-report passed on a toggle file cut to 40 %"; exit 1; fi
	@grep -h 'FLW-0114' $(POWER_FAULT)/power.log | head -1 \
	  || { tail -5 $(POWER_FAULT)/make.log; echo "FAIL power-report stopped, but not on the annotated share"; exit 1; }
	@echo "PASS power-report refused a toggle file cut to 40 %"
