# ============================================================================
# synth.tcl : Yosys synthesis to a flat netlist
# ============================================================================

yosys -import
source flow/kit.tcl
source flow/synth_settings.tcl

set out_dir     $::env(FLOW_OUT)
set reports_dir $::env(FLOW_REPORTS)
file mkdir $out_dir $reports_dir

# Liberty views as black boxes
read_liberty -lib -overwrite $kit_slow_lib
foreach macro $kit_macros {
  read_liberty -lib -overwrite [kit_macro_lib $macro slow]
}

# RTL
# Assertions are for simulation only
set slang_args [list --top $synth_top --keep-hierarchy --ignore-assertions]
dict for {name value} $synth_params {
  lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$::env(FLOW_RTL)
hierarchy -check -top $synth_top
setattr -unset init

# Coarse synthesis, hierarchy kept for the unit report
synth -top $synth_top -run :fine
opt -purge
synth -top $synth_top -run fine:check -noabc
chformal -remove

# Register names follow the RTL's
splitnets
yosys rename -wire t:*DFF*

# Clock gates for enable registers
set gated_modules [list *]
foreach pattern $synth_gate_skip {
  lappend gated_modules $pattern %d
}
clockgate -pos {*}$synth_clock_gate -tie_lo SCE -min_net_size $synth_gate_min_registers {*}$gated_modules
tee -q -o $reports_dir/synth_clock_gates.txt select -count t:$synth_clock_gate_cell

# Mapping
set dont_use_args {}
foreach cell $kit_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $kit_slow_lib {*}$dont_use_args
opt
setundef -zero

set abc_script [open $out_dir/abc.script w]
puts $abc_script [join [lmap line [split [string trim $synth_abc_script] \n] {string trim $line}] \n]
close $abc_script
set abc_constr [open $out_dir/abc.constr w]
puts $abc_constr "set_driving_cell $synth_abc_driver"
puts $abc_constr "set_load $synth_abc_load_ff"
close $abc_constr
abc -liberty $kit_slow_lib {*}$dont_use_args -D $synth_abc_period_ps \
  -script $out_dir/abc.script -constr $out_dir/abc.constr

opt_clean -purge
tee -q -o $reports_dir/synth_hier_stat.txt stat -liberty $kit_slow_lib

# Mapped cells get public names, so that the flat netlist keeps each
# cell's unit in its name
yosys rename -enumerate -pattern cell_% t:*
flatten
opt_clean -purge
splitnets

# The inferred gates come with SCE tied low. Every gate's test enable
# follows scan_en, so that each chain shifts through a closed gate.
tee -q -o $out_dir/clock_gates.txt select -list t:$synth_clock_gate_cell
set gate_file [open $out_dir/clock_gates.txt]
set gate_names [split [string trim [read $gate_file]] \n]
close $gate_file
foreach gate $gate_names {
  connect -port [lindex [split $gate /] 1] SCE \scan_en
}
hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
insbuf -buf {*}$kit_min_buf
opt_clean -purge

tee -o $reports_dir/synth_check.txt check
tee -q -o $reports_dir/synth_stat.txt stat -liberty $kit_slow_lib
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
