===================================================
Runs part-8, tile-5 and flat-4: Hold with Delay Cells
===================================================

1 Runs
======

The three runs were made from an empty build folder on a new machine, at
commit ``4c55a89``: the hold and clock-tree settings of commit ``c616e52``
and eight threads for detailed routing (``ROUTE_THREADS``), every stage
before it on four.

- Run part-8: ``make route-part``, ``make abstract-part`` (one corner per
  session, from the routed database), then
  ``signoff run signoff/xcor_part.toml -j 6 --record``.
- Run tile-5: synthesized and placed against views written from the
  partition's clock-tree database (``make abstract-part
  ABSTRACT_SOURCE=4_cts``) while the partition routed; then, with the routed
  partition's views in place, the tile's tree, routing and final steps
  (``make tile-do-cts tile-do-grt``, then the steps of detailed routing, fill,
  final report and GDS), ``make vt-swap-tile`` and the sign-off run.
  ``make signoff`` builds the tile wholly against the routed views, so it
  would not repeat this run's placement exactly. A first placement against
  views of the partition's floorplan database stopped in timing-driven
  placement (``RSZ-2008``, buffering an input buffer's pin) and was dropped.
- Run flat-4: ``make flat-timing`` and ``make ir-sum`` across both, and
  ``make own-checks``.

2 Hold Repair
=============

Run part-7 repaired fast-corner hold after the tree with BUFx2 at a 20 ps
margin: 7,955 buffers, 6.8% of the design area, and 54.9% utilization on the
routed database against the 54% target. The platform's delay cells
(HB1xp67 to HB4xp67, barred by its ``*xp*`` rule) are now freed for hold
repair alone (``HOLD_DELAY_CELLS``), at a 15 ps margin. Trials at the tree
step of run part-7's placement on the earlier machine, whose databases were
not kept (commit ``c616e52`` records them), gave these figures of the
resizer:

=========================  ===========  =================
Repair                     Area added   Worst hold after
=========================  ===========  =================
BUFx2, 20 ps (run part-7)  6.8%         20 ps
delay cells only, 20 ps    6.2%         16.8 ps (RSZ-0064)
BUFx2, 15 ps               4.4%         15 ps
delay cells, 15 ps         3.7%         15 ps
=========================  ===========  =================

The tile keeps its flip-flops within reach of their leaf buffer: a flop more
than 45 um (``CTS_LEAF_REACH``) from its ``clknet_leaf`` driver moves to a
sibling buffer of the same cell, driven from the leaf buffer's input net
(``flow/scripts/cts.tcl``). Run tile-4's five corner-turn station flops 64 to
69 um from their leaf missed the clock slew limit. The tile's slew margin is
30% (run tile-4: routed slew ran 26% over the placement estimate on band
nets).

3 Run part-8
============

Hold repair after the tree ran 3,010 iterations to a worst hold of 15.0 ps,
adding 3.7% of design area. The routed netlist holds 2,607 hold cells
(2,539 of them HB4xp67, 66 BUFx2) and 3,133 HB4xp67 cells in all.
Global routing ended with no overflow, 90 more hold cells and a design area of
8,876 um^2 (53%). Detailed routing took 54.7 minutes on eight threads and
17.7 GB, its violations falling as below.

::

    14193 1602 921 20 0

Sign-off:

::

    SIGNOFF PASS xcor_part: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, record

=============================  =====================================  ============
Figure                         Run part-8                             Run part-7
=============================  =====================================  ============
Setup slack, func, SS / TT     +6.9 ps / +110.0 ps                    +38.4 / +112.7
Hold slack, func, FF / SS      +2.2 ps / +13.1 ps                     +12.8 / +26.8
Setup slack, shift, SS         +3,643 ps                              +3,674
Clock latency / skew (SS)      259 ps / 37 ps                         262 / 32
Placed cells                   50,968 (45,753 logic cells)            56,011
Cell area / banks              7,364 um^2 / 1,445 um^2                7,634 / 1,445
Utilization                    53.3% of a 16,661 um^2 core            54.9%
Power (workload)               51.1 mW, of which banks 24.4 mW        51.6
Static drop                    0.41% (2.9 mV), limit 0.5%             0.41%
Wire length                    200,130 um                             --
=============================  =====================================  ============

The project's floorplan check on the routed database reads 53.3% (cells and
taps 7,432 um^2, banks 1,445 um^2, core 16,661 um^2): the 86.4 x 194.4 um
outline meets the 54% target.

The setup margin fell from 38.4 to 6.9 ps. The worst path is an input,
``cfg_threshold[26]`` to ``threshold[26]``, which hold repair gave two
HB4xp67 cells of 104 ps each at SS: the input's budget (545 ps outside, 0 ps
at hold, both from the mean clock arrival) asks for delay at FF, and the
delay cells that give it are slow at SS. The worst hold is the ADC input ``adc_data[4]`` at
FF, +2.2 ps. Both are met; the thin margins are listed as a weakness.

4 Run tile-5
============

The tree step gave two flip-flops a leaf of their own (one each from
``clknet_leaf_7_clk_regs`` and ``clknet_leaf_13_clk_regs``, beyond 45 um) and
repaired hold with 2,403 cells; global routing ended with no overflow, 255
more hold cells, a design area of 71,132 um^2 and, in the project's stage
report, +119.8 ps of setup and +11.9 ps of hold slack. Detailed routing took
95.5 minutes on eight threads and 15.8 GB:

::

    7475 1189 847 29 3 3 0

The flow's final report read +99.2 ps of setup slack and no pin over its slew
limit, so ``make vt-swap-tile`` swapped nothing. Its log showed ``STA-1652`` on
the nets of the two far-leaf buffers, which ``flow/scripts/cts.tcl`` had
named as their own nets (``clknet_leaf_7_clk_regs_far``): the parasitics
file names both in one map, and the reader took
``NAME:8`` for a pin of the instance, so those two clock nets lost their
wiring in the flow's timing. The swap stage now renames any
instance named as a net, and ``flow/scripts/cts.tcl`` names the buffers with
a ``_buffer`` suffix; the stage was run again on this database and the final
report then read +105.9 ps of setup slack with no ``STA-1652``.

``signoff run signoff/xcor_tile.toml -j 14 --record``, with the rows for
clock slew and slew taken off the pending list, read:

::

    SIGNOFF FAIL xcor_tile (not signed off): 28 passed; failed: slack;
    open: drc; not applicable: frozen, antenna, rebuilt, record

The run took 70 minutes at ``-j 14``, DRC ending 59 minutes in (219 of 1,092
windows). Its figures (``runs/signoff.csv``):

=============================  ===========================================
Figure                         Value
=============================  ===========================================
Setup slack, func, SS / TT     +100.0 ps / +225.1 ps
Hold slack, SS / TT / FF       +17.8 / +17.8 / -4.0 ps (func and shift)
Clock slew / skew              44.8 ps / 73 ps
IR drop, VDD                   2.40% (sum with the partition 2.81%)
Power (workload, TT)           231.2 mW
Cells at the tile              18,055, SLVT 19.4%
Wire length                    184,828 um
DRC                            M4.W.3, 1,924 markers, the ``tool:`` row
                               (tried again; the same markers); the own
                               check places 1,924 of 1,924 on a bank
                               supply pin
=============================  ===========================================

Clock slew and the electrical checks now pass: the leaf split and the 30%
slew margin closed both misses of run tile-4. Hold at FF misses by 4.0 ps on
one endpoint in both modes, ``u_dump_buffer/write_data[60]`` into
``u_dump_ram2/u_regfile/wdata_in[60]``: the register file's ``wclk`` arrives
at 333 ps against the launching register's 247 ps (its clock buffer hangs on
``clknet_leaf_6_clk_regs``, below ``clkbuf_1_0_0_clk_regs``, which drives
97 fF), and the file wants 50 ps of hold. The flow's own timing had the path
met after its 15 ps repair (three hold cells already stand on it).

5 Post-route Hold ECO
=====================

``make eco-tile`` now takes ``ECO_HOLD_PINS``, load pins that each get one
delay cell in front of them and nothing else (``flow/scripts/eco.tcl``); the
tile's ``config.mk`` lists ``u_dump_ram2/u_regfile/wdata_in[60]`` with
HB2xp67 and its reason, and ``make signoff`` runs the stage after the
threshold swap. On a copy of run tile-5 the stage inserted the cell,
legalized it and took the wires off two nets; the first pass of detailed routing
(a full pass over the tile, 132 violations at 40% after 19 minutes on four
threads) was stopped to free the machine for the sign-off run, so the ECO is
not yet judged. The rerouting stage's cost on a routed tile (a full router
pass for two nets) is what kept it out of ``make signoff`` before; it is in
now, and its first whole run is still to come.

6 Run flat-4
============

``make flat-timing`` on the routed netlists of runs part-8 and tile-5 (before
the ECO), with the parasitics of tile-5's sign-off run and part-8's:

=================  ==========================================================  ======
Session            Figure                                                      Result
=================  ==========================================================  ======
func SS            setup +39.8 ps (u_sync_fabric_active/metastable)             pass
func SS            hold -1.3 ps at u_int_timing/strobe_q                        FAIL
func SS            54 of 64 port budgets; 10 partition inputs over their        FAIL
                   364 ps inside share, worst 407.4 ps (u_part2
                   cfg_threshold[24], u_part3 scan_in[0])
func FF            hold -4.0 ps at u_dump_ram2/u_regfile/wdata_in[60]           FAIL
func FF            top to partition hold -1.6 ps, scan_in[2] to u_part0         FAIL
                   u_bank_ctrl/stat_words[3][16] SI
shift SS           setup +709.8 ps; hold -1.3 ps, the same path as func         FAIL
shift FF           hold as func FF                                              FAIL
=================  ==========================================================  ======

The ten broken budgets are the partition inputs whose hold repair inside the
partition took HB4xp67 delay cells (about 104 ps each at SS):
``cfg_threshold``, ``rst_n``, ``scan_in``, ``ctl_dump``, ``sk_flag`` and
``sk_flag_valid`` of u_part1 to u_part3; the same ports of u_part0 read 350
to 361 ps. In run flat-3, with BUFx2 hold buffers in the partition, all 64
budgets were met. So the delay cells that brought the partition under its
utilization target cost the inside share of its inputs: the partition's own
sign-off (setup +6.9 ps against its 545 ps outside budget, an inside share of
about 357 ps) times the inputs with a BUFx4 driving each pin, while in flat
timing the tile's own drivers and wires set the transitions at the pins. That
the delay cells slow down most under the slower transitions at the far
partitions is the likely cause; the paths have not yet been read one by one.
The fix
belongs in the partition's hold repair (delay cells kept off the boundary
inputs, or a setup margin on them), which needs a new partition run.

``make own-checks`` on the routed databases of runs part-8 and tile-5 (the
tile before its ECO) and ``make ir-sum``:

==================  ======================================================  ======
Check               Figure                                                  Result
==================  ======================================================  ======
part floorplan      utilization 53.3% against 54%, 4 chains of 7,503 flops  pass
tile floorplan      1.3998:1, channels 10.08 um, keep-out clear below M8,   pass
                    17 chains with 3,366 flops
corner turn         4 cycles on all 16 paths, flags 48 cycles, one load     pass
scan shift          4 + 17 chains shifted through                           pass
four-state          no control output unknown after reset                   pass
SLVT share          16.6% partition, 19.4% tile (3,498 of 18,055 cells)     pass
pin order           ADC and fabric pins in order at both levels             pass
bank pads           1,924 of 1,924 M4.W.3 markers on a bank supply pin      pass
IR sum              0.412% + 2.398% = 2.810% VDD, 2.754% VSS (limit 3%)     pass
==================  ======================================================  ======
