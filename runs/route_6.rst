route_6: the designed clock tree from synthesis to sign-off
===========================================================

The flow and RTL of commit 31f2778, from a clean checkout at 8 threads, the
first build of the designed clock tree to go through detailed routing, the ECO
and sign-off. Up to global routing it gave route_5's figures exactly. Two
changes followed on the same build, each rerunning only the stages after it:

- eedafef, final stage: the designed tree names each buffer and the net that
  it drives alike, and Yosys, Verilator and Icarus refused the netlist
  (``Cannot add cell \clock_band0 because a signal with the same name was
  already created``). The first sign-off run failed every check that reads
  ``final.v`` (gate-level simulation, equivalence, structure, crossings, power,
  IR, parasitics), and so did the own scan, reset, power and IR checks. The
  final stage now renames such nets, and sign-off ran again.
- 2cc13b2 and c470f32, ECO and after (route_6 ECO 2, below): the ECO renames
  those nets before it extracts, its clock session also balances ``ring_clk``,
  and its func session repairs with the typical corner loaded.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures (slow corner, func)
   * - synthesis
     - 1.4 min
     - 57,745 standard cells without buffers
   * - floorplan to global placement, stitching, constraint check
     - 6 min
     -
   * - detailed placement
     - 9 min
     - -0.20 ns, TNS -5.8 ns, 2.536 mm2 with the macros (73%)
   * - clock tree
     - 3.1 min
     - 237 gate clones, 3,690 cells; -2.38 ns, TNS -527 ns before setup repair
   * - shift repair
     - 1.7 min
     -
   * - global route
     - 18 min
     - -1.68 ns, TNS -187 ns, hold -0.15 ns (global-route parasitics), 2.692 mm2 (77%)
   * - detailed route
     - 52 min
     - 0 violations, 4.67 m of wire
   * - ECO, three sessions
     - 70 min
     - extracted: -2.77 ns before, -1.60 ns after; hold +0.035 ns slow, -0.007 ns fast
   * - final, views and sign-off
     - 2 min, 30 min, 27 min
     -

The detailed route took 52 minutes against route_2's 88. The ECO cut 4 chain
cells, inserted 196 and 24 hold buffers and 520 buffers on 798 nets, sized up
571 drivers against the extraction, and routed again in full with no
violation left after three antenna rounds.

Sign-off
--------

The second sign-off run, on the renamed netlist::

   SIGNOFF FAIL lemnos_tf (not signed off): 23 passed; failed: routing, drc, clocks, record; open: slack, electrical

Routing, DRC and the sign-off clock checks fail only because the pending list
still held route_2's rows for them ("nothing fails under the pending row
lemnos_tf:routing: remove the row"), and ``record`` because the recorded
figures were route_2's. Every item under them passed:

- routing: 0 opens of 75,371 signal nets, 0 shorts, 0 router rule violations.
  The Min_Area markers of route_2 are gone, which confirms the cause found in
  run routing_markers.
- DRC: 590 rules of the kit's deck, no marker. LVS: 0 opens, 0 shorts, both
  macros clean at their edges. Antennas: 0 nets.
- clocks: every clock-pin slew within its limit, ``clk`` port skew 0.261 ns at
  slow against 0.5 ns.
- IR: 3.60 mV (0.300%) on VDD and 3.52 mV (0.293%) on VSS against 1.6%, at
  27.14 mW on the workload.
- gate-level simulation of the synthesized and final netlists, the memory
  self-test among them, equivalence, crossings, structure, power.

The open items::

   setup/func/slow_1p08V_125C: -1.4851 ns (at least 0), u_front.g_stereo_buffer[1].u_buffer.read_data[6]$_DFF_P_/Q
     to u_front.u_gather.g_stereo[1].u_scan.scanning$_DFFE_PN0P_/D; 196 of 21914 endpoints miss, by 53.63 ns in all
   hold/func/fast_1p32V_m40C: -0.00299 ns, u_back.slot_word4[221]$_DFFE_PP_/Q to
     u_front.u_patterns.g_macro[1].u_memory.read_data[27]$_DFF_P_/SCD; 1 of 21707 endpoints miss
   setup/shift/slow_1p08V_125C: -0.33502 ns, scan_en to tdo$_DFF_NN0_/SCE; 1 of 32554 endpoints miss
   slew/func/slow_1p08V_125C: 25 pins over; worst place28960/A 4.407 ns (at most 2.507)
   capacitance/func/slow_1p08V_125C: 2 pins over; worst _83605_/Y 324.6 fF (at most 300)
   slew/func/typ_1p20V_25C: 6 pins over; worst u_front.g_axial_buffer[1].u_buffer.u_memory.u_ram/A_BIST_ADDR[0] 0.7572 ns (at most 0.476)

Against route_2, setup went from -2.61 to -1.49 ns, slow hold from -0.26 ns
to a pass, the shift mode's hold on ``scan_en`` (-0.23 ns) and recovery on the
reset bypass (-0.15 ns) to a pass, and the clock-pin slew at typical from
586 ps on 57 pins to a pass.

Setup by kind
.............

We timed the final database on the slow view's SPEF, which scales
resistance and both capacitances and so reads worse than sign-off (-1.77 ns,
TNS -135 ns). The 400 worst endpoints by kind:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst (ns)
   * - stereo scans (``scanning``, ``restart`` cone, after the macro data register)
     - 77
     - -1.77
   * - fit column products
     - 48
     - -1.64
   * - axial gather (``axial_count``, ``truncated``)
     - 17
     - -1.22
   * - ``u_back.result`` and chi-square
     - 26
     - -1.21
   * - index gates
     - 10
     - -0.91
   * - other gating checks (register-level and store gates)
     - 63
     - -0.88
   * - store writes and candidate counts
     - 22
     - -0.73
   * - hit-buffer index registers, track output, others
     - 137
     - -0.71

Against route_5's table of the same netlist at global route (placement
parasitics), the stereo scans, fit products and result sums read 0.6 to 1.2 ns
worse here, while the axial gather and the index gates stay near their
figures. The two tables rest on different wire models, so the difference is
only a guide. The axial gather's count has a fix in route_7 that has not been
routed yet.

Clock tree
----------

``check_clocks`` on the renamed netlist and the extracted design::

   func slow clk insertion 2.319 ns skew 0.655 ns worst slew 0.237 ns
     9490 sinks (26 macro clock pins), latest u_front.u_patterns.g_macro[1].u_memory.read_data[13]$_DFF_P_/CLK,
     earliest u_back.u_constants.g_macro[2].u_ram.read_pending$_DFF_PN0_/CLK
   func slow ring_clk insertion 1.695 ns skew 0.673 ns worst slew 0.199 ns
   FAIL clock tree: 3 of 9 mode and corner sessions failed; worst insertion 2.319 ns (clk in func slow),
     worst skew 0.673 ns (ring_clk in func slow), worst clock slew 0.237 ns (clk in func slow)

The designed tree of ``clk`` is within its insertion budget (2.32 ns against
3.0 ns, route_2 4.31 ns) but 0.055 ns over the skew limit at the slow corner
(route_2 0.92 ns), between P1's data register at the north edge and K2's
in the south row. The typical and fast corners pass.

The same check on the first netlist read 1.578 ns and 0.388 ns and passed
``clk``. That figure was wrong: it read the SPEF back without the clock nets
named like their drivers, so those wires timed unloaded. Sign-off's
``parasitics`` check found those nets without parasitics (3,141 nets), but
the guard of our check against clock nets without parasitics did not
trigger. Run clock_check_guard traced why and mended the guard. The ECO read its own
extraction the same way, so its clock balance (``clk`` at 1.19 to 1.58 ns in
its log) and its repairs worked on unloaded clock wires. Commit c470f32 renames
the nets at the start of the ECO, and the tree script names them apart from
its cells on the main line.

``ring_clk`` keeps the stock tree, whose sinks span 1.016 to 1.670 ns
(``u_ring.u_node.byte_index`` early, the ring core's ``write_data`` late),
and the ECO balanced only ``clk``.

Power and hot spots
-------------------

``check_ir`` with the maps of both rails (views stage)::

   workload power 27.438 mW (23.703 mW standard cells, 3.735 mW macros), 100.0% of pins annotated
   VDD: 3.64 mV at the workload's power, 4.55 mV (0.379%) at 1.25 times, limit 24 mV: pass
   VSS: 3.57 mV at the workload's power, 4.46 mV (0.372%) at 1.25 times, limit 24 mV: pass
   DROP hot spots: 0 bins of 850
   POWER hot spots: 17 bins of 850
   CLOCK hot spots: 49 bins of 850

.. list-table::
   :header-rows: 1

   * - figure
     - route_2 (stock tree)
     - route_6 (designed tree)
   * - cell power on the workload
     - 26.78 mW, 9.68 mW in 3,480 clock cells
     - 23.70 mW, 7.08 mW in 4,324 clock cells
   * - worst drop VDD / VSS at the workload's power
     - 4.25 / 4.48 mV
     - 3.64 / 3.57 mV
   * - median bin VDD / VSS
     - 3.12 / 2.92 mV
     - 2.67 / 2.57 mV
   * - drop hot spots (plan, section Drop hot spots)
     - 19
     - 0
   * - power hot spots, clock-crowded bins
     - 16, 32
     - 17, 49

The drop hot spots of route_2 lay beside the delay buffers of the stock tree
and the store clock's buffers in the crossing. The designed tree has no
delay buffers and no gates gathered at the root, and no bin now reaches 1.5
times the median drop or 5 times the median local drop. Clock cells now
gather at the sixteen zone taps by design, which the clock-cell map shows as
49 crowded bins (up to 38 cells), and the power hot spots are the taps of band
L beside the fit array (clock gate buffers of ``sg13g2_buf_16``, up to 6.4
times the mean bin power). Their local drop stays under 0.9 mV. The grid was
not changed in this run.

.. image:: route_6_ir_VDD.png
.. image:: route_6_ir_VSS.png
.. image:: route_6_power_density.png
.. image:: route_6_clock_cells.png

Views
-----

``make views`` wrote the GDS, LEF, netlist, Liberty and SPEF per corner and
the SDC per mode. ``check_lef`` passed (pins on their edges and layers, taps,
obstructions, and its self-test), and ``check_timing_model`` read 442 arcs per
corner within 0.5 ps of the database. The saturation check passed: 8 hit
buffers with 768 writes each, 8 fit columns busy 18,432 cycles in 3 stretches.

.. image:: route_6_layout.png

Release runs
------------

The release commit f4487be is 31f2778 with the final stage of eedafef, the
pending list of this run, its figures in the recorded table and the
documents. The two sign-off runs below were made from 9598492, which differs
from it in documents only. Its stage keys
equal those of this build, so both runs below read route_6's database::

   signoff run signoff/lemnos_tf.toml -j 8
   SIGNOFF OPEN lemnos_tf (not signed off): 27 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

   signoff run signoff/lemnos_tf.toml --release -j 6
   FAIL  electrical   15 of 28 items passed
   FAIL  slack        54 of 60 items passed
   SIGNOFF FAIL lemnos_tf (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

ECO 2
-----

The ECO and the stages after it ran again on route_6's routed database with
the scripts of c470f32, which rename the colliding nets before the first
extraction, balance ``ring_clk`` and repair with the typical corner loaded.
A first rerun with 2cc13b2 alone was stopped in its func session once the
naming fault was found. The ECO's own figures, on its extraction::

   Nets renamed apart from an instance of the same name: 3453
   Clock clk: 9490 sinks, latest arrival 2.173 ns, earliest 1.639, median 1.973
   Clock clk: planned range 1.789 to 2.205 ns
   Clock ring_clk: 442 sinks, latest arrival 1.670 ns, earliest 1.016, median 1.482
   Clock ring_clk: planned range 1.292 to 1.670 ns
   ECO after, func, slow: setup -1.943 ns, hold 0.092 ns, slew 51, capacitance 1, fanout 5
   ECO after, func, fast: setup 2.877 ns, hold -0.030 ns, slew 4, capacitance 0, fanout 5
   ECO after, func, typ: setup 1.898 ns, hold 0.014 ns, slew 8, capacitance 0, fanout 5

With the clock nets loaded, the ECO reads -1.94 ns where the first ECO read
-1.60 ns on unloaded clock wires, so the first ECO's figures were optimistic.
The balance planned both clocks within 0.42 ns. Its final stage, views,
sign-off run and own checks did not finish within the session, so no sign-off
figure of ECO 2 is recorded here.

Not run
-------

The hold and shift-setup items were not repaired by hand. The slew misses on
long nets come after the ECO's single round: its repair sizes against the
extraction of the route before it, and the full route after it moves the
wires again (run eco_gap).
