# DESIGN
set design lemnos_tf
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/lemnos_tf"}]
set thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set report_dir $build_dir/reports

# KIT
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set sram_lefs {}
foreach master $sram_masters {
  lappend sram_lefs $kit_dir/sg13g2_sram/lef/$master.lef
}

# Cell and SRAM views per corner (the SRAM fast view is characterized at -55 C)
set corners {slow fast}
set corner_cells(slow) slow_1p08V_125C
set corner_cells(fast) fast_1p32V_m40C
set corner_cells(typ) typ_1p20V_25C
set corner_srams(slow) slow_1p08V_125C
set corner_srams(fast) fast_1p32V_m55C
set corner_srams(typ) typ_1p20V_25C
foreach corner {slow fast typ} {
  set corner_libs($corner) [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_cells($corner).lib]
  foreach master $sram_masters {
    lappend corner_libs($corner) $kit_dir/sg13g2_sram/lib/${master}_$corner_srams($corner).lib
  }
}

# Kept out of mapping and repair: the platform's list and the antenna diode
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_sdfbbp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# SYNTHESIS
set rtl_list [expr {[info exists ::env(RTL_LIST)] ? $::env(RTL_LIST) : "rtl/files.f"}]
set mults_per_column [expr {[info exists ::env(MULTS_PER_COLUMN)] ? $::env(MULTS_PER_COLUMN) : 2}]
set synth_period_ps 8695
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_min_flops 4
set tie_low {sg13g2_tielo L_LO}
set tie_high {sg13g2_tiehi L_HI}

# ABC maps for delay, because its default script gives slower logic on this kit.
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"

# FLOORPLAN
set die_size {2306.88 1549.80} ;# um, the outline fixed at the RTL freeze
set core_margin 10.0
set pin_halo 20.0 ;# in front of the SRAM pin edge
set side_halo 10.0 ;# beside a macro that faces a gap
set lower_band_share 0.55 ;# of the height left between the macro rows
set site CoreSite
set tracks {
  Metal1 0.48 0.42
  Metal2 0.48 0.42
  Metal3 0.48 0.42
  Metal4 0.48 0.42
  Metal5 0.48 0.42
  TopMetal1 2.28 2.28
  TopMetal2 4.0 4.0
}

# MACROS
# Rows from north to south: name, orientation, least gap width, macros west to east.
# Each row has one gap, which takes the width that the macros leave. Orientation R0
# has the SRAM pins on the south edge, MX on the north.
set macro_rows {
  N  R0 120 {A0 P0 gap P1}
  M1 MX 450 {A1 A2 gap A3 A4}
  M2 R0 450 {S0 S1 gap K0}
  S  MX 120 {S2 gap K1 K2}
}
set macro_spacing 2.0 ;# between macros that cannot abut exactly, above NW.b1 (1.8 um)
# Memory roles: letter, master, instance name pattern
set macro_roles {
  A RM_IHPSG13_1P_512x32_c2_bm_bist *axial*u_ram*
  S RM_IHPSG13_1P_512x32_c2_bm_bist *stereo*u_ram*
  P RM_IHPSG13_1P_512x64_c2_bm_bist *pattern*u_ram*
  K RM_IHPSG13_1P_512x64_c2_bm_bist *constant*u_ram*
}

# PINS
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_pitch 4.0
# Port groups: edge, band or gap that they enter, port patterns
set pin_groups {
  axial  west  upper   {axial_valid axial_ready axial_data*}
  road   west  upper   {road_valid road_ready road_data*}
  stereo west  lower   {stereo_valid stereo_ready stereo_data*}
  track  east  lower   {track_valid track_ready track_last track_data*}
  core   north gap     {clk rst_n}
  ring   north gap     {ring_clk ring_rst_n ring_in_data* ring_in_frame ring_out_data* ring_out_frame}
  tap    south gap     {tck trst_n tms tdi tdo}
  scan   south gap     {scan_en test_mode scan_in* scan_out*}
}

# SCAN
set scan_chains 8

# POWER GRID
# Pitches count from one strap of a net to its next; the other net sits halfway.
set power_net VDD
set ground_net VSS
set rail_width 0.44
set macro_metal5_width 2.0
set macro_metal5_pitch 12.0
# TopMetal1 carries the current from the edge taps to the middle of the die. At 8 um
# the mean drop fell by a third on route_2's grid trials (hot_spots_route_2), but the
# builds of route_7 with 8 um straps ran into global-route overflow, and route_6 at
# 4 um shows no drop hot spot, so the straps stay at 4 um.
set topmetal1_width 4.0
set topmetal1_pitch 50.0
set topmetal2_width 4.5 ;# below 5 um, so the wide-line spacing of TopMetal2 never applies
set topmetal2_pitch 50.0
set stack_columns 2 ;# via columns from Metal1 to TopMetal1, to keep Metal2 open
# Metal5 straps over the rows: a VDD strap every ten rows and a VSS strap halfway, each
# on a rail of its own net. Below 1.4 um wide, a strap takes single-cut vias (minimum-cut rule).
set metal5_width 1.2
set metal5_pitch_rows 10
set metal5_cut_pitch 12.5 ;# stacks from each strap down to its rail
# Supply taps on TopMetal2 in the die margin: net, edge, and the fraction of the die width
# whose nearest TopMetal1 strap of the net takes the tap centre
set supply_taps {
  VDD north 0.1  VSS north 0.3  VDD north 0.5  VSS north 0.7  VDD north 0.9
  VSS south 0.1  VDD south 0.3  VSS south 0.5  VDD south 0.7  VSS south 0.9
}
set supply_tap_length 100.0

# PLACEMENT
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set place_density 0.60
set crossing_max_density 20 ;# percent, partial blockage over the central crossing
set setup_margin 0.0
set repair_timing_after_place 1
set port_input_buffer sg13g2_buf_2 ;# at each input port, driving the logic or its repair buffers
set port_output_buffer sg13g2_buf_4 ;# at each output port, against the port load and budget

# Wire parasitics per um (resistance in kohm, capacitance in pF), as correlated for
# the kit's OpenROAD platform. Metal1 carries almost no capacitance there on purpose.
set layer_rc {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
set via_rc {Via1 2.0E-3 Via2 2.0E-3 Via3 2.0E-3 Via4 2.0E-3 TopVia1 0.4E-3 TopVia2 0.22E-3}
set wire_rc_signal {2.07259E-03 1.73072E-04}
set wire_rc_clock {2.48603E-03 1.44812E-04}

# CLOCK TREE
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8 ;# the kit's fanout limit of 8 holds on clock nets too
set clock_cluster_diameter 60
set clock_buffer_distance 100 ;# um, stock trees of ring_clk and tck
set clock_route_layers Metal4-Metal5 ;# the signal layers of least resistance
set clock_balance_window 0.3 ;# ns, kept below the skew target for the spread that routing adds
set balance_gate sg13g2_slgcp_1
set balance_diode sg13g2_antennanp
set balance_delay_names {^(delaybuf|balancebuf)}
set balance_delay_cell sg13g2_buf_4
set balance_step 0.1 ;# ns, the delay of one balance buffer at the slow corner
set hold_margin 0.1
set repair_iterations 3000 ;# setup repair at the clock tree showed no progress in 15 minutes on a gating check

# Designed tree of clk: trunk, gates at the zone taps, leaf levels
set clock_tree_clock clk
set clock_zone_columns 4 ;# per band
set clock_row_merge 20 ;# um, macro rows closer than this form one row
set clock_band_min_height 100 ;# um, a narrower strip between macro rows is no band
set clock_trunk_clearance 20 ;# um from the root buffer to the core edge
set clock_trunk_buffer sg13g2_buf_16
set clock_gate_buffer sg13g2_buf_16
set clock_leaf_buffer sg13g2_buf_8
set clock_standin_buffer sg13g2_buf_1
set clock_gate_leaf_levels 2 ;# below the gates behind the trunk alone
set clock_register_leaf_levels 1 ;# below the gates behind another gate
set clock_cluster_reach {80 250} ;# um, largest spread of the loads of a leaf buffer, per level from the sinks up
set clock_part_reach 400 ;# um, largest spread of the clusters under one gate or clone
set clock_trunk_width {Metal4 0.4 Metal5 0.4}
set clock_trunk_spacing {Metal4 0.84 Metal5 0.84}

# Clock wire parasitics per corner (kohm and pF per um), Metal4 and Metal5 wire as
# extracted on the routed clock nets of route_2. Vias are left out.
set clock_wire_rc {
  slow 4.90E-04 1.56E-04
  typ  4.40E-04 1.56E-04
  fast 3.90E-04 1.56E-04
}

# ROUTING
set antenna_diode sg13g2_antennanp
set antenna_iterations 3
set antenna_margin 10
set filler_cells {sg13g2_fill_2 sg13g2_fill_1}
set route_repair_iterations 300 ;# setup repair on global-route parasitics managed no reported step in 7 minutes

# ECO
set clock_leaf_reach 150 ;# um from a leaf buffer to the centre of its registers
set clock_detour_ratio 3.0 ;# routed length over the half perimeter of the pins of a clock net
set clock_detour_excess 200 ;# um; with both, one clock net of route_10 of 4,132 qualifies
set eco_setup_iterations 300 ;# on route_1: WNS -1.13 to -1.23 ns, TNS -294 to -273 ns
# A second round repairs on the first round's extraction and routes the whole design
# again, which takes about two hours on this block (route_10, route_12).
set eco_rounds 1

# The ECO's full route. In route_10 it was down to 6 shorts after about a dozen
# iterations, and its stubborn-tile iterations then took over an hour to reach 4.
# Routing the nets named in the markers once more made it worse in both trials
# (route_11: 64 to 84, route_12: 8 to 14), so the route ends at this iteration.
set eco_route_end_iteration 20

# Corner scaling of the nominal extraction, as sign-off applies it (capacitance only)
set extraction_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# Repair margins, from route_2's ECO result: the placement estimate that repair_design
# judges a net by, against sign-off's slow extraction of the routed net.
#   wire capacitance, 2,110 nets estimated at 50 to 300 fF: ratio median 1.12, 90th
#   percentile 2.01, so the estimate must stay under 1/2.01 of the limit (50%)
#   slew, 5,547 nets estimated at 0.3 to 2.5 ns: median 1.03, 90th percentile 1.23 (20%)
set eco_slew_margin 20 ;# percent
set eco_cap_margin 50

# Routing the whole design again moved the capacitance of unchanged nets over 100 fF by
# up to 20% (95th percentile of 844 nets, 1.17 to 1.26 by size), so drivers are sized
# against the extraction raised by that much. The ECO now routes only changed nets, and
# the margin stays for the nets that the router rips up beside them.
set eco_route_spread 1.2

# Macro inputs. The SRAM input pins allow 0.595 ns of slew at slow, 0.476 ns at typical
# and 0.38 ns at fast, and the faster corners' slews were 0.78 and 0.63 times the slow
# one on route_8's self-test enable of S0. A pin over the slow limit less the slew
# margin gets a buffer of its own beside the macro.
set eco_macro_input_slew 0.476 ;# ns at slow
set eco_macro_input_buffer sg13g2_buf_4

# Clock gate enables. The setup requirement of sg13g2_slgcp_1 at the slow corner is
# 0.17 ns with a sharp enable, 0.27 ns at 0.3 ns of slew and 0.45 ns at 1 ns (for
# 0.1 ns of clock slew, the worse edge). The limit keeps it within 0.1 ns of the sharp value.
set gate_enable_slew 0.3

# VIEW CORNERS
# Factors on the extracted resistance, ground capacitance and coupling capacitance of
# each hand-off SPEF. The kit's maximum and minimum OpenRCX rules against its nominal
# ones give 1.17 and 0.83 on the resistance of Metal2 to Metal5, and on route_2's
# layout 1.14 and 0.86 on ground and 1.11 and 0.90 on coupling capacitance.
set view_rc_factors(slow) {1.17 1.14 1.11}
set view_rc_factors(typ) {1.0 1.0 1.0}
set view_rc_factors(fast) {0.83 0.86 0.90}

# VIEWS
# Extraction rules of the kit at nominal RC. The slow and fast views scale them by the
# spread that the sign-off corners take between maximum and minimum RC.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corner_rc_factor(slow) 1.11
set corner_rc_factor(typ) 1.0
set corner_rc_factor(fast) 0.89
