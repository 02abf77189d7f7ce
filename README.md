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

The routed tile (389.664 x 278.37 um, run tile-4), drawn from its GDS by
`flow/scripts/layout_png.py` with the top level's own wires only: M2 grey, M3
green, M4 orange, M6 red, M7 purple (the north-south M7 supply straps every
2.7 um dominate the picture). The four partitions stand along the south edge,
the band of top logic with the three dump SRAMs above them, and the keep-out
is the empty square at the north-east corner.

## Status

Not signed off. `xcor_part` passes `signoff` (SIGNOFF PASS, run part-8, which
meets the 54% utilization target at 53.3%).
`xcor_tile` (run tile-4) reads `SIGNOFF OPEN xcor_tile (not signed off): 27
passed; open: drc, clocks, electrical`. The three open checks stand in
`signoff/pending`: one slew 3 ps over its limit, five clock pins over the
clock slew limit at TT, and one DRC rule that sign-off cannot judge inside a
hardened partition (a `tool:` row, with an own check standing in). The
figures below come from the runs named in `runs/runs.rst`: the partition's
from commit `4c55a89` (run part-8), the tile's from commit `8388c12` (its flow scripts; the
RTL is the same), judged again at commit `67d103d` with the pending
list brought up to date. Run tile-4 was built and judged against the views of run part-7;
the tile against run part-8's views (run tile-5) has not been judged yet.

RTL freeze: the RTL is frozen at commit `5ef3b54`. Later changes to the design
go through the ECO flow. The outline joins the limits once the routed
utilization meets 54% (see below).

Closed: the specification and review table, the full-size RTL (`LAGS` = 16),
the bit-exact reference model, the self-checking bench (nine runs, every image
word matched the model, 16.00 samples per cycle), coverage and mutants at both
levels in CI, both levels routed to GDS, the partition's whole sign-off, the
tile's IR drop (2.42%), hold, LVS and every DRC rule that sign-off can judge,
flat timing at SS across both levels (64 of 64 port budgets met), the IR sum
(2.83%), and the project's own checks (floorplan, corner turn, flags, scan
shift through every chain, four-state, SLVT, pin order, bank pads), each run
on the routed databases, with their misses listed below.

Open, each with its figure in `signoff/pending`:

- Tile electrical: `place2306/Y` (a BUFx2 into a partition's `cfg_threshold`
  pin) at 0.323 ns against 0.32 ns at SS, after `make vt-swap-tile` gave it and
  nine others the SLVT flavour. A larger buffer needs new routing.
- Tile clock slew: 72.0 ps at TT against 60 ps on five corner-turn station
  flops at the far end of one leaf (the leaf's wire, not its driver).
- Tile DRC, M4.W.3 (`tool:`): 1,924 markers, every one on a V4 pad over a bank
  supply pin inside u_part3. Sign-off draws the banks as their LEF pins in the
  partition's own run but not inside the partition's GDS at the tile, where
  each pad stands alone. `make own-bank-pads` (`scripts/bank_pad_markers.py`)
  stands in: 1,924 of 1,924 markers lie on a bank supply pin.
- Flat timing: hold -0.2 ps at FF (both modes) from `adc3_data[9]` into
  u_part3, whose registers are clocked 21 ps after the other partitions' at FF.
- The rerouting post-route ECO (`make eco-tile`) gets past the router's
  DRT-1231 stop now, but did not converge in reasonable time on a copy of run
  tile-2; it is not part of `make signoff`.

## Targets and results

The targets are the specification's (`signoff/*.limits.toml` and the plan).
The table gives the measured figure and the run it comes from. Figures that
rest on the SRAMs' typical-only views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV | 909 ps | partition +6.9 ps setup, +2.2 ps hold (FF); tile +97.7 ps setup, +2.0 ps hold; flat +78.4 ps setup, +13.0 ps hold at SS, -0.2 ps hold at FF | part-8, tile-4, flat-3 |
| Fabric clock | 2.0 ns | met; the tile's worst setup slack over both clocks is +97.7 ps | tile-4 |
| Samples per cycle without stall | 16 | 16.00 | bench `workload` |
| Mutants caught (all / control) | 85% / 70% | partition 86.7% / 95.0%, tile passes | part-8, CI |
| Coverage of lines and branches | 90% | partition 99.3% / 97.3%, tile passes | part-8, CI |
| SLVT share of cells | at most 25% | 16.9% partition, 17.9% tile, routed | tile-4 |
| Partition utilization, routed | 54% | 53.3% | part-8 |
| Channels between partitions | at most 12 um | 10.08 um | tile-4 |
| Tile aspect | 1.4:1 | 1.3998:1 (389.664 x 278.37 um) | tile-4 |
| Keep-out 20 x 20 um, no cells or wires below M8 | none | none | tile-4 |
| Static IR drop per rail | 0.5% partition, 2.5% tile, 3% sum | 0.41%, 2.42%, 2.83% (VDD); 0.39%, 2.39%, 2.78% (VSS) | part-7, tile-4 |
| Corner turn, register to register | at most 5 cycles, equal on all 16 paths | 4 cycles on every path and bit | tile-4 |
| Flags to all four partitions | same cycle, at most 64 cycles | one load condition, 48 cycles | tile-4 |
| Partition budgets in flat timing | met | 64 of 64 met | flat-3 |
| Partition cells (planned 54,000) | at most 81,000 | 45,753 logic cells, 50,968 placed | part-8 |

## Using the repository

Tools needed on the machine: `signoff` (the project's sign-off command; only
its SIGNOFF PASS is sign-off), OpenROAD with OpenROAD-flow-scripts and its ASAP7
platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy and pytest.

The test command, which CI runs through `.ci/run`:

    make ci

Other targets: `make synth-part`, `make place-part`, `make route-part`,
`make abstract-part`, `make synth-tile`, `make place-tile`, `make route-tile`,
`make vt-swap-tile`, `make eco-tile`, `make flat-timing`, `make own-checks` and `make signoff`,
which builds both levels from the sources and runs the sign-off and every
own check.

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

The open work is listed under Status, and every miss stands in
`signoff/pending` with its figure. `make signoff` runs the threshold-swap
stage (`make vt-swap-tile`) after routing the tile; the rerouting ECO
(`make eco-tile`) is not part of it.
