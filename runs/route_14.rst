route_14: port buffers and Metal4 obstructed over the macros
============================================================

route_13 failed sign-off on six shorts between signal wires and the macros'
Metal4 supply pins at A3 and P1, and on 18 ports that met logic without a
buffer. Commit 5c38f42 adds both fixes to the flow:

- Detailed placement buffers every switching port. ``buffer_ports`` gives
  158 buffers, and the four inputs that it leaves out (those under case
  analysis) get one by odb. The port nets are dont_touch, so that no later
  repair removes a buffer.
- The global route stage lays a Metal4 obstruction over the outline of each
  of the 13 macros before its first route, so that no guide crosses a macro
  on Metal4 between its supply pins. The route_13 probe had shown that an
  obstruction for the detailed router alone leaves P1's shorts in place.

``make route NUM_CORES=11`` ran from a clean checkout of 1d3025a (the flow of
5c38f42; the later commits change tests and documents only), then ``make
final`` and ``make signoff`` (``SIGNOFF_CORES=10``, ``--record``) from the
same folder. Synthesis gave 61,271 standard cells without buffers, as in
route_13.

Global and detailed routing
---------------------------

.. list-table:: func, slow corner
   :header-rows: 1

   * - stage
     - route_14
     - route_13
   * - placed, worst setup (flow's own report on placement parasitics)
     - -0.10 ns, TNS -0.69 ns
     - -0.10 ns
   * - global route stage
     - 84.5 min; 808 congestion markers after the first route, 73 after
       the last (50 rounds)
     - 110.5 min; 843 and 90
   * - setup on global-route parasitics, before and after the stage's repair
     - -3.47 ns, then -1.40 ns, TNS -101.8 ns
     - -3.32 ns, then -2.28 ns, TNS -263 ns
   * - antenna repair in the global route stage
     - 185, then 110 violations, 82 jumpers on 77 nets, 158 diodes; then 5
       and 4, 2 jumpers, 10 diodes; 0 left
     - 195, then 122; 0 left
   * - detailed route
     - 20.8 min, 0 violations after 7 iterations (20,473 in the first), one
       antenna round (25 violations, 50 diodes); 4.74 m of wire, 527,958 vias
     - 26.1 min, 0 violations; 4.74 m, 526,687 vias

The obstruction took Metal4 from the macro rows, and still the global route
ended on fewer congestion markers than route_13's and in 26 minutes less.
All 73 remaining markers lie in band U between x 1,400 and 1,600 um, where
the crossing meets A3's west edge and P1's south edge.

ECO
---

The ECO took 39 minutes. It found no detoured clock net. The balance planned
``clk`` at 1.967 to 2.410 ns (route_13: 1.858 to 2.305 ns). The shift session
added 1,575 hold buffers, and the func session buffered 41 macro inputs at the
pin and 828 nets with 512 buffers, resized 130 cells, swapped pins on 43 and
added 36 hold buffers::

   ECO before, func, slow: setup -2.748 ns, hold 0.120 ns, slew 253, capacitance 105, fanout 11
   final |       0 |     130 |        0 |      0 |    43 |    +0.0% |   -0.238 |     -198.8 |       -2.8 |     29 | u_front.u_gather.g_stereo\[2\].u_scan.end_superstrip\[0\]$_SDFFCE_PP0P_/D
   ECO after, func, slow: setup -2.024 ns, hold 0.098 ns, slew 51, capacitance 2, fanout 14
   ECO after, func, fast: setup 2.435 ns, hold -0.034 ns, slew 5, capacitance 1, fanout 14

The full route went from 20,975 violations to 0 in 11 iterations, and both
antenna rounds that followed ended on 0 as well (route_13: 45 and 73 markers
at A3 and P1). The gap between the ECO's estimate and its extraction after
the route is 1.79 ns (route_13: 1.9 ns).

Sign-off
--------

``signoff run`` of 1d3025a ended in SIGNOFF FAIL. Routing, LVS and the port
buffers are clean, and they failed only because the pending rows of route_13
named faults that are gone::

   FAIL  routing      6 of 9 items passed, 529 s
        fail pending/shorts: nothing fails under the pending row lemnos_tf:routing:shorts: remove the row
   FAIL  lvs          11 of 12 items passed, 836 s
        fail pending/shorts: nothing fails under the pending row lemnos_tf:lvs:shorts: remove the row
   FAIL  electrical   10 of 29 items passed, 176 s
        fail pending/port_buffers: nothing fails under the pending row lemnos_tf:electrical:port_buffers: remove the row
   FAIL  slack        52 of 60 items passed, 194 s
        fail hold/func/fast_1p32V_m40C: -0.000849 ns (at least 0), mem_write_data[58]$_DFF_P_/Q to u_back.u_constants.g_macro[0].u_ram.u_ram/A_DIN[58]; 1 of 21887 endpoints miss, by 0.000849 ns in all
        fail recovery/shift/slow_1p08V_125C: -0.15577 ns (at least 0), rst_n to u_front.g_axial_buffer[4].u_buffer.fill_slot[27]$_DFFE_PN0P_/RESET_B; 22 of 1940 endpoints miss, by 2.052 ns in all
        fail setup/func/slow_1p08V_125C: -1.8311 ns (at least 0), u_front.u_gather.g_stereo[0].u_scan.age[3]$_DFFE_PN0P_/Q to u_front.u_gather.g_stereo[0].u_scan.end_far$_DFFE_PP_/D; 245 of 22094 endpoints miss, by 190.3 ns in all
        fail output_setup/func/slow_1p08V_125C: -0.20356 ns (at least 0), u_back.u_output.read_pointer[0]$_DFFE_PN0P_/Q to track_data[49]; 3 of 79 endpoints miss, by 0.3647 ns in all

.. list-table:: sign-off
   :header-rows: 1

   * - check
     - route_14
     - route_13
   * - routing and LVS
     - clean
     - 6 shorts (routing), 1 (LVS)
   * - port buffers
     - every switching port
     - 18 ports without a buffer
   * - setup, func and bist, slow
     - -1.83 ns, 245 endpoints, TNS -190.3 ns
     - -2.22 ns, 253 endpoints, TNS -202.7 ns
   * - output budget of the track ports
     - -0.20 ns on 3 bits
     - -0.08 ns on 1 bit
   * - hold, every mode and corner
     - -0.0008 ns at fast on one macro data input, in func, shift and bist;
       passes elsewhere
     - passes, +0.066 ns
   * - recovery in shift, slow
     - -0.156 ns on 22 reset pins
     - passes, +0.50 ns
   * - slew pins over (slow / typical / fast)
     - 18 / 5 / 5, worst ``_089616_/A1`` 3.97 ns against 2.507
     - 26 / 6 / 3
   * - capacitance pins over (slow / typical / fast)
     - 2 / 1 / 1, worst ``place27335/X`` 760.9 fF against 600
     - 2 / 1 / 1, worst 392.6 fF against 300
   * - power of the run, typical, and IR drop at that power
     - 53.86 mW; VDD 0.619% (7.43 mV), VSS 0.545%
     - 53.68 mW; VDD 0.618%, VSS 0.547%
   * - DRC, antennas, gate-level runs, equivalence, clocks, crossings,
       coverage, mutants
     - pass (24 of 24 gate-level runs, mutants 28 of 30 and 18 of 20)
     - pass

Three items are new. The ECO's extraction after its route read -0.034 ns of
hold at fast, and sign-off reads one endpoint 0.8 ps short: the ECO repairs
hold before its full route, and nothing repairs it after. The recovery miss in shift
comes from the new port buffer of ``rst_n``. In shift the reset passes the
test-mode bypass to every register of the core under an 8.695 ns bound, and
the ``sg13g2_buf_2`` at the port drives 259 fF (0.64 ns), ahead of a chain of
eight ``sg13g2_buf_1`` that placement had built::

     2  259.1202    0.8249    0.6441    0.6495 ^ port_buffer_rst_n/X (sg13g2_buf_2)
     ...
     8   58.6511    0.3767    0.4338    8.5053 ^ place27775/X (sg13g2_buf_1)
                                        8.5103   data arrival time
                                        8.3545   data required time
                                       -0.1558   slack (VIOLATED)

The worst setup path is now in the stereo scan of layer 0. The clock gate
enables from ``bist_busy``, route_13's worst, follow it.

Own checks
----------

``make signoff``'s list ran on the final database. Eight passed, among them
the scan shift (8 chains, 10,069 flops), the reset four-state run, idle power
(8.54% of the power virus), the IR drop of the power virus (9.40 mV VDD and
8.28 mV VSS at 1.25 times 54.38 mW, no drop hot spot) and of the self-test
run (1.53 mV), TopMetal2 spacing and the floorplan. The views stage passed
its LEF and timing-model checks (442 arcs within 0.1 ps). ``check_clocks``
failed on skew::

   func slow clk insertion 2.753 ns skew 0.926 ns worst slew 0.235 ns
     9587 sinks (26 macro clock pins), latest u_back.u_fit.g_column[2].u_column.product[44]$_DFF_P_/CLK, earliest u_ring.drained_registered$_DFF_PN0_/CLK, worst slew at _091516_/CLK
   FAIL clock tree: 3 of 9 mode and corner sessions failed; worst insertion 2.753 ns (clk in func slow), worst skew 0.926 ns (clk in func slow), worst clock slew 0.235 ns (clk in func slow)

The balance had planned 1.967 to 2.410 ns. After the ECO's full route the
registers of fit columns 0 and 2 (band L, east) arrive at 2.75 ns through
five balance buffers on their branch, and the ring's ``drained_registered``
at 1.83 ns. A probe that listed every ``clk`` register's arrival at slow on
the final database found 190 registers above 2.7 ns and 955 above 2.6 ns,
against route_13's latest at 2.527 ns. Typical and fast pass (0.587 and 0.393
ns).

Pending rows
------------

The rows of the shorts, LVS and port buffers were removed, and rows were
added for hold at fast, recovery in shift and the clock skew, each with its
figure and cause. ``signoff run --only routing,electrical,slack,lvs,bench,goals``
on the same database with the new rows read PASS on routing and LVS and OPEN on
electrical and slack. Goals ended in ERROR there, since the run left out the
checks that measure the die area.

Next steps
----------

- A scripted ECO on the routed database: hold on the extraction at fast, a
  larger port buffer for ``rst_n`` and the chain behind it, and the skew by
  taking balance buffers out of the late branch of band L. It routes only the
  changed nets.
- Setup as before: the ECO's estimate and the extraction after its route
  still differ by 1.8 ns.
