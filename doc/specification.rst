.. ============================================================================
.. specification.rst : Kakamega-OFB design specification
.. ============================================================================

===========================
Kakamega-OFB specification
===========================

1 Design
========

Kakamega-OFB is the OTUCn-M frame builder of an 800G coherent transport DSP.
It receives eight 100G OTUC slices from the ODU multiplexer, drops the
16-byte blocks of the tributary slots that a slice does not carry, and
interleaves the remaining blocks with the overhead of every slice into one
line frame. The line frame leaves on a 640-bit bus to the FEC encoder, five
blocks per cycle. The number of 5G slots on the line (M) follows the
modulation and shaping of the modem and can be set from 120 to 160 in any
distribution over the slices (ITU-T G.709/Y.1331).

The design is eight copies of one hardened partition, ``ofb_slice``, and the
top level ``ofb_top``, in ASAP7 at 1.5 GHz. Each slice receives its OTUC
stream, rewrites its overhead and stores the equipped blocks in its own frame
buffer of six SRAM macros. The top reads the eight buffers in line order,
places the blocks on the line bus and holds the register port. The parameter
``SLICES`` of ``ofb_top`` (legal 4 to 8) sets the size and never changes the
slice, which has no parameters. It is 8, the largest legal value, which comes
nearest the estimate of 275,000 standard cells.

The main figures of the design are listed below.

=========================  ===================================================
Item                       Value
=========================  ===================================================
Slices                     8 (``SLICES``)
Core clock                 ``core_clk``, 1.5 GHz
Register clock             ``hclk``, 500 MHz, asynchronous to the core
Tributary input            8 ports of 128 bits, valid and ready
Line output                5 lanes of 128 bits, no back-pressure
Line capacity              ``SLICES`` x 105.2581 Gb/s = 842.06 Gb/s
SRAM macros                48 (4 ``fakeram_256x128``, 2 ``fakeram7_256x32``
                           per slice)
Standard cells             about 91,600 after synthesis (7,654 per slice and
                           30,334 at the top, clean sign-off run), estimate 275,000
Return latency             11 core cycles for every slice, spread 0 (limit 13)
Outline                    600 um x 300 um
=========================  ===================================================

The cell counts are those of the sign-off size check of each level. The return
latency was measured by the bench's workload run (``+test=workload``) in the
clean sign-off run, and the outline is the built one, which the locked limits
hold as a goal.

The modules of the design are grouped by level in the next table.

==============  ======================  =============================================
Level           Module                  Function
==============  ======================  =============================================
``ofb_slice``   ``ofb_ingress``         input register, position count, slot,
                                        discard, arming, map swap
``ofb_slice``   ``ofb_oh_gen``          overhead rewrite and BIP-8
``ofb_slice``   ``ofb_frame_buffer``    row assembly, write queue, SEC-DED, SRAM
                                        banks, read port
``ofb_top``     ``ofb_sequencer``       walk of the line frame, issue of reads
``ofb_top``     ``ofb_return_pipe``     return repeaters, same depth for every slice
``ofb_top``     ``ofb_xbar``            two stages of 4:1 selection, 16 sources to
                                        5 lanes (the compact derivative: 8:1 in
                                        each half, then 2:1, section 17.5)
``ofb_top``     ``ofb_line_out``        line output registers
``ofb_top``     ``ofb_ahb_regs``        AHB-Lite register file on ``hclk``
``ofb_top``     ``ofb_cfg_agent``       core side of the register crossing, map
                                        commits, arming, error counters
common          ``ofb_sync``,           synchronizer, reset synchronizer, clock gate,
                ``ofb_reset_sync``,     SRAM wrappers, SEC-DED encoder and decoder
                ``ofb_clock_gate``,
                ``ofb_sram_256x128``,
                ``ofb_sram_256x32``,
                ``ofb_secded_enc``,
                ``ofb_secded_dec``
==============  ======================  =============================================

The ports and registers are specified in the interface document.

2 Clocks, resets and modes
==========================

The design has two clock domains, listed below with their periods in each
mode.

============  ==========  =====================  ===========  ====================================
Clock         Port        Functional             Scan shift   Reaches
============  ==========  =====================  ===========  ====================================
``core_clk``  core_clk    666.667 ps (1.5 GHz)   4.0 ns       slices, sequencer, return pipeline,
                                                              crossbar, line output, core side of
                                                              the register crossing
``hclk``      hclk        2.0 ns (500 MHz)       4.0 ns       AHB register file
============  ==========  =====================  ===========  ====================================

The clocks are asynchronous to each other in every mode. The modes are
``func`` and ``shift``. In the sign-off modes the ports ``scan_en`` and
``test_mode`` are held by case analysis, at 0 in ``func`` and at 1 in
``shift``, where both clocks run at 250 MHz from their own ports. The SDC that
the layout flow reads leaves both ports free. An ICG whose test enable is held at 1
passes no clock edge in the timer, so with case analysis the registers behind
clock gates would get no hold repair in shift. The flat timing script leaves
them free for the same reason. Scan chains never mix the two domains, so no
lockup latch is needed.

Each domain has one active-low reset pin, ``core_rst_n`` and ``hresetn``. The
pin is asynchronous and passes ``ofb_reset_sync``, two flops in its own
domain, and every flop of the domain resets synchronously from its output,
because no ASAP7 scan flop has an asynchronous reset. In ``test_mode`` the
synchronizer is bypassed and the pin drives the reset directly. The flops of
the domain then reset at the first edge that sees the pin low and leave reset
at the first edge that sees it high, two edges earlier than through the
synchronizer, and the reset lasts exactly as long as the pin. The slice
registers the reset once more, so its own flops follow one ``core_clk`` edge
later, but ``trib_ready`` is low and ``line_valid`` is 0 from the first edge
that sees ``core_rst_n`` low. ``test_mode`` has no other effect, and with both
reset pins high the design works as in ``func``. The bypass is built from two
kit cells, an inverter and an AO22, so that no consensus term lets the raw
reset pin reach the flops in functional mode. The flops that take no reset are
the reset synchronizers themselves, data registers whose use is qualified by a
valid bit that does reset (these include every register behind a clock gate),
the holding register of the register crossing (section 8.1) and the
address-phase capture flops of the AHB port (section 9.2). Section 9 gives
what each reset does and its minimum length.

3 Line frame
============

3.1 OTUC frame and blocks
-------------------------

An OTUC frame has 4 rows of 3824 bytes (ITU-T G.709/Y.1331, OTUCn frame
structure). The design moves it in blocks of 16 bytes, so a row is 239 block
columns and a frame is 4 x 239 = 956 blocks. Column 0 of each row holds bytes
1 to 16 of the row, which are the overhead. Columns 1 to 238 hold the payload,
so a frame has 4 x 238 = 952 payload blocks. Byte k (0 to 15) of a block is
bits 8k+7 to 8k of its 128-bit word, and byte 0 is first on the line.

3.2 Slot mapping
----------------

Each OTUC carries 20 tributary slots of 5G, interleaved block by block. A
multiframe is 20 frames. Payload block p of a multiframe, counted from 0 at
the multiframe start in row and then column order, belongs to slot p mod 20.
Because 952 = 47 x 20 + 12, a frame holds 48 blocks of 12 slots and 47 of the
other 8. Frame f of the multiframe starts at slot 12f mod 20, so the set of
slots with 48 blocks moves by 12 each frame and repeats every 5 frames. Over
the 20 frames of a multiframe every slot has exactly 952 blocks. A counter of
payload blocks modulo 20, cleared at each multiframe start, therefore gives
the slot. The ingress and the sequencer both count it, so no slot tag is
stored with a block.

The map of a slice has one bit per slot. Bit k set means that slot k is
equipped in that slice and its blocks are carried on the line. A slot can be
equipped in any number of slices, and M is the number of set bits over all
slices.

3.3 Line order
--------------

The line frame takes, for each OTUC frame, rows 0 to 3, columns 0 to 238 in
each row, and slices 0 to ``SLICES``-1 in each column. The block of slice s at
(row, column) is on the line when the column is 0 or the slot of the column is
equipped in the active map of slice s. The overhead block is never omitted.
The line bus fills lanes from lane 0 upward in this order, and a cycle carries
at most five blocks. ``line_sof`` marks the cycle whose lane 0 holds the row 0
overhead block of slice 0, which is the first block of a line frame.

3.4 Rates
---------

The OTUC rate is 105.2581 Gb/s. A frame of 15,296 bytes (122,368 bits) then
lasts 1.16255 us, which is 1743.8 cycles of ``core_clk``. A slice at that rate
delivers 105.2581 / 192 = 0.548 blocks per cycle, where 192 Gb/s is one
128-bit block per cycle at 1.5 GHz. The line carries ``4 x SLICES + 47.6 x M``
blocks per frame period on average. The next table gives the line at three
values of M.

=====  ==================  ================  ==========
M      Blocks per frame    Blocks per cycle  Line Gb/s
=====  ==================  ================  ==========
120    5744                3.29              632.43
140    6696                3.84              737.25
160    7648                4.39              842.06
=====  ==================  ================  ==========

At M = 160 the line needs 4.39 blocks per cycle against the 5 lanes of the bus
(960 Gb/s), which leaves 12% of the bus for the walk's empty lanes
(section 6.3).

4 Overhead rewrite
==================

The overhead generator of each slice rewrites the four overhead blocks of
every stored frame. The rewritten bytes follow the OTUC overhead of ITU-T
G.709/Y.1331 (frame alignment, multiframe alignment and section monitoring)
and are listed below. Rows are numbered 0 to 3 and bytes 0 to 15 of the
overhead block.

=====  =====  ===========================================================
Row    Bytes  Content after the rewrite
=====  =====  ===========================================================
0      0-5    FAS: F6 F6 F6 28 28 28
0      6      MFAS: the frame count of the slice modulo 256, 0 at the
              first stored frame
0      7      ``OH_SM[7:0]`` (trail trace byte)
0      8      SM BIP-8 of frame i-2 (0 in the first two stored frames)
0      9      ``OH_SM[15:8]`` (SM status byte)
0      10-13  ``OH_OTU[31:0]``, byte 10 = ``OH_OTU[7:0]`` up to byte 13 =
              ``OH_OTU[31:24]``
0      14-15  passed through
1      0-13   passed through
1      14-15  slot availability: byte 14 = ``map[7:0]``, byte 15 =
              ``map[15:8]``
2      0-13   passed through
2      14     slot availability: ``{4'b0000, map[19:16]}``
2      15     passed through
3      0-15   passed through
=====  =====  ===========================================================

``map``, ``OH_SM`` and ``OH_OTU`` are the active copies of the slice for the
multiframe that the frame belongs to (section 5.2). A set map bit marks an
available slot, as the OTUCn-M structure requires for every slot that it
carries (ITU-T G.709/Y.1331).

The BIP-8 of frame i is the bitwise XOR of these bytes of frame i, as they
leave on the line:

- bytes 14 and 15 of each of the four overhead blocks, after the rewrite
- all 16 bytes of every payload block that is stored, which is every payload
  block of an equipped slot.

It covers the OPU area as the line carries it, overhead columns 15 and 16
included, and is placed in row 0 byte 8 of frame i+2, as ITU-T G.709/Y.1331
places the SM BIP-8.

5 Slice partition
=================

5.1 Structure
-------------

The slice holds three units in a straight pipeline from its north edge to its
south edge. The tributary input enters at the north edge, and the read port,
status and configuration ports are at the south edge. Every slice port is
registered at the boundary, except ``trib_ready`` (section 5.2), so the top
sees only register-to-register paths.

5.2 Ingress
-----------

The input register captures a block at each ``core_clk`` edge at which
``trib_valid`` and ``trib_ready`` are both high. ``trib_ready`` is the ready
flop ANDed with the registered reset of the slice. It is therefore low in
every cycle in which the slice is in reset, low while ``cfg_run`` is 0, and
low whenever the frame buffer could not take one more block (section 5.4).

*Arming and start.* After reset the ingress discards every accepted block,
with ``trib_ready`` high, until ``cfg_arm`` is high and the ingress accepts a
block with ``trib_mfs``. That block is stored and starts the slice
(``st_started`` rises). From there the ingress counts its position: frame 0 to
19 in the multiframe, row 0 to 3, column 0 to 238, the slot counter modulo 20
and a 6-bit multiframe number (``st_multiframe``, 0 at the start). Section 8.4
derives the skew between slices that this start accepts.

*Markers.* Before and after the start, every accepted block with ``trib_sof``
or ``trib_mfs`` gives a one-cycle pulse on ``st_sof_seen`` or ``st_mfs_seen``.
After the start the markers are only compared with the count. A block whose
``trib_sof`` or ``trib_mfs`` disagrees with its position gives a pulse on
``st_marker_error``, and the count goes on as before. The ingress never
realigns to a marker after the start.

*Discard.* A payload block whose slot is not equipped in the active map is
dropped. Overhead blocks are always stored. The number of stored blocks sets
the block address in the frame buffer, so dropped blocks leave no gap.

*Map swap.* The ingress keeps an active copy and a shadow copy of the map,
``OH_SM`` and ``OH_OTU``. Shadows are written only through ``cfg_valid``. When
``cfg_switch`` is high, ``st_swapped`` is low and the ingress begins a
multiframe whose number equals ``cfg_switch_multiframe``, the shadows become
active from the first block of that multiframe and ``st_swapped`` rises.
``st_swapped`` falls when ``cfg_switch`` falls. A ``cfg_load`` pulse copies
the shadows to the active copies at once, and is used only by the reload
while ``cfg_run`` is 0 (section 8.3).

5.3 Overhead generator
----------------------

The generator rewrites the overhead blocks as section 4 gives, from the
active copies, and accumulates the BIP-8 of the frame over the blocks that it
passes. It keeps the BIP-8 of the two previous frames and the frame count for
MFAS. It adds one pipeline stage and never stalls.

5.4 Frame buffer
----------------

*Capacity and address.* The buffer has an address space of 1024 blocks. Block
address a is the count of stored blocks modulo 1024, and it maps onto the
macros as below.

=========  ==========  ==================================================
Field      Bits        Meaning
=========  ==========  ==================================================
Row        a[9:1]      512 rows of two blocks
Bank       a[1]        consecutive rows alternate between bank 0 and 1
Macro row  a[9:2]      256 rows in each macro
Half       a[0]        even blocks in data macro A, odd blocks in B
=========  ==========  ==================================================

Each bank has two ``fakeram_256x128`` data macros (A and B) and one
``fakeram7_256x32`` check macro. The check word of a row holds four Hsiao
(72,64) check bytes. Bits 7:0 protect bits 63:0 of the even block and bits
15:8 its bits 127:64. Bits 23:16 and 31:24 do the same for the odd block. No
macro has a write mask, so every write writes a whole row of a bank.

*Bank use of a read.* A read takes one or two consecutive blocks at the read
pointer P. Two consecutive blocks lie in one row, or in two adjacent rows,
which are in different banks. A read therefore uses each bank at most once,
including the read at P = 1023, whose second block is address 0 in bank 0.

*Writes and commit.* Blocks enter a write queue of four rows in flops. The row
at the head of the queue is written whenever no read uses its bank in that
cycle, because a read always wins its bank. If the head row holds only its
even block, the write is a half row. The odd half and its check bits are
written as zeros, which is a valid codeword, and the even block becomes
readable. The entry stays at the head, and once the odd block has joined it
the whole row is written again. A row whose two blocks are both present is
written once. The committed count ``st_committed`` (blocks written, modulo
2048) advances in address order by the blocks that a write makes readable, one
or two.

The half-row write keeps a slice with few equipped slots from holding the
line. A slice with no equipped slot stores only its four overhead blocks a
frame, so without it the row 0 overhead block would wait 239 input blocks for
the row 1 block before it could be read.

*Write timing.* A block enters the write queue at edge 3 (section 5.5). The
head row is written at edge e when the queue held a block of it not yet
written at edge e-1 and no read takes the row's bank at edge e. The write
takes the row as it stood at edge e-1, whole if the odd block had entered the
queue by then and half otherwise. The queue writes at most one row an edge,
and after a half-row write the row is written whole at the first such edge
after its odd block has entered the queue. The committed count changes at the
edge of the write, and ``st_committed`` shows it one edge later.

*Back-pressure.* The buffer holds at most 1023 unread blocks, one OTUC frame
of 956 blocks and 67 blocks of margin, although its address space is 1024
blocks. A new even block rewrites its whole row, so the odd block that last
held that row must have been read already. ``trib_ready`` is computed one
cycle ahead. It stays high only if the queue and the buffer can take every
block already accepted and not yet queued (input, ingress and overhead
stages), one block that the present ready may still admit, and one more.
Unread blocks are counted against the read pointer. No accepted block is ever
lost, including when the buffer is full.

A read of two blocks from an odd address uses both banks, and so can keep the
writes from both banks for a few cycles. Such runs need one slice to be read
twice in consecutive words, which only columns equipped in few slices give.
The review of the plan found them to last 3 cycles or fewer for legal maps,
within the four rows of the queue. A longer run would only stall the input,
never lose a block.

*ECC.* The decoder corrects a single-bit error in a 64-bit word or its check
byte and detects a double-bit error, whose data is returned as read. A block
with an uncorrectable word counts as uncorrectable, otherwise a block with a
corrected word counts as corrected. ``st_ecc_corrected`` and
``st_ecc_uncorrectable`` give the counts of a return, 0 to 2 each, in its
return cycle only, and are 0 in every other cycle.

*Injection.* An INJECT word (interface document, section 5.4) arms a flip of
one or two chosen bits of the next whole-row write of the slice, once, and
then disarms. Half-row writes are not flipped. A new INJECT word replaces one
still armed. The bench reaches correction and detection through it, without
access to the SRAMs.

5.5 Write and commit latency
----------------------------

A block captured by the input register at edge 0 takes the stages below
before the sequencer can issue its read. The figures hold when the queue is
empty and the bank is free, which is the case for the first block of a slice
that the line waits for.

=====  =================================================
Edge   Register
=====  =================================================
0      slice input register
1      ingress stage (position, slot, discard)
2      overhead stage (rewrite, BIP-8)
3      row assembly and ECC encode (write queue entry)
4      SRAM write (macro clock edge)
5      ``st_committed`` output register
6      top status repeater
7      sequencer credit register
8      sequencer issue register (``rd_valid``)
=====  =================================================

The write and commit latency is therefore W = 8 cycles, the same for every
slice and for even and odd blocks. A write at edge e reaches
``st_committed`` at e+1, the top status repeater at e+2 and the credit
register at e+3, so a word that needs the block can issue at edge e+4. A block
whose write waits for the row before it, for the odd block of its own row or
for a bank that a read takes is committed that many edges later, and every
word that waits for it issues that many edges after W.

6 Sequencer
===========

6.1 Walk
--------

The sequencer walks the line frame and forms issue words of up to five blocks,
with at most two from any slice. Its state is the multiframe number (6 bits, 0
at the line start), the frame (0 to 19), row, column, slot of the column, and
R, the mask of the blocks of the present column not yet issued (bit s for
slice s). The mask of column 0 is all ones. The mask of a payload column has
bit s set when slice s equips the slot of the column in the active map of the
multiframe.

The word FIFO holds four words, and its head word is held in a register of
the issue stage, which takes the pushed word directly when the FIFO is empty.
The walk takes one step in each cycle that begins with fewer than four words
in the FIFO. A word that issues in that cycle does not count as room, so that
the walk does not depend on the issue decision. A step forms one word by these
rules:

1. Let A = R. If A has five or more set bits, the word is the first five in
   slice order, they leave R, and the walk stays in the column.
2. Otherwise the word takes all of A. Let B be the mask of the next column. If
   B is column 0 of row 0 (a frame start), the word takes nothing from B and
   the walk moves to B with R = B, so every frame starts in lane 0. Otherwise
   the word also takes the first 5 - popcount(A) set bits of B in slice order.
   If B has bits left, the walk moves to B with R = the rest. If not, it moves
   to the column after B with R = that column's full mask.
3. An empty word is not pushed, but its step takes a cycle like any other.

A word that the walk forms in the cycle after edge t is in the FIFO at edge
t+1 and issues at edge t+2 at the earliest, also when the FIFO was empty.

The lanes of a word are its blocks in line order, those of A in slice order
and then those of B. A slice with a block in both A and B is read with count
2. Its A block is the first half of the return (read pointer P) and its B
block the second (P+1). The walk enters multiframe K, and swaps to the shadow
map if K is the named switch multiframe, when it moves to row 0 column 0 of
frame 0 of K. ``line_sof`` marks the word that starts each frame.

6.2 Issue and start
-------------------

The sequencer keeps a read pointer for each slice. The issue stage issues the
head word of the FIFO when every slice in it has credit, that is, its
committed count less its read pointer covers its count in the word. It then
raises ``rd_valid`` with ``rd_count`` to those slices and advances their
pointers. Otherwise the whole word waits, and the line shows a cycle without
blocks. The issue stage issues at most one word a cycle, in the order of the
walk. The credit register of a slice takes its ``st_committed``, as the status
repeater holds it, less the read pointer, and the blocks issued in the cycle
before are taken off it before it is compared. A word therefore issues at edge
t when it has been in the FIFO since edge t-1 at the latest, the word before it
issued at edge t-1 or earlier, and ``st_committed`` of each of its slices
reached that slice's read pointer after the word at edge t-3.

The walk starts at frame 0, row 0, column 0 of multiframe 0 once every
slice reports ``st_started``. A slice whose start block is captured at edge 0
raises ``st_started`` at edge 1, the status repeater passes it on at edge 2,
and the walk starts at edge 3 after the last slice's start block, so the first
word issues at edge 5 at the earliest. The first word issues once each of its slices
has the credit for it, at the earliest W cycles after the last of them has
stored its first block. The line then runs close behind the slowest slice.

6.3 Worst legal map
-------------------

The walk must finish a frame in fewer cycles than the 1743.8-cycle frame
period, for every legal map. Its cycle count depends only on the number of
blocks in each column, because every rule takes a number of blocks and never
depends on which slices hold them. A map is therefore judged by its 20 slot
counts m_k (slices that equip slot k, 0 to 8), whatever the distribution over
slices.

*Bound.* Call a word short when it has fewer than 5 blocks, and let its waste
be 5 less its blocks. Rule 1 always gives 5 blocks. Rule 2 gives a short word
in two cases. The first is the last word of a frame, with a waste of at most
5. The second is a word that takes all of B with popcount(A) + c_B < 5, where
c_B is the count of B. Its waste is at most 5 - c_B, it needs c_B <= 4, and it
passes B, so a column is B of at most one such word. An empty word is the
case c_B = 0 with A empty. Counting every cycle by its blocks and waste gives,
for a frame with column counts c_j::

    cycles <= (blocks + 5 + sum over columns with c_j <= 4 of (5 - c_j)) / 5
            = 1 + sum over the 956 columns of max(c_j, 5) / 5

With eight slices max(c_j, 5) <= 8, so every frame takes at most
1 + 956 x 8 / 5 = 1530.6 cycles, for any map. The bound does not need M to be
at least 120.

*Nearest map.* The map with every slot equipped in every slice (M = 160)
reaches the bound. Every column holds 8 blocks, every word holds 5 except the
last, and a frame of 7648 blocks takes 1529 full words and one word of 3, that
is 1530 cycles. It leaves 213.8 cycles (12.3%) of the frame period. A map with
any slot below 8 has at least 47 columns a frame with a count of 7 or less,
each worth at least 0.2 cycles less in the bound, so it stays at or below
1530.6 - 47 x 0.2 = 1521.2 cycles.

The reference model searches the slot counts for the worst map, with
exhaustive families (periodic patterns, two-level maps, every placement of
empty slots among full ones) and seeded random restarts with hill climbing at
every equipped total from 120 to 160. The result below comes from its
``worst-map`` search with seed 1 and 60 seconds, kept with the test cases in
``tests/cases/worst_map.json``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Map found by the search
     - Cycles per frame (worst phase)
   * - worst: every slot in every slice (M = 160)
     - 1530 (margin 213.8 cycles)
   * - hardest packing at M = 120, slot counts
       0 8 8 0 8 8 0 8 8 0 8 8 8 8 0 8 8 8 8 8
     - 1341

The bench run ``+test=maps +seed=1`` runs random legal maps and the worst map,
with commits between them.

7 Return path
=============

7.1 Return pipeline, crossbar and line output
---------------------------------------------

Each slice returns 256 bits (two blocks) on ``rd_data`` four cycles after it
captures the request. ``ofb_return_pipe`` carries every return to the centre
of the south region through two repeater stages, the same for every slice.
``ofb_xbar`` routes the 16 block sources (slice s, half h) to the 5 lanes in
two registered stages of 4:1 selection, steered by the lane map of the issue
word, which travels with the pipeline. The compact derivative's crossbar
selects by half of the slice row instead, 8:1 from each half's sources at
stage 1 and 2:1 between the halves at stage 2, at the same edges (section
17.5). ``ofb_line_out`` holds the line output
registers beside the south pins. The line bus has no back-pressure. A lane
whose ``line_valid`` bit is low carries no block, and ``line_valid`` is always
contiguous from lane 0.

7.2 Return latency
------------------

A read issued at edge 0 is on the line bus after edge 11, through the
registers below. Every slice has the same stages, so the latency is the same
for every slice.

=====  ==================================================  ======================
Edge   Register                                            Place
=====  ==================================================  ======================
0      sequencer issue                                     top, centre
1      request repeater                                    top, under the slice
2      slice request port (``rd_valid``, ``rd_count``)     slice, south edge
3      SRAM access (address set up to the macro clock)     slice
4      SRAM output capture                                 slice
5      half select and syndrome                            slice
6      correction, slice return port (``rd_data``,         slice, south edge
       ``st_ecc_*``)
7      return repeater 1                                   top, beside the slice
8      return repeater 2                                   top, towards the centre
9      crossbar stage 1 (derivative: by half)              top, centre
10     crossbar stage 2 (derivative: the half)             top, centre
11     line output register                                top, south pins
=====  ==================================================  ======================

The return latency is L = 11 cycles against the limit of 13. The two spare
cycles are kept for the floorplan, and a hop that needs another register gets
it in the path of every slice. At the slice pins, a request captured at edge t
gives ``rd_data`` at the output register at edge t+4. The SRAM access at edge
4 rests on the typical-only macro model (218 ps, 240 ps with the 10% derate),
so its margin is an estimate. A read issued at edge 0 takes its SRAM bank at
edge 3, the macro clock edge of its access, and a read of two blocks from an
odd read pointer takes both banks. No write of the head row to a bank that a
read takes happens at that edge.

A block accepted by a slice that the line is waiting for is on the line bus
after edge W + L = 19. The bench measures this at the ports and reports the
return latency as the measured figure less W. Its workload run
(``+test=workload``) measured 11 cycles for every slice, a spread of 0.

8 Configuration
===============

8.1 Register crossing
---------------------

The register file runs on ``hclk`` and holds the staging registers (MAP for
each slice, ``OH_SM``, ``OH_OTU``), the committed copy, STATUS and SWITCH. The
configuration agent runs on ``core_clk`` and holds the error counters, the
arming and the switch. Two request and acknowledge handshakes cross between
them, both four-phase, with the request and its words held stable until the
acknowledge:

- the transfer channel, which carries the committed copy to the core for a
  commit or a reload
- the access channel, which carries an INJECT write or a counter read.

The words of a transfer sit in a holding register on ``hclk`` that has no
reset, so a word that the core reads is always one that the committed copy
held. A new request is raised only once the synchronized acknowledge of the
previous one is low. Status that the core reports to the register file
(reset, running, commit busy, switch named and its number, started and start
error per slice) crosses through ``ofb_sync`` flops, each bit a level. The
number of the switch is held stable while the switch is named, so it is read
only then.

8.2 Map commit
--------------

Software writes the staging registers and then writes COMMIT. A commit goes
through the steps below. Section 9.3 gives its outcome when a reset meets any
of them.

=====  =============  ==========  ======================================================
Step   Name           Domain      Action
=====  =============  ==========  ======================================================
1      accept         hclk        at the edge that ends the COMMIT data phase, the
                                  committed copy loads from the staging registers in
                                  one cycle and STATUS bit 0 (pending) rises
2      request        hclk        at the next edge with the transfer channel idle, the
                                  holding register loads from the committed copy and
                                  the request rises
3      synchronize    core        the request passes two ``core_clk`` flops
4      broadcast      core        the agent, when running and idle, writes the shadows
                                  of every slice and of the sequencer from the holding
                                  register in ``SLICES`` + 2 cycles (one MAP word per
                                  slice, then ``OH_SM`` and ``OH_OTU`` to all), marks
                                  itself busy, and raises the acknowledge
5      name           core        the agent takes the highest ``st_multiframe`` of the
                                  started slices (0 if none has started), names K = that
                                  number + 2 modulo 64, and raises ``cfg_switch`` with
                                  ``cfg_switch_multiframe`` = K once no unit still
                                  reports a swap of the previous switch
6      release        both        the register file sees the acknowledge and drops the
                                  request, and the agent drops the acknowledge once it
                                  sees the request low
7      switch         core        every ingress and the sequencer swap on entering
                                  multiframe K (section 5.2, 6.1). When the sequencer
                                  and every slice report swapped, ``cfg_switch`` falls
                                  and the agent is no longer busy
8      done           hclk        once the release is complete and the synchronized busy
                                  is low, pending falls. The core reset does not clear
                                  the busy level. The reload broadcast after it does
                                  (section 9.3)
=====  =============  ==========  ======================================================

*Pending and ERROR.* A write to COMMIT while pending is 1 gets an ERROR
response and changes nothing. The shadows are never written while a switch is
named, because the agent broadcasts only when it is idle. Pending lasts until
the sequencer and every ingress have swapped, not only the sequencer. The walk
runs ahead of the credit, so the sequencer can enter K while a slower slice,
newly equipped by the map, is still storing multiframe K-1. A second commit
then would overwrite the shadow of that slice and the switch number before it
swapped.

*Why the switch is named by number.* An ingress can lead the sequencer by many
frames. A slice with no equipped slot stores 4 blocks a frame, so its 1023
unread blocks last 255.75 frames, or 12.8 multiframes. Naming the switch two
beyond the highest started ingress puts K at least one whole multiframe ahead
of every unit, because no unit is beyond the highest ingress and the sequencer is
behind all of them. The units compare the number for equality, so it must not
wrap within the largest lag. The lag is at most 12.8 + 2 multiframes, well
within the 64 values of 6 bits. Every unit then swaps on the same multiframe,
whatever its lead. The slot availability field and the other overhead
registers change with the same commit.

8.3 Committed copy and reload
-----------------------------

The committed copy on ``hclk`` is loaded only by an accepted COMMIT, in one
cycle, and feeds both the commit transfer and the reload after a core reset.
Its reset values are those of the staging registers, so after ``hresetn``
and until the next accepted commit it holds the defaults. COMMITTED_MAP reads
it.

After a core reset ``cfg_run`` is 0 and every ``trib_ready`` is low. The agent
reports two levels to the register file, its reset status and a reload
request, each through its own synchronizer. The register file starts a
transfer of the committed copy once it sees the request high and the reset
status low, and its own domain is out of reset. The agent holds the request
low during its reset and raises it at the first edge after the reset, the edge
at which the reset status falls, and drops it once the reload broadcast is
done. The two synchronizers may deliver a change of both levels in one cycle
one ``hclk`` edge apart. At the end of the reset either order only delays the
start. At its beginning the request stays low, so no order can start a reload
while the core enters reset. The agent writes all shadows from it, pulses
``cfg_load`` and raises ``cfg_run``, so every slice and the sequencer start
from the same committed words. The first transfer that the core takes after
its reset is applied as the reload, whether the register file started it as a
reload or as a commit. Staging words that software has written but not
committed never reach the core.

8.4 Arming and accepted skew
----------------------------

*Arming.* Once ``cfg_run`` is 1, the first ``st_mfs_seen`` from any slice
picks the reference slice (the lowest-numbered one if several arrive in the
same cycle). After 10 more ``st_sof_seen`` pulses of the reference, that is 10
frames after its multiframe marker, the agent raises ``cfg_arm``, which stays
high until the next core reset. Each ingress starts at its first accepted
``trib_mfs`` after it sees ``cfg_arm``.

*Accepted skew.* Let the reference see the marker of multiframe K at time 0,
and measure the skew of slice s by its offset d_s from the reference, in
frames, positive for a slice that lags. Let λ be the arming latency, from the
tenth reference frame start at its input register to ``cfg_arm`` at every
ingress, in frames. The arming then reaches every slice at 10 + λ. A slice
starts on multiframe K+1, like the reference, exactly when its K marker came
before the arming and its K+1 marker after it, that is -10 + λ < d_s < 10 + λ.
The reference is the first slice to show a marker after ``cfg_run`` rises, so
every other slice either lags it by d_s >= 0 or leads it by the rest of the
skew. The slices therefore all start on the same multiframe whenever the skew
between the earliest and the latest slice is below 10 frames less λ.
λ is a few core cycles through the status and configuration repeaters (planned
about 8 cycles), and a frame at a slice input lasts at least 956 cycles, so λ
is below 0.01 frame. The accepted skew is 10 frames less λ. Before the start
the ingress discards with ``trib_ready`` high, so the inputs run at the rate
of the multiplexer and the skew is the skew of its outputs.

*START_ERROR.* The agent measures the ten arming frames of the reference in
core cycles, and times the same span again from the cycle in which the first
slice starts. Frame starts of the reference cannot be counted there, because a
started slice stops taking blocks once its buffer is full. A slice that starts
after that span, that is 10 or more reference frames after the first one, sets
its bit in START_ERROR (STATUS bits 23:16), which stays set
until the next core reset. Within the accepted skew every slice starts within
less than 10 frames of the first, so no bit is set. The multiframe marker
carries no number, so skew is known only modulo 20 frames. A slice whose
offset from the others lies between 10 and 20 frames cannot be told from one
that is offset by 20 less that in the other direction. It starts one
multiframe apart from the others, within 10 frames of them, and sets no
bit. A bit is set when the slices' offsets do not fit within 10 frames of each
other in either reading, which shows as a start gap of 10 frames or more.

8.5 Error counters and injection
--------------------------------

The agent keeps, for each slice, 16-bit saturating counts of corrected blocks,
uncorrectable blocks and marker errors, from ``st_ecc_corrected``,
``st_ecc_uncorrectable`` and ``st_marker_error``. A read of a counter goes
through the access channel and takes the count and clears it in one core
cycle. The count of that cycle's own errors is kept as the new count, so no
error is lost between two reads. An INJECT write goes through the same channel
to the slice that its bits 26:24 name, as ``cfg_addr`` 3. INJECT is not a
shadow and can be written during a switch.

The agent writes shadow words and INJECT words on the same configuration
bus, and a shadow word comes first. It writes an INJECT to its slice at the
first edge that writes no shadow word and at which the request, as the first
synchronizer flop sampled it two edges earlier, was high, and raises the
acknowledge at the same edge. An INJECT whose synchronized request is high
when a broadcast begins waits, and is written at the edge after the last
shadow word, up to ``SLICES`` + 2 cycles later. The broadcast of a reload
holds it in the same way.

A running, idle agent broadcasts a commit as soon as its request has
crossed. An INJECT written after that COMMIT is captured no earlier than the
COMMIT's last data-phase edge, so its request rises at least one ``hclk``
edge after the commit's and it is never written before that broadcast. The
reload after a core reset raises its request one edge before an INJECT
decided at the same edge can. An INJECT is written ahead of a broadcast only
when the broadcast waits, as a commit accepted after ``hresetn`` waits for a
switch that the core is still finishing (section 9.3).

9 Resets
========

9.1 Reset of each domain
------------------------

Either reset can be applied alone, at any time. The next table gives what
each does.

==================  ==============================================================
Reset               Effect
==================  ==============================================================
``core_rst_n``      Slices, sequencer, return pipeline, crossbar, line output and
                    agent reset. Every ``trib_ready`` is low from the first cycle in
                    which the slice sees its reset. ``line_valid`` is 0. Write
                    queues, stored blocks, counters, START_ERROR and the started
                    bits are cleared, and ``cfg_arm`` falls. The agent's busy level
                    is kept until the reload after the reset. STATUS bit 1 reads 1
                    while the reset is seen. Core-domain registers answer ERROR.
                    After the reset the agent reloads the committed copy
                    (section 8.3), arms again, and the line restarts with a new
                    ``line_sof``. The register file keeps all its values.
``hresetn``         Staging registers, committed copy, pending, SWITCH and the
                    register-file side of both channels reset. The core keeps its
                    active and shadow configuration, its counters and its line, and
                    a switch that it has started goes on to the end. A commit not yet
                    taken by the core is lost, and an access in progress is dropped
                    (section 9.2). STATUS bits that come from the core restart
                    through their synchronizers.
==================  ==============================================================

9.2 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset. A tributary
port holds ``trib_ready`` low while its slice is in reset and until the reload
has raised ``cfg_run``, so a block offered at the edge where the slice enters
reset is not taken. An AHB access to a core-domain register (INJECT or a
counter) while the core is in reset gets ERROR, and one that is waiting in the
access channel when the core enters reset ends with ERROR. A counter read
whose acknowledge the register file sees before the core's reset status ends
with OKAY and the count instead. Both outcomes can occur for a reset that
begins within one ``hclk`` cycle of the acknowledge, and the core reset clears
the counter in either case.

The AHB address-phase capture flops have no reset. They load at every ``hclk``
edge with ``hready`` high, whether or not the register file is in reset, so an
access is taken even in the two cycles after ``hresetn`` rises, while the
synchronized reset is still active, or three where the reset synchronizer
takes the rise one edge late. An access captured in those cycles
waits with ``hreadyout`` low, and completes once the reset has ended
and the synchronizers from the core have refilled (Kakamega-OFB interfaces,
section 4.2). A local register access completes against the reset values.
An INJECT or a counter read is carried out in the core, which ``hresetn``
does not reset, so a counter read returns the count that the core holds.
Only one access is held this way, because ``hreadyout`` stays low until it
completes. An address phase captured while the synchronized reset is active and
the pin is low cannot come from a master on this reset, and a power-up value
of the capture flops is none either. The first is ended at the third reset
edge after its capture, with OKAY, a read returning the reset value and a
write changing nothing; one captured at the last edge with the pin low meets
that edge only where the reset synchronizer takes the rise one edge late,
and is otherwise held and completed like one captured after the rise. The
second is ended by the third ``hclk`` edge with the pin low, with OKAY, and
no access is made from it. ``hreadyout`` is therefore
high through the reset also where ``hready`` is the port's own
``hreadyout``.

An access captured before the synchronized reset became active belongs to a
master that the same pin resets, so it is dropped at the first edge of that
reset. It gets no response, ``hreadyout`` rises, and it is not carried out
after the reset. A write of a local register that had already been applied at
its first data-phase edge keeps its effect until the reset clears it. A COMMIT
write is lost (section 9.3). An INJECT write or a counter read waiting in the
access channel has its request withdrawn. With the channel idle, that is with
the acknowledge of the previous core access fallen and seen, the request
rises at the second data-phase edge. Once risen it stays high for at least
one ``hclk`` cycle, which the core's synchronizer always samples. The core
therefore makes the access exactly when the reset's first edge is the third
data-phase edge or a later one, unless a broadcast holds an INJECT for as
long as the core sees its request. The injection is then armed once, or the
counter is read and cleared and that count is lost. When the reset's first
edge is the first or second data-phase edge, the core never sees the access,
so no flip is armed and the counter keeps its count. The access is never
made again after the reset.

An INJECT whose request ``hresetn`` withdraws is made exactly when the first
synchronizer flop sampled the request high at some edge n for which edge
n + 2 writes no shadow word (section 8.5). The request as the register file
drives it does not decide this alone, because the core sees it two edges
late. A request that is high only while shadow words are written can still
be made in the cycle after the last one, and a request that rises just
before the first shadow word is lost if the reset withdraws it before the
broadcast ends. This holds for the broadcast of a commit and of a reload. A reset that meets the last data-phase edge, with ``hreadyout`` high,
lets the access end there with OKAY. While no access is captured,
``hreadyout`` is high during reset, as the AHB-Lite protocol asks of an idle
slave.

9.3 Commit meeting a reset
--------------------------

The next table gives the outcome of a commit when either reset becomes
active, at its synchronizer output, during each step of section 8.2. In every
case the core either applies the committed words whole or does not see the
commit. It never reads a word that is torn or that a reset has changed,
because the holding register has no reset and is not loaded again before the
core has finished reading it. A commit that ``hresetn`` cuts before the core
has taken it is lost, and the core keeps the map that it has, while the
committed copy reads its reset value.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Step
     - ``hresetn``
     - ``core_rst_n``
   * - address phase of the COMMIT write
     - Captured before the reset: dropped as in the next row. Captured at an
       edge after ``hresetn`` rises, while the synchronized reset is still
       active: held and completed after the reset with OKAY. Captured while
       the pin is low: ended with OKAY during the reset, committing nothing,
       but for one captured at the last edge with the pin low, which is held
       unless the synchronizer takes the rise one edge late (section 9.2).
       No access can come before it, so it commits the staging registers'
       reset values, and the core switches to them.
     - No effect on the access. The commit is accepted and taken by the
       reload. Complete.
   * - first data-phase edge of the COMMIT write (``hreadyout`` low)
     - The access is dropped without a response and is not completed after
       the reset. The committed copy takes its reset value and the commit is
       lost. The core keeps its map.
     - As above. Complete.
   * - last data-phase edge of the COMMIT write (``hreadyout`` high), which
       is the accept edge
     - The access ends with OKAY at that edge. The committed copy takes its
       reset value instead of the staging words, and the commit is lost. The
       core keeps its map.
     - As above. Complete.
   * - 1 accept (reset after its edge), 2 request, 3 synchronize
     - The request rises at the third edge after the one that captured the
       address phase, and falls at the first reset edge. A reset whose first
       edge is at most that third edge loses the commit. From the fourth on,
       the request has been high for an ``hclk`` cycle, which the core
       samples, and a running agent that is idle takes the commit as in the
       next row. An agent still finishing a switch begun before an earlier
       ``hresetn`` misses the withdrawn request, and the commit is lost.
     - The request waits through the reset. The core takes it as its reload
       and applies the committed words with ``cfg_load``. Complete.
   * - 4 broadcast, 5 name, 6 release, 7 switch
     - Complete. The core finishes its broadcast from the holding register
       and its switch. After the reset pending reads 0. A new COMMIT is
       accepted, and waits in the channel until the core has finished the
       switch.
     - The core's state is lost. The reload transfers the committed copy,
       which holds the commit's words, either from the request still up or
       from a new reload transfer. Complete, active from the reload. Pending
       stays 1 through the reset and falls once the register file sees the
       reload clear the busy level (Kakamega-OFB interfaces, section 5.3).
   * - 8 done
     - No effect on the core.
     - No effect on the commit.

With both resets together the core waits for the register file to leave reset
and then reloads its committed copy, which holds the defaults.

*Commit and reload.* After a core reset the reload transfer starts at the
first ``hclk`` edge at which the register file sees the core out of reset and
its reload request high.
A commit accepted before that edge, also one accepted during the core reset,
is carried by that transfer and applied as the reload, with no switch, and
pending falls at the transfer's release. A commit accepted at or after that
edge follows the reload of the previous committed copy with a transfer and a
switch of its own. A second ``core_rst_n`` during the reload leaves the
committed copy to be reloaded once the core is out of reset again.

*Switch and resets.* A reset whose first edge falls anywhere in a switch,
from the first broadcast cycle until every unit's ``st_swapped`` has fallen
again, has the outcome below. Only the registers on ``hclk`` see the position
of the reset, through the synchronized named and busy levels.

- ``core_rst_n`` alone. The switch is lost, and the reload applies the
  committed copy, which holds the commit's words, so the line restarts with
  the new map and names no switch. Pending falls with the reload's release.
  SWITCH loads the new number only if the named level reached the register
  file before the reset cleared ``cfg_switch``. A reset first seen at the edge
  that raises ``cfg_switch`` or earlier leaves SWITCH as it was, one first seen
  an ``hclk`` period after that edge or later loads the number, and between
  the two either occurs.
- ``hresetn`` alone. The core finishes the switch, and the line takes the new
  map at the named multiframe. Pending, the committed copy and SWITCH read
  their reset values after the reset. SWITCH loads the number again once its
  synchronizer has refilled, if the core still holds the switch named then,
  and reads 0 otherwise. The two outcomes meet where the end of the
  synchronized reset meets the fall of ``cfg_switch``, within one ``hclk``
  cycle. A COMMIT written in the first cycle after the reset is accepted with
  OKAY and waits in the transfer channel until the core has finished the
  switch. It is broadcast then, and named once every unit's report of the
  previous switch has fallen (step 5), so its map reaches the line at a
  switch multiframe of its own.
- Both resets together. The core reloads the defaults, and pending and SWITCH
  read 0.

*Reload and hresetn.* A reload whose request has been high for an ``hclk``
cycle before the first edge of ``hresetn`` is taken by the core with the words
that it carries. The committed copy then reads its reset value while the core
runs the previous words, until the next commit. A reload cut before that is
started again after the reset and carries the defaults. Both cases meet
within one ``hclk`` cycle of the request's rise, where the synchronizer
decides.

9.4 Minimum reset lengths
-------------------------

The minimum length of each reset is derived below from what it must clear. A
pin held low for N cycles of its clock gives a synchronized reset of at least
N - 1 cycles, because the two-flop synchronizer can lose a cycle at each end.
In ``test_mode`` the synchronizer is bypassed, and the reset lasts exactly N
cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - What the reset must clear
     - ``core_rst_n``
     - ``hresetn``
   * - every control flop, one edge of synchronized reset
     - 1
     - 1
   * - slice reset register (adds delay, not length)
     - 0
     - 0
   * - reset status seen by the other domain through a two-flop
       synchronizer, two of its edges and the setup window
     - 7 (two hclk periods and one core cycle)
     - not needed
   * - request withdrawn long enough for the core to finish its broadcast
       from the holding register (2 synchronizer cycles and ``SLICES`` + 2 =
       10 core cycles, 8 ns) and drop its acknowledge (2 ns), before a new
       request can load the register
     - not needed
     - 5 (10 ns)
   * - synchronized length needed
     - 7 cycles
     - 5 cycles
   * - minimum pin length (N - 1 at least the above)
     - 8 cycles
     - 6 cycles
   * - planned minimum
     - 64 cycles
     - 16 cycles

The first plan of 64 ``core_clk`` cycles (42.7 ns) and 16 ``hclk`` cycles
(32 ns) covers these minima by 56 and 10 cycles, and is kept. ``core_rst_n``
must be low for at least 64 ``core_clk`` cycles and ``hresetn`` for at least
16 ``hclk`` cycles, with both clocks running. Registers behind clock gates
hold data only and take no reset, so no reset needs to open a clock gate.

10 Floorplan
============

10.1 Die and regions
--------------------

The first floorplan follows the data flow from north to south. Tributaries
enter at the north edge above their slices, the slices stand in one row, and
the sequencer, crossbar and line output lie in the south region above the
line pins. The regions below are those of the built top (Kakamega-OFB
floorplan, section 2). The die of 600 um x 300 um is that of the plan. The
slices are smaller than planned (70 um x 226 um), so the south region takes
the height that they leave.

===============  ====================  ====================================================
Region           Size (um)             Contents
===============  ====================  ====================================================
Die              600 x 300             long edges north and south (2:1)
North strip      600 x 5.7             tributary port buffers, y = 294.3 to 300
Slice row        8 slices of           slice s at x = 2.88 + 74.88 s,
                 69.984 x 182.52       y = 111.744 to 294.264
Channels         4.896 wide            between slices, no logic (limit 12 um)
South region     600 x 111.7           register port, reset synchronizers and clock entry at
                                       the west end, sequencer and crossbar at the centre,
                                       return repeaters along its length, line output
                                       registers along the middle third of the south edge
===============  ====================  ====================================================

The slice area follows from the partition starting utilization of 62%,
counted as standard cells and macros over the core area. The plan estimated
3500 um2 of cells beside 6320 um2 of macros (4 x 16.72 x 84.0 plus
2 x 8.36 x 42.0), so (3500 + 6320) / 0.62 = 15,840 um2, met by 70 x 226 =
15,820 um2. In the slice's first layout run the synthesized cells cover
1,548.5 um2, with every flop counted at the size of its scan twin, so the
outline is 69.984 um x 182.52 um, whose core of 12,698 um2 starts at 62.0%
utilization.

10.2 Pins
---------

Each interface lies on one edge. The pins are listed below by edge, as the
floorplan script places them. Pins on the north and south edges are on M5,
pins on the west edge on M4, and the clock pin on M6.

======  ===========================================  ======  ==================================
Edge    Pins                                         Count   Place
======  ===========================================  ======  ==================================
North   ``trib_*`` of slice s (128 data, valid,       1056    directly above slice s, slices in
        ready, sof, mfs)                                      order from west to east
South   ``line_valid``, ``line_data``, ``line_sof``  646     middle third of the edge, lanes in
                                                             order from west to east
West    ``scan_en``, ``test_mode``, ``scan_in``,     82      y = 4 to 26 um
        ``scan_out``
West    AHB-Lite (59 inputs, 34 outputs)             93      y = 30 to 60 um, beside the
                                                             register port
West    ``hclk``, ``hresetn``, ``core_rst_n``        3       y = 62 to 64 um
West    ``core_clk``                                 1       y = 1.5 um, the southwest corner
======  ===========================================  ======  ==================================

The 132 tributary pins of a slice lie on its 70 um width at a pitch of about
0.5 um, and the 646 line pins on 200 um at about 0.3 um, both several M5
tracks (48 nm) apart.

10.3 Layers
-----------

The slice routes signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
only power. The SRAM macros obstruct M1 to M4, so signals cross them on M5 and
M6.

10.4 Slice interior
-------------------

The two banks are stacked, bank 0 to the north. The A macros are mirrored
(MY) and the B macros are not, so the pin edges of both face a central logic
channel. The check macros stand at the east edge, beside the B macros with
their pins towards them. The macros' y origins lie on a 2.16 um grid, a
multiple of both the row height and the M4 pitch, so every macro pin, all of
which are M4 pins, sits on a track. The
placement rules of the floorplan script are listed below, in slice
coordinates from the southwest corner.

=====================  =====================  ==============================  ============
Object                 x (um)                 y                               Orientation
=====================  =====================  ==============================  ============
macro A, both banks    0 to 16.72             bank 1 above 60% of the free    MY
                                              height, bank 0 one bank pitch
                                              (84.24 um) above it
central channel        16.72 to 39.40         between the macros              -
macro B, both banks    39.40 to 56.12         as macro A                      R0
check macro            61.624 to 69.984       centred on its bank's data      R0
                                              macros
read pipeline rows     full width             below the macros                -
ingress rows           full width             above the macros, with the      -
                                              overhead generator
=====================  =====================  ==============================  ============

The slice is 69.984 um wide (1296 sites), and its height is set from the
synthesized area at 62% utilization, which gave 182.52 um in the slice's first
layout run (planned 226 um). Three fifths of the free height lies below the
macros, where the read pipeline
and the return port meet the south edge.

The channel carries 600 to 900 vertical wires at bank 0. It offers about 1100
tracks on M3 and M5 over its 22.68 um, and M5 over the two data macros adds
about 700 more, so 900 wires use about half of them. Its width is judged on the first
global route. Channels between slices hold no logic.

10.5 South region
-----------------

The south region is sized by routing. About 1024 return bits from the west
half and as many from the east converge on the centre. On M4 and M6 (pitches
48 nm and 64 nm, 36.5 tracks per um of height) at 60% use, 1024 wires need
about 47 um of the 68 um, leaving M2 to the cells. If that overflows, each
half gets a first selection stage that passes at most five blocks, which takes
each half from 1024 wires to 640 and about 29 um. Macro placement, pins,
blockages and the grid are scripts that find their objects by query.

11 Clock tree
=============

``core_clk`` enters at the southwest corner, and each slice takes it at an M6
clock pin at its centre. In the plan a trunk on M6 and M7, with large buffers
and double-width, double-spacing wires, runs to the centre of the south
region. A three-level H-tree reaches the eight slices from there, and an M7
spur climbs over the central channel of each slice to its clock pin. Every
slice sees the same trunk length of about 740 um (300 um to the centre,
262.5 um of H-tree and about 180 um of spur). The tree inside the slice then
reaches only about 115 um in each direction. Top registers hang on the tree at
points balanced to the depth of the slice tree, and the SRAMs join the
register tree, with no separate macro tree.
``hclk`` has a small tree of its own at the west end.

The first layout of the top uses the tree that the layout tool builds from
the corner pin to the slice pins and the top's registers. A hand-built trunk
and H-tree was tried on an earlier placement and gave later arrivals, so it
was not kept (top clock tree run). From release 1.1 each slice's clock pin
and the return and status repeaters that its outputs feed hang on one branch
buffer at the slice's south edge, so that the two share the clock path down
to it (Kakamega-OFB floorplan, section 10.1, and the release 1.1 run record).

The insertion delay is split as below, against the cap of 650 ps from the
corner pin to every flop and macro. The measured figures are late arrivals at
the slow corner with the 5% derate, flat across both levels with extracted
parasitics, from ``make clock-check`` and ``make floorplan-figures`` in the
clean sign-off run of release 1.1 (Kakamega-OFB floorplan, section 9). The slice tree is the
arrival at a slice's flops less that at its clock pin.

.. list-table::
   :header-rows: 1
   :widths: 40 16 20 24

   * - Segment
     - Planned
     - With 5% late derate
     - Measured
   * - corner pin to slice pin (planned as trunk, H-tree and spur, about
       740 um)
     - 340 ps
     - 357 ps
     - 261 to 285 ps
   * - slice tree (about 115 um each way)
     - 250 ps max
     - 262.5 ps
     - 159 to 187 ps
   * - corner pin to the latest slice flop
     - 590 ps
     - 619.5 ps (cap 650 ps)
     - 471.6 ps
   * - corner pin to the top's flops
     - balanced to the slice flops
     - -
     - 439.8 to 456.9 ps

The margin was planned at 30.5 ps and is 178.4 ps as built. The skew must stay within 60 ps inside a slice and 120 ps over
the design. It is 51.3 ps over the design, 27.9 ps inside a slice and 17.1 ps
among the top's flops. At the fast corner the insertion is 331.5 ps and the
skew 39.7 ps.

12 Power grid
=============

M8 and M9 carry only power. The grid layers of each level are listed below.

=============  ==========================================================
Level          Grid
=============  ==========================================================
``ofb_top``    M7, M8 and M9 mesh over the whole die, fed at the bump
               sites of the DSP, which the sign-off configuration gives as
               sources. Over each slice, M7 straps at most 20 um apart drop
               onto the slice's M6 straps
``ofb_slice``  M1 and M2 rails, M5 straps over the macros (whose supply
               pins are M4 stripes), M6 straps that form the slice's
               supply pins
=============  ==========================================================

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The top has 2.2% and the slice 0.8%. The slice's sign-off
feeds its grid at the points where the M7 straps land on its M6 straps, so the
drop along M6 between landings is counted in the slice. With landings 70 um
apart that drop was estimated at 1.6%. For a uniform load it scales with the
square of the spacing, so at 20 um it is about (20/70)^2 x 1.6% = 0.13%, an
estimate, of the slice's 0.8%. The analysis takes 3 mW for each 256x128 macro
and 1 mW for each 256x32 macro, 14 mW a slice and 112 mW in all. Cell power
comes from the workload run on the final netlist of each level. The clean
sign-off run of release 1.1 gives 45.43 mW for a slice and 405.04 mW for the block at the
typical corner, with the slices counted at their own figure.

The same run measured a static drop of 0.51% on the slice's worst rail,
against its share of 0.8%, and 0.97% at the top, against 2.2%. The figures
are estimates, because the SRAMs have typical views only.

13 Partition budgets
====================

The port budgets of the slice are derived from those of the top. The top
gives 270 ps to the tributary interface at its pins, 330 ps to the line bus
and 1.0 ns to the AHB port, with 20 ps of setup uncertainty. Budgets count
from the mean clock arrival at the registers. The slice's input and output
delays are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 8 14 44

   * - Slice ports
     - Dir
     - Delay (func)
     - Derivation
   * - ``trib_valid``, ``trib_data``, ``trib_sof``, ``trib_mfs``
     - in
     - 300 ps
     - 270 ps at the top pins, 25 ps of port buffer and 6 um of wire in the
       north strip, 5 ps of margin
   * - ``trib_ready``
     - out
     - 300 ps
     - as above
   * - ``rd_valid``, ``rd_count``, ``cfg_*``, ``rst_n``
     - in
     - 333 ps
     - register to register, half the period to each level
   * - ``rd_data``, ``st_*``
     - out
     - 333 ps
     - register to register, half the period to each level
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - both
     - 267 ps
     - 40% of the period at the top pins
   * - every port in ``shift``
     - both
     - 1400 ps
     - 1.0 ns at the top pins and 400 ps of top wire

Both ends of an ``rd_``, ``st_`` or ``cfg_`` path lie at the south edge of the
slice, so each level holds one register's clock-to-output or setup and a short
wire, and the period is split in half. Inside the slice a tributary input has
666.7 - 300 - 20 = 346.7 ps from its pin to the input register, and a south
port 313.7 ps. The line output register of the top has 666.7 - 330 - 20 =
316.7 ps to its pin, and the AHB port 980 ps. Minimum delays are 0 at every
port. Flat timing across both levels, with extracted parasitics, is the
project's own script.

Every port group of the slice is listed with its budget in both modes, its
driver and load, and the flat slack measured across the boundary on the
routed layouts in the Kakamega-OFB partition budgets, section 3.

14 Sizes and margins
====================

The main sizes of the design and their margins are collected below.

=================================  ============================  =========================
Quantity                           Value                         Against
=================================  ============================  =========================
walk cycles per frame, any map     at most 1530 (M = 160)        1743.8 (12.3% margin)
line blocks per cycle at M = 160   4.39                          5 lanes
frame buffer                       1023 unread blocks in 1024    956 a frame, 67 margin
                                   addresses                     (122 cycles at one OTUC)
lead of an empty slice             255.75 frames, 12.8           64 switch numbers
                                   multiframes
write queue                        4 rows                        write starvation of at
                                                                 most 3 cycles
return latency                     11 cycles, spread 0           13 (2 spare)
write and commit latency           8 cycles                      equal for every slice
accepted skew between slices       10 frames less λ (λ < 0.01)   -
core reset                         64 cycles                     8 needed
register reset                     16 cycles                     6 needed
slice area                         12,773 um2 (planned 15,820)   62.0% utilization (62%)
channels between slices            4.9 um, empty                 12 um
clock insertion                    471.6 ps (planned 619.5 ps    650 ps
                                   with derate)
IR drop                            slice 0.51% (share 0.8%),     3% per rail
                                   top share 2.2%
slice channel wires                900 on about 1800 tracks      judged on global route
south region return wires          about 47 um of tracks         111.7 um of height
=================================  ============================  =========================

The return latency is that of the bench's workload run. The slice area, the
channels, the IR drop (an estimate) and the clock insertion come from the
clean sign-off run (section 11). The other values are derived.

15 Levels and figures
=====================

Each level has its own sign-off configuration, and the locked limits carry the
targets of this specification, as below. The synthesized cells are counted by
the sign-off size check of each level.

=============  ==============  ===========  ===========  ==============  =========
Level          Planned cells   Synthesized  Cell limit   Signal layers   IR drop
=============  ==============  ===========  ===========  ==============  =========
``ofb_slice``  30,000          7,654        60,000       M1 to M6        0.8%
``ofb_top``    35,000          30,334       70,000       M1 to M7        2.2%
=============  ==============  ===========  ===========  ==============  =========

With ``SLICES`` = 8 the design has about 91,600 synthesized cells, against the
estimate of 275,000. The flow's own synthesis of the slice for its first
layout counted 7,660 cells.

The top's bench prints four figures. ``line_gbps`` is the line throughput
of the sustained workload (``+test=workload``), with every slice fed at full
rate and all 160 slots equipped. ``slices`` is ``SLICES``.
``return_latency_cycles`` is the largest return latency over the slices and
``return_latency_spread_cycles`` the largest less the smallest. The goals are
``line_gbps`` / ``slices`` of at least 105.2581, a latency of at most 13
cycles and a spread of 0. With every slice fed at full rate, the line is set
by the walk, 7648 blocks in 1530 cycles, which gives 959.7 Gb/s, or 120.0 Gb/s
a slice.

The bench's figures from the workload run are listed below.

==================================  ==========  =====================
Figure                              Measured    Goal
==================================  ==========  =====================
``line_gbps``                       960.71      -
``slices``                          8           -
``line_gbps`` / ``slices``          120.09      at least 105.2581
``return_latency_cycles``           11          at most 13
``return_latency_spread_cycles``    0           0
==================================  ==========  =====================

The bench sets ``core_clk`` from half periods at a time precision of 1 ps, so
its clock runs at 666 ps and not 666.667 ps. The measured line rate is
therefore 0.1% above the 959.7 Gb/s of the walk at the design clock. It is
what 1530 cycles a frame give at 666 ps.

The project's own scripts measure utilization, channel widths, clock
insertion and skew, the SLVT share (at most 32% of cells), clock slew, scan
flush and flat timing across both levels. In the clean sign-off run of release
1.1 the SLVT share is 4.9% of the slice's standard cells and 7.0% of the top's, and flat
timing across both levels, with each slice's parasitics read for each of its
eight instances, has a worst setup slack of +23.0 ps at the slow corner and a
worst hold slack of +4.1 ps at the fast corner.

16 RTL freeze
=============

The RTL is frozen at commit ``7002d30``, whose last change was the register
port's handling of an access cut by ``hresetn`` (design review, finding C5).
From the freeze on, a change of function is made as an ECO on the frozen
database, with its RTL change as a patch and a sign-off configuration of its
own, so that the frozen database can still be rebuilt from its sources.

The reset and crossing cases added to the testbench after the freeze
(section 9) pass on the frozen RTL, and the layouts of the clean sign-off run
of release 1.1 are those of the freeze.

One ECO has been made since, for release 1.2. The bench run with late
delivery at the synchronizers showed the reload race below, and the fix is
the patch of ``ofb_cfg_agent`` now in ``eco/release_1_2/``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ECO
     - Fault of the frozen RTL
     - Change
   * - reload request
     - The agent raised its reload request at the first edge of its reset,
       together with its reset status. Where the register file's two
       synchronizers delivered the request one edge before the status, it
       started a reload of the old committed copy while the core entered
       reset. A COMMIT accepted during that reset then missed the reload
       (section 9.3) and waited for a switch of its own, with pending high
       until the switch, which idle tributaries never complete.
     - The request resets to 0 and rises at the first edge after the reset,
       in the agent's wait for the reload (section 8.3). The edit adds an
       AND3 and an OA21 before the request's flop in the routed top and
       routes the seven nets that it touches again; the sign-off check of the
       frozen layout counts 11 nets with new wiring. No other cell moves,
       and the slice is unchanged.

Release 1.2.1 ends the freeze of the top's RTL. Its register port mend
(design review, section 5) is made in ``rtl/``, which takes in the reload
request change as well, and every top is laid out afresh from it. The
ECO's patch and script stay in ``eco/release_1_2/`` as they ran at commit
``0d043da``, where release 1.2 is rebuilt. Release 1.2.2 changes the
register port's retire rule once more (design review, finding P3). The
slice's RTL is still that of the freeze.

The outline and the measured utilization of each level at the freeze are
listed below. They come from the project's outline report on the routed
layouts of the freeze sign-off run, and the clean sign-off run gave the same
figures. Utilization counts standard cells without
taps, fill and decap, over the core area outside the macros (the SRAMs in the
slice, the slices at the top), and over the whole core with the macros
counted in.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Macros (um2)
     - Cells (um2)
     - Utilization outside macros
     - Utilization with macros
   * - ``ofb_slice``
     - 69.984 x 182.520
     - (0.000, 0.540) to (69.984, 181.980)
     - 6,320
     - 1,860
     - 29.2%
     - 64.4%
   * - ``ofb_top``
     - 600.000 x 300.000
     - (0.540, 0.540) to (599.454, 299.430)
     - 102,188
     - 7,215
     - 9.4%
     - 61.1%

The die of the top, 180,000 um2, holds the whole design. The locked limits
take both outlines as goals on ``die_area_um2``: at most 180,000 um2 for
``ofb_top`` and at most 12,774 um2 for ``ofb_slice``. Its width is set by
eight slices at a 75 um pitch and its height by the 2:1 outline, so the south
region is larger than its logic needs (section 10.1). The slice's die is
12,773 um2 and its core 12,698 um2.

17 Compact derivative
=====================

17.1 Scope
----------

The compact derivative (release 2.0) has the function, ports, edges, pin
order, clocks, modes, layers and every target of releases 1.0 to 1.2 in a
smaller outline. It is a second configuration of the same sources
(``make CONFIG=compact``, built in ``build/compact``). Its RTL is a copy of the
frozen RTL with the ECO patch of section 16 and one patch of its own, the
crossbar that selects by half (section 17.5). Its limits are those of the
release with two outline goals: the top's die at most 145,000 um2 at 2:1 and
the slice's at most 12,774 um2 (``signoff/ofb_top_compact.limits.toml`` and
``signoff/ofb_slice_compact.limits.toml``). Release 1.2 is built without
either change, from the same scripts, and rebuilds bit for bit.

The figures below are settings of ``flow/config/compact.tcl``, which the
floorplan, grid and feed-point scripts of both levels read in place of those
of the release.

17.2 Slice outline
------------------

The slice keeps its macro arrangement (section 10.4) and its 62% starting
utilization, and is made narrower and taller at the same area.

- Width. Two data macros (16.72 um each), the check macro (8.36 um), the
  central channel and the gap between the odd and check macros:
  2 x 16.72 + 8.36 + 15.84 + 3.38 = 61.02 um, 1,130 sites of 0.054 um.
- Channel and gap. The check macro needs room only for the escapes of its
  77 pins, so 3.38 um of the 19.22 um left over goes to the gap and
  15.84 um to the channel. With the first M5 strap's centre at 0.94 um
  and their 1.35 um spacing, every macro pin edge (x = 16.72, 32.56 and
  52.66 um) lies 0.42 um from the nearest strap centre, 0.36 um clear of the
  strap; release 1.2 keeps at least 0.3 um from the centres.
- Height. The synthesized cells cover 1,548.5 um2 (flops counted at the size
  of their scan twins) beside 6,320.2 um2 of macros, so the core needs
  7,868.7 / 0.62 / 61.02 / 0.27 = 770.3 rows, 771 whole rows (the release
  rounds to an even count, which here would give 772 rows and 12,785 um2,
  over the goal). With two margin rows at each edge the slice is 775 rows,
  61.02 um x 209.25 um = 12,768 um2, and its core of 12,703 um2 starts at
  61.9% utilization.
- Macros. The stack of the two banks (84.24 um pitch, 168.24 um) leaves
  39.9 um of rows. Three tenths of it (12.4 um) lie below the macros, for
  the read pipeline and the return port, and 27.5 um above them, for the
  ingress and overhead logic. Release 1.2 puts three fifths below; here that
  put bank 1's address and enable pins, at the top of its macros, on the
  slice's clock root at the centre, and the first global route overflowed
  there (release 2.0 record, section 2).
- Pins. The south edge carries 343 pins (``rd_`` 259, ``cfg_`` 47, ``st_``
  26, test 10 and ``rst_n``) from x = 1.16 to 59.96 um, a mean pitch of
  0.172 um on the free M5 tracks between straps. The north edge carries 132
  at 0.447 um. The clock pin stays on M6 at the slice's centre.

17.3 Top outline
----------------

- Pitch. The slice and a 5.22 um channel give a pitch of 66.24 um, 115 times
  the 0.576 um common multiple of the 36, 48 and 64 nm track pitches (design
  review, finding D2), so every slice has its pins on the top's tracks.
- Width. Eight pitches, rounded up to the whole micron as in the release:
  ceil(8 x 66.24) = 530 um. Slice s stands at x = 2.88 + 66.24 s, 2.88 um
  from the west edge and 2.42 um from the east edge.
- Height and 2:1. The die is 530 um x 265 um, 140,450 um2 against the goal
  of 145,000 um2. The slice row's origin snaps to the grid at y = 50.112 um
  (87 steps), which leaves a north strip of 5.638 um and a south region of
  50.112 um.
- Straps. The M7 straps repeat five times per pitch, every 13.248 um
  (23 grid steps), so they land at the same places in every slice; the
  slice's sign-off feeds its M6 straps under them, the first VDD strap
  centre 0.702 um from the slice's west edge.
- West pins. The test ports run from y = 2.0 um at a 0.216 um pitch, the
  register port from y = 21.6 um at 0.24 um, and ``hclk``, ``hresetn`` and
  ``core_rst_n`` at y = 45.0, 45.96 and 46.92 um as set (each pin takes the
  nearest M4 track), all below the slice row.
  The line pins stay in the middle third of the south edge, at 0.276 um.

The floorplan target check (``flow/common/check_targets.py``) checks that the
slice pitch, the slice origins and the M7 strap pitch are multiples of
0.576 um, and ``make CONFIG=compact targets-grid-bad`` shows it failing on a
copy of the placed top with slice 1 moved 16 nm east.

17.4 South region cut
---------------------

The top's horizontal signal layers are M2, M4 and M6 (pitches 39, 48 and
64 nm, 25.6, 20.8 and 15.6 tracks per um of height); M6 over the slices is
the slices', so every wire between the slices' returns and the line runs
east or west inside the south region. The binding cut is the vertical line
through the centre of the crossbar, x = 265 um, over the 50.1 um of the
region: 1,285 M2, 1,044 M4 and 783 M6 tracks before the grid's straps
(M2 carries the rails, and the M6 straps take about 13% of M6).

The frozen crossbar selects within slice pairs first. Whichever side of the
centre a lane's second stage stands on, two pair results of the far half
cross for it: 5 x 2 x 128 = 1,280 bits, with about 164 request, status and
configuration wires, 79% of the M4 and M6 tracks. The derivative's crossbar
lets only the far half's candidate cross, 640 bits, 44% with the same
control wires.

The region's height follows from this cut. M2 is left to the cells' pins,
and the M6 straps of the grid (0.288 um every 2.7 um) take about 13% of M6,
so M4 and M6 give 20.8 + 0.87 x 15.6 = 34.4 tracks per um. At the plan's 60%
use, the derivative's 804 wires need 804 / (0.6 x 34.4) = 39 um, and the
12 um repeater band under the slices, whose wires stay local, brings that to
about 51 um; the frozen crossbar's 1,444 would need 70 um and 82 um. The 2:1
relation gives the derivative's die 50.1 um below the slice row, so the
derivative's crossbar fits at the planned slice width and the frozen one
would not at any width within the goal. The first global route of the top at this outline measured
both (release 2.0 record, section 3): 1,734 nets crossed the cut with the
frozen crossbar and 1,497 with the derivative's (55.7% and 48.1% of the
nominal M2, M4 and M6 tracks), fewer than the bits above suggest because
the placer puts both crossbars' first stage in the middle third, and the
derivative's routed with 46% of the frozen one's overflow.

A region for each side's first stage was tried (release 2.1 record,
section 2). Each side's 640 registers and the 2,432 cells of select logic
that feed only that side, 559.9 um2, were held in a region beside the
centre line, between the line output registers (up to y = 17 um) and the
repeater bands (from y = 37 um), 19.98 um of rows tall. At a density of 0.6
each region is 46.7 um wide, x = 218.3 to 265.0 um and 265.0 to 311.7 um.
The first global route then had 1,907 edges over the reserve and 1,283 nets
across the cut, against 3,533 and 1,497. Lower and higher densities (0.45,
0.7) and taller bands routed worse, the regions' own demand being the
tightest area. The regions also changed the clock tree: the top's flops
spread over 25.1 ps after the tree, against 13.6 ps without them, and over
59.9 ps with the scan order of section 17.6, which failed the 60 ps skew
limit in the top after routing. The derivative therefore ships without
them, and the crossing stays as measured in its record.

17.5 Crossbar by half
---------------------

The derivative's ``ofb_xbar`` (patch ``compact/xbar_by_half.patch``) keeps
the ports, the word delay, the ranks and the lane selects of section 7.1 and
changes the two selection stages:

- Edge 9, stage 1: for every lane, one candidate from the eight sources of
  slices 0 to 3 (the west side) and one from the eight of slices 4 to 7 (the
  east side): the block of the lane's slice place (slice bits 1 to 0) and
  half within each side, an 8:1 selection (4:1 for lane 0, whose half is
  always 0). That is 2 x 5 x 128 = 1,280 registers in place of 2,560.
- Edge 10, stage 2: the side of the lane's slice (slice bit 2) picks between
  the two candidates, into the lane's output register.

The lane of every block and the edge at which it leaves are those of the
frozen crossbar, so the return latency stays 11 cycles for every slice
(section 7.2), and the line carries the same words cycle for cycle. With
``SLICES`` below 8 the missing sources of the east side are zero, as in the
frozen crossbar.

17.6 Clock and timing
---------------------

The clock enters at the southwest corner pin, as in the release. The
structure of the top's core clock tree (the tree builder's own tree, or a
branch at each slice pin as in release 1.1) was chosen on trials of the
derivative from one placement, each taken through routing, hold repair on
the extracted layout and the final stage and timed flat (release 2.0
record, section 4). The derivative ships the branch at each slice pin
without the leaf trim of release 1.2, the one structure of the three that
passed flat hold. Hold is repaired on the extraction that sign-off makes,
OpenROAD's RCX with the kit's via resistances. The port budgets of section
13 are unchanged, and so are the clocks, modes and every timing target.

Hold is repaired in the ECO stage to two margins. Paths between the top's
own registers, which that stage reads as sign-off does, keep 1.0 ps. Paths
through a slice's Liberty view and from the scan inputs keep 6.0 ps, as
hold uncertainty of 5.0 ps more on the slices' clock pins, on the
registers that the slices' outputs reach and on those that the scan inputs
reach. The views read hold up to 3.2 ps optimistic against flat timing, and
the stage counts the port budgets of section 13 from the mean clock
arrival of the top's registers, where flat timing and sign-off count them
from every register, the slices' flops among them. The ECO stage also
times the hold of the slices' scan inputs, which the flow's constraints
take out of functional timing and sign-off's shift mode times.

Before that repair, each slice's clock pin is balanced between the hold of
its inputs (tributaries and read requests, launched at the top's clock)
and of its outputs (read return and status, caught on the slice's branch).
The ECO stage reads both worst slacks at the fast corner on the extracted
layout, and gives the leaf buffer in front of the pin the master, or takes
the leaf out, that evens them, as long as the inputs keep 15 ps of setup
at the slow corner. On the derivative six slices lose their leaf and two
take a smaller one, so their flops come 3 to 17 ps earlier, and the
tributary inputs need far fewer hold buffers (release 2.1 record, section
3).

The registers on each slice's clock branch close their top scan chain, so
that a chain passes from the register tree to a branch once and never back.
Scan hops from a branch register to a tree register needed 59 of release
2.0's 75 needed scan hold buffers.

18 Speed grade at 1.7 GHz
=========================

18.1 Scope
----------

The fast grade (release 3.0) is the compact derivative of section 17 closed
at a core clock of 1.7 GHz, a period of 588.235 ps. It is a third
configuration of the same sources (``make CONFIG=fast``, built in
``build/fast``), from the derivative's RTL copy with the same patches, and
its sign-off configurations are ``ofb_slice_fast`` and ``ofb_top_fast``.
Their limits are the derivative's with two changes: ``core_clk`` at
0.588235 ns in ``func`` and the macros' power for the grid analysis scaled
with the clock. The constraints of both levels take the period from the
configuration (``CORE_PERIOD_PS``, 666.667 ps where it is not set).

The grade keeps every other target and setting:

- function, ports, edges, pin order, outline, layers and modes
- every cycle that a port shows: 8 write stages, 11 return stages and the
  issue timing of every word, so no stage is added to the return path,
  although the 13-cycle limit would allow two
- setup uncertainty 20 ps and hold uncertainty 8 ps
- ``hclk`` at 500 MHz and scan shift at 250 MHz
- clock insertion at most 650 ps, skew at most 60 ps in a partition and
  120 ps over the design, SLVT at most 32% of the cells of each level
- return latency 11 cycles, equal for every slice, and at least
  105.2581 Gb/s per slice
- the I/O budgets in ns (270 ps tributary, 330 ps line, 1.0 ns AHB), since
  they come from the neighbours' own delays and wires, which a faster core
  clock does not shorten

The testbench is the same and runs at the grade's period. An RTL change is
allowed only where a reported path shows its cause and every port keeps its
cycles.

18.2 Budgets
------------

The slice budgets of section 13 that are shares of the period follow it;
those in ns stay.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slice ports
     - 1.5 GHz
     - 1.7 GHz
     - Rule
   * - ``trib_*`` in and out
     - 300 ps
     - 300 ps
     - 270 ps at the top pins
   * - ``rd_valid``, ``rd_count``, ``cfg_*``, ``rst_n``, ``rd_data``, ``st_*``
     - 333 ps
     - 294 ps
     - half the period, to the ps
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 267 ps
     - 235 ps
     - 40% of the period, to the ps

The shorter period takes 78.4 ps from every path. Release 2.1 kept +49.8 ps
of flat setup, +58.0 ps in the slice and +55.8 ps at the top, so before any
work the grade was expected about 29 ps short flat. By port group the
boundary's starting slack was expected as release 2.1's less 78.4 ps:

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - Group
     - Release 2.1
     - Expected
     - Path
   * - ``trib_*`` inputs
     - +85.8 ps
     - +7.4 ps
     - port to the slice's input register
   * - ``trib_ready``
     - +67.2 ps
     - -11.2 ps
     - slice reset register through the ready gate to the port
   * - ``cfg_*``
     - +72.0 ps
     - -6.4 ps
     - configuration agent to the far slices' ingress
   * - ``rd_valid``, ``rd_count``
     - +185.8 ps
     - +107.4 ps
     - return pipe to the frame buffer
   * - ``rd_data``
     - +389.3 ps
     - +310.9 ps
     - frame buffer to return repeater 1
   * - ``st_*``
     - +317.8 ps
     - +239.4 ps
     - slice status to the return pipe
   * - ``rst_n``
     - +99.1 ps
     - +20.7 ps
     - reset synchronizer to the slice

The first build of the grade, with release 2.1's settings, measured every
boundary group above 0 ps, because the flow's repair works to the new period
(release 3.0 record, section 2).

The line output register has 588.2 - 330 - 20 = 238 ps from the mean clock
arrival to cover its clock-to-output and the wire to its pin. Sign-off's
port skew allowance is 5% of the period, 29 ps.

18.3 Macro stages
-----------------

The SRAMs have a typical view only, so their access of 218 ps is derated by
10% to about 240 ps. A stage that starts at a macro therefore keeps
588.2 - 20 - 240 = 328 ps before register setup and OCV. The macro's output
is captured at the read stage, and the syndrome and correction stages
follow, so restructuring of the decoder, where needed, aims at those two
stages.

18.4 Power
----------

Dynamic power rises with the clock, by about 13%. The macros' power for the
grid analysis is scaled the same way, to 3.4 mW for each 256x128 macro and
1.1333 mW for each 256x32 macro. The slice's static IR drop of 0.62% at
1.5 GHz comes to about 0.70% against its 0.8% share, and the top's 1.25% to
about 1.42% against 2.2%.

18.5 Throughput
---------------

At 1.7 GHz a slice can carry about 136 Gb/s against the 105.2581 Gb/s
needed. The testbench measured 1,088.2 Gb/s over eight slices
(136.0 Gb/s a slice) at 588.235 ps in the locked bench's workload run
(``signoff run`` of ``ofb_top_fast``, groups ``design`` and ``bench``).

19 Spare cells and metal revision 1
===================================

19.1 Base
---------

The base of releases 3.1 and 3.1.1 is the 1.7 GHz grade of section 18 with
the same RTL, outline, clocks, modes and targets, and groups of spare cells in its
base layers at both levels. A group holds 16 cells of the regular Vt: one
tie-low cell, two inverters, two buffers, two NAND2, two NOR2, an AND2, an
OR2, an XOR2, an AOI22, an OAI22 and two scan flops. The tie cell's net
ties every input of the group, and the gate outputs are open. The flops are
clocked from their domain's leaf, have D tied and stand in their domain's
scan chain, so that a revision rewires only D and Q. The top has 40 groups
over its south region, five of them on ``hclk`` in the register port's
corner, and each slice has 8 groups over its rows outside the macro halos.
The spare cells of each level are listed with their positions, domains and
tie nets, generated from the base's final database.

The base reads ID 0x0FB1_0008 and behaves as the grade in every respect.

19.2 Revision 1
---------------

Revision 1 changes two registers of the top. The change is made in metal
only, on the base's spare cells, so every base layer of both levels stays
as in the base. It was made on the base of release 3.1, built at commit
``0d043da``, which keeps the two register port faults of the design review,
section 5. The base of release 3.1.1 is built from the mended RTL and has no
metal revision, and revision 1's patches and scripts run at that commit
only.

.. list-table::
   :header-rows: 1

   * - Register
     - Base (revision 0)
     - Revision 1
   * - ID bits 15:8
     - 0x00
     - 0x01
   * - INJECT bit 27
     - ignored
     - 1: the word arms or disarms the flip in every slice, whatever bits
       26:24 hold; 0: as in the base

ID reads 0x0FB1_0108 in revision 1. INJECT's other bits, its crossing and
its acknowledge are as in the base. A write with bit 27 set reaches every
slice in the same core cycle: all eight ``cfg_valid`` bits are 1 in that
cycle, and each slice takes the word at its next whole-row write. A write
during a configuration broadcast waits for the broadcast to end, as any
INJECT does, then all eight ``cfg_valid`` bits rise in the first core cycle
after the broadcast, and the write completes with OKAY.

19.3 Masks
----------

Revision 1 changes M2 to M5 and the vias V1 to V4 of the top only. Every
other layer of the top, and every layer of the slice, is that of the base.
