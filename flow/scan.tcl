source flow/settings.tcl
source flow/common.tcl
open_stage pins

# SCAN FLOPS
# Only the flops are swapped here, ahead of the power grid (scan_replace fails on this
# kit once the grid exists). The chains are left open for stitching after placement.
set block [ord::get_db_block]
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$master getName] ne $clock_gate_cell} { incr flops }
}
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$master getName] eq $clock_gate_cell} continue
  if {[$master findMTerm SCD] ne "NULL"} {
    incr scan_flops
  } else {
    lappend plain_flops [$inst getName]
  }
}
puts "Scan flops: $scan_flops of $flops flops"
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] flops have no scan version, first: [lrange $plain_flops 0 9]"
}

save_stage scan
