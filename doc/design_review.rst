Design review
=============

The plan was reviewed before design work started, by reviewers who had only
the requirements and the plan. A second reading of the plan against the
requirements added cases S1 to S6. The designed clock tree changed the
architecture, and a reading of its budget against the requirements and the
plan added cases C1 to C6. Each row gives the failing
case, its severity, the fix now in the specification, the RTL or the flow, and
the run or check that covers it. Bench runs are named as in the verification notes
(document "Lemnos-TF verification", section Runs).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Stereo finishes event 0 and starts event 1 in bank 1. Axial then finds
       bank 1 not empty and stalls, so bank 1 never fills and every stream
       stops.
     - high
     - One end-of-event bit per stream per bank. A stream enters a bank while
       its own bit there is clear.
     - bench ``streams_skew``
   * - R2
     - With two multipliers per column every cycle reads a constant word, so
       the offsets need a fifth read per combination or a bubble per road.
     - high
     - Each candidate slot holds words 0 and 4 of its sector in flops. A
       combination reads words 1 to 3, and the fourth cycle serves prefetch
       and ring writes.
     - bench ``workload``, figure ``fit_cycles_per_combination``
   * - R3
     - A position of 12,000 read as a 14-bit signed number is -4,384, so every
       hit in superstrips 8 to 15 gives a wrong product.
     - high
     - 15-bit signed coordinates (zero-extended), 15 x 12 multipliers, 27-bit
       products, offsets aligned to the upper accumulator bits.
     - bench ``regression``, ``errors_caps``; model self-checks
   * - R4
     - A one-combination road behind 8 other clusters of its stereo
       superstrip needs 30 cycles, and a road behind a capped road waits 256.
     - high
     - The stereo scan starts from the window's superstrip and stops past the
       window. The latency is defined for a road entering an idle pipeline.
     - bench ``latency``
   * - R5
     - A road with 12 clusters in one layer and one in every other has 12
       combinations, but only 8 are fitted.
     - medium
     - The 8-candidate limit is specified and flagged in the tracks and the
       end-of-event record. A store that never truncates below 64
       combinations would need 64 entries per layer.
     - bench ``errors_caps``
   * - R6
     - A toggle handshake loses a ring write on a core reset, invents one on a
       ring reset, and a TAP reset can start the self-test.
     - high
     - Four-phase level handshakes with request and acknowledge reset to 0
       and held data without reset.
     - bench ``reset_core``, ``reset_ring_tap``
   * - R7
     - Register-level clock gates without a test enable miss edges in scan
       shift, so the chains lose their order.
     - high
     - Gates map to ``sg13g2_slgcp_1`` with the test enable joined to
       ``scan_en`` at scan insertion.
     - scan shift simulation of the final netlist (``make check_scan``,
       passed on route_2)
   * - R8
     - Reloading one sector takes about 550 core cycles, so roads fitted
       meanwhile mix old and new constants with no flag.
     - medium
     - Pause at an event boundary, a drained status, and memory writes
       accepted only while drained. Others are refused and flagged.
     - bench ``ring``
   * - R9
     - Scan ports of the ring and TAP chains are captured by ``ring_clk`` and
       ``tck`` flops but timed on ``clk``.
     - medium
     - Each chain's scan ports are timed on that chain's clock.
     - sign-off timing in mode ``shift`` (run on route_2, whose shift misses
       lay on ``scan_en`` and the reset bypass)
   * - R10
     - The candidate store does not fit the crossing, and the macro pin edges
       need access halos that the first outline left out.
     - high
     - The store and enumerator sit in band L at the crossing's mouth.
       Utilization is counted outside the macros and their halos.
     - global route of the first placement, congestion map in the run records
   * - R11
     - Testing all macros of rows N and M1 at once draws about 40 mW there,
       seven times the workload's share.
     - medium
     - The self-test runs one macro of each row at a time, in four groups.
     - bench ``mbist``; static IR drop of the self-test run (``make
       check_ir_bist``, 0.237% on route_2, 0.104% on route_8)
   * - R12
     - With 8-bit start addresses a superstrip holding all 256 clusters of a
       bank ends at address 0 and reads as empty.
     - low
     - A 9-bit cluster count per bank ends the last superstrip.
     - bench ``errors_caps``
   * - S1
     - A limit of 32 stereo reads per layer per road drops space points
       inside the window without a flag, for example when a full bank puts
       16 clusters in each superstrip.
     - high
     - No read limit. Each stereo layer is scanned once per road over the
       union of its windows, and each cluster is compared with every axial
       window. A bank holds at most 256 clusters, which fits the 256 fit
       cycles of a capped road.
     - bench ``errors_caps`` (40 clusters ahead of the windows)
   * - S2
     - A one-combination road whose window lies behind seven other clusters
       of its stereo superstrip takes more than 28 cycles. With one
       multiplier per column the fit adds 4 more.
     - high
     - A superstrip of more than 6 clusters is searched for the window's low
       end with one probe per cycle before the linear reads, which reach the
       window within 6 cycles while up to 17 clusters lie ahead of it. A
       search adds at most 4 reads and is left out where the scan could then
       pass 256 reads. The limit stays missed with 18 or more clusters ahead
       in a searched superstrip and 7 or more where the search is left out,
       with more than three axial candidates on a paired layer, and with
       stereo clusters between the candidates' windows, and is listed as
       open.
     - bench ``latency_full``, figure ``road_latency_cycles`` (51 cycles with
       40 clusters ahead)
   * - S3
     - An asynchronous assertion of the core reset moves the address and
       enable inputs of a selected macro inside its setup and hold window,
       which can corrupt stored patterns and constants.
     - high
     - The core reset is synchronized on both edges, so macro inputs change
       only just after a clock edge and are timed. The raw reset drops the
       port handshakes at once.
     - bench ``reset_core`` (memory contents intact after the reset); static
       timing of the reset paths
   * - S4
     - After a core reset in mid-traffic the cluster streams are one event
       ahead of the road stream, so roads of event N meet clusters of N+1. An
       event without roads cannot be ended at all if the last road carries
       the flag.
     - high
     - Every event ends with a marker word on each stream that carries the
       event number. After a core reset each stream is discarded through its
       first marker, then whole events until the three agree, and all three
       start together.
     - bench ``reset_core`` (with each stream behind by a marker that jumps
       past the others), ``streams_skew``
   * - S5
     - After a reset of one domain the core's copies of cut, windows and pause
       differ from the ring registers, and no write refreshes them.
     - medium
     - The ring sends a snapshot of all settings whenever no memory write is
       pending. After a core reset ``road_ready`` stays low until a snapshot
       has arrived.
     - bench ``reset_core``, ``reset_ring_tap``
   * - S6
     - Pattern writes sent between pause and drained overwrite the one held
       write or are dropped, and nothing is flagged.
     - medium
     - Every memory write frame that arrives before drained, or while the
       previous write is pending, is refused and flagged. Software polls the
       drained bit before loading.
     - bench ``ring``
   * - C1
     - With the gates at the trunk taps, a gate's buffer reaching its leaf
       buffers over 430 to 480 um of default-rule wire gives 179 to 202 ps of
       slew at slow (a candidate store word at the crossing's south mouth, a
       crossing register 630 um from its tap), against the 150 ps limit.
     - major
     - Each gate drives its registers through two leaf levels whose loads
       spread over at most 250 and 80 um, so no leaf net is long. The trial
       read 69 ps at the register clock pins at slow.
     - clock_tree_3 (placement parasitics); route_8, sign-off ``clocks`` on
       the extracted tree (45 ps worst at typical)
   * - C2
     - Skew taken as the spread within one late analysis leaves out the derate
       on the unshared part: the self-test address register behind two gates
       launching into ``A_BIST_CLK`` of a macro in the other band gives
       0.63 ns, and a lightly loaded free branch arrives 0.31 ns before the
       latest registers.
     - major
     - The project's check takes the larger spread of the late and early
       analyses with the 5% derates. The trial's skew is 0.39 ns at slow on
       placement parasitics and 0.41 ns on route_3's placement, and 0.531 ns
       on route_8's extracted tree.
     - clock_tree_3, route_4 (global route); route_8, ``check_clocks`` on the
       extracted tree (0.531 ns at slow)
   * - C3
     - A gate at its tap is clocked about 1 ns before the registers that
       launch its enable, and each clone's enable must reach up to 1.7 mm
       along its band, so the clock gating checks lose about 1 ns of the
       period.
     - major
     - Not fixed. The trial confirms it (185 failing gating checks after the
       tree stage, worst -3.31 ns, most on the hit buffers); route_5 has 23
       left at global routing (worst -0.88 ns). An index gate enable built
       from flops alone cleared the index gates but left more misses on the
       register-level gates (run gating_checks), and was not adopted.
     - clock_tree_3, route_4, route_5 (global route), gating_checks
   * - C4
     - A zone buffer with at most 8 loads serves at most 56 register gates
       behind unit gates, while the five axial index units need 25 parent
       clones in band U.
     - major
     - Band and side buffers stand between the crossing buffer and the zones,
       and parent clones take the zone buffer's net. No net of the trial's
       tree drives more than 8 loads.
     - clock_tree_3; sign-off fanout check
   * - C5
     - A free-branch register feeding a register behind two gates on the other
       arm of its band sees 0.233 ns of hold skew at fast, which a direct scan
       link does not cover (-0.06 ns).
     - minor
     - Hold is repaired after the tree stage and again on the extracted
       design in the ECO stage.
     - route_8, sign-off hold at fast in every mode (+0.026 ns)
   * - C6
     - Section Clock gating of the plan still described the stock tree that
       the budget replaces.
     - minor
     - Rewritten to the designed tree.
     - the plan's sections Clock gating and Clock tree budget
