route_12: incremental ECO with the clock detour repaired, first round signed
============================================================================

``make signoff NUM_CORES=8`` ran from a clean checkout of bb7be47 on a copy of
route_10's build folder up to the detailed route (equal stage keys). bb7be47
extracts in a child session, routes only the changed nets and those on macro
pins and ports, moves the driver of a detoured clock net before the balance
(run route_11), and repairs in up to three rounds.

The first round took 1 hour 50 minutes, and the second stopped on a
segmentation fault in the detailed router's pin access
(``drt::FlexGCWorker::Impl::initDesign`` under ``FlexPA::genPatternsGC``),
so the ECO stage never completed. The sign-off below is therefore of the first
round's database: at the moment the ECO saved ``eco.odb`` after its first
round, that build folder was copied, the ECO's stage stamp was set by hand for
bb7be47's key, and ``make signoff NUM_CORES=6 SIGNOFF_CORES=5`` ran on the copy
from the final stage on. It is not the clean-checkout ``make signoff`` that
closure asks for, and the ECO it signs stopped after one of its three rounds.

ECO
---

.. list-table:: slow corner unless named
   :header-rows: 1

   * - step
     - route_12
     - route_10
   * - clock session, ``clk``
     - one detoured net's driver moved; latest arrival 2.274 ns, plan 1.901
       to 2.306 ns, 11 delay buffers
     - latest 2.655 ns, plan 2.301 to 2.706 ns, 69 delay buffers
   * - shift session
     - 1,574 hold buffers
     - 1,649 hold buffers
   * - func, before the repair
     - setup -3.522 ns, 714 slew and 87 capacitance pins (5,939 nets without
       wires, timed on their estimate)
     - setup -3.444 ns, 259 slew and 93 capacitance pins (all routed)
   * - func repair
     - 626 drivers sized on the extraction, 57 macro inputs buffered, 547
       buffers in 898 nets, 149 resized and 41 pin swaps for setup, 49 hold
       buffers; setup -0.573 ns on the repair's estimate
     - 626 sized, 57 macro inputs, 547 buffers in 897 nets, 158 resized and
       45 swaps, 52 hold buffers; -0.573 ns on the estimate
   * - detailed route
     - 21,030 violations after the first pass, 8 after 21 iterations (48
       min); the 6 marked nets routed again, 14 left; two antenna rounds
       (221 and 18 diodes), each route ending on 16 and 18 shorts
     - full route: 21,579 after the first pass, 2 after 60 iterations; three
       antenna rounds
   * - extraction after the round (the ECO's own)
     - setup -1.897 ns, hold +0.056 ns at slow and -0.049 ns at fast, 56
       slew and 1 capacitance pin
     - setup -1.882 ns, hold +0.107 and -0.015 ns, 62 slew, 2 capacitance

Routing only the changed nets did not shrink the gap between the repair's
estimate and the extraction: the first round changes 5,939 nets with the
clock and shift sessions' edits, and their routes detour as before. The
router's last shorts are all at the macro pin edges that face band U, P1's at
y 1,347 to 1,356 um (x 1,527 to 1,575 um) and A3's at y 968 to 1,002 um:
signal wires on Metal4 against the macros' Metal4 supply pins, which start at
the pin edge. Every detailed route of the stage spends its later iterations
on them, which is why one round takes 1 hour 50 minutes. Routing the marked
nets once more raised the count from 8 to 14, as it had in route_11 (64 to
84), so a5ce061 drops that step.

Sign-off
--------

``SIGNOFF FAIL``, 24 passed; failed routing, LVS and parasitics; open slack
and electrical::

   FAIL  parasitics   0 of 3 items passed, 595 s
           fail slow_1p08V_125C: 1 of 77000 loaded nets have no or partial parasitics (unrouted or open?): clock_band1_net
   FAIL  lvs          9 of 11 items passed, 1798 s
           fail opens: 1 opens: clock_band1_net is in 2 pieces, the smallest with clock_side_band1_east/A (1731.12, 413.91)
           fail shorts: 1 shorts: VSS [_050300_/VSS (576.72, 39.69)] with _020339_ [_069828_/Y (823.20, 1305.99)]
   FAIL  routing      3 of 7 items passed, 1869 s
           fail opens: 1 of 77033 signal nets open: clock_band1_net (clock_side_band1_east/A on Metal1 at 1735.970 413.705 um does not reach clock_band1/X)
           fail shorts: 1 shorts: VSS to _020339_ on Metal4 at 1579.200 1348.120 um

The open is the band-1 trunk net, one of the kept wires with the trunk's
wide rule: the incremental routes re-routed part of it on Metal2 to Metal5
with the default rule (its wire has 75 paths against 45 in route_10) and
left it in two pieces. The short is one of the router's last markers at P1's
pin edge, so those markers are real; route_10's two, on Metal5, were not
seen by sign-off. Both failures come from the route of changed nets alone,
which b1db3ea drops.

.. list-table:: sign-off figures
   :header-rows: 1

   * - check
     - route_12
     - route_10
   * - setup, func and bist, slow
     - -1.78 ns, 251 endpoints, TNS -127.5 ns, worst ``bist_expect`` to
       ``u_mbist.fail``
     - -1.77 ns, 277 endpoints, TNS -119.9 ns, the same path
   * - output budget, func and bist
     - -0.63 ns on 18 of 79 ``track_data`` bits from the output's read
       pointer
     - -0.50 ns on 16
   * - hold, every mode and corner
     - passes, +0.022 ns at fast (``road_data[15]``)
     - passes, +0.023 ns
   * - shift setup and recovery, slow
     - +1.40 ns (``scan_en`` to the ``tdo`` register), recovery +0.032 ns
     - +0.85 ns
   * - slew pins over, slow / typical / fast; capacitance pins
     - 19 / 9 / 9, worst K0 ``A_DIN[41]`` 2.04 ns against 0.595 ns; 1
       (``hold35051/X``, 308 fF)
     - 27 / 10 / 10, worst the same pin at 1.76 ns; 2
   * - IR drop at workload power
     - VDD 0.299% (3.58 mV), VSS 0.279% at 26.13 mW
     - VDD 0.301%, VSS 0.281% at 26.45 mW
   * - DRC, clocks, power, gate-level runs, equivalence, mutants, coverage
     - pass
     - pass

The views stage passed ``check_lef``, ``check_timing_model`` (442 arcs
within 0.2 ps at each corner), ``check_saturation`` and ``check_ir``;
``check_scan`` and ``check_reset`` passed.

Own checks on the copied build (``make signoff``'s list): ``check_scan``,
``check_reset`` and ``check_topmetal2`` passed. ``check_clocks`` failed in
all nine mode and corner sessions on the open trunk net, before measuring::

   FAIL clock tree func slow: build/lemnos_tf/final_slow.spef gives no wire for 1 clock nets, driven by clock_band1/X

So the insertion delay with the detour repaired has no own figure. Sign-off's
clock report gives the mean clock arrival of the registers it groups by port
(9,569 of them in shift mode) at slow: 2.139 ns, against 2.658 ns in route_10;
the open trunk net is timed without its wire there, which makes band 1's
registers read a little early.

``check_power``, run beside the list with folders of its own, passed::

   idle      standard cells    3.297 mW, macros   0.007 mW, 240623 of 240623 pins annotated (100.0%)
   workload  standard cells   22.690 mW, macros   3.735 mW, 240623 of 240623 pins annotated (100.0%)
   PASS power_ratio: idle standard-cell power is 14.53% of the workload's (limit 15%), 675 s

route_10 read 15.39% (3.542 mW idle). The open trunk net has no wire in the
extraction that this check reads; at about 1.1 mm of Metal5 its switching
power would be near 0.016 mW (an estimate from the flow's wire capacitance
per um), which would put the ratio near 14.6%.

The picture is route_12's final layout.

.. image:: route_12_layout.png
   :width: 480
