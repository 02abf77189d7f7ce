==============================================
Lyndon-XCOR Correlator Tile: Integration Notes
==============================================

1 Block
=======

The tile ``xcor_tile`` is one hard block of 389.664 x 278.37 um in ASAP7. Four
instances of the hardened partition ``xcor_part`` (86.4 x 194.4 um, ``u_part0``
to ``u_part3``) stand in one row along its south edge, and a band of top logic
with the three dump SRAMs runs along its north edge. Each partition holds four
banks. Tile signals are routed up to M7 and its supplies up to M9, while the
partition stays on M1 to M6. The core clock ``clk`` runs at 1.1 GHz and the
fabric clock ``hclk`` at 500 MHz. The ports, registers and protocols are those
of Lyndon-XCOR Correlator Tile: Interface, sections I-1 to I-6.

The figures of this note come from the runs of release 1.0 laid out again
with the repairs made after it (record ``runs/repairs.rst``), made stage by
stage at the layout inputs of commit ``e7d3c51``. The partition is signed
off (SIGNOFF PASS, run part-15), and so is the partition with the late ECO
(SIGNOFF PASS xcor_part_eco, run eco-10). The tile (run tile-14) passes every
sign-off check but DRC rule M4.W.3, which stands open as a ``tool:`` row (the
README's status says why), so it reads SIGNOFF OPEN and is not signed off;
flat timing across both levels passes (run flat-19). The ECO build's tile
(run eco-11) passes every check but DRC M4.W.3, the same ``tool:`` row; its
``[frozen]`` check passes with the released tile's DEF as its start (section
11), and flat timing across the ECO build passes (run flat-20).

2 Views
=======

``make handoff`` (``handoff.mk``) collects the views of both levels from the
routed databases and from the sign-off runs' extraction. The released build
goes to ``build/handoff/released/`` and the flag-window ECO build of section 11
to ``build/handoff/eco/``, each with the file set below. Every view is rebuilt
from the repository, and none is committed.

=============  ================================  ==============================================
View           Files                             Content
=============  ================================  ==============================================
GDS            ``xcor_tile.gds``,                layout, the tile's with the partition's
               ``xcor_part.gds``                 merged in
LEF            ``xcor_tile.lef``,                abstract with pins and obstructions
               ``xcor_part.lef``
Liberty        ``xcor_<level>_slow.lib``,        timing model at the slow, typical and fast
               ``_typical.lib``, ``_fast.lib``   corners, without derates
Netlist        ``xcor_tile.v``, ``xcor_part.v``  routed netlist
SPEF           ``xcor_<level>_SS.spef``,         parasitics as the sign-off run extracted
               ``_TT.spef``, ``_FF.spef``        them
SDC            ``xcor_<level>_func.sdc``,        constraints by mode, copies of ``sdc/``
               ``xcor_<level>_shift.sdc``
Port budgets   ``xcor_part_port_budgets.csv``    the partition's port budgets, one row per
                                                 port pattern
Pin orders     ``xcor_tile_pins.csv``,           group, name, edge, position and layer of
               ``xcor_part_pins.csv``            every pin
=============  ================================  ==============================================

Each Liberty corner is written in a session of its own, because with several
corners loaded every view would get the slow clock-to-output and hide hold at
the level above. The views carry no derate and no source latency, so the
integrator applies its own. The SDC files take their port reference from
``at_mean_arrival``, which they source from the sign-off tool's installation
(``/opt/signoff/sdc.tcl``), so they are read as they stand only where that
tool is installed. The logs of the view sessions and of the pin order are kept
in ``build/handoff/logs/``.

3 Tile Ports and Timing
=======================

The tile's port budgets are the specification's (``signoff/xcor_tile.limits.toml``)
for the ADC lanes, the dump strobe and the AHB-Lite slave, and the project's
(``signoff/xcor_tile.toml``) for the fabric reset and the scan ports.
``sdc/xcor_tile_func.sdc`` and ``sdc/xcor_tile_shift.sdc`` apply them. Every
delay is counted from the mean clock arrival at the tile's own registers, so the
tile's clock insertion delay is part of the reference. The budgets assume a
``BUFx4_ASAP7_75t_R`` driving every input and 4 fF on every output.

The functional budgets are given below as the largest and least delay outside
the tile.

==================================  ===  ========  ===========  ===========  =============
Ports                               Dir  Clock     Max (ps)     Min (ps)     Set by
==================================  ===  ========  ===========  ===========  =============
``adc0_data`` to ``adc3_data``      in   ``clk``   410          0            specification
``dump_strobe``                     in   ``clk``   455          0            specification
``ahb_hsel``, ``ahb_haddr``,        in   ``hclk``  1,000        0            specification
``ahb_htrans``, ``ahb_hwrite``,
``ahb_hsize``, ``ahb_hwdata``,
``ahb_hready``
``ahb_hreadyout``, ``ahb_hresp``,   out  ``hclk``  1,000        0            specification
``ahb_hrdata``, ``irq``
``hresetn``                         in   ``hclk``  1,000        0            project
``scan_in[15:0]``                   in   ``clk``   182          0            project
``scan_out[15:0]``                  out  ``clk``   182          0            project
``scan_in[16]``                     in   ``hclk``  1,000        0            project
``scan_out[16]``                    out  ``hclk``  1,000        0            project
==================================  ===  ========  ===========  ===========  =============

Chains 0 to 15 keep only 20% of the core period outside, because they cross
the whole tile from the west edge and are static in this mode.
``test_mode`` and ``scan_en`` are held at 0. ``rst_n`` is asynchronous and is
described in section 4.

In shift mode both clocks run at 10 ns and ``test_mode`` and ``scan_en`` are
held at 1. Every data port then keeps 6,000 ps outside (60% of the period) with
a least delay of 0, on ``clk`` for the ADC lanes, ``dump_strobe`` and chains 0 to
15, and on ``hclk`` for the AHB-Lite ports, ``hresetn``, ``irq`` and chain 16.

Both modes carry 27 ps of setup and 8 ps of hold uncertainty on each clock and
a derate of 5%, early and late, on cells and nets.

4 Clocks and Resets
===================

The clocks and resets of the tile are listed below. Their pins are in the
tables of section 6.

===========  ====================================  =======================================
Name         Kind                                  Figure
===========  ====================================  =======================================
``clk``      core clock, north edge, centre        909 ps in ``func``, 10 ns in ``shift``
``hclk``     fabric clock, north edge, west end    2.0 ns in ``func``, 10 ns in ``shift``,
                                                   may stop except across a core reset
                                                   (the Interface's section I-5)
``rst_n``    core reset, asynchronous assertion    synchronized inside, 909 ps bound, held
                                                   low for at least one ``clk`` period
``hresetn``  fabric reset, synchronous             AHB-Lite input budget on ``hclk``
===========  ====================================  =======================================

``clk`` and ``hclk`` are asynchronous, and the chip's constraints must treat them
so. Inside the tile every crossing passes a synchronizer, the held configuration
word or the two-clock dump SRAMs, and is bounded to one core period without a
hold check.

``rst_n`` may be asserted at any time. Its path from the port is bounded to one
core period and carries no hold check, and it is released through the reset
synchronizer, which delivers it to the partitions as a synchronous reset. In
shift mode ``test_mode`` bypasses the synchronizer and ``rst_n`` must be held
static. ``hresetn`` resets the ``hclk`` flops directly as a synchronous reset,
so it must be deasserted synchronously to ``hclk``, as AMBA requires. A reset of
either domain alone acts as the Interface's section I-5 states.

5 Partition Budgets
===================

5.1 Derivation
--------------

Every partition port except the ADC lane, the clock and the test controls is
registered on both sides of the boundary. Of the 909 ps period the partition
takes 40% (364 ps) between its register and the pin, and the tile takes the
other 60% (545 ps), the clock-to-output of its station register and the top wire
included. The ADC lane has no tile register. It gets the tile's 410 ps input
budget plus about 40 ps of top wire, 450 ps in all, which leaves 459 ps inside.
All budgets count from the mean clock arrival at the partition's registers. The
tile's tree is balanced against the insertion delay that the partition's views
publish, so the tile's stations and the partition's registers are clocked
together.

Hold has budgets of its own. A registered input cannot change before the tile
register that launches it has been clocked and its clock-to-output and wire have
passed, so each registered input carries a least input delay, and hold repair
inside the partition works only down to it. The tile repairs whatever its own
tree and wires leave short. Each budget is three quarters of the earliest arrival
that flat timing measured at FF in run flat-5, rounded down to 5 ps, and the
plan (Lyndon-XCOR Correlator Tile: The Plan, section 13) lists the measured
arrivals. The scan inputs take three quarters of the earliest arrival at
u_part1 to u_part3. The scan inputs of u_part0 arrive 20.0 ps before its mean
clock (run flat-5), so the tile's own hold repair must delay them from the
tile's ports.

5.2 Budgets
-----------

The partition's budgets in functional mode are given below as delays outside
the partition, and the least delay of an input is its hold budget. They are set
in ``sdc/xcor_part_func.sdc`` and in the ``[[timing.port]]`` entries of
``signoff/xcor_part.toml``, from which the hand-off's
``xcor_part_port_budgets.csv`` is written.

=============================================  ===  ========  =============  ===========
Ports                                          Dir  Max (ps)  Inside (ps)    Min (ps)
=============================================  ===  ========  =============  ===========
``adc_data``                                   in   450       459            0
``ct_in``                                      in   545       364            15
``scan_in``                                    in   545       364            15
``sk_flag``, ``cfg_threshold``                 in   545       364            25
``sk_flag_valid``, ``dump_req``                in   545       364            40
``ctl_frame_start``, ``ctl_dump``              in   545       364            60
``rst_n``                                      in   545       364            90
``ct_out``, ``sk_sum``, ``sk_sum_valid``,      out  545       364            0
``dump_data``, ``dump_valid``, ``scan_out``
=============================================  ===  ========  =============  ===========

In shift mode (``sdc/xcor_part_shift.sdc``) every boundary port keeps 6,000 ps
of the 10 ns period outside, and the least input delays are those of the table,
because the same tile registers launch.

5.3 Flat-Timing Proof
---------------------

The budgets are proved in flat, extracted timing across both levels.
``make flat-timing`` (``scripts/flat.mk``) runs ``scripts/flat_timing.tcl`` in
four sessions, ``func`` and ``shift`` at SS and at FF, one corner per session.
Each session links the tile's routed netlist with the four partitions flat,
reads both levels' parasitics and the tile's constraints, and measures the mean
clock arrival at each partition's registers. The tile's port delays are counted
from the tile register nearest the tile's own mean, as in the tile's own timing.
The banks get the same 10% derate as in the partition's constraints. Each
session then judges these items:

- ``budget/<partition>/<port>``, at SS: the inside share of each port, counted
  from the first or last cell inside to the partition's mean clock arrival with
  the 27 ps setup uncertainty, must not exceed the budget of section 5.2.
- ``hold_budget/<partition>/<port>``, at both corners: the earliest arrival at
  the first cell inside, less the partition's mean clock arrival, must be at
  least the hold budget.
- ``top_to_partition``, ``partition_to_top`` and ``adc_to_partition``: the
  worst setup and hold slack of the paths across the boundary.

The results below are those of run flat-19, across run tile-14 and run
part-15 with both levels' sign-off parasitics, and of run flat-20, across run
tile-14 with the ECO partition of run eco-10 (record ``runs/repairs.rst``).

=============================  ====================================  ==============================  =====================
Item                           Requirement                           Run flat-19                     Run flat-20 (ECO)
=============================  ====================================  ==============================  =====================
Port budgets, SS               inside share within the budget        64 of 64 met                    64 of 64 met
Largest inside share, SS       at most the budget, 364 ps            303.4 ps (u_part1 scan_out)     303.1 ps
Hold budgets, FF and SS        earliest arrival at least the budget  36 of 36 met                    36 of 36 met
Setup, SS, whole tile          slack at least 0                      +37.2 ps                        +35.8 ps
Hold, whole tile               slack at least 0                      +1.0 ps (SS), +1.8 ps (FF)      +1.1 ps (SS), +1.9 ps (FF)
Setup across the boundary, SS  slack at least 0                      +37.2 ps (u_part3 dump_valid)   +35.8 ps
Hold across the boundary       slack at least 0                      +1.0 ps (SS, partition to top)  +1.1 ps (SS)
=============================  ====================================  ==============================  =====================

Every session passes in both modes. The tightest hold paths run from a
partition's ``ct_out`` into corner-turn station 1: the tile's own timing
against the partition views reads the earliest arc out of a partition 15 to
17 ps later than flat timing does, so only flat timing sees how little they
keep, and the tile's post-route repair takes the leaf clock buffers of two of
those registers to SLVT (run tile-14). The tile gives every partition input
whose driver lies more than 50 um from its pin a ``BUFx4_ASAP7_75t_R`` beside
the pin, as the partition's own runs assume; before that (run flat-11)
u_part3's ``cfg_threshold`` and ``sk_flag_valid`` read 366.3 and 380.7 ps
inside, and now 239.4 and 235.7 ps. The tightest hold budget is u_part2's
``sk_flag``, whose earliest arrival at FF is 31.4 ps against its 25 ps budget
(run flat-19).

6 Pin Order
===========

The pins of both levels are fixed in the floorplan and do not move after it.
The tables are generated by ``scripts/pin_tables.py`` (``make pin-tables``) from
the pin-order CSVs, and ``make check-pin-tables`` fails when the committed tables
differ from the CSVs. ``PIN_TABLE_CSV`` names the folder of the CSVs, by default
``build/handoff``, which holds those written from the placed databases, and
``build/handoff/released`` for a hand-off. Bus bits that follow each other on one
edge and layer are shown as one range, with the positions of its first and last
bit. Positions are pin centres from the block's south-west corner.

6.1 Tile
--------

The ADC lanes enter at the south edge, each below its partition. The clocks,
resets, dump strobe and AHB-Lite slave are on the north edge, the scan inputs
and test controls on the west edge and the scan outputs on the east edge, below
the keep-out.

.. include:: pins_tile.rst

6.2 Partition
-------------

Every partition port is on the north edge except the ADC lane, which enters at
the south.

.. include:: pins_part.rst

7 Floorplan Keep-Out
====================

The 20 x 20 um corner at the tile's north-east (x = 369.664 to 389.664 um,
y = 258.37 to 278.37 um) holds no cell and no wire below M8 (none in run
tile-6). It is reserved for the chip's process and thermal monitor,
which may route on M8 and M9 only where the tile's supply mesh leaves room,
because the M8 and M9 meshes cover the keep-out too.

8 Power
=======

The tile has one supply pair, VDD and VSS. The partition grid is M1 and M2 rails
with M5 and M6 straps, and its supply pins are on M6. The tile adds M7 straps
north-south, which stop at the keep-out, and M8 and M9 meshes over the whole
tile. The tile's M8 straps lie over the partitions' M6 pins.

The tile is fed on M9 at bumps. Sign-off models each rail's bumps on a
43.2 um grid in both directions, the VSS grid offset by 10.8 um east and 21.6 um
north of the VDD grid. Each bump feeds its rail's M9 strap under its 16 um pad at
three points 5.4 um apart (``[power]`` in ``signoff/xcor_tile.toml``). The bump
centres are given below.

=====  ========================  ======================  =====
Rail   x (um)                    y (um)                  Bumps
=====  ========================  ======================  =====
VDD    16.308 to 361.908, 9      21.6 to 237.6, 6 rows   54
       columns
VSS    27.108 to 372.708, 9      43.2 to 259.2, 6 rows   54
       columns
=====  ========================  ======================  =====

Static IR drop is at most 3% per rail. Because the drops of the two levels add
at every partition cell, the limit is split into 0.5% inside a partition and
2.5% at the tile. The tile carries the larger share, because its feed through
M9 and M8 dominates while a partition is fed over its M6 pins a few microns
from every cell. The figures hold for bumps at the modelled points, so the
chip's own grid must add no drop beyond the bump. The measured drops are given
below, the sum by ``make ir-sum``.

==========  =====  ======  ======  ================================
Level       Limit  VDD     VSS     Run
==========  =====  ======  ======  ================================
Partition   0.5%   0.41%   0.39%   part-15
Tile        2.5%   2.40%   2.36%   tile-14
Sum         3%     2.81%   2.75%   part-15 and tile-14
==========  =====  ======  ======  ================================

Sign-off's workload power at the typical corner is 231.1 mW for the whole tile
(run tile-14), of which 226.7 mW is in its macros: the four partitions, as
their views give it, and the three dump register files.

9 Estimated Figures
===================

The banks (``fakeram7_128x64``, four in each partition) and the dump register
files (``fakeregfile_128x64``, three in the tile) have a typical Liberty view
only, and both levels' flows use it at every corner. Neither sign-off
configuration gives them a view of its own. Their ``[[macro]]`` entries name
only the simulation models in ``sim/``, and at the tile the kit's LEF for the
banks, so sign-off reads the kit's typical view too. The figures below rest on
that view and are estimates.

- Timing at SS and FF of every path into or out of an SRAM. Both levels' SDC
  files give the SRAMs twice the 5% derate (0.90 early, 1.10 late on cell
  delay), the partition's for the banks and the tile's for the register files,
  and flat timing gives the banks the same.
- Any arc of the slow and fast Liberty views that passes an SRAM, which holds
  the SRAM's typical timing and, like every arc of the views, no derate.
- The power of every SRAM, which is its typical view's plus 3 mW per instance
  that both levels' limits add (``[power]``), and with it the power and IR-drop
  figures of section 8.

10 Test
=======

In shift mode the tile has 17 chains at 10 ns, ``scan_in[16:0]`` on the west edge
and ``scan_out[16:0]`` on the east edge. Chains 0 to 15 each pass through one
partition chain with a share of the tile's ``clk`` flops, and chain 16 holds the
``hclk`` flops. No chain mixes clocks. Every ASAP7 scan flop has an inverted
output only, so the polarity of a chain depends on the build. The scan-shift
check (``make own-scan-shift``) reports the length and polarity of every chain,
and the test patterns must take them from the build that is handed off.

11 Flag Window ECO
==================

The ECO revision drops a flagged input from the flagged frame and the next two
frames, as Lyndon-XCOR Correlator Tile: Interface, section I-7 specifies and the
plan's section 15.1 designs it. Only the partition's commit logic changes.
``xcor_commit`` gains two registers per input, ``flagged_last`` and
``flagged_before_last``, eight flops in all, which take the spare flops placed
beside the commit logic. The partition's outline, pins and pin order are
unchanged, and so are the ports and registers seen from outside.

The ECO build is made from the released databases in two steps.

- ``make eco-part`` (``eco/eco_part.mk``) synthesizes the patched partition,
  finds the changed registers by comparing its netlist with the released one,
  copies their cones into the routed partition database, routes the nets that
  they touch and writes the GDS and views.
- ``make eco-tile`` copies the tile's routed database, netlist, DEF and
  parasitics unchanged and streams its GDS again with the ECO partition's
  layout inside.

Each ECO sign-off (``signoff/xcor_part_eco.toml``, ``signoff/xcor_tile_eco.toml``)
starts from the released database and holds it frozen: the partition's pins, pin
order, outline and placement (the spare flops keep their places under the new
registers' names), and the tile's netlist, placement, clock tree, pins, pin order
and outline. ``make handoff`` writes the ECO side with the same file set as the
released side and compares the pin orders and outlines of the two.

The ECO therefore changes the GDS of both levels and the partition's netlist,
parasitics and timing views. The tile's database, and with it its netlist, LEF
and pins, is that of the released build, and its Liberty views of the ECO side
are written against the ECO partition's views. On run part-15's database the
ECO added 73 cells and removed 8 (spare flops that take the new registers'
names), moved and resized none and routed 383 nets again (run eco-10, SIGNOFF
PASS xcor_part_eco: setup +44.1 ps, hold +7.5 ps). Each new register takes a
spare scan flop, which joins the nearest chain ahead of a chained flop on
its scan enable, so the ECO build is full scan. The ECO tile (run eco-11)
keeps the released tile's database byte for byte. Its ``[frozen]`` table
therefore starts from the released tile's DEF, written from that database:
sign-off refuses a start that is the final layout's own file. With that
start, sign-off's ``[frozen]`` check passes all six kept items (netlist,
placement, clock tree, pins, pin order and outline) on run eco-11's tile.

12 Speed Grade 1.2 GHz
======================

The 1.2 GHz grade is a drop-in for the released tile. Its outlines, pins, pin
order, floorplan, supplies, test modes, flag window and cycle behaviour at every
port are those of the ECO build (section 11), and its hand-off has the same
file set under the same names (``make handoff-1200``, side ``grade_1200``).
The grade's pin orders equal the tables of section 6. The table gives the
timing that differs.

=======================================  =============  =============
Item                                     Release 1.0    Grade
=======================================  =============  =============
``clk`` period                           909 ps         833 ps
``adc*``, ``dump_strobe`` max delay      410, 455 ps    410, 455 ps
``scan_in[15:0]``, ``scan_out[15:0]``    182 ps         167 ps
``clk``-``hclk`` crossings, ``rst_n``    909 ps         833 ps
Partition registered ports, outside      545 ps         500 ps
Partition registered ports, inside       364 ps         333 ps
Partition ADC lane, outside / inside     450 / 459 ps   450 / 383 ps
Partition hold budgets                   15 to 90 ps    15 to 90 ps
=======================================  =============  =============

The ADC lanes and the dump strobe keep their input delays, because they are
the sources' output timing. The fabric clock, the AHB-Lite and interrupt
delays, and shift mode at 10 ns are unchanged. The grade's constraints are
``sdc/xcor_part_1200_func.sdc``, ``sdc/xcor_tile_1200_func.sdc`` and
``sdc/xcor_tile_1200_shift.sdc``; the partition's shift mode is release 1.0's
``sdc/xcor_part_shift.sdc``, which does not depend on the period.

Flat timing across the grade's tile (run t12-1) and partition (run p12-2)
proves the budgets in both modes at SS and FF (run f12-1, record
``runs/grade_1200.rst``). All 64 port budgets are met, the largest inside
share being 298.5 of 333 ps (u_part1 ``scan_out``) and the ADC lane's at most
272.1 of 383 ps. All 36 hold budgets are met; the tightest is u_part2's
``ct_in`` at 34.1 ps for 15 ps. Setup across the whole tile is +17.0 ps at SS
(the dump strobe) and hold +2.1 ps at FF (a partition output into the SK
decision).

The grade draws 245.2 mW at the typical corner (run t12-1), 6% more than
release 1.0, through the same bumps. The tile's grid is strengthened on its own
layers and feed points: M8 and M9 straps at 2.0 um in place of 1.6 um, and the
M7 straps twice as dense, a VDD-VSS pair every 2.7 um, over the same
partition M6 pins. The measured drops are given below.

==========  =====  ======  ======  =============
Level       Limit  VDD     VSS     Run
==========  =====  ======  ======  =============
Partition   0.5%   0.43%   0.41%   p12-2
Tile        2.5%   1.96%   1.83%   t12-1
Sum         3%     2.39%   2.23%   p12-2, t12-1
==========  =====  ======  ======  =============

An integrator who takes the grade in place of release 1.0 changes the clock
and the constraints above and keeps the placement and the package. The grade's
netlist is its own, so the scan patterns take the chains' lengths and
polarities from the grade's build, as section 10 says.
