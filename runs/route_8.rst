route_8: stereo stop, gate enables and the global route's rip-up limit
======================================================================

The build of commit dce2cfc (RTL and flow of bbe13f1 with the global route
of dce2cfc), from a clean checkout at 8 threads through detailed routing,
the ECO and sign-off. Against route_6 it carries:

- the stereo scan's stop decision from the last window's ceiling, the
  overflow from hit pairs and a copy of the data register (rtl_stereo_stop),
- clock gate enables from registers (rtl_gate_enables),
- ``scan_en``'s shift budget held against each clock's own registers,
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
@@STAGES@@

On placement parasitics at global route, the stereo scans' stop registers
no longer fail (route_6: -1.18 ns over 17 scan endpoints, here only the axial
scans' ``truncated`` and one ``end_far``). The worst endpoints are now the
axial gather's ``axial_count`` and ``truncated`` (-1.22 ns), the path that
the size lookup had taken away, then the index gates and register-level
gates (-1.08 ns).

@@SIGNOFF@@
