Lemnos-TF plan
==============

Lemnos-TF is the processing core of one wedge chip of the silicon vertex
trigger. It stores two events of axial and stereo clusters, takes the roads
found by the pattern-recognition chip, forms space points, fits every
combination of one candidate per layer with a linearized fit, and sends the
tracks that pass a chi-square cut. It is one flat block in IHP SG13G2 with 13
SRAM macros and a 115 MHz core clock at the slow corner (1.08 V, 125 C).

The ports, word formats, registers and reset behaviour are given in the
interface specification (document "Lemnos-TF interface specification"). This
document gives the structure, the clocking, the pipeline and the floorplan,
and derives the main sizes and margins.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``bist``
     - ``shift``
     - use
   * - ``clk``
     - 8.695 ns
     - 8.695 ns
     - 40 ns
     - core
   * - ``ring_clk``
     - 40 ns
     - 40 ns
     - 40 ns
     - register ring, asynchronous to ``clk``
   * - ``tck``
     - 40 ns
     - 40 ns
     - 40 ns
     - test access port, asynchronous to both

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns on every clock in
every mode, with 5% on-chip variation derates on cells and nets. ``func`` is
the main mode. ``bist`` runs the memory self-test at the functional clock.
``shift`` runs every clock at 25 MHz with ``test_mode`` high, and scan chain k
is timed on its own clock (chains 0 to 5 on ``clk``, 6 on ``ring_clk``, 7 on
``tck``).

Crossings
.........

Every transfer between ``clk``, ``ring_clk`` and ``tck`` is a four-phase
level handshake or a two-stage synchronizer of a level. Request and
acknowledge reset to 0, the receiver acts on a request that is high while its
own acknowledge is low, and the held data sits in flops without reset. We
chose this over a toggle handshake because a reset of one side alone would
then lose a write or invent one. The crossings are:

- ring to core: one channel carrying either a memory write or a snapshot of
  all core settings (pause, chi-square cut, window bounds);
- core to ring: the drained status, through a synchronizer;
- TAP to core: the self-test start, a handshake;
- core to TAP: the self-test status, whose done bit is synchronized and whose
  other bits are stable while done is high.

Each crossing path is bounded to one ``clk`` period with
``set_max_delay -ignore_clock_latency`` and has its hold check removed.

Resets
......

Each domain has its own active-low reset and its own two-stage synchronizer,
bypassed by ``test_mode`` in scan test. The ring and TAP resets assert at once
and release at the second edge of their clock. The core reset is synchronized
on both edges, because an asynchronous assertion could move a selected
macro's address and enable inside their setup and hold window and disturb
stored patterns and constants. The raw ``rst_n`` still drops the port
handshakes at once.

The minimum core reset is 4 ``ring_clk`` periods. The core side of the ring
handshake must be cleared long enough for the ring side to see its
acknowledge low, which takes two ``ring_clk`` edges through the synchronizer
plus one for the request to fall. The two ``clk`` edges of the core
synchronizer are far shorter. The ring and TAP resets need 4 periods of their
own clock for the same reason.

Memories
--------

.. list-table::
   :header-rows: 1

   * - name
     - macro
     - count
     - contents
   * - A0 to A4
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 5
     - axial hit buffers, bank 0 at addresses 0 to 255, bank 1 at 256 to 511
   * - S0 to S2
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 3
     - stereo hit buffers, banked as above
   * - P0, P1
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - patterns 0 to 511 and 512 to 1023
   * - K0 to K2
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 3
     - 64 sectors of 8 constant words, 192 bits across the three macros

Every macro sits behind one wrapper module with its clock gate, an output
register and the self-test compare. The read data goes straight into a flop
with no logic in front of it, because the macro's clock-to-output at the slow
corner is 6.4 ns of the 8.695 ns period. That flop is clocked through a gate
opened by the read of the cycle before, so it holds the data until the next
read. ``A_DLY`` is tied high. ``A_CLK`` and ``A_BIST_CLK`` share the gated
clock. The self-test controller drives the macros' own ``A_BIST_*`` pins.

Units and pipeline
------------------

The front end takes the three streams, fills the hit buffers and gathers each
road's candidates. The back end holds two candidate slots, enumerates the
combinations, fits them and sends the records. The ring interface, the TAP
and the self-test controller sit beside them.

Input stage
...........

Each stream is registered at the port and passes a two-word buffer. After a
core reset each stream is aligned to the others by its end-of-event markers
before anything is stored. A cluster is written to its layer's hit buffer in
arrival order, and the superstrip index of that layer and bank is updated: 16
start addresses, each with a valid bit, and a 9-bit cluster count. A
superstrip whose start is not yet set starts at the count, so a superstrip
holding all 256 clusters of a bank is not read as empty. A read of the same
macro by the gathering wins over a write.

Candidate gathering
...................

For each road the pattern is read from P0 or P1, the five axial superstrips are
looked up in the index, and the five axial layers are read in parallel, at
most 8 candidates each. On the three paired layers the stereo layer is then
scanned from the first cluster at or above the first window's low end until
the first cluster past the last window's high end. Each stereo cluster is
compared with all axial windows at once, so one cluster can form several space
points in one cycle. There is no read limit.

When the first axial candidate arrives, the stereo index gives the start and
the end of the superstrip that holds the first window's low end. A superstrip
of up to 6 clusters is read linearly from its start. A larger one is first
searched for the first cluster at or above the low end. The position of a read
is known two cycles after its address, so we send one probe per cycle without
waiting for the results:

- The probes cut the superstrip into blocks of 7, 4 and 3 clusters, or of 4
  and 3 when it holds at most 10. Each probe reads the last cluster of its
  block, and linear reads start after the last block.
- A probe at or above the low end cancels every read sent after it. Its block
  is then read linearly, except a block of 7, which is cut once more into 3
  and 4.
- A probe at or past the end of the superstrip is not read and counts as at or
  above the low end.

The linear reads then reach the first cluster at or above the low end at most
6 cycles after the scan starts when up to 17 clusters of the superstrip lie
ahead of it, and one cycle later for each further cluster. The clusters that
are skipped lie below every window, so the space points and their order are
those of a scan of the whole superstrip.

A search adds at most 4 reads (probes and cancelled reads). The last window
ends at most the high bound above the top of the paired axial superstrip, so
the scan stops at the latest on the first cluster of the stereo superstrip
after that point. Its index entry is looked up in the cycle after the launch.
If that cluster lies at bank address 252 or above and the first window's
superstrip starts at one of the first 5 addresses, the superstrip is read
linearly. A scan therefore reads at most the 256 clusters of a bank, which
fits in the 256 fit cycles of a capped road.

Candidate store and enumerator
..............................

The store has two road slots used in turn. The gathering fills one while the
fit works on the other. Each slot also holds words 0 and 4 of its sector's
constants, prefetched when the road's pattern is known. The enumerator steps
through the combinations with layer 0 fastest, capped at 64, and moves to the
next ready slot with no idle cycle.

Linearized fit
..............

Eight columns each compute a dot product of the eight coordinates with the
sector's coefficients plus an offset. ``MULTS_PER_COLUMN`` sets the
multipliers per column, 2 in this design, so a combination takes 4 cycles. In
cycle k the coordinates 2k and 2k+1 are broadcast from registers duplicated per
column pair, and the coefficients come from constant word k (word 0 from the
slot, words 1 to 3 read from K0 to K2 in the cycles before). The products are
registered, and the accumulator adds both products in one cycle. The fourth
cycle of the constant port is free and serves prefetches and ring writes.

One squarer is shared by the three residuals over three cycles, and the sum
is compared with the cut.

Output
......

A skid buffer holds four records of two beats. The enumerator issues a
combination only when the records already in flight will fit, so the fit
pipeline never stalls in the middle. Backpressure therefore stops the
enumerator, then fills the candidate store, and then stops the road input.

Latency
.......

For a one-combination road entering an idle pipeline, the plan counts 9 edges
from acceptance to the commit of its candidates (port register 1, pattern read
2, index lookup and axial read 2, stereo lookup and read 2, window compare and
commit 2) and about 15 from the commit to the last track beat (coordinate
select 1, fit 4 plus 2, chi-square 4, output 2, plus the slot hand-over). That
is about 24 against the limit of 28. The latency runs measure 22 cycles plus
one for each cycle that the stereo scan needs to reach the window (26 with 4
clusters read ahead of it).

A superstrip of up to 6 clusters is read linearly, so at most 6 cycles are
added there. The search of a larger superstrip adds at most 6 while up to 17
of its clusters lie ahead of the window (5 when it holds at most 10). A
superstrip of 16 clusters, the average of a full bank, therefore meets the
limit wherever the window lies, and the bench run ``latency_full`` gives 28.
The limit is missed with 18 or more clusters ahead of the window in one
superstrip, and with 7 or more where the read limit leaves the search out.

The scan of a paired layer starts once every axial candidate's window is
stored, and the candidates arrive one a cycle, so each candidate after the
third adds a cycle (29 cycles with 6 candidates in ``latency_full``, 31 with
8). The scan then reads on to the top of the last candidate's window, so each
stereo cluster between the first window and the last adds one more (40 to 47
cycles with 9 to 14 of them).

Register ring and self-test
---------------------------

The ring node forwards every byte after two ``ring_clk`` cycles, acts on
frames whose hop count is 0, and holds the registers. A memory write frame is
taken only while the core is drained, and is sent to the core by the
handshake. Settings snapshots follow each other on the same handshake whenever
no write is pending.

The TAP holds the self-test start and status registers. The March C-
controller runs on ``clk`` and tests one macro of each floorplan row at a
time, in four groups, so that no row carries the self-test current of all its
macros at once.

Clock gating
------------

``clk`` enters at the north edge centre and runs down the central crossing.
Unit clock gates (``sg13g2_slgcp_1``, test enable from ``scan_en``) serve the
fit array, the enumerator and store, the gathering, each hit buffer's write side
and index, the output and the self-test controller. Synthesis adds
register-level gates with the same cell and its test enable tied low, which scan
insertion joins to ``scan_en`` so that gated registers shift. The gates stand at
the taps of the clock trunk near their registers, and a gate whose registers lie
in both bands or spread over a band is cloned per region, so that the trunk
above them is shared by launch and capture.

Up to route_3 the tree was built by the stock tree builder, with the unit gates
beside their enable logic. It balanced the gated branches against the free ones
with chains of its largest buffer, up to 19 on free registers, and estimated its
wires at about half the capacitance that the routed clock nets extracted to. The
designed tree below replaces it (run clock_tree_3).

Clock tree budget
-----------------

``clk`` is distributed by a designed tree: a trunk from the north edge down the
central crossing and out along both bands, clock gates at the trunk taps, and
leaf clusters near the registers. Every path below the zone buffers has the same
number of cells, so the gated and the free branches are balanced by structure
and no delay chains are needed. The budget below must hold at every corner, with
the macro clock pins counted as sinks, within the specification's 3.0 ns of
insertion and 0.6 ns of skew at the slow corner.

Regions and zones
.................

The macro rows split the core into two bands, U (between rows N and M1) and L
(between M2 and S). Cells in the crossing belong to the band on their side of
the line between rows M1 and M2, and cells in the north and south gaps to the
band that the gap opens onto. A region is one band, so no driver below the trunk
reaches across a macro row. Each band is cut into 4 zones of equal width
(572 um), which gives 8 zones, each with its own tap.

.. list-table::
   :header-rows: 1

   * - point
     - place (um)
     - drives
   * - root buffer
     - 1227, 1518 (north gap, below the ``clk`` pin)
     - the trunk down the crossing
   * - crossing buffer
     - 1227, 812 (midline of M1 and M2)
     - one band buffer per band
   * - band buffers
     - 1227, 1176 (band U) and 1227, 411 (band L)
     - a west and an east side buffer
   * - side buffers
     - x = 582 and 1725 on the band's centre line, midway between two zones
     - the zone buffers of those two zones
   * - zone buffers
     - zone centres, x = 296, 868, 1439, 2011
     - tap buffers and parent gates of the zone, at most 8
   * - tap buffers
     - beside the zone buffer
     - up to 8 gates of the zone

The side buffers stand midway between their zones, so the two arms below each
are equally long and the near zone is not early.

Levels
......

Each sink has one of four paths, each with five cells below the zone buffer.
The branches behind two gates take the zone buffer's net and skip the tap buffer,
so the late branches are shortened rather than the early ones padded. Only the 57
free registers get a stand-in for the gate that they lack. A gate with both
registers and child gates is cloned into a parent part and a register part. A gate
whose sinks lie in both bands gets a clone in each, and one whose sinks in a band
spread over more than 400 um, or over more than 8 clusters of its top leaf level,
gets more. A parent part drives at most 8 register gates. Each part sits at the
tap of the zone that holds the centre of its sinks.

.. list-table::
   :header-rows: 1

   * - sinks
     - count in route_2's placement
     - cells below the zone buffer
   * - behind a unit gate and a register-level gate
     - 7,186 registers
     - unit gate, buffer, register gate, buffer, leaf buffer
   * - behind one gate
     - 1,711 registers
     - tap buffer, gate, buffer, two leaf buffers
   * - without a gate
     - 57 registers
     - tap buffer, stand-in buffer (``sg13g2_buf_1``), buffer, two leaf buffers
   * - SRAM clock pins (``A_CLK``, ``A_BIST_CLK``)
     - 26 pins behind 13 memory gates
     - as behind one gate

Every net in the tree drives at most 8 loads (the kit's fanout limit). The gate
cell ``sg13g2_slgcp_1`` is weak (214 ps into 20 fF at the slow corner, 327 ps
of slew into 50 fF), so each gate drives one buffer beside it and nothing else.
The stand-in buffer takes the gate's place on the free registers so that they
keep the same cell count, and it toggles with only 57 registers behind it.

Wire parasitics
...............

We measured the routed clock nets of run route_2 (3,483 nets with the use
``CLOCK``, 590 mm of wire). Each net's length on each layer was taken from the
final database's routed wires, and its total capacitance and the sum of its
resistors from the run's extraction at each corner. A least-squares fit over all
nets gives the capacitance per um of each layer and the resistance per um plus
a resistance per via cut. The nets routed mostly on Metal5 (79 nets, 21.8 mm)
give a direct check.

.. list-table::
   :header-rows: 1

   * - quantity
     - slow
     - typical
     - fast
   * - Metal4 wire, 0.2 um: R (ohm/um) / C (fF/um)
     - 0.483 / 0.166
     - 0.435 / 0.166
     - 0.388 / 0.166
   * - Metal5 wire, 0.2 um: R / C
     - 0.490 / 0.155
     - 0.441 / 0.155
     - 0.392 / 0.155
   * - Metal5-dominated nets, vias included: R / C
     - 1.57 / 0.150
     - 1.41 / 0.150
     - 1.26 / 0.150
   * - via cut (ohm)
     - 22.2
     - 20.0
     - 17.8
   * - all clock nets, vias included: R / C
     - 2.35 / 0.156
     - 2.12 / 0.156
     - 1.88 / 0.156

The extraction scales resistance by corner and leaves capacitance alone. The
tree builder of route_2 estimated its clock wires with Metal5 at 0.684 ohm/um
and 0.086 fF/um, about 55% of the extracted capacitance, and with 2 ohm per via.
This is the main reason why the extracted arrivals came 0.4 to 1.1 ns after its
estimate.

The trunk nets (from the root to the zone buffers) take a non-default rule of 0.4 um width
and 0.84 um spacing on Metal4 and Metal5. We take half the measured resistance
for them (0.245 ohm/um at slow) and the measured 0.156 fF/um, since the extra
plate capacitance of the wider line is about offset by the coupling lost at the
wider spacing (Metal5 coupling falls from 0.085 to 0.059 fF/um between 0.42 and
0.84 um in the kit's extraction rules). These two figures are estimates until the
tree is routed and extracted. Every other clock net uses the default rule and the
all-net figures above.

Stage delays
............

Each stage was timed by OpenSTA on the kit's Liberty views (``sg13g2_stdcell``
at 1.08 V 125 C, 1.2 V 25 C and 1.32 V -40 C), with the wire capacitance and the
pins of all loads lumped on the net, and the wire's Elmore delay added from the
resistances above. The port carries the constraints' ``sg13g2_buf_4`` driving
cell. Input slews come from the stage before.

.. list-table::
   :header-rows: 1

   * - level
     - stage, wire and load
     - slow (ps)
     - typical (ps)
     - fast (ps)
   * - pin to root
     - driving cell into 20 um and ``sg13g2_buf_16``
     - 27
     - 19
     - 13
   * - trunk
     - root buffer, 718 um to the crossing
     - 161
     - 106
     - 74
   * - trunk
     - crossing buffer, 765 um to two band buffers
     - 172
     - 111
     - 76
   * - trunk
     - band buffer, up to 645 um to two side buffers
     - 207
     - 136
     - 94
   * - trunk
     - side buffer, 286 um each way to up to 8 zone buffers
     - 188
     - 120
     - 80
   * - trunk
     - zone buffer, 400 um to 8 tap buffers or parent gates
     - 181
     - 116
     - 78
   * - gate
     - unit gate into its buffer
     - 226
     - 147
     - 99
   * - gate
     - buffer (``sg13g2_buf_16``), 350 um to 8 register gates
     - 176
     - 114
     - 74
   * - gate
     - register gate into its buffer
     - 215
     - 140
     - 96
   * - gate
     - tap buffer, 400 um to 8 gates
     - 162
     - 102
     - 68
   * - gate
     - gate behind the trunk alone into its buffer
     - 216
     - 141
     - 96
   * - gate
     - stand-in (``sg13g2_buf_1``) into its buffer
     - 176
     - 113
     - 76
   * - leaf
     - gate's buffer (``sg13g2_buf_16``), 600 um to 8 leaf buffers
     - 212
     - 141
     - 95
   * - leaf
     - leaf buffer (``sg13g2_buf_8``), 400 um to 8 leaf buffers within 250 um
     - 211
     - 135
     - 90
   * - leaf
     - leaf buffer (``sg13g2_buf_8``), 150 um to 8 registers within 80 um
     - 152 to 169
     - 95 to 106
     - 62 to 67

Insertion and skew
..................

Sums along each path, without derates:

.. list-table::
   :header-rows: 1

   * - path
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - unit gate and register gate
     - 1.917
     - 1.243
     - 0.840
   * - one gate
     - 1.906
     - 1.232
     - 0.831
   * - no gate
     - 1.864
     - 1.203
     - 0.811
   * - SRAM clock pins
     - 1.690
     - 1.089
     - 0.738

The check takes the late arrival with the 5% derate, so the insertion at the
slow corner is 1.917 x 1.05 = 2.01 ns. We allow 0.10 ns for buffers that drive
longer wires than those above and 0.10 ns for the difference between the
placement estimate and the extraction, which gives 2.21 ns against the limit of
3.0 ns.

Skew is the spread within one analysis, so the derate does not add to it.

.. list-table::
   :header-rows: 1

   * - share of the skew
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - structure: SRAM pins to the latest registers
     - 0.23
     - 0.15
     - 0.10
   * - west and east arms (645 and 498 um), the two bands
     - 0.02
     - 0.01
     - 0.01
   * - wire length and load of the gates' and leaf buffers
     - 0.15
     - 0.10
     - 0.07
   * - placement estimate against extraction
     - 0.10
     - 0.07
     - 0.05
   * - total, late analysis (x 1.05)
     - 0.53
     - 0.35
     - 0.24

The trial of this tree on route_2's placement (run clock_tree_3) measured 2.02 ns
of insertion and 0.39 ns of skew at slow, 1.31 and 0.27 ns at typical and 0.89
and 0.18 ns at fast, with placement parasitics and the wire figures above. There
the branches behind one gate came about 0.1 ns before those behind two, more than
the 0.01 ns above, because their leaf nets are shorter than assumed.

The registers alone spread by only 0.05 ns by structure. The SRAM clock pins
come 0.23 ns early, because their gates drive two pins each and every buffer
below them is lightly loaded. The read path takes this as useful skew (the macro
launches earlier into its capture register), and the address and data paths into
the macro pay for it from their 5 ns of slack. If the extraction shows more skew,
the memory gates are to be taken from a later tap rather than the registers'
branches padded.

The estimate allowance rests on route_2's routed tree. With the wire figures
above, the extraction of its sinks came a median of 0.02 ns before the placement
estimate, and 0.15 ns before it at the 5th percentile. A quarter of the sinks
came 0.2 to 0.6 ns late in the extraction. The one such branch that we traced
hangs below a net that routes around a macro row (0.25 pF estimated, 0.51 pF
extracted), which this tree does not have below the trunk. Until the tree is
routed, this is the largest risk in the budget.

A global-route estimate, with the fitted figures of each layer and 22.2 ohm per
via, follows the extraction more closely. On route_2's tree it read 0.24 ns late
at the median, with 90% of the sinks within 0.09 ns of that, and 0.91 ns of
skew against 0.92 ns extracted. On this tree it gives 2.15 ns of insertion and
0.44 ns of skew at the slow corner, which is within the budget.

Slews at the typical corner stay at 88 ps or less at the gates' outputs, 79 ps
on the leaf nets and 38 ps at the register clock pins, against the sign-off
limit of 150 ps.

The three modes share the tree. ``scan_en`` and ``test_mode`` act on the gates'
enables and the resets, never on the clock arcs, and the 40 ns shift period
changes no latency, so ``func``, ``bist`` and ``shift`` have the figures above.

On-chip variation
.................

Timing applies the 5% derates late on the launch path and early on the capture
path, and common path pessimism removal takes back the shared part. Two
registers in different bands share the tree down to the crossing buffer (0.36 ns
at slow), so at most 1.917 - 0.36 = 1.56 ns is not shared. The derates then cost
a path 0.05 x 1.56 x 2 = 0.16 ns at slow, 0.10 ns at typical and 0.07 ns at
fast. Within one zone the tree is shared down to the zone buffer (0.94 ns at
slow) and the cost falls to 0.10 ns. Route_2's tree, with 4.3 ns of insertion,
cost about 0.4 ns on the same count.

Scan chains
-----------

Every flop is a scan flop. The chains are stitched on the globally placed
design, in horizontal stripes of 40 um that alternate in direction, so that
each link joins near neighbours.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 0 to 5
     - ``clk``
     - 8,954, in six nearly equal parts
   * - 6
     - ``ring_clk``
     - 442
   * - 7
     - ``tck``
     - 66, ending on the falling-edge ``tdo`` flop

Falling-edge flops go last in their chain. No chain ends on the first stage of a
synchronizer, whose output would then reach ``scan_out`` without its second
stage. Every clock gate and scan flop takes ``scan_en`` as its test enable.

Floorplan
---------

The outline is a 3:2 rectangle. All SRAM pins lie on one long edge, so each
macro row faces a logic band.

.. list-table::
   :header-rows: 1

   * - row, north to south
     - orientation
     - macros, west to east
   * - N, at the north edge
     - R0
     - A0, P0, gap for ``clk`` and ring pins, P1
   * - band U
     -
     - axial input, index, road lookup, ring logic
   * - M1
     - MX
     - A1, A2, crossing gap, A3, A4
   * - M2
     - R0
     - S0, S1, crossing gap, K0
   * - band L
     -
     - stereo input, space points, candidate store, fit array (east), output
   * - S, at the south edge
     - MX
     - S2, gap for TAP and scan pins, K1, K2

Macros of one row abut where their widths fall on the site grid, and
otherwise stand 2 um apart. Rows M1 and M2 stand 2 um apart too. Abutted out
of step, the SRAMs' own edge shapes break the Metal2 spacing, and K0's array
supply pin touched A3's ground pin on Metal4. Two macros 0.32 um apart break
the well spacing rules (NW.b1, NBL.c, NBL.d) between their NWells.

Axial and road pins enter band U on the west edge, stereo pins band L, and
tracks leave band L on the east edge. The crossing carries the clock root, the
unit gates and the signals between the bands, and holds no large logic. The
candidate store and enumerator sit in band L at the crossing's south mouth,
beside the fit array, which lies between K0 above and K1, K2 below. No
placement constraint holds them there yet, and in route_8 and route_9 the
placer put most of the store in band U beside the gather, so that the
coordinates cross to band L instead of the gather's writes. A placement region
for the fit array was tried and taken back (run fit_region).

Main sizes
..........

- Macro area: 8 x 416.64 x 191.34 um plus 5 x 784.48 x 191.34 um, which is
  1.39 mm2.
- Widest row: M1 holds 4 x 416.64 = 1,667 um of macros plus a crossing of
  about 450 um, so the core is at least 2,120 um wide.
- Macro rows take 4 x 191.34 = 765 um of height. The two bands share the rest.
- Pin-access halos of 20 um run along the 7.3 mm of macro pin edges.
- The first synthesis gives 0.888 mm2 of standard cells without buffers, and
  scan flops add 0.137 mm2. At 53% outside the macros and halos the core is
  2,286.7 x 1,527.1 um and the die 2,306.9 x 1,549.8 um (run placement_1),
  larger than the 2,150 x 1,430 um first estimated from 0.76 mm2 of cells.

Cell count
..........

The requirements give about 33,000 standard cells. The flat synthesis gives
57,566 (run route_3), with the window edges of the stereo scan 57,736
(run route_5), and with the stop decision of the scan and the registered gate
enables 58,007 (run route_8). The axial size lookup, the enumerator's per-slot
selection and the synthesis without the generic ABC pass, which keeps the
adders' carry trees, bring it to 61,346 (run route_9). The planned size is
corrected to about 61,000 cells, of which about 9,200 are tie cells. The breakdown below comes from a synthesis
of the RTL of route_3 with the module hierarchy kept (``flow/synth_units.tcl``,
same mapping), which cannot share logic across units and so counts 61,763
cells in all. Its figures are estimates for the flat netlist.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - tie cells
   * - fit columns (16 multipliers of 15 x 12 bits, 8 accumulators)
     - 21,016
     - 704
     - 1,240
   * - hit buffers (8 superstrip indexes of two banks)
     - 10,567
     - 2,680
     - 2,400
   * - stereo scans (3)
     - 7,126
     - 753
     - 720
   * - candidate store (two road slots, constant words 0 and 4)
     - 6,206
     - 2,839
     - 2,972
   * - enumerator
     - 4,825
     - 53
     - 47
   * - track output
     - 2,441
     - 591
     - 553
   * - chi-square
     - 2,296
     - 204
     - 207
   * - register ring and core settings
     - 1,681
     - 655
     - 348
   * - axial scans and gather
     - 1,404
     - 309
     - 272
   * - pattern and constant memory wrappers
     - 2,201
     - 356
     - 981
   * - the rest (fit broadcast, self-test, TAP, resets, glue)
     - 2,000
     - 495
     - 343
   * - total
     - 61,763
     - 9,639
     - 10,083

Three items explain most of the difference from the first estimate:

- Every flop of the kit has a reset pin, so each flop without a reset gets a
  tie cell. A tie cell is kept per load so that no constant net spans the die.
- The 16 multipliers with their product registers and the accumulators take a
  third of the cells.
- The candidate store holds two slots of 5 layers of 8 candidates, and the
  sector's constant words 0 and 4 per slot (768 flops), and the hit buffer
  indexes hold 16 superstrips of both banks per layer in flops.

The synthesis no longer runs ABC's buffering step. Up to route_2 it added about
46,500 buffers on estimated loads, which the floorplan stage then removed before
placement, so they never reached the layout.

Power grid
----------

Metal5 straps run across the macros, whose supply pins run upright on Metal4.
Over the standard-cell rows, a 1.2 um Metal5 strap lies on a VDD rail every ten
rows and a VSS strap on the VSS rail halfway between, each joined to its rail by
single-cut stacks every 12.5 um. A strap must lie on a rail of its own net: one
that covers a rail of the other net blocks that rail's stacks to TopMetal1. The
rails also join TopMetal1 directly through via stacks of two columns. The straps
take about 7% of the Metal5 routing resource over the rows. TopMetal1 runs
vertically in 4 um straps at a 50 um pitch per net, and TopMetal2 horizontally
in 4.5 um straps. The trials of run hot_spots_route_2 lowered the drop with
8 um TopMetal1 straps and stacks of four columns, but builds with them ran into
global-route overflow (run route_7), and route_6 shows no drop hot spot without
them. Each rail enters at five taps on TopMetal2, split between the
north and south edges. Each tap is centred on the TopMetal1 strap of its rail
nearest to its place along the edge, which keeps its edges on the 5 nm drawing
grid. The static drop on each rail must stay within 2% (24 mV) at 1.25 times
the power-virus power, so the sign-off limit is 1.6% at the power virus's own
power. The power virus is the workload run's saturated events alone, from the
first to the last track beat of those events, without the memory loading
ahead of them. TopMetal2 lines wider than 5 um keep 5 um apart where they run side by
side for over 50 um.

Drop hot spots
..............

The static drop of a rail has two parts. The TopMetal1 straps are fed at
the north and south edges through the TopMetal2 taps, so the drop along them
forms a bowl that is deepest across the macro rows M1 and M2 in the middle
of the die. Each cell then adds a local drop in its Metal1 rail and in the
via stack from the rail up to the nearest TopMetal1 strap of its net. We
judge both parts in bins of 50 um, counted from the core origin (46 by 31
bins, of which 850 hold standard cells). In each bin the worst pin gives the
bin's drop, and the worst pin less the best one gives its local drop, since
the best pin sits next to a via stack.

A strap fed at both ends under an even load has a parabolic drop, and over
bins spread evenly along it the median lies at 3/4 of the worst. The bowl
alone therefore keeps every bin within 4/3 of the median bin. The local
drop at the mean power density follows from the grid:

- A 50 um bin holds 13.2 rows, so 6.6 rails of each net, and each rail has
  one stack to a TopMetal1 strap of its net every 50 um.
- A stack has two cuts at each of Via1 to Via4 (20 ohm a cut in the kit's
  technology LEF) and two TopVia1 cuts (4 ohm), so 42 ohm.
- The mean bin holds 31.5 uW of cell power (run route_2, workload), which
  is 26 uA, or 4 uA a stack, and 0.17 mV. The rail between two stacks adds
  a few microvolts.

Run route_2 measures a median local drop of 0.19 mV on VDD and 0.18 mV on
VSS, which agrees.

A bin is a drop hot spot when, on either rail,

- its drop is above 1.5 times the median bin, which is 1/8 above anything
  the bowl can give, or
- its local drop is above 5 times the median local drop, which is about
  0.9 mV. This is the current of five mean bins through one bin's stacks,
  or of one clock buffer of 50 uW shared by its two nearest stacks.

Power density and clock cells per bin are measured beside the drop, as
causes. A bin is a power hot spot above 4 times the mean cell power of the
bins that hold cells, where its stacks alone add about 0.7 mV, and it is
crowded with clock cells above 3 times the mean count of the bins that hold
any. Hot spots carry no limit of their own: the limit is the rail's drop,
24 mV at 1.25 times the power-virus power.
``make check_ir`` lists them with the strongest cell of each bin and draws a
map of each rail, of the power density and of the clock cells.

RTL freeze
----------

The RTL is frozen at commit db3fd56, the last commit that changed ``rtl/``.
Its synthesis gives 0.888 mm2 of standard cells without buffers, and scan flops
add 0.137 mm2. At 53% utilization outside the macros and their halos this sets
the outline:

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (mm2)
   * - core
     - 2,286.72
     - 1,527.12
     - 3.492
   * - die
     - 2,306.88
     - 1,549.80
     - 3.575

A later RTL change needs a reason from a report, a review finding or a failing
test, and is recorded in ``runs/`` with that reason.

One change followed, for review finding S2: the stereo scan searches a
superstrip of more than 6 clusters before its linear reads (run
rtl_stereo_search). Its synthesis gives 0.910 mm2 of standard cells without
buffers. The outline above is kept, so the placement utilization rises by
about 2.4%. Runs up to route_2 use the RTL of db3fd56.
