route_11: an ECO that routes only the changed nets (trial, stopped)
===================================================================

route_10's ECO removed every signal wire and routed the whole design again,
because an extraction in the editing session rewrites the routed wires and
drops the router's patches. That route took over two hours, and the
extraction after it read 1.2 to 1.5 ns worse than the repair's estimate.
This record gives the probe that led to extracting in a child session
(37ed291), the trial build route_11, and the detour in the clock tree found
beside it.

Probe on route_10's routed database
-----------------------------------

route_10's ``detail_route.odb`` was opened with the extraction that its ECO
had written from it (``eco_clock_before``), setup was repaired by sizing,
pin swaps and cloning only (300 iterations), the changed nets and every net
on a macro pin or port lost their wires, and ``detailed_route`` ran on the
database with the rest of its wires in place. A second session extracted the
result.

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - func setup at slow, route_10's extraction
     - -3.444 ns
   * - after 230 resizes, 50 pin swaps, 1 clone, on the repair's estimate
     - -0.976 ns
   * - nets without wires after the edits
     - 3,273
   * - detailed route of those nets
     - 843 s, of which pin access 4 min; 7,702 violations after the first
       pass, 0 after the sixth iteration
   * - extraction in a second session, 72 s
     - setup -1.606 ns, TNS -132.8 ns; hold at fast -0.279 ns (the probe
       repaired no hold)

The routes that the router had left stayed as they were, and the route
ended clean in 14 minutes. The estimate still read 0.63 ns better than the
extraction: the resized cells' nets are timed on their placement estimate
until they are routed, and many of them detour. Repeating the repair on each
round's extraction takes that up, so the ECO now runs up to three rounds.

Trial build
-----------

``make signoff NUM_CORES=8`` ran from a clean checkout of 37ed291 on a copy
of route_10's build folder up to the detailed route (the stage keys are
equal). 37ed291 extracts in a child session and also let the nets on macro
pins and ports keep their wires.

.. list-table:: ECO, func, first round
   :header-rows: 1

   * - step
     - route_11
   * - clock session
     - as route_10: 69 delay buffers ahead of the gates (see below)
   * - func, before the repair, slow
     - setup -3.611 ns, 750 slew and 91 capacitance pins; typical 21 slew pins
   * - repair
     - 656 drivers sized on the extraction, 57 macro inputs buffered, 543
       buffers on 894 nets for slew and capacitance, 182 cells resized for
       setup, 49 hold buffers; 1,900 nets lost their wires
   * - detailed route
     - 21,044 violations after the first pass, 111 after the third
       iteration, 23 after the eleventh and 64 after the twentieth, all
       shorts on Metal4 and Metal5
   * - the marked nets routed again
     - 8 nets named, 6 with wires removed; 354 violations after the first
       pass, 84 from the sixth iteration on

The markers lie at x 1,543 to 1,585 um, at A3's pin edge (y 968 to 1,002 um)
and P1's (y 1,347 to 1,388 um), where band U meets the macro rows: shorts of
six buffer nets against VDD, VSS and the two macros. Keeping the wires of the
macro pin nets was the trial's one routing difference from the probe, so
bb7be47 routes them again with the changed nets, and the build was stopped
in its first round. No sign-off figure comes from route_11.

A clock net round band U
------------------------

route_10's own clock check read ``clk`` insertion 3.081 ns at the slow
corner, and its ``check_power`` run, which had not finished before that
build's landing, read idle standard-cell power at 15.39% of the workload's
(limit 15%; route_8 13.88%). Both come from the ECO's clock balance.

.. list-table:: clock session on route_10's routed database, slow corner
   :header-rows: 1

   * - figure
     - route_10 (and route_11)
     - with the detour repaired (8b5249a, route_12)
   * - ``clk`` sinks, latest, earliest and median arrival
     - 9,595; 2.655, 1.622, 1.988 ns
     - 9,595; 2.274, 1.622, 1.988 ns
   * - balance plan
     - 2.301 to 2.706 ns
     - 1.901 to 2.306 ns
   * - delay buffers added ahead of the gates
     - 69 (and 6 on ``ring_clk``)
     - 11 (and 6 on ``ring_clk``)

The latest sinks were 14 registers of the candidate store behind
``clock_gate_buffer_383``. Its net, 341 um across its four pins, was routed
on 753 um of Metal4 and 1,908 um of Metal5 out to the east core edge and the
top of band U (its global-route guides reach x 2,306 um and y 1,540 um), at
0.458 pF. The far leaf received the clock 0.336 ns after the buffer with a
0.712 ns slew. Of 4,132 routed clock nets, two were over twice their pins'
half perimeter plus 100 um (the other a net of the stock trees, 279 um over
82 um), and this one alone over three times plus 200 um. The balance then raised every other branch
to it, and the 75 balance buffers ahead of the gates in route_10's final
database drew 0.322 mW in the idle run, against 0.066 mW for route_8's 9
(own STA of the idle activity on each final database, typical corner).

The incremental router takes a net again only when its pins move: the net
with its wire removed alone, or with its driver moved away and back, kept its
76 guides. With its driver moved halfway to its loads, its new guides stayed
within 1,468 to 1,627 by 1,087 to 1,260 um. 8b5249a does that in the clock
session for any clock net routed over three times its pins' half perimeter
and 200 um beyond it, and times the moved nets on their estimate before the
balance.
