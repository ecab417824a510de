# Hatfield-STSV

Hatfield-STSV is the STS segment-consistency verifier of a UWB secure-ranging radio, on IHP SG13G2 at 140 MHz. Four
copies of the correlator partition `stsv_corr`, one per receive antenna, correlate each of a frame's four STS segments
over a 40-tap window and store the windows in SRAM. The top `stsv_top` broadcasts the polarity stream, finds each
segment's first path, checks that the four segments agree in delay, amplitude, phase and early-tap energy, and
reports first path, phase and verdict per antenna. Configuration and channel readback are on AXI4-Lite.

![Routed top level (run r17): four partitions along the south edge, the top's strip and its two banks above them](runs/img/r17_stsv_top_routed.png)

The partition `stsv_corr` is signed off: `SIGNOFF PASS` (runs r11 and r16, the same layout). The top `stsv_top` is
routed to GDS and its sign-off run (r17) passes every check but one, `sdc`, which stays open on a row of
`signoff/pending` that names a fault of the sign-off command itself (see Sign-off below). So the top gives
`SIGNOFF OPEN` and the design as a whole is **not signed off**. The project's own antenna check with diodes counted
layer by layer (`make antenna-strict`) fails r17's GDS on four nets at partition outputs. The flow now puts a diode on
a fixed site at every north pin of the partitions. Its first run, r21, passes that check and sign-off's slack, but
fails sign-off's electrical check on one SRAM output pin (66.59 fF against 64) and the project's flat timing (setup
-0.205 ns), so the top's latest layout is `SIGNOFF FAIL` (see `runs/r18_r21_partition_edge_antennas.rst`). The
partition was signed off again with the stronger top bench (r20). The RTL is frozen at commit `7269055` (see below).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at the slow corner, partition | 7.14 ns, no negative slack | setup +0.0425 ns, sign-off | r16 |
| core clock at the slow corner, top | 7.14 ns, no negative slack | setup +0.0676 ns, sign-off; flat +0.068 ns | r17 |
| hold, 50 ps, slow and fast | no negative slack | partition +0.0263 ns; top +0.0306 ns, sign-off; flat +0.011 ns | r16, r17 |
| insertion delay from a partition clock port | at most 2.7 ns | 1.674 ns after the port, flat (partition alone 1.602 ns) | r17 |
| insertion delay from a block pin | at most 5.1 ns | 3.374 ns, flat, slow corner | r17 |
| skew over all registers, flat | at most 0.7 ns | 0.626 ns at the slow corner, 0.251 ns at the fast corner | r17 |
| port registers around their mean | 300 ps (500 with macros) | partition 0.164 ns (sign-off); top 0.080 ns (flat) | r16, r17 |
| static IR drop | 1.5 % per level, 3 % in all | partition 0.155 %, top 0.277 %, with supplies fed over every pin shape | r16, r17 |
| verdict after the frame's last beat | at most 360 core cycles | 267 cycles, worst of the top bench's runs (sign-off bench) | r17 |
| beat rate of a partition | at least 69 Mbeat/s | 69.44 Mbeat/s with no beat lost | r17 |
| starting utilization | 52 % | partition 50.3 %, top 51.0 % of its free strip | r17 |
| utilization routed | | partition 58.1 % with its SRAMs (53.4 % standard cells over the free core), top 64.6 % of its free strip | r16, r17 |
| channels between partitions | at most 25 um | 24.96 um, no cells in them | r17 |
| SRAM channel of a partition | at most 50 % used | 26.7 %, 56 hold buffers | r16 |
| outline | about 2.4:1 | 3,354.24 x 1,474.20 um, 2.28:1 | r05 |
| DRC, LVS, antennas | clean | both levels clean at sign-off | r16, r17 |
| antennas, diodes counted layer by layer | ratio at most 200 (check's bar 220) | r17: 4 nets at 250 to 331; r21: worst 200.3 | r17, r21 |
| scan | every chain shifts | 5 chains of the partition, 23 of the top | r17 |
| kit update ECO | no banned cell, targets held | not started | |

`make targets` checks the rows that sign-off does not judge. Run records and the run table are in `runs/index.rst`.

## RTL freeze

The RTL (`rtl/` and `designs/`) is frozen at commit `7269055`. A later change to it needs a reason from a report, a
review or a failing test, named in its commit. The die is 3,354.24 x 1,474.20 um (4,944,821 um2), the top's core
3,338.88 x 1,466.64 um (4,896,935 um2) and the partition's core 815.04 x 1,209.60 um (985,872 um2). The Hatfield-STSV
specification, section RTL freeze, gives the utilization of each level on the frozen netlists.

## Sign-off

`signoff run signoff/NAME.toml` is the sign-off, and only `SIGNOFF PASS` is signed off. The one open row:

- `stsv_top:sdc:*` is a fault of the command. In shift, the top's SDC sets the budgets of the `rxN_*` inputs and of
  `scan_out[4,9,14,19]` against `at_mean_arrival rxN_clk` of the command's own SDC helper, which finds no `rxN_clk`
  register at the top and returns the clock's edge, while the command's `sdc` check reads the same budgets against a
  mean clock arrival of its own (3.074 ns in run r17). In its place stand the partition's own `sdc` check, which
  passes the same budgets against its sample registers' mean, and the top's `slack` check in shift, which passes.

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
| `make signoff` | rebuilds both levels to GDS (the top through its ECO stage, `scripts/top_eco.sh`), runs `signoff run` on each, then the floorplan, four-state, scan shift, flat timing, strict antenna and targets checks |
| `make antenna-strict` | the top's GDS, partitions included, through a copy of the kit's antenna deck in which a diode counts for a layer only where it is joined at or below it; fails above 110 % of the rule and lists every gate over it |
| `make flat-timing` | setup, hold, insertion delay and skew across the hierarchy at the slow and fast corners, each partition copy with its own parasitics |
| `make fit-layer-rc` | fits the top's layer values (`flow/stsv_top/layer_rc.tcl`, generated and committed) to the routed top and sign-off's slow extraction |
| `make corr-bench` | the partition-level testbench |
| `python3 tests/cases/gen_cases.py` | regenerates the testbench's case files from the reference model |

`build/` holds every result and is not committed.

## Open items

- The kit-update ECO and the hand-off views for chip integration have not been started.
- The supplies are fed over every pin shape in the IR-drop analysis, not at the chip's real bumps.
- The partition's flow still estimates wires with the kit's layer values; only the top uses values fitted to
  sign-off's extraction, and those are the slow corner's, applied at every corner. The ECO stage therefore repairs
  on an extraction of the routed top.
- The locked limits of the top name no budget for `pol_frame`, a port that the frame-number fix of the second
  review added, so `signoff/stsv_top.toml` gives it the polarity budget of 3.6 ns. The locked planned sizes (34,000
  and 28,000 cells) are twice the requirements' estimates (17,000 and 14,000).
- Mutants: the top bench catches 28 of the top's 30 (20 of 20 in control logic) and, alone, 26 of the partition's
  30 (86.7 %, 17 of 20 in control logic) since the `loss` run cuts a frame with lost beats right after a segment's
  last tail beat. A release counts the design's own bench alone, and both partition figures reach the 85 % bar.
  The four partition mutants that it misses change only outputs that the top never reads; with the partition's own
  bench all 30 are caught. The testplan gives each survivor's reason. The two survivors of the top change no output
  of `stsv_top`. The partition figures were taken before `polstall` got its frames back to back and the `axi` run
  its reads around a verdict.
- The rows next to the partitions' north edges are crowded, so the top's cells there are displaced by up to 30 um
  when the pin diodes go in after the clock tree.

## Documents

`doc/specification.rst` (structure, clocks, floorplan and sizes), `doc/interface.rst` (ports, registers and
behaviour), `doc/timing.rst` (constraints and budgets), `doc/verification.rst` and `doc/testplan.rst` (model, case
files and runs), `doc/design_review.rst` (review findings and what covers them).
