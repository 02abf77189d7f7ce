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

The routed tile (389.664 x 278.37 um, run tile-10), drawn from its GDS by
`flow/scripts/layout_png.py` with the top level's own wires only: M2 grey, M3
green, M4 orange, M6 red, M7 purple (the north-south M7 supply straps every
2.7 um dominate the picture). The four partitions stand along the south edge,
the band of top logic with the three dump SRAMs above them, and the keep-out
is the empty square at the north-east corner.

## Status

Not signed off as a whole, and not released. The first whole `make signoff`
(commit `73e3d09`, record `runs/signoff_run4.rst`, 4 h 48 min, peak memory
47.6 of 48 GB) gave SIGNOFF PASS for `xcor_part` (run part-13: setup
+44.6 ps, hold +7.2 ps) and for the late ECO `xcor_part_eco` (run eco-6:
setup +44.1 ps, hold +7.6 ps, 73 cells added, 380 nets routed again),
SIGNOFF OPEN for `xcor_tile` with nothing open but the DRC M4.W.3 `tool:` row
(run tile-11: setup +99.6 ps, hold +10.7 ps, IR 2.40%), flat timing passing
in both modes at SS and FF with every hold budget met (run flat-14), and
every own check passing. The ECO tile's sign-off, started 25 minutes after
the tile's, was killed by the out-of-memory killer (exit 137), so the ECO
build has no tile verdict from that run; the next commit makes it wait for
the tile's sign-off to end. The bullets below are the earlier runs by hand
(records `runs/signoff_run2.rst` and `runs/signoff_run3.rst`); the layout
picture is run tile-10.

- `xcor_part` passes `signoff` (SIGNOFF PASS, run part-12): setup +44.6 ps at
  SS, hold +4.3 ps at FF, utilization 53.2%, IR 0.41%.
- The late ECO on that database passes `signoff` (SIGNOFF PASS
  xcor_part_eco, run eco-4): setup +44.0 ps, hold +4.7 ps, 73 cells added, 8
  removed (spare flops renamed), none moved or resized, 371 nets routed again.
- `xcor_tile` (run tile-10): SIGNOFF OPEN, every check passes but DRC M4.W.3
  (1,924 markers, the `tool:` row; `make own-bank-pads` stands in and puts
  every marker on a bank's M4 supply pin): setup +65.7 ps at SS, hold +7.4 ps
  at FF (run tile-9: -7.76 ps), IR 2.40%, slew and clock slew met. Its first
  whole run read SIGNOFF FAIL only on the stale pending row of run tile-9's
  hold miss; with the row removed, a second whole run (3,655 s) reads SIGNOFF
  OPEN.
- The ECO build's tile (run eco-5: run tile-10's database with run eco-4's
  partition inside, GDS streamed again) passes every check but DRC M4.W.3
  (the same markers, a `tool:` row). Its `[frozen]` check stopped in the
  whole run, because its start, the released tile's database, is byte for
  byte the ECO tile's and the command refuses a start that is the final
  layout itself; with the released tile's DEF as the start it passes all six
  kept items (netlist, placement, clock tree, pins, pin order, outline;
  `--only frozen` on eco-5, signoff 1.6d).
- Flat timing across tile-10 and part-12 (run flat-12) passes in both modes at
  SS and FF: setup +41.1 ps, hold +6.9 ps, all 64 port budgets (the largest
  inside share 294.5 of 364 ps) and all 32 hold budgets. Across the ECO build
  (run flat-13) it passes too: setup +40.6 ps, hold +7.2 ps, 64 of 64 and 32
  of 32 budgets. IR sum 2.81% (VDD) and 2.75% (VSS) against 3%, in both
  builds.
- The project's own checks pass on tile-10 and part-12: floorplan of both
  levels, corner turn, scan shift, four-state propagation, SLVT share, pin
  order and bank pads.
- `make handoff` wrote both builds' views (25 files a side: GDS, LEF, Liberty
  at three corners, netlists, SPEF at three corners, SDC by mode, the port
  budgets and both pin orders) from tile-10, part-12, eco-4 and eco-5, and
  its compare of the released and ECO builds' pin orders and outlines passes
  (455 s).

RTL freeze: the RTL is frozen at commit `5ef3b54`. Later changes to the design
go through the ECO flow. The outlines (partition 86.4 x 194.4 um, tile
389.664 x 278.37 um) are in the locked limits as die-area goals.

Closed: the specification and review table, the full-size RTL (`LAGS` = 16),
the bit-exact reference model, the self-checking bench (11 runs, every image
word matched the model, 16.00 samples per cycle), coverage and mutants at both
levels in CI, both levels routed to GDS, the partition's whole sign-off and
utilization, the partition hold budgets and their flat-timing check, the
register-file clock depth, a post-route hold repair that takes its endpoints
from the routed timing, flat-timing port references that match the tile's own
timing, a tile tree balanced against the routed partition (within 14 ps at FF),
the tile's hold and slew at sign-off, port delays in the flow read as sign-off
reads them, every partition port and hold budget in flat timing,
the late ECO's specification, model, RTL patch (`eco/`) and bench (10 runs)
with coverage and mutants at the ECO level in CI, `make eco-part` routed on the
signed-off partition, `make eco-tile`, `make handoff` with its pin-order and
outline compare (seen failing on 7 bad cases, in CI), and the integration
notes.

Open, each with its figure in `signoff/pending` where sign-off judges it:

- Tile DRC, M4.W.3 (`tool:` rows for `xcor_tile` and `xcor_tile_eco`):
  1,924 markers on the partition grid's V4 pads over the banks' M4 supply
  pins, tried again with the banks' kit LEF and again on signoff 1.6d;
  `make own-bank-pads` stands in.
- `make signoff` end to end at one commit with every level judged: the run
  at `73e3d09` lost the ECO tile's sign-off to memory. With the ECO tile's
  sign-off after the tile's, its step times give about 5 h 35 min; not
  measured.
- Release 1.0, which waits for that run.
- Six surviving mutants, listed with their reasons in the plan's verification
  section.

## Targets and results

The targets are the specification's (`signoff/*.limits.toml` and the plan).
The table gives the measured figure and the run it comes from. Figures that
rest on the SRAMs' typical-only views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV | 909 ps | partition +44.6 ps setup, +4.3 ps hold (FF); tile +65.7 ps setup, +7.4 ps hold (FF); flat +41.1 ps setup, +6.9 ps hold (FF) | part-12, tile-10, flat-12 |
| Fabric clock | 2.0 ns | met; the tile's worst setup slack on hclk paths is +459.5 ps at SS | tile-10 |
| Samples per cycle without stall | 16 | 16.00 | bench `workload` |
| Mutants caught (all / control) | 85% / 70% | partition 86.7% / 95.0%, tile 96.7% (29 of 30), ECO level 86.7% / 95.0% | part-9, tile-10, eco-1 |
| Coverage of lines and branches | 90% | partition 99.3% / 97.3%, tile 99.6% / 98.3%, ECO level 99.4% / 97.3% | part-9, tile-10, eco-1 |
| SLVT share of cells | at most 25% | 16.6% partition, 18.9% tile, routed | part-12, tile-10 |
| Partition utilization, routed | 54% | 53.2% | part-11 |
| Channels between partitions | at most 12 um | 10.08 um | tile-6 |
| Tile aspect | 1.4:1 | 1.3998:1 (389.664 x 278.37 um) | tile-6 |
| Keep-out 20 x 20 um, no cells or wires below M8 | none | none | tile-6 |
| Static IR drop per rail | 0.5% partition, 2.5% tile, 3% sum | 0.41%, 2.40%, 2.81% (VDD); 0.39%, 2.36%, 2.75% (VSS) | part-12, tile-10 |
| Corner turn, register to register | at most 5 cycles, equal on all 16 paths | 4 cycles on every path and bit | tile-6 |
| Flags to all four partitions | same cycle, at most 64 cycles | one load condition, 48 cycles | tile-6 |
| Partition budgets in flat timing | met | 64 of 64 met (largest inside share 294.5 of 364 ps); hold budgets 32 of 32 | flat-12 |
| Cells, buffers and ties aside, against the requirements' estimate of 27,000 per partition and 12,000 top | at most 81,000 per partition, 36,000 top | 45,753 per partition, 1.7 times the estimate (50,922 placed), and 13,407 top, 1.1 times | part-9, tile-7 |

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
`make eco-tile`, `make handoff` and `make signoff`. `make signoff` builds
both levels from the sources and runs the sign-off and every own check, the
partition's sign-off and the late ECO beside the tile's build and the ECO
tile's sign-off after the tile's, and writes its wall time and peak memory
to `build/stamps/resources.txt` and each step's start and end to
`build/stamps/steps.txt`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the two kit SRAMs |
| `model/` | bit-exact reference model and its tests |
| `tb/`, `tests/cases/` | top-level testbench, its vector generator and vectors |
| `sdc/` | constraints by level and mode |
| `flow/` | flow settings and stage scripts by level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | plan (specification), interface, design review |
| `runs/` | run table, run records, layout pictures |

## Open items

The open work is listed under Status, and every miss that sign-off judges
stands in `signoff/pending` with its figure. Run records in `runs/` give the
cause and fix of each class of miss.
