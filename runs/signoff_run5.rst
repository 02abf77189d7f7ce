=================================================
Release 1.0 Run at Commit 8134e73 (make signoff)
=================================================

1 The Run
=========

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
``8134e73`` with an empty build folder and the shared folder beside it, on
2026-12-23, signoff 1.6d. Each step's start and end, from
``build/stamps/steps.txt``::

    12:41:37 part-built start        14:12:41 part-built end
    14:12:41 part-signoff start      14:38:15 part-signoff end
    14:12:41 tile-built start        16:04:53 tile-built end
    14:38:15 eco-built start         15:37:20 eco-built end
    15:37:20 eco-part-signoff start  16:07:40 eco-part-signoff end
    16:04:53 tile-signoff start      17:00:03 tile-signoff end
    17:21:46 tile-scripts end (flat timing and own checks)
    17:21:46 eco-tile-signoff start  18:07:31 eco-tile-signoff end
    18:25:49 eco-scripts end (ECO flat timing, IR sum, bank pads)

Wall time 20,652 s (5 h 44 min), under the six hours that the closure plan
allows. Peak memory used 38,908 MB of 48 GB (sampled once a minute). The ECO
tile's sign-off waits for the tile's sign-off and its own checks (the tile-
scripts step belongs to the tile's sign-off target), so the two tile-level
sign-off runs never overlap. The partition's build took 1 h 31 min (1 h 49 min
at ``73e3d09``). The figures that ``--record`` writes to ``runs/signoff.csv``
for part-14, eco-8 and tile-12 came out equal to those of part-13, eco-6 and
tile-11, the stages being pinned to their thread counts; the rows of
``xcor_tile_eco`` are new (the committed ones were run eco-5's).

2 Results
=========

========================  ===========================================  ==========
Run                       Result                                        Status
========================  ===========================================  ==========
part-14 (xcor_part)       SIGNOFF PASS: setup +44.6 ps (SS), hold       0
                          +7.2 ps (FF), util 53.25%, IR 0.41%,
                          mutants 86.7% / 95.0%, lines 99.35%,
                          branches 97.31%
eco-8 (xcor_part_eco)     SIGNOFF PASS: setup +44.1 ps, hold +7.6 ps,   0
                          73 cells added, 8 removed, 0 moved,
                          0 resized, 380 nets routed again
tile-12 (xcor_tile)       SIGNOFF OPEN, open: drc alone (the M4.W.3     0
                          ``tool:`` row, 1,924 markers): setup
                          +99.6 ps, hold +10.7 ps, util 65.9%,
                          IR 2.40%, skew 60.9 ps, mutants 96.7% /
                          100%
flat-16 (released)        PASS in func and shift at SS and FF: setup    0
                          +42.4 ps, hold +7.1 ps (partition to
                          top), 64 of 64 port budgets (largest
                          inside share 297.6 of 364 ps), 36 of 36
                          hold budgets
own checks (released)     all pass: floorplan of both levels, corner    0
                          turn (4 cycles), scan shift, four-state,
                          SLVT (16.6% and 19.0%), pin order, bank
                          pads (1,924 of 1,924), IR sum 2.810% VDD
                          and 2.753% VSS
eco-9 (xcor_tile_eco)     SIGNOFF OPEN, 30 passed, open: drc alone      0
                          (the same M4.W.3 ``tool:`` row, 1,924
                          markers); ``[frozen]`` 6 of 6 kept
                          (netlist, placement, clock tree, pins, pin
                          order, outline); setup +99.6 ps, hold
                          +10.7 ps, IR 2.40%
flat-17 (ECO build)       PASS in func and shift at SS and FF: setup    0
                          +41.9 ps, hold +7.8 ps (partition to
                          top), 64 of 64 port budgets (largest
                          inside share 297.4 of 364 ps), 36 of 36
                          hold budgets
own checks (ECO build)    IR sum 2.810% VDD and 2.753% VSS, bank pads   0
                          1,924 of 1,924 on a bank's M4 supply pin
========================  ===========================================  ==========

3 What the Run Decides
======================

Every step of the run ended with status 0 and every make target passed. The
run is release 1.0 at commit ``8134e73``. It does not sign the design off as
a whole: ``xcor_tile`` and ``xcor_tile_eco`` read SIGNOFF OPEN, with nothing
open but DRC rule M4.W.3 on the tile, which ``signoff/pending`` holds as
``tool:`` rows (1,924 markers on the partition grid's V4 pads over the banks'
M4 supply pins; ``make own-bank-pads`` puts every one of them on such a pin,
in both builds). This run is the third retry of that rule on signoff 1.6d and
gives the same count.

Against the closure plan's conditions: both partition runs are SIGNOFF PASS,
the tile is SIGNOFF OPEN with nothing open but a ``tool:`` row, flat timing
passes for both builds with all 64 partition budgets and all 36 hold budgets,
every own check passes, and the whole run took 5 h 44 min on this machine
with one detailed route of each level at a time. Against the late ECO's
release bar, the ECO build's partition signs off and its tile is OPEN on the
same ``tool:`` row.

Excerpts (``build/stamps/resources.txt`` and the last line of each sign-off
run)::

    wall_s 20652
    peak_used_mb 38908
    SIGNOFF PASS xcor_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS xcor_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN xcor_tile (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF OPEN xcor_tile_eco (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, record

4 Hand-off
==========

``make handoff`` on this run's build folder after the run (367 s) wrote 25
files for each of the released and ECO builds and passed its compare of their
outlines and pin orders::

    PASS  handoff_compare xcor_part: 4 items
    PASS  handoff_compare xcor_tile: 5 items

The layout picture ``runs/xcor_tile_routed.png`` is drawn from this run's tile
GDS (run tile-12) by ``flow/scripts/layout_png.py``.
