route_9: size lookup, per-slot coordinate selection and synthesis for the adders
==============================================================================

The build of the main line after route_8, from a clean checkout, aimed at the
setup classes of route_8's sign-off. Against route_8 it carries:

- the axial gather's size lookup of c2a7fd0 back (79a108e), for the size
  compare behind the pattern word (route_8: -1.88 ns, 17 endpoints),
- the enumerator's coordinate selection per slot, with ``group_slot`` choosing
  between the two lanes last (c48161a). In route_8 ``group_slot`` drove about a
  thousand store bits through a chain of nine fanout buffers ahead of the fit
  array's coordinates (-0.97 ns, 12 endpoints),
- synthesis without the generic ABC pass (f8c80ce), which turned the adders'
  carry trees into chains: on the wire-free netlist the chi-square square gains
  0.80 ns, the fit products 0.88 ns and the fit results 1.09 ns, for 3.6% more
  cells and 2.0% more area,
- a scan enable buffer of its own for the falling-edge ``tdo`` register, placed
  after the ``scan_en`` tree is built (e4bf7e9, route_8: -1.12 ns in shift),
- a buffer at each macro input whose extracted slew nears the limit, in the
  ECO (4199362, route_8: S0's ``A_BIST_MEN`` over its limit at every corner),
- round limits and ``-allow_congestion`` on the global routes that only serve
  the repairs (2c19d57, below).

The bench passes its 12 runs on the RTL with the same figures (26 and 28
cycles of latency, 4.000 cycles per combination), and CI's flow through
global placement, early sign-off and floorplan check passed on e4bf7e9.
The build stopped in global routing, so it has no routed database, no
extraction and no sign-off run.

Build
-----

Stages up to the shift repair ran from a checkout of e4bf7e9 at 8 threads.
Its global route stage was still in the incremental route after the
electrical repair 45 minutes after that route began: the route had neither a
round limit nor ``-allow_congestion``, and it kept taking the wide rule off
clock nets (``GRT-0273``). We stopped it. Commit 2c19d57 gives the first route
and that incremental route 10 rounds each with ``-allow_congestion``, and
keeps 50 rounds on the last route, which the detailed router takes. The
checkout was set to 2c19d57, whose keys leave every earlier stage as built,
and the stage ran again at 12 threads.

.. list-table:: func, slow corner
   :header-rows: 1

   * - stage
     - route_9
     - route_8
   * - synthesis
     - 65 s, 61,355 standard cells (61,346 without buffers)
     - 86 s, 58,016
   * - global placement (ideal clocks, placement parasitics)
     - -0.84 ns, TNS -8.78 ns
     - -1.35 ns, TNS -10.25 ns
   * - detailed placement
     - -0.07 ns, TNS -0.19 ns, 73%
     - -0.13 ns, TNS -1.89 ns, 73%
   * - clock tree stage, before setup repair
     - -2.63 ns, TNS -551 ns
     - -2.84 ns, TNS -129 ns
   * - shift repair, shift mode
     - +0.54 ns
     - +0.20 ns

Global routing
--------------

The stage ran again from the shift repair's database at 12 threads, from
05:06 to 07:22, when we stopped it:

- The first route (10 rounds) left 898 gcells over capacity (831 by one
  track, 66 by two, one by three), at x = 1,400 to 1,900 um and y = 600 to
  1,000 um: over A3, A4 and K0 and at the crossing's north-east mouth.
  Setup on its parasitics, before any repair, was -2.67 ns.
- The incremental route after the electrical repair ended within its 10
  rounds, and setup, chain cut, hold and electrical repair followed.
- The last route (50 rounds) took about 45 minutes and ended with 24 gcells
  one track over, all at x = 1,400 to 1,500 um and y = 1,000 to 1,300 um,
  beside A3's west edge in band U::

     [WARNING GRT-0115] Global routing finished with congestion.

- Antenna repair found 223, then 148 violations and inserted 266 diodes. Its
  own incremental route was still ripping up 58 minutes later, and kept taking
  the wide rule off the trunk nets::

     [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__040288_

The stage saves its database only at the end, so nothing after the shift
repair was kept. ``repair_antennas`` routes the nets of its diodes with the
router's own settings, and the congestion left by the last route makes that
route as slow as the ones that had no round limit.

Congestion by change
....................

Each database below was routed with 10 rip-up rounds and congestion allowed,
the probe of route_8's record, from the clock tree or the shift repair stage.
Two builds were made for this: route_9 without the size lookup (e2, revert of
79a108e) and route_9 with the generic ABC pass (e1, revert of f8c80ce), both
at 3 threads. The probe routes without the stage's pin access step, so its
count for route_9 differs from the stage's first route (898).

.. list-table:: gcells over capacity after 10 rounds
   :header-rows: 1

   * - build
     - clock tree stage
     - shift repair stage
     - where most lie
   * - route_8
     - 192
     - 130
     - over S0 and A1 at the west edge (x = 100 um), A3's west edge
   * - route_9 without the size lookup
     - not run
     - 329
     - x = 1,400 to 1,600 um, y = 800 to 1,000 um (A3's west part)
   * - route_9 with the generic ABC pass
     - not run
     - 484 (13 by three tracks or more)
     - x = 1,400 to 1,600 um, y = 800 to 1,400 um
   * - route_9
     - 460
     - 473
     - x = 1,400 to 1,600 um, y = 800 to 1,000 um

The size lookup adds to it, the synthesis change hardly, and every build of
the new enumerator lies well above route_8, with its hot spot moved from the
west edge to A3's west part. Each figure is one placement, and route_8's record
found the count moving from placement to placement, so the split is rough.

At detailed placement both builds route globally without overflow in the
flow's route check (``make route_check``, one route of up to 50 rounds):
route_8 in 3.7 minutes and route_9 in 3.6, with 4.99 and 5.10 m of wire and
Metal5, the only signal layer over the macros, at 25.0% and 28.5% of its
capacity. The overflow comes after the clock tree stage, which adds the
trunk's wide-rule nets, about 3,500 clock cells and 1,150 to 1,270 hold
buffers in both builds. The picture is route_9's route check.

.. image:: route_9_placed_congestion.png
   :width: 480

Setup by class
..............

Both builds timed at their shift repair database in a session of our own:
func, slow corner, propagated clocks, placement parasitics, before the global
route stage's repairs. Every failing endpoint is counted.

.. list-table::
   :header-rows: 1

   * - endpoints
     - route_8: count, worst (ns), sum (ns)
     - route_9: count, worst (ns), sum (ns)
   * - axial gather's count and truncation
     - 22, -3.01, -25.3
     - none
   * - fit coordinates
     - 26, -0.38, -4.1
     - none
   * - fit products
     - 43, -0.80, -7.6
     - 19, -0.25, -1.9
   * - chi-square
     - 6, -0.82, -3.5
     - 7, -0.17, -0.4
   * - fit results
     - 16, -0.66, -3.9
     - 4, -0.40, -0.9
   * - stereo scans
     - 75, -1.69, -23.9
     - 213, -1.84, -77.2
   * - clock gating checks
     - 97, -1.22, -44.9
     - 204, -2.67, -251.2
   * - hit buffers' index registers (``fill_slot``)
     - 14, -0.37, -3.2
     - 774, -1.00, -250.2
   * - others
     - 106, -0.60, -21.1
     - 33, -0.87, -18.4
   * - all
     - -3.01, TNS -137.6
     - -2.67, TNS -600.3

The classes that the changes aimed at are gone or within 0.4 ns before any
routed repair. The front end is worse. The worst ``fill_slot`` path runs from
``u_front.launch`` to stereo buffer 1's index through a ``sg13g2_nor2_1``
driving 91 fF (1.17 ns) and a ``sg13g2_buf_1`` driving 238 fF (1.07 ns), long
nets that the global route stage's electrical repair would take, so this
table does not say how the front end ends after routing.

What was not run
----------------

- Detailed routing, the ECO, the final stage, the hand-off views, sign-off and
  the own checks on the final database. route_8 stays the latest build with
  sign-off figures.
- The macro input buffers of 4199362 and the global route limits of 2c19d57
  past the point above. The ``tdo`` scan enable was judged at the shift
  repair stage only (+0.54 ns on the shift mode's worst path, route_8 +0.20 ns).

Next
----

- Take the congestion at A3's west edge and over the east macro rows at its
  cause before another routed build: the traffic between the candidate store
  in band U and the back end in band L, and the index logic beside A3.
- Give the antenna repair a route that ends, or move it after the detailed
  route.
