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

The runs were made stage by stage in this machine's build folders, from the
sources of commit ``2e4879e`` for the layout (the bench's later changes touch
no layout input), with signoff 1.6d. The partition's build (``make part-built``)
took 1 h 49 min beside other work; the tile's detailed route took 1 h 39 min at
eight threads beside the ECO's route and both partition sign-off runs.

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
tile-13     ``xcor_tile`` with the mended top units against     --
            part-15's views: routed, flow report +51.7 ps
            setup (SS), post-route repair from -4.0 ps hold;
            its repair was still routing when the session's
            runs stopped, so it is not judged
==========  ==================================================  ============

The partition's RTL and flow inputs are those of release 1.0, and part-15's
figures equal part-14's to the last digit that ``runs/signoff.csv`` keeps.
eco-10 differs from eco-8 by the scan joins: the eight new registers and the
isolation buffers that the ECO's drive step put on the new scan nets.

4 Not Run
=========

The tile's sign-off with the mended top units, its DRC, the ECO build's tile
(``make eco-tile``) and its sign-off, flat timing across both builds, the IR
sums and every own check but the ECO partition's floorplan check are still to
run on these databases. Until they do, release 1.0's figures (record
``signoff_run5.rst``) are those of the previous sources, and the repaired tile
is not signed off at any level above the partition. The 1.2 GHz grade's layout
has not been rebuilt with the mended units either.

CI (``.ci/run`` from a clean clone with an empty ``HOME``) passed on the sources
of commit ``50bbf6f`` beside the tile's route, in about 38 minutes. Its mutant
draws leave the release tile's survivor 3 alone and the grade's tile survivors
3, 7, 14 and 32, as the plan lists them; the take mutant that the grade's draw
had left alive before the stricter check of ``boundary_races`` is caught.
