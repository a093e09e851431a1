route_13: the alignment after a core reset, built from a clean checkout
=======================================================================

The RTL of 4ae9c0c starts the three input streams together after a core reset,
once their next events agree. The change is in one small control block of the
front end, so the design was built again from synthesis rather than mended on
route_10's routed database, whose build folder was no longer on the machine.
``make route NUM_CORES=11`` ran from a clean checkout of 4ae9c0c, then ``make
final`` and ``make signoff`` (``SIGNOFF_CORES=10``) from the same folder. The
flow is a5ce061's: route_10's full ECO route with the clock detour repair of
8b5249a, the ECO extraction in a child session and the ECO route ended at its
20th iteration. No other flow or constraint change went into the run. The
sign-off settings and own checks of b5c78d1 take the power virus from the
workload's saturated events alone.

Synthesis gave 61,355 standard cells, as in route_9 and route_10.

Global and detailed routing
---------------------------

.. list-table:: func, slow corner
   :header-rows: 1

   * - stage
     - route_13
     - route_10
   * - placed, worst setup (flow's own report on placement parasitics)
     - -0.10 ns
     - -0.07 ns
   * - global route stage
     - 110.5 min; 843 congestion markers after the first route, 90 after
       the last (50 rounds)
     - 70.7 min; 898 gcells over after the first route, 24 after the last
   * - antenna repair in the global route stage
     - 195, then 122 violations, 83 jumpers on 73 nets, 203 diodes; then 9
       and 8, 1 jumper, 12 diodes; 0 left
     - 223, then 148 violations, 82 jumpers, 266 diodes; then 13 and 6
   * - setup on global-route parasitics
     - -2.28 ns, TNS -263 ns (own STA, propagated clocks)
     - -1.35 ns, TNS -136 ns
   * - detailed route
     - 26.1 min, 0 violations after the first route (20,896 to 20 in three
       iterations, then the stubborn tiles) and one antenna round (19 nets,
       43 diodes); 4.74 m of wire, 526,687 vias
     - 46.7 min, 0 violations; 4.72 m, 525,017 vias

The final global route took 40 minutes longer than route_10's, nearly all of
it in the maze route's timing-driven rounds (a stack sample showed
``FastRouteCore::mazeRouteMSMD`` under ``CalculatePartialSlack``). The worst
endpoints on global-route parasitics were the same classes as in route_10,
worse by about 0.9 ns::

   _091558_/GATE (sg13g2_slgcp_1)          9.22   11.49   -2.28 (VIOLATED)
   track_data[40] (output)                 4.54    6.72   -2.18 (VIOLATED)
   u_front.g_stereo_buffer[0].u_buffer.u_index_gate.u_cell/GATE (sg13g2_slgcp_1)    9.05   11.07   -2.02 (VIOLATED)
   u_front.u_gather.g_stereo[0].u_scan.next_slot[8]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    9.83   11.79   -1.96 (VIOLATED)
   point_write[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.68   11.62   -1.95 (VIOLATED)

Clock gate enables, the track port outputs, the stereo scans and
``point_write``: nets between band U and band L, as before.

ECO
---

No clock net was found routed round a detour, so the repair of 8b5249a moved
no driver. The balance planned ``clk`` at 1.858 to 2.305 ns with 13 buffers
(route_10: 2.301 to 2.706 ns with 69) and ``ring_clk`` at 1.228 to 1.588 ns.
The shift session added 1,545 hold buffers. The func session buffered 839
nets with 504 buffers for slew and capacitance, resized 106 cells and swapped
pins on 48 for setup, and added 50 hold buffers::

   ECO before, func, slow: setup -2.514 ns, hold 0.259 ns, slew 715, capacitance 102, fanout 13
   final |       0 |     106 |        0 |      0 |    48 |    +0.0% |   -0.441 |     -196.7 |       -2.9 |     20 | u_front.u_gather.g_stereo\[1\].u_scan.data_valid$_DFF_PN0_/D

The full route then went from 21,217 violations to 20 in its first dozen
iterations and ended at its 20th with 45; the antenna round that followed
(107 violations, 226 diodes) ended its own route at 73. All of them lie in two
places, both on Metal4 and Metal5 against the macros' Metal4 supply pins
inside the macro outline: A3 at x 1,493 to 1,537 um, y 956 to 1,001 um, and
P1's south edge at x 1,545 to 1,586 um, y 1,347 to 1,374 um. Eight signal
nets make them. The stage took 64 minutes (route_10: 187, with 60
iterations). Its extraction after the route::

   ECO after, func, slow: setup -2.348 ns, hold 0.214 ns, slew 69, capacitance 2, fanout 10
   ECO after, func, fast: setup 2.536 ns, hold 0.044 ns, slew 3, capacitance 1, fanout 10
   ECO after, func, typ: setup 1.622 ns, hold 0.117 ns, slew 6, capacitance 1, fanout 10

The gap between the ECO's estimate and its extraction after the route, 1.9
ns, is wider than route_10's 1.3 ns.

Sign-off
--------

``signoff run`` of 3828b0f (the sign-off settings and pending rows of this
round) ended in SIGNOFF FAIL: routing, LVS and electrical failed, slack and
goals are open::

   FAIL  routing      4 of 8 items passed, 822 s
        fail shorts: 6 shorts: VDD to net26754 on Metal4 at 1536.480 986.400 um, VDD to net24904 on Metal4 at 1551.360 1357.370 um, VDD to net28305 on Metal4 at 1575.265 1354.220 um, VDD to u_ring.frame_data[57] on Metal4 at 1585.440 1360.520 um, VDD to net35184 on Via4 at 1585.920 1349.460 um and 1 more
   FAIL  lvs          10 of 11 items passed, 1118 s
        fail shorts: 1 shorts: VDD [_050242_/VDD (609.36, 13.23)] with VSS [_050242_/VSS (609.36, 13.23)] with net26754 [_059779_/B (1314.24, 1060.29)]
   FAIL  electrical   9 of 28 items passed, 222 s
        fail port_buffers: 18 ports meet logic with no buffer or pad between: axial_ready, axial_valid, ring_out_data[0], ring_out_data[4], ring_out_data[5] and 13 more
   OPEN  slack        56 of 60 items passed, 241 s
        fail setup/func/slow_1p08V_125C: -2.2186 ns (at least 0), bist_busy$_DFFE_PN0P_/Q to _091498__clone2/GATE; 253 of 22094 endpoints miss, by 202.7 ns in all
        fail output_setup/func/slow_1p08V_125C: -0.081442 ns (at least 0), u_back.u_output.read_pointer[0]$_DFFE_PN0P_/Q to track_data[39]; 1 of 79 endpoints miss, by 0.08144 ns in all
   OPEN  goals        2 of 3 items passed, 0 s
        fail bench_max_road_latency_cycles: 51 (at most 28)

.. list-table:: sign-off
   :header-rows: 1

   * - check
     - route_13
     - route_10
   * - setup, func and bist, slow
     - -2.22 ns, 253 endpoints, TNS -202.7 ns
     - -1.77 ns, 277 endpoints, TNS -119.9 ns
   * - output budget of the track ports
     - -0.08 ns on 1 bit
     - -0.50 ns on 16 bits
   * - hold, every mode and corner
     - passes, +0.066 ns
     - passes, +0.023 ns
   * - slew pins over (slow / typical / fast)
     - 26 / 6 / 3, worst ``wire29658/A`` 5.52 ns against 2.507
     - 27 / 10 / 10, worst K0 ``A_DIN[41]`` 1.76 ns
   * - capacitance pins over (slow / typical / fast)
     - 2 / 1 / 1, worst ``_062171_/Y`` 392.6 fF
     - 2 at slow
   * - port buffers
     - 18 ports without a buffer
     - not itemized: the row that covered the whole electrical check hid it
   * - routing and LVS
     - 6 shorts (routing), 1 (LVS)
     - clean
   * - power of the run, typical
     - 53.68 mW over the saturated events (152.8 to 313.3 us)
     - 26.45 mW over the whole workload run
   * - IR drop at that power, sign-off
     - VDD 0.618% (7.42 mV), VSS 0.547%
     - VDD 0.301%, VSS 0.281%
   * - gate-level runs, equivalence, DRC, clocks, crossings, coverage, mutants
     - pass (24 of 24 gate-level runs, with the new reset_core sequences)
     - pass

The narrow pending keys did what they were for: with the row that covered the
whole electrical check gone, ``port_buffers`` and the capacitance items at
typical and fast fail the run instead of hiding under it. The flow inserts no
buffer at the ports (no ``buffer_ports`` step), so the port item has most
likely failed in every earlier build as well; route_10's report is no longer
on the machine to confirm it.

The views stage's own checks on the power virus::

   Run virus: window 152813.6 to 313272.2 ns, 323808 nets
   PASS workload_saturation: 8 hit buffers with 768 writes each, 8 fit columns busy 18432 cycles in 3 stretches
   power virus 54.206 mW (40.290 mW standard cells, 13.918 mW macros), 100.0% of pins annotated
   VDD: 7.51 mV at the power virus's power, 9.39 mV (0.782%) at 1.25 times, limit 24 mV: pass
   VSS: 6.65 mV at the power virus's power, 8.31 mV (0.693%) at 1.25 times, limit 24 mV: pass
   DROP hot spots: 0 bins of 850

The power virus draws about twice the whole run's mean power, as the memory
loading before the saturated events had suggested; the drop at 1.25 times it
stays well inside 24 mV.

Own checks
----------

``make signoff``'s list ran on route_13's final database. ``check_clocks``
and ``check_power`` were also run beside the list, each with folders of its
own, and gave the same figures::

   PASS clock tree: 9 mode and corner sessions, limits 3.0 ns insertion and 0.6 ns skew; worst insertion 2.527 ns (clk in func slow), worst skew 0.545 ns (clk in func slow), worst clock slew 0.259 ns (clk in func slow)
   idle      standard cells    3.402 mW, macros   0.007 mW, 240381 of 240381 pins annotated (100.0%)
   virus     standard cells   40.290 mW, macros  13.918 mW, 240381 of 240381 pins annotated (100.0%)
   PASS power_ratio: idle standard-cell power is 8.44% of the power virus's (limit 15%), 618 s

With no detoured clock net the balance added 13 buffers, and the insertion
delay came back under 3.0 ns (route_10: 3.081 ns). Measured against the
whole workload run, as before b5c78d1, the same database's standard cells
draw 22.817 mW (26.552 mW with the macros), and the idle ratio would read
14.91%: the window of the saturated events changes the ratio's denominator
from 22.8 to 40.3 mW.

The other checks of the list passed as well::

   PASS scan flush: 8 of 8 chains shift their length exactly and in report order, 10069 flops, 3252 edges
   PASS reset four-state: control outputs known and reset flops set, 3478 ns after release
   PASS ir_bist: worst static drop of the BIST run 1.50 mV, 0.125% of 1.2 V (limit 1.6%), 182 s
   Floorplan check of build/lemnos_tf/final.odb: passed
   own checks: 9 passed, 0 failed

``check_topmetal2``, ``check_saturation`` and ``check_ir`` passed too; the
views stage had passed ``check_lef`` and ``check_timing_model`` (442 arcs
within 0.4 ps at each corner).

Pending rows
------------

After the sign-off, ``signoff/pending`` got rows for the items that the run
had failed outside it: the routing and LVS shorts, the port buffers and
capacitance at every corner. ``signoff run --only
routing,electrical,slack,lvs,goals`` on the same database with those rows
read OPEN on routing, electrical, slack and LVS; goals could not be judged in
that run, since it left out the bench that measures their figures.

Probe of the shorts
-------------------

On a copy of route_13's final database, the wires of the eight nets were
removed, a Metal4 obstruction was laid over the outlines of A3 and P1, and
the detailed router ran again with 4 threads and an end at its 10th
iteration (19 minutes, 394 violations in its first iteration, 12 after the
7th and at the end). A3's shorts were gone. Three nets were still shorted at
P1's south edge, now against both the supply pins and the obstruction::

   Short Metal4 1540.7000 1347.1200 net:VDD net:net24904
   Short Metal4 1562.7800 1347.1200 net:VDD net:u_ring.frame_data\[57\]
   Short Metal4 1567.1000 1347.1200 net:VSS net:net28305
   Short Metal4 1567.1000 1347.1200 obstruction:  net:net28305

Their global-route guides cross P1 on Metal4 between its supply pins, and the
detailed router keeps to them even through the obstruction. The obstruction
must therefore stand before the global route, so that the guides of nets
between band U and row N avoid Metal4 over the macros. That is a flow change
for the next layout run, and it will take Metal4 capacity from the crossing
that already runs over capacity (90 congestion markers in this run). The
probe script is not part of the flow.

Next steps
----------

- Block Metal4 over the macros from the global route on, and judge the
  congestion and the ECO route's shorts at global route and at the ECO.
- Buffer the switching ports (``buffer_ports`` after the floorplan), with
  the buffers kept out of the ECO's removals.
- Setup: the worst classes are unchanged from route_10 (clock gate enables,
  the track output, the stereo scans), and the gap between the ECO's
  estimate and its extraction after the route widened to 1.9 ns.
