Lemnos-TF chip integration
==========================

Lemnos-TF is one flat hard block in IHP SG13G2 with 13 SRAM macros. Its core
runs on ``clk`` at 115 MHz at the slow corner, its register ring on
``ring_clk`` at 25 MHz, and its test access port on ``tck``. These notes give
what the chip needs to place, supply, clock, time and test the block. Ports,
word formats and register behaviour are in the interface specification
(document "Lemnos-TF interface specification"), and the structure in the plan
(document "Lemnos-TF plan").

Every figure below comes from run route_6, the build of release 1.0, either
from its own reports or from views written from its final database, and each
table says which. Its stages up to the ECO were built from a clean checkout
of 31f2778 (RTL of 25a1f96), and its final stage by the script of eedafef.
route_6 is not signed off, so these figures will change with the next run
(see Open misses).

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/lemnos_tf/views/`` and checks them before the stage ends.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - ``lemnos_tf.gds``
     - layout
   * - ``lemnos_tf.v``
     - final netlist with the scan chains stitched
   * - ``lemnos_tf.lef``
     - abstract with signal pins, supply taps and obstructions
   * - ``lemnos_tf_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of mode ``func``, one per corner
   * - ``lemnos_tf_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics, one per corner
   * - ``lemnos_tf_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - constraints of each mode as read on the built tree
   * - ``ir_VDD.png``, ``ir_VSS.png``
     - static drop map of each rail at the power-virus workload, typical corner
   * - ``ir_bins.csv``
     - drop, cell power and clock cells per 50 um bin

The stage writes the IR maps through ``make ir_maps`` (the target that the
make variable ``VIEWS_IR_MAP`` names), from the same analysis that
``check_ir`` reads.

Outline and orientation
-----------------------

The outline is 2,306.88 x 1,549.80 um (3.575 mm2), with the core 10 um inside
it. The views describe the block in R0 with its origin at the lower left
corner. R0, MX, MY and R180 keep its TopMetal1 straps vertical and its
TopMetal2 straps horizontal, as the kit prefers, while a quarter turn would
not. The views were made and checked in R0 only.

Pins
....

Every signal pin is a 0.20 x 0.72 um shape on the outline, on Metal3 on the
west and east edges and on Metal4 on the north and south edges, 4.2 um
(Metal3) or 4.32 um (Metal4) from the next. Within a group the pins follow the
order of the table's port list with bus bits from bit 0 upwards, towards
increasing coordinates. Positions are the pin centres, measured on the LEF
abstract of route_6's final database.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - span along the edge (um)
   * - west
     - Metal3
     - ``stereo_valid``, ``stereo_ready``, ``stereo_data[31:0]``
     - 34
     - y 458.22 to 596.82
   * - west
     - Metal3
     - ``axial_valid``, ``axial_ready``, ``axial_data[31:0]``
     - 34
     - y 1,042.02 to 1,180.62
   * - west
     - Metal3
     - ``road_valid``, ``road_ready``, ``road_data[15:0]``
     - 18
     - y 1,252.02 to 1,323.42
   * - east
     - Metal3
     - ``track_valid``, ``track_ready``, ``track_last``, ``track_data[63:0]``
     - 67
     - y 223.02 to 500.22
   * - north
     - Metal4
     - ``clk``, ``rst_n``
     - 2
     - x 1,227.36 and 1,231.68
   * - north
     - Metal4
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_data[7:0]``, ``ring_in_frame``,
       ``ring_out_data[7:0]``, ``ring_out_frame``
     - 20
     - x 1,244.64 to 1,326.72
   * - south
     - Metal4
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - x 436.80 to 510.24
   * - south
     - Metal4
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - 5
     - x 691.68 to 708.96

The pins carry no antenna values in the LEF. The chip should place an antenna
diode beside each of its gates that a block output drives and on each of its
nets that reaches a block input, because its own antenna check cannot see the
block's side of the net.

Supply
------

Each rail enters at five taps on TopMetal2, 100 um long along the edge and
4.5 um deep, each centred on a TopMetal1 strap of its own net.

.. list-table::
   :header-rows: 1

   * - net
     - north edge, x (um)
     - south edge, x (um)
   * - ``VDD``
     - 172.58 to 272.58, 1,122.58 to 1,222.58, 2,022.58 to 2,122.58
     - 622.58 to 722.58, 1,572.58 to 1,672.58
   * - ``VSS``
     - 647.58 to 747.58, 1,547.58 to 1,647.58
     - 197.58 to 297.58, 1,097.58 to 1,197.58, 2,047.58 to 2,147.58

Inside the block, TopMetal1 straps 4.0 um wide run the full height and
TopMetal2 straps 4.5 um wide run nearly the full width. On both layers the
two nets alternate every 25 um. The rows join TopMetal1 through via stacks
and through 1.2 um Metal5 straps, one per net every ten rows, and the macros
take Metal5 straps of their own.

The chip's grid must join every one of the ten taps with TopMetal2 of its own
net over the tap's full length. Sign-off placed an ideal source on each tap
and read a worst static drop of 3.60 mV (0.300%) on ``VDD`` and 3.52 mV on
``VSS`` at the workload's 27.1 mW (typical corner), against the
specification's 1.6%. At 1.25 times that power ``check_ir`` read 4.55 mV
(0.379%) and found no drop hot spot among the 850 bins of 50 um, and
``check_ir_bist`` read 1.29 mV for the self-test run (all run route_6). The
drop from the chip's pads to the taps adds to these figures. At the workload
each rail carries about 23 mA, or 4.5 mA a tap if the taps share it evenly.

Keep-outs
---------

- Metal1 to Metal5 are obstructed over the whole outline. No chip wire may
  cross the block on them.
- TopMetal1 and TopMetal2 carry the block's grid over the whole outline, and
  the LEF lists each strap as an obstruction. The gaps between straps belong
  to the block's grid, so no routing layer is free over the block.
- The TopMetal1 straps end on the north and south edges. Chip shapes on
  TopMetal1 and TopMetal2 next to the outline keep the kit's spacing from them
  (1.64 um and 2.0 um).
- No placement halo is needed for the well rules, because the block's rows
  stop 10 um inside the outline. Pins need room for access on their own layer
  outside the outline.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period, ``func`` and ``bist`` / ``shift`` (ns)
     - insertion, slow / typ / fast (ns)
     - skew, slow / typ / fast (ns)
     - mean arrival at the registers, slow (ns)
   * - ``clk``
     - 8.695 / 40
     - 2.32 / 1.48 / 0.98
     - 0.66 / 0.42 / 0.27
     - 1.84
   * - ``ring_clk``
     - 40 / 40
     - 1.70 / 1.08 / 0.72
     - 0.67 / 0.43 / 0.30
     - 1.28
   * - ``tck``
     - 40 / 40
     - 0.95 / 0.62 / 0.42
     - 0.15 / 0.10 / 0.07
     - 0.80

Insertion and skew are route_6's figures from ``check_clocks``, over every
sink including the macros' clock pins, on the corner parasitics of the views
(resistance and capacitance scaled by corner). Every insertion is within the
specification's 3.0 ns, but the ``clk`` and ``ring_clk`` skews at the slow
corner are over its 0.6 ns. The mean arrivals are sign-off's for route_6. The
timing models carry the timer's minimum and maximum clock tree paths of each
clock (``clk`` 1.49 to 2.15 ns at slow, 0.94 to 1.37 ns at typical, 0.63 to
0.91 ns at fast), and the chip's tree should balance its own registers against
them.

The three clocks are asynchronous to each other. Every crossing inside the
block is a handshake or a two-stage synchronizer, so the chip needs no phase
relation between them.

Port budgets
............

Each budget counts from the mean clock arrival at the block's registers. An
input budget is the time the chip may take after that arrival to reach the
pin, and an output budget the time it needs after the pin. Every ``-min``
budget is 0 ns. Mode ``bist`` has the same budgets as ``func``, and in mode
``shift`` every ``clk`` port has 16 ns at the 40 ns period.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - inputs, ``-max`` (ns)
     - outputs, ``-max`` (ns)
   * - cluster streams (``axial_*``, ``stereo_*``)
     - ``clk``
     - 3.5
     - 3.9
   * - roads (``road_*``)
     - ``clk``
     - 4.3
     - 3.9
   * - tracks (``track_*``)
     - ``clk``
     - 4.3
     - 3.9
   * - register ring (``ring_in_*``, ``ring_out_*``)
     - ``ring_clk``
     - 16.0
     - 16.0
   * - test access port (``tms``, ``tdi``, ``tdo``)
     - ``tck``
     - 16.0
     - 16.0
   * - scan chain k (``scan_in[k]``, ``scan_out[k]``)
     - clock of chain k
     - 16.0
     - 16.0

``tdo`` changes on the falling edge of ``tck`` and is sampled on the rising
edge, so its path from the falling edge has half a period less the 16 ns.
``test_mode`` is static. ``scan_en`` is held low outside scan, and in mode
``shift`` it has 16 ns against each of the three clocks.

Resets
......

All three resets are active low and asynchronous, each with its own
synchronizer. Memory contents survive every reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - ``rst_n``
     - 4 ``ring_clk`` periods (160 ns), with ``clk`` running
     - the core, including the self-test controller and its status
   * - ``ring_rst_n``
     - 4 ``ring_clk`` periods, with ``ring_clk`` running
     - ring registers, frame state, a pending memory write
   * - ``trst_n``
     - 4 ``tck`` periods, with ``tck`` running
     - the TAP controller and its registers

The raw ``rst_n`` drops ``axial_ready``, ``stereo_ready``, ``road_ready`` and
``track_valid`` at once. The core leaves reset at the second ``clk`` edge
after ``rst_n`` rises, and the ring and the TAP at the second edge of their
own clocks. A start-up runs:

1. Hold all three resets low with the clocks running, for the times above.
2. Release them. Each domain leaves reset on its own, and after a core reset
   ``road_ready`` stays low until the core has received the ring's settings
   once.
3. Program the ring registers, then load the pattern and constant memories as
   in Register ring below.
4. On each stream, send an end-of-event marker of event N-1 ahead of event N.
   The block discards each stream up to its first marker after every core
   reset.

Scan
----

With ``test_mode`` high the reset synchronizers are bypassed, every clock runs
at 25 MHz (mode ``shift``), and ``scan_en`` selects shift. The tester holds
all three resets inactive while it shifts and captures. In functional use
both are held low.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - last flop
   * - 0 to 5
     - ``clk``
     - 1,577, 1,577, 1,578, 1,577, 1,577, 1,578
     - core registers
   * - 6
     - ``ring_clk``
     - 442
     - ``ring_out_frame`` register
   * - 7
     - ``tck``
     - 66
     - ``tdo`` register, falling edge

Lengths are from route_6's scan chain report (9,972 flops), and the scan
shift simulation of its final netlist shifts each chain by exactly that
length. Every clock gate and scan flop takes ``scan_en`` as its test enable.

Test access port
................

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 0101, Test-Logic-Reset selects ``IDCODE``, and ``tdo`` changes on the
falling edge of ``tck``.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0001
     - 32 bits, 0x14C5403F
   * - ``MBIST_CTRL``
     - 1000
     - 1 bit, Update-DR with 1 starts a self-test run
   * - ``MBIST_STATUS``
     - 1001
     - 16 bits: bit 0 done, bit 1 fail, bit 2 busy, bits 15:3 one fail bit
       per macro (A0 to A4, S0 to S2, P0, P1, K0 to K2)
   * - ``BYPASS``
     - 1111 and every other code
     - 1 bit

Memory self-test
................

The self-test runs March C- on all 13 macros, one macro of each floorplan row
at a time, in four groups. A run takes 4 x 5,120 = 20,480 ``clk`` cycles plus
a few cycles per group, about 178 us at 8.695 ns. In the ``mbist`` bench case
on route_6's final netlist, the status read busy 20,469 cycles and done 20,566
cycles after the start (the status is polled, so the end lies between).

1. Set ``CONTROL.pause`` over the ring and wait for ``STATUS.drained``. A run
   on a core that is not drained gives undefined tracks.
2. Load ``MBIST_CTRL`` and shift a 1 through Update-DR.
3. Load ``MBIST_STATUS`` and poll until done is set and busy clear. Fail and
   the per-macro bits give the result. A second start while busy is ignored.
4. The run leaves every macro filled with zeros. Reset the core, load the
   patterns and constants again, and clear pause.

While it runs, the three input readies and ``track_valid`` are low.

Register ring
-------------

The ring joins the twelve wedge chips in a loop. Each chip forwards every
byte and frame bit from ``ring_in_*`` to ``ring_out_*`` two ``ring_clk``
cycles later. A frame is 11 bytes with ``ring_in_frame`` high on each, and at
least one idle byte between frames.

.. list-table::
   :header-rows: 1

   * - byte
     - contents
   * - 0
     - hop count, acted on at 0 and forwarded less one
   * - 1
     - bit 7 write (1) or read (0), bits 6:4 target, bits 1:0 address[9:8]
   * - 2
     - address[7:0]
   * - 3 to 10
     - data[7:0] to data[63:56]

Targets are 0 for the registers, 1 for the pattern memory (address = pattern
number), and 2, 3 and 4 for the constant macros K0, K1 and K2 (address bits
8:0). A read of a register returns its value in data bytes 3 to 10 on the way
out.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - reset value
   * - 0x00
     - ``ID``
     - read
     - 0x4C544631
   * - 0x01
     - ``CONTROL``, bit 0 pause
     - read, write
     - 0
   * - 0x02
     - ``STATUS``, bit 0 drained, bit 1 memory write pending
     - read
     - 0
   * - 0x03
     - ``ERROR``, bits 3:0
     - read, write 1 to clear
     - 0
   * - 0x04
     - ``CHI2_CUT``
     - read, write
     - 0xFFFFFFFF
   * - 0x05 to 0x07
     - ``WINDOW_0`` to ``WINDOW_2``, low bound in bits 15:0, high in 31:16
     - read, write
     - 0x0040FFC0

A register write reaches the core within 32 ``ring_clk`` cycles after its
frame ends. Memories are written only while the core is drained:

1. Write ``CONTROL.pause`` = 1 and poll ``STATUS.drained``. After a core
   reset, poll it only from 32 ``ring_clk`` cycles after the pause frame ends.
2. Send each memory write at least 20 ``ring_clk`` cycles after the last (from
   the eleventh byte of one frame to the eleventh byte of the next), or poll
   ``STATUS`` bit 1 between them. A refused write sets ``ERROR`` bit 0 or
   bit 1 and leaves the memory unchanged.
3. Clear pause after the last write has been done.

Timing model
------------

Each model is written in a session of its own with one corner loaded, from
the ``func`` constraints without input drivers and output loads, so that the
chip adds its own. Each SPEF has that corner's resistance and capacitance.

.. list-table::
   :header-rows: 1

   * - view
     - standard cells
     - SRAM macros
     - resistance, ground and coupling capacitance
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - 1.17, 1.14, 1.11
   * - typ
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - 1.0
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - 0.83, 0.86, 0.90

The extraction reads the kit's OpenRCX rules for nominal RC, the set that
sign-off reads too, and scales the result. The factors come from the kit's
second set of rules, which has a nominal, a maximum and a minimum file.
Against its nominal file, the wire resistance of Metal2 to Metal5 is 17%
higher and lower, and on route_2's layout the total ground capacitance is 14%
higher and lower and the coupling capacitance 11% higher and 10% lower
(``flow/view_rc_factors.py`` recomputes them from a routed database, which was
not done again for route_6). The resistance factor reaches the via cuts too,
although the kit gives them no corner. Sign-off's own parasitics of route_6
scale the capacitance alone, by 1.12 and 0.88, so the slow views are somewhat
slower and the fast views somewhat faster than sign-off's timing.

``check_timing_model`` reads each model against the final database at the
same corner, with the same SPEF and constraints, and fails beyond 10 ps.
Setup and hold come from the slack of each input against every register it
reaches, and clock-to-output from the latest arrival at each output.

On the views written from route_6's final database, each of the three models
has 442 setup, hold and clock-to-output arcs, and they lie within 0.5 ps
(slow), 0.3 ps (typical) and 0.2 ps (fast) of the database. The worst arc of
each group, counted from the block's clock pin:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - setup, slow / typ / fast (ns)
     - hold, slow / typ / fast (ns)
     - clock-to-output, slow / typ / fast (ns)
   * - ``axial_valid``, ``axial_data``, ``stereo_valid``, ``stereo_data``
     - ``clk``
     - 0.34 / 0.19 / 0.11
     - 1.03 / 0.66 / 0.44
     -
   * - ``axial_ready``, ``stereo_ready``
     - ``clk``
     -
     -
     - 4.51 / 2.79 / 1.78
   * - ``road_valid``, ``road_data``
     - ``clk``
     - -0.13 / -0.15 / -0.12
     - 1.52 / 0.97 / 0.64
     -
   * - ``road_ready``
     - ``clk``
     -
     -
     - 4.92 / 2.93 / 1.83
   * - ``track_ready``
     - ``clk``
     - 0.69 / 0.38 / 0.22
     - 1.02 / 0.64 / 0.44
     -
   * - ``track_valid``, ``track_last``, ``track_data``
     - ``clk``
     -
     -
     - 5.77 / 3.52 / 2.22
   * - ``ring_in_data``, ``ring_in_frame``
     - ``ring_clk``
     - -0.03 / -0.04 / -0.06
     - 0.28 / 0.19 / 0.14
     -
   * - ``ring_out_data``, ``ring_out_frame``
     - ``ring_clk``
     -
     -
     - 2.03 / 1.28 / 0.88
   * - ``tms``, ``tdi``
     - ``tck``
     - 0.86 / 0.51 / 0.31
     - 0.19 / 0.15 / 0.11
     -
   * - ``tdo``, from the falling edge
     - ``tck``
     -
     -
     - 1.38 / 0.87 / 0.58
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``clk``
     -
     - 1.48 / 0.94 / 0.63
     - 3.32 / 2.06 / 1.33
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``ring_clk``
     -
     - 0.91 / 0.59 / 0.41
     - 2.31 / 1.44 / 0.96
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``tck``
     -
     - -0.12 / -0.05 / -0.02
     - 1.38 / 0.87 / 0.58
   * - ``rst_n``, ``ring_rst_n``, ``trst_n``
     - own clock
     - -1.03, -0.84, -0.50 at slow
     -
     -

Before using the models, note that:

- They hold mode ``func`` only, with ``scan_en`` and ``test_mode`` at 0.
  These two ports and the 33 data bits that the specification ignores have no
  arcs. Shift and self-test are timed with their own SDC views.
- They hold no derates and no clock uncertainty. Inside the block, sign-off
  uses 5% derates on cells and nets and 0.25 ns (setup) and 0.05 ns (hold) of
  uncertainty.
- Each output has its latest clock-to-output only, so hold at the chip uses
  that late figure. The earliest output arrivals must be checked separately.
  From ``clk`` they are 2.38 ns at slow and 0.99 ns at fast, from ``ring_clk``
  1.70 and 0.71 ns, and from ``tck`` 1.34 and 0.56 ns.
- Setup of ``scan_in`` and ``scan_out`` is cut in ``func``, so these ports
  have hold and clock-to-output arcs only.
- The setup arcs of ``rst_n``, ``ring_rst_n`` and ``trst_n`` come from the
  block's bound on its reset paths (8.695 ns, clock latency ignored). Each
  reset passes its own synchronizer, so the chip can treat them as
  asynchronous.
- ``rst_n`` has combinational arcs to the three input readies and
  ``track_valid``, which the raw reset drops at once.
- The block's own register-to-register paths are not in the model, and
  route_6 misses some of them (see Open misses).
- The fast SRAM view is characterized at -55 C, while the cells' fast view
  is at -40 C. There is no SRAM view at -40 C.

Open misses
-----------

Each miss below is open in route_6, as its sign-off run and ``check_clocks``
report it. Routing, the kit's DRC, LVS and the antenna check are clean.

.. list-table::
   :header-rows: 1

   * - item
     - route_6 figure
   * - setup, ``func`` and ``bist``, slow corner
     - -1.49 ns on 196 endpoints (-53.6 ns in all), worst from a stereo
       buffer's read data register to its scan's ``scanning`` flag
   * - setup, ``shift``, slow corner
     - -0.34 ns from ``scan_en`` to the scan enable of the ``tdo`` register
   * - hold, fast corner
     - -0.003 ns on one scan data pin, a pattern macro's read data register,
       in every mode
   * - slew and capacitance
     - 25 pins over the slew limit at slow (worst 4.41 ns against 2.51 ns)
       and 2 over capacitance (worst 325 fF against 300 fF), 6 macro pins
       over the typical limit of 0.476 ns (worst 0.757 ns) and 3 over the
       fast limit of 0.38 ns (worst 0.614 ns)
   * - port buffers
     - 29 ports reach logic with no buffer next to the pin
   * - ``clk`` and ``ring_clk`` skew
     - 0.66 ns and 0.67 ns at slow against 0.6 ns
   * - cell count
     - 57,745 standard cells at synthesis, against about 33,000 in the
       requirements (the plan, section Cell count, revises the estimate to
       about 58,000)
