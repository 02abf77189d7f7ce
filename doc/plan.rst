=====================================
Lyndon-XCOR Correlator Tile: The Plan
=====================================

1 Design
========

Lyndon-XCOR is the correlator tile of a four-element, dual-polarization imaging
radiometer, one tile per polarization, in ASAP7 at 1.1 GHz (period 909 ps). Each
of the four inputs arrives from its 4.4 GS/s ADC as four 4-bit samples per core
clock cycle, so the tile takes 16 samples per cycle and never stalls.

The tile is four instances of one hardened partition, ``xcor_part``
(``u_part0`` to ``u_part3``), plus top logic in ``xcor_tile``. Partition ``p``
filters input ``p`` into four real 550 MHz subbands and, after the corner turn,
correlates subband ``p`` of all four inputs. It forms 10 products (four auto, six
cross) at ``LAGS`` lags each and sums the second and fourth powers of every input
over 1,024-cycle frames. The top decides one spectral-kurtosis (SK) flag per
input and subband per frame, times integrations from the dump strobe, collects
each finished integration in three dump SRAMs and serves them on a 32-bit
AHB-Lite slave on the fabric clock.

``LAGS`` is the one sizing parameter, in ``xcor_pkg``. It is a multiple of four,
16 as built, and 12 is the only other value the bank and dump maps allow.

``LAGS`` stays at 16, the value that the requirements plan. At 16 lags a
partition's logic cells come to 1.7 times the requirements' estimate of 27,000
(section 2). The lag array scales with ``LAGS``, and removing a quarter of it
gives about 38,000 cells at 12 lags, still about 1.4 times the estimate. That
figure is estimated, not synthesized, because the bank and dump maps are written
out for four lags per bank. No value from 12 to 16 reaches the estimate, and 16
lies within the sign-off size basis of section 2.

The ports, registers and image layout seen from outside are specified in the
interface document (section numbers there are prefixed I-).

2 Units
=======

Every unit is one module in one file. SRAMs, clock gates and synchronizers sit
behind the wrappers listed last. The table gives each unit's cell count as the
architecture plan estimates it and as synthesized with the hierarchy kept (Yosys
statistics of runs part-8 and tile-13). A synthesized count is the module's own
cells, macros and wrapper instances aside, and a wrapper's count is per
instance.

=========  =====================  ===============================================  ========  ===========
Level      Module                 Function                                         Estimate  Synthesized
=========  =====================  ===============================================  ========  ===========
partition  ``xcor_part``          partition top, port registers                    --        293
partition  ``xcor_pfb``           8-branch polyphase filter, 4-point cosine        5,000     3,758
                                  modulation, rounding and saturation
partition  ``xcor_requant``       8-bit to four-level requantizer                  300       206
partition  ``xcor_lag_array``     delay lines, lag products, accumulators,         15,000    29,898
                                  shadow chains
partition  ``xcor_power_sum``     x^2 and x^4 frame sums per input                 4,000     4,955
partition  ``xcor_bank_ctrl``     fixed bank schedule, flush, commit, readout      2,000     9,195
partition  ``xcor_commit``        frame-drop decision from the flags               300       1,276
top        ``xcor_tile``          tile top, reset and port registers               --        32
top        ``xcor_corner_turn``   16 paths of 8 bits, three stations each          1,000     768
top        ``xcor_sk_decision``   SK test of 16 input-subband pairs per frame      5,000     9,252
top        ``xcor_int_timing``    frame counter, strobe, frame and dump broadcast  500       1,712
top        ``xcor_dump_buffer``   dump streams into the dump SRAMs, ownership      1,500     974
top        ``xcor_ahb_slave``     AHB-Lite slave, registers, image window, irq     3,000     1,663
both       ``xcor_sram_128x64``   wrapper of ``fakeram7_128x64`` (1RW)             macro     macro
both       ``xcor_dpram_128x64``  wrapper of ``fakeregfile_128x64`` (1R1W)         macro     macro
both       ``xcor_clock_gate``    integrated clock gate, test enable               small     1
both       ``xcor_sync``          two-flop synchronizer                            small     6
both       ``xcor_pulse_sync``    toggle pulse synchronizer                        small     7
both       ``xcor_reset_sync``    reset synchronizer, bypassed by ``test_mode``    small     6
=========  =====================  ===============================================  ========  ===========

Most of the growth is in the lag array, the bank control and the SK unit. The
planned size of each level is corrected from synthesis as below, against the
requirements' estimates. Logic cells are the cells that the sign-off size check
counts, buffers and ties aside. The tile row counts four partitions and the top.

=========  ========  ===========  ===========  ==============
Level      Estimate  Synthesized  Logic cells  Run
=========  ========  ===========  ===========  ==============
partition  27,000    49,582       45,753       part-8
top        12,000    14,491       13,586       tile-13
tile       120,000   212,819      196,598      part-8, tile-13
=========  ========  ===========  ===========  ==============

Trial synthesis (run r01, before the RTL freeze) gave 45,757 logic cells per
partition. The sign-off size basis is the ``cells`` key of each level's limits,
54,000 for the partition and 24,000 for the top, and the sign-off command allows
1.5 times that (81,000 and 36,000).

3 Timing Reference
==================

All core-side behaviour is stated against one count of ``clk`` edges. Edge 0 is
the first rising edge of ``clk`` at which ``rst_n`` is high, with ``rst_n``
rising at least 100 ps before it. ADC word ``w`` of input ``i`` is the value of
``adci_data`` at edge ``w``. Sample ``j`` of the word lies in bits
``4j+3:4j``, sample 0 is the earliest, and sample index ``n = 4w + j``.

The constants below fix the pipeline. Every one is a parameter of ``xcor_pkg``.

================  =====  =========================================================
Constant          Value  Meaning
================  =====  =========================================================
``FIRST_WORD``    128    ADC word that opens frame 0
``FRAME_CYCLES``  1024   words per frame (M of the SK test)
``BLOCK_CYCLES``  128    products per flush block, 8 blocks per frame
``PFB_LATENCY``   6      edges from the ``adc_data`` register to ``ct_out``
``CT_LATENCY``    4      edges from ``ct_out`` to the ``ct_in`` register
``LAG_OFFSET``    8      ``LAGS``/2, lag frame behind power frame
``SK_SUM_CYCLE``  5      frame cycle of the first ``sk_sum`` word
``FLAG_DELAY``    48     edges from the last ``ct_in`` sample to the flag register
``DUMP_WINDOW``   256    most cycles from ``dump_req`` to the last ``dump_valid``
================  =====  =========================================================

Subband sample ``m`` of an input is the filter output whose newest ADC word is
word ``m``. The partition loads it into ``ct_out`` at edge ``m + 6`` and the
destination partition loads it into ``ct_in`` at edge ``m + 10``. Power frame
``n`` holds subband samples ``m = 128 + 1024n`` to ``128 + 1024n + 1023``.
Frame cycle ``c`` of frame ``n`` is the clock cycle that starts at edge
``138 + 1024n + c``, so the ``ct_in`` register holds sample ``128 + 1024n + c``
during it. A signal presented on a partition input during frame cycle ``c`` is
loaded by the partition's input register at the edge that starts cycle ``c + 1``.

4 Filter Bank
=============

The filter bank splits each 4.4 GS/s input into four real subbands, each
critically sampled at 1.1 GS/s. Subband ``s`` covers 550s to 550(s+1) MHz and is
centred on 275, 825, 1,375 and 1,925 MHz for s = 0 to 3. A 4-point modulation
would place the prototype only at 0, 1.1 and 2.2 GHz, so the bank is a cosine
modulated bank with eight polyphase branches of four taps, and the branch
outputs are folded into a 4 x 8 cosine matrix.

4.1 Arithmetic
--------------

The prototype ``P`` is a 32-tap low-pass (Kaiser window, beta 6, cut-off 275 MHz)
scaled to 9-bit integers. The cosine matrix ``C`` holds
``round(63 cos(pi/4 (s + 0.5)(k - 15.5) + (-1)^s pi/4))`` in 7-bit integers. The
two tables follow.

=====  ==================================
n      ``P[n]``, n = 0 to 31
=====  ==================================
0-7    0, -1, -3, -6, -10, -13, -12, -6
8-15   9, 34, 69, 113, 159, 203, 237, 255
16-23  255, 237, 203, 159, 113, 69, 34, 9
24-31  -6, -12, -13, -10, -6, -3, -1, 0
=====  ==================================

=  ====================================
s  ``C[s][k]``, k = 0 to 7
=  ====================================
0  35, 12, -12, -35, -52, -62, -62, -52
1  62, 35, -35, -62, -12, 52, 52, -12
2  -12, -52, 52, 12, -62, 35, 35, -62
3  52, -62, 62, -52, 35, -12, -12, 35
=  ====================================

With ``x[n]`` the 4-bit signed samples of one input, the subband sample of word
``w`` is computed exactly as follows. Samples before word 0 count as zero.

1. Branch ``k`` (0 to 7): ``v[k] = sum over l = 0..3 of (-1)^l P[k + 8l] x[4w + 3 - k - 8l]``.
   ``|v[k]|`` is at most 2,304 (13 bits signed).
2. Modulation: ``u[s] = sum over k = 0..7 of C[s][k] v[k]``, at most 1,120,480
   in magnitude (22 bits signed).
3. Output: ``y[s] = sat8((u[s] + 2048) >> 12)``, an arithmetic shift with
   rounding half up, saturated to -128 to 127.

Because ``cos`` of the modulation changes sign every eight taps, the factor
``(-1)^l`` folds the 32-tap response of each subband into eight branches of four
taps. The response of subband ``s`` at the centre of any other subband is at
least 46 dB below its response at its own centre. The test of the reference
model holds it to 40 dB.

Uniform random 4-bit input gives subband samples with a standard deviation of
about 32, so saturation is rare and the requantizer's default threshold is 32.

4.2 Pipeline
------------

The filter holds the last eight ADC words. Its pipeline has ``PFB_LATENCY`` = 6
register stages from the ``adc_data`` input register to ``ct_out``: tap products
and branch sums, the cosine matrix in three stages of adder tree, and the
rounding and saturation into ``ct_out``. ``ct_out`` bits ``8s+7:8s`` carry
subband ``s``.

5 Corner Turn
=============

Subband ``s`` of input ``p`` travels from partition ``p``'s ``ct_out`` to
partition ``s``'s ``ct_in`` bits ``8p+7:8p``. Every one of the 16 paths has
exactly three top station registers (S1 above the source partition, S2 above the
destination, S3 at the destination's pins), so the latency from the ``ct_out``
register to the ``ct_in`` register is 4 cycles on every path, within the limit of
5. The spare cycle is margin and is never used to absorb skew. The four paths
that stay in one partition column (p = s) keep their three stations too.

6 Requantizer and Lag Products
==============================

6.1 Requantizer
---------------

Partition ``s`` requantizes sample ``y`` of input ``i`` with the 8-bit unsigned
threshold ``T`` from ``cfg_threshold`` bits ``8i+7:8i``. The four levels follow.

=================  =====
Condition          Level
=================  =====
y >= 0 and y >= T  +3
y >= 0 and y < T   +1
y < 0 and y > -T   -1
y < 0 and y <= -T  -3
=================  =====

The partition loads ``cfg_threshold`` in the cycle that ``ctl_frame_start`` is
presented. Each sample is therefore requantized with the threshold of the
integration that holds its power frame. Samples before frame 0 use the reset
value, 32 for every input.

6.2 Products
------------

Products are numbered as the table shows. Auto products come first, then cross
products in order of (i, j).

======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
q       0      1      2      3      4      5      6      7      8      9
======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
(i, j)  (0,0)  (1,1)  (2,2)  (3,3)  (0,1)  (0,2)  (0,3)  (1,2)  (1,3)  (2,3)
======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

Let ``a_i[t]`` be the level of sample ``t`` of input ``i`` and ``h`` =
``LAGS``/2. Lag ``k`` (0 to ``LAGS``-1) of product ``q`` at product time ``t``
is the following.

* Auto, q = 0 to 3: ``a_i[t - h] a_i[t - h - k]``, lag k.
* Cross, q = 4 to 9: ``a_i[t - h] a_j[t - k]``, lag k - h (from -h to h-1).

The centre operand ``a_i[t - h]`` sits at delay ``h`` on every product. Each
input's delay line therefore holds 3h taps (delays 0 to 23 at ``LAGS`` = 16),
so auto lags reach 15 samples behind the centre and cross lags 8 ahead and 7
behind. Every tap is registered and the undelayed level is replicated, because
one level fans out to every lag of four products. The product of two levels is
one of +-1, +-3 and +-9.

6.3 Frames of Products
----------------------

Lag frame ``n`` holds product times ``t = 136 + 1024n`` to ``136 + 1024n + 1023``.
It is ``h`` samples behind power frame ``n``, so the centre operand of every
product lies in the frame whose flags decide it. The other operand can reach
into the frames on either side, up to ``LAGS``-1 samples back (auto) or ``h``
samples ahead (cross). The reference model forms products exactly so.

Every lag has a 12-bit signed accumulator that adds one product per cycle, a loop
that closes in one cycle. Lag frame ``n`` is split into eight blocks of 128
product times. At the end of each block every accumulator copies into its shadow
register in the same cycle and restarts from the next product, so no product is
lost or counted twice. A block sum is at most 128 x 9 = 1,152, within 12 bits.
The shadow registers of each bank form a chain that shifts one 64-bit word
(four 16-bit partials) into that bank's read-add-write of the current frame
buffer. A frame sum is at most 9,216, within 16 bits.

7 Power Sums and SK Test
========================

Partition ``s`` sums, for each input ``i`` and power frame ``n``, ``S1`` (the sum
of ``y^2``, 25 bits unsigned) and ``S2`` (the sum of ``y^4``, 39 bits unsigned)
over the 1,024 8-bit samples of the frame. The word ``{S2, S1}`` of input ``i``
leaves on ``sk_sum`` in frame cycle ``5 + i`` of the next frame, with
``sk_sum_valid`` high.

The top flags input ``i`` of subband ``s`` in frame ``n`` when the SK ratio
``R = M S2 / S1^2`` (M = 1,024) lies outside the window ``[L, H]`` held as Q4.12
numbers (``L`` = ``SK_LOW``/4096, ``H`` = ``SK_HIGH``/4096). The test needs no
divider. With ``A = S2 * 2^22`` and ``B = S1^2``, the flag is set exactly when
``A < SK_LOW * B`` or ``A > SK_HIGH * B``. A frame of all-zero samples gives
``A = B = 0`` and is not flagged. Gaussian noise gives R near 3, a steady tone 1.5
and pulsed interference far above 3. The defaults are ``SK_LOW`` = 0x2000 (2.0)
and ``SK_HIGH`` = 0x4000 (4.0).

All 16 flags of frame ``n`` are loaded into the partitions' flag registers on one
edge, ``FLAG_DELAY`` = 48 edges after the ``ct_in`` register loaded the frame's
last sample. That is 48 cycles after the frame ends, within the limit of 64.
Partition ``s`` receives the four flags of its subband on ``sk_flag[i]``.

8 Commit and Integration
========================

8.1 Frame Decision
------------------

Product ``q`` = (i, j) of lag frame ``n`` is committed into the current
integration unless input ``i`` or input ``j`` is flagged in power frame ``n``.
A committed frame adds the frame buffer into the 32-bit integration sums of the
product's lags and adds one to the product's committed-frame counter. The power
sums of an unflagged input are added into its integration statistics (``S1`` in
42 bits, ``S2`` in 56 bits). The commit of frame ``n`` starts in frame cycle 47
of frame ``n + 1``.

8.2 Integrations
----------------

Integration 0 begins with frame 0 after a core reset. An integration ends with
frame ``n`` when ``dump_strobe`` is high at any edge ``e`` whose word lies in
frame ``n`` (``128 + 1024n <= e <= 128 + 1024n + 1023``), or when it holds
``MAX_FRAMES`` frames. Strobes within one frame count as one, and strobes before
edge 128 are ignored. The next integration begins with frame ``n + 1``. A frame
ends at the edge that loads its last word.

``MAX_FRAMES`` is 1 to 131,072 (default 131,072). It bounds every lag sum to
131,072 x 9,216 < 2^31, so no 32-bit sum can wrap, and the counters and power
statistics fit their fields.

The first commit of an integration writes every word of its set, zero for a
dropped product or statistic, and later commits add. The banks therefore need no
clearing after reset, and a dropped product never inherits an older integration.
When the integration's last frame has been committed, the two integration sets
swap.

8.3 Configuration
-----------------

Each integration runs with one configuration: the thresholds, the SK window and
``MAX_FRAMES``. It is the newest copy that the core had received from the fabric
side before the edge of the integration's first word. The copy crosses to the core
as I-3.3 describes and is held in a receive register set.

At the first word of every frame ``n`` (edge ``128 + 1024n``, the end of frame
cycle 1013 of frame ``n - 1``) the core takes the newest copy received before that
edge into a second register set, if one has arrived since the last take. Nine
edges later, at the end of frame cycle 1022, it applies the taken copy if frame
``n`` begins an integration, and the partitions load the thresholds with
``ctl_frame_start`` (6.1). A copy that arrives in those nine edges therefore
cannot replace the copy about to be applied, and it waits for the next take.

The core holds ``config_waiting`` high from the edge that acknowledges a copy
until it has applied the newest one. The level reaches the ``hclk`` domain through
a two-flop synchronizer, and ``CFG_PENDING`` clears once no write waits to be
sent, no copy is in flight and ``config_waiting`` is low. The acknowledge and
``config_waiting`` change at the same edge but can leave their synchronizers one
``hclk`` cycle apart, so a copy counts as in flight for one more cycle after its
acknowledge arrives.

9 Banks
=======

9.1 Bank Map
------------

Each partition has four 128 x 64 single-port banks. Bank ``b`` holds lags
``bLAGS/4`` to ``(b+1)LAGS/4 - 1`` of every product and the statistics of
input ``b``. At ``LAGS`` = 16 a frame-buffer word holds four 16-bit partials
(lag 4b+e in bits ``16e+15:16e``) and an integration word holds two 32-bit sums.
The map of one bank follows.

======  =====  ========================================================
Words   Count  Content
======  =====  ========================================================
0-9     10     frame buffer 0, word q = product q
10-19   10     frame buffer 1
20-39   20     integration set 0, word 2q + e holds lags 4b+2e, 4b+2e+1
40-59   20     integration set 1
60-63   4      statistics set 0
64-67   4      statistics set 1
68-127  60     not used
======  =====  ========================================================

A statistics set of bank ``b`` holds ``S1`` of input ``b`` (word 0), ``S2`` of
input ``b`` (word 1) and the committed-frame counters: word 2 carries the
counters of products ``b`` (bits 31:0) and ``b + 4`` (bits 63:32), and word 3
that of product ``b + 8`` for banks 0 and 1. Frame buffers alternate by frame,
integration and statistics sets by integration.

9.2 Bank Schedule
-----------------

Every bank follows one fixed schedule, driven by the frame cycle, so no request
can meet another on a bank and there is no arbitration. All four banks make the
same access in the same cycle, and only the readout enables one bank at a time.
An access in frame cycle ``c`` is sampled at the edge that ends it.

There are eight flushes per frame, ``j`` = 0 to 7, each at block cycle
``k = c - 128j``. Flush 0 adds block 7 of lag frame ``n - 1``, and flushes 1 to 7
take blocks 0 to 6 of lag frame ``n``. Flush 1 writes instead of adding, so its
read slots stay empty. The accumulators restart and the shadows load at the end
of block cycle 10, and the shadow chains shift at the ends of block cycles 11,
13, and so on up to 27. The flush slots follow.

=================  ==========================================================
Block cycle ``k``  Access
=================  ==========================================================
10 + 2q            read frame-buffer word ``q`` (q = 0 to 9)
13 + 2q            write frame-buffer word ``q``, three cycles after its read
=================  ==========================================================

The commit of frame ``n - 1`` runs in frame ``n``, cycles 47 to 104. With
``u = c - 47`` its slots are the following. The integration and statistics reads
are skipped on the first commit of an integration, whose writes carry the frame's
values alone (zero where the frame is dropped).

======  ===============================================
``u``   Access
======  ===============================================
5q      read frame-buffer word ``q`` of frame ``n - 1``
5q + 2  read integration word ``2q``
5q + 4  read integration word ``2q + 1``
5q + 6  write integration word ``2q``
5q + 8  write integration word ``2q + 1``
50, 52  read ``S1``, ``S2``
54, 56  write ``S1``, ``S2``
55, 57  write counter words 2 and 3
======  ===============================================

A commit read-add-write writes four cycles after its read, so the 32-bit and
64-bit carries can be split over two cycles. The counters update at the end of
cycle 49 and the sets swap at the end of cycle 105. Flushes and the commit take
216 slots per frame per bank. The readout takes any other slot, one bank per
stream word (two banks for a counter word), 93 slots in all. Assertions in
``xcor_bank_ctrl`` check that no two accesses meet on one bank in one cycle and
that nothing touches a word between its read and its write.

9.3 Readout
-----------

After ``dump_req`` the partition streams its finished set on ``dump_data``, one
64-bit word per ``dump_valid``, in the order of section I-4, using the slots that
flushes and commits leave free. The first word can appear six cycles after
``dump_req`` is presented. Started in frame cycle 127 the stream takes 118
cycles, and from any start cycle at most 194, within ``DUMP_WINDOW`` = 256. The top asks the partitions in turn, starting at frame
cycle 128 of the frame after the integration ends, so all four streams end within
that frame. The finished set can be written again at the earliest by the first
commit two frames later, so every strobe spacing of one frame or more is safe.

10 Dump Image and Ownership
===========================

The finished integration of all four partitions and a header form one dump image
of 384 64-bit words in three two-clock 128 x 64 SRAMs, written on ``clk`` and
read on ``hclk``. The core side owns the image while it writes it. The fabric side
owns it from the interrupt until the host releases it with the image's number.
An integration that ends while the image is being written or is owned by the host
is discarded and counted in the next image's header. The layout is in I-4.

11 Clocks, Resets and Modes
===========================

The clocks, resets and modes below are fixed names for every file and for the
sign-off limits.

===========  ==========================  =======================================
Name         Kind                        Figure
===========  ==========================  =======================================
``clk``      core clock                  909 ps in ``func``, 10 ns in ``shift``
``hclk``     fabric clock, asynchronous  2.0 ns in ``func``, 10 ns in ``shift``
``rst_n``    core reset, asynchronous    synchronized at the top, delivered to
             assertion                   the partitions as a synchronous reset
``hresetn``  fabric reset                synchronous reset of the ``hclk`` flops
``func``     mode                        functional
``shift``    mode                        scan shift, ``test_mode`` = 1,
                                         ``scan_en`` = 1
===========  ==========================  =======================================

Every flop that can be scanned has a synchronous reset or none, because no ASAP7
scan flop has an asynchronous reset. Only the core reset synchronizer uses
asynchronous flops, and ``test_mode`` bypasses it. Clock gates (``ICGx*``
cells behind ``xcor_clock_gate``, test enable on ``scan_en``) gate the shadow
chains, the SK unit, the dump path and the AHB register file.

Configuration crosses from ``hclk`` to ``clk`` as a held word with a toggle
handshake, and the core returns the level ``config_waiting`` (8.3). The image
ready and release events cross by toggle synchronizers, and the dump image through
the two-clock SRAMs under the ownership handshake. Each domain's reset reaches the
other through a synchronizer and returns that side's end of every handshake to
its reset state. I-5 states what a reset of either domain alone does. The table
lists every crossing.

==================================  ===========  ===================  =================================
Instance                            Direction    Signal               Kind
==================================  ===========  ===================  =================================
``u_sync_core_reset``               to ``hclk``  ``core_reset_hold``  two-flop synchronizer, level
``u_sync_fabric_active``            to ``clk``   ``fabric_active``    two-flop synchronizer, level
``u_sync_config_request``           to ``clk``   ``config_request``   two-flop synchronizer, toggle
``u_sync_config_acknowledge``       to ``hclk``  ``config_received``  two-flop synchronizer, toggle
``u_sync_config_waiting``           to ``hclk``  ``config_waiting``   two-flop synchronizer, level
``u_pulse_image_ready``             to ``hclk``  ``image_ready``      toggle pulse synchronizer
``u_pulse_image_release``           to ``clk``   ``image_release``    toggle pulse synchronizer
``u_ahb_slave``                     to ``clk``   ``held_*``           held word, stable while in flight
``u_dump_ram0`` to ``u_dump_ram2``  to ``hclk``  image                two-clock register files
==================================  ===========  ===================  =================================

12 Floorplan
============

12.1 Partition
--------------

The partition outline follows from its expected routed area, measured as
standard cells (clock tree, repair buffers and taps included, fill and decap
excluded) and macros over the core. The plan's first estimate of 4,755 um^2 of
scan netlist gave 72 x 184 um. Trial synthesis (run r01) gave 7,154 um^2 of scan
netlist and 1,376 um^2 of banks, which filled 65% of that core before
placement. At 86.4 x 216 um the placed and clock-tree database held about
8,920 um^2, 48% of its core. At the target of 54% that is a core of about
16,500 um^2, or 191.5 um of height at the same width. The height is rounded up to
194.4 um, a multiple of the M6 strap pitch (10.8 um), of the bank grid (2.16 um)
and of the rows (0.27 um). The width of 86.4 um stays, because the tile's M8
straps lie over the partitions' M6 pin straps. The outline is therefore
86.4 x 194.4 um, and it is fixed at RTL freeze.

The four banks stand in one column along the east edge with their pins facing
west, toward the bank control, the commit logic and the lag array, because every
flush and commit moves data between the accumulators and the banks. They stand
2.16 um (one step of the bank grid) apart, with no row in the gaps: abutted, a
bank's lowest pin lies within the wide-metal spacing of the M4 obstruction of the
bank below, and the router left a spacing marker at each such pin (run part-4).

Every port except ``adc_data`` is on the north edge, and the ADC lane enters at
the south. The filter bank is placed at the north-west, below its ``ct_out``
pins, and not at the south beside the ADC pins as the architecture plan has it.
The placer puts it there without a fence, and it is kept there because the 16
ADC bits then travel the height of the partition instead of the 32 corner-turn
bits. The ADC port register is placed about half way up, so the lane crosses in
two register stages. The requantizer stands at the north edge below the
``ct_in`` pins, and the power sums at the north-east below ``sk_sum``. Partition
signals and supplies stay on M1 to M6.

The table gives the position of each unit in the routed database of run part-8,
as the mean of its cell centres from the south-west corner and the band of height
that holds the middle 80% of them (the four centres for the banks). The
partition-level cells are mostly the hold cells, buffers and inverters that the
flow adds outside the units, with the port registers.

=====================  ======  ======  ======  ===========  ==================================
Unit                   Cells   x (um)  y (um)  y band (um)  Position
=====================  ======  ======  ======  ===========  ==================================
``u_requant``          202     26.0    189.2   188 to 192   north edge, below ``ct_in``
``u_power_sum``        4,767   60.1    174.1   160 to 188   north-east
``u_pfb``              3,645   18.5    170.3   156 to 185   north-west, below ``ct_out``
``u_bank_ctrl``        9,256   59.5    108.6   60 to 152    west of the banks
``u_commit``           1,214   49.4    100.5   67 to 143    between lag array and bank control
``u_lag_array``        27,641  25.3    76.4    20 to 140    west half, south and middle
banks                  4       77.9    96.1    61 to 132    east edge, one column
ADC port register      16      17.7    104.2   102 to 106   half way up, west
partition level        4,242   33.9    108.4   29 to 192    spread over the core
=====================  ======  ======  ======  ===========  ==================================

The ``ct_out`` pins lie at a mean x of 20.0 um and the ``adc_data`` pins at
34.2 um. The ADC port register is counted in the partition-level row.

12.2 Tile
---------

The tile is 1.4 times as wide as it is tall. The four partitions stand in one row
along the south edge in input order, all in orientation R0, so each ADC lane
enters straight below its partition. The channels between partitions are plain
(routing and repeaters only), 10.08 um wide against a limit of 12. A band along the
north edge holds all top logic. Its west part holds the AHB slave and the
``hclk`` logic near the AHB pins, then the three dump SRAMs (R0, pins facing
west), then the SK unit and the integration timing, with the corner-turn
stations above each partition column. With 7 um margins east and west and
10.08 um channels, the tile is 4 x 86.4 + 3 x 10.08 + 14 = 389.664 um wide, so
1.4:1 makes it 278.37 um tall. A 5 um south margin and the 194.4 um partitions
leave a band of 79 um with no north margin, which holds the 33.6 um dump SRAMs
with room for the top logic beside them.

A 20 x 20 um keep-out at the north-east corner is left for the process and
thermal monitor. It holds no cells and no wire below M8. The band's east end is
routed below it, so the stations of partition 3 sit west and south of it. Over a
partition the top can route only on M7, which is vertical, so every horizontal
top route runs in the band or the channels.

13 Timing Budgets
=================

Corner-turn and control ports are registered on both sides of the partition
boundary. The partition takes 40% of the period (364 ps) from its register to an
output pin and 40% from an input pin to its register, and the top takes the
remaining 60% (545 ps) of each path, including the station register's
clock-to-output and the top wire. The ADC lane gives the partition about 450 ps
of input delay: the tile's 410 ps plus the top's wire. All budgets count from
the mean clock arrival at the partition's registers. The tile tree is balanced
against the insertion delay that the partition publishes, so top stations and
partition registers are clocked together. The budgets are proved in flat,
extracted timing across both levels.

Hold has budgets of its own. A registered input cannot change before the tile
register that launches it has been clocked and its clock-to-output and wire
have passed, so the partition's constraints give each registered input a least
input delay, and hold repair inside the partition works only down to it. The
tile repairs whatever its own tree and wires leave short, because it sees the
whole path. Each budget is three quarters of the earliest arrival that flat
timing measured at FF on run tile-5 with run part-8 (run flat-5), rounded down
to 5 ps. The table below gives them.

===================  ===============  ===========
Inputs               Earliest (ps)    Budget (ps)
===================  ===============  ===========
``ct_in``            21.3             15
``sk_flag``          35.0             25
``cfg_threshold``    37.7             25
``sk_flag_valid``    55.5             40
``dump_req``         58.8             40
``ctl_*``            81.2             60
``rst_n``            126.4            90
``scan_in``          23.3             15
===================  ===============  ===========

The ADC lane keeps a least delay of 0 ps: it comes from the tile's ports with no
register between, its earliest arrival falls 21.6 ps before u_part0's mean clock
arrival, and the ADC's own hold is the tile's port budget. The scan inputs also
come from the tile's ports with no register between, and hold on them matters
in shift. Until run part-9 they kept 0 ps as well, so the partition put one or
two HB4xp67 on each, and their inside share came to 406.8 and 421.1 ps at
u_part2 and u_part3 against 364 ps (run flat-6). Their budget is now three
quarters of the earliest arrival at u_part1 to u_part3 (23.3 ps at u_part1); the
tile delays u_part0's inputs, whose earliest arrival is 20.0 ps before the mean
clock, from its own ports. Flat timing checks every budget at both corners.

The partition's timing views carry its true hold requirement at each input, and
not the budget: where the partition has hold slack inside, the view asks that
much less of the tile. On run part-11 that slack is 30 to 42 ps at FF on the
``ct_in`` and ``scan_in`` inputs and up to 68 ps on ``rst_n``, so a tile that met
every view still launched three inputs 0.5 to 4.5 ps earlier than their 15 ps
budget (run flat-9). The partition's build therefore writes its hold slack at
each registered input (``flow/scripts/hold_slack.tcl``, part of
``make abstract-part``), and the tile's flow adds it to the view's requirement
at each partition pin by a flow-only ``set_min_delay`` of that value, which
OpenSTA adds to the pin's hold check. The tile's hold repair then works to the
budget. Sign-off and flat timing read neither.

The tile's port delays count from the register that ``at_mean_arrival`` takes
as the clock's reference, the one nearest the mean arrival, and that choice is
made as the constraints are read. Sign-off reads them after its parasitics,
one corner a session. Until run tile-10 the flow's scripts read them before
the parasitics, so the flow counted ``dump_strobe`` from a register 12 ps later
at FF than sign-off's, read hold into ``u_int_timing/strobe_q`` as met at
+4.1 ps and left it, where sign-off read -7.76 ps (run tile-9). The scripts now
read the parasitics first. With the slow and fast corners loaded together, the
flow's register still need not be the one that sign-off takes at each corner:
registers within 1 ps of the mean differ by up to 3.6 ps in their early arrival
(tile-9, SS). A flow-only allowance (``flow/scripts/port_reference.tcl``) adds
the earliest and latest of them to the ports' least and largest delays, so
each port check in the flow is at least as hard as sign-off's. Read in the same
order, the partition's own hold slack at each input is 5.3 ps smaller than
run part-12's abstract first wrote, and the tile's repair asks that much more
at each partition pin.

Every partition input whose driver lies more than 50 um from its pin at global
placement gets a ``BUFx4_ASAP7_75t_R`` of its own beside the pin, as the
partition's own runs assume (137 pins on tile-9's placement). The inputs
``cfg_threshold`` and ``sk_flag_valid`` of u_part3 were driven over about
195 um of wire, and their inside share read 366.3 and 380.7 ps against the
364 ps budget in run flat-11.

14 Power
========

The partition grid is M1 and M2 rails with M5 and M6 straps, pins on M6, and M4
and M5 connections over the banks. The tile grid adds M7 straps north-south, and
M8 and M9 meshes over the whole tile, the keep-out included (M7 stops at it).
The M7 straps cross the partitions' M6 pin straps and the tile's M8 straps, so
that every V6 and V7 array stands at a crossing, no wider than the M7 strap. Tile
M8 straps keep the partitions' M6 pitch and positions. Static IR drop is at
most 3% per rail in total, counting 3 mW per SRAM. Because the drops of the two
levels add, the limit is shared out as 0.5% inside a partition and 2.5% at the
tile. The tile carries the larger share because its feed through M9 and M8
dominates, while a partition is fed over its M6 pins a few microns from every
cell. The tile is fed at modelled bump points on M9, never over every strap.

The table gives the straps of both levels. VDD and VSS alternate on every layer.

=====  ============================  ==========================================
Layer  Partition                     Tile
=====  ============================  ==========================================
M5     0.312 um pairs every 2.7 um   same, in the band and channels
M6     0.288 um every 5.4 um,        0.288 um every 2.7 um, first at the
       pins                          partition's positions
M7     none                          0.544 um every 2.7 um, north-south
M8     none                          1.6 um every 5.4 um, at the partition's M6
                                     positions
M9     none                          1.6 um every 10.8 um, north-south
=====  ============================  ==========================================

Each rail's bumps stand 43.2 um apart in both directions, and the VSS array
is offset from the VDD array by 10.8 um east and 21.6 um north. A bump's 16 um pad
feeds its rail's M9 strap, which sign-off models as three source points 5.4 um
apart on that strap (``[power]`` in the tile's sign-off configuration).

15 Test and Late Change
=======================

Scan is full, with four chains per partition and 17 at the tile. Chains 0 to 15
each pass through one partition chain with a share of the top's ``clk`` flops,
and chain 16 holds the ``hclk`` flops. No chain mixes clocks or ends on a
synchronizer's first stage.

The late change (a flagged input also drops its next two frames) enters
``xcor_commit`` as an ECO on the signed-off database, keeping the partition
outline, its pins and the top. Spare cells (flops and gates with tied inputs) are
placed beside the commit logic from the first placement.

15.1 Flag Window ECO
--------------------

The ECO revision drops a flagged input from the flagged frame and the next two
frames, as I-7 specifies with its counters and its outcome wherever it meets
another rule. The released revision stays as built, and the ECO is applied to
its signed-off partition database.

The rule acts in the frame decision of 8.1 and nowhere else. ``xcor_commit``
keeps the flags of each input's two previous frames, eight flops in all. They
shift whenever ``flag_valid`` is high, which is once per frame in frame cycle 47
of the frame after the one tested, and only the partition's ``rst_n`` clears
them. An integration end never clears them, so a window carries across the
boundaries of 8.2. For each input the frame-decision register loads the new flag
ORed with the two held flags instead of the flag alone. Everything behind that
register is unchanged: ``keep_product``, ``keep_input``, the counters, the zero
writes of a first commit, the bank schedule, the ports and the outline.

The reference model applies the rule when its option ``eco_flag_window`` is
set, and ``tb/gen_cases.py --eco`` writes the vectors of the ECO runs to
``tests/cases/eco_<run>/``.

The ECO runs of the testbench are listed below with the clauses that they
exercise. Every image that a run dumps is read, at least over its power
statistics, committed-frame counters and header.

======================  =======================================================  ===================
Run                     Checks                                                   Clauses
======================  =======================================================  ===================
eco_flags               the flags run under the rule: coinciding flags, flags    I-7.1, I-7.3
                        in consecutive frames, flags of single subbands, bursts
                        at a frame edge
eco_single_flag         one flag with kept frames ``n - 1`` and ``n + 3``, a     I-7.1, I-7.2, I-7.3
                        flag in one subband of another input, ``hresetn``
                        inside both windows
eco_flag_spacing        two flags one, two, three and four frames apart, one     I-7.1, I-7.2
                        pair on each input
eco_last_frame          flags in the last three frames of an integration that    I-7.2, I-7.3
                        a strobe ends, carried into the next under a new SK
                        window
eco_frame_limit         flags in the last frames of integrations that            I-7.3
                        ``MAX_FRAMES`` ends, alone and together with a strobe
eco_core_reset          ``rst_n`` with both held flags of an input set, then     I-7.3
                        flags in frames 0 and 1 after it
eco_short_integrations  one window through a discarded integration of two        I-7.3
                        frames and a dumped one of one frame, which holds zero
                        for the dropped input
======================  =======================================================  ===================

16 Verification
===============

16.1 Reference Model and Bench
------------------------------

The reference model (``model/xcor_model.py``) computes every image word of the
tile from the ADC words, the strobes, the configuration writes and the resets,
bit for bit from this plan. Its tests hold the filter's rejection and check
hand-derived cases of every step. The testbench (``tb/xcor_tile_tb.sv``) was
written from this specification alone. It drives the tile's ports, reads every
image through the AHB-Lite slave and compares it with the vectors that
``tb/gen_cases.py`` writes from the model. Its runs are listed below.

==============  ===================================================================
Run             Checks
==============  ===================================================================
workload        random traffic over three integrations, every image, throughput
impulses        an impulse on each input through all 16 corner-turn paths, lag-zero
                alignment, a tone at each subband centre
flags           flags on one and on several inputs, coinciding and disjoint flags
                with the per-product counts, bursts at a frame edge
strobes         strobes before edge 128, in consecutive frames and twice in one
                frame, ``MAX_FRAMES`` without a strobe, discards
ahb             every transfer shape and ERROR case of I-3
hresetn         ``hresetn`` alone while an image is written and while it is owned,
                a transfer in the first cycle after, the reset configuration
rst_n           ``rst_n`` alone while an image is written and while it is owned,
                after two configuration writes, first-cycle access, an input
                flagged for a whole integration after reset
config          configurations applied at integration boundaries, ``CFG_PENDING``,
                the comparison edges of the SK window and the thresholds
carries         carries through the 16-bit chunks of the statistics adders
power_up        the core running from a random simulator state with ``rst_n``
                high, then its first reset, ``hresetn`` released after it, an
                image
sk_edge         an SK test just past ``SK_HIGH``, decided by a carry that bits 16
                and 17 of the compare stop
boundary_races  configuration writes from 11.7 ns before to 0.3 ns after an
                integration's first word and after core resets (8.3, I-3.3),
                ``CFG_PENDING`` held while a copy waits for the next boundary and
                cleared within its bound, ``hresetn`` 2.27 and 2.35 ns before
                frames where integrations end (I-5)
==============  ===================================================================

The workload run measures 16.00 samples per cycle: every sample of its frames
reaches a checked image, and the tile never stalls. The ECO build's bench runs
``eco_boundary_races`` as its eleventh run.

``make reset-sweep`` (``tb/reset_sweep.py``, outside CI) runs the bench once
with one ``rst_n`` pulse at each of the 1,024 ``clk`` cycles of a frame around
an integration end and once with one ``hresetn`` pulse at each of its 466
``hclk`` cycles, with ``MAX_FRAMES`` 1 and every image released at once, and
fails on any assertion or image mismatch. Its pulses disturb the images around
them, and only the images before a pulse and one after it are compared. The
hresetn fault of the dump buffer's check showed at one ``hclk`` position of the
466 and at one of the two positions of ``boundary_races``, so both catch it only
in a window of about 20 ps. No run answers a zero-wait configuration write whose
address phase meets the rise of ``CORE_RESET`` (review row T-2).

The sign-off's mutants that survive these runs are listed below with the reason
that no run of the bench reaches them. No run deposits a value inside the
design, because the mutant and gate-level builds are flat netlists and the
sign-off's bench rules do not let a bench reach inside the design under test.
Neither long counter (part 0, tile 3) can be started near its wrap through the
register interface either: no AHB-Lite register writes a committed-frame count
or the frame counter, and a register that did would be an RTL change after the
freeze made only to reach a mutant. Partition mutants 13, 16, 18 and 90 change
the partition's behaviour only for inputs that the tile never gives it (frame
starts off their 1,024-cycle period, a reset of one edge), and the bench drives
the tile's ports alone, so they survive as unobservable from the tile. The bars
allow for them: the partition catches 26 of 30 and 19 of 20 control mutants
(run part-15), the tile 29 of 30 and 20 of 20 (run tile-14).

=====  =========  ==============================================================
Level  Mutant     Why it survives
=====  =========  ==============================================================
part   0          bit 15 of a committed-frame count: 32,768 frames, about 30 ms
                  of simulation
part   13         reset value of ``plan_cycle``: only block ends before frame 0
                  move, and frame 0's first flush drops those sums; it shows
                  only if ``ctl_frame_start`` leaves its 1,024-cycle period
part   16         ``scheduled`` kept through reset: every reset that the tile
                  gives the partition lasts at least two edges and clears it
part   18         ``shift_next`` one cycle late for one product: the shadow
                  chain still shifts before the flush; off-period frame starts
                  only
part   90         filter history kept through reset: refilled long before word
                  128, where frame 0 starts
tile   3          frame counter bit past 512 frames: about 0.48 ms of
                  simulation, and the counter cannot be written over AHB-Lite
=====  =========  ==============================================================

The 1.2 GHz grade's bench is the late change's eleven runs, and the bench is fixed
from the grade on, so a mutant that survives it gets no new run. Its partition
draw is the same as release 1.0's and leaves the same five survivors (run
p12-2). Its tile draw catches 26 of 30 and 20 of 20 control mutants (run
t12-1) and leaves the four below. The reasons given for 7, 14 and 32 are read
from the RTL and the runs' stimulus, and were not confirmed by a probe.

=====  =========  ==============================================================
Level  Mutant     Why it survives the grade's bench
=====  =========  ==============================================================
tile   3          as in release 1.0: frame counter bit past 512 frames
tile   7          bit 31 of a partial product of the SK test's squaring: no
                  run's power sums are large enough to reach it
tile   14         bit 2 of u_part2's requantizer magnitude inverted: the runs'
                  thresholds and samples at that partition leave every level
                  decision the same
tile   32         a block propagate term of the SK sum's carry stuck at 1: no
                  run carries across that block; release 1.0's ``sk_edge`` run,
                  which is not among the late change's runs, aims at such
                  carries
=====  =========  ==============================================================

16.2 Project Checks
-------------------

The sign-off command judges function, logic, timing, layout and the decks at
each level. The scripts below cover the targets that it does not measure, and
each has been seen to fail on a damaged input.

========================  =======================================================
Script                    Target
========================  =======================================================
``check_floorplan.py``    outline, aspect, channels, keep-out, macro places and
                          orientation, pin sides, routing layers, utilization,
                          scan chains
``corner_turn_check.py``  three stations on every corner-turn bit, one load
                          condition for all flags
``scan_shift_sim.py``     shift through every chain at both levels (netlist)
``xcheck.py``             no unknown control output after reset (Icarus, netlist)
``slvt_share.py``         SLVT cells at most 25% per level
``pin_order.py``          ADC and fabric pin orders for the hand-off
``flat_timing.tcl``       flat timing of both levels with each partition copy's
                          parasitics, and the partition's port budgets in it
``ir_sum.py``             the two levels' static drops added, at most 3% per rail
========================  =======================================================

Icarus cannot read the unpacked array parameters of ``xcor_pkg``, so the
four-state check runs on the synthesized netlists rather than on the RTL.

17 Speed Grade 1.2 GHz
======================

The grade runs the tile at 1.2 GHz (period 0.833 ns) for 4.8 GS/s ADCs, four
samples per cycle per input, so each subband is 600 MHz wide. It is a drop-in
for release 1.0: the same outlines, pins and pin orders, floorplan, 19 SRAMs
and ``LAGS`` = 16, with the flag window of the late change (section 15) in its
RTL. Every count in cycles stays, so every constant of ``xcor_pkg`` stays, and
the grade's bench is the late change's eleven runs. The levels are
``xcor_part_1200`` and ``xcor_tile_1200``, built from ``rtl_1200/`` (the units
that differ from release 1.0) and the rest of ``rtl/``.

The table gives what differs from release 1.0. Everything else holds as in the
sections above, the hold budgets of section 13 included, since hold does not
depend on the period.

==============================  ==================  ==================
Figure                          Release 1.0         Grade 1.2 GHz
==============================  ==================  ==================
Core clock period               0.909 ns            0.833 ns
Partition share, register       364 ps (40%)        333 ps (40%)
to pin
Tile share of a registered      545 ps (60%)        500 ps (60%)
port
ADC lane outside / inside       450 / 459 ps        450 / 383 ps
Scan ports outside, func mode   182 ps (20%)        167 ps (20%)
Bound on ``clk``-``hclk``       0.909 ns            0.833 ns
crossings and ``rst_n``
Tile M7 straps, a VDD-VSS pair  every 5.4 um        every 2.7 um
Tile M8 and M9 straps           1.6 um              2.0 um
==============================  ==================  ==================

The ADC lane and dump strobe keep their 410 and 455 ps input delays, because
they are the sources' output timing, so the ADC lane's inside share falls by the
whole 76 ps of the shorter period. The tile's grid carries about 9% more
current through the same bumps, so its straps are strengthened on the same
layers and feed points (``flow/xcor_tile_1200/pdn.tcl``).
