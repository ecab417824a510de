# Hatfield-STSV

Hatfield-STSV is the STS segment-consistency verifier of a UWB secure-ranging radio, on IHP SG13G2 at 140 MHz. Four
copies of the correlator partition `stsv_corr`, one per receive antenna, correlate each of a frame's four STS segments
over a 40-tap window and store the windows in SRAM. The top `stsv_top` broadcasts the polarity stream, finds each
segment's first path, checks that the four segments agree in delay, amplitude, phase and early-tap energy, and
reports first path, phase and verdict per antenna. Configuration and channel readback are on AXI4-Lite.

![Routed top level (run r10): four partitions along the south edge, the top's strip and its two banks above them](runs/img/r10_stsv_top_routed.png)

The design is **not signed off**. The partition `stsv_corr` gives `SIGNOFF PASS` (run r09). The top `stsv_top` is
routed with a GDS, but its global route kept overflow and its sign-off run (r10) misses setup, electrical, sdc and
gate-level checks, and did not finish DRC. `signoff/pending` lists every miss. RTL freeze has not been declared.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at the slow corner, partition | 7.14 ns, no negative slack | setup +0.033 ns, hold +0.026 ns (fast), sign-off | r09 |
| core clock at the slow corner, top | 7.14 ns, no negative slack | setup -1.877 ns, 302 endpoints (no repair at global route) | r10 |
| hold, 50 ps, slow and fast | no negative slack | partition +0.026 ns; top removal -0.0003 ns in shift | r09, r10 |
| insertion delay from a partition clock port | at most 2.7 ns | 1.549 ns (core_clk, slow) | r09 |
| insertion delay from a block pin | at most 5.1 ns | top port registers at 2.34 ns mean; flat figure not yet measured on routed views | r10 |
| skew over all registers, flat | at most 0.7 ns | partition alone 0.221 ns; flat about 0.76 ns estimated at the top's tree stage | r09, r10 |
| port registers around their mean | 300 ps (500 with macros) | partition 0.135 ns, top 0.154 ns | r09, r10 |
| static IR drop | 1.5 % per level, 3 % in all | partition 0.124 %, top 0.246 %, with supplies fed over every pin shape | r09, r10 |
| verdict after the frame's last beat | at most 360 core cycles | 267 cycles, worst of twelve runs | bench |
| beat rate of a partition | at least 69 Mbeat/s | 69.44 Mbeat/s with no beat lost | bench run `rate` |
| starting utilization | 52 % | partition 49.8 %, top strip 51.0 % | r03, r05 |
| channels between partitions | at most 25 um | 24.96 um, no cells in them | r10 |
| outline | about 2.4:1 | 3,354.24 x 1,474.20 um, 2.28:1 | r05 |
| DRC, LVS, antennas | clean | partition clean; top antennas clean, LVS and DRC not concluded | r09, r10 |
| kit update ECO | no banned cell, targets held | not started | |

Run records and the run table are in `runs/index.rst`.

## Using the repository

Tools needed, as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator 5, KLayout's Python module (`PYTHON_EXE`),
the IHP SG13G2 PDK (`PDK_ROOT`) and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks of both levels, the partition's flow through placement with its constraint, macro and supply checks, `signoff run --early` on both levels and the floorplan check |
| `make bench` | builds the top-level testbench with Verilator and runs its twelve runs |
| `make place` | synthesis, floorplan, power grid and placement of the partition, its views, then the top |
| `make report-paths` | placed timing of both levels by path group |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, channels, layers and scan flops of both levels |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` on each, then the floorplan, four-state, scan shift, flat timing and targets checks |
| `make corr-bench` | the partition-level testbench |
| `python3 tests/cases/gen_cases.py` | regenerates the testbench's case files from the reference model |

`build/` holds every result and is not committed.

## Open items

The rows in `signoff/pending` are the misses of the last runs. Beyond them:

- The top's global route does not converge under top bank 1, where the partitions' scan nets from the centre pins
  pass. The pins are moved above their own partitions in the floorplan script, not yet run.
- From some random start states one antenna gives a wrong first verdict in simulation (gate-level runs of the top,
  and the RTL under Verilator with random initial values), because the partition's tap banks get neither a reset
  edge nor a clock edge while in reset. Opening their clock gates in reset cures it in a trial copy; the change
  waits for the partition's next run.
- The partition bench's run `edges` fails in three places (a `sof` at the last tail beat, and a frame that starts
  right after an aborting `sof`). It stays in `make corr-bench` as a listed miss.
- Flat timing, the scan shift simulation of the top and the four-state netlist run need the top's sign-off outputs,
  and have only been run on earlier databases (the partition's chains pass).
- The supplies are fed over every pin shape in the IR-drop analysis, not at the chip's real bumps.
- The locked limits of the top name no budget for `pol_frame`, a port that the frame-number fix of the second
  review added, so `signoff/stsv_top.toml` gives it the polarity budget of 3.6 ns. The locked planned sizes (34,000
  and 28,000 cells) are twice the requirements' estimates (17,000 and 14,000).
- The kit-update ECO, the hand-off views and RTL freeze come after the top closes.

## Documents

`doc/specification.rst` (structure, clocks, floorplan and sizes), `doc/interface.rst` (ports, registers and
behaviour), `doc/timing.rst` (constraints and budgets), `doc/verification.rst` and `doc/testplan.rst` (model, case
files and runs), `doc/design_review.rst` (review findings and what covers them).
