=====================================================================
Configuration Handshake, Discard Check and ECO Scan: Runs part-15 On
=====================================================================

1 Faults
========

Three faults of the tile's top units and two of the late ECO's build were
found after release 1.0. All five are mended in the sources, and release 1.0
and its ECO build are laid out again from them (runs part-15 to flat-19).

**Configuration copy skipped at a boundary.** ``xcor_int_timing`` applied the
received copy only when it was 15 cycles old at the boundary, nine edges after
an integration's first word. A second copy that arrived in the last cycles
before the boundary restarted the age and overwrote the older, complete copy,
so no copy was applied: a ``THRESHOLD0`` written 1.25 us ahead was missing from
word 375, and after a core reset integration 0 ran with the reset values and
lasted two frames. The newest received copy is now taken into a second register
set at the edge of the first word and applied at the boundary (plan 8.3).

**CFG_PENDING cleared early.** The applied event crossed to ``hclk`` as a pulse
that did not name its copy, and a newer copy's acknowledge, on a shorter path,
could arrive first, so the event cleared ``CFG_PENDING`` for a copy that still
waited. The core now returns ``config_waiting`` as a level through a two-flop
synchronizer (plan 11).

**Discard check under hresetn.** The dump buffer asserted that no discard was
pending when a header cleared the count. ``hresetn`` falling 2.2 to 2.3 ns
before an integration's end abandons the accepted image before the clear, so
the assertion stopped the simulation on a legal input although the count came
out right. The check now allows exactly the abandons since that image was
accepted.

**ECO registers off the scan chains.** The ECO gave the eight flag-window
registers spare ``SDFH`` flops whose ``SE`` and ``SI`` stayed on the spares' tie
net, so the ECO build was not full scan. ``eco_part.tcl`` now puts each new
register ahead of the nearest chained flop, on its scan enable.

**Own checks not run on the ECO build.** ``make signoff`` ran only flat timing,
the IR sum and the bank-pad check there. ``eco-own-checks`` now runs every own
check on the ECO build.

2 Tests
=======

The bench run ``boundary_races`` (and ``eco_boundary_races``) fails on the
previous design on each of the three RTL faults, from the bench's logs::

    BENCH FAIL op 58 read 1bb8: expected 2d1c0f12 (mask ffffffff), seen 2a1a0e10
    op 187: no image ready by clk edge 25353
    op 125: 0004 reads 00000600, expected 00000004 under mask 00000004 until clk edge 15404
    %Error: xcor_dump_buffer.sv:250: Assertion failed in xcor_tile_tb.dut.u_dump_buffer

The first three lines come from copies of the run that continue past a
mismatch, or hold one scenario alone, made for this purpose and not kept. On the
mended RTL every run of the release, ECO and 1.2 GHz benches passes.
``make reset-sweep`` failed at 1 of 1,490 reset positions on the previous design
(``hresetn`` 0.101 ns before an edge near the integration end, the dump buffer
assertion) and passes at all 1,490 on the mended RTL.

The floorplan check on the ECO partition as the previous ``eco_part.tcl`` leaves
it, written at its placement stop (a scratch wrapper of that script, not kept),
fails on the chain item::

    scan_chains     FAIL  4 chains, 7503 flops of this level chained, 0 spare flops off chain, 0 synchronizer first stages
                          8 scan flops on no chain, for example u_commit/flagged_last\[3\]$_SDFFE_PN0P_

On run eco-10's database it passes with 7,511 flops on four chains, the eight
new registers on chain 2 (1,884 flops).

3 Runs
======

The runs were made stage by stage in this machine's build folders with
signoff 1.6d: the partition and the ECO partition from the sources of commit
``2e4879e`` (the bench's later changes touch no layout input), the tile from
those of commit ``e7d3c51``, whose only layout changes after ``2e4879e``
are the tile's post-route repair (sections 4 and 5). Two own-check scripts
changed after it (section 6).
The partition's build (``make part-built``) took 1 h 49 min beside other
work; the tile's detailed route took 1 h 39 min at eight threads beside the
ECO's route and both partition sign-off runs.

==========  ==================================================  ============
Run         Result                                              Record
==========  ==================================================  ============
part-15     ``xcor_part``: SIGNOFF PASS, 29 checks; setup       row equal to
            +44.6 ps (SS), hold +7.2 ps (FF), utilization       part-14's
            53.25%, IR 0.41%, mutants 86.7% / 95.0%
eco-10      ``xcor_part_eco`` on part-15: SIGNOFF PASS, 29      rewritten
            checks; setup +44.1 ps, hold +7.5 ps, 73 cells
            added, 8 removed (spare flops renamed), none moved
            or resized, 383 nets routed again, shift-mode hold
            met on the eight new scan paths
tile-13     ``xcor_tile`` with the mended top units against     rewritten,
            part-15's views, post-route hold repaired by        then by
            threshold swaps (section 4): 29 checks pass, DRC    tile-14
            not judged (stopped with the run); setup +51.7 ps
            (SS), hold +2.1 ps (FF), IR 2.40%
flat-18     flat timing across tile-13 and part-15: FAIL in     --
            all four sessions, hold -0.3 ps (SS) and -2.0 ps
            (FF) from ``ct_out`` into corner-turn station 1
            (section 5); setup +42.3 ps (SS)
tile-14     tile-13's routed database with two leaf clock       rewritten
            buffers to SLVT and the same three hold swaps:
            29 checks pass; DRC, in a run of its own, only
            the 1,924 M4.W.3 markers of the ``tool:`` row
            (SIGNOFF OPEN); setup +41.0 ps (SS), hold +2.0 ps
            (FF), IR 2.40%, clock skew 68.4 ps, power
            231.1 mW, mutants 96.7% / 100%
flat-19     flat timing across tile-14 and part-15: PASS in     --
            all four sessions; setup +37.2 ps (SS), hold
            +1.0 ps (SS) and +1.8 ps (FF), 64 of 64 port
            budgets, 36 of 36 hold budgets
eco-11      ``make eco-tile`` on tile-14 with eco-10 inside:    rewritten
            30 checks pass, ``[frozen]`` included; DRC
            only the 1,924 M4.W.3 markers (SIGNOFF OPEN);
            setup +39.6 ps (SS), hold +2.0 ps (FF)
flat-20     flat timing across tile-14 and eco-10: PASS in      --
            all four sessions; setup +35.8 ps (SS), hold
            +1.1 ps (SS) and +1.9 ps (FF), 64 of 64 port
            budgets, 36 of 36 hold budgets
==========  ==================================================  ============

The partition's RTL and flow inputs are those of release 1.0, and part-15's
figures equal part-14's to the last digit that ``runs/signoff.csv`` keeps.
eco-10 differs from eco-8 by the scan joins: the eight new registers and the
isolation buffers that the ECO's drive step put on the new scan nets. The
tile's worst setup path at SS is now ``u_part3/dump_valid`` into
``u_int_timing/dump_req[3]`` through the mended unit's logic (+51.7 ps in
tile-13, where tile-12 read +99.6 ps on another path), and +41.0 ps in
tile-14, whose leaf clock buffer of that register went to SLVT (section 5).

4 Post-route Hold Repair of tile-13
===================================

The tile's routed database read hold at -4.0 ps at FF into
``u_dump_ram1/u_regfile/wdata_in[33]`` against the repair's 2 ps margin. The
repair put two hold buffers in, legalized them and took the wires off five
nets. Its detailed route went over the whole tile, met DRT-1231 on
``u_sk_decision/g_subband[3].g_input[0].word[38]`` D and routed that pin's net
again. Its second attempt read 448 violations after the first pass (17
minutes at ten threads), then 429, 429 and 208, and 199 from the fifth pass to
the last (iteration 64)::

    [INFO DRT-0199]   Number of violations = 199.
    Viol/Layer          M1     M2     M3
    Metal Spacing       43    155      0
    Short                0      0      1

Every marker lies between a clock net that carries the tree's non-default
rule (the roots ``clknet_0_*`` and the gated clocks of the SK unit, the AHB
slave and the integration timing) and a VDD or VSS rail, and from the sixth
pass on each pass took under a second, so the router no longer worked on
them. The flow's own
detailed route of the same database had ended at 0. The database was not
used; the cause in the router is not known.

The three endpoints short of the margin each have cells on the path whose
slower threshold flavour shares footprint and pins. ``flow/scripts/repair.tcl``
now (``REPAIR_HOLD_SWAP``, set for the tile) first swaps the cells of each
path short of the margin to slower flavours, from the endpoint back to the
launching flop, keeping the worst setup slack and every input pin of the
swapped cell where it was or above the margin, and writes the database with
no router run when the swaps suffice. On tile-13 three swaps did::

    repair: place2558 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, worst hold 0.4 ps
    repair: u_dump_buffer/write_data[33]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, worst hold 0.4 ps
    repair: u_int_timing/place3287 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, worst hold 2.1 ps

Sign-off of that database (tile-13) then passed every check it ran, with hold
+2.1 ps at FF and setup +51.7 ps at SS. The partition's repair is unchanged:
the variable is the tile's.

5 Flat Hold Across the Corner Turn
==================================

Flat timing across tile-13 and part-15 (run flat-18) failed hold in all four
sessions on two paths from a partition's ``ct_out`` into corner-turn station 1::

    FAIL  flat_timing func/SS: hold, partition_to_top/hold
    partition_to_top/hold  FAIL  slack -0.3 ps from u_part3/u_pfb/subbands[21]$_DFF_P_/QN to u_corner_turn/station1_p3_s2[5]$_DFF_P_/D
    FAIL  flat_timing func/FF: hold, partition_to_top/hold
    hold                   FAIL  WNS -2.0 ps, TNS -3.3 ps at u_corner_turn/station1_p1_s3[6]$_DFF_P_/D

The tile's own timing against the partition views read these endpoints at
+13.8 and +9.2 ps (FF). The difference is in the view's earliest arc from
``clk`` to ``ct_out``: 205.2 ps at FF for ``u_part1/ct_out[30]`` against
189.6 ps from ``u_part1/clk`` to the pin in flat timing, and 342.0 against
325.2 ps at SS for ``u_part3/ct_out[21]``. Release 1.0's tile (flat-16, +7.1 ps)
had the margin to absorb it; tile-13's tree, built again around the mended
top units, does not.

Neither register has a tile cell on the path that can be slowed
(``station1_p1_s3[6]`` is wired straight to the partition's output buffer,
``station1_p3_s2[5]`` has one RVT hold buffer), and a new buffer would bring
back the whole-tile route of section 4. The repair now takes
``REPAIR_CLOCK_EARLIER``: the tile's configuration names the leaf clock
buffers of the two registers, ``clkbuf_leaf_16_clk_regs`` (31 sinks) and
``clkbuf_leaf_9_clk_regs`` (35 sinks), which take the SLVT flavour of the same
cell before the hold repair, each kept only while the worst setup slack stays
met and no endpoint falls below the hold margin that was above it::

    repair: clock buffer clkbuf_leaf_16_clk_regs BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL, worst setup 51.7 -> 51.7 ps, worst hold -4.0 -> -4.1 ps
    repair: clock buffer clkbuf_leaf_9_clk_regs BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL, worst setup 51.7 -> 41.0 ps, worst hold -4.1 -> -4.1 ps

The same three data-path swaps then brought the worst hold to +2.0 ps, again
with no router run. That database is run tile-14. The view's optimism on
partition outputs is not mended at its source: the tile's flow still reads
the views as written, and any later tile build needs flat timing to find such
paths.

6 Own Checks
============

Every own check ran on both builds (``make own-checks`` on release 1.0's
folders, ``make eco-own-checks`` on the ECO build's), on the databases of
runs part-15, eco-10 and tile-14:

=================  ==============================================  ==============================================
Check              Release build (part-15, tile-14)                ECO build (eco-10, eco-11)
=================  ==============================================  ==============================================
floorplan, part    pass, 7,503 flops on 4 chains, utilization      pass, 7,511 flops on 4 chains, no flop off
                   53.2%                                           a chain
floorplan, tile    pass, 7 items, 17 chains                        pass, 7 items, 17 chains
corner turn        pass, 4 cycles on all 16 paths, flags 48        pass, the same
scan shift         pass, 4 partition and 17 tile chains            pass, 4 partition and 17 tile chains
four-state         pass, outputs known 8 cycles after reset        pass, the same
SLVT share         pass, 16.6% partition, 10.9% tile               pass, 16.6% partition, 10.9% tile
pin order          pass, 262 and 196 pins                          pass, both tables equal the release build's
bank pads          pass, 1,924 of 1,924 markers on bank pins       pass, 1,924 of 1,924 markers on bank pins
IR sum             pass, 2.81% VDD, 2.75% VSS                      pass, 2.81% VDD, 2.75% VSS
=================  ==============================================  ==============================================

Two of the checks could not run on these databases at first, and each failed
as a check that cannot run must:

- The scan-shift check stopped on ``no usable model for SDFHx1_ASAP7_75t_R
  (RVT flop, no delayed wrapper)``, since the tile's hold swap had made one
  flop RVT. ``scripts/cell_models.py`` now renames each RVT flop that the
  netlists use in a copy of its kit model and wraps it with the same 20 ps
  clock-to-output delay as every other flop; any other cell without a model
  still stops the check.
- On the ECO build the pin-order check stopped on a missing
  ``build/eco/xcor_part/results/asap7/xcor_part/base/3_place.odb``: the ECO
  build holds routed databases only. ``make eco-own-checks`` now reads the
  pins from those (``OWN_PIN_STAGE=6_final``).

7 Not Run
=========

One ``make signoff`` from a clean clone at the repaired sources, which would
build and judge everything above in one run (about six hours), has not been
made. ``make handoff`` stops on the 1.2 GHz grade's missing build folders;
its release and ECO steps (``make handoff-released``, ``make handoff-eco``,
``make handoff-compare``) ran on these builds and pass. The 1.2 GHz grade's layout has not been
made again with the mended top units.

CI (``.ci/run`` from a clean clone with an empty ``HOME``) passed on the sources
of commit ``50bbf6f`` beside the tile's route, in about 38 minutes. Its mutant
draws leave the release tile's survivor 3 alone and the grade's tile survivors
3, 7, 14 and 32, as the plan lists them; the take mutant that the grade's draw
had left alive before the stricter check of ``boundary_races`` is caught.
