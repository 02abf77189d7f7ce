==========================================
make signoff from an Empty Build Folder (1)
==========================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` at commit ``a3e0292``, on a new
machine with an empty build folder. The partition was built as run part-11
and the tile as run tile-8. Figures are from the sign-off reports of that run
(``build/signoff/*/report.json``) and the make log.

- Partition line: synthesis 11:33, detailed route 24 min (peak 18.2 GB),
  post-route repair (worst hold 7.8 ps against the 8 ps margin, one cell, 3
  nets routed again), views, all built by 12:41.
- Tile line: detailed route 40 min, threshold swap (one cell, 33 pins still
  over the slew limit), then ``make repair-tile`` stopped with
  ``invalid command name "NULL"``: the slew checker names load pins, and the
  repair looked up a load's instance by its escaped name. The make ended
  there after 7,759 s, peak memory 18.8 GB (sampled each minute).
- The partition's sign-off ran beside the tile's build; the tile's sign-off
  and the project's own checks were started by hand on the database of the
  threshold swap, after the make had stopped.

2 Results
=========

::

    SIGNOFF PASS xcor_part   (run part-11)
        setup +44.6 ps (SS), hold +4.3 ps (FF), +25.5 ps (SS); utilization 53.2%
        IR 0.41%; clock skew 35 ps; DRC 0; 45,753 logic cells
    SIGNOFF FAIL xcor_tile (not signed off): 26 passed; failed: slack, clocks,
        electrical; open: drc   (run tile-8)
        setup +95.3 ps, hold +6.6 ps; IR 2.40% (16.8 mV); power 231.1 mW;
        utilization 65.9%; router violations 0; DRC 1,924 (M4.W.3, tool: row)
        fail slew/func/SS: 33 pins over; worst u_sk_decision/g_subband[2].
             g_input[3].u_capture_gate/u_gate/SE 0.3708 ns (at most 0.32)
        fail slew/func/TT (clocks): 300.72 ps (at most 60),
             u_corner_turn/station3_p0_s0[6]$_DFF_P_/CLK; 1 of 3368 pins over
        fail pending/hold/*: nothing fails under the pending row: remove the row

The tile's hold is met at every corner: the tree built against the routed
partition views closes run tile-7's last endpoint. The slack failure was only
the stale pending row, now removed.

Flat timing (run flat-9, sign-off parasitics of both levels): setup +38.7 ps
at SS, hold +5.0 ps at FF and SS, shift/SS PASS. Budgets: 63 of 64 port
budgets met (u_part3 ``sk_flag_valid`` 374.3 ps inside against 364, the path
has 204.3 ps of slack), 29 of 32 hold budgets met at FF (u_part0 ``scan_in``
12.9 ps, u_part2 ``ct_in`` 14.5 ps, u_part3 ``ct_in`` 10.5 ps, against 15).
The IR sum and the eight own checks (floorplans, corner turn, scan shift,
X-check, SLVT share, pin order, bank pads) pass.

3 The Tile's Slew Misses
========================

The 33 pins are scan-enable loads in u_sk_decision on one net of about 110
pins from a placement buffer already in the fastest threshold. The corrected
repair (driver found from each pin's net, commit after this run) sized it to
BUFx24, which reached 0.99 of the limit on the flow's extraction, so the wire
dominates. Its detailed route of 12 nets, in a copy of the build, read 134 and
then 183 violations in the first pass, met DRT-1231 on a scan-enable pin, and
was stopped after 8 minutes. The net needs splitting by buffering before
routing; not done.

The clock slew miss at TT alone (SS and FF pass on the same pin) has not been
read.

4 Not Done
==========

- The tile's slew fix and the TT clock slew pin.
- The tile's hold to the partition hold budgets (three inputs short).
- The ECO on run part-11, its sign-off, the tile's ECO sign-off, hand-off
  and release 1.0.
- ``make signoff`` end to end without a stop (this run stopped at the tile's
  repair).
