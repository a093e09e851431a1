route_18: a clean build at the defaults, with the fix stage's mend
===================================================================

route_18 is ``make signoff`` from a clean checkout of 33c5d40 at the
defaults (``NUM_CORES=8``, ``SIGNOFF_CORES=6``) through the ECO, then the fix
stage and every stage after it with ``flow/eco_fix.tcl`` of 9fe2e2c, the one
flow file that 9fe2e2c changes. The build folder of the clean build was
copied, ``make final`` ran the fix stage and the final stage in the copy, and
``make signoff`` followed. The commits after 9fe2e2c change comments of
``flow/eco_fix.tcl``, the pending rows, ``runs/signoff.csv`` (written by
``signoff run --record``) and documents only. Every stage of route_18 ran at
the thread count that a clean ``make signoff`` uses; route_17 had reused
route_14's detailed route, made at ``NUM_CORES=11``.

Stage times: synthesis 56 s, global placement 294 s, detailed placement
149 s, clock tree 124 s, shift repair 103 s, global route 6,276 s, detailed
route 3,159 s, ECO 6,802 s, fix stage 4,128 s, final 96 s, views 1,356 s.

Fix stage
---------

The func session reads slew and capacitance on the extraction after its
incremental route, in every corner, and mends what is still over a kit
limit (section MEND ON THE EXTRACTION of ``flow/eco_fix.tcl``)::

   ECO fix before, func, slow: setup -2.392 ns, hold 0.264 ns, slew 51, capacitance 1
   clock session: 9,587 sinks, latest 2.631 ns, earliest 1.840 ns, median 2.388 ns
                  planned range 1.940 to 2.379 ns, 7 delay buffers removed, 5 added
                  40 macro inputs buffered at the pin
   shift session: 1 buffer for setup and recovery, 170 hold buffers
   func session:  31 drivers sized up against the extraction, 48 buffers in 371 nets,
                  5 hold buffers, 56 trunk and wide-rule nets routed afresh
   route:         5,960 violations to 0, antenna rounds of 15 and 0 nets
   ECO fix after, func, slow: setup -2.605 ns, hold 0.228 ns, slew 25, capacitance 1
   ECO fix after, func, typ:  setup 1.637 ns, hold 0.133 ns, slew 0, capacitance 1
   Pins over a slew or capacitance limit on the extraction: 9
     8 slew pins at slow (worst _089616_/A1 3.80 ns against 2.51 ns),
     _090779_/Y at 0.32 pF against 0.30 pF (typical, and slow)
   mend round 1:  0 drivers sized up, 5 nets buffered, route 3,835 violations to 0
   ECO fix mend 1, func, slow: setup -2.595 ns, hold 0.228 ns, slew 17, capacitance 0
   ECO fix mend 1, func, typ:  setup 1.647 ns, hold 0.133 ns, slew 0, capacitance 0
   Pins over a slew or capacitance limit on the extraction: 0
   Routed nets with a resistor path from the driver to every load: 77466 of 77466

The stage's slew count is taken against its tighter limit on the clock gate
enables (0.3 ns), which is why it reads 17 where the mend, judging those pins
by the kit's 2.507 ns, reads none. No driver of the nine pins could step up
in its family, so each of the five nets got a buf_8. Each net's midpoint lay
on a macro (A1, A3 and K0), and the legalizer took the buffer to the
nearest free site at the macro's edge, next to the driver or the loads
(``_090779_``'s buffer 450 um from the driver, beside its load). The sign-off
extraction read every net within its limits all the same.

The mend round routes the nets on macro pins and ports again with the
changed nets, as every edit round of the stage does (2,837 nets), and took
about 27 of the stage's 69 minutes.

Sign-off
--------

The ``signoff run`` of ``make signoff`` ended in SIGNOFF FAIL: setup failed
under its pending row, four pending rows no longer matched a failing item
(the output budget in func and bist and the slew and capacitance rows at
slow), which fails a check by design, and the record check failed on the
setup figure (-2.3645 against route_17's -2.0471 ns); goals stayed open.
Every other check passed:

.. list-table:: sign-off, against route_17
   :header-rows: 1

   * - check
     - route_18
     - route_17
   * - routing, LVS, parasitics, DRC, antenna
     - pass
     - pass
   * - setup, func and bist, slow
     - -2.36 ns, 245 endpoints, TNS -171.5 ns
     - -2.05 ns, 277, -221 ns
   * - output budget of the track ports, slow
     - passes, +0.053 ns (``track_data[53]``)
     - -0.26 ns on 3 bits
   * - hold, every mode and corner
     - passes, +0.078 ns at fast (output hold), +0.088 ns on registers
     - passes, +0.078 ns
   * - recovery in shift, slow
     - passes, +0.49 ns
     - passes, +1.07 ns
   * - slew pins over (slow / typical / fast)
     - 0 / 0 / 0
     - 7 / 0 / 0
   * - capacitance pins over (slow / typical / fast)
     - 0 / 0 / 0
     - 1 / 0 / 0
   * - ``check_clocks``, ``clk`` at slow
     - passes: insertion 2.526 ns, skew 0.477 ns
     - insertion 2.614 ns, skew 0.582 ns
   * - power, IR drop at workload power
     - 53.89 mW, 0.620% VDD
     - 53.93 mW, 0.620%

``check_clocks`` read ``clk`` at 2.526 ns of insertion and 0.477 ns of skew
at slow, 1.615 and 0.318 ns at typical and 1.070 and 0.215 ns at fast, in
every mode; ``ring_clk`` 1.734 and 0.443 ns, ``tck`` 0.989 and 0.132 ns at
slow. The other own checks passed (scan, reset, power ratio 8.50%, IR at 1.25
times the power virus 9.41 mV VDD and 8.28 mV VSS with no drop hot spot,
self-test IR 1.54 mV, saturation, TopMetal2, floorplan), and so did the views
checks: 9 of 9 own checks. The worst clock-pin slew at typical is 49 ps.

Setup
-----

The worst path runs from ``u_front.axial_size_superstrip[8]`` to
``u_front.u_gather.axial_count[8]`` at -2.36 ns. Of the 245 failing
endpoints in func at slow, 154 are in the gather's stereo scans, 21 in the
stereo buffers and 9 in the fit columns; the rest are clock gate enables
and the registers ``point_write`` (8) and ``candidate_count`` (4), among
others (sign-off's endpoint table). The
placement and the global route are route_14's (the first setup figure of the
global route stage, -3.47 ns, is route_14's); the detailed route at eight
threads instead of eleven and everything after it differ, and setup lost
0.31 ns against route_17. The fix stage read -2.605 ns after its route and
-2.595 ns after the mend, so the mend's five buffers did not cost setup on
the stage's extraction. The causes stay those of route_14 and route_16: the
wire delay of the gather's paths in a dense region, and nets between the
bands.

Without the mend
----------------

The clean build's own folder ran the fix stage of 33c5d40, which has no
mend, then ``make final`` and ``signoff run --only electrical,slack -j 4``
with the pending rows of 33c5d40. Its figures after the route are the same as
route_18's before the mend, to the last digit, on every line of the stage's
log that both print. Sign-off read::

   fail capacitance/func/typ_1p20V_25C: 1 pins over; worst _090779_/Y 315.9 fF (at most 300)
        (the same in shift and bist)
   fail slew/func/slow_1p08V_125C: 8 pins over; worst _089616_/A1 3.795 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _090779_/Y 353.3 fF (at most 300)
   fail setup/func/slow_1p08V_125C: -2.3744 ns; 266 of 22094 endpoints miss, by 188.2 ns in all
   fail output_setup/func/slow_1p08V_125C: -0.027 ns to track_data[44]; 1 of 79 endpoints miss
   SIGNOFF FAIL lemnos_tf (not signed off): 0 passed; failed: electrical; open: slack

So a clean build of 33c5d40 at the defaults fails electrical at typical on
this machine as well, on the capacitance of ``_090779_/Y``. The slew pins at
typical that other builds of 33c5d40 reported (``wire33002/A`` 3.282 ns and
``wire35003/A`` 3.183 ns) do not come out here: the same nets read under the
limit at every corner, so those builds' routes differed from this one. The
mend judges whatever its own route leaves, in every corner, rather than any
one route's pins. Against this baseline the mend also gained 0.01 ns of setup
(-2.3645 against -2.3744 ns, 245 against 266 endpoints) and turned the
output budget from -0.027 to +0.053 ns.

Pending rows
------------

A second ``signoff run --record -j 6`` on route_18's database, with the
rows of ``signoff/pending`` as committed with this record, wrote
``runs/signoff.csv`` and ended::

   PASS  electrical   28 of 28 items passed
   OPEN  slack        58 of 60 items passed
   OPEN  goals        2 of 3 items passed
   SIGNOFF OPEN lemnos_tf (not signed off): 26 passed; open: slack, goals;
     not applicable: lock, frozen, rebuilt, levels, faults, record

The first run, from ``make signoff``, had failed as described above only on
the four stale rows and on the record of the setup figure; the own checks
of that ``make signoff`` all passed.

Outcome
-------

route_18 passes slew and capacitance in every mode and corner, and the output
budget, with routing and LVS clean and every own check passed; setup in func
and bist (-2.36 ns) and the road latency goal stay open in
``signoff/pending``. route_18 is the build of record.

Next steps
----------

- Setup needs the gather's paths shorter: a placement that keeps the gather
  in a region of its own with room, or pipelining of the size lookup and the
  stereo scan's start, which changes the latency and needs its own review.
- A mend buffer whose midpoint lies on a macro row could be placed at the
  row's edge on the net's route instead of wherever the legalizer puts it.
- After the fix stage the trunk of ``clk`` and the nets of the ``ring_clk``
  and ``tck`` trees that had the wide rule run at the default width. The
  clock checks pass on them; no electromigration check was run on them or
  on any other net.
