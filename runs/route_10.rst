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
iteration. Antenna repair then found 95 nets over the ratio and inserted 191
diodes, and its detailed route started again from 4,952 violations. The build
ended during that route, so route_10 has no ECO database, no final stage, no
hand-off views and no sign-off run, and the ``make signoff`` of 0f31e36 did
not reach its end.

What was not run
----------------

- The ECO's extraction after its route, the final stage, the views, the
  sign-off run, the own checks and the release run on this build. route_8
  stays the latest build with sign-off figures.
- The ``tdo`` scan enable buffer and the macro input buffers on an extracted
  routed database.
- Where the Metal4 shorts lie. The router writes its marker file only at the
  end of the route, and the stage did not get there.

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
