Runs
====

Each row is one flow run on the full-size design at ``MULTS_PER_COLUMN`` = 2,
with the commit whose RTL and scripts it used. Slack is at the slow corner
(1.08 V, 125 C) with 5% derates and 0.25 ns setup uncertainty, from the flow's
own reports: ideal clocks and placement parasitics up to detailed placement,
propagated clocks after the tree, global-route parasitics after global
routing. Hold is not judged before the clock tree. Sign-off figures, with
extracted parasitics, are in the record of each run that reached them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS func / bist / shift (ns)
     - TNS func (ns)
     - hold
     - global-route overflow
     - DRC
     - standard-cell area (mm2)
   * - `placement_1 <placement_1.rst>`_
     - 4fb4bef
     - detailed placement, global route check
     - -0.657 / -0.657 / -0.774
     - -20.5
     - not run
     - 0
     - not run
     - 1.35 at synthesis (0.89 without buffers)
   * - `placement_2 <placement_2.rst>`_
     - 05a41c6
     - detailed placement, global route check
     - -0.657 / -0.657 / -135.3
     - -25.2
     - not run
     - 0
     - not run
     - 1.11 placed (2.49 with the macros, 71%)
   * - `clock_tree_1 <clock_tree_1.rst>`_
     - 05a41c6 to 5e125aa
     - clock tree trials
     - not judged
     -
     -
     -
     -
     -
   * - `route_1 <route_1.rst>`_
     - 8bc5cef
     - routed, GDS, full sign-off run
     - -2.07 / -2.07 / -0.22 (sign-off, extracted)
     - -193.4 (sign-off)
     - -0.136 fast (func); -1.262 slow (shift)
     - 0
     - 0 router markers, 77 kit DRC markers
     - 2.69 with the macros (77%)
   * - `placement_3 <placement_3.rst>`_
     - 790e2fc
     - detailed placement, global route check
     - -0.189 / -0.189 / -130.0
     - -4.6
     - not run
     - 0
     - not run
     - 1.11 placed (2.50 with the macros, 71%)
   * - `clock_tree_2 <clock_tree_2.rst>`_
     - 8bc5cef databases, trials
     - clock tree trials
     - not judged
     -
     -
     -
     -
     -
   * - `route_2 <route_2.rst>`_
     - b361ce0
     - routed, ECO, GDS, full sign-off run
     - -2.61 / -2.61 / -0.35 (sign-off, extracted)
     - -65.1 (sign-off)
     - -0.26 slow, -0.006 fast (func); -0.23 fast (shift)
     - 0
     - 0 in the ECO's own route; 19,329 Min_Area and 1 NS_Metal in the sign-off router check, 2 kit DRC markers (M2.a)
     - 2.73 with the macros (78%)
   * - `rtl_stereo_search <rtl_stereo_search.rst>`_
     - RTL after db3fd56
     - bench, coverage, mutants, synthesis
     - not placed
     -
     -
     -
     -
     - 0.910 at synthesis without buffers
   * - `rtl_select_copies <rtl_select_copies.rst>`_
     - d0ac9c2
     - bench, coverage, mutants
     - not placed
     -
     -
     -
     -
     -
   * - `routing_markers <routing_markers.rst>`_
     - route_2 databases, d50b7d1
     - sign-off router check on copies
     - not judged
     -
     -
     -
     - 19,329 Min_Area markers traced to the ECO's extraction; 0 on the routed database before it
     -
   * - `route_3 <route_3.rst>`_
     - 9bd6c03
     - global route
     - -0.882 / -0.882 / -140.6 placed; -3.07 func at global route
     - -25.9 placed; -604 global route
     - -1.42 slow (func, global route)
     - 0 at placement
     - not run
     - 2.72 with the macros (78%)
   * - `clock_tree_3 <clock_tree_3.rst>`_
     - route_2 and route_3 databases, a4d1109
     - clock tree trials
     - not judged
     -
     -
     -
     -
     -
   * - `route_4 <route_4.rst>`_
     - a4d1109 (route_3's placement)
     - global route
     - -3.18 func at global route (-1.37 on placement parasitics)
     - -433 (-99 on placement parasitics)
     - -0.04 slow (func, global route)
     - not reported
     - not run
     - 2.69 with the macros (77%)
   * - `eco_gap <eco_gap.rst>`_
     - route_2 databases, 9e9dea3
     - ECO trial, routed and extracted
     - -1.17 extracted (own STA; route_2 -2.82 in the same session)
     - -120.3
     - -0.252 slow, -0.058 fast
     -
     - 0 in the trial's route
     -
   * - `hot_spots_route_2 <hot_spots_route_2.rst>`_
     - route_2 database, e50c89e
     - IR analysis, grid trials
     - not judged
     -
     -
     -
     -
     -
   * - `rtl_window_edges <rtl_window_edges.rst>`_
     - 25a1f96 (flow of 9bd6c03)
     - detailed placement in a build of its own
     - -0.195 / -0.195 / -117.6 placed
     - -5.9
     - not run
     - 0
     - not run
     - 2.54 with the macros (73%)
   * - `route_5 <route_5.rst>`_
     - 1c3ce29
     - global route
     - -0.201 / -0.201 / -117.6 placed; -1.68 func at global route (-1.30 on placement parasitics)
     - -5.8 placed; -187 global route
     - -0.15 slow (func, global route)
     - not reported
     - not run
     - 2.69 with the macros (77%)
   * - `fit_products <fit_products.rst>`_
     - 2b1c14c flow, route_4 and route_5 databases, a trial build
     - clock tree stage of a trial synthesis
     - trial: fit products -0.93 worst (-0.52 without), 10 failing (56)
     - -4.76 on the products (-10.59 without)
     -
     -
     -
     - 62,891 cells at synthesis (not adopted)
   * - `gating_checks <gating_checks.rst>`_
     - 1c3ce29 with an RTL trial, route_4 database
     - global route of a trial build
     - trial: -1.15 func on placement parasitics (route_5 -1.30)
     - -71.2 on placement parasitics (route_5 -38.7)
     -
     -
     -
     - 57,728 cells at synthesis (not adopted)
   * - `route_6 <route_6.rst>`_
     - 31f2778, final stage of eedafef
     - sign-off
     - -1.49 / -1.49 / -0.34 sign-off, extracted (-1.68 func at global route)
     - -53.6 sign-off
     - -0.003 fast, one scan data pin (sign-off)
     - 0
     - 0 (kit deck), LVS clean
     - 2.69 with the macros (77%)
   * - `route_7 <route_7.rst>`_
     - c2a7fd0, 2635712, 6ef2cd7
     - global route, stopped by GRT-0267, then twice by GRT-0116
     - -1.94 func after the global route's setup repair (route_6 -2.14)
     - -659.5 at that point
     - not reached
     - 8 cells, then 3 cells one track over
     - not run
     - not reached
   * - `clock_check_guard <clock_check_guard.rst>`_
     - route_6 database, 6c68bfb
     - own clock check on bad SPEF inputs
     - not judged
     -
     -
     -
     -
     -
   * - `rtl_stereo_stop <rtl_stereo_stop.rst>`_
     - 0b62530, 709feaa
     - bench and equivalence, routed in route_8
     - see route_8
     -
     -
     -
     -
     -
   * - `rtl_gate_enables <rtl_gate_enables.rst>`_
     - bbe13f1, trial builds of 0b62530 with and without it
     - clock tree stage of both trials, routed in route_8
     - trial: -2.06 with, -2.15 without (placement parasitics)
     - -217 with, -495 without
     - not judged
     -
     -
     -
   * - `route_8 <route_8.rst>`_
     - a11e686 (two first builds of 122f2c8 and ea70639 stopped in global routing)
     - sign-off
     - -1.88 / -1.88 / -1.12 sign-off, extracted, shift with the current SDC (-1.67 func at global route)
     - -33.8 sign-off
     - passes in every mode at slow and fast (sign-off)
     - 0 (50 rounds in each route)
     - see the record
     - 2.72 with the macros (78%)
   * - `fit_region <fit_region.rst>`_
     - f9c0441, 98df9d4 (both reverted)
     - detailed placement
     - -0.59 at global placement, -1.10 at detailed placement (ideal clocks)
     - -2.79, -14.04
     - not judged
     - not run
     - not run
     -
   * - `route_9 <route_9.rst>`_
     - e4bf7e9 to shift repair, 2c19d57 for global routing
     - global route, stopped in antenna repair
     - -2.67 func at the first global route, before repair
     - -600 at the shift repair stage (placement parasitics)
     - not judged
     - 898 gcells after the first route (10 rounds), 24 after the last (50)
     - not run
     - 2.69 with the macros (77%, shift repair stage)
   * - `output_placement <output_placement.rst>`_
     - 0f31e36 with a placement region or a move of the track output (neither kept)
     - global placement (region), detailed placement (move)
     - -11.99 at detailed placement after the move (route_9 -0.07)
     - -381 after the move
     - not judged
     - not run
     - not run
     -
   * - `route_10 <route_10.rst>`_
     - route_9's build to the shift repair, then ``make signoff`` of 0f31e36
     - sign-off; own checks all run later, ``check_clocks`` and ``check_power`` fail
     - -1.77 / -1.77 / +0.85 sign-off, extracted; output budget -0.50 (-1.35 func at global route)
     - -119.9 sign-off
     - passes in every mode at slow and fast (sign-off, +0.023 ns at fast)
     - 898 gcells after the first route (10 rounds), 24 after the last (50); detailed route 0 violations
     - sign-off routing, DRC and LVS pass; the ECO's route ended on 2 markers
     - 2.73 with the macros (78%)
   * - `route_11 <route_11.rst>`_
     - route_10's build to the detailed route, then ``make signoff`` of 37ed291
     - stopped in the ECO's first route
     - not extracted
     - not extracted
     - not judged
     - as route_10
     - the ECO's route ended on 84 shorts at the pin edges of A3 and P1
     - not judged
   * - `route_12 <route_12.rst>`_
     - route_10's build to the detailed route, then the ECO of bb7be47 (first of three rounds; the second crashed in the router), then ``make signoff`` from the final stage with the ECO stamp set by hand
     - sign-off
     - -1.78 / -1.78 / +1.40 sign-off, extracted; output budget -0.63
     - -127.5 sign-off
     - passes in every mode at slow and fast (sign-off, +0.022 ns at fast)
     - as route_10
     - SIGNOFF FAIL: an open on the band-1 trunk net and one short at P1's pin edge (routing, LVS, parasitics); DRC passes
     - 1.344 standard cells by sign-off (route_10: 1.346)
   * - `route_13 <route_13.rst>`_
     - 4ae9c0c (clean checkout; flow of a5ce061), then `make signoff` with the sign-off settings and own checks of 3828b0f
     - sign-off
     - -2.22 / -2.22 / +1.50 sign-off, extracted; output budget -0.08
     - -202.7 sign-off
     - passes in every mode at slow and fast (sign-off, +0.066 ns at fast)
     - 90 congestion markers after the last global route, cleared by the detailed router
     - SIGNOFF FAIL: 6 shorts against macro supply pins at A3 and P1 (routing, LVS), 18 ports without a buffer; DRC passes
     - 1.343 standard cells by sign-off
   * - `route_14 <route_14.rst>`_
     - 1d3025a (clean checkout; flow of 5c38f42: port buffers, Metal4 obstructed over the macros), then ``make signoff``
     - sign-off
     - -1.83 / -1.83 / +1.70 sign-off, extracted; output budget -0.20; recovery in shift -0.156
     - -190.3 sign-off
     - -0.0008 ns at fast on one endpoint in every mode (sign-off); passes at slow and typical
     - 73 congestion markers after the last global route, cleared by the detailed router
     - SIGNOFF FAIL on setup, hold at fast, recovery in shift, slew and capacitance; routing, LVS, port buffers and DRC pass; own check of clock skew fails (0.926 ns)
     - 1.346 standard cells by sign-off
   * - `route_15 <route_15.rst>`_
     - route_14's build; ``make eco`` again, then the fix stage, ``make final`` and ``make signoff`` of 1482a5f (reverted after the run)
     - sign-off
     - -2.01 / -2.01 / +1.90 sign-off, extracted; output budget -0.045; recovery in shift +0.99
     - -137.4 sign-off
     - passes in every mode at slow and fast (sign-off, +0.082 ns at fast)
     - as route_14
     - SIGNOFF FAIL: the clock trunk net clock_root_net open after the fix stage's incremental route (routing, LVS, parasitics); DRC passes
     - not judged
   * - `route_16 <route_16.rst>`_
     - route_14's detailed route; ``make eco``, the fix stage (trunk routed afresh, check for nets in pieces, balance by padding only, setup sizing in the func session), ``make final`` and ``make signoff``
     - sign-off
     - -2.18 / -2.18 / +1.38 sign-off, extracted; output budget +0.130; recovery in shift +1.03
     - -154.4 sign-off
     - passes in every mode at slow and fast (sign-off, +0.076 ns at fast)
     - as route_14
     - SIGNOFF FAIL on setup (and stale pending rows); routing, LVS, parasitics and DRC pass; own check of the clock tree fails (insertion 3.156 ns, skew 0.674 ns)
     - 1.355 standard cells by sign-off
   * - `route_17 <route_17.rst>`_
     - route_14's detailed route; ``make eco``, ``make final`` and ``make signoff`` of 7b6b895 (fix stage)
     - sign-off
     - -2.05 / -2.05 / +1.82 sign-off, extracted; output budget -0.26; recovery in shift +1.07
     - -221 sign-off
     - passes in every mode at slow and fast (sign-off, +0.078 ns at fast)
     - as route_14
     - SIGNOFF FAIL on setup and the output budget, slew (7 pins) and capacitance (1 pin) at slow open; routing, LVS, parasitics, DRC and every own check pass
     - 1.353 standard cells by sign-off
   * - `route_18 <route_18.rst>`_
     - clean checkout of 33c5d40, ``make signoff`` at the defaults through the ECO; the fix stage (with its mend) and every later stage of 9fe2e2c
     - sign-off
     - -2.36 / -2.36 / +1.84 sign-off, extracted; output budget +0.053; recovery in shift +0.49
     - -171.5 sign-off
     - passes in every mode at slow and fast (sign-off, +0.078 ns at fast)
     - as route_14
     - setup open (pending), slew, capacitance and fanout pass in every mode and corner; routing, LVS, parasitics, DRC and every own check pass
     - 1.352 standard cells by sign-off
