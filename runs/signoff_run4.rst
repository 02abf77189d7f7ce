============================================
Release Run at Commit 73e3d09 (make signoff)
============================================

1 The Run
=========

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
``73e3d09`` with an empty build folder and the shared folder beside it, on
2026-12-23. Each step's start and end, from ``build/stamps/steps.txt``::

    06:31:56 part-built start        08:20:58 part-built end
    08:20:58 part-signoff start      08:51:20 part-signoff end
    08:20:58 tile-built start        10:11:35 tile-built end
    08:51:20 eco-built start         09:47:07 eco-built end
    09:47:07 eco-part-signoff start  10:10:44 eco-part-signoff end
    10:11:35 tile-signoff start      11:01:01 tile-signoff end
    10:36:36 eco-tile-signoff start  10:52:32 eco-tile-signoff end (killed)
    11:19:58 tile-scripts end (flat timing and own checks)

Wall time 17,282 s (4 h 48 min). Peak memory used 47,556 MB of 48 GB: the
machine ran out. The partition's detailed route took 34 min on fourteen
threads (47 min on eight for part-12).

2 Results
=========

========================  ===========================================  ==========
Run                       Result                                        Status
========================  ===========================================  ==========
part-13 (xcor_part)       SIGNOFF PASS, 29 passed: setup +44.6 ps,      0
                          hold +7.2 ps, util 53.25%, IR 0.41%
eco-6 (xcor_part_eco)     SIGNOFF PASS, 29 passed: setup +44.1 ps,      0
                          hold +7.6 ps, 73 added, 8 removed, 0 moved,
                          0 resized, 380 nets routed again
tile-11 (xcor_tile)       SIGNOFF OPEN, 29 passed, open: drc (the       0
                          M4.W.3 ``tool:`` row, 1,924 markers):
                          setup +99.6 ps, hold +10.7 ps, util 65.9%,
                          IR 2.40%, skew 60.9 ps
flat-14 (released)        PASS in func and shift at SS and FF;          0
                          hold budgets all pass; worst flat hold
                          +7.1 ps (partition to top)
own checks (released)     all pass (floorplan both levels, corner       0
                          turn, scan shift, four-state, SLVT, pin
                          order, bank pads 1,924 of 1,924)
xcor_tile_eco             killed by the out-of-memory killer after      137
                          16 min (exit 137): no verdict
flat-15 (ECO build)       PASS in all four sessions, but read the ECO   0
                          tile's parasitics that the killed run had
                          extracted before it stopped
IR sum ECO, bank pads     fail: no report from the killed run           2
ECO
========================  ===========================================  ==========

3 Cause and Fix
===============

The tile's ECO sign-off was started 25 minutes after the tile's own, on
the reading that a tile sign-off holds about 20 GB only in its first twenty
minutes. In this run the tile's sign-off still held its proofs and
simulations at that time, and the two runs together reached 47.6 GB; the
kernel's out-of-memory killer stopped a 9.8 GB python process of the ECO run.
The fix (the commit after this record's run): the ECO tile's sign-off waits
for the tile's sign-off to end. That adds about 45 minutes to the critical
path, about 5 h 35 min in all by this run's step times; not yet measured.

So this run is not the release: the released build is signed off at both
levels (the tile OPEN on its ``tool:`` row alone) with flat timing and own
checks passing, and the ECO build's partition signs off, but the ECO tile has
no verdict from this run.
