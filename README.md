# Hatfield-STSV

Hatfield-STSV is the STS segment-consistency verifier of a UWB secure-ranging radio, on IHP SG13G2 at 140 MHz. Four
copies of the correlator partition `stsv_corr`, one per receive antenna, correlate each of a frame's four STS segments
over a 40-tap window and store the windows in SRAM. The top `stsv_top` broadcasts the polarity stream, finds each
segment's first path, checks that the four segments agree in delay, amplitude, phase and early-tap energy, sums the
accepted segments into its own banks, and reports first path, phase and verdict per antenna. Configuration and channel
readback are on AXI4-Lite.

![Routed top level, run r23, rendered from its GDS (Metal1 to TopMetal2): four partitions along the south edge, the top's strip and its two banks above them](runs/img/r23_stsv_top_gds.png)

The figures below are from run r23, the closure run: an empty build folder, the partition built at commit `65537c5`
and the top at `106015c` with its last ECO session at `8c701fe`, then `make signoff` at `dbb4050`, whose flow steps
rebuilt nothing (`runs/r23_closure.rst`). The partition gives `SIGNOFF PASS`. The top gives `SIGNOFF FAIL` on three
small misses (one setup path by 0.136 ns, one clock pin's slew at the typical corner, one SRAM pin's slew at the fast
corner), on off-grid marks that its DRC finds at the pin rows of the SRAMs inside the partitions, and on LVS, levels and
record items that the run's order caused (LVS and levels pass when run after the partition's sign-off). The project's
own flat timing, floorplan and RTL four-state checks each miss once. So the design is **not signed off**. Each miss is a row of `signoff/pending`
with its figure and cause.

## Targets and results

| target | limit | measured, run r23 |
|---|---|---|
| core clock at the slow corner, partition | 7.14 ns, no negative slack | setup +0.0425 ns, sign-off |
| core clock at the slow corner, top | 7.14 ns, no negative slack | **setup -0.136 ns**, sign-off and flat alike (1 endpoint, `u_axi_regs.rsp_data[6]`) |
| hold, 50 ps, slow and fast | no negative slack | partition +0.0263 ns (sign-off); top +0.0777 ns (sign-off); flat, functional mode +0.015 ns; **flat, shift -1.395 ns** (sample reset removal) |
| insertion delay from a partition clock port | at most 2.7 ns | 1.657 ns after the port, flat |
| insertion delay from a block pin | at most 5.1 ns | 3.323 ns (`axi_aclk`; `core_clk` 3.220 ns), flat, slow corner |
| skew over all registers, flat | at most 0.7 ns | 0.685 ns at the slow corner, 0.293 ns at the fast corner |
| port registers around their mean | 300 ps (500 with macros) | partition 0.164 ns (sign-off); top 0.178 ns (flat) |
| static IR drop | 1.5 % per level, 3 % in all | partition 0.155 %, top 0.322 %, with supplies fed over every pin shape |
| verdict after the frame's last beat | at most 360 core cycles | 267 cycles, worst of the top bench's runs |
| beat rate of a partition | at least 69 Mbeat/s | 69.44 Mbeat/s with no beat lost |
| starting utilization | 52 % | partition 50.3 %, top 55.4 % of its free strip |
| utilization routed | at most 68 % (floorplan check) | partition 58.1 % with its SRAMs, **top 69.9 %** of its free strip |
| channels between partitions | at most 25 um | 24.96 um, no cells in them |
| SRAM channel of a partition | at most 50 % used | 26.7 %, 56 hold buffers |
| SRAM read nets | at most 150 um from pin to register (floorplan check) | partition 129.0 um, top 40.7 um (34.7 um placed) |
| outline | the RTL freeze's die area | 3,354.24 x 1,474.20 um and 816.00 x 1,217.16 um (sign-off goals) |
| DRC, LVS, antennas | clean | partition clean; top: LVS clean (run after the partition), antennas clean, **DRC: 4,096 off-grid marks** at the pin rows of the SRAMs inside the partitions |
| antennas, diodes counted layer by layer | ratio at most 200 (check's bar 220) | no gate over the rule |
| scan | every chain shifts | 5 chains of the partition (2,926 cycles), 23 of the top with the partitions' chains inside (4,867 cycles) |
| four-state after reset | no control output unknown | routed netlists 7,041 cycles, none unknown; **the RTL run does not build** (Icarus) |
| kit update ECO | no banned cell, targets held | not run on r23's databases; the partition's ECO on a copy of r16's layout left no banned cell (see Open items) |

`make targets` checks the rows that sign-off does not judge. Run records and the run table are in `runs/index.rst`.

## RTL freeze

The RTL (`rtl/` and `designs/`) was frozen at commit `7269055`. Since then one change went in, with its reason: the
accepted-segment sum lost a sum when frames came back to back (design review row B1), so each antenna now has its own
sum engine, `SEG_CFG` refuses the settings that the sum can't serve, and AXI reads of an antenna's area wait from its
verdict. That change was reviewed (rows C1 to C7 of the design review). The die is 3,354.24 x 1,474.20 um and the
partition's 816.00 x 1,217.16 um, both sign-off goals since the freeze.

## Sign-off

`signoff run signoff/NAME.toml` is the sign-off, and only `SIGNOFF PASS` is signed off. Every miss stands in
`signoff/pending` with its figure; no row there names a fault of the command.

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
| `make ... VARIANT=eco` | the same checks on the kit-update ECO's layouts and its sign-off folders: `check-floorplan`, `antenna-strict`, `xcheck-netlist`, `scan-shift`, `flat-timing` (on sign-off's extraction with the update's capacitance) and `targets` |
| `make signoff` | rebuilds both levels to GDS (the top through its ECO stage, `scripts/top_eco.sh`), then runs the closed design's sign-off (`make signoff-closed`: `signoff run` on the partition, then the top, with the floorplan, strict antenna, four-state (RTL and netlist), scan shift, flat timing and targets checks) beside the kit-update ECO's build and sign-off (`make signoff-eco`: the same configurations `_eco` and checks with `VARIANT=eco`, and the banned-cell count); `SIGNOFF_FLAGS` passes options such as `--record` or `--release` to every `signoff run` |
| `make antenna-strict` | the top's GDS, partitions included, through a copy of the kit's antenna deck in which a diode counts for a layer only where it is joined at or below it; fails above 110 % of the rule and lists every gate over it |
| `make flat-timing` | setup and hold in both modes at the slow and fast corners, insertion delay and skew across the hierarchy, each partition copy with its own parasitics, port budgets from the top's own registers |
| `make fit-layer-rc` | fits the top's layer values (`flow/stsv_top/layer_rc.tcl`, generated and committed) to the routed top and sign-off's slow extraction |
| `make kit-update` | applies the late kit release (`eco/kit_update.toml`) to a copy of the flow's platform in `build/kit_update/ihp-sg13g2`, with sign-off's extraction rules and the top's layer values raised beside it, and lists every change in `build/kit_update/summary.txt` |
| `make eco` | the kit-update ECO into the flow variant `eco`: the partition on its closed database (`make corr-eco`), its views again (`make corr-eco-abstract`), then the top with them (`make top-eco`) |
| `make banned-cells` | counts the cells that the release bans in the final netlists of both levels; the closed layouts are counted for reference and the ECO's decide |
| `make handoff` | writes the views for chip integration (GDS, LEF, Liberty and the block's timing model at three corners, netlists, SPEF, SDC, the kit-update script and `MANIFEST.txt`) into `build/handoff` from the closed and the ECO databases, building them first where they are out of date; `make handoff-closed` and `make handoff-eco` write one set |
| `make layout-png` | renders the routed top's GDS, metal layers only, to `build/layout/stsv_top.png` |
| `make corr-bench` | the partition-level testbench |
| `python3 tests/cases/gen_cases.py` | regenerates the testbench's case files from the reference model |

`build/` holds every result and is not committed.

## Open items

- Top, sign-off (run r23): setup -0.136 ns on one AXI register read path, the clock pin of `u_axi.cmd_addr[8]` at
  158.85 ps of slew at the typical corner (at most 150), and `u_cir_acc.u_bank0.u_macro/A_BM[28]` at 0.3827 ns at the
  fast corner (at most 0.38). The ECO stage's last session read the setup path at +0.082 ns on its own extraction. The
  next step is one more scripted ECO session on an extraction scaled as sign-off scales it.
- The top's LVS in run r23 stopped on the partition, whose own sign-off was still running beside it; `make signoff`
  now signs off the partition first.
- Flat timing in shift: the removal check from each `rxN_rst_n` to the core side's reset synchronizer inside the
  partitions misses by 1.395 ns (slow) and 0.838 ns (fast). The 1.2 ns floor that the top's shift SDC sets on those
  nets to the partition pins is not acted on, since the partition's view has no check at `smp_rst_n` in that mode,
  and neither the ECO's hold repair nor sign-off treats it as an endpoint.
- The RTL four-state run (`make xcheck`) no longer builds: Icarus rejects the variable index into a packed 2-D array
  in `stsv_cir_acc` (the AXI read lock). The same run on the routed netlist (`make xcheck-netlist`) stands for it.
  The RTL wants the index written as a multiplexer with the next rebuild.
- The floorplan check's bar of 68 % for the top's routed utilization is exceeded (69.9 %), since the per-antenna sums
  added 28,000 um2 of cells after the outline was frozen. The top routed with no violation.
- Review row C3: an aborted frame followed at once by a new one, with short segments, makes the new frame write the
  partition bank that the previous frame's sum still reads. The fix needs the frozen partition to change bank only
  after a completed frame.
- The kit-update ECO stage (`make corr-eco corr-eco-abstract top-eco`, `scripts/kit_eco.sh`, `flow/eco/`) is in, and
  the partition's ECO ran once end to end on a copy of run r16's database, the same layout as r23's partition, in 27
  minutes: no banned cell left, setup +0.129 ns and hold +0.045 ns on the flow's own extraction at the updated kit
  (-0.150 ns and +0.029 ns before its repair). Neither level's ECO has run on the closure's databases or been
  signed off (`signoff/stsv_corr_eco.toml`, `signoff/stsv_top_eco.toml`), and `make signoff` does not run the ECO
  yet, so `make handoff` stops at its set of views.
- The supplies are fed over every pin shape in the IR-drop analysis, not at the chip's real bumps. The integration
  notes estimate the drop along the top's TopMetal2 straps for the feeds that the chip can give them.
- Mutants (CI at the present RTL and bench): the top bench catches 28 of the top's 30 (20 of 20 in control logic),
  and alone 26 of the partition's 30 (86.7 %, 85.0 % in control logic, run r23), which meets the release bar. The
  testplan gives each survivor's reason, and the top's two survivors were shown to change no output of `stsv_top`.
- The locked planned sizes (34,000 and 28,000 cells) are twice the requirements' estimates (17,000 and 14,000).

## Documents

`doc/specification.rst` (structure, clocks, floorplan and sizes), `doc/interface.rst` (ports, registers and
behaviour), `doc/timing.rst` (constraints and budgets), `doc/verification.rst` and `doc/testplan.rst` (model, case
files and runs), `doc/design_review.rst` (review findings and what covers them).
