yosys -import
source flow/settings.tcl
file mkdir $build_dir $report_dir

source flow/synth_inputs.tcl

read_slang -D SYNTHESIS --top $design -G MULTS_PER_COLUMN=$mults_per_column \
  --ignore-assertions {*}$include_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# GENERIC SYNTHESIS
# The generic ABC pass is left out. It maps for area without timing and turns the
# carry trees of the adders into chains (run fit_products), which the mapping below
# cannot undo. Without it the fit products, the accumulator sums and the chi-square
# square had 0.8 to 1.1 ns more slack on the wire-free netlist, for 2% more area.
synth -top $design -flatten -run :fine
synth -top $design -run fine:check -noabc
opt_clean -purge

# Register names follow the RTL, so that equivalence and reports can match them.
splitnets
yosys rename -wire
opt_clean -purge

# CLOCK GATES
# Register groups with a common enable get a gate each. The gate's test enable is
# tied low here and joined to scan_en at scan insertion.
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min_flops

# MAPPING
set dont_use_args {}
foreach cell [concat $dont_use_cells sg13g2_sdf*] {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_cells {*}$dont_use_args
opt

set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -liberty $slow_cells {*}$dont_use_args -D $synth_period_ps -constr $constraint_file -script $abc_script
setundef -zero
splitnets
opt_clean -purge
hilomap -locell {*}$tie_low -hicell {*}$tie_high
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# REPORTS
check -assert -mapped
set stat_args {}
foreach lib $corner_libs(slow) {
  lappend stat_args -liberty $lib
}
tee -o $build_dir/synth_stat.txt log "All cells, macros included:"
tee -a $build_dir/synth_stat.txt stat {*}$stat_args
tee -a $build_dir/synth_stat.txt log "Standard cells:"
tee -a $build_dir/synth_stat.txt stat {*}$stat_args t:* t:RM_IHPSG13_* %d
tee -a $build_dir/synth_stat.txt log "Standard cells without buffers:"
tee -a $build_dir/synth_stat.txt stat {*}$stat_args t:* t:RM_IHPSG13_* %d t:sg13g2_buf_* %d
tee -a $build_dir/synth_stat.txt log "MULTS_PER_COLUMN = $mults_per_column"

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
