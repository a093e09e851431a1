# Lemnos-TF

Lemnos-TF is the space-point track finder of a silicon vertex trigger. One
block in each of the twelve wedge chips stores two events of axial and stereo
clusters, takes the roads found by the pattern-recognition chip, forms space
points, fits every combination of one candidate per layer with an eight-column
linearized fit, and sends the tracks that pass a chi-square cut. It is one flat
block in IHP SG13G2 with 13 SRAM macros and a 115 MHz core clock at the slow
corner.

<img src="runs/route_18_layout.png" width="360" alt="routed layout of route_18">

Release 1.0 of the block is commit f4487be (run route_6), and it is **not
signed off**. Run route_18 is the build of record: `make signoff` from a
clean checkout at the defaults (`NUM_CORES=8`), through the ECO with the flow
of 33c5d40 and from the fix stage on with that of 9fe2e2c, whose fix stage
repairs once more on the extraction of the ECO's route, routes only the nets
that it changes, and mends on the new extraction every pin still over a slew
or capacitance limit. `signoff run` on it, with the pending rows as
committed, ends in **SIGNOFF OPEN**: setup in func and bist (-2.36 ns) fails
and the road latency goal is open, both listed in `signoff/pending` with
their figures. Routing, LVS, DRC, hold, recovery in
shift, slew, capacitance and fanout in every mode and corner, the track
ports' output budget, the gate-level runs, equivalence, crossings, IR drop
and every own check pass, the clock tree's skew and insertion among them. The
figures below are route_18's unless a row names another run, and the picture
is route_18's final layout.

The power virus is the workload's three saturated events alone (152.8 to
313.3 us of the run's 315.9 us), in the sign-off power settings and in
`check_ir` and `check_power`. It draws 54.4 mW at typical (`check_ir`; 53.89
mW by sign-off), about twice the mean of the whole run (route_10: 26.45 mW,
with half the run spent loading the memories).

## Targets

Layout figures are route_18's (sign-off with the scripts of 9fe2e2c). Function figures are those of route_18's sign-off; the RTL is that of 1d3025a. Figures in parentheses are other runs', for comparison.

| target | limit | measured | source | state |
|---|---|---|---|---|
| fit rate, saturated event | 4.0 cycles per combination | 4.000 | bench run workload | met |
| road latency, one combination, no backpressure | 28 cycles | 51 with 40 stereo clusters ahead of the window in a searched superstrip (29 with 18 ahead), 29 with 7 ahead where the search is left out, 32 with 10; with 6 and 8 axial candidates on a paired layer in a searched superstrip 29 and 31 with none ahead, 31 and 33 with 17 ahead, and 40 to 47 with 9 to 14 further stereo clusters between the candidates' windows; with at most three candidates and no stereo cluster between their windows, 28 up to 17 ahead and 26 with 0 to 4 ahead | bench runs latency and latency_full | open |
| bench on RTL, synthesized and final netlists | all pass | 17 of 17 items on RTL, 24 of 24 gate-level runs (12 runs on each netlist, four starts each) | sign-off bench and gatesim | met |
| coverage, lines and branches | 90% | 100% / 100% | sign-off coverage | met |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 28 of 30 / 18 of 20 | sign-off mutants | met |
| die area | 3,576,000 um2 | 3,575,203 um2 (2,306.88 x 1,549.80 um) | floorplan | met |
| placed setup slack, func and bist | -0.43 ns | -0.10 ns (flow report at the end of detailed placement) | detailed placement | met |
| setup, func and bist, slow corner | 0 ns | -2.36 ns, 245 endpoints, TNS -171.5 ns, worst from the axial superstrip size to the axial gather count, 154 of the 245 in the gather's stereo scans (route_17: -2.05 ns, 277 endpoints; route_6: -1.49 ns, 196 endpoints) | sign-off slack | open |
| hold, every mode, slow and fast | 0 ns | +0.078 ns at fast, every mode (route_14: -0.0008 ns at fast on one endpoint) | sign-off slack | met |
| output budget, func and bist | 3.9 ns | +0.053 ns on `track_data[53]` from the output's read pointer (route_17: -0.26 ns on three bits) | sign-off slack | met |
| shift setup and recovery | 0 ns | setup +1.84 ns on `scan_en` to the `tdo` register; recovery +0.49 ns from `rst_n` to the reset pins of A4's fill slots (route_14: -0.156 ns) | sign-off slack | met |
| insertion delay, every clock, mode and corner | 3.0 ns | 2.526 ns (`clk`, slow, every mode; the fix stage planned 1.940 to 2.379 ns), 1.734 ns (`ring_clk`), 0.989 ns (`tck`) | `check_clocks` | met |
| skew, every clock, mode and corner | 0.6 ns | 0.477 ns (`clk` at slow, every mode), 0.318 ns at typical, 0.215 ns at fast; 0.443 ns (`ring_clk`), 0.132 ns (`tck`) at slow (route_14: 0.926 ns) | `check_clocks` | met |
| clock-pin slew | 150 ps at typical | 49 ps, worst of 10,069 clock pins | sign-off clocks | met |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits, a buffer at each switching port | no pin over slew or capacitance in any mode or corner; fanout within 8; every switching port buffered (route_17: 7 slew pins and 1 capacitance pin at slow) | sign-off electrical | met |
| static IR drop per rail at 1.25 times the power virus | 24 mV | 9.41 mV VDD, 8.28 mV VSS at 1.25 times 54.41 mW, the saturated events alone | `check_ir` (views stage) | met |
| static IR drop at workload power, sign-off | 1.6% | 0.620% (7.44 mV) VDD, 0.545% VSS at 53.89 mW over the saturated events | sign-off ir | met |
| drop hot spots (plan, section Drop hot spots) | none | 0 of 850 bins; 19 power and 54 clock-crowded bins, with no drop hot spot | `check_ir` (views stage) | met |
| workload saturates hit buffers and fit array | every bank filled, fit busy every cycle | 768 writes per hit buffer, each fit column busy 18,432 cycles in 3 stretches | `check_saturation` (views stage) | met |
| static IR drop of the self-test run | reported | 1.54 mV (0.128%) VDD, 1.34 mV VSS at 8.604 mW | `check_ir_bist` | reported |
| idle power against sustained-workload power | 15% | 8.50% (3.441 mW idle against 40.491 mW of the power virus, standard cells, typical) | `check_power` | met |
| memory self-test on the final netlist | passes | passes | sign-off gatesim, run mbist | met |
| scan shift through all 8 chains | passes | passes, 10,069 flops | `check_scan` | met |
| no control output unknown after reset | passes | passes | `check_reset` | met |
| TopMetal2 spacing of wide lines | 5 um | no line wider than 5 um | `check_topmetal2` | met |
| clock-domain crossings | every one listed | 13 of 13 | sign-off crossings | met |
| routing, antennas | clean | clean, with no routed net in pieces (route_15: the trunk net `clock_root_net` open after an incremental route) | sign-off routing, antenna; the fix stage's own check | met |
| DRC, LVS (kit decks) | clean | both pass (the kit's extra rules and density not run, as the sign-off notes) | sign-off drc, lvs | met |
| hand-off views | built and checked | LEF checked, timing models within 0.1 ps of the database at each corner | `make views`, `check_lef`, `check_timing_model` | met |
| standard cells at synthesis, without buffers | about 33,000 (requirements); about 61,000 (corrected plan) | 61,271 (61,280 with buffers) | synthesis | over the requirements |

## Closed and open

Closed: the specification and review table with the clock tree review, the
reference model and test cases, the full RTL at `MULTS_PER_COLUMN` = 2 with
the realignment after a core reset, the self-checking bench with full
coverage and mutants, which holds every latency road to 28 cycles plus the
growth that the interface specification allows and fails by itself on a fit
rate over 4.0, the constraints of the three modes with every crossing listed,
the fixed outline, the Metal5 row straps, a buffer at every switching port,
routing and LVS with a check for nets in pieces, hold, recovery and setup in
shift, slew and capacitance in every mode and corner, the track ports' output
budget, the clock tree's insertion delay and skew, idle power, DRC, the memory
self-test and every bench run on the final netlist, the power-virus IR check
per rail at 1.25 times the saturated events with its maps and no drop hot
spot, the hand-off views with their checks, and the integration notes.

Open, each failing target listed in `signoff/pending` with its figure:

- Setup in func and bist at the slow corner, -2.36 ns over 245 endpoints
  (route_18). Seven routed builds (route_6, route_8, route_10, route_13,
  route_14, route_17 and route_18) have not closed setup, and the best
  sign-off figure is still route_6's -1.49 ns. The logic is not the limit:
  without wire parasitics, with ideal clocks, route_15's database meets setup
  by 1.1 ns. The gather's paths lose about 3.3 ns to their wires; the worst of
  them has 25 cells within 170 by 220 um in a region that standard cells fill
  to 82% (route_16). Nets between band U and band L that detour round the
  macro rows limit the rest, with the candidate store and the track output
  placed in band U against the plan; two trials to hold the output in band L
  failed on the placer (runs route_10 and output_placement). route_18 has
  route_14's placement and global route; its detailed route at eight threads
  and the stages after it end 0.31 ns worse than route_17, which reused
  route_14's detailed route made at eleven threads.
- Road latency: 51 cycles for a one-combination road with 40 stereo clusters
  ahead of its window in a searched superstrip, against the requirements' 28.
  The limit is missed with 18 or more clusters ahead in a searched superstrip
  and with 7 or more where the search is left out (plan, section Latency). It
  is also missed with more than three axial candidates on a paired layer (29
  cycles with 6 candidates and none ahead, 31 with 8, 33 with 8 and 17 ahead),
  because the stereo scan starts only once every candidate's window is stored,
  one candidate a cycle, and where stereo clusters lie between the first and
  the last candidate's window (40 to 47 cycles with 9 to 14 of them), because
  the scan reads on to the top of the last window. The block follows the growth
  rules of the interface specification (section Throughput and latency), and
  meeting 28 cycles in every case is an architecture change that needs its own
  review. The goal `bench_max_road_latency_cycles` reads the longest road.
- Global routing of the main line leaves gcells over capacity in band U where
  the crossing meets A3 and P1 (73 congestion markers in route_14), which the
  detailed router clears; the stage took 105 minutes in route_18.
- The block size against the requirements' figure (61,271 cells on the main
  line against about 33,000; the plan corrects it to about 61,000).

The fix stage after the ECO balances `clk` again and buffers macro inputs on
the extraction of the ECO's route, repairs recovery and hold in shift and
slew, capacitance and hold in func, routes only the changed nets and the
clock trunk afresh, then reads every corner on the new extraction and mends
each pin still over a slew or capacitance limit (a larger driver, or a buffer
between the driver and those pins, routed and extracted again, up to three
rounds; route_18 needed one, for 5 nets), and stops on any routed net in
pieces. route_15
tried it first and left `clock_root_net` open; route_16 routed the trunk
afresh and checked for pieces, but balanced by padding alone (insertion 3.156
ns) and sized for setup once more, which slowed the gather's paths by 0.4 ns.

The run records in `runs/` give the causes and the next steps: `route_18`
for the build of record, `route_17` for the fix stage without the mend,
`route_16` and `route_15` for the fix stage's trials, `route_14` for the
placement and global route that route_18 shares, `route_13` for
the shorts that route_14 removed, `route_10`, `route_11` and `route_12` for
the ECO trials and the clock detour, `route_6` for release 1.0.

## Using it

Tools: the `signoff` sign-off command of the machine, Yosys with `read_slang`,
OpenROAD, OpenSTA, KLayout with its Python module (`$PYTHON_EXE`), Verilator,
Icarus Verilog, Python 3, and the IHP SG13G2 kit in
`$PDK_ROOT`.

| command | does |
|---|---|
| `make test` | the test command of CI: model checks, case files, bench with coverage and mutants, flow through scan stitching, constraint check, early sign-off run, floorplan and chain check |
| `make bench` | `signoff run` of lock, design, bench, coverage and mutants |
| `make bench-limits` | the bench's latency and fit-rate checks, each seen to fail on a tightened limit |
| `make place` | synthesis through detailed placement, timing reports and congestion picture in `build/lemnos_tf/reports/` |
| `make groute` | clock tree, shift-mode repair and global routing |
| `make route` | the same, then detailed routing |
| `make eco` | clock, shift and func repair on the extracted routed design, detailed route again |
| `make eco_fix` | clock balance, macro input buffers, shift and func repair once more on the extraction of the ECO's route, an incremental route of the changed nets, a mend of every pin still over a slew or capacitance limit on the new extraction, and a check that no routed net is in pieces |
| `make views` | final database (from the fix stage), GDS, netlist, SPEF and Liberty per corner, LEF abstract and SDC per mode in `build/lemnos_tf/views/`, then `check_lef` and `check_timing_model` |
| `make signoff` | everything above, then `signoff run` in every mode and corner and the own checks |
| `make check_scan` and the other `check_*` targets | one own check each (see below) |
| `make ir_maps` | `check_ir`, with the static drop maps of both rails written to `build/lemnos_tf/views/` |
| `make cases` | regenerates `tests/cases/` from the reference model |

`NUM_CORES` (default 8) pins the thread count of the flow, and
`MULTS_PER_COLUMN` (default 2) sets the multipliers per fit column. Each stage
reruns when the content of its scripts, settings or inputs changes.

Only a `signoff run` that ends in SIGNOFF PASS signs the design off. The own
checks cover the targets that it does not measure:

| target | own check |
|---|---|
| scan shift through every chain of the final netlist | `check_scan` (Verilator) |
| no control output unknown after reset, four-state | `check_reset` (Icarus) |
| insertion delay 3.0 ns and skew 0.6 ns, every mode and corner, macro clock pins included | `check_clocks` |
| TopMetal2 spacing of wide lines | `check_topmetal2` |
| idle standard-cell power at most 15% of the sustained workload's (its saturated events) | `check_power` |
| static IR drop of the self-test run | `check_ir_bist` |
| the workload saturates every hit buffer and the fit array | `check_saturation` |
| static IR drop within 24 mV at 1.25 times the power virus, maps of each rail and hot spots | `check_ir` |
| floorplan, pin sides, orientations, layers, scan chains | `check_floorplan` |
| LEF abstract: pins by edge and layer, supply taps, obstructions | `check_lef` |
| timing models within 10 ps of the final database at each corner | `check_timing_model` |

Memory self-test on the final netlist is the `mbist` run of the bench, which
the sign-off command's gate-level simulation runs on the final netlist.

## Documents

- `doc/plan.rst`: structure, clocks, resets, pipeline, clock tree, scan chains,
  floorplan, sizes and the RTL freeze.
- `doc/interface.rst`: ports, word formats, ring registers, resets and what
  happens where requests meet.
- `doc/design_review.rst`: review findings and the checks that cover them.
- `doc/verification.rst`: the model, the cases, the bench runs and coverage.
- `doc/integration.rst`: outline, pins, supply taps, clocks, resets, scan,
  self-test, ring programming and the timing views for chip integration.
- `runs/runs.rst`: the table of flow runs, with a record of each.
