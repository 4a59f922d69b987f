.. ============================================================================
.. interface.rst : Kakamega-OFB ports, protocols and registers
.. ============================================================================

=======================
Kakamega-OFB interfaces
=======================

1 Top-level ports
=================

``ofb_top`` has the ports below, with ``SLICES`` = 8. Every output comes from
a flop, except ``trib_ready`` (the slice's ready flop ANDed with its reset
flop), ``hreadyout`` (two flops of the AHB state through gates) and
``scan_out`` (gated with ``scan_en``).

=================  ====  ============  ======  ===================================================
Port               Dir   Width         Edge    Meaning
=================  ====  ============  ======  ===================================================
``core_clk``       in    1             SW      core clock, 1.5 GHz
``core_rst_n``     in    1             west    core reset, active low, asynchronous at the pin
``hclk``           in    1             west    register clock, 500 MHz
``hresetn``        in    1             west    register reset, active low, asynchronous at the pin
``trib_valid``     in    ``SLICES``    north   bit s: slice s offers a block
``trib_ready``     out   ``SLICES``    north   bit s: slice s takes a block
``trib_data``      in    128 x         north   block of slice s in bits 128s+127 to 128s
                         ``SLICES``
``trib_sof``       in    ``SLICES``    north   bit s: the block is the first of a frame
``trib_mfs``       in    ``SLICES``    north   bit s: the block is the first of a multiframe
``line_valid``     out   5             south   bit j: lane j holds a block
``line_data``      out   640           south   lane j in bits 128j+127 to 128j
``line_sof``       out   1             south   lane 0 holds the first block of a line frame
``hsel``           in    1             west    AHB-Lite slave select
``haddr``          in    12            west    byte address
``htrans``         in    2             west    transfer type
``hwrite``         in    1             west    write
``hsize``          in    3             west    transfer size, only 3'b010 (word) is legal
``hburst``         in    3             west    burst type, not used
``hprot``          in    4             west    protection, not used
``hwdata``         in    32            west    write data
``hready``         in    1             west    bus ready, from the bus multiplexer
``hrdata``         out   32            west    read data
``hreadyout``      out   1             west    slave ready
``hresp``          out   1             west    response, 1 = ERROR
``scan_en``        in    1             west    scan shift enable, test enable of every ICG
``test_mode``      in    1             west    test mode, bypasses both reset synchronizers and
                                                has no other effect
``scan_in``        in    40            west    scan chain inputs
``scan_out``       out   40            west    scan chain outputs
=================  ====  ============  ======  ===================================================

Scan chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 4s to 4s+3
are those of slice s, chains 32 to 38 those of the top on ``core_clk`` and
chain 39 that of the top on ``hclk``. ``scan_out[i]`` is ``scan_en`` ANDed
with the chain output, so every scan output is 0 in ``func``. In the RTL the
chains are tied to 0 behind the same AND, and the layout stitches them.

``scan_en`` must be low outside shift. With ``scan_en`` high every clock gate
passes its clock, so the registers behind the gates load at every edge, and in
the netlist the scan flops shift their chains. The function is then undefined
until both resets have been applied. In the RTL ``scan_out`` still reads 0
with ``scan_en`` high. While ``scan_en`` is low, ``scan_in`` has no effect on
any register or output.

2 Tributary input
=================

Each slice has its own tributary port, and the ports are independent. A block
is transferred at a rising edge of ``core_clk`` at which ``trib_valid[s]`` and
``trib_ready[s]`` are both high. ``trib_data``, ``trib_sof`` and ``trib_mfs``
are sampled only at a transfer. ``trib_ready`` never depends on
``trib_valid`` in the same cycle. The slice does not need an offer to be held
until it is taken, and an offer withdrawn before a transfer edge is simply
not taken.

The source sets ``trib_sof`` on the first block of every frame (every 956
blocks) and ``trib_mfs`` together with ``trib_sof`` on the first block of
every multiframe (every 20 frames). Blocks of a frame come in row and column
order, with unequipped slots included, since the slice drops them itself.

``trib_ready[s]`` is low in these cases, and high otherwise:

- in every cycle in which slice s is in reset
- after a core reset until the reload has raised ``cfg_run``
- when the write queue or the frame buffer could not take one more block.

Before the slice has started (specification, section 5.2) it takes every
offered block and discards it. A block that the slice accepts after its start
is never lost. A marker that disagrees with the slice's count after the start
is counted in MARKER_ERRORS, and the slice keeps its count.

3 Line output
=============

The line bus carries the line frame in the order of the specification,
section 3.3, with no back-pressure. In every ``core_clk`` cycle:

- ``line_valid`` is one of 5'b00000, 5'b00001, 5'b00011, 5'b00111, 5'b01111
  and 5'b11111, so the blocks of a cycle fill lanes from lane 0 up
- lane j carries a block exactly when ``line_valid[j]`` is 1, and the data of
  other lanes has no meaning
- ``line_sof`` is 1 only when lane 0 holds the row 0 overhead block of slice
  0, which is the first block of a line frame, and then ``line_valid[0]`` is
  1.

The receiver must take every valid lane in the cycle in which it appears.
Lanes across cycles follow line order with no gap in the order, but a cycle
can have no block (``line_valid`` = 0) when the line waits for a slice, and
the last cycle of every frame can have fewer than five blocks, because each
frame starts in lane 0. ``line_valid`` is 0 during a core reset and until the
line starts, and the first block after the start is marked by ``line_sof``.

4 Register port
===============

4.1 Transfers
-------------

The register port is an AHB-Lite slave on ``hclk`` (AMBA 3 AHB-Lite Protocol
Specification). The address phase is sampled at an ``hclk`` edge with
``hready`` high. It is an access when ``hsel`` is 1 and ``htrans`` is NONSEQ
or SEQ. IDLE and BUSY get a zero-wait OKAY. ``hburst`` and ``hprot`` are not
used, and each beat of a burst is a single access. ``haddr[1:0]`` is not
decoded. Accesses complete in the order of the bus.

The responses are as follows:

- a register held on ``hclk`` completes with one wait state, that is
  ``hreadyout`` low in the first data-phase cycle and high in the second, with
  the read data on ``hrdata``
- a register held in the core domain (INJECT write, counter read) keeps
  ``hreadyout`` low until the access channel has crossed to the core and
  back. The number of wait states depends on the clock phases and is not
  fixed. An INJECT also waits while the core writes the shadow words of a
  commit or a reload, for up to ``SLICES`` + 2 ``core_clk`` cycles
  (specification, section 8.5)
- an ERROR takes two cycles after one wait state, or after the wait states
  of the crossing when the core reset meets a core-domain access in the
  channel. The two cycles are ``hresp`` high with ``hreadyout`` low and then
  ``hresp`` high with ``hreadyout`` high.

An access gets ERROR, and changes nothing, in these cases:

- ``hsize`` is not 3'b010
- a write to a read-only register
- a write to COMMIT while STATUS bit 0 (pending) is 1
- an access to INJECT or to a counter while STATUS bit 1 (core in reset) is
  1, or an access to a counter or a write to INJECT that is waiting in the
  access channel when the core enters reset.

An address that the map below does not list reads 0 and ignores writes, with
OKAY after one wait state. This includes the registers of slices at or above
``SLICES``. The ``hsize`` rule holds at every address. Bits that
a register does not define read 0 and ignore writes.

4.2 Reset of the register port
------------------------------

While no access is captured, ``hreadyout`` is high, also during ``hresetn``,
as the AHB-Lite protocol asks of an idle slave. At power-up the port's flops
hold random values until the synchronized reset acts, at the third ``hclk``
edge with the pin low, and ``hreadyout`` is high from the fourth edge, also
where ``hready`` is the port's own ``hreadyout``. The address-phase capture
flops have no reset and load at every edge with ``hready`` high, even while
the synchronized reset is active. An access captured at the first or second
edge after the pin rises, while that reset is still active, keeps
``hreadyout`` low until the reset has ended and then completes normally, a
local register against its reset value. A local access captured at the first or second
``hclk`` edge after the pin rises completes at the sixth, with OKAY. An INJECT
or a counter read captured there raises its request at the sixth edge and
completes after the round trip of the access channel, with OKAY unless the
core is in reset. In ``test_mode``, where ``hresetn`` drives the reset
directly, a local access captured there completes at the fourth edge, and an
access that ``hresetn`` cuts in its data phase is dropped at the first edge
that sees the pin low. The first access after ``hresetn`` rises is therefore
not lost, even when the bus takes its address phase with ``hready`` high
from another slave. Where the rise falls so close to an edge that the
reset synchronizer takes it one edge later, the synchronized reset lasts a
third edge after the rise, and an access captured at the first, second or
third edge after the rise is held in the same way and completes once the
reset has ended. An access captured before the synchronized reset began,
whose data phase the reset meets while ``hreadyout`` is still low, is dropped
at the reset's first edge with no response and is never completed or made
again after the reset, because its master is reset by the same pin. A COMMIT
cut this way commits nothing. Such a master drives IDLE while it is in reset
and takes no response for an access whose data phase the reset meets, as the
AHB-Lite protocol asks, so it can start a new access in the first cycle after
the pin rises. The port captures that access at the first edge after the rise,
while its synchronized reset is still active. An address phase captured while
the synchronized reset is active and the pin is low cannot come from such a
master. The port ends it at the third reset edge after its capture, with OKAY: a
read returns the register's reset value and a write changes nothing. A phase
captured at the last edge with the pin low meets that third edge only where
the synchronizer takes the rise one edge late; otherwise it is held and
completed after the reset like one captured after the rise. A power-up value
of the capture flops ends by the third ``hclk`` edge with the pin low, with
OKAY and read data that is not defined, and no access is made from it. In ``test_mode`` an address phase at the last edge
with the pin low is held and completed. A reset that meets the last data-phase edge,
with ``hreadyout`` high, lets the access end there (specification, sections
9.2 and 9.3).

The status bits that come from the core (STATUS bits 1, 2 and 8 to 23, and
the ``core in reset`` check of core-domain accesses) pass synchronizers that
restart from reset. No access is decided until these have refilled, two
``hclk`` edges after the synchronized reset ends, so a STATUS read never
returns their reset values and a core-domain access still ends with ERROR if
the core is in reset.

5 Register map
==============

5.1 Map
-------

All registers are 32 bits wide and take only word accesses. The address is
``haddr[11:0]``, and s is the slice index, 0 to ``SLICES``-1.

==============  =======================  ==========  ============  ============  ==================================
Address         Name                     Access      Domain        Reset         Content
==============  =======================  ==========  ============  ============  ==================================
0x000           ID                       RO          hclk          -             0x0FB1_rrnn, rr the metal
                                                                                 revision, nn = ``SLICES``
0x004           STATUS                   RO          hclk          0             section 5.2
0x008           COMMIT                   WO          hclk          -             section 5.3
0x00C           SWITCH                   RO          hclk          0             bits 5:0, last switch multiframe
0x010           OH_SM                    RW          hclk          0             staging, bits 15:0
0x014           OH_OTU                   RW          hclk          0             staging, bits 31:0
0x018           INJECT                   WO          core          -             section 5.4
0x040 + 4s      MAP[s]                   RW          hclk          0x000F_FFFF   staging, bits 19:0
0x060 + 4s      COMMITTED_MAP[s]         RO          hclk          0x000F_FFFF   committed copy, bits 19:0
0x080 + 4s      ECC_CORRECTED[s]         RO, clears  core          0             bits 15:0, saturating
0x0A0 + 4s      ECC_UNCORRECTABLE[s]     RO, clears  core          0             bits 15:0, saturating
0x0C0 + 4s      MARKER_ERRORS[s]         RO, clears  core          0             bits 15:0, saturating
==============  =======================  ==========  ============  ============  ==================================

The ID's bits 15:8 give the metal revision of the layout: 0x00 in every
release but one, and 0x01 in the metal revision 1 of release 3.1, which
reads 0x0FB1_0108 (specification, section 19).

Bit k of MAP[s] and COMMITTED_MAP[s] set means that slot k is equipped in
slice s. ``OH_SM`` and ``OH_OTU`` hold the overhead fields of the
specification, section 4. The staging registers can be written at any time,
also while a commit is pending, and reach the core only through the next
accepted COMMIT. The committed copy (COMMITTED_MAP and the committed
``OH_SM`` and ``OH_OTU``) is loaded only by an accepted COMMIT. Reads of
COMMIT and INJECT return 0 after one wait state.

5.2 STATUS
----------

STATUS has the fields below. Bits 1, 2 and 8 to 23 are synchronized from the
core, each bit through its own two ``hclk`` flops, and a read captures them at
its first data-phase edge. A change that the core makes at a ``core_clk`` edge
is shown by a read whose first data-phase edge is the third rising ``hclk``
edge after that core edge or a later one, and not by a read whose first
data-phase edge is the first or second edge after it. A core edge within the
setup window of the first ``hclk`` edge after it can move the change to the
fourth edge. Once a read has shown the new level, every later read shows it
for as long as the core holds it.

=======  ==============  ===============================================================
Bits     Field           Meaning
=======  ==============  ===============================================================
0        pending         1 from the accept of a COMMIT until the core has finished its
                         switch, or taken it as a reload (specification, section 8.2)
1        core in reset   1 while the core domain is in reset
2        core running    1 once the reload after a core reset is done (``cfg_run``)
15:8     started         bit 8+s: slice s has started storing
23:16    START_ERROR     bit 16+s: slice s started 10 or more reference frames after
                         the first slice (specification, section 8.4), set until the
                         next core reset
31:24    -               0
=======  ==============  ===============================================================

The bits cross independently, so a read in the edges of a crossing can show
one change before another that the core made in the same cycle, for example
the started bit of a late slice before its START_ERROR bit.

5.3 COMMIT and SWITCH
---------------------

A write to COMMIT with bit 0 = 1, while pending is 0, commits. The committed
copy loads from the staging registers at the edge that ends the data phase,
and pending rises. A write with bit 0 = 0 while pending is 0 does nothing. Any
write while pending is 1 gets ERROR. The commit then becomes active on the
line at the switch multiframe, which SWITCH shows. SWITCH loads the number
while the core holds the switch named, and keeps the last one. It reads 0
after ``hresetn``. If the core still holds a switch named when the reset
ends, SWITCH shows that number again once its synchronizer has refilled,
otherwise it reads 0 until the core names the next switch (specification,
section 9.3).

A commit whose switch a core reset cuts stays pending through the reset.
The reload after the reset carries the commit's words and clears the core's
busy level in the cycle that ends its broadcast, and pending falls once the
register file sees that level low. A STATUS read whose first data-phase edge
is the fourth ``hclk`` edge after that core edge, or a later one, shows
pending 0, and a read at the third edge or earlier shows 1. A core edge
within the setup window of the first ``hclk`` edge after it can move the
change to the fifth edge.

5.4 INJECT
----------

A write to INJECT crosses to the core and arms a flip in one slice. Its
fields are listed below.

=======  ==================  ==================================================================
Bits     Field               Meaning
=======  ==================  ==================================================================
31       arm                 1 arms the flip, 0 disarms a flip still armed in that slice
30       second              1 also flips the bit named in bits 17:9 (once, if it equals
                             bits 8:0)
27       every               revision 1 of release 3.1 only: 1 sends the word to every slice,
                             whatever bits 26:24 hold; ignored in every other release
26:24    slice               the slice that takes the word, none if the value is at or above
                             ``SLICES``
17:9     second bit index    as bits 8:0
8:0      first bit index     0 to 127: data of the even block (macro A), 128 to 255: data of
                             the odd block (macro B), 256 to 287: bits 0 to 31 of the check
                             word (bits 15:0 check the even block, 31:16 the odd block),
                             288 to 511: no bit, though the word still arms and is used up
                             by the next whole-row write
=======  ==================  ==================================================================

In revision 1 a word with bit 27 set reaches all eight slices in the same
core cycle and arms or disarms the flip in each, as bit 31 gives. A word
that arrives during a configuration broadcast waits for its end, as any
INJECT does, and is then sent in the first core cycle after it.

The flip applies once, to the next whole-row write of that slice after it
takes the word, and then disarms. A half-row write is not flipped. A new word
replaces one still armed. The flipped bits are stored in the SRAM, so the
error shows when the row is read. A single flip in a 64-bit word or its check
byte is corrected and counted in ECC_CORRECTED. Two flips in one word are
detected, returned as read and counted in ECC_UNCORRECTABLE.

5.5 Counters
------------

Each counter counts blocks (ECC) or marker errors of one slice, in 16 bits,
and stops at 0xFFFF. A read takes the count and clears it in one core cycle.
The read returns the count up to the cycle before, and the errors of that
cycle form the new count, so no error is lost between reads. A block returned
by a read with an uncorrectable word counts only in ECC_UNCORRECTABLE. A
block with a corrected word and no uncorrectable one counts in
ECC_CORRECTED. A return of two blocks can add 2 in one cycle.

6 Slice partition ports
=======================

``ofb_slice`` has the ports below. It has no parameters. Every output comes
from a flop, except ``trib_ready`` and the scan outputs, and every input
except the clock, scan and test inputs is captured in a flop at the boundary.

=========================  ====  =====  ======  ==============================================
Port                       Dir   Width  Edge    Meaning
=========================  ====  =====  ======  ==============================================
``core_clk``               in    1      centre  core clock, M6 pin at the slice centre
``rst_n``                  in    1      south   synchronous reset from the top, active low,
                                                registered once inside
``scan_en``                in    1      south   scan shift enable
``test_mode``              in    1      south   test mode, not used by the slice's logic
``scan_in``                in    4      south   scan chain inputs, without effect while
                                                ``scan_en`` is low
``scan_out``               out   4      south   scan chain outputs, tied 0 in the RTL
``trib_valid``             in    1      north   block offered
``trib_ready``             out   1      north   block taken at an edge with ``trib_valid``
``trib_data``              in    128    north   block
``trib_sof``               in    1      north   first block of a frame
``trib_mfs``               in    1      north   first block of a multiframe, always with sof
``rd_valid``               in    1      south   read request
``rd_count``               in    2      south   blocks to read, 1 or 2
``rd_data``                out   256    south   block at read pointer P in 127:0, P+1 in 255:128
``st_committed``           out   11     south   blocks written and readable, modulo 2048
``st_multiframe``          out   6      south   multiframe number of the ingress, modulo 64
``st_started``             out   1      south   the ingress has started storing
``st_swapped``             out   1      south   the ingress has applied the named switch
``st_sof_seen``            out   1      south   pulse: an accepted block had ``trib_sof``
``st_mfs_seen``            out   1      south   pulse: an accepted block had ``trib_mfs``
``st_marker_error``        out   1      south   pulse: after the start, a marker disagreed
                                                with the count
``st_ecc_corrected``       out   2      south   blocks corrected in the return, 0 to 2, in
                                                the return cycle only, otherwise 0
``st_ecc_uncorrectable``   out   2      south   blocks uncorrectable in the return, 0 to 2,
                                                in the return cycle only, otherwise 0
``cfg_valid``              in    1      south   write ``cfg_data`` to register ``cfg_addr``
``cfg_addr``               in    4      south   0 MAP (19:0), 1 OH_SM (15:0), 2 OH_OTU (31:0),
                                                3 INJECT
``cfg_data``               in    32     south   configuration word
``cfg_load``               in    1      south   pulse: copy the shadows to the active copies
``cfg_run``                in    1      south   0: ``trib_ready`` low, ingress idle
``cfg_arm``                in    1      south   level: start at the next accepted ``trib_mfs``
``cfg_switch``             in    1      south   level: a switch is named
``cfg_switch_multiframe``  in    6      south   multiframe number of the named switch
=========================  ====  =====  ======  ==============================================

7 Slice interface protocols
===========================

7.1 Tributary port
------------------

The tributary port of the slice is that of section 2, one slice at a time.
``trib_ready`` is low in every cycle in which the registered ``rst_n`` is
low, and while ``cfg_run`` is 0.

7.2 Read port
-------------

The top raises ``rd_valid`` with ``rd_count`` for one cycle per read. The
slice captures them at edge t (edge 2 of the return table in the
specification, section 7.2), advances its read pointer by ``rd_count``, and
presents ``rd_data`` with ``st_ecc_corrected`` and ``st_ecc_uncorrectable``
from its output registers at edge t+4. ``rd_data`` stays there until the next
return. ``st_ecc_corrected`` and ``st_ecc_uncorrectable`` hold the counts of
the return for that one cycle only and are 0 in every other cycle, so the top
can add them up every cycle. ``rd_data`` has no valid bit, since the top
knows from its own pipeline which cycles carry a return. With ``rd_count`` = 1 bits 255:128 have
no meaning and the ECC counts cover the first block only. The top issues a
read only when ``st_committed`` less its own copy of the read pointer covers
``rd_count``. The slice does not check this, and ``rd_count`` is never 0 or 3
with ``rd_valid``. A read can be issued in every cycle.

7.3 Status
----------

``st_committed`` is updated from an output register one cycle after the
SRAM write, and advances by 0, 1 or 2 a cycle in address order.
``st_multiframe`` is 0 until and at the start, and rises by 1, modulo 64, at
each later multiframe start of the ingress. ``st_started`` rises with the
first stored block and stays high until reset. ``st_swapped`` rises with the
first block of the swap multiframe and falls in the cycle after the slice
sees ``cfg_switch`` low. ``st_sof_seen``, ``st_mfs_seen`` and
``st_marker_error`` are one-cycle pulses, one per accepted block, while
``cfg_run`` is 1. All status outputs are 0 in reset.

7.4 Configuration bus
---------------------

``cfg_valid`` writes one word per cycle. Addresses 0 to 2 write the shadow
copies of the map, ``OH_SM`` and ``OH_OTU``, and address 3 passes an INJECT
word (section 5.4) to the frame buffer. Other addresses are ignored.
``cfg_load`` copies all three shadows to the active copies. The top drives
the bus under these rules, and the slice relies on them:

- ``cfg_load`` is pulsed only while ``cfg_run`` is 0
- shadows (addresses 0 to 2) are never written while ``cfg_switch`` is 1
- ``cfg_switch_multiframe`` is stable while ``cfg_switch`` is 1, and names a
  multiframe that the ingress has not yet begun
- ``cfg_switch`` rises only after ``st_swapped`` of the previous switch has
  fallen
- ``cfg_arm`` rises at most once between resets and then stays high.

The swap takes place when ``cfg_switch`` is 1, ``st_swapped`` is 0 and the
ingress begins the named multiframe (specification, section 5.2).

8 Requests that meet
====================

The next table gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Resource
     - Requests
     - Outcome
   * - SRAM bank
     - a read and a write of the same bank in one cycle
     - The read wins. The write waits at the head of the queue and is made in
       the next cycle in which no read uses the bank.
   * - SRAM row
     - a read of a half-written row and the whole-row write of that row in
       one cycle
     - The read wins and returns the even block, which is the same in both
       writes.
   * - frame buffer
     - a block arriving while the buffer holds 1023 unread blocks, its most.
       The address space is 1024 blocks, but a new even block rewrites its
       whole row, so the odd block that last held that row must have been
       read.
     - Not possible. ``trib_ready`` has fallen early enough that the block is
       not accepted.
   * - error counter
     - a read and an increment in one cycle
     - The read returns the count without that cycle's errors. They form the
       new count.
   * - error counter
     - an increment at 0xFFFF
     - The count stays at 0xFFFF.
   * - COMMIT
     - a write while a commit is pending
     - ERROR, nothing changes.
   * - COMMIT
     - a commit while the core is in reset
     - Accepted if pending is 0. The core takes it as its reload after the
       reset. A commit whose switch the core reset cuts keeps pending at 1
       until the reload after the reset has taken it (section 5.3), so a
       COMMIT written in between gets ERROR.
   * - COMMIT
     - a commit accepted while a reload transfer is in the channel
     - The reload applies the copy that it carried. The commit follows with a
       transfer of its own and a switch. A commit accepted before the reload
       transfer starts is the reload (specification, section 9.3).
   * - COMMIT
     - a COMMIT captured at an ``hclk`` edge after ``hresetn`` rises while
       the synchronized reset is active (the first and second, and the
       third where the synchronizer takes the rise one edge late)
     - Completed after the reset with OKAY. It commits the staging
       registers' reset values, and the core switches to them.
   * - error counter
     - a counter read cut by ``hresetn`` in its data phase
     - Dropped. The count is kept when the reset's first edge is the first
       or second data-phase edge, and cleared and lost from the third on
       (specification, section 9.2).
   * - COMMIT
     - a commit accepted after ``hresetn`` while the core still finishes a
       switch begun before it
     - The commit waits in the transfer channel until the core has finished,
       then gets its own switch.
   * - staging registers
     - a write while a commit is pending
     - Allowed. It reaches the core only with the next commit.
   * - committed copy
     - the reload after a core reset
     - The reload takes the committed copy only, never the staging registers.
       After ``hresetn`` with no commit since, that is the defaults.
   * - access channel and transfer channel
     - a core-domain access while a commit or reload is crossing
     - The channels are independent, and their order is free.
   * - INJECT
     - a write while a flip is still armed in that slice
     - The new word replaces the armed one.
   * - INJECT
     - a write during a switch
     - Allowed. INJECT is not a shadow register.
   * - core-domain register
     - an access while the core is in reset
     - ERROR.
   * - core-domain register
     - an access waiting in the channel when the core enters reset
     - ERROR.
   * - hclk register
     - an access whose address phase is at an ``hclk`` edge after
       ``hresetn`` rises while the synchronized reset is active (the first
       and second, and the third where the synchronizer takes the rise one
       edge late)
     - Captured. It waits with ``hreadyout`` low until the reset ends, then
       completes against the reset values.
   * - any register
     - an address phase captured while the synchronized ``hresetn`` is
       active and the pin is low, or a power-up value of the address-phase
       flops
     - Ended during the reset with OKAY, at the third reset edge after its
       capture, or for a power-up value by the third ``hclk`` edge with the
       pin low. A captured read returns the reset value. Nothing is made
       after the reset. A phase captured at the last edge with the pin low
       is held and completed after the reset, unless the synchronizer takes
       the rise one edge late.
   * - any register
     - an access captured before the synchronized ``hresetn`` began, whose
       data phase that reset meets while ``hreadyout`` is low
     - Dropped with no response, and not completed after the reset. A COMMIT
       commits nothing and the core keeps its map. An INJECT or counter read
       already taken by the core is made once, never again.
   * - COMMIT
     - a COMMIT write whose last data-phase edge meets the synchronized
       ``hresetn``
     - OKAY at that edge. The commit is lost and the core keeps its map.
   * - STATUS
     - a read captured while the synchronized ``hresetn`` is active
     - Decided once the synchronizers from the core have refilled. Bits 1, 2
       and 8 to 23 show the core.
   * - slice shadows
     - ``cfg_valid`` and ``cfg_load`` in one cycle
     - The load copies the shadows as they were before the write. The top
       never drives both.
   * - slice ingress
     - ``cfg_switch`` rising in the cycle in which the ingress begins the named
       multiframe
     - Not possible. The named multiframe is two beyond the highest started
       ingress.
   * - arming
     - several slices showing their first multiframe marker in one cycle
     - The lowest-numbered of them is the reference.
   * - tributary port
     - a block offered at the edge at which the slice enters reset
     - Not taken, because ``trib_ready`` is low in that cycle.
   * - tributary port
     - a block offered before the slice has started
     - Taken and discarded.
