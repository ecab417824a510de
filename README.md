# Hatfield-STSV

Hatfield-STSV is the STS segment-consistency verifier of a UWB secure-ranging radio, on IHP SG13G2 at 140 MHz. Four
copies of the correlator partition `stsv_corr`, one per receive antenna, correlate each of a frame's four STS segments
over a 40-tap window and store the windows in SRAM. The top `stsv_top` broadcasts the polarity stream, finds each
segment's first path, checks that the four segments agree in delay, amplitude, phase and early-tap energy, and
reports first path, phase and verdict per antenna. Configuration and channel readback are on AXI4-Lite.

![Placed top level (run r05): four partitions along the south edge, the top's strip and banks above them](runs/img/r04_stsv_top_placed.png)

The design is **not signed off**. It is placed at both levels. Scan stitching, clock trees, routing, GDS and the
full `signoff run` come next.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, partition placed at the slow corner | 7.14 ns, WNS no worse than -0.36 ns at this stage | WNS -0.006 ns, TNS -0.01 ns | r03 |
| core clock, top placed at the slow corner | as above | WNS +0.001 ns | r05 |
| hold, 50 ps, slow and fast | no negative slack | not repaired yet (-0.159 and -0.439 ns before the tree) | r03, r05 |
| verdict after the frame's last beat | at most 360 core cycles | 267 cycles, worst of twelve runs | bench, `make bench` |
| beat rate of a partition | at least 69 Mbeat/s | 69.44 Mbeat/s with no beat lost | bench run `rate` |
| starting utilization | 52 % | partition 49.8 %, top strip 51.0 % | r03, r05 |
| channels between partitions | at most 25 um | 24.96 um | r05 |
| outline | about 2.4:1 | 3,354.24 x 1,474.20 um, 2.28:1 | r05 |
| insertion delay and skew | 5.1 ns, 2.7 ns, 0.7 ns | not measured (no clock tree yet) | |
| static IR drop | 1.5 % per level | not measured | |
| DRC, LVS, antennas | clean | not run | |
| kit update ECO | no banned cell, targets held | not started | |

Run records and the run table are in `runs/index.rst`.

## Using the repository

Tools needed, as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator 5, KLayout's Python module (`PYTHON_EXE`),
the IHP SG13G2 PDK (`PDK_ROOT`) and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks of both levels, the partition's flow through placement with its constraint, macro and supply checks, `signoff run --early` on both levels and the floorplan check |
| `make bench` | builds the top-level testbench with Verilator and runs its twelve runs |
| `make place` | synthesis, floorplan, power grid and placement of the partition, its views, then the top |
| `make report-paths` | placed timing of both levels by path group |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, channels, layers and scan flops of both levels |
| `make signoff` | `signoff run` on both levels (it fails until the levels are routed) |
| `python3 tests/cases/gen_cases.py` | regenerates the testbench's case files from the reference model |

`build/` holds every result and is not committed.

## Open items

The rows in `signoff/pending` are the misses that the last runs showed. Beyond them:

- The mutant check does not pass yet at either level (see `signoff/pending`).
- The locked limits of the top name no budget for `pol_frame`, a port that the frame-number fix of the second
  review added, so `signoff/stsv_top.toml` gives it the polarity budget of 3.6 ns.
- Cells of the top are placed in the channels between partitions, which should carry only wires and buffers.
- The partition's Liberty view for the top comes from its placed database with a clock tree built only for the view,
  so the top's figures across the partition boundary are estimates.

## Documents

`doc/specification.rst` (structure, clocks, floorplan and sizes), `doc/interface.rst` (ports, registers and
behaviour), `doc/timing.rst` (constraints and budgets), `doc/verification.rst` and `doc/testplan.rst` (model, case
files and runs), `doc/design_review.rst` (review findings and what covers them).
