source flow/settings.tcl
source flow/common.tcl
source flow/eco_common.tcl

# Repairs on the routed ECO database that route only the nets they change, so that
# the extraction they judge by stays close to the one after their route. The ECO's full
# route moved route_14's clock tree from its planned 1.967 to 2.410 ns to 1.83 to
# 2.75 ns, left one hold miss of 0.8 ps at fast and a recovery miss of 0.156 ns in
# shift, and left slew and capacitance pins that its repairs had judged met. The clock
# session balances clk again and buffers macro inputs, the shift session repairs
# recovery and hold in shift, and the func session repairs slew, capacitance and hold
# as the ECO does, routes the changed nets, mends on their extraction what is still over
# a limit, and saves eco_fix.
set mode $::env(MODE)
set constraint_mode [open_repair_session eco_fix eco]
read_repair_timing eco_fix $constraint_mode
report_figures "fix before"

start_edits

if {$mode eq "clock"} {
  # BALANCE
  # The ECO's balance, now on the extraction of the routed tree. Delay added to early
  # branches alone (route_16) kept the latest registers where the ECO's route had left
  # them, and the clock check read 3.156 ns of insertion, so late branches lose delay
  # buffers as in the ECO. ring_clk is within its skew limit and is left as routed.
  balance_routed_clocks clk
  # MACRO INPUTS
  # Every session routes the nets on macro pins again, so the later sessions judge
  # them on their placement estimate, which read the long nets to P0's address and
  # K0's data pins under the buffer threshold while sign-off read 0.83 ns against
  # 0.38 ns at fast (route_16). They are judged here, on the routed wires.
  buffer_macro_inputs
} elseif {$mode eq "shift"} {
  # SHIFT REPAIR
  # In shift the resets reach every register through the test-mode bypass under a
  # one-period bound, which the recovery checks time as setup.
  shift_repairs
} else {
  # The ECO has sized for setup on the extraction before its full route. Sizing once
  # more here moved the resized cells and routed their nets again, and the gather's
  # paths came out 0.4 ns slower (route_16), so this session leaves setup alone.
  func_repairs 0
  # CLOCK TRUNK
  # The incremental route tore the wide-rule trunk net clock_root_net apart in route_15
  # and did not join it again (clock_band1_net in route_12), while its own count ended
  # on no violation. The trunk nets are therefore routed afresh here, without the wide
  # rule, as every other net that a repair changes. The driver is joined to its net
  # once more, so that the incremental global route takes the net up as well.
  set trunk {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    lappend trunk [$net getName]
    $net setNonDefaultRule NULL
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts "Trunk nets routed afresh without the wide rule: [llength $trunk] ([join $trunk {, }])"
}
finish_edits

if {$mode ne "func"} {
  save_stage eco_fix_$mode
  exit
}

route_and_fill changed eco_fix
# The macro input buffers that a repair adds share their names with their nets.
rename_nets_apart
read_routed_parasitics eco_fix_after
report_figures "fix after"

# MEND ON THE EXTRACTION
# The repairs above judge each net that they change by its placement estimate, and
# the route of such a net can come out longer than that. Every pin still over a slew or
# capacitance limit of the kit on the extraction of the routed design, in any corner of
# the session, is mended: the net's driver steps up in its drive family, or, where it
# cannot, a buffer at the midpoint between the driver and the pins over the limit takes
# those pins over. The legalizer takes a buffer whose midpoint lies on a macro to the
# nearest free site, which can be next to the driver or the loads. The changed nets are
# routed again and extracted, up to eco_mend_rounds times. Pins left over are listed;
# sign-off judges them.
set eco_mend_rounds 3
set eco_mend_buffer sg13g2_buf_8

# Pins over a limit in any corner. The slow view of this session holds the clock gate
# enables to gate_enable_slew; those pins count only over the kit's own limit.
proc electrical_misses {} {
  global corners gate_enable_slew kit_gate_enable_slew
  set misses [dict create]
  foreach corner $corners {
    foreach check {-max_slew -max_capacitance} {
      sta::redirect_string_begin
      report_check_types $check -violators -scenes $corner
      foreach line [split [sta::redirect_string_end] \n] {
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \(VIOLATED\)} $line -> name limit value]} continue
        if {$check eq "-max_slew" && abs($limit - $gate_enable_slew) < 1e-4 && $value <= $kit_gate_enable_slew} continue
        dict set misses $name "$corner [string range $check 5 end] $value over $limit"
      }
    }
  }
  return $misses
}

# The kit's slew limit on the clock gate's enable, from the kit's slow view.
proc read_kit_gate_enable_slew {} {
  global clock_gate_cell kit_gate_enable_slew kit_dir corner_cells
  set file [open $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_cells(slow).lib]
  set text [read $file]
  close $file
  set pin [string first "pin (GATE)" $text [string first "cell ($clock_gate_cell)" $text]]
  if {$pin < 0 || ![regexp {max_transition\s*:\s*([0-9.]+)} [string range $text $pin [expr {$pin + 4000}]] -> limit]} {
    fail "the kit's slow view has no max_transition on $clock_gate_cell/GATE"
  }
  set kit_gate_enable_slew $limit
}

proc mend_electrical {misses} {
  global eco_mend_buffer
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set by_net [dict create]
  foreach name [dict keys $misses] {
    set pin [sta::find_pin $name]
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} continue
    dict lappend by_net [get_full_name $net] $pin
  }
  set sized 0
  set buffered 0
  set left {}
  foreach net_name [dict keys $by_net] {
    set pins [dict get $by_net $net_name]
    set driver [sizable_driver [lindex $pins 0]]
    if {$driver ne "" && [step_up_drive $driver]} {
      incr sized
      continue
    }
    set net [get_nets $net_name]
    set db_net [sta::sta_to_db_net $net]
    set source ""
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} { set source $pin } else { lappend loads $pin }
    }
    set over {}
    foreach pin $pins {
      if {[get_property $pin direction] ne "output"} { lappend over $pin }
    }
    if {![llength $over]} { set over $loads }
    # A port, a clock net or a net held by dont_touch keeps its own repair.
    if {$source eq "" || [$db_net isDoNotTouch] || [$db_net getSigType] eq "CLOCK"} {
      lappend left $net_name
      continue
    }
    set points [list [pin_location $source $dbu]]
    set x 0.0
    set y 0.0
    foreach pin $over {
      lassign [pin_location $pin $dbu] px py
      set x [expr {$x + $px / [llength $over]}]
      set y [expr {$y + $py / [llength $over]}]
    }
    lassign [lindex $points 0] sx sy
    set location [list [expr {($sx + $x) / 2.0}] [expr {($sy + $y) / 2.0}]]
    insert_buffer -buffer_cell $eco_mend_buffer -load_pins $over -location $location \
      -buffer_name mend -net_name mend
    incr buffered
  }
  puts "Mended on the extraction: $sized drivers sized up, $buffered nets buffered halfway, left as they are: [llength $left] ([join $left {, }])"
  return [expr {$sized + $buffered}]
}

proc pin_location {pin dbu} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

read_kit_gate_enable_slew
for {set round 1} {1} {incr round} {
  set misses [electrical_misses]
  puts "Pins over a slew or capacitance limit on the extraction: [dict size $misses]"
  dict for {name what} $misses { puts "  $name: $what" }
  if {![dict size $misses] || $round > $eco_mend_rounds} break
  start_edits
  set mended [mend_electrical $misses]
  finish_edits
  if {!$mended} break
  route_and_fill changed eco_fix_mend$round
  rename_nets_apart
  read_routed_parasitics eco_fix_mend$round
  report_figures "fix mend $round"
}

save_stage eco_fix
report_design_area
check_joined_loads
