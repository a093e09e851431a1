route_7: size lookup, zone enable buffers and the wider grid, to global routing
==============================================================================

Three changes were built from a clean checkout of commit c2a7fd0 at 7 threads,
beside route_6 on the same machine:

- The axial gather's superstrip size reads the end of the superstrip through a
  lookup of its own, selected by a register, instead of the shared index lookup
  that the pattern word drives in the launch cycle. Route_5's worst path
  (-1.30 ns on placement parasitics) ran from ``u_patterns.read_upper`` through
  that lookup into ``axial_count``. The bench passes 17 of 17 runs with the same
  figures, and coverage and mutants pass with the same four survivors.
- Each zone's parts of a cloned clock gate take their enable from a buffer of
  their own at the tap (``clock_enable_buffer_*``), so that the shared enable net
  reaches one buffer a zone instead of every clone. In route_5 the repair had
  buffered the store gate's enable to its 32 clones with four ``sg13g2_buf_1``
  in series (3.0 ns).
- The grid settings of hot_spots_route_2: TopMetal1 straps of 8 um and via
  stacks of four columns.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - route_7
     - route_6 (same machine, flow of 31f2778)
   * - detailed placement, slow, func
     - -0.16 ns, TNS -4.67 ns
     - -0.20 ns, TNS -5.80 ns
   * - clock tree stage, before setup repair
     - -3.23 ns, TNS -1,287 ns; 216 clones, 138 enable buffers
     - -2.38 ns, TNS -527 ns; 237 clones
   * - global route, setup repair on global-route parasitics
     - -3.29 to -1.94 ns, 317 failing endpoints left
     - -3.07 to -2.14 ns, 311 left

The clock tree stage reads worse, but it is timed before any setup repair, and
its worst endpoints (the index gates of axial buffer 1 at -3.23 ns, on enables
with 1.4 ns of slew from unrepaired drivers, and the stereo scan's
``candidate_ceiling`` at -2.3 ns) are the ones that placement moves from run to
run (run gating_checks). On route_5's own placement the enable buffers alone
took the stage from -2.38 and -527 ns to -2.14 and -307 ns.

Global routing failed
---------------------

The build stopped in the global route stage three times:

- c2a7fd0: ``GRT-0267 Net net37836 has disconnected segments`` in the chain cut,
  which removed buffers and resized the kept ones on global-route parasitics.
  Commit 2635712 runs the cut on placement parasitics, as the hold repair after
  it did already.
- 2635712: ``GRT-0116 Global routing finished with congestion`` in the second
  full route, after the repairs. Eight cells of 7.2 um were one track over
  (capacity 17 to 21), at x = 1,469 to 1,498 um and y = 1,044 to 1,267 um,
  beside A3's west edge. The first route of the stage had no overflow.
- 6ef2cd7, with 200 rip-up rounds instead of 50: the same error, after the
  router took the non-default rule off one net (``GRT-0273``). Three cells
  were left over, two of them with no capacity at all, at x = 1,512 to
  1,526 um and y = 1,346 to 1,361 um, on ``mem_write_data[18]`` at P1's pin edge.

Route_6, with two stack columns, 4 um TopMetal1 straps and the same 50
rounds, routed without overflow. The four-column stacks take one or two more
tracks on Metal2 to Metal5 at every rail under each TopMetal1 strap
(hot_spots_route_2 expected this), so commit 9c6ec02 returned them to two
columns and kept the 8 um straps. A build of 9c6ec02 from a clean checkout at
6 threads gave -0.29 ns (TNS -8.1 ns) at detailed placement, after cutting 299
cells in 66 rebuffer chains, and -3.33 ns (TNS -591 ns) at the clock tree
stage. Its first global route, which had been clean in every earlier build,
was still ripping up after 24 minutes and had taken the non-default rule off
``clknet_0__37854_``. We stopped it there to free the cores for the release
ECO.

So the overflow does not come from the stacks alone. The 8 um TopMetal1
straps are the main suspect, since their via arrays to Metal5 are twice as
wide, and the zone enable nets and the size lookup are the others. The main
line returns the grid to route_6's settings: route_6 shows no drop hot spot
with them.

Not run
-------

No build of these changes has been routed in detail, and no build has told
the three suspects of the overflow apart. The setup repair of route_7's global
route ended 0.2 ns better than route_6's, but the stage did not finish, so its
final figures are not known.
