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
