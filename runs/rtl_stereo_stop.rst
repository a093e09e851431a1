rtl_stereo_stop: the stereo scan's stop decision
================================================

route_6's worst setup path (-1.485 ns at sign-off, func and bist, slow
corner) ran from a stereo buffer's data register into its scan's
``scanning`` register, and the same start reached ``data_valid`` (-1.367 ns)
and ``pending_valid`` (-1.357 ns)::

   u_front.g_stereo_buffer[1].u_buffer.read_data[6]$_DFF_P_/Q     2.442
     place33360, place33359, place33358 (fan-out of the position)  3.740
     _61504_ ... _61526_ (15-bit ceiling compare, above, hit)       7.173
     _72369_ ... _72391_ (hit count, total, overflow)              9.065
     _82363_, place26082 (stop to the scan control, 317 fF)        10.729
   u_front.u_gather.g_stereo[1].u_scan.scanning$_DFFE_PN0P_/D      11.282
                                                  slack           -1.485

Placed with ideal clocks the worst path into the same register read
-0.137 ns (from ``read_data[2]``, route_6's ``detail_place.odb``), so the
logic alone nearly filled the period before
any wire or clock skew. Each read cluster passed eight ceiling compares, the
count of its hits, the sum with the points already stored and the compare
with 8, and only then the stop reached the scan's control registers.

Change
------

- Candidates are written in position order and their windows have equal
  widths, so the window ceilings rise with the candidate index up to the top
  of the position range. A cluster is beyond every window when it is at or
  above the last candidate's ceiling, which the scan now keeps in a register
  of its own (``last_ceiling``). ``beyond`` is one compare.
- The windows that hold a cluster are a run of consecutive candidates. The run
  overflows the store when it is longer than the room left (8 less the points
  stored), that is when two hits lie exactly that room apart. The overflow is
  decoded from the hit pairs and ``point_count``, without the count. The count
  and the total still load ``point_count`` and the store writes.
- The two compares of the stop path (``beyond`` and the probe's ``restart``)
  read a second copy of the macro's output register, ``read_copy`` of the
  512x32 wrapper, kept apart by ``keep``. It is built for the three stereo
  buffers only (14 flops each), so that the placer can put it at the scan
  while the macro's output wire spans the distance.

No port, no cycle and no figure of the bench changed: 12 of 12 runs pass,
with ``road_latency_cycles`` 26 and 28 and ``fit_cycles_per_combination``
4.000.

Equivalence
-----------

``HARNESS=stereo_scan_stop_equivalence checks/stereo_scan_equivalence.sh``
places the scan of 6ba37fb beside the revised one on the same inputs, with
the copy fed from the same read data. It assumes equal registers, candidates
in position order (floors rising, ceilings rising up to the top of the
position range), the last ceiling equal to the highest candidate's, and at
most 8 candidates and 8 stored points. With Yosys ``sat``, one assertion at
a time, it proves whenever read data is held:

- that the hits form a run, and each candidate's hit equals the reference's,
- ``beyond`` equal to the reference's,
- ``overflow`` equal to the reference's, in a second design that assumes the
  run and cuts the hits from their compares. Over the compares the same proof
  did not finish in 10 minutes.

The 11 assertions take about 13 minutes. The check fails on a scan whose
``beyond`` compare reads ``>`` (the ``beyond`` assertion is not proved) and
on one whose room is counted from 7 (the ``overflow`` assertion is not
proved). The window harness of run rtl_window_edges still passes on the
revised scan. Not proved: that the environment's order holds, which rests on
the hit buffers' strip order and the axial scan's index order, and is covered
by the bench runs.
