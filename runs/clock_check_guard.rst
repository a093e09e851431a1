clock_check_guard: clock nets that the SPEF reader empties
=========================================================

``check_clocks`` reads the routed database and each corner's SPEF, and stops
when a clock net has no parasitics, since such a net would time with no wire
at all. On route_6's first netlist it passed with ``clk`` at 1.578 ns of
insertion and 0.388 ns of skew, while the renamed netlist gave 2.319 ns and
0.655 ns, and sign-off's ``parasitics`` check reported 3,141 nets without
parasitics. The guard had not stopped.

Cause
-----

The designed tree named each buffer and the net that it drives alike
(``clock_band0``). The SPEF name map then holds the name twice, once as the
net and once as the instance, and the wire nodes of the net are written
``<net>:<node>`` (``*70853:15``). OpenSTA's SPEF reader looks such a name up
as an instance first, finds no pin ``15`` on instance ``clock_band0``, warns
(STA-1652, "pin not found") and drops the node. The net keeps a parasitic
network with its pin nodes only, no resistor and none of the wire's
capacitance. ``sta::parasitics_annotated`` asks only whether the network
exists, so the guard let the net pass. Nets whose wire runs pin to pin in one
resistor read correctly, which is why 312 of the 3,453 same-named nets were
timed with their wire.

The guard also skipped the nets that the ``clk``, ``ring_clk`` and ``tck``
ports drive, because a port pin has no net of its own in OpenSTA.

Fix
---

The guard now asks, for every clock net with a load, that each load sees an
Elmore delay from its driver (``sta::find_elmore``), and finds a port's net
through its terminal. It prints the number of clock nets that it checked.
The flow itself no longer names a net like an instance (the clock tree stage
names nets ``<buffer>_net``, and the final stage and the ECO rename any such
net), so the guard is a check on the input, not on the flow.

Runs
----

Function mode at the slow corner on route_6's ``final.odb``:

.. list-table::
   :header-rows: 1

   * - input
     - guard before
     - guard after
   * - route_6's SPEF set
     - passes, ``clk`` 2.319 ns / 0.655 ns
     - passes, 4,327 clock nets checked
   * - slow SPEF with 5 clock buffer nets removed
     - stops on 5 nets
     - stops on 5 nets
   * - the same, with the ``clk`` port's net removed too
     - stops on 5 nets, misses ``clk``
     - stops on 6 nets
   * - database with the nets renamed like their buffers, SPEF written
       from it as the flow writes it
     - passes, ``clk`` 1.578 ns / 0.388 ns (the first figures)
     - stops on 3,141 nets, the count that sign-off gave

All nine mode and corner sessions on route_6's files pass the guard (with
the skew limit raised to 0.7 ns for the trial only). The bad inputs were run
in function mode at the slow corner only.

What is left: the guard checks that every load is reached through wire, not
that the wire is complete, so a net that has lost a side branch passes. A
clock net whose only load is an output port is not checked. The Elmore delay
comes from the delay calculator's reduced model, and with no model every net
fails, which stops the check rather than passing it.
