==========================================
Lyndon-XCOR Correlator Tile: Design Review
==========================================

1 Findings
==========

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it. Each finding below is a failing case worked
through the plan, with its severity, the fix now in the plan (P-n) or interface
(I-n), and the bench run or script that covers it. Rows R-1 to R-4 come from a
second reading of the plan and the requirements, in which nothing was run.
Rows S-1 to S-3 come from a reading of the plan's 1.2 GHz grade against its
budgets, in which nothing was run; its arithmetic (the 333/500 ps split, 356
ps inside for the ADC lane, about -31, +23 and -34 ps before work) was found
right. Rows T-1 and T-2 come from a review of the configuration handshake's take
register set and ``config_waiting`` level (P-8.3, P-11), in which the documents
and RTL were read and a model of the handshake and resets was simulated in 104
randomized runs at 909 and 833 ps. That model found no fault in the RTL, and
both rows are faults of the interface's words.

=====  ========  ==========================================  ===========================================  ==========================
Row    Severity  Failing case                                Fix                                          Covered by
=====  ========  ==========================================  ===========================================  ==========================
DR-1   serious   An input flagged in the first frame of an   The first commit of an integration writes    bench ``rst_n``
                 integration is never written into the       every word of the set, zero for a dropped
                 reused set, so frame 2 adds onto the sums   product or statistic (P-8.2).
                 of the integration two before it, and
                 after reset onto unknown SRAM contents.
DR-2   serious   With inputs 0 and 1 each flagged in 100 of  A committed-frame counter per product,       bench ``flags``
                 1,000 frames, product (0,1) has 900 or 800  double-buffered and dumped (P-8.1, I-4).
                 committed frames, and the dump could not
                 tell which.
DR-3   serious   Strobes one or two frames apart reused a    Readout on ``dump_req`` in free slots,       bench ``strobes``
                 set while it was still being read out.      all four partitions within the next
                                                             frame; an integration that ends while the
                                                             image is busy is discarded and counted
                                                             (P-9.3, P-10).
DR-4   serious   With ``hresetn`` synchronized, a write in   ``hclk`` flops take ``hresetn`` directly     bench ``hresetn``
                 the first cycle after reset completes OKAY  as a synchronous reset (I-5).
                 and is lost.
DR-5   serious   A reset of one domain alone leaves the      Each reset reaches the other domain through  bench ``rst_n``,
                 other side's handshake ends stale: a false  a synchronizer and returns that side's       ``hresetn``
                 interrupt on a half-written image, or a     handshake ends to reset; the core asks for
                 core on defaults while registers read       a fresh configuration; configuration
                 programmed values.                          writes get ERROR during a core reset (I-5).
DR-6   serious   54% of the synthesized netlist left no      Outline from the expected routed area and    utilization check on the
                 room for the 8 to 24% that layout adds, so  utilization measured on the routed           routed partition
                 the frozen outline would route at 57 to     database (P-12).
                 64%.
DR-7   minor     32-bit sums wrap after about 233,000        ``MAX_FRAMES`` (1 to 131,072) ends an        bench ``strobes``
                 frames of worst-case products.              integration without a strobe (P-8.2).
DR-8   minor     Cross products reached 8 to 15 samples      The lag frame lags the power frame by        bench ``flags``
                 past the flagged frame.                     ``LAGS``/2 and the overlap is specified
                                                             (P-6.3).
DR-9   minor     The commit slot count left out the          56 commit slots stated, ending before the    assertion in
                 statistics.                                 next flush (P-9.2).                          ``xcor_bank_ctrl``
DR-10  minor     The tile arithmetic did not close (304 x    332 x 237 um with a 48 um band (P-12).       floorplan check script
                 220 um is not 1.4:1, and the band was too
                 low for the dump SRAMs).
DR-11  minor     The IR-drop split starved the tile (2.2%    0.5% partition, 2.5% tile, in the limits     ``signoff`` ir at both
                 against a 2.0% share).                      (P-14).                                      levels and the IR sum
                                                                                                          script
R-1    serious   A 4-branch bank with 4-point modulation     Eight branches of four taps folded into a    model test of rejection;
                 places the prototype only at 0, 1.1 and     4 x 8 cosine matrix (P-4); rejection at      bench ``impulses`` (tones)
                 2.2 GHz, so tones at 825 and 1,375 MHz      every other subband centre of at least 40
                 both land in subband 1.                     dB.
R-2    serious   Auto lags up to 15 with a centre operand    Auto products are a_i[t-8] a_i[t-8-k] and    bench ``flags``
                 at t-8 need a delay of 23, and the 16-tap   the delay line holds 24 taps (P-6.2).
                 workaround x[t] x[t-k] commits samples of
                 a flagged next frame.
R-3    serious   After a core reset a new image replaces     Images are numbered; ``RELEASE`` needs the   bench ``rst_n``
                 the one the host is reading, the host       current number, and image reads get ERROR
                 reads a mixture and then releases the new   unless the host owns the image (I-3).
                 image unread.
R-4    serious   After ``hresetn`` alone the registers read  The fabric side sends its reset              bench ``hresetn``,
                 defaults while the core keeps the old       configuration after ``hresetn``, applied     ``config``
                 configuration.                              as for a write that ends when ``hresetn``
                                                             rises, with ``CFG_PENDING`` showing it
                                                             (I-5).
S-1    serious   On the fixed 86.4 x 194.4 um outline the    Utilization at most 54% on the same          utilization in the
                 partition uses 53.25%, so 54% leaves about  outline, with threshold swaps and            floorplan check of the
                 126 um^2; closing -31 ps by upsizing and    restructured logic before upsizing (plan,    grade's routed partition,
                 the hold buffers of faster cells would add  speed grade section).                        in its run record
                 2 to 5% of cell area, and "reported" would
                 have relaxed the target.
S-2    serious   Both grades in one release run need about   make signoff stays 1.0's; the grade has a    wall time and peak memory
                 78 GB side by side, or 10 to 11.5 h one     target of its own (make signoff-1200), each  of the grade's run, in its
                 after the other.                            made once from an empty build folder at a    record
                                                             release; the grade starts from 1.0's hold
                                                             budgets.
S-3    serious   The released runs that raise flags expect   The grade's bench is the ECO build's ten     the grade's bench item in
                 the release's rule and fail on RTL with     runs.                                        its sign-off
                 the flag window.
T-1    serious   A configuration write, a ``RELEASE`` or     ``hclk`` may stop only once it has run 10    no bench run stops
                 ``hresetn`` followed by a stopped ``hclk``  cycles after such a write and after          ``hclk``; the limit is a
                 is never passed to the core, although the   ``hresetn`` rose (I-5).                      condition of use
                 interface let ``hclk`` stop at any time
                 outside a core reset.
T-2    minor     A zero-wait ``SK_WINDOW`` write whose       The interface names the phase in which       no bench run; listed as
                 address phase is sampled at the edge where  ``CORE_RESET`` is judged: the address        a weakness in the plan's
                 ``CORE_RESET`` rises gets OKAY and changes  phase, or the wait state for ``MAX_FRAMES``  verification section
                 the register, against I-6's row for a       and ``RELEASE`` (I-3.1, I-6).
                 write during a core reset.
=====  ========  ==========================================  ===========================================  ==========================
