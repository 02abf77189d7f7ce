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

The routed tile (389.664 x 278.37 um, run tile-6 before its post-route
repair), drawn from its GDS by `flow/scripts/layout_png.py` with the top
level's own wires only: M2 grey, M3 green, M4 orange, M6 red, M7 purple (the
north-south M7 supply straps every 2.7 um dominate the picture). The four
partitions stand along the south edge, the band of top logic with the three
dump SRAMs above them, and the keep-out is the empty square at the north-east
corner.

## Status

Not signed off. The figures below come from the runs named in
`runs/runs.rst`. Runs part-9 and tile-6 took the flow of commits `f537812` to
`1500ce8` (the hold budgets, the register-file clock fix and the post-route
repair) from the netlists and placements of runs part-8 and tile-5. The RTL
is that of the freeze.

- `xcor_part` passes `signoff` (SIGNOFF PASS, run part-9): setup +29.3 ps at SS
  (run part-8: +6.9 ps), hold +3.0 ps at FF on an ADC input, utilization 53.2%
  against the 54% target.
- `xcor_tile` (run tile-6) is routed and was judged by `signoff` before its
  post-route repair: `SIGNOFF FAIL xcor_tile (not signed off): 28 passed;
  failed: record; open: drc, slack`. Setup +27.8 ps; hold -39.8 ps at SS and
  -22.0 ps at FF on 54 and 166 endpoints; the record check failed because the
  run was made without `--record` and its figures moved from run tile-5's.
  Clocks, electrical, IR (2.40%), LVS, equivalence and the levels check pass. The tile's tree was built against
  views of the partition's global-route database, which clocked the tile's own
  registers 40 to 60 ps after the partitions' at FF, so the paths from the
  partitions into the tile lost hold; `make repair-tile` found 227 such
  endpoints (worst -39.8 ps), and the out-of-memory killer stopped the routing
  of its 183 delay cells beside the sign-off run. `make signoff` builds the
  tile against the routed views only, and the next tile is built that way.
- Flat timing (run flat-6, before that repair): 62 of 64 partition port budgets
  met (run flat-4: 54), all 32 hold budgets met; `scan_in` of u_part2 and
  u_part3 still over the 364 ps inside share; hold short into the tile as
  above.

RTL freeze: the RTL is frozen at commit `5ef3b54`. Later changes to the design
go through the ECO flow. The outlines (partition 86.4 x 194.4 um, tile
389.664 x 278.37 um) are in the locked limits as die-area goals.

Closed: the specification and review table, the full-size RTL (`LAGS` = 16),
the bit-exact reference model, the self-checking bench (11 runs, every image
word matched the model, 16.00 samples per cycle), coverage and mutants at both
levels in CI, both levels routed to GDS, the partition's whole sign-off and
utilization, the partition hold budgets and their flat-timing check, the
register-file clock depth, a post-route hold repair that takes its endpoints
from the routed timing (no pin names in the configuration), flat-timing port
references that match the tile's own timing, and the late ECO's specification,
model, RTL patch (`eco/`) and bench (10 runs, every image word matched the
model; the 7 flag runs fail on the released RTL), with coverage and mutants at
the ECO level in CI.

Open, each with its figure in `signoff/pending` where sign-off judges it:

- Tile sign-off on a repaired database built against the routed partition
  views (the next `make signoff`).
- Flat timing: the `scan_in` budgets of u_part2 and u_part3 (inside share up to
  421.1 ps against 364), which need a hold budget on `scan_in` and a new
  partition run; the tile's hold into the partitions' outputs after the repair.
- The partition's hold margin at FF (+3.0 ps on ADC inputs, against +12.8 ps in
  run part-7): the flow's extraction reads those paths about 5 ps better than
  sign-off; a higher post-route margin for the partition is not yet judged.
- Tile DRC, M4.W.3 (`tool:` row): run tile-6's sign-off gave the banks the
  kit's LEF, and the 1,924 markers remained. `make own-bank-pads` stands in
  (1,924 of 1,924 on a bank supply pin).
- Six surviving mutants, listed with their reasons in the plan's verification
  section.
- The late ECO on the database: `make eco-part` (`eco/eco_part.mk`,
  `flow/scripts/eco_part.tcl`) is written and was first run on run part-8's
  database; its sign-off, the tile's ECO sign-off, the hand-off views and
  release 1.0 are open.

## Targets and results

The targets are the specification's (`signoff/*.limits.toml` and the plan).
The table gives the measured figure and the run it comes from. Figures that
rest on the SRAMs' typical-only views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV | 909 ps | partition +29.3 ps setup, +3.0 ps hold (FF); tile +27.8 ps setup, -39.8 ps hold before its repair; flat (before the tile's repair) -40.7 ps setup at SS on one scan input, -27.8 ps hold at FF | part-9, tile-6, flat-6 |
| Fabric clock | 2.0 ns | met; the tile's worst setup slack over both clocks is +27.8 ps | tile-6 |
| Samples per cycle without stall | 16 | 16.00 | bench `workload` |
| Mutants caught (all / control) | 85% / 70% | partition 86.7% / 95.0%, tile 96.7% (29 of 30), ECO level 86.7% / 95.0% | part-9, tile-6, eco-1 |
| Coverage of lines and branches | 90% | partition 99.3% / 97.3%, tile 99.6% / 98.3%, ECO level 99.4% / 97.3% | part-9, tile-6, eco-1 |
| SLVT share of cells | at most 25% | 16.6% partition, 19.1% tile, routed | part-9, tile-6 |
| Partition utilization, routed | 54% | 53.2% | part-9 |
| Channels between partitions | at most 12 um | 10.08 um | tile-6 |
| Tile aspect | 1.4:1 | 1.3998:1 (389.664 x 278.37 um) | tile-6 |
| Keep-out 20 x 20 um, no cells or wires below M8 | none | none | tile-6 |
| Static IR drop per rail | 0.5% partition, 2.5% tile, 3% sum | 0.41%, 2.40%, 2.81% (VDD); 0.39%, 2.36%, 2.75% (VSS) | part-9, tile-6 |
| Corner turn, register to register | at most 5 cycles, equal on all 16 paths | 4 cycles on every path and bit | tile-6 |
| Flags to all four partitions | same cycle, at most 64 cycles | one load condition, 48 cycles | tile-6 |
| Partition budgets in flat timing | met | 62 of 64 met (`scan_in` of u_part2 and u_part3, up to 421.1 ps against 364); hold budgets 32 of 32 | flat-6 |
| Cells, buffers and ties aside, against the requirements' estimate of 27,000 per partition and 12,000 top | at most 81,000 per partition, 36,000 top | 45,753 per partition, 1.7 times the estimate (50,922 placed), and 13,407 top, 1.1 times | part-9, tile-6 |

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
`make own-checks`, `make unit-paths-part`, `make eco-sources`, `make eco-part`
and `make signoff`. `make signoff` builds both levels from the sources and
runs the sign-off and every own check, the partition's sign-off beside the
tile's build, and writes its wall time and peak memory to
`build/stamps/resources.txt`.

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
