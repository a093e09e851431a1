# Lemnos-TF

Lemnos-TF is the space-point track finder of a silicon vertex trigger. One
block in each of the twelve wedge chips stores two events of axial and stereo
clusters, takes the roads found by the pattern-recognition chip, forms space
points, fits every combination of one candidate per layer with an eight-column
linearized fit, and sends the tracks that pass a chi-square cut. It is one flat
block in IHP SG13G2 with 13 SRAM macros and a 115 MHz core clock at the slow
corner.

<img src="runs/placed_layout.png" width="360" alt="placed layout">

The design is **not signed off**. It has been placed once on the planned
floorplan (run placement_1). The clock tree, routing, GDS and the full
sign-off run have not been made yet.

## Targets

Figures come from commit 4fb4bef unless a row says otherwise.

| target | limit | measured | source | state |
|---|---|---|---|---|
| fit rate, saturated event | 4.0 cycles per combination | 4.000 | bench run workload | met |
| road latency, one combination, 0 to 4 stereo clusters ahead of the window | 28 cycles | 26 | bench run latency | met |
| road latency, one combination, full stereo superstrips | 28 cycles | 37 | bench run latency_full | open |
| bench, 12 runs on RTL | all pass | all pass | `signoff ... --only bench` | met |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 28 of 30 / 18 of 20 | `signoff ... --only mutants` | met |
| placed setup slack, func and bist | no worse than -0.43 ns | -0.657 ns | placement_1 | open |
| placed setup slack, shift | no worse than -0.43 ns | -0.774 ns | placement_1 | open |
| global-route overflow of the first placement | 0 | 0 | placement_1 | met |
| standard cells at synthesis, without buffers | about 33,000 | 55,528 (46,303 without tie cells) | placement_1 | over the plan |
| setup and hold in every mode and corner | closed | not run | | open |
| static IR drop per rail at workload power | 1.6% | not run | | open |
| idle power against workload power | 15% | not run | | open |
| insertion delay and skew | 3.0 ns, 0.6 ns | not run | | open |
| memory self-test on the final netlist | passes | passes on RTL (bench run mbist) | | open |

## Closed and open

Closed: the specification and review table, the reference model and test
cases, the full RTL at `MULTS_PER_COLUMN` = 2, the self-checking bench with
mutants, the constraints of the three modes, and the flow through detailed
placement with a global-route check.

Open, each listed in `signoff/pending` or in the run records:

- Road latency with full stereo superstrips (design review S2).
- Placed setup slack (run placement_1).
- Block size, 45% over the planned cell count.
- Metal5 straps over the standard-cell rows, left out of the power grid.
- Scan chain stitching, clock tree, routing, GDS, hand-off views and the full
  sign-off run.

## Using it

Tools: the `signoff` sign-off command of the machine, Yosys with `read_slang`,
OpenROAD, Verilator, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | does |
|---|---|
| `make test` | the test command: model checks, case files, bench with mutants, flow through global placement, early sign-off run, floorplan check |
| `make bench` | `signoff run` of lock, design, bench, mutants and goals |
| `make place` | synthesis through detailed placement, timing reports and congestion picture in `build/lemnos_tf/reports/` |
| `make cases` | regenerates `tests/cases/` from the reference model |

`NUM_CORES` (default 8) pins the thread count of the flow, and
`MULTS_PER_COLUMN` (default 2) sets the multipliers per fit column.

Only a `signoff run` that ends in SIGNOFF PASS signs the design off.

## Documents

- `doc/plan.rst`: structure, clocks, resets, pipeline, floorplan and sizes.
- `doc/interface.rst`: ports, word formats, ring registers, resets and what
  happens where requests meet.
- `doc/design_review.rst`: review findings and the checks that cover them.
- `doc/verification.rst`: the model, the cases and the bench runs.
- `runs/runs.rst`: the table of flow runs, with a record of each.
