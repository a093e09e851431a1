placement_1: trial netlist placed on the planned floorplan
==========================================================

Commit 4fb4bef, ``make place`` with 8 threads, ``MULTS_PER_COLUMN`` = 2.
This is the first run of the full-size RTL through synthesis, floorplan,
macro and pin placement, scan flop replacement, power grid, timing-driven
global placement, repair and detailed placement, with one global route as a
congestion check.

.. image:: placed_layout.png

Size
----

Synthesis gave these counts (Yosys statistics of the mapped netlist).

.. list-table::
   :header-rows: 1

   * - ``MULTS_PER_COLUMN``
     - all standard cells
     - without buffers
     - without buffers and tie cells
     - flip-flops
   * - 2
     - 102,041
     - 55,528
     - 46,303
     - 9,462
   * - 1
     - 53,724
     - 46,371
     - 37,398
     - 9,210

The count with one multiplier per column is nearer the planned 33,000, but we
keep 2. With 1 the bench measures a one-combination road at 30 cycles, over
the 28-cycle target for every road, and a fit rate of 8.0 cycles per
combination. Both counts come from the same RTL and synthesis script (commit 4fb4bef,
``make synth MULTS_PER_COLUMN=1`` for the second row). The buffer counts were
not analysed further, so the columns without buffers are the ones to compare.

Every flip-flop of the kit has a reset pin, so each of the 8,693 flops without
a reset got its own tie cell. The multipliers (16 of 15 x 12 bits) and the two
candidate slots make up most of the logic. The plan estimated 32,000 cells,
so the block is about 45% over it.

Floorplan and congestion
------------------------

The core is 2,286.72 x 1,527.12 um (die 2,306.88 x 1,549.80 um). The macros sit
in the four planned rows with their pins facing the bands. Global routing
finished with no overflow on any layer:

::

   [INFO GRT-0096] Final congestion report:
   Total          1594297        452338           28.37%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4180269 um

.. image:: placed_congestion.png

The congestion map shows the hottest areas along the walls of the crossing and
at its two mouths, where the signals between bands U and L turn.

Timing
------

::

   worst slack max -0.657
   tns max -20.541
   u_back.u_fit.g_column[4].u_column.product[35]   7.96  8.62  -0.66 (VIOLATED)
   point_write[20]                                 8.00  8.64  -0.64 (VIOLATED)
   u_front.u_gather.g_stereo[2].u_scan.scanning    8.07  8.69  -0.61 (VIOLATED)

The worst path runs from a column's coefficient select through the
multiplier into its product register. About 2.4 ns of it is a chain of 22
single-fanout ``rebuffer*`` cells that timing repair left on the path, after
4.4 ns of real logic. The second group runs from the stereo hit buffer's read
data through the window compares into the space-point write enables.

In ``shift`` the worst paths are the raw ``rst_n`` through the test-mode
bypass into the index registers of the hit buffers, 9.1 ns against the 8.7 ns
bound on asynchronous inputs, because the reset net is not yet buffered as a
tree.

Result and next fixes
---------------------

The placed slack misses the target of -0.43 ns by 0.23 ns in ``func`` and
``bist``. Two repairs were tried on this database and kept out of the flow:
removing the rebuffer chains and repairing again without buffering gave
-0.75 ns, and repairing without buffering from the start gave -0.72 ns. The
cause is therefore in the logic depth. The next changes are in the RTL and
synthesis: adders mapped with a parallel-prefix structure (about 1.1 ns on the
multiplier path at ideal wires), and one more register stage between the
stereo read data and the window compares. The reset net needs a repair pass in
``shift``. Hold, the clock tree, routing and sign-off were not run.

Deviations from the plan in this run:

- The Metal5 straps over the standard-cell rows are left out. With them the
  grid generator ran for over 30 minutes or left rail channels unjoined.
  Metal5 is used only in the macro grids, and the rows join TopMetal1 through
  via stacks. IR drop was not analysed.
- The supply taps are 100 um TopMetal2 segments in the die margin, and every
  TopMetal2 line is 4.5 um wide.
- The bands are split 45 to 55 by height, not by their cell area.
