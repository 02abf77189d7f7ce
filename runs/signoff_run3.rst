=============================================================
Third Closure Round: Runs tile-10, flat-12, eco-5 and flat-13
=============================================================

1 Runs
======

The partition is run part-12 and its late ECO run eco-4 (record
``signoff_run2.rst``); neither was built again. The tile's fixes of this round
touch only the tile's flow and the partition's hold-slack file:

- Run tile-10: ``make route-tile``, ``make vt-swap-tile`` and
  ``make repair-tile`` from an empty tile build folder against run part-12's
  views, at commit ``fb5f853``, 00:02 to 02:31 (detailed route 100 minutes,
  00:28 to 02:08, 0 violations, 16.0 GB). The threshold swap and the post-route repair found
  nothing to change (no pin over its slew limit; worst hold 7.4 ps in the
  flow's timing against the 2 ps margin).
- Run tile-10's sign-off: ``signoff run signoff/xcor_tile.toml -j 14
  --record``, from 02:31, with the own checks and flat timing beside it.
- Run flat-12: ``make flat-timing`` across run tile-10 and run part-12 with
  both levels' sign-off parasitics (1,001 s for four sessions).
- Run eco-5: ``make eco-tile`` on run tile-10 with run eco-4's partition
  (37 s), then its sign-off and run flat-13 across it (section 6).

2 The Tile's Hold from dump_strobe (Class 4 of the Closure Issue)
=================================================================

Run tile-9's sign-off read -7.76 ps at FF from the port ``dump_strobe`` into
u_int_timing/strobe_q, where the flow's post-route repair had read +4.4 ps on
the same database and changed nothing. The port delays count from the
register that ``at_mean_arrival`` takes as reference, the one nearest the
mean clock arrival, and it chooses as the constraints are read. Read on run
tile-9's routed database in the flow's own session (scratch scripts, the
flow's extraction)::

    constraints read before the parasitics (the flow's order until this round)
      reference early arrival at FF 260.0 ps   hold into strobe_q  +4.1 ps
    constraints read after the parasitics, slow and fast corners together
      reference u_sk_decision g_subband[1] word[22], early 246.4 ps   -9.28 ps
    sign-off (FF alone, its own extraction)
      reference u_sk_decision g_subband[3] word[3], early 247.9 ps    -7.76 ps

So the cause was the order: the flow's scripts sourced the constraints before
they read the parasitics, and ranked the registers by arrivals without wires.
With the order right, the two-corner choice still need not be sign-off's at
each corner: the registers within 1 ps of the mean at FF have early arrivals
from 246.7 to 248.9 ps, and at SS they reach 3.6 ps earlier than the flow's
register. The fix (commit ``fb5f853``):

- ``repair.tcl``, ``vt_swap.tcl``, ``hold_slack.tcl``, ``unit_paths.tcl``,
  ``report.tcl`` and the tree hook read the parasitics before the constraints.
- A flow-only allowance in the tile's constraints
  (``flow/scripts/port_reference.tcl``): the earliest early and latest late
  arrival, over the loaded corners, of the registers within 1 ps of each
  corner's mean, less the flow's register's, added to the ports' least and
  largest delays. On run tile-10's routed database it was -2.7 ps (early) and
  +2.7 ps (late) on clk, -1.0 and +1.2 ps on hclk.
- Read in order, the partition's own hold slack at each input (run part-12's
  database) is 5.3 ps smaller than its abstract first wrote, at every input;
  the file was written again, and run tile-10's hold repair asked for that.

Run tile-10's sign-off reads hold +7.4 ps at FF; the flow's post-route repair
had read 7.4 ps as well.

3 Far Partition Inputs (the Port Budgets of Run flat-11)
========================================================

Run flat-11 found u_part3's ``cfg_threshold`` (366.3 ps inside) and
``sk_flag_valid`` (380.7 ps) over their 364 ps budget, both reached over about
195 um of wire with slow edges at the pin. The tile's placement hook now gives
every partition input whose driver lies more than 50 um from its pin a
``BUFx4_ASAP7_75t_R`` of its own beside the pin, as ``ctl_frame_start`` had
(148 pins on run tile-10's global placement; 137 on run tile-9's). In run
flat-12 the two budgets read 239.6 ps (``cfg_threshold[5]``) and 233.3 ps; the
largest inside share of any budget is 294.5 ps (u_part2 ``scan_out``).

4 Run tile-10: Sign-off
=======================

``signoff run signoff/xcor_tile.toml -j 14 --record``, 02:31 to 03:20
(2,986 s), with the own checks and flat timing beside it::

    SIGNOFF FAIL xcor_tile (not signed off): 28 passed; failed: slack; open: drc
        setup +65.7 ps (SS), hold +7.4 ps (FF), +20.0 ps (SS); IR 2.40% (16.8 mV)
        power 231.1 mW; utilization 65.9%; router violations 0; clock skew 70 ps;
        clock slew 37.0 ps
        fail pending/hold/*: nothing fails under the pending row xcor_tile:slack:hold/*: remove the row
        open rule/M4.W.3: 1924 markers (tool: row)
        mutants 96.7%, lines 99.59%, branches 98.32%

Nothing failed but the pending row for run tile-9's hold miss, which this run
found to be met and which sign-off therefore flags. The row is removed, and
section 4.1 judges the same database under the new pending list, first the
slack check alone and then the whole run. Setup is
29.4 ps smaller than run tile-9's +95.1 ps: the worst setup path is now
``dump_strobe`` into u_int_timing/strobe_q itself, through the HB4xp67 that
the tree step's hold repair put on it (137.5 ps at SS), which mends its hold.

The own checks on run tile-10 and run part-12 (``make own-checks``, each
target run by hand): floorplan of both levels, corner turn, scan shift, four-
state propagation, SLVT share, pin order and bank pads all PASS; the bank-pad
check places all 1,924 M4.W.3 markers on a bank's M4 supply pin inside a
partition. The IR sum (``make ir-sum``): 0.412% + 2.397% = 2.810% on VDD and
0.390% + 2.363% = 2.753% on VSS, against 3%.

4.1 Slack Alone, Pending List Updated
-------------------------------------

``signoff run signoff/xcor_tile.toml -j 6 --only slack`` on run tile-10's
database, with the commit's pending list (its own output folder, 381 s)::

    PASS  slack        42 of 42 items passed
    figures: period_ns=0.909 setup_slack_ns=0.065665 hold_slack_ns=0.007388
    SIGNOFF PARTIAL xcor_tile (not signed off): 1 passed; not run: the other 32 checks

A second whole run under this pending list (``signoff run
signoff/xcor_tile.toml -j 14 --record``, 04:13 to 05:15, 3,655 s, with CI and
the ECO tile's frozen-only run beside it)::

    SIGNOFF OPEN xcor_tile (not signed off): 29 passed; open: drc
        setup +65.7 ps (SS), hold +7.4 ps (FF); the same figures as the first run

So run tile-10 passes every check but DRC M4.W.3, the ``tool:`` row.

5 Run flat-12
=============

``make flat-timing`` across run tile-10 and run part-12, with both levels'
sign-off parasitics::

    func/SS   PASS 109 items: setup +41.1 ps (u_part3 lag array), hold +7.5 ps
              64 of 64 port budgets, worst inside share 294.5 of 364 ps (u_part2 scan_out)
              top_to_partition setup +119.1 ps, partition_to_top +99.8 ps, adc_to_partition +88.8 ps
    func/FF   PASS 45 items: hold +6.9 ps (u_part1 sk_sum into u_sk_decision)
              top_to_partition hold +40.2 ps, partition_to_top +6.9 ps, adc_to_partition +10.8 ps
    shift/SS  PASS 109 items
    shift/FF  PASS 45 items
    hold budgets: 32 of 32 met at FF and SS in both modes

6 Run eco-5 and Run flat-13: the ECO Build
==========================================

``make eco-tile`` on run tile-10 with run eco-4's partition (37 s): the
tile's database, DEF, netlists and parasitics are copied and only the GDS is
streamed again. Its sign-off (``signoff run signoff/xcor_tile_eco.toml -j 14
--record``, 03:21 to 04:13, 2,750 s, with flat timing, the hand-off and a
slack-only tile run beside it)::

    SIGNOFF FAIL xcor_tile_eco (not signed off): 29 passed; failed: frozen; open: drc
        error frozen/run: frozen.start is the final layout itself
        setup +65.7 ps (SS), hold +7.4 ps (FF); IR 2.40%; power 231.1 mW
        open rule/M4.W.3: 1924 markers (tool: row for xcor_tile_eco, new in this round)
        mutants 86.7%, lines 99.60%, branches 98.32%

Every check passes but two. DRC M4.W.3 is the partition grid's pads over the
banks, the same 1,924 markers as the released tile; the ECO partition keeps
that grid. The ``[frozen]`` check stops: its start, the released tile's
database, is byte for byte the ECO tile's database, since the ECO changes
nothing of the tile, and the command refuses to compare a layout with
itself. That is a ``tool:`` row now (``xcor_tile_eco:frozen:run``), and
``make check-eco-tile-kept`` stands in: it compares the ECO tile's netlists,
databases, DEF, constraints and parasitics with the released tile's byte for
byte (7 files, PASS). It was seen to fail on a copy with one line of the
netlist changed and the constraints removed::

    6_final.v  fail  differs from the released tile's
    6_final.sdc  fail  missing
    FAIL  eco_tile_kept

Under the new pending list, ``signoff run signoff/xcor_tile_eco.toml --only
frozen`` reads ``OPEN frozen`` with the row (SIGNOFF PARTIAL); a whole ECO
tile run under it has not been made, and it would read SIGNOFF OPEN with the
two ``tool:`` rows. The IR sum across the ECO build is 0.412% + 2.398% =
2.810% (VDD) and 2.753% (VSS); ``make own-bank-pads`` on the ECO tile puts all
1,924 markers on a bank's M4 supply pin.

Run flat-13, ``make flat-timing`` across the tile and run eco-4's partition
with the ECO sign-off runs' parasitics (1,068 s)::

    func/SS   PASS 109 items: setup +40.6 ps, hold +7.7 ps; 64 of 64 port budgets,
              worst inside share 294.1 of 364 ps (u_part2 scan_out)
    func/FF   PASS 45 items: hold +7.2 ps
    shift/SS  PASS 109 items
    shift/FF  PASS 45 items
    hold budgets: 32 of 32 met at FF and SS in both modes

7 Hand-off
==========

``make handoff`` on runs part-12 and tile-10 (released) and runs eco-4 and
eco-5 (ECO), 455 s: 25 files on each side, and the compare of the two
builds::

    PASS  pin_order xcor_part xcor_tile: 2 items      (each side)
    PASS  handoff_compare xcor_part: 4 items
    PASS  handoff_compare xcor_tile: 5 items          core pins: 246 pins, same name, edge, position and layer

The tile's view sessions (``flow/scripts/views.tcl``) now read the parasitics
before the constraints and leave out every flow-only setting, so that the
tile's Liberty views are timed under the constraints as sign-off reads them.
The ECO side's tile parasitics were copied from run eco-5's sign-off while its
later checks were still running; its extraction had finished.
