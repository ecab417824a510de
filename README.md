# Hatfield-STSV

Hatfield-STSV is the STS segment-consistency verifier of a UWB secure-ranging radio, on IHP SG13G2 at 140 MHz. Four
copies of the correlator partition `stsv_corr`, one per receive antenna, correlate each of a frame's four STS segments
over a 40-tap window and store the windows in SRAM. The top `stsv_top` broadcasts the polarity stream, finds each
segment's first path, checks that the four segments agree in delay, amplitude, phase and early-tap energy, sums the
accepted segments into its own banks, and reports first path, phase and verdict per antenna. Configuration and channel
readback are on AXI4-Lite.

Release 1.4 is the commit that adds run record r42. It carries the design as mended after release 1.3: six faults
of that release (design review rows R2, C3, E2 and F1 to F3) needed the RTL and the top's constraints changed, and
each has a testbench run that fails on release 1.3's RTL and passes now (run records r37 and r38, and section RTL
freeze below). The closed design and its kit-update ECO gave `SIGNOFF PASS` at both levels, also with `--release`,
and both hand-off sets are written. Run r41 rebuilt the mended design with `make signoff` from a fresh clone and an
empty build folder, which signed off the closed design and the kit-update partition. The kit-update top is routed
from scratch and then repaired on its own extraction until that reads no setup or slew miss. That loop ran in run
r42 on run r41's routed top and the top then passed sign-off. The project's checks pass on both sets, except the
kit-update top's utilization (71.9 % against 68 %, Open items).

Release 1.3 was the commit that adds run record r36, with three sets of databases: the closed design, its
kit-update ECO, and functional ECO 2, which fixed the design review's row C3 in the partition on the kit-update
databases. The mended RTL holds ECO 2's change, so ECO 2's stages, patch and sign-off configurations stay in the
tree outside the build and CI (`flow/eco2.mk`, `flow/eco2/`, `scripts/eco2.sh`,
`scripts/eco2_restore.py`, `scripts/functional_patch.py`, `eco/stsv_corr_eco2.patch`, `designs/*_eco2.json`,
`signoff/*_eco2.toml`) and run at commit `1b9d1ca`.

Release 1.2 was commit `346f62f` (run r34), with the closed design and the kit-update ECO. Release 1.1 was commit
`e37e43b` (run r32), with the supplies fed over every pin shape. Release 1.0 was commit `ba2b60d` (run r28).

![Routed top level of the mended closed design, runs r39 and r41, rendered from its GDS (Metal1 to TopMetal2): four partitions along the south edge, each with its two SRAMs, the top's strip and its two banks above them](runs/img/r39_stsv_top_gds.png)

## Targets and results

| target | limit | closed design, run r41 | kit-update ECO, runs r41 (partition) and r42 (top) |
|---|---|---|---|
| core clock at the slow corner, partition | 7.14 ns, no negative slack | setup +0.1911 ns, sign-off | setup +0.0872 ns, sign-off |
| core clock at the slow corner, top | 7.14 ns, no negative slack | setup +0.0867 ns, sign-off; +0.087 ns flat | setup +0.0880 ns, sign-off; +0.085 ns flat |
| hold, 50 ps, slow and fast | no negative slack | partition +0.0256 ns, top +0.1013 ns (sign-off); flat +0.063 ns (fast, both modes) | partition +0.0153 ns, top +0.0054 ns (sign-off); flat +0.005 ns (fast, shift mode). The top's figure is the removal of `core_rst_n` at its synchronizer; register hold +0.0687 ns |
| insertion delay from a partition clock port | at most 2.7 ns | 1.599 ns after the port, flat | 1.613 ns, flat |
| insertion delay from a block pin | at most 5.1 ns | 3.336 ns, flat, slow corner | 3.392 ns, flat, slow corner |
| skew over all registers, flat | at most 0.7 ns | 0.490 ns at the slow corner, 0.235 ns at the fast corner | 0.542 ns and 0.259 ns |
| port registers around their mean | 300 ps (500 with macros) | partition within sign-off's check; top 0.112 ns (flat) | partition within sign-off's check; top 0.138 ns (flat) |
| static IR drop, fed at both ends of each TopMetal2 strap | 1.5 % per level, 3 % in all | partition 0.130 %, top 1.175 % (VDD; VSS 0.116 % and 1.107 %), typical corner | partition 0.121 % (VSS), top 1.206 % (VDD), 1.327 % in all |
| grid current density | the technology LEF's DC limits | worst strap end 3.6 mA/um (VSS TopMetal2, 22.5 % of 16), TopVia2 2.76 mA a cut (34 %) | 3.7 mA/um (VSS TopMetal2, 23.1 %), TopVia2 2.84 mA a cut (35 %) |
| capacitance, slew and fanout | the Liberty limits | both levels within sign-off's checks | both levels within sign-off's checks |
| verdict after the frame's last beat | at most 360 core cycles | 273 cycles, worst frame of the top bench's runs | same RTL |
| beat rate of a partition | at least 70 Mbeat/s, one beat per two core cycles | 70.03 Mbeat/s with no beat lost, at 14,280 ps, in both benches' `rate` runs; sign-off's goal of 70.0 passed. Frames back to back: Open items | same RTL |
| starting utilization | 52 %, within 4 points | partition 50.4 %, top 54.8 % of its free strip | outline unchanged |
| utilization routed | at most 68 % (floorplan check) | partition 57.7 %, top 66.7 % of its free strip | partition 59.0 %, top 71.9 % (miss) |
| channels between partitions | at most 25 um | 24.96 um, no cells in them | unchanged |
| SRAM channel of a partition | at most 50 % used | 30.2 %, 62 hold buffers | 35.3 %, 265 hold buffers |
| SRAM read nets | at most 150 um (floorplan check) | partition 27.5 um, top 40.1 um | unchanged |
| outline | the RTL freeze's die area | 3,354.24 x 1,474.20 um and 816.00 x 1,217.16 um (sign-off goals) | sign-off's frozen check passes at both levels |
| DRC, LVS, antennas | clean | both levels clean at sign-off | both levels clean at sign-off |
| antennas, diodes counted layer by layer | ratio at most 200 (check's bar 220) | top: no gate over the rule | top: two gate shapes at 200.5 on Metal4 |
| scan | every chain shifts | 5 chains of the partition (2,926 cycles), 23 of the top (5,131 cycles) | 5 and 23 chains (2,926 and 5,131 cycles) |
| four-state after reset | no control output unknown | RTL and routed netlists, none unknown | routed netlists, none unknown |
| banned cells of the kit update | none | (the closed design holds them) | none in either ECO netlist |

Each figure is from the run that its column names (run records r41 and r42). The kit-update partition's sign-off figures are run r41's, and the project's checks of the kit-update set ran in run r42. `make targets` judges the starting utilization,
channel, IR-drop share, verdict latency, beat rate and flat timing rows. The floorplan, strict antenna, four-state,
scan shift and IR report checks judge the other rows that sign-off does not.

## RTL freeze

The RTL (`rtl/` and `designs/`) was frozen at commit `7269055`. Since then one change went in, with its reason: the
accepted-segment sum lost a sum when frames came back to back (design review row B1), so each antenna now has its own
sum engine, `SEG_CFG` refuses the settings that the sum can't serve, and AXI reads of an antenna's area wait from its
verdict. That change was reviewed (rows C1 to C7 of the design review). For run r25 the sum engine was pipelined
without changing what it computes: the segment mask acts as each answer is registered, and the write register takes
the finished sum from the sum registers one cycle later (the specification's table of the sum counts that cycle).
The AXI read lock is written as a multiplexer, so that Icarus builds the RTL.

After release 1.3 the RTL and the top's constraints changed once more, for six faults that testbench runs showed
(design review rows R2, C3, E2 and F1 to F3), each with a run that fails on the RTL of release 1.3 and passes now
(run record r37):

- The polarity broadcast starts a frame's run when the first partition arms and keeps the frame's first two words
  for partitions that arm later, until one of them has correlated 48 pulses. It no longer waits for every antenna
  or for `ARM_CFG.wait`, which has no effect now (R2; runs `arm_silent`, `arm_skew`).
- The partition changes bank only after a complete frame (C3, ECO 2's change, now in the RTL; run `abort_bank` and
  the partition's `aborts`, `edges` and `tails`).
- A complete frame's segment 3 writeback runs to its end when the next frame aborts, that abort is reported after
  the writeback's `seg_done`, and the verifier drops only the frame that `seg_abort` names (E2; `wb_abort` in both
  benches).
- The partition takes `SEG_CFG.shift` when it arms and carries it to the frame's last writeback (F1; `seg_cfg` in
  both benches). It takes words and gap when it arms too, which keeps the `cfg_*` pins out of the frame counters'
  paths (run record r37).
- The AXI command pair is cleared by one synchronizer on `core_clk` whose output both ends take as a synchronous
  clear, and each end uses a command or an answer only once that clear could have reached it (F2; `make
  link-bench`).
- The paths between `core_clk` and `axi_aclk` take 0.1 ns of pin skew either way, which the integration notes
  allow the chip (F3).

The die is 3,354.24 x 1,474.20 um and the partition's 816.00 x 1,217.16 um, both sign-off goals since the freeze.

## Sign-off

`signoff run signoff/NAME.toml` is the sign-off, and only `SIGNOFF PASS` is signed off. Every miss stands in
`signoff/pending` with its figure; no row there names a fault of the command.

## Using the repository

Tools needed, as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator 5, KLayout's Python module (`PYTHON_EXE`),
the IHP SG13G2 PDK (`PDK_ROOT`), Icarus Verilog with Perl for the four-state checks, and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks of both levels, every run of the top, partition and link benches, the partition's flow through placement with its constraint, macro and supply checks, the top's synthesis, the partition's views from its placed database, `signoff run --early` on both levels and the partition's floorplan check |
| `make bench` | builds the top-level testbench with Verilator and runs its seventeen runs (sign-off takes twelve as the bench and five as an extra bench) |
| `make link-bench` | the AXI command pair's reset skew bench (`tb/stsv_link_tb.sv`, Icarus), which forces the two link reset nets of `stsv_top` up to 1 ns apart |
| `make place` | the partition's flow to GDS and its views (with `VIEW_STAGE=3_place`, views of the placed partition instead), then synthesis, floorplan, power grid and placement of the top |
| `make report-paths` | placed timing of both levels by path group |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, channels, layers and scan flops of both levels |
| `make ... VARIANT=eco` | the same checks on the kit-update ECO's layouts and sign-off folders: `check-floorplan`, `check-power-sources`, `antenna-strict`, `xcheck-netlist`, `scan-shift`, `flat-timing` (on sign-off's extraction with the update's capacitance), `ir-report`, `targets` and `banned-cells` |
| `make signoff` | rebuilds both levels to GDS (the top through its ECO stage, `scripts/top_eco.sh`) with the partition's kit-update ECO beside the top's flow, then runs the closed design's sign-off (`make signoff-closed`: `signoff run` on the partition, then the top, with the floorplan, feed point, strict antenna, four-state (RTL and netlist), scan shift, flat timing, IR report and targets checks) beside the kit-update ECO's build and sign-off (`make signoff-eco`: the same configurations `_eco` and checks with `VARIANT=eco`, and the banned-cell count); `SIGNOFF_FLAGS` passes options such as `--record` or `--release` to every `signoff run`. From an empty build in run r41 it wrote the kit-update top's GDS after 5 h 0 min, before that top had its repair loop (21 min in run r42) |
| `make power-sources` | writes the feed points of sign-off's IR check (`signoff/stsv_top.sources.toml`, `signoff/stsv_corr.sources.toml`, generated and committed) from the routed top: both ends of every TopMetal2 strap, and the TopVia2 arrays on each partition's supply pins |
| `make check-power-sources` | fails when the routed top (`VARIANT=eco`: its ECO) gives other feed points than the committed files |
| `make ir-report` | per level and rail, from sign-off's IR analysis: the worst drop and where it lies, the drop along each TopMetal2 strap, the current at each feed point, and the worst current density on TopMetal1, TopMetal2 and TopVia2 against the technology LEF's DC limits, which it fails above |
| `make antenna-strict` | the top's GDS, partitions included, through a copy of the kit's antenna deck in which a diode counts for a layer only where it is joined at or below it; fails above 110 % of the rule and lists every gate over it |
| `make flat-timing` | setup and hold in both modes at the slow and fast corners, insertion delay and skew across the hierarchy, each partition copy with its own parasitics, port budgets from the top's own registers |
| `make fit-layer-rc` | fits the top's layer values (`flow/stsv_top/layer_rc.tcl`, generated and committed) to the routed top and sign-off's slow extraction |
| `make kit-update` | applies the late kit release (`eco/kit_update.toml`) to a copy of the flow's platform in `build/kit_update/ihp-sg13g2`, with sign-off's extraction rules and the top's layer values raised beside it, and lists every change in `build/kit_update/summary.txt` |
| `make eco` | the kit-update ECO into the flow variant `eco`: the partition on its closed database (`make corr-eco`), its views again (`make corr-eco-abstract`), then the top with them (`make top-eco`) |
| `make banned-cells` | counts the cells that the release bans in the final netlists of both levels; the closed layouts are counted for reference and the ECO's decide |
| `make handoff` | writes the views for chip integration (GDS, LEF, Liberty and the block's timing model at three corners, netlists, SPEF, SDC, the kit-update script and `MANIFEST.txt`) into `build/handoff` from the closed and the kit-update ECO databases, building them first where they are out of date; `make handoff-closed` and `make handoff-eco` write one set |
| `make layout-png` | renders the routed top's GDS, metal layers only, to `build/layout/stsv_top.png` |
| `make corr-bench` | the partition-level testbench, which is also the bench of the partition's sign-off |
| `python3 tests/cases/gen_cases.py` | regenerates the testbench's case files from the reference model |

`build/` holds every result and is not committed.

## Open items

- `make signoff` has not run as a whole since the top's kit-update ECO got its repair loop. Release 1.4's kit-update
  top is that loop's result on run r41's routed top (run r42). Run r42 also rebuilt that top from run r41's closed top
  with the committed scripts in a fresh clone and got the same DEF, netlist and SPEF. The repairs work on estimates,
  and a net that one of them routes again can come out on a detour. In run r42 a loop that also routed slow nets again
  from its first pass ended at setup -0.146 ns, so slow nets now wait for a pass with no setup miss, and the loop then
  converged in three passes. Another routed top can need more than the four passes that the loop allows.
- The kit-update top's hold slack is +0.005 ns at sign-off and in flat timing. It is the removal check of
  `core_rst_n` at the first stage of its synchronizer, in the shift mode at the fast corner (+0.101 ns in the closed
  top). The ECO's own reports read only the functional mode, so no repair saw that path.
- The top's utilization after the kit ECO: 70.7 % against the floorplan check's 68 % in release 1.3 (runs r31, r32,
  r34 and r36, and ECO 2's top, which kept that layout). The update's bans alone take 1.5 points and the hold buffers
  that replace the delay cells most of the rest, so from the closed top's 66.2 % the ECO cannot fit; three attempts
  missed (`signoff/pending`). A clock tree of `sg13g2_buf_8` for the closed top saves two points at global route,
  but its trial stopped in the top's ECO stage on global routing congestion and it is not in the flow. The
  mended design's kit-update top reads 71.6 % routed from scratch and 71.9 % after its repairs (runs r41 and r42).
- The top's band under bank 1 is close to its routing capacity. Run r37's top needed 30 rounds of rerouting to
  clear it, and holding that band to 30 % of cells in global placement moved the traffic over the bank, where global
  routing then overflowed by 175 tracks. With Metal3 keeping 0.05 of its tracks the top routes with no overflow (run
  r39), though one iteration of its detailed routing then works on a single thread for 23 minutes.
- With the gap of 40 that `SEG_CFG` accepts, the fourth of a row of back-to-back frames at exactly one beat per two
  core cycles loses a beat at any STS start, so over such a row the partition does not sustain that rate. The
  integration notes give the limits (Frame protocol). Seen in run r40's trials of the partition alone, not mended.
- A preamble timing that reaches the partition less than about five core cycles after the `rxN_clk` edge that drives
  its frame's `sof` is refused, since the `sof` has not been read yet (interface page, Arming). With the timing
  exactly 24 beats before the STS, an STS start of 26 beats or less at 62.4 MHz, and 27 or less at one beat per two
  core cycles, was refused in run r40's trials, on the first frame after reset too. The integration notes give only
  the 24-beat lead. Not mended.
- Mutants: the top's check catches 27 of 30 and 19 of 20 in control logic with its own bench (run r38, at
  `0d6d158`). Survivors 10, 24 and 27 are those whose reasons the test plan gives. Control survivor 92 (the load
  condition of `pending_shift` in `u_corr1` stuck at 1) has no test that catches it. From the RTL it changes no
  output: with it `pending_shift` also loads `shift` in the other cycles of the `TAIL` state, but `shift` changes
  only when the partition arms, which needs it unarmed, and `TAIL` is reached only while it is armed. Sign-off did
  not decide that proof within its time, and no proof of our own has been run. The partition's sign-off takes the
  partition testbench as its bench, which catches 30 of 30 and 18 of 20; control survivors 91 and 101 are named in
  the test plan.
- The locked planned sizes (34,000 and 28,000 cells) are twice the requirements' estimates (17,000 and 14,000).

## Documents

The documents in `doc/` are the specification (structure, clocks, floorplan and sizes), the interface page (ports,
registers and behaviour), the timing page (constraints and budgets), the verification page and the test plan
(model, case files and runs), the design review (its findings and what covers them) and the integration notes. The
run records and the table of runs are in `runs/`.
