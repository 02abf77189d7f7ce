=====================================================
Routed-View Tile, Scan Budgets and the ECO on the Database
=====================================================

1 Runs
======

These runs follow the closure runs. The tile is built again against the routed
partition's views, the partition's scan inputs get a hold budget, and the late
ECO is taken onto the signed-off partition's database.

- Run tile-7: the tile of run tile-6 taken again from its placement (``make
  tile-do-cts`` onward in a build folder of its own) against the views of run
  part-9's routed database, then routed, swapped for slew, repaired after
  routing and judged whole by sign-off.
- Run part-10: the partition of run part-9 taken again from its placement with
  a 15 ps hold budget on ``scan_in`` and an 8 ps post-route hold margin, routed
  to GDS.
- Run flat-7: flat timing across run tile-7 (before its post-route repair) and
  run part-10, with the flow's extraction of each level as SS and FF.
- Runs eco-2 and eco-3: ``make eco-part`` on run part-9's database, and the
  partition's ECO sign-off.

2 Run tile-7, Clock Tree Against the Routed Views
=================================================

Run tile-6's tree was built against views of part-9's global-route database,
and clocked the tile's registers 40 to 60 ps after the partitions' at FF. Run
tile-7 took the same placement and the views of the routed database. The
balance report at global route (``make balance-tile STAGE=5_1_grt``) gives
the partitions' register arrival against the mean arrival at the tile's own
registers:

::

    corner   partition      pin_ps    view_ps    regs_ps     top_ps
    fast     u_part0         138.5      148.1      286.6      276.6
    fast     u_part1         114.8      148.1      262.9      276.6
    fast     u_part2         116.8      148.1      265.0      276.6
    fast     u_part3         135.1      148.1      283.2      276.6
    slow     u_part0         195.1      238.0      433.1      464.8
    slow     u_part1         196.5      238.0      434.5      464.8
    slow     u_part2         199.9      238.0      437.9      464.8
    slow     u_part3         193.1      238.0      431.1      464.8

At FF the partitions' registers now stand within 14 ps of the tile's. At SS
they are 27 to 34 ps early, which costs the tile-to-partition paths setup and
gives the partition-to-tile paths hold. The tree step inserted 2,400 hold
buffers (run tile-6: 1,866) and global route 322 more, with no overflow.
Detailed routing took 86 minutes (run tile-6: 125, with the partition's route
beside it) and ended with no violation.

The threshold swap changed two cells (a clock buffer and a repair buffer over
the slew limit). The post-route repair then read hold on the flow's extraction:

::

    repair: worst hold slack -5.3 ps against a margin of 2 ps
    [INFO RSZ-0046] Found 4 endpoints with hold violations.
            0 |   0 |   0 |   0 |  +0.0% |  -5.275 |  -5.951 | u_int_timing/strobe_q$_SDFF_PN0_/D
        final |   0 |   3 |   0 |  +0.0% |   2.757 |   0.000 | u_dump_ram2/u_regfile/wdata_in[58]
    repair: 3 cells changed, 3 cells moved by legalization
    repair: 8 nets routed again

Run tile-6's repair had found 227 endpoints down to -39.8 ps on the same
placement.

The repair's detailed route over those 8 nets read 219 violations after its
first pass and spent about 40 minutes on each further pass. Its router call
took none of the flow's arguments (via-in-pin layers, PDN via repair, end
iteration), which the ECO's router already took. The run was stopped in its
second pass, ``flow/scripts/repair.tcl`` now passes the flow's arguments, and
the repair was run again. The second attempt read the same count (219
violations at 90% of its first pass, after 40 minutes), so the arguments were
not the cause. The repair removes the fill and the decap cells before routing
(``remove_fillers``), where the flow's own route ran before fill; which of the
two the router's violations come from is not yet known, because the stage was
stopped again before it wrote its report. Run tile-7 was judged without its
post-route repair, on the database of the threshold swap.

3 Run part-10, Scan Input Budget
================================

At a least input delay of 0 ps, the partition's hold repair put one or two
HB4xp67 (about 104 ps each at SS) on every scan input, and flat timing read
406.8 and 421.1 ps inside u_part2 and u_part3 against the 364 ps share (run
flat-6). The scan inputs now have a hold budget of 15 ps, three quarters of the
earliest arrival at u_part1 to u_part3 (23.3 ps, run flat-5). The tile delays
u_part0's inputs, which arrive 20.0 ps before its mean clock, from its own
ports. Run part-10 also takes the post-route hold margin from 2 to 8 ps.

Each scan input now has one HB4xp67 between the pin and the port buffer:

::

    run part-9    scan_in[0]: HB4xp67 HB4xp67 BUFx2 SDFHx1/SI   (u_part0 to u_part3 alike)
    run part-10   scan_in[0]: HB4xp67 BUFx2 SDFHx1/SI

The remaining cell is the hold repair's 15 ps margin at the tree step on top of
the 15 ps budget. Detailed routing took 47 minutes with no violation, and the
flow's final report reads setup +44.0 ps (run part-9: +24.3 ps on the same
report). Run part-10's post-route repair, views and sign-off were not run in
this session, because two detailed routes and a sign-off run at once do not fit
in memory.

4 Run flat-7
============

Flat timing across run tile-7 before its post-route repair (so repaired at the
tree and global-route steps against run part-9's views) and run part-10, with
the flow's extraction of each level standing in for sign-off parasitics at SS
and FF:

=====================  =========================================================
Session                Result
=====================  =========================================================
func, SS               setup +28.0 ps, hold +4.4 ps; 63 of 64 port budgets met,
                       ``scan_in`` of u_part3 at 365.8 ps inside against 364
func, FF               hold -0.7 ps at ``u_dump_ram2/u_regfile/wdata_in[60]``;
                       hold budget of u_part0's ``scan_in`` broken (earliest
                       9.6 ps against 15); the other 31 hold budgets met
shift, SS              PASS, 109 items
=====================  =========================================================

The remaining ``scan_in`` budget miss is 1.8 ps, and the u_part0 scan inputs
are short of their new budget because the tile was repaired against run
part-9's views, in which the partition still delayed them. The hold miss is one
of the four endpoints that run tile-7's post-route repair addresses.

5 Runs eco-2 and eco-3, the ECO on Run part-9
=============================================

Run eco-2 is ``make eco-part`` on run part-9's signed-off database, with the
old cone's gates left in place (no cell of the start database moves or goes,
so the frozen table's only exception is the renamed spare flops):

::

    eco: 8 new registers, 12 changed in all
    eco: 66 cone gates (INVx1 25, BUFx2 14, OA211x2 12, NAND2x1 8, AND4x1 4, ...), 18 cone inputs
    eco: 8 spares used: spare_sdfhx1_0 ... spare_sdfhx1_7
    eco: 68 new cells
    eco: 0 gates swept:
    eco: 266 nets pass over the new cells and spares and are routed again
    eco: 357 nets routed again
    [ERROR DRT-1231] Pin u_bank_ctrl/write_words\[3\]\[40\]$_DFFE_PP_/SE does not have access point
    [INFO DRT-0199]   Number of violations = 0.
    worst slack max 23.8
    worst slack min 8.9

The stage took 75 minutes, 18 of them in a first router attempt that stopped
on DRT-1231 on an untouched scan-enable net, whose wires the script then
removed. The router's peak was 17.2 GB.

Its sign-off (``signoff run signoff/xcor_part_eco.toml -j 6 --record``) was
stopped after its first 16 checks, because beside two detailed routes it left
4 GB of memory free. Of those, lock, size, structure, design, placement, grid,
crossings, frozen (5 of 5, ``frozen.except allows 8 changes``), parasitics,
macros, corners, slack (36 of 36) and LVS passed, and electrical failed:

::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 4 pins over; worst eco_cell_43/D 0.3373 ns (at most 0.32), eco_cell_22/B 0.3237 ns (at most 0.32)

All four pins are on nets from the spare flops that hold ``flagged_last``. One
of them (``eco_net_5``) runs about 90 um, from a NAND2 beside the ``dropped``
registers at y = 102 um to an AND4 at y = 190 um, and the script had judged it
under 80% of its limit on placement estimates. The script now buffers patch
nets from 60% of their limit, and it takes a spare gate of the same function
in any drive or threshold flavour within 20 um of its loads. A trial stopped
after placement used 18 spares (8 flops, 4 INV, 6 NAND2), 65 new cells and
eight isolation buffers on the spare flops' outputs.

Run eco-3 is the same stage with those changes. It routed 387 nets again, met
DRT-1231 twice (the same scan-enable pin, then
``u_lag_array/accumulators[0][6]`` SI), and the out-of-memory killer stopped
it in its third router attempt, when the CI run started beside it and the
tile's repair route. The ECO build that stands is run eco-2's.

6 Run tile-7, Sign-off
=====================

``signoff run signoff/xcor_tile.toml -j 10 --record`` on run tile-7's
database of the threshold swap gave ``SIGNOFF OPEN xcor_tile``: every check
that failed has its row in ``signoff/pending``. Figures from its report:

::

    setup slack   +96.6 ps (SS)          hold slack   -0.68 ps (FF), +18.2 ps (SS)
    IR drop       2.40% (16.8 mV)        power        231.2 mW
    utilization   65.9%                  clock skew   87 ps
    logic cells   13,407                 placed cells 18,117
    mutants       96.7%                  lines / branches 99.59% / 98.32%
    router violations 0                  DRC markers  1,924 (M4.W.3, the tool: row)

The one hold endpoint is ``u_dump_buffer/write_data[60]`` into
``u_dump_ram2/u_regfile/wdata_in[60]`` at FF, in the functional and shift
modes; it is one of the four that the post-route repair found. Equivalence,
gate simulation, electrical, clocks, LVS, routing, IR, power and crossings
passed.

7 Run flat-8
============

Flat timing across run tile-7 (the flow's extraction) and run part-9
(sign-off parasitics): at func/SS setup -6.6 ps on ``scan_in[12]`` into
u_part3's ``threshold[13]`` scan input, ``scan_in`` of u_part2 and u_part3 at
393.6 and 442.0 ps inside against the 364 ps share; at func/FF hold -0.7 ps on
the register-file endpoint above and u_part0's ``scan_in`` hold budget at 9.9
ps against 15. Every other port budget and hold budget was met.

8 Not Done or Not Checked
=========================

- Run tile-7's post-route repair (4 hold endpoints, -5.3 ps on the flow's
  extraction) has not been routed. The cause of the router's 219 violations in
  a repair of 8 nets is open.
- Run part-10's post-route repair, views and sign-off, and flat timing across
  it with a tile repaired against its views.
- The ECO build's whole sign-off, the tile's ECO sign-off (``make eco-tile``),
  flat timing across the ECO build and ``make handoff`` on both builds.
- ``make signoff`` from an empty build folder.
