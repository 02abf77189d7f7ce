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

The routed tile (389.664 x 278.37 um, run tile-5), drawn from its GDS by
`flow/scripts/layout_png.py` with the top level's own wires only: M2 grey, M3
green, M4 orange, M6 red, M7 purple (the north-south M7 supply straps every
2.7 um dominate the picture). The four partitions stand along the south edge,
the band of top logic with the three dump SRAMs above them, and the keep-out
is the empty square at the north-east corner.

## Status

Not signed off. `xcor_part` passes `signoff` (SIGNOFF PASS, run part-8, which
meets the 54% utilization target at 53.3%). `xcor_tile` (run tile-5, clock tree
and routing against run part-8's routed views, placement against its
clock-tree views) reads `SIGNOFF FAIL xcor_tile (not signed off): 28 passed; failed: slack;
open: drc`: its one hold miss at FF was not yet on the pending list when the
run started, and now is. Clock slew and slew,
the two misses of run tile-4, now pass. What stays open is in
`signoff/pending` and below. The figures come from the runs named in
`runs/runs.rst`, made from an empty build folder at commit `4c55a89` (run
part-8, and run tile-5 with the rename of commit `b1c4a70`); the RTL is that
of the freeze.

RTL freeze: the RTL is frozen at commit `5ef3b54`. Later changes to the design
go through the ECO flow. The routed partition meets the 54% utilization
target at its 86.4 x 194.4 um outline (53.3%, run part-8), inside the tile's
389.664 x 278.37 um: these outlines are put forward to join the limits.

Closed: the specification and review table, the full-size RTL (`LAGS` = 16),
the bit-exact reference model, the self-checking bench (nine runs, every image
word matched the model, 16.00 samples per cycle), coverage and mutants at both
levels in CI, both levels routed to GDS, the partition's whole sign-off and
utilization, the tile's clock slew, slew and load, IR drop, setup, LVS and
every DRC rule that sign-off can judge, the IR sum (2.81%), and the project's own checks on the routed databases
(floorplan, corner turn, flags, scan shift through every chain, four-state,
SLVT, pin order, IR sum).

Open, each with its figure in `signoff/pending`:

- Tile hold at FF: -4.0 ps on one endpoint in both modes, write data bit 60
  into the register file of `u_dump_ram2`, whose clock arrives 86 ps after
  the launching register's; the flow's own timing had it met. `make eco-tile`
  (now part of `make signoff`) puts a delay cell in front of that pin; it was
  inserted on a copy of run tile-5, but its routing was stopped unfinished, so
  the fix is not yet judged.
- Tile DRC, M4.W.3 (`tool:`, tried again in run tile-5 with the same
  result): 1,924 markers, every one on a V4 pad over a bank supply pin inside
  u_part3. Sign-off draws the banks as their LEF pins in the partition's own
  run but not inside the partition's GDS at the tile, where each pad stands
  alone. `make own-bank-pads` (`scripts/bank_pad_markers.py`) stands in:
  1,924 of 1,924 markers lie on a bank supply pin (run tile-5).
- Flat timing (run flat-4, before the ECO): 10 of 64 partition port budgets
  broken, up to 407.4 ps against the 364 ps inside share, on partition inputs
  whose hold repair took the platform's delay cells (run flat-3, with plain
  hold buffers, met all 64); hold -4.0 ps at FF (the tile's miss above), -1.3
  ps at SS at `u_int_timing/strobe_q`, and -1.6 ps at FF from `scan_in[2]`
  into u_part0. The budgets need the partition's hold repair kept off its
  boundary inputs and a new partition run.
- The partition's margins are thin after the delay cells: setup +6.9 ps (an
  input with two delay cells) and hold +2.2 ps at FF (an ADC input), against
  +38.4 and +12.8 ps in run part-7.

## Targets and results

The targets are the specification's (`signoff/*.limits.toml` and the plan).
The table gives the measured figure and the run it comes from. Figures that
rest on the SRAMs' typical-only views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV | 909 ps | partition +6.9 ps setup, +2.2 ps hold (FF); tile +100.0 ps setup, +17.8 ps hold at SS, -4.0 ps hold at FF; flat +39.8 ps setup, -1.3 ps hold at SS, -4.0 ps hold at FF | part-8, tile-5, flat-4 |
| Fabric clock | 2.0 ns | met; the tile's worst setup slack over both clocks is +100.0 ps | tile-5 |
| Samples per cycle without stall | 16 | 16.00 | bench `workload` |
| Mutants caught (all / control) | 85% / 70% | partition 86.7% / 95.0%, tile passes | part-8, CI |
| Coverage of lines and branches | 90% | partition 99.3% / 97.3%, tile passes | part-8, CI |
| SLVT share of cells | at most 25% | 16.6% partition, 19.4% tile, routed | part-8, tile-5 |
| Partition utilization, routed | 54% | 53.3% | part-8 |
| Channels between partitions | at most 12 um | 10.08 um | tile-5 |
| Tile aspect | 1.4:1 | 1.3998:1 (389.664 x 278.37 um) | tile-5 |
| Keep-out 20 x 20 um, no cells or wires below M8 | none | none | tile-5 |
| Static IR drop per rail | 0.5% partition, 2.5% tile, 3% sum | 0.41%, 2.40%, 2.81% (VDD); 0.39%, 2.36%, 2.75% (VSS) | part-8, tile-5 |
| Corner turn, register to register | at most 5 cycles, equal on all 16 paths | 4 cycles on every path and bit | tile-5 |
| Flags to all four partitions | same cycle, at most 64 cycles | one load condition, 48 cycles | tile-5 |
| Partition budgets in flat timing | met | 54 of 64 met (10 partition inputs up to 407.4 ps against 364) | flat-4 |
| Cells, buffers and ties aside, against the requirements' estimate of 27,000 per partition and 12,000 top | at most 81,000 per partition, 36,000 top | 45,753 per partition, 1.7 times the estimate (50,968 placed), and 13,407 top, 1.1 times | part-8, tile-5 |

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
stage (`make vt-swap-tile`) and the listed-pin hold ECO (`make eco-tile`)
after routing the tile; the ECO's routing makes a full router pass over the
tile and has not yet finished in a judged run.
