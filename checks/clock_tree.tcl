# SETTINGS
# MODE and CORNER pick the session. CLOCK_INSERTION_LIMIT and CLOCK_SKEW_LIMIT (ns)
# replace the limits, and CLOCK_SLEW_LIMIT (ns) replaces the SDC's clock-path slew
# limit, so that a failing run can be repeated on a good database.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set failures {}
proc failed {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}
proc stop {message} {
  global check_mode check_corner
  puts "FAIL clock tree [expr {[info exists check_corner] ? "$check_mode $check_corner" : ""}]: $message"
  exit 1
}

set check_mode [setting MODE ""]
set check_corner [setting CORNER ""]
if {$check_mode ni {func shift bist}} { stop "MODE must be func, shift or bist, not '$check_mode'" }
if {$check_corner ni {slow typ fast}} { stop "CORNER must be slow, typ or fast, not '$check_corner'" }
set database [setting CHECK_DB build/lemnos_tf/final.odb]
set spef_dir [setting SPEF_DIR [file dirname $database]]
set estimate [setting ESTIMATE 0]
set insertion_limit [setting CLOCK_INSERTION_LIMIT 3.0]
set skew_limit [setting CLOCK_SKEW_LIMIT 0.6]
set slew_override [setting CLOCK_SLEW_LIMIT ""]
set checked_clocks {clk ring_clk tck}
foreach value [list $insertion_limit $skew_limit $slew_override] {
  if {$value ne "" && ![string is double -strict $value]} { stop "limit '$value' is not a number of ns" }
}
set_thread_count [setting NUM_CORES 4]

# LIBRARIES
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
array set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set libraries [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_views($check_corner).lib]
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  lappend libraries $kit_dir/sg13g2_sram/lib/${master}_$sram_views($check_corner).lib
}
foreach library $libraries {
  if {![file exists $library]} { stop "no Liberty file $library" }
  if {[catch {read_liberty $library} message]} { stop "reading $library: $message" }
}

# DATABASE AND CONSTRAINTS
if {![file exists $database]} { stop "no database $database" }
if {[catch {read_db $database} message]} { stop "reading $database: $message" }

set sdc_slew_limits {}
proc record_slew_limit {call operation} {
  global sdc_slew_limits
  lappend sdc_slew_limits [lrange $call 1 end]
}
trace add execution set_max_transition enter record_slew_limit
set ::clock_tree_built 1
set code [catch {read_sdc constraints/$check_mode.sdc} message]
trace remove execution set_max_transition enter record_slew_limit
if {$code} { stop "reading constraints/$check_mode.sdc: $message" }

foreach name $checked_clocks {
  if {[sta::find_clock $name] eq "NULL"} { stop "constraints/$check_mode.sdc defines no clock $name" }
}
set_propagated_clock [all_clocks]

# PARASITICS
set spef $spef_dir/final_$check_corner.spef
set from_spef 0
if {[file exists $spef]} {
  if {[catch {read_spef $spef} message]} { stop "reading $spef: $message" }
  set parasitics "extracted ($spef)"
  set from_spef 1
} elseif {$estimate in {0 ""}} {
  stop "no SPEF $spef (set ESTIMATE=1 to estimate parasitics while the layout is not routed)"
} else {
  # The flow's layer and wire RC stand in for extraction. Its settings set globals
  # of their own, so they are read only here.
  source flow/settings.tcl
  source flow/common.tcl
  set_wire_parasitics
  if {$estimate eq "global_routing"} {
    global_route
    estimate_parasitics -global_routing
    set parasitics "ESTIMATED from global routing, not extracted"
  } else {
    estimate_parasitics -placement
    set parasitics "ESTIMATED from placement, not extracted"
  }
}
puts "Clock tree, $check_mode at $check_corner: parasitics $parasitics"
sta::find_timing_cmd 1

# CLOCK SINKS
# Register clock pins and both clock pins of every SRAM macro. Clock gates are not
# registers to all_registers, so they stay out of the sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macro_count 0
foreach inst [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*" *] {
  incr macro_count
  foreach port {A_CLK A_BIST_CLK} {
    set pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == $port"]
    if {![llength $pin]} { stop "[get_full_name $inst] has no pin $port" }
    dict set sinks [get_full_name $pin] $pin
  }
}
if {!$macro_count} { stop "no SRAM macro found in $database" }

# The transition at the pin that clocks the register, taken from its Liberty arcs.
proc active_transition {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
    if {$found eq "" && $role eq "setup"} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $found
}

# {clock {mark side} seconds}: clock arrivals at a vertex for one transition, keyed by
# the source edge of the clock (^ or v) and by late (max) or early (min) analysis.
proc clock_arrivals {vertex transition} {
  global ideal_tags unparsed_tags
  set found {}
  foreach side {max min} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) \(clock (\w+)\)} [$path tag] -> clock mark kind]} {
        incr unparsed_tags
        continue
      }
      if {$kind ne "prop"} { incr ideal_tags }
      set time [$path arrival]
      set key [list $clock [list $mark $side]]
      if {[dict exists $found {*}$key]} {
        set time [expr {$side eq "max" ? max($time, [dict get $found {*}$key]) : min($time, [dict get $found {*}$key])}]
      }
      dict set found {*}$key $time
    }
    $paths finish
  }
  return $found
}

set ideal_tags 0
set unparsed_tags 0

# Arrivals at each clock's source port, so that latency counts from the port and
# leaves out any source latency. The delay of the port's driving cell still counts,
# as it does in timing (0.36 ns on clk at the slow corner after a first tree).
set port_arrivals {}
foreach name $checked_clocks {
  set clock [sta::find_clock $name]
  foreach source [$clock sources] {
    set vertex [lindex [$source vertices] 0]
    foreach transition {rise fall} {
      dict for {clock_name times} [clock_arrivals $vertex $transition] {
        if {$clock_name ne $name} continue
        dict for {key time} $times {
          lassign $key mark side
          if {($mark eq "^") == ($transition eq "rise")} { dict set port_arrivals $name $key $time }
        }
      }
    }
  }
  if {![dict exists $port_arrivals $name]} { stop "no arrival of $name at its source port" }
}

# LATENCY PER SINK
# Each sink gets its late and early latency per clock at its active transition.
set latencies {}
set no_edge {}
set unclocked {}
dict for {name pin} $sinks {
  set transition [active_transition $pin]
  if {$transition eq ""} {
    lappend no_edge $name
    continue
  }
  set arrivals [clock_arrivals [lindex [$pin vertices] 0] $transition]
  set reached 0
  dict for {clock times} $arrivals {
    if {$clock ni $checked_clocks} continue
    dict for {key time} $times {
      if {![dict exists $port_arrivals $clock $key]} continue
      lassign $key mark side
      set latency [expr {$time - [dict get $port_arrivals $clock $key]}]
      set old [expr {[dict exists $latencies $clock $name $side] ? [dict get $latencies $clock $name $side] : ""}]
      if {$old ne ""} { set latency [expr {$side eq "max" ? max($latency, $old) : min($latency, $old)}] }
      dict set latencies $clock $name $side $latency
      set reached 1
    }
  }
  if {!$reached} { lappend unclocked $name }
}
if {$unparsed_tags} { stop "$unparsed_tags path tags not understood; the OpenSTA tag format has changed" }
if {$ideal_tags} { failed "$check_mode $check_corner: $ideal_tags clock arrivals are ideal, not propagated" }
if {[llength $no_edge]} { stop "no clocking arc found at [llength $no_edge] sinks, first [lindex $no_edge 0]" }
foreach name $unclocked {
  if {[regexp {/A_(BIST_)?CLK$} $name]} { failed "$check_mode $check_corner: macro clock pin $name is reached by no clock" }
}
if {[llength $unclocked]} {
  puts "Sinks reached by no clock in $check_mode: [llength $unclocked], first [lindex $unclocked 0]"
}

# CLOCK NETWORK SLEW
# Every pin that carries a clock: the ports, buffers, inverters, muxes, gates and the
# sinks themselves.
set network_pins {}
foreach name $checked_clocks {
  lappend network_pins {*}[[sta::find_clock $name] sources]
}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} { lappend network_pins $pin }
}
# A SPEF that leaves out clock nets would time them with no wire at all.
# A net named like an instance is no better off: read_spef takes each of its
# <net>:<node> names for a pin of that instance and drops the node (STA-1652), so the
# net counts as annotated while no resistor joins driver and loads. Each load must
# therefore have an Elmore delay from its driver. A port's net hangs on its term.
if {$from_spef} {
  set bare {}
  set checked_nets {}
  foreach pin $network_pins {
    if {![$pin is_driver]} continue
    set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
    if {$net eq "NULL"} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads]} continue
    set annotated [sta::parasitics_annotated $pin [sta::cmd_scene]]
    foreach load $loads {
      if {!$annotated || [sta::find_elmore $pin $load rise max] <= 0.0} {
        lappend bare [get_full_name $pin]
        break
      }
    }
    dict set checked_nets [get_full_name $net] 1
  }
  if {[llength $bare]} { stop "$spef gives no wire for [llength $bare] clock nets, driven by [lrange $bare 0 4]" }
  if {![dict size $checked_nets]} { stop "no clock net with a load found to check against $spef" }
  puts "Clock nets with extracted wire to every load: [dict size $checked_nets]"
}

set clock_slews {}
set pin_slews {}
foreach pin $network_pins {
  set slew [get_property $pin slew_max]
  dict set pin_slews [get_full_name $pin] $slew
  foreach clock [get_property $pin clocks] {
    dict lappend clock_slews [get_name $clock] [list $slew [get_full_name $pin]]
  }
}

# Clock-path slew limit from the SDC: set_max_transition on the design, or on clocks
# for their clock paths.
set clock_slew_limit {}
foreach arguments $sdc_slew_limits {
  set flags [lsearch -all -inline -regexp $arguments {^-}]
  set values [lsearch -all -inline -regexp $arguments {^[^-]}]
  if {"-data_path" in $flags && "-clock_path" ni $flags} continue
  set value [lindex $values 0]
  set objects [lindex $arguments end]
  set names {}
  foreach object $objects {
    if {![catch {sta::object_type $object} type] && $type eq "Clock"} { lappend names [get_name $object] }
  }
  if {![llength $names] && [llength $objects] && ![catch {sta::object_type [lindex $objects 0]} type] && $type in {Pin Port}} continue
  if {![llength $names]} { set names $checked_clocks }
  foreach name $names {
    if {![dict exists $clock_slew_limit $name] || $value < [dict get $clock_slew_limit $name]} {
      dict set clock_slew_limit $name $value
    }
  }
}
if {$slew_override ne ""} {
  foreach name $checked_clocks { dict set clock_slew_limit $name $slew_override }
  puts "Clock slew limit from CLOCK_SLEW_LIMIT: $slew_override ns"
} elseif {[dict size $clock_slew_limit]} {
  puts "Clock slew limit from constraints/$check_mode.sdc: [join [lmap {name value} $clock_slew_limit {list $name $value}] {, }] ns"
} else {
  puts "Clock slew limit: none set in constraints/$check_mode.sdc"
}

# Liberty max_transition on the clock nets, as OpenSTA checks it. These are only
# reported here, because the electrical sign-off judges them.
set liberty_checked 0
set liberty_violations {}
set clock_nets {}
foreach pin $network_pins {
  set net [$pin net]
  if {$net ne "NULL"} { dict set clock_nets [get_full_name $net] $net }
}
foreach net [dict values $clock_nets] {
  sta::redirect_string_begin
  sta::report_slew_checks $net 1000000 0 1 [sta::scenes] max
  set listing [sta::redirect_string_end]
  set pattern {Pin (\S+) [\^v]\s+max slew\s+(\S+)\s+slew\s+(\S+)\s+-+\s+Slack\s+\S+ \((\w+)\)}
  foreach {-> pin limit slew state} [regexp -all -inline $pattern $listing] {
    incr liberty_checked
    if {$state ne "VIOLATED"} continue
    if {[dict exists $pin_slews $pin]} { set slew [dict get $pin_slews $pin] }
    lappend liberty_violations [list $pin $slew $limit]
  }
}
if {!$liberty_checked} { stop "no slew check read from report_slew_checks on the clock nets" }
puts "Liberty slew limits on clock nets: $liberty_checked pins checked, [llength $liberty_violations] over"
foreach item [lrange [lsort -real -decreasing -index 1 $liberty_violations] 0 9] {
  lassign $item pin slew limit
  puts "  $pin slew [format %.3f $slew] ns over $limit ns"
}

# RESULTS
set unit [expr {1e9}]
foreach name $checked_clocks {
  if {![dict exists $latencies $name]} {
    failed "$check_mode $check_corner: $name reaches no sink"
    continue
  }
  set late {}
  set early {}
  set macro_pins 0
  dict for {pin sides} [dict get $latencies $name] {
    if {[dict exists $sides max]} { lappend late [list [dict get $sides max] $pin] }
    if {[dict exists $sides min]} { lappend early [list [dict get $sides min] $pin] }
    if {[regexp {/A_(BIST_)?CLK$} $pin]} { incr macro_pins }
  }
  set late [lsort -real -index 0 $late]
  set early [lsort -real -index 0 $early]
  set insertion [expr {[lindex $late end 0] * $unit}]

  # Skew is the spread within one analysis, so the derates do not count as skew.
  set late_spread [expr {([lindex $late end 0] - [lindex $late 0 0]) * $unit}]
  set early_spread [expr {([lindex $early end 0] - [lindex $early 0 0]) * $unit}]
  set skew [expr {max($late_spread, $early_spread)}]
  set slews {{0.0 none}}
  if {[dict exists $clock_slews $name]} { set slews [lsort -real -decreasing -index 0 [dict get $clock_slews $name]] }
  lassign [lindex $slews 0] slew slew_pin

  puts [format "%s %s %s insertion %.3f ns skew %.3f ns worst slew %.3f ns" $check_mode $check_corner $name $insertion $skew $slew]
  puts "  [llength $late] sinks ($macro_pins macro clock pins), latest [lindex $late end 1], earliest [lindex $late 0 1], worst slew at $slew_pin"
  if {$insertion > $insertion_limit} {
    failed [format "%s %s: %s insertion %.3f ns over %.3f ns at %s" $check_mode $check_corner $name $insertion $insertion_limit [lindex $late end 1]]
  }
  if {$skew > $skew_limit} {
    failed [format "%s %s: %s skew %.3f ns over %.3f ns" $check_mode $check_corner $name $skew $skew_limit]
  }
  if {[dict exists $clock_slew_limit $name]} {
    set limit [dict get $clock_slew_limit $name]
    set over 0
    foreach item $slews {
      if {[lindex $item 0] <= $limit} break
      incr over
    }
    if {$over} {
      failed [format "%s %s: %s slew over %.3f ns at %d clock pins, worst %.3f ns at %s" $check_mode $check_corner $name $limit $over $slew $slew_pin]
    }
  }
}

if {[llength $failures]} {
  puts "FAIL clock tree $check_mode $check_corner: [llength $failures] [expr {[llength $failures] > 1 ? "limits" : "limit"}] exceeded"
  exit 1
}
puts "PASS clock tree $check_mode $check_corner: insertion within $insertion_limit ns, skew within $skew_limit ns, clock slew within limits"
