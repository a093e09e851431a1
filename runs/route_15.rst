route_15: a fix stage after the ECO, routing only the changed nets
==================================================================

route_14's ECO repaired on the extraction of the detailed route, then routed
the whole design again, and that route moved what the repairs had judged met:
the clock tree went from its planned 1.967 to 2.410 ns to 1.83 to 2.75 ns
(skew 0.926 ns), one hold path ended 0.8 ps short at fast, and the ``rst_n``
recovery paths in shift 0.156 ns short. Commit 1482a5f added a stage
``eco_fix`` between the ECO and the final stage. It repairs once more on the
extraction of the ECO's route and routes only the nets that it changes:

- clock session: the ECO's balance of ``clk`` on the extraction,
- shift session: setup (the recovery checks) and hold repair in shift,
- func session: the ECO's func repairs (sizing against the extraction,
  electrical repair, setup by sizing, hold), then an incremental detailed
  route with its antenna rounds.

The procedures that both stages use moved from ``flow/eco.tcl`` to a common
file. The run used route_14's build folder: ``make eco`` rebuilt the ECO with
the moved procedures and gave the same figures to the picosecond, then ``make
final`` and ``make signoff`` ran with 1482a5f. The stage had first been tried
on a copy of route_14's ECO database with 4 threads, with the same figures;
the clock check run on that copy already failed on the net below.

Fix stage
---------

The balance planned ``clk`` at 1.902 to 2.368 ns (6 delay buffers taken out
of band L's late branches, 5 added). The shift session inserted one buffer
on the reset net and 287 hold buffers (hold at fast was -0.017 ns there), and
the func session sized 31 drivers against the extraction, buffered 378 nets
with 72 buffers, resized 121 cells for setup and added 7 hold buffers. The
incremental route went from 7,940 violations to 0 in 8 iterations, and its
two antenna rounds (35 and 11 diodes) ended on 0 as well. The stage took 25
minutes with 11 threads::

   ECO fix before, func, slow: setup -2.024 ns, hold 0.098 ns, slew 18, capacitance 2, fanout 14
   ECO fix before, func, fast: setup 2.425 ns, hold -0.034 ns, slew 5, capacitance 1, fanout 14
   ECO fix after, func, slow: setup -2.212 ns, hold 0.274 ns, slew 28, capacitance 1, fanout 3
   ECO fix after, func, fast: setup 2.434 ns, hold 0.052 ns, slew 5, capacitance 0, fanout 3

The slew count of the func session is taken against the stage's tighter
limit on the clock gate enables, which is why it reads 28 where sign-off
reads 17.

Sign-off
--------

``signoff run`` ended in SIGNOFF FAIL on an open trunk net of the clock
tree::

   FAIL  parasitics   0 of 3 items passed, 169 s
        fail slow_1p08V_125C: 1 of 77501 loaded nets have no or partial parasitics (unrouted or open?): clock_root_net
   FAIL  routing      4 of 6 items passed, 631 s
        fail opens: 1 of 77534 signal nets open: clock_root_net (clock_crossing/A on Metal1 at 1238.210 814.385 um does not reach clock_root/X)
        fail rules/Min_Area/Metal4: 2 in .../routing/violations.txt: clock_root_net at 1228.800 1413.300 um, clock_root_net at 1228.800 1516.620 um
   FAIL  lvs          10 of 11 items passed, 848 s
        fail opens: 1 opens: clock_root_net is in 2 pieces, the smallest with clock_root/X (1233.36, 1517.67)

``clock_root_net`` runs 700 um from the root buffer below the north edge to
``clock_crossing`` in the crossing, with the trunk's wide rule. Its pins did
not change and it kept its wire and its rule through the stage, but the
incremental route tore part of it up and did not join it again, and the
router's own count did not show it. route_12's incremental ECO route had
done the same to the trunk net ``clock_band1_net``. The own check of the
clock tree failed on the same net in all nine sessions, so the stage's skew
was not measured on the final database.

.. list-table:: sign-off, against route_14
   :header-rows: 1

   * - check
     - route_15
     - route_14
   * - routing, LVS, parasitics
     - ``clock_root_net`` open
     - clean
   * - setup, func and bist, slow
     - -2.01 ns, 194 endpoints, TNS -137.4 ns
     - -1.83 ns, 245 endpoints, TNS -190.3 ns
   * - output budget of the track ports
     - -0.045 ns on 1 bit
     - -0.20 ns on 3 bits
   * - hold, every mode and corner
     - passes, +0.082 ns at fast
     - -0.0008 ns at fast on one endpoint
   * - recovery in shift, slow
     - passes, +0.99 ns
     - -0.156 ns on 22 reset pins
   * - slew pins over (slow / typical / fast)
     - 17 / 5 / 5
     - 18 / 5 / 5
   * - capacitance pins over (slow / typical / fast)
     - 1 / 1 / 0, 335.8 fF against 300 on ``_090779_/Y``
     - 2 / 1 / 1
   * - ``clk`` register arrivals at slow
     - 1.916 to 2.495 ns on the fix stage's extraction (probe, with the
       open trunk net partly extracted; not the own check)
     - 1.828 to 2.753 ns (own check, skew 0.926 ns)

The worst setup path moved to the axial gather count
(``u_front.axial_size_superstrip[9]`` to ``u_front.u_gather.axial_count[9]``).
The balance took delay out of band L's late branches (latest register 2.495
ns against 2.753 ns), which moves their capture edges earlier; the worst path
was not traced to one branch. The total negative slack fell by 53 ns.

Outcome
-------

The stage mended what it was written for except the open, and the open makes
its database worse than route_14's. Commit 1482a5f is therefore reverted: the
flow builds route_14's database again, route_14 stays the build of record,
and the stage waits for the trunk repair below. Its scripts are in the tree
at 1482a5f.

Next steps
----------

- Take the wide rule off the trunk nets and remove their wires before the
  stage's route, so that they are routed afresh like every other changed net,
  then check every net for opens in the stage itself.
- Balance by padding the early branches of band U rather than taking delay out
  of band L, and judge the setup of both against this run's -2.01 ns.
