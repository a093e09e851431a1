# Lemnos-TF

Lemnos-TF is the space-point track finder of a silicon vertex trigger. One
block in each of the twelve wedge chips stores two events of axial and stereo
clusters, takes the roads found by the pattern-recognition chip, forms space
points, fits every combination of one candidate per layer with an eight-column
linearized fit, and sends the tracks that pass a chi-square cut. It is one flat
block in IHP SG13G2 with 13 SRAM macros and a 115 MHz core clock at the slow
corner.

<img src="runs/route_10_layout.png" width="360" alt="routed layout of route_10">

Release 1.0 of the block is commit f4487be (run route_6), and it is **not
signed off**. Since 4ae9c0c the RTL starts the three input streams together
after a core reset, once their next events agree (interface specification,
section Alignment after a core reset). No layout of that RTL has been signed
off yet: run route_13 builds it from a clean checkout with every other change
of this round, and had reached the ECO stage when this README was written
(its record gives the figures so far). The latest build through sign-off is
therefore still run route_10, whose netlist has the alignment from before
4ae9c0c. Its sign-off ends in SIGNOFF OPEN: setup in func and bist (-1.77 ns)
with the output budget of the track ports (-0.50 ns), and slew and
capacitance, are open and listed in `signoff/pending`. Every other sign-off
check passed there, among them hold in every mode and corner, the shift mode,
routing, DRC, LVS, clocks and IR drop. Of its own checks, `check_clocks`
(`clk` insertion 3.081 ns at slow, limit 3.0 ns) and `check_power` (idle
power 15.39% of the workload's, limit 15%) fail. Layout figures below are
route_10's unless a row names another run, and the picture is route_10's
final layout. Function figures (bench, coverage, mutants) are of b5c78d1 on
RTL.

Two things that route_10's figures rest on have changed since, and take
effect at the next sign-off. The power virus is now the workload's three
saturated events alone (152.8 to 313.3 us of its 315.9 us on RTL), in the
sign-off power settings and in `check_ir` and `check_power`. route_10's IR and
idle-power figures averaged the whole run, about half of it memory loading
with the core idle, so they understate the power virus. And the bench's
reset_core run now has three more core resets whose alignment the RTL before
4ae9c0c gets wrong, so route_10's netlist would fail it.

Both own-check misses of route_10 come from one clock net that the global
route took round band U (2,709 um of wire for 341 um across its pins): the
ECO's balance raised the whole tree to its late registers with 69 delay
buffers ahead of the gates (run route_11). Since 8b5249a the ECO moves the
driver of such a net and routes it again before the balance, which then adds
11 buffers on route_10's database. Run route_12 carried that repair together
with an ECO that routes only the changed nets; it ended in SIGNOFF FAIL
because that route left an open on the band-1 trunk net and a short at P1's
pin edge, and it is not the main line. route_13 is the first main-line build
with the repair.

## Targets

Layout figures are route_10's; its own checks that had not finished before its build ended ran on its kept build folder later. Function figures are b5c78d1's on RTL. Figures in parentheses are other runs', for comparison.

| target | limit | measured | source | state |
|---|---|---|---|---|
| fit rate, saturated event | 4.0 cycles per combination | 4.000 | bench run workload | met |
| road latency, one combination, no backpressure | 28 cycles | 51 with 40 stereo clusters ahead of the window in a searched superstrip (29 with 18 ahead), 29 with 7 ahead where the search is left out, 32 with 10; 28 up to 17 ahead in a searched superstrip, 26 with 0 to 4 ahead | bench runs latency and latency_full | open |
| bench on RTL, synthesized and final netlists | all pass | 17 of 17 items on RTL (b5c78d1); route_10: 24 of 24 gate-level runs with the bench of its commit | sign-off bench and gatesim | met on RTL; netlists at the next sign-off |
| coverage, lines and branches | 90% | 100% / 100% | sign-off coverage | met |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 28 of 30 / 18 of 20 | sign-off mutants | met |
| die area | 3,576,000 um2 | 3,575,203 um2 (2,306.88 x 1,549.80 um) | floorplan | met |
| placed setup slack, func and bist | -0.43 ns | -0.07 ns (route_8: -0.13 ns) | detailed placement | met |
| setup, func and bist, slow corner | 0 ns | -1.77 ns, 277 endpoints, TNS -119.9 ns, worst on the self-test compare, then the stereo scans and gating checks (route_8: -1.88 ns, 79 endpoints; route_6: -1.49 ns, 196 endpoints) | sign-off slack | open |
| hold, every mode, slow and fast | 0 ns | passes, +0.023 ns at fast | sign-off slack | met |
| output budget, func and bist | 3.9 ns | -0.50 ns on 16 `track_data` bits from the output's read pointer (route_8: passes) | sign-off slack | open |
| shift setup and recovery | 0 ns | setup +0.85 ns on `scan_en` to the `tdo` register (route_8: -1.12 ns); hold and recovery pass | sign-off slack | met |
| insertion delay, every clock, mode and corner | 3.0 ns | 3.081 ns (`clk`, slow, every mode; the ECO balanced it to 2.301 to 2.706 ns on its own extraction, raised by one detoured net), 1.472 ns (`ring_clk`); route_8: 2.52 ns; route_12, with the detour repaired, could not be measured (its band-1 trunk net open) | `check_clocks` | open |
| skew, every clock, mode and corner | 0.6 ns | 0.584 ns (`clk`), 0.385 ns (`ring_clk`), 0.148 ns (`tck`) at slow (route_8: 0.531 ns) | `check_clocks` | met |
| clock-pin slew | 150 ps at typical | 58 ps, worst of 10,077 clock pins | sign-off clocks | met |
| slew, capacitance, fanout | Liberty and SDC limits | 27 slew pins over at slow (worst a K0 data input at 1.76 ns against 0.595 ns), 10 at typical and fast, 2 capacitance pins over (355 fF against 300 fF); route_8: 4 and 2 | sign-off electrical | open |
| static IR drop per rail at 1.25 times the power virus | 24 mV | 4.59 mV VDD, 4.28 mV VSS at 1.25 times 26.76 mW, averaged over the whole workload run, so understated; the saturated events alone are measured from route_13 on | `check_ir` (views stage) | met on the whole run; power-virus window at the next sign-off |
| static IR drop at workload power, sign-off | 1.6% | 0.301% (3.61 mV) VDD, 0.281% VSS at 26.45 mW over the whole workload run (the saturated events alone from route_13 on) | sign-off ir | met |
| drop hot spots (plan, section Drop hot spots) | none | 0 of 850 bins (route_2: 19); 21 power and 51 clock-crowded bins, with no drop hot spot | `check_ir` (views stage) | met |
| workload saturates hit buffers and fit array | every bank filled, fit busy every cycle | 768 writes per hit buffer, each fit column busy 18,432 cycles in 3 stretches | `check_saturation` (views stage) | met |
| static IR drop of the self-test run | reported | 1.35 mV (0.113%) on each rail at 8.61 mW (route_8: 1.25 mV) | `check_ir_bist` | reported |
| idle power against sustained-workload power | 15% | 15.39% (3.542 of 23.021 mW, standard cells, typical, workload over the whole run), over by the 75 balance buffers ahead of the gates (0.322 mW in the idle run); route_12, with the detour repaired: 14.53% (its band-1 trunk net open, about 0.07 points of estimate left out); route_8: 13.88%; the check now divides by the power of the saturated events | `check_power` | open |
| memory self-test on the final netlist | passes | passes | sign-off gatesim, run mbist | met |
| scan shift through all 8 chains | passes | passes, 10,077 flops | `check_scan` | met |
| no control output unknown after reset | passes | passes | `check_reset` | met |
| TopMetal2 spacing of wide lines | 5 um | no line wider than 5 um | `check_topmetal2` | met |
| clock-domain crossings | every one listed | 13 of 13 | sign-off crossings | met |
| routing, antennas | clean | sign-off routing and antenna pass (0 opens, 0 shorts, 0 router violations) | sign-off routing, antenna | met |
| DRC, LVS (kit decks) | clean | DRC passes (the kit's extra rules and density not run, as the sign-off notes), LVS clean | sign-off drc, lvs | met |
| hand-off views | built and checked | LEF checked, timing models within 0.2 ps of the database at each corner | `make views`, `check_lef`, `check_timing_model` | met |
| standard cells at synthesis, without buffers | about 33,000 (requirements); about 61,000 (corrected plan) | 61,346 (61,355 with buffers; route_8: 58,016) | synthesis | over the requirements |

## Closed and open

Closed: the specification and review table with the clock tree review, the
reference model and test cases, the full RTL at `MULTS_PER_COLUMN` = 2, the
self-checking bench with full coverage and mutants, which holds every latency
road to 28 cycles plus the growth that the interface specification allows for
its clusters ahead and fails by itself on a fit rate over 4.0, the
realignment after a core reset with each stream behind, the constraints of the three
modes with every crossing listed, the fixed outline, the Metal5 row straps,
the designed clock tree within its skew limit, hold in every mode and corner,
the shift mode, routing, DRC, LVS and antennas clean, the memory self-test on
the final netlist, the power-virus IR check per rail at 1.25 times with its
maps and no drop hot spot left, the hand-off views with their checks, and the
integration notes.

Open, each listed in `signoff/pending` with its figure:

- The sign-off of the RTL since 4ae9c0c, with the power virus taken from the
  saturated events: run route_13 had reached the ECO stage at the commit of
  this README (its record).
- Road latency: 51 cycles for a one-combination road with 40 stereo clusters
  ahead of its window in a searched superstrip, against the requirements' 28.
  The limit is missed with 18 or more clusters ahead in a searched superstrip
  and with 7 or more where the search is left out (plan, section Latency).
  The block follows the growth rules of the interface specification, and
  meeting 28 cycles in every case is an architecture change that needs its own
  review. The goal `bench_max_road_latency_cycles` reads that figure.
- Setup in func and bist at the slow corner, -1.77 ns over 277 endpoints
  (route_10), and the track ports' output budget, -0.50 ns on 16 bits. Three
  routed builds with different changes (route_6, route_8 and route_10) have
  not closed setup, and the best sign-off figure is still route_6's -1.49
  ns. It is limited by nets between band U and band L that detour round the
  macro rows, and by an ECO whose estimate reads 1.2 to 1.5 ns better than
  the extraction after its full route. The cause lies in placement: the
  candidate store and the track output drift into band U, against the plan,
  and two trials to hold the output in band L failed on the placer (runs
  route_10 and output_placement).
- Global routing of the main line leaves gcells over capacity beside A3's
  west edge (24 in route_10, 90 congestion markers in route_13), which the
  detailed router clears.
- Slew and capacitance: 27 pins over the slew limit at slow, worst on the
  ring's write data into K0 (1.76 ns against 0.595 ns), and 2 over
  capacitance (355 fF against 300 fF), route_10. The ECO buffers macro
  inputs chosen on the extraction before its full route.
- Clock insertion delay and idle power: `check_clocks` reads 3.081 ns on
  `clk` at the slow corner in every mode (limit 3.0 ns) and `check_power`
  15.39% idle power (limit 15%), both route_10. Their cause is one detoured
  clock net that the ECO's balance padded the tree up to (run route_11); the
  repair (8b5249a) has been built only in route_12, whose band-1 trunk net
  was open: there `check_power` read 14.53% and `check_clocks` could not
  measure, so the main line has no passing figure for either yet.
- The ECO: its estimate reads 1.2 to 1.5 ns better than the extraction after
  its route, and each detailed route of it ends on a few shorts at P1's pin
  edge where band U meets row N, on which it spends most of its time. Routing
  only the changed nets (route_12) did not narrow the gap, left those shorts
  real, broke a kept trunk net and crashed the router in its second round;
  it is dropped again.
- The block size against the requirements' figure (61,346 cells on the main
  line against about 33,000; the plan corrects it to about 61,000).

The run records in `runs/` give the causes and the next steps: `route_13`
for the build of the current RTL, `route_10` for the latest build through
sign-off, `route_11` and
`route_12` for the ECO trials and the clock detour, `route_6` for release
1.0.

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
| `make views` | final database (from the ECO stage), GDS, netlist, SPEF and Liberty per corner, LEF abstract and SDC per mode in `build/lemnos_tf/views/`, then `check_lef` and `check_timing_model` |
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
