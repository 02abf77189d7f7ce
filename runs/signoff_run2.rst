=====================================================
Second Closure Round: Runs part-12, tile-9 and eco-4
=====================================================

1 Runs
======

A new machine with an empty build folder. The stages of ``make signoff`` were
started by hand, one line at a time, so that the tile's fixes could go in while
the partition was built:

- Run part-12: ``make part-built`` at commit ``a77b612`` (the partition's files
  are the same up to the commit of this record), 17:33 to 19:49, detailed
  route 46 minutes (this machine routes about half as fast as the last one).
  Post-route repair: worst hold 7.8 ps against the 8 ps margin, one cell, 3 nets
  routed again, as in run part-11. Sign-off
  (``signoff run signoff/xcor_part.toml -j 6 --record``, 1,298 s):
  ``SIGNOFF PASS xcor_part``, setup +44.6 ps at SS, hold +4.3 ps at FF, the same
  figures as run part-11: the partition repeats exactly.
- Run eco-4: ``make eco-part`` on run part-12's database, 19:53 to 20:43 (50
  minutes, one router attempt, no DRT-1231).
- Run tile-9: ``make route-tile``, ``make vt-swap-tile`` and
  ``make repair-tile`` against run part-12's views, started at 19:50 at commit
  ``75c1916``. The flow's stages from the clock tree on were read at commit
  ``2ed61f1`` (ORFS reads the configuration again at each stage), see section 3.

2 The Partition's Hold Slack Inside (Class 1 of the Closure Issue)
==================================================================

Run flat-9 found three partition inputs launched earlier than their hold
budget, though the tile met every partition view. The cause is in the views: a
timing view carries the partition's true hold requirement at each input, and
the partition has hold slack inside. Timed with its budgets as least input
delays, run part-12's database reads at FF (``flow/scripts/hold_slack.tcl``,
the flow's extraction)::

    ct_in             33.2 to 38.6 ps
    scan_in           30.3 to 41.5 ps
    sk_flag           38.2 to 39.6 ps
    cfg_threshold     51.3 to 58.8 ps
    ctl_dump          42.7 ps     ctl_frame_start  58.7 ps
    sk_flag_valid     66.3 ps     dump_req         63.7 ps
    rst_n             67.9 ps

So the tile can deliver an input up to that much earlier than the budget and
still meet the view. The first fix tried, 10 ps more hold uncertainty at the
partitions' clock pins (commit ``75c1916``), cannot reach inputs with 30 ps or
more of slack inside; it was replaced before the tile's clock tree by a
per-pin requirement (commit ``2ed61f1``): ``make abstract-part`` writes the
slack of each input, and the tile's flow-only constraints put a
``set_min_delay`` of that value on each partition pin. In a two-flop trial in
OpenSTA, ``set_min_delay 20`` on a register's data pin raised the hold
requirement from 45.9 to 65.9 ps: the value adds to the check's own
requirement (clock latency, uncertainty and hold time stay in). The tile's hold
repair then works to the budget. Sign-off and flat timing read neither setting.

3 The Tile's Scan-Enable Slew (Run tile-8) and the Flow Settings of Run tile-9
==============================================================================

Run tile-8's 33 scan-enable pins over the slew limit sat on one net of about
110 pins from a placement buffer; the estimates had passed it at the 30% slew
margin, and a BUFx24 in its place still read 0.99 of the limit after routing,
so the wire dominated. The tile's flow now sets a maximum fanout of 32
(``FLOW_MAX_FANOUT``, flow-only). On run tile-9's global-route database one
signal net has more than 33 pins (34, a BUFx5), against the 110-pin net
before.

Run tile-9 started at commit ``75c1916``. Synthesis copied that commit's
constraints, which still had the 10 ps pin uncertainty at the partitions'
clock pins, and the flow writes its constraints forward from stage to stage,
so that uncertainty stayed in the clock tree's and global route's timing. The
per-pin minimum delays came in at the clock tree (its hook reads the
constraints file again, at commit ``2ed61f1``). Run tile-9's pre-route hold
repair therefore asked 10 ps more at the partition pins than the committed
flow does; the post-route repair reads only the committed constraints. A
``make signoff`` at the commit of this record would not carry the extra 10 ps.

4 The Tile's Clock Slew Pin (Run tile-8)
========================================

Run tile-8's one clock pin over the limit (u_corner_turn/station3_p0_s0[6] at
300.7 ps against 60 ps, judged at TT) was not read on that database, which was
lost with the machine. On run tile-9's clock-tree database every register and
macro clock pin is at most 43.3 ps at SS on placement estimates, so the miss
came after the tree. The tree hook now groups a leaf's far registers before it
gives each group a buffer (commit ``0ebdc9f``), in case far registers on two
sides of a leaf were put on one buffer between them; run tile-9 moved one
register so. Whether that was the cause is judged by run tile-9's sign-off.

5 Run eco-4, the Late ECO on Run part-12
========================================

``make eco-part`` on run part-12's signed-off database (the database that run
part-11 signed off, rebuilt the same)::

    eco: 8 new registers, 12 changed in all
    eco: 66 cone gates (INVx1 25, BUFx2 14, OA211x2 12, NAND2x1 8, AND4x1 4, ...), 18 cone inputs
    eco: 18 spares used: 4 INVx2, 6 NAND2x1, 8 SDFHx1
    eco: 65 new cells
    eco: 281 nets pass over the new cells and spares and are routed again
    eco: 379 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    worst slack max 44.0
    worst slack min 9.6

Its sign-off (``signoff run signoff/xcor_part_eco.toml -j 6 --record``, beside
run tile-9's detailed route)::

    SIGNOFF PASS xcor_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
        setup +44.0 ps (SS), hold +4.7 ps (FF), +25.5 ps (SS); utilization 53.3%
        IR 0.41% (VDD), 0.39% (VSS); clock skew 38 ps; DRC 0; router violations 0
        frozen: pins, pin order, outline and placement 0 changes
        cells added 73, removed 8 (the eight spare flops that take the new
        registers' names), resized 0, moved 0; nets rerouted 371
        bench 13 of 13, lines 99.4%, branches 97.3%, mutants 86.7% (control 95.0%)

Run eco-2's four slew pins on the spare flops' nets are gone: the script now
buffers patch nets from 60% of their limit, and takes spare gates of any drive
or threshold within 20 um of their loads.

6 Run tile-9: Sign-off
======================

Run tile-9's detailed route took 73 minutes (20:16 to 21:29) and ended with 0
violations. The flow's final report read two drivers over the slew limit,
both BUFs at the start of wires of about 195 um from u_int_timing to u_part3's
``cfg_threshold`` pins (place2440, 368.2 ps, and place2430, 328.3 ps). The
threshold swap (``make vt-swap-tile``) took them to BUFx2 and BUFx3 in SLVT
(313.9 and 221.4 ps), and the post-route repair found nothing to change (worst
hold 4.4 ps against its 2 ps margin). Both ran on a copy of the build, which
then took the build's place.

A first sign-off run of the routed database before the swap was killed by the
out-of-memory killer, with the ECO tile's sign-off (section 7), flat timing
and the swap running beside it. The sign-off that stands
(``signoff run signoff/xcor_tile.toml -j 14 --record``, 22:10 to 22:56, alone
but for flat timing)::

    SIGNOFF FAIL xcor_tile (not signed off): 26 passed; failed: slack, clocks, electrical; open: drc
        setup +95.1 ps (SS), hold -7.76 ps (FF), +19.1 ps (SS); IR 2.40% (16.8 mV)
        power 231.2 mW; utilization 65.9%; router violations 0; clock skew 77 ps
        fail pending/slew/* (electrical and clocks): nothing fails under the pending rows
        fail hold/func/FF and hold/shift/FF: -0.00776 ns, dump_strobe to u_int_timing/strobe_q
        open rule/M4.W.3: 1924 markers (tool: row, tried again in this run)
        mutants 96.7%, lines 99.59%, branches 98.32%

- Slew: the 33 scan-enable pins of run tile-8 and every other pin pass at all
  corners; the electrical row is removed.
- Clock slew: every clock pin passes (at most 35.4 ps); the clock row is
  removed. Run tile-8's database is lost, so its one pin's cause was not read;
  run tile-9 grouped one far register and its pin passes.
- Hold: one endpoint, from the port ``dump_strobe`` to u_int_timing/strobe_q,
  misses by 7.76 ps at FF. The flow read +4.4 ps on the same database. The
  constraints count port delays from the register whose clock arrival is
  nearest the mean over every corner loaded (the sign-off command's
  ``at_mean_arrival``, read in its SDC helper). Sign-off times one corner a
  session and at FF takes u_sk_decision g_subband[3] word[3], clocked 247.9 ps
  after the edge; the flow loads SS and FF together and its constraints
  written at the clock tree name g_subband[1] word[1]. The reference the
  post-route repair took was not read. The fix is for the flow's hold repair
  to read the constraints one corner at a time; not done.
- DRC M4.W.3: 1,924 markers, as before; the ``tool:`` row stands and
  ``make own-bank-pads`` stands in (not run in this round).

7 The ECO Tile
==============

``make eco-tile`` failed at its GDS stream: the stream's log folder did not
exist in the new build folder, and the stream's ``tee`` into it failed. The
target now makes the log and report folders (commit of this record), and ran
clean. The ECO tile's sign-off of this round ran beside the tile's first
sign-off, at -j 8, on the failed stream's output; memory ran out, a watchdog
of this round killed ECO processes, and the run's verdict (SIGNOFF FAIL:
frozen, drc, lvs, slack, electrical) judges neither the ECO nor the tile. It
was not run again in this session.

8 Flat Timing, Runs flat-10 and flat-11
=======================================

``make flat-timing`` with both levels' sign-off parasitics; run flat-10 across
tile-9 before the threshold swap, run flat-11 after it, each with run
part-12::

    func/SS   setup +42.3 ps; hold +14.6 ps
              budget/u_part3/cfg_threshold FAIL inside 366.3 of 364 ps at cfg_threshold[13] (flat-10: 370.6 at [5])
              budget/u_part3/sk_flag_valid FAIL inside 380.7 of 364 ps, slack 155.6 ps on the whole path
    func/FF   hold FAIL -8.2 ps at u_int_timing/strobe_q (the tile's own miss, section 6)
    shift/SS  PASS
    shift/FF  hold FAIL -8.2 ps at u_int_timing/strobe_q
    hold budgets: 32 of 32 met at FF and SS in both modes (flat-9: 29 of 32);
              the tightest ct_in is 38.0 ps (u_part1) and scan_in 34.1 ps against 15

The per-pin hold requirement closes the hold budgets. Two port budgets of
u_part3 are over: both pins are reached from u_int_timing by wires of about
195 um, and the inside share grows with the slow edge at the pin (the swap
of the ``cfg_threshold[5]`` driver took that pin from 370.6 to under the
budget; ``cfg_threshold[13]`` is now the worst). The tile gives
``ctl_frame_start`` a driver beside each partition's pin for the same reason;
the other long inputs need the same, which is not done.

9 Not Done
==========

- The tile's hold at ``dump_strobe`` (section 6) and the two port budgets of
  u_part3 (section 8).
- The ECO tile's sign-off and flat timing across the ECO partition.
- ``make signoff`` end to end at one commit: this round ran its stages by hand,
  and run tile-9's stages up to global placement read the constraints of
  commit ``75c1916`` (section 3).
- The own checks (``make own-checks``) and the IR sum were not run on these
  databases, but for the IR sum: 2.81% VDD and 2.75% VSS against 3%
  (``python3 scripts/ir_sum.py``, pass).
