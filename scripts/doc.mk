# ============================================================================
# doc.mk : document tables generated from the layout
# ============================================================================

DOC_DIR       ?= $(BUILD)/doc
PIN_TABLE_DB  ?= $(FINAL_DB)
PIN_TABLE     := doc/pin_table.rst

# Name of the run that made the database, for the table's header
PIN_TABLE_RUN ?=

.PHONY: pin-table

# Pin and supply tap positions for the integration notes. Other layouts
# are read by naming them, for example
#   make pin-table PIN_TABLE_DB=build/flow/8_eco/8_eco.odb PIN_TABLE_RUN="run 24"
pin-table: scripts/pin_table.tcl
	@mkdir -p $(DOC_DIR)
	@test -s "$(PIN_TABLE_DB)" || { echo "doc: no database $(PIN_TABLE_DB)"; exit 1; }
	@echo "doc: pin table from $(PIN_TABLE_DB) -> $(PIN_TABLE)"
	@FLOW_ODB=$(PIN_TABLE_DB) PIN_TABLE=$(PIN_TABLE) PIN_TABLE_RUN="$(PIN_TABLE_RUN)" $(OPENROAD) scripts/pin_table.tcl \
	  > $(DOC_DIR)/pin_table.log 2>&1 || { tail -20 $(DOC_DIR)/pin_table.log; exit 1; }
	@grep '^Pin table' $(DOC_DIR)/pin_table.log
