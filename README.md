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

The routed tile (389.664 x 278.37 um, run tile-9), drawn from its GDS by
`flow/scripts/layout_png.py` with the top level's own wires only: M2 grey, M3
green, M4 orange, M6 red, M7 purple (the north-south M7 supply straps every
2.7 um dominate the picture). The four partitions stand along the south edge,
the band of top logic with the three dump SRAMs above them, and the keep-out
is the empty square at the north-east corner.

## Status

Not signed off. The latest figures come from the second closure round
(record `runs/signoff_run2.rst`): runs part-12, eco-4, tile-9, flat-10 and
flat-11, whose stages were started by hand on a new machine, the tile's flow at
commits `75c1916` to `2ed61f1` (the record says which stage read which); the
layout picture is run tile-9. The files of this README's commit carry every
fix that round used, but one `make signoff` at one commit has not yet been run
with them.

- `xcor_part` passes `signoff` (SIGNOFF PASS, run part-12, the same figures as
  run part-11): setup +44.6 ps at SS, hold +4.3 ps at FF, utilization 53.2%,
  IR 0.41%.
- The late ECO on that database passes `signoff` (SIGNOFF PASS
  xcor_part_eco, run eco-4): setup +44.0 ps, hold +4.7 ps, 73 cells added, 8
  removed (spare flops renamed), none moved or resized, 371 nets routed again.
- `xcor_tile` (run tile-9): `SIGNOFF FAIL xcor_tile`. Slew and clock slew now
  pass at every pin (nets split at 32 loads, far registers grouped), setup is
  +95.1 ps and IR 2.40%, but one hold endpoint misses by 7.76 ps at FF (port
  `dump_strobe` to u_int_timing/strobe_q; the flow's repair read +4.4 ps because
  its port reference register differs from sign-off's), and DRC M4.W.3 stays a
  `tool:` row (1,924 markers; `make own-bank-pads` stands in). The two rows of
  the closed misses are still in the pending list of that run, which sign-off
  flagged; they are removed in this commit.
- Flat timing (run flat-11): setup +42.3 ps, all 32 hold budgets met (the
  tile now repairs to them), 62 of 64 port budgets (u_part3 `cfg_threshold`
  366.3 ps and `sk_flag_valid` 380.7 ps against 364), hold -8.2 ps at FF on the
  tile's own `dump_strobe` path. IR sum 2.81% (VDD) against 3%.
- Open for release 1.0: the tile's hold and the two budgets above, the ECO
  tile's sign-off and flat timing across the ECO build (its run this round was
  spoilt by memory), `make handoff` on both builds, and one `make signoff`
  end to end.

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
the late ECO's specification, model, RTL patch (`eco/`) and bench (10 runs)
with coverage and mutants at the ECO level in CI, `make eco-part` routed on the
signed-off partition, `make eco-tile`, `make handoff` with its pin-order and
outline compare (seen failing on 7 bad cases, in CI), and the integration
notes.

Open, each with its figure in `signoff/pending` where sign-off judges it:

- The tile's hold from `dump_strobe` (-7.76 ps at FF): the flow's hold repair
  must read the constraints one corner at a time, as sign-off does.
- Two port budgets of u_part3 in flat timing: long wires from u_int_timing
  reach the pins with slow edges; the tile needs a driver beside each such pin.
- The ECO tile's sign-off, flat timing across the ECO build, `make handoff` on
  both builds, and release 1.0.
- Tile DRC, M4.W.3 (`tool:` row): 1,924 markers remain with the banks' kit LEF,
  tried again in run tile-9. `make own-bank-pads` stands in (not run on run
  tile-9).
- Six surviving mutants, listed with their reasons in the plan's verification
  section.
- `make signoff` end to end at one commit (it now runs the ECO build and both
  ECO sign-offs after the released ones, not yet run whole).

## Targets and results

The targets are the specification's (`signoff/*.limits.toml` and the plan).
The table gives the measured figure and the run it comes from. Figures that
rest on the SRAMs' typical-only views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV | 909 ps | partition +44.6 ps setup, +4.3 ps hold (FF); tile +95.1 ps setup, -7.76 ps hold (FF, one endpoint); flat +42.3 ps setup, -8.2 ps hold (FF, the same endpoint) | part-12, tile-9, flat-11 |
| Fabric clock | 2.0 ns | met; the tile's worst setup slack over both clocks is +96.6 ps | tile-7 |
| Samples per cycle without stall | 16 | 16.00 | bench `workload` |
| Mutants caught (all / control) | 85% / 70% | partition 86.7% / 95.0%, tile 96.7% (29 of 30), ECO level 86.7% / 95.0% | part-9, tile-7, eco-1 |
| Coverage of lines and branches | 90% | partition 99.3% / 97.3%, tile 99.6% / 98.3%, ECO level 99.4% / 97.3% | part-9, tile-7, eco-1 |
| SLVT share of cells | at most 25% | 16.6% partition, 19.1% tile, routed | part-9, tile-6 |
| Partition utilization, routed | 54% | 53.2% | part-11 |
| Channels between partitions | at most 12 um | 10.08 um | tile-6 |
| Tile aspect | 1.4:1 | 1.3998:1 (389.664 x 278.37 um) | tile-6 |
| Keep-out 20 x 20 um, no cells or wires below M8 | none | none | tile-6 |
| Static IR drop per rail | 0.5% partition, 2.5% tile, 3% sum | 0.41%, 2.40%, 2.81% (VDD); 0.39%, 2.36%, 2.75% (VSS) | part-12, tile-9 |
| Corner turn, register to register | at most 5 cycles, equal on all 16 paths | 4 cycles on every path and bit | tile-6 |
| Flags to all four partitions | same cycle, at most 64 cycles | one load condition, 48 cycles | tile-6 |
| Partition budgets in flat timing | met | 62 of 64 met (u_part3 `cfg_threshold` 366.3 ps and `sk_flag_valid` 380.7 ps against 364); hold budgets 32 of 32 | flat-11 |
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
