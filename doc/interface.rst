Lemnos-TF interface specification
=================================

Lemnos-TF takes the axial and stereo clusters of one detector wedge and the
roads found for them by the pattern-recognition chip, and returns fitted
tracks. This document gives what is seen at the ports and in the ring
registers, fully enough to build a testbench from. The plan (document
"Lemnos-TF plan") gives the internal structure.

Unless stated otherwise, a transfer on a valid/ready port happens at a rising
``clk`` edge at which both valid and ready are high. Valid and data must stay
stable until the transfer, and ready may change in any cycle.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axial_valid``, ``axial_ready``, ``axial_data``
     - in, out, in
     - 1, 1, 32
     - ``clk``
     - axial cluster stream
   * - ``stereo_valid``, ``stereo_ready``, ``stereo_data``
     - in, out, in
     - 1, 1, 32
     - ``clk``
     - stereo cluster stream
   * - ``road_valid``, ``road_ready``, ``road_data``
     - in, out, in
     - 1, 1, 16
     - ``clk``
     - road stream
   * - ``track_valid``, ``track_ready``, ``track_last``, ``track_data``
     - out, in, out, out
     - 1, 1, 1, 64
     - ``clk``
     - track stream, two beats per record
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ``ring_clk``
     - ring bytes from the previous chip
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ``ring_clk``
     - ring bytes to the next chip
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - in, in, in, in, out
     - 1 each
     - ``tck``
     - IEEE 1149.1 test access port
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - chain clock
     - scan chains (chain 0 to 5 on ``clk``, 6 on ``ring_clk``, 7 on ``tck``)

In functional use ``scan_en`` and ``test_mode`` are held low. Until the scan
chains are stitched, ``scan_out`` is held low.

Word formats
------------

Positions are 14-bit unsigned numbers in units of 1/8 strip. The superstrip of
a position is its top four bits (``position[13:10]``), so every layer has 16
superstrips of 1024 units.

Cluster word (``axial_data``, ``stereo_data``)
..............................................

.. list-table::
   :header-rows: 1

   * - bits
     - cluster (bit 31 = 0)
     - end-of-event marker (bit 31 = 1)
   * - 31
     - 0
     - 1
   * - 30:28
     - layer
     - ignored
   * - 27:14
     - ignored
     - ignored
   * - 13:8
     - position[13:8]
     - ignored
   * - 7:0
     - position[7:0]
     - event number

Axial layers are 0 to 4 and stereo layers 0 to 2. Stereo layer 0 is paired
with axial layer 0, stereo layer 1 with axial layer 2 and stereo layer 2 with
axial layer 4.

Road word (``road_data``)
.........................

.. list-table::
   :header-rows: 1

   * - bits
     - road (bit 15 = 0)
     - end-of-event marker (bit 15 = 1)
   * - 15
     - 0
     - 1
   * - 14:10
     - ignored
     - ignored
   * - 9:8
     - pattern number[9:8]
     - ignored
   * - 7:0
     - pattern number[7:0]
     - event number

Track records (``track_data``)
..............................

Every record is two beats. ``track_last`` is low on the first beat and high on
the second. A track record:

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 63
     - record type, 0 for a track
   * - 0
     - 62
     - candidate truncation: a layer of the road had more than 8 candidates,
       or a paired layer more than 8 axial clusters in its superstrip
   * - 0
     - 61
     - combination cap: the road had more than 64 combinations
   * - 0
     - 60:51
     - pattern number
   * - 0
     - 50:45
     - sector
   * - 0
     - 44:39
     - combination index
   * - 0
     - 38:16
     - chi-square, saturated at 2\ :sup:`23` - 1
   * - 0
     - 15:0
     - parameter 4
   * - 1
     - 63:48
     - parameter 3
   * - 1
     - 47:32
     - parameter 2
   * - 1
     - 31:16
     - parameter 1
   * - 1
     - 15:0
     - parameter 0

An end-of-event record follows the last track of every event:

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 63
     - record type, 1 for end of event
   * - 0
     - 62
     - some road of the event had candidate truncation
   * - 0
     - 61
     - some road of the event had the combination cap
   * - 0
     - 60
     - cluster order error (either stream)
   * - 0
     - 59
     - cluster overflow (either stream)
   * - 0
     - 58
     - bad layer number (either stream)
   * - 0
     - 57
     - event number mismatch
   * - 0
     - 56
     - 0
   * - 0
     - 55:48
     - event number of the road marker
   * - 0
     - 47:40
     - event number of the axial marker
   * - 0
     - 39:32
     - event number of the stereo marker
   * - 0
     - 31:16
     - roads of the event, saturated at 65535
   * - 0
     - 15:0
     - track records of the event, saturated at 65535
   * - 1
     - 63:32
     - 0
   * - 1
     - 31:0
     - combinations fitted in the event, modulo 2\ :sup:`32`

The event number mismatch bit is set when the axial or the stereo marker's
event number differs from the road marker's.

Events and hit buffers
----------------------

Normal operation
................

Each stream carries events in order, and each event ends with one marker word
on each of the three streams. Within an event the clusters of one layer must
arrive in order of non-decreasing position. Clusters of different layers may be
interleaved freely.

The hit buffers hold two events, in banks 0 and 1. Each bank has an
end-of-event bit for each cluster stream. A cluster stream writes its clusters
to its current bank. Its marker sets the stream's bit in that bank, and the
stream moves to the other bank. A stream may write to a bank only while its
own bit there is clear, so it waits (ready low) when it reaches a bank that
still holds an event. The bank is full when both bits are set.

Roads of an event are processed only after their bank is full. The road port
takes one word of the event and then holds ``road_ready`` low until the bank
is full. The road marker ends the event. Once every road of the event has read its clusters,
both bits of the bank are cleared and the bank can take a new event. Roads and
markers use the banks in the same alternating order, starting with bank 0
after a reset. So the clusters of event N+1 can be written while the roads of
event N are fitted, and a cluster stream may run at most one event ahead of
the road stream.

Cluster errors
..............

The following clusters are dropped, and the flag is set in the event's
end-of-event record:

- a layer number above 4 (axial) or above 2 (stereo): bad layer number;
- a position lower than the previous stored cluster of the same layer in the
  same event: cluster order error;
- the 257th and later clusters of one layer in one event: cluster overflow.

The order rule is applied first, and only stored clusters count towards the
256.

Dropped clusters take part in nothing else. A marker is never dropped in
normal operation.

Alignment after a core reset
............................

After a core reset the three senders may be anywhere in their streams. The
block therefore discards every word of each stream up to and including that
stream's first marker. The event number of that marker says which event the
stream will send next (event number + 1, modulo 256). A stream that has found
its first marker takes at most two more words into its input buffer, then
waits (ready low) until all three have found theirs. The streams whose next
event is behind the latest one, in modulo-256 order over a half range of 128,
then discard whole events (up to and including each marker) until all three
agree. After each discarded event the stream's next event is that event's
marker number plus one, which can take it past the others, and they then
discard in turn. Until all three agree, the streams that are not discarding
take no more words than their input buffer holds. Normal operation then
starts with the agreed event in bank 0, on all three streams in the same
cycle. Next events exactly 128 apart are outside the procedure's range, and
the outcome is then undefined.

So a sender that starts from nothing must send a marker first. The testbench
and users send a marker of event number N-1 ahead of event N after every core
reset. A sender either goes on with its stream across a core reset or restarts
it before it offers any word after the reset ends.

Roads and candidates
--------------------

Pattern memory
..............

The pattern memory holds 1,024 patterns of 64 bits, loaded over the ring.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - superstrip of axial layer 0
   * - 7:4
     - superstrip of axial layer 1
   * - 11:8
     - superstrip of axial layer 2
   * - 15:12
     - superstrip of axial layer 3
   * - 19:16
     - superstrip of axial layer 4
   * - 25:20
     - sector
   * - 63:26
     - ignored

Candidates
..........

For each road, the candidates of axial layer L are the clusters of the event
in that layer whose superstrip is the pattern's superstrip for L, in arrival
order. Only the first 8 are kept. A road with more sets its candidate
truncation flag.

On the three paired layers the candidates are space points, formed from the
axial candidates kept by that rule. For stereo layer
s (paired with axial layer L = 2s) the window of an axial candidate at
position a is every stereo position p with
``a + low_s <= p <= a + high_s``, where ``low_s`` and ``high_s`` are the
signed window bounds of ring register ``WINDOW_s``. Every stereo cluster of
layer s in the event whose position lies in the window of an axial candidate
forms a space point with it, whatever its superstrip. Space points are ordered
by the stereo cluster's arrival order, and for one stereo cluster by the
axial candidate's order. Only the first 8 space points are kept, and a road
with more sets its candidate truncation flag. An axial candidate of a paired
layer with no stereo cluster in its window gives no space point.

A road with no candidate in some layer gives no combination and no track. It
is still counted in the end-of-event record.

Combinations
............

With n\ :sub:`L` candidates in layer L, the road has
N = n\ :sub:`0` n\ :sub:`1` n\ :sub:`2` n\ :sub:`3` n\ :sub:`4` combinations.
Only combinations 0 to min(N, 64) - 1 are fitted, and a road with N > 64 sets
its combination cap flag. Combination k takes candidate
i\ :sub:`0` = k mod n\ :sub:`0` of layer 0,
i\ :sub:`1` = (k div n\ :sub:`0`) mod n\ :sub:`1` of layer 1, and so on, so
layer 0 varies fastest.

Fit
---

Each combination gives eight coordinates. Coordinates 0 to 4 are the axial
positions of layers 0 to 4 (on a paired layer, the space point's axial
position). Coordinates 5, 6 and 7 are the stereo positions of the space points
of stereo layers 0, 1 and 2. A coordinate is the position zero-extended to a
15-bit signed number.

The sector's constants are coefficients c\ :sub:`j,i`, 12-bit signed, for
column j = 0 to 7 and coordinate i = 0 to 7, and offsets o\ :sub:`j`, 24-bit
signed. Each column computes

   A\ :sub:`j` = sum over i of x\ :sub:`i` c\ :sub:`j,i` + 256 o\ :sub:`j`

as a 32-bit two's complement number (modulo 2\ :sup:`32`), and its result is
v\ :sub:`j` = A\ :sub:`j`\ [31:16], a 16-bit signed number. Columns 0 to 4 give
parameters 0 to 4 and columns 5 to 7 the residuals. The chi-square is

   chi2 = v\ :sub:`5`\ :sup:`2` + v\ :sub:`6`\ :sup:`2` + v\ :sub:`7`\ :sup:`2`

as an exact 32-bit unsigned number. A combination gives a track when
``chi2 <= CHI2_CUT``. Tracks leave in road order and, within a road, in
combination order.

Constant memory
...............

The constant memory is three 512 x 64 macros K0, K1 and K2. Word w (0 to 7) of
sector s (0 to 63) is at address 8s + w in each of them, and the 192-bit
constant word is {K2, K1, K0}.

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 0 to 3
     - coefficient c\ :sub:`j,i` for i = 2w + t (t = 0 or 1) at bits
       12f + 11 to 12f, where f = 2j + t
   * - 4
     - offset o\ :sub:`j` at bits 24j + 23 to 24j
   * - 5 to 7
     - unused

Throughput and latency
----------------------

With ``MULTS_PER_COLUMN`` = 2 the fit issues one combination every 4 cycles,
and roads follow each other with no idle cycle while the next road's
candidates are ready. The fit rate is measured over a saturated event as the
cycles between the first and the last combination issued, divided by the
combinations issued less one, and must be at most 4.0.

The road latency is counted in ``clk`` cycles from the edge at which a road is
accepted to the edge at which the last beat of its last track is accepted. For
a road with one combination that passes the cut, entering an idle pipeline
with ``track_ready`` held high, the requirements limit it to 28 cycles. The scan of a
paired layer starts in the stereo superstrip that holds the low end of the
first axial candidate's window. In a superstrip of up to 6 clusters the
latency grows by one cycle for each cluster ahead of the window. A larger
superstrip is searched first, and the latency grows by at most 6 cycles while
up to 17 of its clusters lie ahead of the window, and by one more for each
further cluster. The search is left out, and the latency grows as in a small
superstrip, when the superstrip starts within the first 5 clusters of its bank
and 252 or more clusters of the bank lie in or below the stereo superstrip
that holds the top of the paired axial superstrip plus the high bound. Each
axial candidate of a paired layer after the third adds one cycle more. With
several axial candidates the scan reads on to the top of the last candidate's
window, and each further stereo cluster between the low end of the first
candidate's window and the top of the last one's adds one cycle more. The
growths of one paired layer add up, and the road takes the largest of its
three layers. A road with no stereo cluster ahead of or between its windows,
at most three axial candidates on each paired layer and stereo superstrips of
up to 6 clusters takes 22 cycles, so the 28-cycle limit is missed wherever
these rules add more than 6 cycles. In the bench run ``latency_full``, one
paired layer with 6 or 8 axial candidates in a searched superstrip gives 29 or
31 cycles with no cluster ahead and 31 or 33 with 17 ahead, and 40 to 47
cycles where 9 to 14 further clusters lie between the windows.

With ``MULTS_PER_COLUMN`` = 1 a combination takes 8 cycles and every latency
is 4 cycles longer, so the 28-cycle limit is missed wherever the rules above
add more than 2 cycles to the 22.

Backpressure
............

When ``track_ready`` is low the output buffer (four records) fills, the fit
stops issuing combinations, the candidate store fills, and then
``road_ready`` falls. No record is lost or reordered. A cluster stream is
stopped only by its own bank state, by its two-word input buffer, and by reads
of the same hit buffer, which take precedence over writes.

Register ring
-------------

The ring joins the twelve wedge chips in a loop. Each chip forwards every byte
and frame bit from ``ring_in_*`` to ``ring_out_*`` exactly two ``ring_clk``
cycles later, with the changes below.

Frames
......

``ring_in_frame`` is high for every byte of a frame and low between frames. A
frame is 11 bytes and at least one idle byte separates frames.

.. list-table::
   :header-rows: 1

   * - byte
     - contents
   * - 0
     - hop count
   * - 1
     - command: bit 7 write (1) or read (0), bits 6:4 target, bits 3:2 zero,
       bits 1:0 address[9:8]
   * - 2
     - address[7:0]
   * - 3 to 10
     - data[7:0] to data[63:56]

The targets are 0 for the registers, 1 for the pattern memory, and 2, 3 and 4
for the constant macros K0, K1 and K2. Other targets are refused. For the
pattern memory the address is the pattern number, and for a constant macro
address bits 8:0 are used.

A chip acts on a frame whose hop count is 0 on arrival. Every chip forwards the
hop count minus one (modulo 256). A chip that acts on a read of a register
replaces data bytes 3 to 10 with the register's value on the way out. Reads
of a memory are refused, set ``ERROR`` bit 3, and their data bytes pass
unchanged. A frame that ends
before 11 bytes is discarded and flagged. Its data bytes that have arrived are
still replaced. Bytes past the eleventh are ignored and flagged, and the first
11 bytes take effect. The length is flagged after the first 11 bytes have
acted, so a write of 1 to ``ERROR`` bit 2 in such a frame leaves the bit set.
After a ring reset the rest of a frame in progress is taken as a frame of its
own. Length errors are flagged only by the chip that acts on the
frame, and command bits 3:2 are not checked. Every byte is forwarded in every
case.

Registers
.........

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - read
     - 0x4C544631
     - block identifier in bits 31:0
   * - 0x01
     - ``CONTROL``
     - read, write
     - 0
     - bit 0 pause
   * - 0x02
     - ``STATUS``
     - read
     - 0
     - bit 0 drained, bit 1 memory write pending
   * - 0x03
     - ``ERROR``
     - read, write 1 to clear
     - 0
     - bit 0 memory write while not drained, bit 1 memory write while one is
       pending, bit 2 frame length, bit 3 refused command
   * - 0x04
     - ``CHI2_CUT``
     - read, write
     - 0xFFFFFFFF
     - bits 31:0 chi-square cut
   * - 0x05, 0x06, 0x07
     - ``WINDOW_0`` to ``WINDOW_2``
     - read, write
     - 0x0040FFC0
     - bits 15:0 low bound, bits 31:16 high bound, both signed

Bits not listed read as zero and ignore writes. A register write to another
address, a read of another address, and any other target are refused and set
``ERROR`` bit 3. A read of an unused address returns zero data. Writes to
``ID`` and ``STATUS`` are ignored without an error. A memory write that is
both early and behind a pending one sets ``ERROR`` bits 0 and 1.

Settings in the core
....................

The core works with copies of ``CONTROL``, ``CHI2_CUT`` and the three windows.
The ring sends all of them together to the core whenever it has no memory
write to send, so a register write reaches the core within 32 ``ring_clk``
cycles after the frame ends. After a core reset, ``road_ready`` stays low
until the core has received the settings once. After a ring reset the
registers return to their reset values and the core follows them. Each paired
layer of a road uses the window bounds held when its stereo scan starts.

Pause and memory writes
.......................

Patterns and constants may change only while no road is in the block. With
``CONTROL.pause`` set, road acceptance stops after the next road marker, or at
once if no road has been accepted since the last marker or the core reset.
``road_ready`` then stays low for every road-stream word, so the road stream's
alignment after a core reset waits until pause is cleared.
Whether a road offered in the cycle in which pause reaches the core is still
accepted is free. The
core is drained when acceptance has stopped at an event boundary (or no road
has been accepted since the core reset) and no road, combination or record is
left inside, including the output buffer. ``STATUS.drained`` shows this
within 8 ``ring_clk`` cycles.

A memory write frame is accepted only while ``STATUS.drained`` is set and no
earlier memory write is pending. Otherwise it is refused, the memory is not
written, and ``ERROR`` bit 0 or bit 1 is set. An accepted write sets
``STATUS`` bit 1 until the core has written the memory, which takes at most
20 ``ring_clk`` cycles. Software must set pause, poll ``STATUS.drained``,
and then send memory writes at least 20 ``ring_clk`` cycles apart (from the
eleventh byte of one frame to the eleventh byte of the next) or poll bit 1
between them. After a core reset, poll ``STATUS.drained`` only from 32
``ring_clk`` cycles after the pause frame ends. Pause must stay set until the last write is done. Clearing
pause lets roads in again at once.

Resets
------

All resets are active low. While a domain is in reset, every port behind it
holds its ready and valid outputs low. Each reset alone clears only its own
domain. Memory contents are kept by every reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``rst_n``
     - 4 ``ring_clk`` periods (160 ns), with ``clk`` running
     - the core: input buffers, bank states, candidate store, fit, output
       buffer, settings copies, MBIST controller
   * - ``ring_rst_n``
     - 4 ``ring_clk`` periods, with ``ring_clk`` running
     - ring registers, frame state, a pending memory write
   * - ``trst_n``
     - 4 ``tck`` periods, with ``tck`` running
     - the TAP controller (Test-Logic-Reset), its instruction and data
       registers

``axial_ready``, ``stereo_ready``, ``road_ready`` and ``track_valid`` fall at
once when ``rst_n`` falls. The core's own state is cleared from the second
``clk`` edge after ``rst_n`` falls, because the reset is synchronized on both
edges to keep the macros' pins stable. The core leaves reset at the second
``clk`` edge after ``rst_n`` rises. The ring and the TAP enter reset at once
and leave it at the second edge of their own clock.
While the core is in reset, ``STATUS.drained`` reads 0 and a pending memory
write stays pending.

Transfers between the domains use four-phase handshakes. A core reset during a
memory write never loses it: the write is done after the reset if it was not
done before, and it may be done twice with the same address and data. A ring
reset during a memory write either completes it or cancels it whole. A TAP
reset never starts a self-test. A core reset during the self-test start can
restart the test. A core reset clears the self-test status.

The first cycle after a reset ends is served normally: a word offered then is
taken by the same rules as at any other time.

Memory self-test
----------------

The self-test runs March C- with solid backgrounds on all 13 macros:
ascending w0; ascending (r0, w1); ascending (r1, w0); descending (r0, w1);
descending (r1, w0); ascending r0. It tests one macro of each floorplan row at
a time, in four groups, one after the other.

.. list-table::
   :header-rows: 1

   * - group
     - macros
   * - 0
     - A0, A1, S0, S2
   * - 1
     - P0, A2, S1, K1
   * - 2
     - P1, A3, K0, K2
   * - 3
     - A4

A run takes 4 x 5,120 = 20,480 ``clk`` cycles plus a few cycles per group.
While it runs, the three input readies and ``track_valid`` are low. It leaves
every macro filled with zeros, so the memories must be loaded again, and a
core reset must come before new traffic. It must be started only while the
core is drained.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 0101. Test-Logic-Reset selects ``IDCODE``. ``tdo`` changes on the
falling edge of ``tck`` and is low outside the shift states.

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
     - 1 bit: Update-DR with 1 starts a self-test run, capture loads the
       pending start request
   * - ``MBIST_STATUS``
     - 1001
     - 16 bits, captured: bit 0 done, bit 1 fail, bit 2 busy, bits 15:3 one
       fail bit per macro
   * - ``BYPASS``
     - 1111 and every other code
     - 1 bit, captures 0

The per-macro fail bits are, from bit 3 upwards: A0 to A4, S0 to S2, P0, P1,
K0 to K2. ``done`` and ``fail`` describe the last complete run, and a start
clears them. A start request while a run is busy is ignored.

Where requests meet
-------------------

- Hit-buffer read against write: a read by the candidate gathering wins, and
  the write waits one cycle. The cluster is written later in the same order.
- Ring memory write against the datapath: a memory write reaches the core only
  while it is drained, so it never meets a road.
- Self-test against traffic: a start is not checked against the datapath, and
  a run started while the core is not drained gives undefined tracks.
- Reset against a transfer in flight: see Resets.
- The two slots of the candidate store: the gathering fills one slot while the
  fit reads the other. The slots are used in turn, so roads keep their order.
- Settings against a memory write on the ring to core handshake: a pending
  memory write goes first.
- Two records ready at the output in one cycle cannot occur, because records
  leave in one sequence.
