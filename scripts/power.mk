# ============================================================================
# power.mk : power of a database on workload activity
# ============================================================================

# Any checkpoint from the clock tree on, with the netlist written beside it,
# for example
#   make power-estimate POWER_DB=build/flow/7_cts/7_cts.odb
# A database without POWER_SPEF is read on placement parasitics.
POWER_DB            ?= $(FINAL_DB)
POWER_NETLIST       ?= $(basename $(POWER_DB)).v
POWER_SPEF          ?=
POWER_DIR           ?= $(BUILD)/power
POWER_SAIF          ?= $(POWER_DIR)/activity.saif
POWER_MIN_ANNOTATED ?= 95

POWER_SIM   = $(POWER_DIR)/sim
POWER_CELLS = $(POWER_SIM)/cells.v
POWER_GATES = $(POWER_SIM)/netlist.v
POWER_RUN   := +test=workload +period_ns=8.695
POWER_SCOPE := power_activity_tb/bench/dut

# ============================================================================
# Gate-level workload simulation
# ============================================================================

# Functional cell models come from the slow Liberty. The clock gates have no
# function there, and the models of tb/models/kit_cells.sv replace those
# that the Liberty would give a second time. Fill and decap cells have no
# pins and are left out of the simulated copy of the netlist.
#
# Names that start with an underscore are traced, since the netlist names
# many cells that way. The model is compiled without C++ optimization,
# because at -Os the unit that holds the bench's coroutines took over 25
# minutes and at -O0 about 2. The run-time library keeps its optimization.
POWER_LIBERTY   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
POWER_KIT_CELLS := $(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' tb/models/kit_cells.sv)

VERILATOR_POWER = verilator --binary --timing --trace-saif --trace-underscore -j 4 --timescale 1ns/1ps \
                  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
                  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
                  +define+FUNCTIONAL --top-module power_activity_tb

# The SAIF is kept with the hash of the netlist it was simulated on, so that
# power-report can refuse a SAIF of another netlist.
define power_simulate
	@rm -rf $(POWER_SIM) $(POWER_SAIF) $(POWER_SAIF).netlist && mkdir -p $(POWER_SIM) $(dir $(POWER_SAIF))
	@echo "power: workload on $(POWER_NETLIST) -> $(POWER_SIM)"
	@test -s $(POWER_NETLIST) || { echo "power: no netlist $(POWER_NETLIST)"; exit 1; }
	@test -s $(POWER_LIBERTY) || { echo "power: no Liberty $(POWER_LIBERTY)"; exit 1; }
	@yosys -q -l $(POWER_SIM)/cells.log \
	  -p "read_liberty -ignore_miss_func $(POWER_LIBERTY); delete $(POWER_KIT_CELLS); write_verilog -noattr $(POWER_CELLS)" \
	  > /dev/null 2>&1 || { tail -20 $(POWER_SIM)/cells.log; exit 1; }
	@test $$(grep -c '^module sg13g2_' $(POWER_CELLS)) -gt 70 || { echo "power: too few cell models in $(POWER_CELLS)"; exit 1; }
	@awk '!/^ sg13g2_(fill|decap)_[0-9]+ [^ ]+ \(\);$$/' $(POWER_NETLIST) > $(POWER_GATES)
	@start=$$(date +%s); \
	$(VERILATOR_POWER) -Mdir $(POWER_SIM)/obj -o power_sim scripts/power_activity.vlt $(SRAM_FILES) tb/models/kit_cells.sv $(POWER_CELLS) \
	  $(POWER_GATES) tb/haugesund_demod_tb.sv scripts/power_activity_tb.sv \
	  > $(POWER_SIM)/build.log 2>&1 || { grep -E '%Error|error:' $(POWER_SIM)/build.log | head -20; tail -5 $(POWER_SIM)/build.log; exit 1; }; \
	echo "power: build took $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	$(POWER_SIM)/obj/power_sim $(POWER_RUN) +saif=$(POWER_SAIF) > $(POWER_SIM)/run.log 2>&1 \
	  || { tail -20 $(POWER_SIM)/run.log; echo "power: workload run FAIL"; exit 1; }; \
	echo "power: workload run took $$(( $$(date +%s) - start )) s"
	@grep -E '^(FIGURE|run )' $(POWER_SIM)/run.log || true
	@if grep -q 'BENCH FAIL' $(POWER_SIM)/run.log || ! grep -q '^BENCH PASS' $(POWER_SIM)/run.log; then \
	  grep 'FAIL' $(POWER_SIM)/run.log | head -20; echo "power: workload run FAIL"; exit 1; fi
	@test -s $(POWER_SAIF) || { echo "power: no SAIF $(POWER_SAIF)"; exit 1; }
	@sha256sum < $(POWER_NETLIST) | cut -d ' ' -f 1 > $(POWER_SAIF).netlist
	@echo "power: workload PASS, activity in $(POWER_SAIF)"
endef

# ============================================================================
# Power report
# ============================================================================

define power_report
	@mkdir -p $(POWER_DIR)
	@test -s $(POWER_NETLIST) || { echo "power: no netlist $(POWER_NETLIST)"; exit 1; }
	@test -s $(POWER_SAIF) || { echo "power: no SAIF $(POWER_SAIF)"; exit 1; }
	@test "$$(cat $(POWER_SAIF).netlist 2>/dev/null)" = "$$(sha256sum < $(POWER_NETLIST) | cut -d ' ' -f 1)" \
	  || { echo "power: $(POWER_SAIF) was not simulated on $(POWER_NETLIST)"; exit 1; }
	@echo "power: $(POWER_DB) -> $(POWER_DIR)"
	@start=$$(date +%s); \
	FLOW_SDC=$(FLOW_SDC) FLOW_OUT=$(POWER_DIR) FLOW_REPORTS=$(POWER_DIR) POWER_DB=$(POWER_DB) \
	POWER_SPEF=$(POWER_SPEF) POWER_SAIF=$(POWER_SAIF) POWER_SCOPE=$(POWER_SCOPE) \
	POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) \
	  $(OPENROAD) scripts/power_estimate.tcl > $(POWER_DIR)/power.log 2>&1; status=$$?; \
	echo "power: report took $$(( $$(date +%s) - start )) s"; \
	grep -E '^\[ERROR' $(POWER_DIR)/power.log; \
	if [ $$status -ne 0 ] || ! grep -q '^Power estimate: ' $(POWER_DIR)/power.log; then \
	  tail -5 $(POWER_DIR)/power.log; echo "power: report FAIL"; exit 1; fi
	@cat $(POWER_DIR)/clock_gates.tsv
	@grep '^Power estimate: ' $(POWER_DIR)/power.log
endef

.PHONY: power-estimate power-report

power-estimate: scripts/power_estimate.tcl scripts/power_activity_tb.sv scripts/power_activity.vlt
	$(power_simulate)
	$(power_report)

# The report alone, on the SAIF of an earlier power-estimate of the same
# netlist, for example with other parasitics
power-report: scripts/power_estimate.tcl
	$(power_report)
