route_10: the main line routed, with antenna routes that allow congestion
=========================================================================

route_9's build carried on past global routing. Its stages up to the shift
repair were built from a clean checkout of e4bf7e9 at 8 threads (route_9).
``make signoff NUM_CORES=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` then ran
from a clean checkout of 0f31e36 on that build folder. The stage keys of
0f31e36 equal those of e4bf7e9 up to the shift repair, since only the global
route, detailed route and ECO scripts changed, so make built the global route
stage and everything after it.

Commit 0f31e36 gives ``repair_antennas`` and the ECO's incremental global
route ``-allow_congestion``. Without it the reroute of the diode nets rips up
every net across a gcell still over capacity, for up to 31 rounds, which is
where route_9's stage had stalled for 58 minutes.

Global and detailed routing
---------------------------

.. list-table:: func, slow corner
   :header-rows: 1

   * - stage
     - route_10
     - route_8
   * - global route stage
     - 70.7 min; 898 gcells over after the first route (10 rounds), 24 after
       the last (50 rounds)
     - 17.6 min; no overflow
   * - antenna repair in the global route stage
     - 223, then 148 violations, 82 jumpers on 76 nets, 266 diodes; then 13
       and 6 violations, 7 jumpers, 6 diodes; 0 left
     - 187 and 126 violations, 261 diodes; then 5 and 2 more diodes
   * - setup on global-route parasitics
     - -1.35 ns, TNS -136 ns; hold -0.22 ns
     - -1.67 ns, TNS -205 ns; hold -0.00 ns
   * - the same database on placement parasitics, propagated clocks
     - -1.06 ns, TNS -23.4 ns, 84 endpoints (62 of them gating checks)
     - -1.22 ns, TNS -35.9 ns, 123 endpoints
   * - detailed route
     - 46.7 min, 0 violations after the first route (26.6 min) and one
       antenna round (25 nets, 47 diodes); 4.72 m of wire, 525,017 vias
     - 52 min, 0 violations; 4.60 m, 493,707 vias
   * - routed, before the ECO, on the ECO's own extraction
     - -3.44 ns, TNS over 400 endpoints -875 ns
     - -2.48 ns

The 24 gcells that the last global route left over capacity were cleared by
the detailed router in its first route, as in route_8.

Setup after routing
-------------------

On the placement estimate, the global route database of route_10 was better
than route_8's in every class. Once routed and extracted, it was worse:

.. list-table:: routed database before the ECO, own STA on the ECO's slow extraction, the 400 worst endpoints
   :header-rows: 1

   * - endpoints
     - count
     - worst (ns)
   * - clock gating checks (store, fit and index gates)
     - 142
     - -2.73
   * - stereo scans and ``point_write``
     - 44
     - -2.68
   * - axial gather's count
     - 6
     - -2.23
   * - hit buffers' index registers
     - 65
     - -1.86
   * - fit coordinates
     - 86
     - -1.76
   * - others, ``road_commit`` and the gather's ``active`` first
     - 57
     - -3.44

The worst paths are long routed nets on weak drivers that the estimate had
put well under their limits. ``road_commit`` is reached from stereo buffer
0's ``read_data[11]``: the register's ``sg13g2_sdfrbpq_1`` output drives
475 fF at 2.99 ns of slew, and a ``sg13g2_buf_1`` further on drives 447 fF
(1.97 ns). A fit column's ``coordinate[23]`` is reached from ``u_back.group``
through an ``sg13g2_inv_1`` driving 536 fF (2.16 ns) and a ``sg13g2_nand2_1``
driving 101 fF at 2.83 ns. These nets run between band U and band L, where
the macro rows leave only the crossing and its congested north-east mouth
(runs output_placement and route_9).

ECO
---

The clock session balanced ``clk`` to a planned range of 2.301 to 2.706 ns
with 69 buffers (the extracted tree before it: 1.622 to 2.655 ns, median
1.988 ns) and ``ring_clk`` to 1.071 to 1.385 ns with 6. The shift session
added 1,649 hold buffers. The func session sized 626 drivers against the
extraction, buffered 57 macro inputs at the pin (4199362), inserted 547
buffers in 897 nets for slew and capacitance, resized 158 cells and swapped
pins on 45 for setup, and added 52 hold buffers::

   ECO before, func, slow: setup -3.444 ns, hold -0.260 ns, slew 259, capacitance 93, fanout 12
   final |       0 |     158 |        0 |      0 |    45 |    +0.0% |   -0.573 |     -214.9 |       -3.1 |     25 | u_mbist.fail$_DFFE_PN0P_/D

Its setup repair thus reached -0.573 ns by its own view, against -0.647 ns in
route_8, whose extraction after the full route then read -2.12 ns (run
route_8).

The full detailed route that follows took the violations from 21,579 to 6 in
about a dozen iterations, all of them shorts on Metal4, and then went on in
the router's stubborn-tile iterations, which cleared them only slowly: 4 were
left at the 48th iteration, about two hours after the route began, when an
iteration took eight minutes, and 2 when the router ended after its 60th
iteration. Three antenna rounds followed (95 nets and 191 diodes, 5 and 6, 1
and 1), each with a detailed route that ended on the same two shorts. The
stage took 187 minutes (route_8: 94). Its extraction after the route::

   ECO after, func, slow: setup -1.882 ns, hold 0.107 ns, slew 62, capacitance 2, fanout 10
   ECO after, func, fast: setup 2.218 ns, hold -0.015 ns, slew 10, capacitance 0, fanout 10
   ECO after, func, typ: setup 1.192 ns, hold 0.029 ns, slew 10, capacitance 1, fanout 10

route_8's ECO read -2.121 ns at slow, hold +0.088 ns at slow and -0.043 ns
at fast, and 26 slew pins. The two shorts left are one net against both
rails, on Metal5 at the lower edge of P1's Metal5 straps::

   violation type: Short
      srcs: net:VDD net:net24496
      bbox = (1548.0200, 1353.1200) - (1548.2200, 1355.1200) on Layer Metal5
   violation type: Short
      srcs: net:VSS net:net24496

The final stage took 158 s. The picture is route_10's final database.

.. image:: route_10_layout.png
   :width: 480

Sign-off
--------

``make signoff`` started ``signoff run signoff/lemnos_tf.toml -j 6 --record``
once the final stage was built, beside the views and the own checks::

   SIGNOFF OPEN lemnos_tf (not signed off): 26 passed; open: slack, electrical;
     not applicable: lock, frozen, rebuilt, levels, faults, record
   fail setup/func/slow_1p08V_125C: -1.7662 ns, bist_expect$_DFF_PN0_/Q to
     u_mbist.fail$_DFFE_PN0P_/D; 277 of 22118 endpoints miss, by 119.9 ns in all
   fail output_setup/func/slow_1p08V_125C: -0.50075 ns,
     u_back.u_output.read_pointer[0]$_DFFE_PN0P_/Q to track_data[47]; 16 of 79 endpoints miss
   fail slew/func/slow_1p08V_125C: 27 pins over; worst
     u_back.u_constants.g_macro[0].u_ram.u_ram/A_DIN[41] 1.759 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst axial_index[6]$_DFFE_PP_/Q
     355.3 fF (at most 300)

The bist mode reads the same as func. Everything else passes, among it
routing (0 shorts, 0 router violations: the two markers of the ECO's route
are not read as shorts by the sign-off router check, the kit's DRC deck or
LVS), antennas, DRC, LVS, clocks (clock-pin slew 58 ps at typical against
150 ps), IR drop (0.301% on VDD, 0.281% on VSS at 26.45 mW), power, the 24
gate-level runs with the memory self-test, equivalence, crossings, coverage
and mutants. ``runs/signoff.csv`` holds this run's figures.

.. list-table:: sign-off against route_8
   :header-rows: 1

   * - item
     - route_10
     - route_8
   * - setup, func and bist, slow
     - -1.77 ns, 277 endpoints, TNS -119.9 ns
     - -1.88 ns, 79 endpoints, TNS -33.8 ns
   * - output budget, func and bist, slow
     - -0.50 ns on 16 ``track_data`` bits
     - passes
   * - shift setup, slow
     - +0.85 ns (``scan_en`` to ``tdo``)
     - -1.12 ns with the same SDC
   * - hold, every mode, slow and fast
     - passes, +0.023 ns at fast
     - passes
   * - slew / capacitance pins over, slow
     - 27 / 2, worst a K0 data input at 1.76 ns
     - 4 / 2
   * - IR drop at workload power, VDD
     - 0.301% at 26.45 mW
     - 0.301% at 27.08 mW

Setup by class, own STA on sign-off's slow SPEF of the final database
(func, the 400 worst endpoints; it reads the worst path 0.12 ns under
sign-off):

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst (ns)
   * - stereo scans (``candidate_ceiling``, ``lower``, ``upper``, ``end_far``)
     - 192
     - -1.46
   * - clock gating checks (index, store, output and fit gates)
     - 86
     - -1.31
   * - memory self-test compare (``u_mbist.fail``, ``bist_status``)
     - 3
     - -1.88
   * - chi-square squares
     - 15
     - -0.95
   * - fit results
     - 7
     - -0.59
   * - ``track_data`` ports
     - 21
     - -0.58
   * - fit products
     - 20
     - -0.47
   * - axial gather's count
     - 7
     - -0.36

Against route_8 the axial gather's count went from -1.88 to -0.36 ns and the
fit coordinates from -0.97 to -0.15 ns, the ``tdo`` scan enable closed the
shift mode, and hold stayed met. The stereo scans, the gating checks and the
output ports got worse, and so did the slew on the ring's write data into K0.
The ECO buffered 57 macro inputs, chosen on the extraction before its full
route, and whether these K0 pins were among them was not checked. The classes
that got worse run between band U and band L or along them, where this
placement detours (run output_placement and the routed classes above).

What was not run
----------------

- The own checks after ``check_topmetal2`` (``check_power``,
  ``check_ir_bist``, ``check_saturation``, ``check_ir``,
  ``check_floorplan``) in ``make signoff``'s own list, and the release run
  started beside them: the build ended before they did. ``check_scan``,
  ``check_reset`` and ``check_topmetal2`` passed, and the views stage had
  already passed ``check_lef``, ``check_timing_model`` (442 arcs within 0.2
  ps at each corner), ``check_saturation`` and ``check_ir`` (4.59 mV on VDD
  and 4.28 mV on VSS at 1.25 times 26.76 mW, no drop hot spot in 850 bins).
- A class-by-class repair of the sign-off misses on this database.

``check_clocks`` failed: ``clk`` insertion 3.081 ns at the slow corner in
func, shift and bist, over the 3.0 ns limit (skew 0.584 ns, within 0.6 ns).
The ECO's balance had planned 2.301 to 2.706 ns on its own extraction::

   func slow clk insertion 3.081 ns skew 0.584 ns worst slew 0.834 ns
   FAIL func slow: clk insertion 3.081 ns over 3.000 ns at u_front.u_gather.g_stereo[0].u_scan.ceiling_offset[10]$_DFFE_PP_/CLK

Next
----

- The setup classes after routing come from nets that cross between band U
  and band L. The candidate store belongs in band L at the crossing's south
  mouth, as the plan places it, and the track output beside the track pins
  (run output_placement). That must be made in global placement, with room
  for the fit array beside it.
- The ECO's full route now stops at 20 iterations, and the nets named in its
  markers lose their wires and are routed again once (commit after
  0f31e36). That step ran on route_10's detailed route database with one
  net, which it routed again. It did not clear the 125 spacing markers that
  the router reads on a database routed in an earlier session, which is why
  the ECO routes the whole design from its guides.

Own checks run later
--------------------

The build folder of route_10 was kept, and the own checks that had not
finished ran on its final database in a later working session (``make
<check> CHECK_DB=build/lemnos_tf/final.odb`` in the checkout of 0f31e36)::

   Floorplan check of build/lemnos_tf/final.odb: passed
   mbist     power   8.607 mW (6.045 mW standard cells), 100.0% of pins annotated, VDD 1.35 mV (0.113%), VSS 1.35 mV (0.113%)
   PASS ir_bist: worst static drop of the BIST run 1.35 mV, 0.113% of 1.2 V (limit 1.6%), 331 s
   idle      standard cells    3.542 mW, macros   0.007 mW, 240854 of 240854 pins annotated (100.0%)
   workload  standard cells   23.021 mW, macros   3.735 mW, 240854 of 240854 pins annotated (100.0%)
   FAIL power_ratio: idle standard-cell power is 15.39% of the workload's (limit 15%), 498 s

The idle power over its limit and the insertion delay above have one cause,
the clock balance that raised the tree to one detoured clock net (run
route_11). The release run was started again on this build and stopped
unfinished when that cause was found, so route_10 has no release verdict.

