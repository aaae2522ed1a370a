# ============================================================================
# checks.mk : netlist simulations and domain check on the layout
# ============================================================================

# Netlist and database default to the finished layout. Earlier checkpoints
# are checked by naming them, for example
#   make scan-sim CHECK_NETLIST=build/flow/6_stitch/6_stitch.v
CHECK_DIR     ?= $(BUILD)/checks
CHECK_NETLIST ?= $(FINISH_DIR)/6_final.v
CHECK_DB      ?= $(FINAL_DB)
CHECK_CHAINS  ?= $(STITCH_DIR)/scan_chains.txt

KIT_VERILOG   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_CELLS     := $(KIT_VERILOG)/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_udp.v

# Zero-delay four-state simulation of the netlist on the kit's own models,
# with the scan flops replaced by the delayed models of netlist_flops.v.
# Icarus reports every edge-sensitive ifnone path of the models as
# unsupported; those lines are dropped from the build log, nothing else is.
CHECK_CELLS    = $(CHECK_DIR)/kit_cells.v
ICARUS_NETLIST = iverilog -g2012 -DFUNCTIONAL $(3) -o $(1)/sim.vvp $(2) $(CHECK_NETLIST) \
                 scripts/netlist_flops.v $(CHECK_CELLS) $(KIT_VERILOG)/sg13g2_udp.v $(SRAM_FILES)

# Kit models without the two scan flops, for the build folder only
$(CHECK_CELLS): $(KIT_CELLS)
	@mkdir -p $(dir $@)
	@awk '/^module sg13g2_sdfrbpq_[12] /{skip = 1} !skip {print} /^endmodule/{skip = 0}' $< > $@
	@test $$(grep -c '^module sg13g2_sdfrbpq' $@) -eq 0 -a $$(grep -c '^module sg13g2_' $@) -gt 80

# $(1) folder, $(2) bench, $(3) run arguments, $(4) build options. A run
# passes on a line that starts with PASS and no line that starts with FAIL.
define check_simulate
	@rm -rf $(1) && mkdir -p $(1)
	@echo "check: $(notdir $(1)) on $(CHECK_NETLIST) -> $(1)"
	@test -s $(CHECK_NETLIST) || { echo "check: no netlist $(CHECK_NETLIST)"; exit 1; }
	@start=$$(date +%s); \
	$(call ICARUS_NETLIST,$(1),$(2),$(4)) > $(1)/build.raw 2>&1; status=$$?; \
	grep -v 'sorry: ifnone with an edge-sensitive path is not supported' $(1)/build.raw > $(1)/build.log; \
	rm $(1)/build.raw; \
	if [ $$status -ne 0 ] || [ -s $(1)/build.log ]; then tail -20 $(1)/build.log; exit 1; fi; \
	vvp -n $(1)/sim.vvp $(3) > $(1)/run.log 2>&1 || { tail -20 $(1)/run.log; exit 1; }; \
	echo "check: $(notdir $(1)) took $$(( $$(date +%s) - start )) s" | tee -a $(1)/run.log; \
	grep -v -E '^(PASS|FAIL|NOTE|check:)|finish called' $(1)/run.log || true; \
	if grep -q '^FAIL' $(1)/run.log || ! grep -q '^PASS' $(1)/run.log; then \
	  grep '^FAIL' $(1)/run.log | head -20; echo "check: $(notdir $(1)) FAIL"; exit 1; fi; \
	grep '^PASS' $(1)/run.log
endef

.PHONY: checks scan-sim x-check check-domains power-cycle

checks: scan-sim x-check check-domains power-cycle

# ============================================================================
# Scan shift through every chain
# ============================================================================

scan-sim: scripts/scan_shift_tb.sv scripts/netlist_flops.v $(CHECK_CELLS)
	@test -s $(CHECK_CHAINS) || { echo "check: no chain listing $(CHECK_CHAINS)"; exit 1; }
	$(call check_simulate,$(CHECK_DIR)/scan_sim,scripts/scan_shift_tb.sv,+chains=$(CHECK_CHAINS))

# ============================================================================
# Clamps and always-on placement on the database
# ============================================================================

# $(1) database, $(2) folder. Passes on a log that ends with no failure.
define check_domains_run
	@rm -rf $(2) && mkdir -p $(2)
	@echo "check: domains on $(1) -> $(2)"
	@test -s $(1) || { echo "check: no database $(1)"; exit 1; }
	@start=$$(date +%s); \
	FLOW_UPF=$(FLOW_UPF) FLOW_ODB=$(1) FLOW_OUT=$(2) FLOW_REPORTS=$(2) \
	  $(OPENROAD) scripts/check_domains.tcl > $(2)/check_domains.log 2>&1; status=$$?; \
	echo "check: domains took $$(( $$(date +%s) - start )) s" >> $(2)/check_domains.log; \
	grep -v -E '^\[INFO (ODB|ORD)' $(2)/check_domains.log; \
	grep -q '^checks: ' $(2)/check_domains.log || tail -10 $(2)/check_domains.log; \
	if [ $$status -ne 0 ] || ! grep -q '^checks: [1-9][0-9]*, failures: 0$$' $(2)/check_domains.log; then \
	  echo "check: domains FAIL"; exit 1; fi
endef

check-domains: scripts/check_domains.tcl
	$(call check_domains_run,$(CHECK_DB),$(CHECK_DIR)/domains)

# A copy of the database with a clamp of the wrong polarity, a crossing
# without its clamp and an always-on flop on a VDD_SW row must fail on all
# three.
CHECK_DOMAINS_FAULT = $(CHECK_DIR)/domains_fault

.PHONY: check-domains-fault check-domains-fault-run
check-domains-fault: scripts/check_domains.tcl scripts/domains_fault.tcl
	@rm -rf $(CHECK_DOMAINS_FAULT) && mkdir -p $(CHECK_DOMAINS_FAULT)
	@test -s $(CHECK_DB) || { echo "check: no database $(CHECK_DB)"; exit 1; }
	@FLOW_UPF=$(FLOW_UPF) FLOW_ODB=$(CHECK_DB) FLOW_OUT=$(CHECK_DOMAINS_FAULT) FLOW_REPORTS=$(CHECK_DOMAINS_FAULT) \
	  $(OPENROAD) scripts/domains_fault.tcl > $(CHECK_DOMAINS_FAULT)/domains_fault.log 2>&1 \
	  || { tail -10 $(CHECK_DOMAINS_FAULT)/domains_fault.log; exit 1; }
	@grep '^Fault' $(CHECK_DOMAINS_FAULT)/domains_fault.log
	@$(MAKE) --no-print-directory check-domains-fault-run; status=$$?; \
	log=$(CHECK_DOMAINS_FAULT)/run/check_domains.log; \
	if [ $$status -eq 0 ]; then echo "check: domains_fault FAIL, the faulted database passed"; exit 1; fi; \
	for pattern in 'FAIL  clamp_polarity' 'u_iso_idle.u_iso is sg13g2_and2_1' \
	               'FAIL  crossings_clamped' 'drives u_host_regs' \
	               'FAIL  cells_on_rails' 'u_pwr_ctrl.pwr_en_q'; do \
	  grep -q -F "$$pattern" $$log || { echo "check: domains_fault FAIL, no line with '$$pattern'"; exit 1; }; \
	done; \
	echo "check: domains_fault PASS, all three faults reported"

check-domains-fault-run:
	$(call check_domains_run,$(CHECK_DOMAINS_FAULT)/fault.odb,$(CHECK_DOMAINS_FAULT)/run)

# ============================================================================
# Unknown outputs after reset
# ============================================================================

x-check: scripts/xcheck_tb.sv scripts/netlist_flops.v $(CHECK_CELLS)
	$(call check_simulate,$(CHECK_DIR)/x_check,scripts/xcheck_tb.sv,)

# ============================================================================
# Power cycles with the switched domain unknown while off
# ============================================================================

# The database names the switched cells and every flop by its RTL register,
# so it must be the one the netlist was written from. A two-state RTL run of
# the clean vectors writes the state that the netlist starts from, a few
# hundred cycles before frame 0 reaches the output buffer (RTL word 0 at
# stream cycle 184,003).
CHECK_NETS      = $(CHECK_DIR)/power_cycle_nets
CHECK_SNAPSHOT  = $(CHECK_DIR)/power_cycle_snapshot
SNAPSHOT_CYCLE ?= 183700
CUT_WORDS      ?= 3
FAULT_CLAMP    ?= u_aon_clamps.u_iso_fifo_wr_valid.u_iso

# The RTL model is compiled without C++ optimization, since it runs once for
# about 6 s and then builds in half the time.
VERILATOR_RTL = verilator --binary --timing -j 1 --timescale 1ns/1ps \
                -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
                -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
                +define+FUNCTIONAL -Irtl -Iscripts

.PHONY: power-cycle-state power-cycle-fault

power-cycle-state: scripts/power_cycle_nets.tcl scripts/power_cycle_snapshot_tb.sv scripts/power_cycle_stimulus.svh
	@rm -rf $(CHECK_NETS) $(CHECK_SNAPSHOT) && mkdir -p $(CHECK_NETS) $(CHECK_SNAPSHOT)
	@test -s $(CHECK_DB) || { echo "check: no database $(CHECK_DB)"; exit 1; }
	@test -s $(CHECK_NETLIST) || { echo "check: no netlist $(CHECK_NETLIST)"; exit 1; }
	@! grep -n -m 5 -E "[0-9]+'[bh][0-9a-fA-F]" $(CHECK_NETLIST) \
	  || { echo "check: $(CHECK_NETLIST) holds literal constants that no switched cell drives"; exit 1; }
	@start=$$(date +%s); \
	FLOW_UPF=$(FLOW_UPF) FLOW_ODB=$(CHECK_DB) FLOW_OUT=$(CHECK_NETS) FLOW_REPORTS=$(CHECK_NETS) \
	  $(OPENROAD) scripts/power_cycle_nets.tcl > $(CHECK_NETS)/power_cycle_nets.log 2>&1 \
	  || { tail -10 $(CHECK_NETS)/power_cycle_nets.log; exit 1; }; \
	grep '^Switched nets' $(CHECK_NETS)/power_cycle_nets.log; \
	echo "check: power_cycle_nets took $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	$(VERILATOR_RTL) -I$(CHECK_NETS) --top-module power_cycle_snapshot_tb -Mdir $(CHECK_SNAPSHOT)/obj \
	  -o snapshot_tb $(SRAM_FILES) tb/models/kit_cells.sv $(RTL_FILES) scripts/power_cycle_snapshot_tb.sv \
	  > $(CHECK_SNAPSHOT)/build.log 2>&1 || { grep -E '%Error|error:' $(CHECK_SNAPSHOT)/build.log | head -20; exit 1; }; \
	$(CHECK_SNAPSHOT)/obj/snapshot_tb +state=$(CHECK_SNAPSHOT)/state.hex +snapshot_cycle=$(SNAPSHOT_CYCLE) \
	  > $(CHECK_SNAPSHOT)/run.log 2>&1 || { tail -20 $(CHECK_SNAPSHOT)/run.log; exit 1; }; \
	grep -E '^(NOTE|FAIL|PASS)' $(CHECK_SNAPSHOT)/run.log; \
	echo "check: power_cycle_snapshot took $$(( $$(date +%s) - start )) s"; \
	if grep -q '^FAIL' $(CHECK_SNAPSHOT)/run.log || ! grep -q '^PASS' $(CHECK_SNAPSHOT)/run.log; then \
	  echo "check: power_cycle_snapshot FAIL"; exit 1; fi

POWER_CYCLE_RUN = +state=$(CHECK_SNAPSHOT)/state.hex +flop_names=$(CHECK_NETS)/power_cycle_flops.txt \
                  +cut_words=$(CUT_WORDS)

power-cycle: power-cycle-state scripts/power_cycle_tb.sv scripts/netlist_flops.v $(CHECK_CELLS)
	$(call check_simulate,$(CHECK_DIR)/power_cycle,scripts/power_cycle_tb.sv,$(POWER_CYCLE_RUN),-Iscripts -I$(CHECK_NETS))

# The same run on a copy of the netlist whose clamp FAULT_CLAMP is replaced
# by a buffer, which must fail. The run stops after its first off period.
CHECK_FAULT   = $(CHECK_DIR)/power_cycle_no_clamp
FAULT_NETLIST = $(CHECK_DIR)/power_cycle_no_clamp.v

.PHONY: power-cycle-fault-run

power-cycle-fault: power-cycle-state scripts/power_cycle_tb.sv scripts/netlist_flops.v $(CHECK_CELLS)
	@test -s $(CHECK_NETLIST) || { echo "check: no netlist $(CHECK_NETLIST)"; exit 1; }
	@awk -v name='\\$(FAULT_CLAMP) ' ' \
	  index($$0, " " name) && $$1 ~ /^sg13g2_(and|or)2_1$$/ { sub($$1, "sg13g2_buf_1"); inside = 1; hits++ } \
	  inside { gsub(/\.B\([^()]*\)[,]?/, ""); sub(/,[ \t]*\)/, ")"); if ($$0 ~ /\);[ \t]*$$/) inside = 0 } \
	  { print } \
	  END { if (hits != 1) { print "awk: clamp found " hits + 0 " times" > "/dev/stderr"; exit 1 } }' \
	  $(CHECK_NETLIST) > $(FAULT_NETLIST)
	@grep -A3 -F '$(FAULT_CLAMP) ' $(FAULT_NETLIST)
	@$(MAKE) --no-print-directory CHECK_NETLIST=$(FAULT_NETLIST) power-cycle-fault-run; status=$$?; \
	if [ $$status -eq 0 ]; then echo "check: power_cycle_fault FAIL, the netlist without $(FAULT_CLAMP) passed"; exit 1; fi; \
	grep -q '^FAIL' $(CHECK_FAULT)/run.log || { echo "check: power_cycle_fault FAIL, the run ended with no FAIL line"; exit 1; }; \
	echo "check: power_cycle_fault PASS, the netlist without $(FAULT_CLAMP) failed"

power-cycle-fault-run:
	$(call check_simulate,$(CHECK_FAULT),scripts/power_cycle_tb.sv,$(POWER_CYCLE_RUN) +stop_on_failure,-Iscripts -I$(CHECK_NETS))
