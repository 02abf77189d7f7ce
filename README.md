# Lyndon-XCOR

Lyndon-XCOR is the correlator tile of a four-element, dual-polarization imaging
radiometer, in ASAP7 at 1.1 GHz. Each of its four inputs arrives as four 4-bit
samples per cycle from a 4.4 GS/s ADC. Every input is split into four real
550 MHz subbands by an eight-branch polyphase filter bank, the corner turn
gathers each subband of all four inputs into one partition, and each partition
correlates 10 products (four auto, six cross) at 16 lags, sums the second and
fourth powers per input over 1,024-cycle frames, and drops frames that the
spectral-kurtosis test flags. The tile is four instances of the hardened
partition `xcor_part` plus top logic `xcor_tile` with 3 dump SRAMs and an
AHB-Lite slave on a 500 MHz fabric clock.

![Routed tile](runs/xcor_tile_routed.png)

The routed tile of release 1.0 (389.664 x 278.37 um, run tile-12), drawn from
its GDS by `flow/scripts/layout_png.py` with the top level's own wires only:
M2 grey, M3 green, M4 orange, M6 red, M7 purple (the north-south M7 supply
straps every 2.7 um dominate the picture). The four partitions stand along the
south edge, the band of top logic with the three dump SRAMs above them, and
the keep-out is the empty square at the north-east corner.

## Status

Five repairs were made after release 1.0 and are being laid out again
(record `runs/repairs.rst`). In the tile's top units, a configuration copy
that arrived in the last cycles before an integration boundary made the core
skip a complete older copy, `CFG_PENDING` could clear while a copy still
waited, and the dump buffer's discard assertion failed on a legal `hresetn`
(commit `06e0c3b`). The late ECO's spare flops stayed off the scan chains, and
most own checks never ran on the ECO build (commit `2e4879e`). The bench run
`boundary_races` fails on each RTL fault of the previous sources and passes on
the mended ones, and `make reset-sweep` passes at all 1,490 reset positions.
The partition's RTL is unchanged. Runs of this machine at those sources:

- `xcor_part` (run part-15): SIGNOFF PASS, figures equal to part-14's below.
- `xcor_part_eco` (run eco-10): SIGNOFF PASS, setup +44.1 ps, hold +7.5 ps,
  73 cells added, 8 removed; the floorplan check's chain item passes with the
  eight new registers on chain 2, and fails on the previous ECO script's
  database (8 scan flops on no chain).
- `xcor_tile` with the mended units (run tile-13): routed, not yet judged.
  Its sign-off and DRC, the ECO build's tile and its sign-off, flat timing,
  the IR sums and the own checks of both builds (`make eco-own-checks` for
  the ECO build) have not run yet, so the tile-level figures below are still
  those of the previous sources, and the repaired tile is not signed off.

Release 1.0 is commit `8134e73`: one `make signoff` from a clean clone of it
with an empty build folder (record `runs/signoff_run5.rst`, 5 h 44 min, peak
memory 38.9 of 48 GB) built both levels and the late ECO and judged every
level. The design is not
signed off as a whole: the tile and the ECO build's tile read SIGNOFF OPEN,
with nothing open but the DRC M4.W.3 `tool:` rows in `signoff/pending`.
Every other verdict of that run is a pass, and all figures below come from it.

- `xcor_part` (run part-14): SIGNOFF PASS. Setup +44.6 ps at SS, hold +7.2 ps
  at FF, utilization 53.25%, IR 0.41%.
- `xcor_part_eco`, the late ECO on part-14's database (run eco-8): SIGNOFF
  PASS. Setup +44.1 ps, hold +7.6 ps, 73 cells added, 8 removed (spare flops
  renamed), none moved or resized, 380 nets routed again.
- `xcor_tile` (run tile-12): SIGNOFF OPEN, every check passes but DRC M4.W.3
  (1,924 markers, the `tool:` row; `make own-bank-pads` stands in and puts
  every marker on a bank's M4 supply pin). Setup +99.6 ps at SS, hold
  +10.7 ps at FF, IR 2.40%, clock skew 60.9 ps.
- The ECO build's tile (run eco-9: tile-12's database with eco-8's partition
  inside, GDS streamed again): SIGNOFF OPEN on the same DRC M4.W.3 `tool:` row
  alone; its `[frozen]` check keeps all six items (netlist, placement, clock
  tree, pins, pin order, outline) from the released tile's DEF.
- Flat timing across tile-12 and part-14 (run flat-16) passes in both modes
  at SS and FF: setup +42.4 ps, hold +7.1 ps, all 64 port budgets (the largest
  inside share 297.6 of 364 ps) and all 36 hold budgets. Across the ECO build
  (run flat-17): setup +41.9 ps, hold +7.8 ps, 64 of 64 and 36 of 36 budgets.
- The project's own checks pass on the release build: floorplan of both
  levels, corner turn, scan shift, four-state propagation, SLVT share, pin
  order, bank pads, and the IR sum, 2.81% (VDD) and 2.75% (VSS) against 3%.
  The ECO build's IR sum and bank pads pass as well.
- `make handoff` on the release run's build (367 s) wrote both builds' views,
  25 files a side (GDS, LEF, Liberty at three corners, netlists, SPEF at three
  corners, SDC by mode, the port budgets and both pin orders), and its compare
  of the released and ECO builds' pin orders and outlines passes.

RTL freeze: the RTL was frozen at commit `5ef3b54`, and the late change went
through the ECO flow. The repairs of commit `06e0c3b` change the top units'
RTL after the freeze and are laid out in a new run of both levels, since the
tile's top logic gains a register set and a synchronizer, and the flag-window
ECO is applied again on top of the new partition run. The outlines (partition 86.4 x 194.4 um, tile
389.664 x 278.37 um) are in the locked limits as die-area goals.

Closed: the specification and review table, the full-size RTL (`LAGS` = 16),
the bit-exact reference model, the self-checking bench (12 runs, every image
word matched the model, 16.00 samples per cycle), coverage and mutants at both
levels in CI, both levels routed to GDS, the partition's whole sign-off and
utilization, the partition hold budgets and their flat-timing check, the
register-file clock depth, a post-route hold repair that takes its endpoints
from the routed timing, flat-timing port references that match the tile's own
timing, a tile tree balanced against the routed partition (within 14 ps at FF),
the tile's hold and slew at sign-off, port delays in the flow read as sign-off
reads them, every partition port and hold budget in flat timing,
the late ECO's specification, model, RTL patch (`eco/`) and bench (11 runs)
with coverage and mutants at the ECO level in CI, `make eco-part` routed on the
signed-off partition, `make eco-tile`, `make handoff` with its pin-order and
outline compare (seen failing on 7 bad cases, in CI), and the integration
notes.

Closed by the release run: `make signoff` end to end at one commit with every
level judged, in 5 h 44 min (under the six hours that the closure plan allows),
and release 1.0.

Open, each with its figure in `signoff/pending` where sign-off judges it:

- The repairs' tile-level runs listed at the top of this section, and the
  1.2 GHz grade's layout with the mended units (its runs below predate them).

- Tile DRC, M4.W.3 (`tool:` rows for `xcor_tile` and `xcor_tile_eco`):
  1,924 markers on the partition grid's V4 pads over the banks' M4 supply
  pins, tried with the banks' kit LEF, again on signoff 1.6d, and again in the
  release run (tile-12 and eco-9); `make own-bank-pads` stands in. Until
  the command reads these pads as drawn, the tile is SIGNOFF OPEN and not
  SIGNOFF PASS.
- Six surviving mutants (partition 0, 13, 16, 18, 90; tile 3), listed with
  their reasons in the plan's verification section: two long counters that no
  register write can start near their wrap, and four partition behaviours that
  only inputs the tile never gives the partition would show. No better test
  has killed them; the bars pass with them.

## Speed grade 1.2 GHz (release 1.1, in progress)

The 1.2 GHz grade (`xcor_part_1200`, `xcor_tile_1200`) is the released tile at
a 0.833 ns core clock for 4.8 GS/s ADCs, a drop-in for release 1.0 with the
late change's flag window in its RTL (`rtl_1200/`). It has its own constraints
(`sdc/*_1200_*.sdc`), flow configurations (`flow/xcor_part_1200/`,
`flow/xcor_tile_1200/`), sign-off configurations with the locked limits, build
folders and targets (`make signoff-1200`, `make 1200-<target>`,
`make 1200-checks-<check>`, `make handoff-1200`, `make pictures-1200`). The
plan's section 17 gives what differs from release 1.0. Release 1.1 is not yet
made: the grade's figures below come from runs made stage by stage in the
grade's build folders (record `runs/grade_1200.rst`), whose build inputs are
those of commit `1f0c34d` and later, not from one run from an empty folder.

- `xcor_part_1200` (run p12-2): SIGNOFF PASS. Setup +31.0 ps at SS, hold
  +9.3 ps at FF, utilization 52.65% on the released outline, IR 0.43%,
  power 54.3 mW. Synthesis, placement and routing met 0.833 ns without an RTL
  change; the only fix was the scan enable's slew after routing (loads split
  into six bands by the post-route repair). Run p12-3, routed again with the
  single repair that `make signoff-1200` makes, passes with the same figures
  and p12-2's record.
- `xcor_tile_1200` (run t12-1): every check passes but DRC (setup +19.1 ps,
  hold +8.8 ps, IR 1.96% with the strengthened grid, power 245.2 mW). DRC,
  judged in a run of its own, finds only the 1,924 M4.W.3 markers of the
  `tool:` row (`signoff/pending`), all on the banks' M4 supply pins
  (`make own-bank-pads`), so the tile reads SIGNOFF OPEN on that row alone.
- Flat timing across both (run f12-1) passes in both modes at SS and FF:
  setup +17.0 ps, hold +2.1 ps, 64 of 64 port budgets (largest inside share
  298.5 of 333 ps) and 36 of 36 hold budgets, which keep release 1.0's values.
- The project's own checks pass on the grade (floorplan, corner turn, scan
  shift, four-state, SLVT 18.5% and 19.1%, pin order), and the IR sum reads
  2.39% (VDD) and 2.23% (VSS). `make handoff-1200` writes the grade's 25
  hand-off files, whose pin orders equal release 1.0's published tables.

The grade's targets against its measured figures (runs p12-2, t12-1 and f12-1,
build inputs of commit `1f0c34d`):

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV | 833 ps | partition +31.0 ps setup, +9.3 ps hold (FF); tile +19.1 ps, +8.8 ps; flat +17.0 ps, +2.1 ps | p12-2, t12-1, f12-1 |
| Fabric clock, AHB-Lite and interrupt I/O | 2.0 ns, 1.0 ns | met at the tile's sign-off (timing checks all pass) | t12-1 |
| ADC lane and dump strobe input delay | 410 ps, 455 ps | met; the dump strobe is the tile's worst setup path, +19.1 ps | t12-1 |
| Clock-domain crossings | 0.833 ns | met, the tightest +631.7 ps under the bound (`fabric_active` into its synchronizer) | t12-1 |
| SLVT share of cells | at most 25% | 18.5% partition, 19.1% tile | p12-2, t12-1 |
| Partition utilization, routed | 54% | 52.65% | p12-2 |
| Static IR drop per rail | 0.5% partition, 2.5% tile, 3% sum | 0.43%, 1.96%, 2.39% (VDD); 0.41%, 1.83%, 2.23% (VSS) | p12-2, t12-1 |
| Corner turn | 4 cycles on all 16 paths | 4 cycles on every path and bit | t12-1 |
| Samples per cycle | 16 | 16.00 | the grade's bench, p12-2 |
| Mutants caught (all / control) | 85% / 70% | partition 86.7% / 95.0%, tile 86.7% / 100% | p12-2, t12-1 |
| Coverage of lines and branches | 90% | partition 99.35% / 97.31%, tile 99.60% / 98.32% | p12-2, t12-1 |
| Partition budgets in flat timing | met | 64 of 64 (largest inside share 298.5 of 333 ps), hold budgets 36 of 36 | f12-1 |
| Tile DRC | clean | 1,924 M4.W.3 markers, the `tool:` row alone, every one on a bank's M4 supply pin | t12-1 |

![Routed tile, 1.2 GHz grade](runs/xcor_tile_1200.png)

The grade's routed tile (run t12-1), drawn from its database by
`make pictures-1200`: the four partitions in grey, the dump register files in
dark grey, the band's cells by module, and the tile's own signal routes on M4
to M7 without supply wires. `runs/xcor_part_1200.png` is the grade's partition
(run p12-2) with its M5 and M6 routes.

The grade shares the mended top units, so its layout must be made again
from them. Open for release 1.1: the grade's whole run from an empty build folder
(`make signoff-1200 SIGNOFF_FLAGS=--record`), its wall time and peak memory,
and the tile's first full sign-off and record row; one `make signoff` of
release 1.0 at the release commit, since this machine holds none of release
1.0's builds; `make handoff` with the compare of the grade's pins and outlines
against release 1.0's built databases. The integration notes' section 12
gives the grade's timing, budgets and drops from the stage-by-stage runs.

## Targets and results

The targets are the specification's (`signoff/*.limits.toml` and the plan).
The table gives the measured figure and the run it comes from, all runs of the
release run at commit `8134e73`, before the repairs at the top of this file;
the repaired partition (part-15) gives the same partition figures. Figures that rest on the SRAMs' typical-only
views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV | 909 ps | partition +44.6 ps setup, +7.2 ps hold (FF); tile +99.6 ps setup, +10.7 ps hold (FF); flat +42.4 ps setup, +7.1 ps hold (FF) | part-14, tile-12, flat-16 |
| Fabric clock | 2.0 ns | met; the tile's worst setup slack on hclk endpoints is +490.5 ps at SS (`ahb_hrdata[4]`) | tile-12 |
| Samples per cycle without stall | 16 | 16.00 | bench `workload`, part-14 |
| Mutants caught (all / control) | 85% / 70% | partition 86.7% / 95.0%, tile 96.7% / 100%, ECO level 86.7% / 95.0% | part-14, tile-12, eco-8 |
| Coverage of lines and branches | 90% | partition 99.35% / 97.31%, tile 99.59% / 98.32%, ECO level 99.35% / 97.31% | part-14, tile-12, eco-8 |
| SLVT share of cells | at most 25% | 16.6% partition, 19.0% tile, routed | part-14, tile-12 |
| Partition utilization, routed | 54% | 53.25% | part-14 |
| Channels between partitions | at most 12 um | 10.08 um | tile-12 |
| Tile aspect | 1.4:1 | 1.3998:1 (389.664 x 278.37 um) | tile-12 |
| Keep-out 20 x 20 um, no cells or wires below M8 | none | none | tile-12 |
| Static IR drop per rail | 0.5% partition, 2.5% tile, 3% sum | 0.41%, 2.40%, 2.81% (VDD); 0.39%, 2.36%, 2.75% (VSS) | part-14, tile-12 |
| Corner turn, register to register | at most 5 cycles, equal on all 16 paths | 4 cycles on every path and bit | tile-12 |
| Flags to all four partitions | same cycle, at most 64 cycles | one load condition, 48 cycles | tile-12 |
| Partition budgets in flat timing | met | 64 of 64 met (largest inside share 297.6 of 364 ps); hold budgets 36 of 36 | flat-16 |
| Cells, buffers and ties aside, against the requirements' estimate of 27,000 per partition and 12,000 top | at most 81,000 per partition, 36,000 top | 45,753 per partition, 1.7 times the estimate (50,924 placed), and 13,407 top, 1.1 times | part-14, tile-12 |

The cell limit is the `signoff` command's ceiling of 1.5 times the size basis
in the limits, which for the partition is the 54,000 cells of the `cells` key
in `signoff/xcor_part.limits.toml` and not the requirements' estimate.

## Using the repository

Tools needed on the machine: `signoff` (the project's sign-off command; only
its SIGNOFF PASS is sign-off), OpenROAD with OpenROAD-flow-scripts and its ASAP7
platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy and pytest.

The test command, which CI runs through `.ci/run`:

    make ci

Other targets: `make synth-part`, `make place-part`, `make route-part`,
`make repair-part`, `make abstract-part`, `make synth-tile`, `make place-tile`,
`make route-tile`, `make vt-swap-tile`, `make repair-tile`, `make flat-timing`,
`make own-checks`, `make unit-paths-part`, `make eco-sources`, `make eco-part`,
`make eco-tile`, `make eco-own-checks`, `make reset-sweep`, `make handoff`
and `make signoff`. `make signoff` builds
both levels from the sources and runs the sign-off and every own check, the
partition's sign-off and the late ECO beside the tile's build and the ECO
tile's sign-off after the tile's, and writes its wall time and peak memory
to `build/stamps/resources.txt` and each step's start and end to
`build/stamps/steps.txt`. `make signoff-1200` does the same for the 1.2 GHz
grade alone, from an empty set of the grade's build folders, with its stamps
in `build/stamps_1200`; it must not run beside `make signoff` (each peaks near
40 GB). `make` alone (`make all`) rebuilds every result of both grades from
the committed files: `make signoff`, `make signoff-1200` and `make handoff`
in turn, about ten hours. Any flow target takes the grade with the prefix `1200-` (for example
`make 1200-route-part`), and the own checks, flat timing and IR sum with
`1200-checks-` (for example `make 1200-checks-flat-timing`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `rtl_1200/` | the 1.2 GHz grade's units that differ from `rtl/` |
| `sim/` | simulation models of the two kit SRAMs |
| `model/` | bit-exact reference model and its tests |
| `tb/`, `tests/cases/` | top-level testbench, its vector generator and vectors |
| `sdc/` | constraints by level and mode |
| `flow/` | flow settings and stage scripts by level, the grade's in `*_1200/` and `grade_1200.mk` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | plan (specification), interface, design review, integration notes |
| `eco/` | the late change's patch and ECO targets |
| `runs/` | run table, run records, layout pictures |

## Open items

The open work is listed under Status, and every miss that sign-off judges
stands in `signoff/pending` with its figure. Run records in `runs/` give the
cause and fix of each class of miss.
