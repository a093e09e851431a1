# SCAN PORTS
# Chains 0 to 5 shift on clk, chain 6 on ring_clk and chain 7 on tck, and each chain's
# scan_in and scan_out are timed on that clock.
foreach {chain reference} [list 0 $core 1 $core 2 $core 3 $core 4 $core 5 $core 6 $ring 7 $tap] {
  set_input_delay {*}$reference -max 16.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$reference -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$reference -max 16.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$reference -min 0.0 [get_ports "scan_out\[$chain\]"]
}
