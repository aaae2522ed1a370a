// ===========================================================================
// power_activity.vlt : Verilator settings for the netlist workload run
// ===========================================================================

`verilator_config

// Toggle counts of the netlist's own nets only
coverage_off -file "*tb/haugesund_demod_tb.sv"
coverage_off -file "*tb/models/kit_cells.sv"
coverage_off -file "*scripts/power_activity_tb.sv"
coverage_off -file "*/cells.v"
coverage_off -file "*/sampler.sv"
coverage_off -file "*_bm_bist*.v"
