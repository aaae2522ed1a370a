// ===========================================================================
// power_activity.vlt : Verilator settings for the traced netlist bench
// ===========================================================================

`verilator_config

// With the trace on, Verilator 5.046 stops on the gate netlist with an
// internal error in V3Localize ("AstVarRef not under function" at the
// bench's reader_loop call) once an input port buffer is present. Public
// bench variables are kept out of the substitution that leads to it.
public_flat_rw -module "haugesund_demod_tb" -var "*"
