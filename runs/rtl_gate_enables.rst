rtl_gate_enables: clock gate enables from registers
===================================================

The designed tree puts the unit clock gates at the zone taps, about 0.5 to
0.7 ns of clock ahead of the leaf registers that launch their enables
(run gating_checks). In route_6's sign-off (func, slow corner) the gating
checks and one data path failed from three kinds of start, timed again on
route_6's ``final.odb`` with its slow SPEF:

.. list-table::
   :header-rows: 1

   * - start and end
     - worst (ns)
     - what lies between
   * - ``u_mbist.draining`` to the hit buffers' memory gates
     - -0.79
     - ``bist_access`` (running and not draining) and the AND with each
       macro's ``bist_enable``, on one net across the die driven by a
       ``nor2b_2`` at 0.52 pF (3.35 ns of slew)
   * - ``u_front.road_bank`` to the index gates and their clones
     - -0.74
     - the bank-full decode, the slot's ready and release terms, then
       ``index_copy`` over buffered wires of 0.32 pF and the OR with
       ``write_go`` at each buffer
   * - ``u_front.road_bank`` to register-level gates and ``fill_slot``
     - -0.41, -0.29
     - the same chain up to ``index_copy``
   * - ``u_mbist.element`` to the macros' ``read_pending``
     - -0.36
     - the write decode of the controller, then a shared ``nand2_2`` for
       access and not write at 0.35 pF

Change
------

- ``bank_control``: ``bank_full`` is a register loaded from the next values
  of the end-of-event bits and of the road bank, so the release and copy
  terms start at a register and not behind ``road_bank`` and its decode.
- ``mbist_controller``: ``bist_access`` and ``bist_write`` are registers, set
  in each step of the sequence with the state that they decode.
- ``sram_512x32`` and ``sram_512x64``: the memory clock gate opens on the
  functional select or the macro's ``bist_enable``, a register of the
  controller. Under test the gate stays open for the whole group and the
  macro's own BIST enable picks the cycles. The kit's model does nothing on
  an edge with the macro enable low, so the only difference is two clock
  edges at each group's drain.

The new registers were compared with the old expressions in every cycle of
every bench run, in a copy of the RTL with non-fatal checks that is not part
of the repository: 20,488 cycles of the controller running in the ``mbist``
run and 2,523 in ``reset_ring_tap``, and every cycle after reset for
``bank_full``. None differed. All 12 bench runs pass with the same figures.
Synthesis adds 44 cells and 3 registers.

Trial
-----

A build with the change and one without (both with the stereo scan of run
rtl_stereo_stop and the size lookup of c2a7fd0) were timed at the clock tree
stage (``shift_repair.odb``, propagated clocks, placement parasitics, slow
corner, the 400 worst endpoints):

.. list-table::
   :header-rows: 1

   * - endpoints
     - without (worst / sum, ns)
     - with (worst / sum, ns)
   * - index gates
     - -2.15 / -34.9
     - -1.62 / -26.0
   * - register-level gates
     - -1.88 / -107.9
     - -2.06 / -74.5
   * - memory gates
     - -0.61 / -1.0
     - -1.18 / -2.7
   * - stereo scans (RTL unchanged)
     - -2.00 / -210.7
     - -1.61 / -27.2
   * - design WNS / TNS
     - -2.15 / -495
     - -2.06 / -217

The stereo scans, whose RTL is the same in both, moved as much as any gate
class, so the two placements differ more than the change does, and this
trial does not measure it. The memory gates' worst path in the build with
the change starts at the stereo scan's read request, which the change does
not touch. The change is judged by the routed run that carries it (route_8).
Neither build reached the end of global routing (see route_8).

Left: the index gates are also reached from ``launch`` (-0.50 ns in route_6)
and from the write order compare of ``axial_write_position`` (-0.39 ns), and
the memory gates of the axial buffers from ``bist_busy`` through the input's
hold and ``write_go`` (-0.60 ns).
