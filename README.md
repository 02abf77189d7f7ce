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

The routed tile of release 1.0 with the repairs below (389.664 x 278.37 um,
run tile-14), drawn from its database by `make pictures`: the four partitions
in light grey along the south edge, the three dump register files in dark
grey, the band's placed cells by module, and the tile's own signal routes on
M4 to M7 without supply wires. The keep-out is the empty square at the
north-east corner.

## Status

Release 1.0 is commit `8134e73`, judged at every level by one `make signoff`
(record `runs/signoff_run5.rst`): the partitions SIGNOFF PASS, the two tiles
SIGNOFF OPEN on the DRC `tool:` rows alone. Five faults were found after it
and are mended (record `runs/repairs.rst`): in the tile's top units, a configuration copy
that arrived in the last cycles before an integration boundary made the core
skip a complete older copy, `CFG_PENDING` could clear while a copy still
waited, and the dump buffer's discard assertion failed on a legal `hresetn`
(commit `06e0c3b`); the late ECO's spare flops stayed off the scan chains,
and most own checks never ran on the ECO build (commit `2e4879e`). The bench
run `boundary_races` fails on each RTL fault of the previous sources and
passes on the mended ones, and `make reset-sweep` passes at all 1,490 reset
positions. Both levels and the ECO build were laid out again from the mended
sources, stage by stage in this machine's build folders with signoff 1.6d,
not in one `make signoff` run. The layout inputs are those of commit
`e7d3c51`, and the own checks ran with the scripts of the commit that brings
this text; the tile's post-route repair gained threshold swaps at `e7d3c51`
(`runs/repairs.rst` sections 4 and 5). Every figure of this section and of
the targets table comes from these runs:

- `xcor_part` (run part-15): SIGNOFF PASS. Setup +44.6 ps at SS, hold +7.2 ps
  at FF, utilization 53.25%, IR 0.41%; the partition's RTL and flow are
  unchanged, and its figures equal release 1.0's part-14.
- `xcor_part_eco`, the late ECO on part-15 (run eco-10): SIGNOFF PASS. Setup
  +44.1 ps, hold +7.5 ps, 73 cells added, 8 removed (spare flops renamed),
  none moved or resized, 383 nets routed again. The eight new registers join
  scan chain 2; the floorplan check's chain item passes there and fails on
  the previous ECO script's database (8 scan flops on no chain).
- `xcor_tile` (run tile-14): every check but DRC passes. Setup +41.0 ps at SS,
  hold +2.0 ps at FF, IR 2.40%, clock skew 68.4 ps, power 231.1 mW.
  DRC, judged in a run of its own, finds only the 1,924 M4.W.3 markers of the
  `tool:` row in `signoff/pending`, all on the banks' M4 supply pins
  (`make own-bank-pads`), so the tile reads SIGNOFF OPEN on that row alone.
- The ECO build's tile (run eco-11: tile-14's database with eco-10 inside,
  GDS streamed again): every check but DRC passes, `[frozen]`
  included (netlist, placement, clock tree, pins, pin order and outline kept
  from tile-14's DEF). Setup +39.6 ps, hold +2.0 ps.
  Its DRC finds the same 1,924 M4.W.3 markers alone, every one on a bank's
  supply pin, so it reads SIGNOFF OPEN on its `tool:` row.
- Flat timing across tile-14 and part-15 (run flat-19) passes in both modes
  at SS and FF: setup +37.2 ps, hold +1.0 ps (SS) and +1.8 ps (FF) on paths
  from a partition's `ct_out` into corner-turn station 1, all 64 port budgets
  (the largest inside share 303.4 of 364 ps) and all 36 hold budgets.
  Across the ECO build (run flat-20): setup +35.8 ps, hold +1.1 ps (SS) and
  +1.9 ps (FF), 64 of 64 and 36 of 36 budgets.
- The project's own checks pass on both builds: floorplan of both levels
  (scan chains included), corner turn, scan shift, four-state propagation,
  SLVT share (16.6% partition, 10.9% tile), pin order, bank pads (1,924 of
  1,924 markers on a bank pin) and the IR sum, 2.81% (VDD) and 2.75% (VSS)
  against 3%, on both builds.
- `make handoff-released`, `make handoff-eco` and `make handoff-compare` on
  these builds wrote both builds' views, 25 files a side (GDS, LEF, Liberty
  at three corners, netlists, SPEF at three corners, SDC by mode, the port
  budgets and both pin orders), and the compare of the released and ECO
  builds' pin orders and outlines passes. `make handoff` as a whole also
  needs the 1.2 GHz grade's builds, whose folders are empty on this machine.

The first tile of these sources, run tile-13, failed flat timing (run
flat-18) by 2.0 ps of hold at FF on two such `ct_out` paths, which the tile's
own timing against the partition views read at +13.8 and +9.2 ps; its
post-route repair had also shown that a hold buffer on the routed tile sends
the router over the whole tile, where it left 199 spacing violations. Tile-14
is tile-13's routed database repaired by threshold swaps alone: two leaf
clock buffers of the corner turn to SLVT and three data-path cells to RVT,
with no router run.

RTL freeze: the RTL was frozen at commit `5ef3b54`, and the late change went
through the ECO flow. The repairs of commit `06e0c3b` change the top units'
RTL after the freeze and were laid out in a new run of both levels, since the
tile's top logic gains a register set and a synchronizer, and the flag-window
ECO was applied again on top of the new partition run. The outlines
(partition 86.4 x 194.4 um, tile 389.664 x 278.37 um) are in the locked limits
as die-area goals.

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

Closed by the repairs: the three top-unit faults mended and tested
(`boundary_races`, `make reset-sweep`), the ECO build full scan, every own
check run on the ECO build by `make signoff` (`make eco-own-checks`), and the
repaired layout judged at every level as listed at the top of this section.

Open, each with its figure in `signoff/pending` where sign-off judges it:

- One `make signoff` from a clean clone at the repaired sources (about six
  hours): the repaired layout was built and judged stage by stage, so its
  figures are not yet those of one whole run. The 1.2 GHz grade's layout has
  not been made again with the mended top units; its runs below predate them.
- The tile's timing against the partition views reads the earliest paths out
  of a partition 15 to 17 ps later than flat timing does (`runs/repairs.rst`
  section 5), so the tile's flow does not see those hold misses; only flat
  timing does, and flat hold across the corner turn is met by 1.0 ps (SS) and
  1.8 ps (FF). A hold buffer on the routed tile is not usable either: the
  post-route repair's detailed route of run tile-13 ended with 199 spacing
  violations between non-default-rule clock wires and the rails, for a cause
  in the router not yet found. The tile's post-route hold repair therefore
  relies on threshold swaps, and the two leaf clock buffers that it takes to
  SLVT are named in the tile's configuration for this tree: a tile built with
  another tree needs the list found again from flat timing (the repair stops
  on a name that is not in the database).
- Tile DRC, M4.W.3 (`tool:` rows for `xcor_tile` and `xcor_tile_eco`):
  1,924 markers on the partition grid's V4 pads over the banks' M4 supply
  pins, tried with the banks' kit LEF, again on signoff 1.6d, in the release
  run (tile-12 and eco-9) and on the repaired tile (tile-14 and eco-11);
  `make own-bank-pads` stands in. Until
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
The table gives the measured figure and the run it comes from: runs part-15,
eco-10, tile-14, eco-11 and flat-19 at the layout inputs of commit `e7d3c51`,
after the repairs at the top of this file. Figures that rest on the SRAMs'
typical-only views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV | 909 ps | partition +44.6 ps setup, +7.2 ps hold (FF); tile +41.0 ps setup, +2.0 ps hold (FF); flat +37.2 ps setup, +1.0 ps hold (SS) and +1.8 ps (FF) | part-15, tile-14, flat-19 |
| Fabric clock | 2.0 ns | met; the tile's worst setup slack on hclk endpoints is +446.4 ps at SS (`ahb_hrdata[8]`) | tile-14 |
| Samples per cycle without stall | 16 | 16.00 | bench `workload`, part-15 |
| Mutants caught (all / control) | 85% / 70% | partition 86.7% / 95.0%, tile 96.7% / 100%, ECO level 86.7% / 95.0% | part-15, tile-14, eco-10 |
| Coverage of lines and branches | 90% | partition 99.35% / 97.31%, tile 99.60% / 98.31%, ECO level 99.35% / 97.31% | part-15, tile-14, eco-10 |
| SLVT share of cells | at most 25% | 16.6% partition, 10.9% tile, routed | part-15, tile-14 |
| Partition utilization, routed | 54% | 53.25% | part-15 |
| Channels between partitions | at most 12 um | 10.08 um | tile-14 |
| Tile aspect | 1.4:1 | 1.3998:1 (389.664 x 278.37 um) | tile-14 |
| Keep-out 20 x 20 um, no cells or wires below M8 | none | none | tile-14 |
| Static IR drop per rail | 0.5% partition, 2.5% tile, 3% sum | 0.41%, 2.40%, 2.81% (VDD); 0.39%, 2.36%, 2.75% (VSS) | part-15, tile-14 |
| Corner turn, register to register | at most 5 cycles, equal on all 16 paths | 4 cycles on every path and bit | tile-14 |
| Flags to all four partitions | same cycle, at most 64 cycles | one load condition, 48 cycles | tile-14 |
| Partition budgets in flat timing | met | 64 of 64 met (largest inside share 303.4 of 364 ps); hold budgets 36 of 36 | flat-19 |
| Cells, buffers and ties aside, against the requirements' estimate of 27,000 per partition and 12,000 top | at most 81,000 per partition, 36,000 top | 45,753 per partition, 1.7 times the estimate (50,924 placed), and 13,586 top, 1.1 times | part-15, tile-14 |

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
`make eco-tile`, `make eco-own-checks`, `make reset-sweep`, `make pictures`,
`make handoff` and `make signoff`. `make signoff` builds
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
