=============
Table of Runs
=============

Every run that decided something is listed below with its record. Slack is at
the slow corner for setup and at the fast corner for hold unless the record says
otherwise. Area is standard cells plus macros, in um^2.

======= ======================  ===============  ======  ===  =======  ========  ======  ======
Run     Level                   Stage reached    WNS ps  TNS  Hold ps  Overflow  DRC     Area
======= ======================  ===============  ======  ===  =======  ========  ======  ======
r01     xcor_part 86.4 x 216    placement        +131.2  0    -10.5    --        --      8,390
r01     xcor_part 86.4 x 216    clock tree       +53.1   0    +9.8     --        --      8,928
r01     xcor_tile               placement        +213.5  0    -68.1    --        --      --
part-1  xcor_part 86.4 x 194.4  global route     +4.1    0    +19.4    0         --      9,130
part-3  xcor_part 86.4 x 194.4  detailed route   --      --   --       0         3,629   --
part-4  xcor_part 86.4 x 194.4  sign-off         +30.4   0    +12.5    0         3       9,153
part-7  xcor_part 86.4 x 194.4  sign-off (PASS)  +38.4   0    +12.8    0         0       9,079
tile-1  xcor_tile (trial)       sign-off, part   --      --   -34.4    0         0       --
tile-2  xcor_tile               sign-off (FAIL)  +152.4  0    -0.97    0         65,322  71,211
flat-2  both levels, flat       flat timing      +84.6   0    -0.7     --        --      --
tile-3  xcor_tile, new M5       detailed route   --      --   --       0         187     --
tile-4  xcor_tile, M7 straps    sign-off (OPEN)  +97.7   0    +2.0     0         1,924   71,163
flat-3  both levels, flat       flat timing      +78.4   0    -0.2     --        --      --
part-8  xcor_part, delay cells  sign-off (PASS)  +6.9    0    +2.2     0         0       8,809
tile-5  xcor_tile, part-8       sign-off (FAIL)  +100.0  0    -4.0     0         1,924   71,132
flat-4  both levels, flat       flat timing      +39.8   0    -4.0     --        --      --
flat-5  tile-5 and part-8       flat timing      +39.8   0    -4.0     --        --      --
part-9  xcor_part, budgets      sign-off (PASS)  +29.3   0    +3.0     0         0       8,803
tile-6  xcor_tile, part-9       sign-off (FAIL)  +27.8   0    -39.8    0         1,924   70,843
flat-6  both levels, flat       flat timing      -40.7   -41  -27.8    --        --      --
drc-1   xcor_tile (tile-5)      DRC, stopped     --      --   --       --        --      --
eco-1   xcor_part_eco           bench, mutants   --      --   --       --        --      --
tile-7  xcor_tile, part-9 rtd   sign-off (OPEN)  +96.6   0    -0.68    0         1,924   --
part-10 xcor_part, scan budget  detailed route   +44.0   --   --       0         0       --
flat-7  tile-7 and part-10      flat timing      +28.0   0    -0.7     --        --      --
flat-8  tile-7 and part-9       flat timing      -6.6    -7   -0.7     --        --      --
eco-2   xcor_part_eco, part-9   sign-off, part   +23.8   --   +8.9     --        0       --
eco-3   xcor_part_eco, part-9   detailed route   --      --   --       --        --      --
part-11 xcor_part, full make    sign-off (PASS)  +44.6   0    +4.3     0         0       8,803
tile-8  xcor_tile, full make    sign-off (FAIL)  +95.3   0    +6.6     0         1,924   --
flat-9  tile-8 and part-11      flat timing      +38.7   0    +5.0     --        --      --
part-12 xcor_part, by hand      sign-off (PASS)  +44.6   0    +4.3     0         0       8,803
eco-4   xcor_part_eco, part-12  sign-off (PASS)  +44.0   0    +4.7     0         0       8,808
tile-9  xcor_tile, part-12      sign-off (FAIL)  +95.1   0    -7.76    0         1,924   --
flat-10 tile-9 routed, part-12  flat timing      +42.3   0    -8.2     --        --      --
flat-11 tile-9 and part-12      flat timing      +42.3   0    -8.2     --        --      --
tile-10 xcor_tile, part-12      sign-off (OPEN)  +65.7   0    +7.4     0         1,924   --
flat-12 tile-10 and part-12     flat timing      +41.1   0    +6.9     --        --      --
eco-5   xcor_tile_eco, tile-10  sign-off (FAIL)  +65.7   0    +7.4     0         1,924   --
flat-13 tile-10 and eco-4       flat timing      +40.6   0    +7.2     --        --      --
part-13 xcor_part, make all     sign-off (PASS)  +44.6   0    +7.2     0         0       --
eco-6   xcor_part_eco, part-13  sign-off (PASS)  +44.1   0    +7.6     0         0       --
tile-11 xcor_tile, make all     sign-off (OPEN)  +99.6   0    +10.7    0         1,924   --
flat-14 tile-11 and part-13     flat timing      --      --   +7.1     --        --      --
eco-7   xcor_tile_eco, tile-11  sign-off killed  --      --   --       --        --      --
part-14 xcor_part, release 1.0  sign-off (PASS)  +44.6   0    +7.2     0         0       --
eco-8   xcor_part_eco, part-14  sign-off (PASS)  +44.1   0    +7.6     0         0       --
tile-12 xcor_tile, release 1.0  sign-off (OPEN)  +99.6   0    +10.7    0         1,924   --
flat-16 tile-12 and part-14     flat timing      +42.4   0    +7.1     --        --      --
eco-9   xcor_tile_eco, tile-12  sign-off (OPEN)  +99.6   0    +10.7    0         1,924   --
flat-17 tile-12 and eco-8       flat timing      +41.9   0    +7.8     --        --      --
p12-1   xcor_part_1200          sign-off (FAIL)  +31.0   0    +9.3     0         0       8,704
t12-0   xcor_tile_1200 (trial)  placement        --      --   --       --        --      --
grid-2  xcor_tile_1200, t12-0   grid trial       --      --   --       --        --      --
p12-2   xcor_part_1200, p12-1   sign-off (PASS)  +31.0   0    +9.3     0         0       8,704
t12-1   xcor_tile_1200, p12-1   sign-off, part   +19.1   0    +8.8     0         1,924   --
f12-1   t12-1 and p12-2         flat timing      +17.0   0    +2.1     --        --      --
p12-3   xcor_part_1200, p12-1   sign-off (PASS)  +31.0   0    +9.3     0         0       8,704
part-15 xcor_part, repairs      sign-off (PASS)  +44.6   0    +7.2     0         0       --
eco-10  xcor_part_eco, part-15  sign-off (PASS)  +44.1   0    +7.5     0         0       --
tile-13 xcor_tile, repairs      sign-off, part   +51.7   0    +2.1     0         --      --
flat-18 tile-13 and part-15     flat timing      +42.3   0    -2.0     --        --      --
tile-14 xcor_tile, tile-13      sign-off (OPEN)  +41.0   0    +2.0     0         1,924   --
flat-19 tile-14 and part-15     flat timing      +37.2   0    +1.0     --        --      --
eco-11  xcor_tile_eco, tile-14  sign-off (OPEN)  +39.6   0    +2.0     0         1,924   --
flat-20 tile-14 and eco-10      flat timing      +35.8   0    +1.1     --        --      --
======= ======================  ===============  ======  ===  =======  ========  ======  ======

The records are ``r01_trial_synthesis.rst`` (r01), ``part_outline.rst``
(part-1), ``part_grid.rst`` (grid-1, part-3), ``gate_supplies.rst`` (gate-1)
``ci.rst`` (ci-1) and ``flat_early.rst`` (flat-1, flat timing on early
databases, which finds hold misses from the partitions into station S1) and
``part_signoff_trial.rst`` (part-4, the first routed partition judged whole by
sign-off). Run part-3 was stopped in its third pass of detailed routing with
3,629 router violations, mostly M3 shorts beside the power stacks, and was
started again with narrower stacks as run part-4. Its sign-off misses led to
run part-7 (banks one grid step apart, slew margin, plain scan buffer names),
the first signed-off partition (``part_routed.rst``). ``tile_trial.rst`` (tile-1)
records the trial tile, routed against views of part-7's clock-tree database.
``tile_routed.rst`` (tile-2) is the tile routed against the routed partition's
views and judged whole, and ``flat_routed.rst`` (flat-2) the flat timing and
own checks on both routed databases. Run tile-3 rebuilt the tile from its power
grid with the M5 straps and macro clock buffers that tile-1 and tile-2 called
for; the out-of-memory killer stopped its detailed routing in the fourth pass
(187 violations, 80% through), beside the tile's sign-off run.
``tile_rebuilt.rst`` records run tile-4, the tile built again from its
floorplan with M7 supply straps, the fixed macro clock buffers and a
frame-start driver per partition, then a threshold swap for slew, judged whole
by sign-off; and run flat-3, flat timing across it and the partition of run
part-7 (hold at flat-3 is at FF, where it misses; at SS it is +13.0 ps). The
DRC figure of tile-4 counts the M4.W.3 markers that sign-off cannot judge
inside the partition (a ``tool:`` row). ``hold_cells.rst`` records run part-8, the partition built again from nothing
with hold repaired by the platform's delay cells at a 15 ps margin, which
meets the 54% utilization target (53.3%), and run tile-5, the tile built
against it, which closes tile-4's clock slew and slew misses but misses hold
at FF by 4.0 ps on one register-file input, and run flat-4 across both. The tile's area
is the design area that the flow reports, partitions included. The tile's placement figure of r01 was taken against the
86.4 x 216 um partition, before the tile's own clock tree.

``closure.rst`` records the runs of the closure work: run flat-5 (flat timing
across tile-5 and part-8 that measures the earliest tile-side launch into each
partition input and the port reference of flat timing), run part-9 (the
partition with hold budgets, SIGNOFF PASS), run tile-6 (the tile with its
register files clocked at the leaf depth, built against views of part-9's
global-route database, judged before its post-route repair had finished), run
flat-6 across tile-6 and part-9, run drc-1 (a DRC-only run with the banks'
kit LEF, stopped) and run eco-1 (the late ECO's bench, coverage and mutants).

``routed_views.rst`` records run tile-7 (the tile's tree built against run
part-9's routed views, judged by sign-off without its post-route repair),
run part-10 (the partition with a hold budget on ``scan_in``, routed only),
runs flat-7 and flat-8, and runs eco-2 and eco-3 (the late ECO on run
part-9's database; eco-2's sign-off was stopped after 16 checks and eco-3's
route by the out-of-memory killer). Run part-10's and eco-2's figures are the
flow's own reports; the build folders of runs tile-7 to eco-3 were lost with
the machine they ran on.

``signoff_run1.rst`` records the first ``make signoff`` from an empty build
folder (runs part-11, tile-8 and flat-9).

``signoff_run2.rst`` records the second closure round, its stages started by
hand on a new machine: run part-12 (the partition again, the same figures as
part-11), run eco-4 (the late ECO on part-12, SIGNOFF PASS), run tile-9 (the
tile with nets split at 32 loads, hold repaired to the partition hold budgets
and far registers grouped, judged after its threshold swap) and runs flat-10
and flat-11 (flat timing across tile-9 before and after the threshold swap).
The ECO tile's sign-off of this round was spoilt by memory (section 7).

``signoff_run3.rst`` records the third closure round: run tile-10 (the tile
with its port delays read as sign-off reads them and a driver beside each far
partition input; its first sign-off failed only on the pending row of the
hold miss that it mended, and its second reads SIGNOFF OPEN on the DRC
``tool:`` row), run flat-12 (flat timing across tile-10 and part-12, every
budget met), run eco-5 (the tile's GDS streamed again with run eco-4's
partition, and its sign-off) and run flat-13 (flat timing across the ECO
build).

``signoff_run4.rst`` records the first whole ``make signoff`` (commit
``73e3d09``, 4 h 48 min): runs part-13, eco-6, tile-11 and flat-14 pass (the
tile OPEN on its DRC ``tool:`` row); the ECO tile's sign-off (eco-7) was
killed for memory beside the tile's, so the run is not the release.

``signoff_run5.rst`` records the release 1.0 run, the second whole ``make
signoff`` (commit ``8134e73``, 5 h 44 min): runs part-14 and eco-8 pass, the
tile (tile-12) and the ECO build's tile (eco-9) are OPEN on their DRC
``tool:`` rows alone, and flat timing of both builds (flat-16, flat-17) and
every own check pass.

``grade_1200.rst`` records the 1.2 GHz grade's runs: run p12-1 (the grade's
partition at 0.833 ns, which failed sign-off only on the scan enable's slew and
its missing record row), run t12-0 (a trial tile placed against p12-1's
clock-tree views) and run grid-2 (the flow's own drop on it with five grids),
run p12-2 (p12-1 with the scan enable's loads split after routing, SIGNOFF
PASS), run t12-1 (the tile with the strengthened grid, judged by sign-off in
two runs, DRC apart), run f12-1 (flat timing across t12-1 and p12-2) and run
p12-3 (p12-1 routed again with one post-route repair, as the whole run makes
it, SIGNOFF PASS with p12-2's record). These
runs were made stage by stage in the grade's build folders; the grade's whole
run from an empty build folder (``make signoff-1200``) is still to be made.

``repairs.rst`` records runs part-15 to flat-20: release 1.0 laid out again
with the mended configuration handshake, discard check and ECO scan joins.
Run tile-13 is the tile with the mended top units, its post-route hold
repaired by threshold swaps after a buffer's reroute did not converge; its
DRC was stopped when tile-14 replaced it. Run flat-18 failed hold across
the corner turn, and run tile-14 is tile-13's routed database with two leaf
clock buffers of the corner turn taken to SLVT. Hold at flat-19 is at SS,
where it is least (+1.8 ps at FF).