# ============================================================================
# stream_125.mk : top-level bench on the 125 MHz sample stream
# ============================================================================

STREAM_125_BUILD := $(BUILD)/stream_125
STREAM_125_BIN   := $(STREAM_125_BUILD)/stream_125_tb
STREAM_125_LOG   := $(STREAM_125_BUILD)/run.log
STREAM_125_ARGS  ?=

.PHONY: bench-125

$(STREAM_125_BIN): $(RTL_FILES) tb/models/kit_cells.sv tb/stream_125_tb.sv
	@mkdir -p $(STREAM_125_BUILD)
	@$(VERILATOR_SIM) --top-module stream_125_tb -Mdir $(STREAM_125_BUILD) -o stream_125_tb \
	  $(SRAM_FILES) tb/models/kit_cells.sv $(RTL_FILES) tb/stream_125_tb.sv \
	  > $(STREAM_125_BUILD)/build.log 2>&1 || { tail -20 $(STREAM_125_BUILD)/build.log; exit 1; }

# Passes on a last line of BENCH PASS with no failure or assertion before it.
# STREAM_125_ARGS adds run options, for example +cases=DIR or +test=burst.
bench-125: $(STREAM_125_BIN)
	@start=$$(date +%s); \
	$(STREAM_125_BIN) +period_ns=8.0 $(STREAM_125_ARGS) > $(STREAM_125_LOG) 2>&1; status=$$?; \
	echo "bench-125: run took $$(( $$(date +%s) - start )) s"; \
	grep -E '^(FIGURE|stream_125|BENCH FAIL)' $(STREAM_125_LOG); \
	last=$$(grep -v '^- ' $(STREAM_125_LOG) | tail -1); \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || \
	   grep -q -E 'BENCH FAIL|%Error|Assertion failed' $(STREAM_125_LOG); then \
	  tail -20 $(STREAM_125_LOG); echo "bench-125: BENCH FAIL"; exit 1; fi; \
	echo "bench-125: BENCH PASS"
