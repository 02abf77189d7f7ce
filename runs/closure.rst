=====================================================
Closure Runs: Hold Budgets, Register-File Clocks, ECO
=====================================================

1 Runs
======

These runs burn down the violations of runs part-8, tile-5 and flat-4 class by
class. Each class below gives the tool's lines, the cause, the fix and the
figures before and after.

- Run flat-5: flat timing across run tile-5 and run part-8, FF and SS, with a
  new item that measures the earliest tile-side arrival at each partition
  input (``hold_budget``, ``scripts/flat_timing.tcl``).
- Run part-9: the partition of run part-8 taken again from its placement
  (``make part-do-cts`` onward in a build folder of its own) with the hold
  budgets in its constraints, then routed, repaired after routing, given views
  and judged whole by sign-off.
- Run tile-6: the tile of run tile-5 taken again from its placement with the
  register-file clock buffers at the leaf depth, against the views of run
  part-9, then routed and judged whole by sign-off before its post-route
  repair, which the out-of-memory killer stopped.
- Run flat-6: flat timing across run tile-6 (before its repair) and run
  part-9, and the project's own checks on both.
- Run drc-1: ``signoff run signoff/xcor_tile.toml --only drc`` on run tile-5
  with the kit's LEF given for ``fakeram7_128x64``, stopped unfinished.
- Run eco-1: the late ECO's bench, coverage and mutants (section 9).

2 Partition Hold Budgets
========================

Run part-8 timed every partition input with a least input delay of 0 ps from
the partition's mean clock arrival, so its hold repair treated each input as if
it could change at the clock edge and put delay cells on them. On
``cfg_threshold[26]`` it placed two HB4xp67 of about 104 ps each at SS, which
left setup at +6.9 ps, and in flat timing the inside share of ten port groups
of u_part1 to u_part3 came to as much as 407.4 ps against 364 ps (run flat-4).

A tile register launches every registered input, so an input cannot change
before that register's clock, its clock-to-output and the wire. Run flat-5
measured the earliest arrival of either edge at the first cell inside each
partition input, less that partition's mean clock arrival, at FF:

::

    group              u_part0  u_part1  u_part2  u_part3   earliest
    adc_data             -21.6     -1.1     -4.3     -0.2      -21.6
    cfg_threshold         37.7     46.2     79.0    119.1       37.7
    ct_in                 49.7     45.8     21.3     52.9       21.3
    ctl_dump              81.2     99.3    156.6    173.4       81.2
    ctl_frame_start       95.8    114.6    169.2    214.4       95.8
    dump_req              58.8     77.8    102.0     82.7       58.8
    rst_n                126.4    139.6    150.5    168.0      126.4
    scan_in              -20.0     23.3     51.0    105.0      -20.0
    sk_flag               59.8     54.3     35.0     64.6       35.0
    sk_flag_valid         55.5     92.1    159.9    187.6       55.5

Each registered input now carries a hold budget of three quarters of its
earliest arrival, rounded down to 5 ps, as a least input delay in both
modes' constraints and in the partition's port entries (the plan's budget
section gives the table). The ADC lane and the scan inputs keep 0 ps,
because some of them come from the tile's ports with no register between.
The first measurement gave the ADC lane a trial budget of 10 ps and failed it
at all four partitions (``hold_budget/u_part0/adc_data FAIL earliest -21.6
ps``), which is the new item seen to fail on a budget that the layout does not
meet.

3 Register-File Clocks
======================

Sign-off read one hold miss at FF on run tile-5:

::

    Startpoint: u_dump_buffer/write_data[60]$_DFF_P_
    Endpoint: u_dump_ram2/u_regfile (rising edge-triggered flip-flop clocked by clk)
      0.2473 ^ u_dump_buffer/write_data[60]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.2199 ^ clkbuf_1_0_0_clk_regs/Y (BUFx8_ASAP7_75t_L)      96.9 fF, 71.4 ps slew
      0.2958 ^ clkbuf_leaf_6_clk_regs/Y (BUFx12f_ASAP7_75t_L)
      0.3309 ^ u_dump_ram2_u_regfile_wclk_clock_buffer/Y (BUFx6f_ASAP7_75t_L)
      0.0500   library hold time
     -0.0040   slack (VIOLATED)

The register file's write clock had a buffer of its own (the pin lies 40 um
from the nearest leaf driver), and that buffer hung on the leaf net, one stage
below the registers that launch the write data. The stage cost 76 ps after a
slow edge on a 97 fF branch, plus 35 ps for the buffer itself, against a 50 ps
hold time. The same path read from the flow's own extraction of the routed
database at the fast corner gives -3.98 ps, and the flow's final report had
``finish__timing__hold__ws -3.72`` with one violation. The flow therefore saw
the miss after routing. It was met at the tree step, where hold is repaired
on placement estimates, and nothing repaired hold after routing.

Two fixes follow. ``flow/scripts/cts.tcl`` now drives a register file's own
clock buffer from the leaf buffer's input net, so the pin is clocked at the
leaf's depth, beside the registers that launch into it, and
``make repair-tile`` (``flow/scripts/repair.tcl``) repairs hold after routing
from the routed database's own timing. It reads the flow's extraction under
the sign-off constraints (derates and uncertainty included) at each corner,
takes every endpoint under ``REPAIR_HOLD_MARGIN`` (2 ps at both levels) and
leaves the database untouched when none is short. No pin name stands in the
configuration, so a rebuild that moves a path does not keep a stale fix. The
listed-pin ECO of the last session (``ECO_HOLD_PINS``) is gone.

4 Flat Hold at Tile Ports
=========================

Run flat-4 read two hold misses that the tile's own sign-off read as met:
-1.3 ps at SS from ``dump_strobe`` into ``u_int_timing/strobe_q`` (+24.0 ps in
the tile's sign-off) and -1.6 ps at FF from ``scan_in[2]`` into
``u_part0/u_bank_ctrl/stat_words[3][16]`` (SI). Both start at a tile input
port, and read side by side the two paths differ in one term, the reference of
the port's input delay:

::

    flat-4, SS    0.0  381.5   clock network delay (propagated)   reference u_part2/...
    tile-5, SS                                                   reference a tile register

The tile's constraints count its clk ports from the mean clock arrival at its
registers. The tile's timing sees the partitions as views and leaves them out
of that mean, while flat timing sees their 30,044 registers, clocked earlier
(means of 394 to 418 ps at SS against the tile's own 449 ps; 251 to 272 ps at
FF against 271 ps). The reference therefore moved 39 ps earlier at SS and 15 ps
at FF, and every port path with it. Flat timing now finds the tile register
nearest the tile's own mean in a first pass with the clock alone, and the
tile's constraints take it as their reference when flat timing names one
(``::tile_clock_reference``). On runs tile-5 and part-8 (run flat-5):

==============================================  ==========  ==========
Item                                            Before      After
==============================================  ==========  ==========
hold, SS (``u_int_timing/strobe_q``)            -1.3 ps     met; worst
                                                            +2.2 ps at
                                                            station S1
top_to_partition hold, FF (``scan_in[2]``)      -1.6 ps     +9.7 ps
hold, FF (``u_dump_ram2`` write data)           -4.0 ps     -4.0 ps
==============================================  ==========  ==========

The last miss is the register-file clock of section 3, fixed in run tile-6.

5 Run part-9
============

Run part-9 took run part-8's placement (the same netlist, floorplan and
placement, copied into a build folder of its own) through the tree, global
and detailed routing, fill, the final report, GDS, the post-route repair and
the views, with the hold budgets in its constraints, then
``signoff run signoff/xcor_part.toml -j 6 --record``:

::

    SIGNOFF PASS xcor_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Global routing ended with no overflow at +19.1 ps setup (run part-8: +3.1 ps)
and hold repaired to 15 ps. Detailed routing took 84 minutes on eight threads
beside the tile's route and a DRC run, and its violations fell as below.

::

    14064 1528 943 21 1 0

The post-route repair read hold +8.5 ps in the flow's extraction and changed
nothing. The table compares the sign-off figures.

=============================  ==========  ==========
Figure                         part-8      part-9
=============================  ==========  ==========
Setup slack, SS                +6.9 ps     +29.3 ps
Hold slack, FF                 +2.2 ps     +3.0 ps
Utilization, routed            53.3%       53.2%
Delay cells (HB1 to HB4)       3,133       3,086
Placed cells                   50,968      50,922
Power                          51.1 mW     51.1 mW
IR drop                        0.41%       0.41%
=============================  ==========  ==========

Setup is back near run part-7's +38.4 ps. Hold is not: the five worst hold
endpoints at FF are ADC inputs into ``adc_word`` (+3.0 to +9.3 ps), whose
least input delay stays 0 ps and whose register sits half way up the
partition. The flow's extraction read those paths about 5 ps better than
sign-off, so the 2 ps post-route margin did not act. Raising the partition's
``REPAIR_HOLD_MARGIN`` to 8 ps would put a buffer on them; it is not yet
judged. In flat timing the ADC lane's outside delay is the tile's to repair
(section 2).

The worst paths into the bank commit logic (``u_commit`` and
``u_bank_ctrl``), read from the routed database with the flow's extraction
(``make unit-paths-part``), are below. The late ECO lands in ``u_commit``.

::

    setup, SS                                        part-8    part-9
    u_bank_ctrl/g_lane[0].addend[54..60]/D           +104.3    +115.5 ps (worst of ten,
                                                                    all addend[50..60] of lane 0)
    hold, FF
    u_bank_ctrl/u_bank3/u_macro/addr_in[0]            +11.3     +11.7 ps
    u_commit/commit_counts[70]/SI                        --     +12.2 ps
    u_bank_ctrl/write_words[3][0]/SI                     --     +12.5 ps

The ten setup paths start at ``u_commit/keep_product`` and run through the
bank control's adder select into the lane-0 addends. Every hold path of the ten
is a scan input or a bank address, at 11.7 to 14.3 ps.

6 Run tile-6
============

Run tile-6 took run tile-5's placement through a new tree, routing, fill, the
final report, GDS, the threshold swap and the post-route repair, in a build
folder of its own. To start while the partition routed, its tree step and
global routing read views written from run part-9's global-route database
(``make abstract-part ABSTRACT_SOURCE=5_1_grt``, the routed partition's LEF
beside them); fill, the final report and the repair read the routed
partition's views.

The register files' clock buffers now hang at the leaf depth:

::

    cts: u_dump_ram2/u_regfile/wclk on its own buffer from clknet_1_0_0_clk_regs,
         beside leaf clknet_leaf_6_clk_regs, driver 40.1 um away

The tree step added 1,866 hold buffers and global routing 388 more, with no
overflow, +106.3 ps setup and +13.9 ps hold at the stage report. Detailed
routing took 125 minutes on eight threads, beside the partition's route and
other runs:

::

    7463 1055 894 59 4 1 1 0

The flow's final report read setup +31.8 ps and hold -39.8 ps, 87 hold misses.
The threshold swap found no driver over its slew limit. The post-route repair
then read 227 endpoints short in the flow's routed timing:

::

    repair: worst hold slack -39.8 ps against a margin of 2 ps
    [INFO RSZ-0046] Found 227 endpoints with hold violations.
        0 | ... | -39.825 | -1207.256 | u_int_timing/received_threshold[42]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 183 hold buffers.
    repair: 183 cells changed, 257 cells moved by legalization
    repair: 634 nets routed again

The misses are the paths from the partitions into corner-turn station S1, the
SK inputs and scan inputs. Views of the global-route database published a
later clock arrival inside the partition than the routed database has, so the
tile's tree clocked its own registers later to match: at FF the tile's mean
clock arrival is 311.2 ps against the partitions' 251.8 to 275.8 ps (run
tile-5: 270.9 ps against 251.7 to 272.2 ps). Every path from a partition into
the tile gained that skew as hold, and every path the other way lost it as
setup. ``make signoff`` builds the tile against the routed views only, so it
does not repeat this; run tile-6 is not a sign-off candidate.

The repair's detailed routing makes a full pass over the tile. At 80% of
that pass, 38 minutes in and with 1,582 violations open, the out-of-memory
killer stopped it (``Out of memory: Killed process 22782 (openroad.bin)
... anon-rss:14112792kB``), beside the tile's sign-off run and the ECO's
route. The tile's sign-off run judged the routed database as it stood before
the repair (section 8). Run tile-6 is not taken further: the next tile is
built against the routed partition's views from its tree step on, one detailed
route at a time.

7 Run flat-6
============

Flat timing across run tile-6 before its repair and run part-9, with the
flow's extraction of the tile standing in for sign-off parasitics at both
corners (the tile's own sign-off run was still going), gave:

===========================  ============================  ==========================
Item                         Run flat-4 (tile-5, part-8)   Run flat-6 (tile-6, part-9)
===========================  ============================  ==========================
Port budgets met             54 of 64                      62 of 64
Worst inside share           407.4 ps (``cfg_threshold``)  421.1 ps (``scan_in``)
Hold budgets met             --                            32 of 32
Setup, SS                    +39.8 ps                      -40.7 ps (scan_in[12] into
                                                           u_part3's first scan flop)
Hold, FF                     -4.0 ps                       -27.8 ps (u_part0 into
                                                           station S1), before repair
===========================  ============================  ==========================

Every budget of the registered inputs is met now, ``cfg_threshold`` with it
(inside 358.9 ps at worst). The two broken budgets are ``scan_in`` of u_part2
and u_part3, whose least input delay stays 0 ps, so the partition's repair
still puts delay cells on them. The setup miss is the same path, made worse by
the tile's late tree. The hold misses are those that the post-route repair
addresses. Next: a hold budget for ``scan_in`` (the tile repairs u_part0's
chain input from its port), and the tile built against the routed partition's
views, as ``make signoff`` does.

8 Run tile-6, Sign-off
======================

``signoff run signoff/xcor_tile.toml -j 10`` judged run tile-6 as it stood
before the post-route repair, with the pending list's hold row describing that
state:

::

    OPEN  slack   36 of 42 items passed
          fail hold/func/FF: -0.021976 ns, u_part0/ct_out[10] to
               u_corner_turn/station1_p0_s1[2]$_DFF_P_/D; 166 of 7193 endpoints miss
          fail hold/func/SS: -0.039825 ns, u_part0/scan_out[1] to
               u_int_timing/received_threshold[42]$_DFF_P_/SI; 54 of 7193 endpoints miss
    OPEN  drc     3 of 4 items passed
          fail rule/M4.W.3: 1924 of 'M4 vertical width may not be an even integer
               multiple of its minimum width' ...
    SIGNOFF FAIL xcor_tile (not signed off): 28 passed; failed: record; open: drc, slack

The hold misses are those of section 6. The record check failed because the
run was made without ``--record`` and its figures moved from run tile-5's
(setup +100.0 to +27.8 ps, hold -4.0 to -39.8 ps); the recorded figures stay
those of run tile-5. Clocks, electrical, IR, LVS, routing, equivalence, the
bench, coverage (99.6% lines, 98.3% branches), mutants (96.7%) and the
levels check passed. Setup fell to +27.8 ps with the tile's late tree and the
register files' write clocks one stage earlier.

The M4.W.3 markers remain with the kit's LEF given for the banks: 1,924, the
same count as in runs tile-2, tile-4 and tile-5. The ``tool:`` row stays, with
this attempt named in it, and ``make own-bank-pads`` stands in (1,924 of 1,924
markers on a bank's M4 supply pin).

The own checks on runs part-9 and tile-6 pass: floorplan at both levels (53.2%
partition utilization), corner turn and flags, scan shift through every chain,
four-state check, SLVT (16.6% partition, 19.1% tile), pin order, bank pads,
and the IR sum (VDD 0.412% + 2.398% = 2.810%, VSS 2.753%, limit 3%).

9 Late ECO, Function Level
==========================

The late ECO (a flagged input also drops its next two frames) is specified in
the interface document's section I-7 and the plan's section 15.1, modelled
behind ``eco_flag_window``, and written as ``eco/xcor_commit.patch``, which
``make eco-sources`` applies to a copy of the sources in ``build/eco/src``.
Run eco-1 is ``signoff run signoff/xcor_part_eco.toml --only
bench,coverage,mutants -j 3`` on that copy:

::

    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed      lines 99.35%, branches 97.31%
    PASS  mutants      2 of 2 items passed      all 86.7%, control 95.0%

The seven flag runs of the ECO bench fail on the released RTL, for instance
``eco_flags: BENCH FAIL op 9 read 1000 (image 0 word 0 low): expected
00001d68, seen 00003b78``. A first mutants run with only the seven flag runs
caught 25 of 30 (83.3%, under the 85% bar). The released runs workload, ahb
and carries raise no flag, so their vectors are the same under the ECO model;
as ``eco_workload``, ``eco_ahb`` and ``eco_carries`` they lift it to 26 of 30.

``make eco-part`` (``eco/eco_part.mk``, ``flow/scripts/eco_part.tcl``,
``flow/scripts/eco_netlist.py``) synthesizes the patched partition, finds the
changed registers by comparing the two netlists (8 new, 4 with a changed
cone), and copies their cones into the routed database, the new registers on
the eight spare flops. Its first run, on run part-8's database, found 66 cone
gates, used the 8 spare flops, made 68 new cells and swept 14 dead gates. Its
routing, sign-off and the tile's ECO sign-off are not yet done.

10 Not Done or Not Checked
==========================

- The tile's sign-off on a repaired database built against the routed
  partition's views. Run tile-6's repair was stopped by the out-of-memory
  killer.
- Flat timing after the tile's repair, and flat timing with the tile's
  sign-off parasitics (run flat-6 read the flow's extraction of the tile).
- ``make signoff`` as a whole, from an empty build folder: its two lines of
  work are written but have not run end to end, so its wall time and peak
  memory are not yet recorded.
- A hold budget for ``scan_in`` and a higher post-route hold margin for the
  partition, both named above and not yet judged.
- Run drc-1 (``--only drc`` on run tile-5 with the banks' kit LEF) was
  stopped after 90 of 219 windows, none of which held a bank pad; the same
  configuration was then judged in run tile-6's sign-off.
