route_8: stereo stop, gate enables and the global route's rip-up limit
======================================================================

The build of commit dce2cfc (RTL and flow of bbe13f1 with the global route
of dce2cfc), from a clean checkout at 8 threads through detailed routing,
the ECO and sign-off. Against route_6 it carries:

- the stereo scan's stop decision from the last window's ceiling, the
  overflow from hit pairs and a copy of the data register (rtl_stereo_stop),
- clock gate enables from registers (rtl_gate_enables),
- ``scan_en``'s shift budget held against each clock's own registers (taken
  back after sign-off, below),
- the flow changes of the main line since route_6: tree nets named apart from
  their cells, the chain cut on placement parasitics, and the ECO's net
  renaming, ``ring_clk`` balance and typical-corner repair,
- a global route that stops after 50 rip-up rounds and keeps what is left.

It carries neither the axial size lookup nor the zone enable buffers of
c2a7fd0 (route_7), for the reason below.

First builds: global routing that did not end
---------------------------------------------

Two builds before this one stalled in the first route of the global route
stage, with 200 rip-up rounds:

- 122f2c8 (the main line with the size lookup, the zone enable buffers and
  the stereo change): placed at -0.11 ns (TNS -3.30 ns), clock tree stage
  -2.15 ns (TNS -441 ns) before repair, then the first global route still
  ripping up after 44 minutes, with the non-default rules of
  ``clock_band0_net`` and ``clock_side_band0_east_net`` given up on the way.
  Stopped.
- ea70639 (the same without the zone enable buffers, from the same
  placement): still in its first route after 47 minutes. Stopped.

We routed the clock tree stage's database of each with 10 rip-up rounds and
counted the gcells left over:

.. list-table::
   :header-rows: 1

   * - database
     - gcells over after 10 rounds
     - where
   * - route_6 (routed globally in 18 minutes)
     - 55
     - 31 over A3 near its west edge, 7 at the crossing's north-east mouth,
       5 at P1's pin edge
   * - ea70639 (size lookup, no enable buffers)
     - 140
     - 27 at the north-east mouth, 18 at P1's pin edge, 53 over S0 and A1
   * - this build (no size lookup)
     - 130
     - 61 over A3's west edge, 53 over S0 and A1

Most of the cells with capacity 0 hold one net each that runs straight across
a macro row (a stereo buffer's read data over S0 and A1, two nets over A3),
which the router moves to the crossing only in later rounds. The spots are the
same in every build, and how many rounds clear them changes from placement to
placement. This build cleared them within 50 rounds. Which of the size lookup
and the enable buffers tipped the two stalled builds was not settled: the
ea70639 build still had the size lookup, and no build had the enable buffers
without it. Both stay out until a build with each alone routes.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - route_8
     - route_6
   * - synthesis
     - 86 s, 58,016 standard cells
     - 84 s, 57,745
   * - detailed placement, func, slow
     - -0.13 ns, TNS -1.89 ns, 73%
     - -0.20 ns, TNS -5.8 ns, 73%
   * - clock tree stage, before setup repair
     - -2.84 ns, TNS -129 ns; 207 clones, 3,486 cells
     - -2.38 ns, TNS -527 ns; 237 clones, 3,690 cells
   * - global route (global-route parasitics)
     - 17.6 min, no overflow in either route; -1.67 ns, TNS -205 ns
     - 18 min; -1.68 ns, TNS -187 ns
   * - the same database on placement parasitics, propagated clocks
     - -1.22 ns, TNS -35.9 ns, 123 endpoints
     - -1.30 ns, TNS -38.7 ns, 163 endpoints
   * - detailed route
     - 52 min (with three antenna rounds), 0 violations
     - 52 min, 0 violations
   * - ECO, three sessions
     - 94 min; extracted (own slow view): -2.48 ns before, -2.12 ns after;
       hold +0.088 ns slow, -0.043 ns fast
     - 70 min; -2.77 ns before, -1.60 ns after on unloaded clock nets
   * - final
     - 2.3 min
     - 2 min

On placement parasitics at global route, the stereo scans' stop registers
no longer fail (route_6: -1.18 ns over 17 scan endpoints, here only the axial
scans' ``truncated`` and one ``end_far``). The worst endpoints are now the
axial gather's ``axial_count`` and ``truncated`` (-1.22 ns), the path that
the size lookup had taken away, then the index gates and register-level
gates (-1.08 ns).

The ECO balanced ``clk`` to a planned range of 1.836 to 2.260 ns with 9
buffers and found ``ring_clk`` within 1.018 to 1.392 ns, put 1,543 hold
buffers into the shift mode and 29 into func, sized 607 drivers against the
extraction, inserted 531 buffers on 865 nets, and resized 247 cells and swapped
pins on 132 for setup. Its setup repair estimated -0.647 ns before its full
detailed route, and its extraction after the route read -2.12 ns, so the gap
between the two (run eco_gap) is still there. Its first run stopped in the
clock session with ``GRT-0183 Net clock_band0_net: heap underflow during 3D
maze routing`` when the incremental global route took the changed nets.
Commit a11e686 drops the trunk's wide rule on nets that are routed again (7
nets), and the ECO ran through.

Sign-off
--------

``signoff run signoff/lemnos_tf.toml -j 6 --record`` on the build, started
beside the views and the own checks rather than by ``make signoff``, to fit
the session::

   SIGNOFF FAIL lemnos_tf (not signed off): 25 passed; failed: constrained;
     open: slack, electrical
   fail setup/func/slow_1p08V_125C: -1.8842 ns, u_front.u_patterns.read_upper$_DFFE_PN0P_/Q
     to candidate_count[5]$_DFFE_PN0P_/D; 79 of 21980 endpoints miss, by 33.8 ns in all
   fail crossings/shift: clk to ring_clk, tck to ring_clk: no bound on the paths to
     _84921_/SCE, _84922_/SCE and 450 more; ...

Routing, antennas, DRC (kit deck), LVS, clocks, IR drop (0.301% on VDD,
0.289% on VSS at 27.08 mW), power, gate-level simulation (24 runs, the
memory self-test among them), equivalence, crossings, coverage and mutants
pass. ``runs/signoff.csv`` holds this run's figures.

``constrained`` failed on the shift constraints of 122f2c8, which cut
``scan_en``'s setup across clocks with a false path, so the paths into the
other clocks' scan enables had no bound. Bounding them with ``set_max_delay``
of one shift period instead passed ``constrained`` in the early run of a CI
checkout but failed ``sdc``, since the specification's limits allow no
maximum delay above the core period (8.695 ns), and the port's 16 ns budget
alone is more than that. The shift SDC is therefore back to route_6's, which
cuts only hold across clocks, and the setup miss at ``tdo`` that it shows is
open again. That SDC was checked on route_8's database by a run of its own,
not by a rebuild, since only sign-off and the hand-off views read it after
the stages that placed and repaired the cells::

   fail setup/shift/slow_1p08V_125C: -1.1196 ns, scan_en to tdo$_DFF_NN0_/SCE;
     1 of 32638 endpoints miss

The miss is worse than route_6's (-0.335 ns) because this build's flow and ECO
repaired the shift mode with that path cut. Func and bist are unchanged.

Setup in func (the same in bist), 79 endpoints, by start and end:

.. list-table::
   :header-rows: 1

   * - start to end
     - endpoints
     - worst (ns)
   * - axial gather: ``u_patterns.read_upper`` and the pattern macros' data
       to ``candidate_count``, ``axial_count`` and ``truncated``
     - 17
     - -1.88
   * - ``u_back.group_slot`` to the fit columns' ``coordinate`` registers
     - 12
     - -0.97
   * - fit column ``coordinate``, ``coefficient_select`` and the read word to
       ``product``
     - 14
     - -0.64
   * - chi-square ``square_select`` and ``residual7`` to ``square``
     - 6
     - -0.63
   * - stereo scans: ``low_bound`` to ``end_far`` and ``lower``, axial
       positions to ``upper`` and ``candidate_ceiling``, read data to
       ``data_valid``
     - 10
     - -0.60
   * - gating checks from ``write_slot``, stereo read data and
       ``axial_count``
     - 13
     - -0.48
   * - ``offset_select`` to ``u_back.result``
     - 4
     - -0.40
   * - others (``bist_expect`` to ``u_mbist.fail``, ``write_slot``,
       ``group_slot`` to the output)
     - 3
     - -0.22

Against route_6, the stereo scans' stop paths went from -1.49 to -0.15 ns, and
the gating checks from ``u_mbist.draining`` and ``road_bank`` are gone. The
axial gather's count, which the size lookup of c2a7fd0 had fixed, is back as
the worst class and 0.58 ns worse than in route_6 (-1.30 ns), and the fit
array's coordinate broadcast from ``group_slot`` is new at -0.97 ns.

Hold now passes in every mode at both corners (route_6: -0.003 ns at fast).
Electrical: 4 slew pins over at slow (worst 4.14 ns on
``u_back.u_fit.g_column[0].u_column.product[5]``'s input, against 2.51 ns),
2 capacitance pins (``place33139/X`` at 680 fF against 600 fF), and the BIST
enable of S0 over its typical (0.530 ns against 0.476 ns) and fast (0.428 ns
against 0.38 ns) limits. route_6 had 25 slew, 2 capacitance, 6 typical and 3
fast pins over.

Own checks on the build, started beside sign-off: ``check_scan`` (10,020
flops in 8 chains), ``check_reset``, ``check_topmetal2``, ``check_floorplan``,
``check_power`` (idle 13.88%), ``check_lef``, ``check_timing_model`` (within
0.5 ps at every corner) and ``check_saturation`` pass. ``check_ir`` in the
views stage gives 4.56 mV on VDD and 4.31 mV on VSS at 1.25 times the
workload's 27.33 mW, with 0 drop hot spots of 850 bins (24 power and 45
clock-crowded bins). The first ``check_clocks`` ran before the views had
written the corner SPEF files and failed for want of them. Run again after
the views, it passes in all nine sessions, with its guard checking 4,099
clock nets: ``clk`` 2.524 ns of insertion and 0.531 ns of skew, ``ring_clk``
1.463 and 0.380 ns, ``tck`` 1.238 and 0.402 ns, worst clock slew 0.268 ns
(func, slow). The ECO's ``ring_clk`` balance took its skew from 0.673 to
0.380 ns. ``check_ir_bist`` and the second ``check_ir`` had not finished when
this record was written. ``make signoff`` was not run as one command: its
parts ran side by side from the same checkout and stamps, to fit the
session.

Next
----

- The axial gather's count: the size lookup took 1.30 ns off in route_7's
  trial, but the builds that carried it stalled in global routing. A build
  with the lookup alone and the 50-round global route will show whether the
  lookup itself crowds band U beside A3.
- The coordinate broadcast from ``group_slot``: the enumerator and the
  candidate store sit in band U while the fit array is in band L (run
  fit_products), so the broadcast crosses the macro rows.
- The ECO's estimate against its extraction (-0.65 against -2.12 ns).
