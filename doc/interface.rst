======================================
Lyndon-XCOR Correlator Tile: Interface
======================================

The tile is seen from outside through its ADC lanes, the dump strobe, the
AHB-Lite slave and its interrupt. The partition ``xcor_part`` is a hardened
block of its own, and its ports are specified here too. Section numbers of the
plan are written P-n. Edges, words and frame cycles are counted as in P-3.

I-1 Tile Ports
==============

The tile's ports are grouped by interface in the table below.

=======================  =====  ===  ========  ===============================================
Port                     Width  Dir  Clock     Function
=======================  =====  ===  ========  ===============================================
``clk``                  1      in             core clock, 909 ps
``rst_n``                1      in             core reset, asserted low asynchronously
``adc0_data`` ..         16     in   ``clk``   ADC word of input 0 to 3, sample 0 in bits 3:0
``adc3_data``
``dump_strobe``          1      in   ``clk``   end the integration at the end of this frame
``hclk``                 1      in             fabric clock, 2.0 ns, asynchronous to ``clk``
``hresetn``              1      in   ``hclk``  fabric reset, low active, deasserted
                                               synchronously to ``hclk``
``ahb_hsel``             1      in   ``hclk``  AHB-Lite slave select
``ahb_haddr``            16     in   ``hclk``  byte address
``ahb_htrans``           2      in   ``hclk``  transfer type
``ahb_hwrite``           1      in   ``hclk``  write
``ahb_hsize``            3      in   ``hclk``  transfer size, only 3'b010 is supported
``ahb_hwdata``           32     in   ``hclk``  write data
``ahb_hready``           1      in   ``hclk``  previous transfer complete
``ahb_hreadyout``        1      out  ``hclk``  transfer done
``ahb_hresp``            1      out  ``hclk``  ERROR when high
``ahb_hrdata``           32     out  ``hclk``  read data
``irq``                  1      out  ``hclk``  image ready, level
``test_mode``            1      in             test mode, bypasses the reset synchronizer
``scan_en``              1      in             scan shift enable
``scan_in``              17     in             scan chain inputs
``scan_out``             17     out            scan chain outputs
=======================  =====  ===  ========  ===============================================

ADC words and ``dump_strobe`` are loaded at every edge. Words before edge 0 and
any value presented while ``rst_n`` is low are ignored. The tile never stalls an
ADC lane.

I-2 Partition Ports
===================

Every partition port except ``clk``, ``test_mode`` and the scan ports is
registered inside the partition. Frame cycles are those of P-3. The table lists
the ports.

=====================  =====  ===  ================================================================
Port                   Width  Dir  Function
=====================  =====  ===  ================================================================
``clk``                1      in   core clock
``rst_n``              1      in   synchronous reset, low active
``adc_data``           16     in   ADC word, loaded at every edge
``ct_out``             32     out  subband ``s`` of the own input in bits ``8s+7:8s``
``ct_in``              32     in   own subband of input ``i`` in bits ``8i+7:8i``
``ctl_frame_start``    1      in   presented in frame cycle -1, with sample 0 of a frame on ``ct_in``
``ctl_dump``           1      in   presented with ``ctl_frame_start``: the frame that just ended was
                                   the last of its integration
``cfg_threshold``      32     in   requantizer threshold of input ``i`` in bits ``8i+7:8i``, loaded
                                   with ``ctl_frame_start``
``sk_sum``             64     out  ``{S2[38:0], S1[24:0]}`` of input ``i`` in frame cycle ``5 + i``
                                   of the next frame
``sk_sum_valid``       1      out  high in those four cycles
``sk_flag``            4      in   flag of input ``i`` for the previous frame, presented in frame
                                   cycle 46
``sk_flag_valid``      1      in   high in that cycle only
``dump_req``           1      in   one-cycle request for the finished set
``dump_data``          64     out  stream word
``dump_valid``         1      out  ``dump_data`` holds the next word
``test_mode``          1      in   test mode
``scan_en``            1      in   scan shift enable
``scan_in``            4      in   scan chain inputs
``scan_out``           4      out  scan chain outputs
=====================  =====  ===  ================================================================

After ``dump_req`` the partition sends exactly ``5 LAGS + 13`` words (93 at
``LAGS`` = 16) in the order of one partition block of I-4, and the last one
within 256 cycles. ``dump_req`` may be presented from frame cycle 127 of the
frame after the integration's last frame until the stream ends, and never again
before the stream ends. ``ctl_frame_start`` is high exactly every 1,024 cycles
from frame 0 on.

I-3 AHB-Lite Slave
==================

I-3.1 Transfers
---------------

The slave accepts 32-bit transfers (``ahb_hsize`` = 3'b010) with
``ahb_haddr[1:0]`` = 0. IDLE and BUSY transfers get a zero-wait OKAY and have no
effect. Register reads and writes complete with no wait state, and a write takes
effect at the end of its data phase, so a read in the next transfer returns the
new value. Writes to ``MAX_FRAMES`` and ``RELEASE`` insert one wait state,
because whether they get ERROR depends on the write data, which arrives only in
the data phase. Reads of the image window insert two wait states. An ERROR response
takes two cycles, with ``ahb_hresp`` high in both and ``ahb_hreadyout`` low in
the first, and leaves every register and the image unchanged. An ERROR follows no
wait state, except the one wait state of a 32-bit word write to ``MAX_FRAMES`` or
``RELEASE``.

A transfer gets ERROR in any of these cases:

* an address outside the register map and the image window,
* a size other than 32 bits, or an address that is not word-aligned,
* a write to a read-only register or to the image window, or a read of ``RELEASE``,
* a write to ``SK_WINDOW`` or ``THRESHOLD0`` to ``THRESHOLD3`` while
  ``STATUS.CORE_RESET`` is set in its address phase, or to ``MAX_FRAMES`` or
  ``RELEASE`` while it is set in the wait state,
* a ``MAX_FRAMES`` write whose 32-bit data is 0 or above 131,072,
* a ``RELEASE`` while ``STATUS.IMAGE_READY`` is clear, or with a number other than
  ``STATUS.IMAGE_NUMBER``,
* a read of the image window while ``STATUS.IMAGE_READY`` is clear.

I-3.2 Registers
---------------

The register map is given below. Addresses are byte offsets on ``ahb_haddr``.

=============  ==============  ======  =============  ========================================================
Offset         Name            Access  Reset          Fields
=============  ==============  ======  =============  ========================================================
0x0000         ``ID``          RO      0x58434F52     identification
0x0004         ``STATUS``      RO      see below      bit 0 ``CORE_RESET``, bit 1 ``IMAGE_READY``,
                                                      bit 2 ``CFG_PENDING``, bits 15:8 ``IMAGE_NUMBER``
0x0008         ``IRQ_ENABLE``  RW      0              bit 0 enables ``irq``
0x000C         ``RELEASE``     WO      --             bits 7:0 number of the image handed back
0x0010         ``MAX_FRAMES``  RW      0x00020000     bits 17:0, frames per integration at most
0x0014         ``SK_WINDOW``   RW      0x40002000     bits 15:0 ``SK_LOW``, bits 31:16 ``SK_HIGH``, Q4.12
0x0020         ``THRESHOLD0``  RW      0x20202020     subband 0, threshold of input ``i`` in bits ``8i+7:8i``
0x0024         ``THRESHOLD1``  RW      0x20202020     subband 1
0x0028         ``THRESHOLD2``  RW      0x20202020     subband 2
0x002C         ``THRESHOLD3``  RW      0x20202020     subband 3
0x1000-0x1BFF  image window    RO      --             image word ``w``: bits 31:0 at 0x1000 + 8w, bits 63:32
                                                      at 0x1004 + 8w
=============  ==============  ======  =============  ========================================================

Bits outside the listed fields read 0 and are ignored on write, except by the
``MAX_FRAMES`` check of I-3.1.

The ``STATUS`` fields behave as follows.

* ``CORE_RESET`` is set while the core is in reset, as seen through a
  synchronizer in the ``hclk`` domain. It clears within 20 ``clk`` cycles and 3
  ``hclk`` cycles after ``rst_n`` rises.
* ``IMAGE_READY`` is set when an image is handed to the host and cleared by a
  valid ``RELEASE``, by a core reset and by ``hresetn``. It is set within 1,024
  ``clk`` cycles and 5 ``hclk`` cycles after the integration's last frame ends.
* ``IMAGE_NUMBER`` counts the images handed to the host since ``hresetn``,
  modulo 256. The first image is number 1.
* ``CFG_PENDING`` is set by every accepted configuration write, after ``hresetn``
  and after a core reset. It clears when the core has applied the newest copy at an
  integration boundary, within 10 ``clk`` cycles and 4 ``hclk`` cycles after the
  first word of the integration that runs with that copy.

``irq`` is ``IMAGE_READY`` and ``IRQ_ENABLE`` together, from a register.

I-3.3 Configuration Timing
--------------------------

The configuration registers form one held word. After an accepted write the
fabric side sends the whole word to the core with a toggle handshake. A write
that arrives while a copy is in flight is sent once that copy is acknowledged, so
the newest value always reaches the core. An integration whose first frame
starts 1 us or more after the write's data phase runs with the new value, and
one that starts before the data phase runs with the old one. Between the two
either can apply. ``CFG_PENDING`` shows when the core has applied it.

I-4 Dump Image
==============

The image has 384 64-bit words. Partition ``s`` (subband ``s``) fills the block
at words ``93s`` to ``93s + 92``, and the header follows the four blocks. The
layout at ``LAGS`` = 16 is given below, with ``G`` = 93s.

==================  ==================================================================
Word                Content
==================  ==================================================================
G + 8q + e          lag ``2e`` of product ``q`` in bits 31:0, lag ``2e + 1`` in bits
                    63:32 (q = 0 to 9, e = 0 to 7), two's complement
G + 80 + 2i         ``S1`` of input ``i``, bits 41:0, zero above
G + 81 + 2i         ``S2`` of input ``i``, bits 55:0, zero above
G + 88 + r          committed frames of product ``2r`` in bits 31:0, of ``2r + 1`` in
                    bits 63:32 (r = 0 to 4)
372                 frames in the integration (31:0), integration number (63:32)
373                 integrations discarded since the previous image (31:0), bit 32
                    ended by ``MAX_FRAMES``, bit 33 ended by ``dump_strobe``
374                 ``SK_LOW`` (15:0), ``SK_HIGH`` (31:16), ``MAX_FRAMES`` (49:32)
375                 ``THRESHOLD0`` (31:0), ``THRESHOLD1`` (63:32)
376                 ``THRESHOLD2`` (31:0), ``THRESHOLD3`` (63:32)
377-383             zero
==================  ==================================================================

Integration numbers count from 0 after a core reset, discarded integrations
included. A core reset clears the discard count. The configuration words hold the
values that the integration ran with. A lag sum is the sum over the committed
frames of the integration of every product of P-6.2 at product times in those
frames' lag frames. ``S1`` and ``S2`` are the sums over the unflagged frames of the
frame sums of P-7.

I-5 Resets
==========

No port accepts a transfer while the logic behind it is in reset. The two resets
act as follows.

**rst_n alone.** The core side returns to its reset state at once: frames,
integrations, banks and the dump buffer stop, and ADC words and strobes are
ignored. Frame 0 of integration 0 then begins at edge 128 after ``rst_n`` rises.
The fabric side sees ``CORE_RESET`` within three ``hclk`` cycles, clears
``IMAGE_READY`` and ``irq``, and answers configuration and ``RELEASE`` writes with
ERROR until ``CORE_RESET`` clears. The registers keep their values. When the core
leaves reset the fabric side sends the whole configuration again, and integration
0 runs with it (the copy arrives well before edge 128). An image that the host
was reading is lost, and reads of the image window get ERROR. ``hclk`` must run
from the fall of ``rst_n`` until one ``hclk`` cycle after ``CORE_RESET`` has
cleared, unless ``hresetn`` is held low over that time and released with ``hclk``
running. At other times ``hclk`` may stop, once it has run 10 cycles after the
data phase of the last configuration or ``RELEASE`` write and after ``hresetn``
rose.

**hresetn alone.** Every ``hclk`` register returns to its reset value,
``IMAGE_READY`` and ``irq`` clear, and the image returns to the core side, invalid.
An image that the core was writing is abandoned and its integration is counted as
discarded. The next image's word 373 counts the abandoned integration and those
discarded after it. An image finished but not yet handed over when ``hresetn``
comes is lost and not counted. An integration that ends while ``hresetn`` is low
is discarded and counted, and one that ends within 10 ``hclk`` cycles after it
rises may be.

The core keeps running with the configuration that it has applied, and a copy not
yet applied when ``hresetn`` comes may be applied or dropped. After ``hresetn``
rises the fabric side sends its reset configuration, which the core applies as
I-3.3 states for a write whose data phase ends when ``hresetn`` rises, and
``CFG_PENDING`` stays set until then. Because the ``hclk`` flops take ``hresetn``
directly as a synchronous reset, a transfer in the first cycle after ``hresetn``
rises is accepted.

I-6 Requests That Meet
======================

The outcome is fixed wherever two requests can meet on one address or resource.

=========================================  ===================================================
Case                                       Outcome
=========================================  ===================================================
Host reads the image while it is written   ERROR, because ``IMAGE_READY`` is clear
Two or more strobes in one frame           one integration end
Strobe and ``MAX_FRAMES`` in one frame     one end, header bits 32 and 33 both set
Flag in the last frame of an integration   that frame's products and statistics dropped from
                                           this integration, counters show it
Integration ends while image is written    discarded, counted in the next image's header
or owned by the host
``RELEASE`` and a new integration end      written if the release completed 100 ns or more
close together                             before the last frame ended, discarded if it came
                                           after, either in between
Two configuration writes in a row          both accepted, the core applies the newest
Configuration write during a core reset    ERROR, register unchanged, judged in the phase
                                           that I-3.1 names
Image handover and core reset              ``IMAGE_NUMBER`` may count the image, and
                                           ``IMAGE_READY`` clears when ``CORE_RESET`` is seen
Bank accesses                              a fixed schedule, never two on one bank in a cycle
Dump SRAM write and host read              never together, the ownership handshake separates them
=========================================  ===================================================

I-7 Flag Window ECO
===================

The ECO revision widens the frame decision of P-8.1 for radar interference,
whose pulses ring in the analog chain for up to two frames. A flag of input
``i`` in power frame ``n`` drops input ``i`` from frames ``n``, ``n + 1`` and
``n + 2``. The change lies in the partition's commit logic alone. The ports,
the registers, the image layout, the SK test and the flags themselves are those
of the released revision. ``ID`` reads the same in both revisions, so a host
cannot tell them apart through the AHB-Lite slave.

I-7.1 Rule
----------

Input ``i`` is dropped in frame ``n`` when the SK test flagged it in frame
``n``, ``n - 1`` or ``n - 2``, with frames counted from 0 after the last core
reset as in P-8.2. A dropped input has the effects that a flag alone has in the
released revision, which the table lists.

=====================================  ========================================================
Item                                   Effect of input ``i`` dropped in frame ``n``
=====================================  ========================================================
Lag sums                               lag frame ``n`` of every product that uses input ``i``
                                       (auto and cross) is not added
Committed-frame counters               the counters of those products are not incremented
``S1`` and ``S2`` of input ``i``       the power sums of frame ``n`` are not added
First commit of an integration         zero is written for those products and statistics
SK test of frame ``n``                 made as usual, and a flag that it raises starts a new
                                       window
Frame count, ends, discards            unchanged (image words 372 and 373)
=====================================  ========================================================

A cross product ``(i, j)`` is dropped while either of its inputs is dropped.
Products and statistics that do not use input ``i`` are not affected.

A frame is kept when it is committed, counted and added, and dropped when it is
none of the three. For one flag of input ``i`` in frame ``n``, with no other
flag of that input in frames ``n - 3`` to ``n + 3``, the two revisions decide
input ``i`` as follows.

=========  =================  =============
Frame      Released revision  ECO revision
=========  =================  =============
``n - 1``  kept               kept
``n``      dropped            dropped
``n + 1``  kept               dropped
``n + 2``  kept               dropped
``n + 3``  kept               kept
=========  =================  =============

A newer flag of the same input restarts the window, so the frames dropped by
two flags are the union of their two windows. For flags of input ``i`` in frames
``n`` and ``n + k`` the dropped frames are the following.

=====  ===================================  ==================================
``k``  Dropped frames                       Kept frames between the two flags
=====  ===================================  ==================================
1      ``n`` to ``n + 3``                   none
2      ``n`` to ``n + 4``                   none
3      ``n`` to ``n + 5``                   none
4      ``n`` to ``n + 2``, ``n + 4`` to     ``n + 3``
       ``n + 6``
=====  ===================================  ==================================

I-7.2 Committed-Frame Counters
------------------------------

The counter of product ``(i, j)`` counts the frames of its integration in which
neither input ``i`` nor input ``j`` is dropped. A frame that both inputs drop,
or that two windows of one input cover, is left out once. The counter of the
auto product ``(i, i)`` is therefore the number of frames summed into ``S1`` and
``S2`` of input ``i``. Word 372 still counts every frame of the integration,
dropped or not. As an example, input 0 is flagged in frame 0 and input 1 in
frame 2 of an integration of frames 0 to 5, so input 0 is dropped in frames 0
to 2 and input 1 in frames 2 to 4. The counters of every subband then read as
the table gives.

=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Product    (0,0)  (1,1)  (2,2)  (3,3)  (0,1)  (0,2)  (0,3)  (1,2)  (1,3)  (2,3)
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Frames     3      3      6      6      1      3      3      3      3      6
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

I-7.3 Window and Other Rules
----------------------------

The outcome is fixed wherever the window meets another rule of the tile, as the
table gives.

=================================================  ==================================================
Case                                               Outcome
=================================================  ==================================================
New flag of the input during its window            the window restarts and ends two frames after the
                                                   newer flag (I-7.1)
Flag in the last frame of an integration           that frame is dropped from this integration and
                                                   the first two frames of the next are dropped
                                                   too, and both sets of counters show it
Windows of two inputs                              each input has its own window, and the order of
                                                   the flags is free
Strobe ends the integration in the window          the window carries into the next integration,
                                                   whose first commit writes zero for the dropped
                                                   products and statistics
``MAX_FRAMES`` ends the integration in the window  as for a strobe, and the integration still ends
                                                   after ``MAX_FRAMES`` frames with header bits 32
                                                   and 33 as without the window
Integrations of one or two frames                  one window can reach into three integrations. An
                                                   integration whose every frame is dropped for input
                                                   ``i`` holds zero in every sum, statistic and
                                                   counter that uses input ``i``
Integration discarded in the window                its frames consume the window as in any other
                                                   integration, and the window carries past it
New configuration at the boundary                  a flag is raised under the SK window of its own
                                                   frame, and the frames that it drops after the
                                                   boundary are dropped under any configuration
``rst_n`` asserted during the window               the window is cleared, and no flag raised before
                                                   the reset drops a frame after it
First frames after a core reset                    no window is open. Frame 0 is dropped only by its
                                                   own flag, frame 1 by the flags of frames 0 and 1
``hresetn`` alone                                  no effect on the window
=================================================  ==================================================

The window carries across integration boundaries because the ringing follows the
pulse in time, while a boundary is set by the strobe or by ``MAX_FRAMES`` without
regard to it. A user who excises radar expects the two ringing frames to be left
out of whichever integration holds them. A window that stopped at the boundary
would let them into the first frames of the next integration, and the shorter the
integrations, the larger the share of frames that this would affect. The commit logic
receives the flags of every frame whether or not an integration ends, so it can
carry the window in state of its own, with no signal from the integration
timing.

A core reset returns every core register to its reset state (I-5), and the window
is core state. Frame 0 begins at edge 128 after ``rst_n`` rises, so the ringing
of a pulse flagged just before a reset shorter than about two frames can reach
frame 0 undropped. This is accepted so that a core reset leaves the core in one
known state, whatever came before it.
