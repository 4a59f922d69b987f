.. ============================================================================
.. integration.rst : Kakamega-OFB notes for chip integration
.. ============================================================================

==============================
Kakamega-OFB integration notes
==============================

1 Block
=======

Kakamega-OFB is handed over as one hard block, ``ofb_top``, which contains
eight instances of the hardened partition ``ofb_slice`` and 48 SRAM macros. It
sits between the ODU multiplexer, whose eight tributary outputs enter at its
north edge, and the FEC encoder, which takes the 640-bit line bus at its south
edge. The register port and the test pins are on the west edge. The block is
600 um by 300 um (specification, section 10, and the Kakamega-OFB floorplan).

Both levels are signed off. The hand-off that plain ``make`` builds is
release 1.2.2, rebuilt from a fresh checkout by ``make signoff``, with
SIGNOFF PASS at ``ofb_slice`` and at ``ofb_top`` and every project check
passing (run record of releases 1.2.2 to 3.1.2). Each figure below names the
run that measured it.

Release 1.2.2 has the ports, pins, outline, constraints and slice layout of
releases 1.0 to 1.2.1. Its top is laid out afresh from RTL in which the
register port's reset handling is mended: STATUS pending stays 1 through a
core reset that cuts a switch, the port keeps ``hreadyout`` high through
``hresetn`` from any power-up state, and the first access after
``hresetn`` rises is completed also where the reset synchronizer takes the
rise one edge late (Kakamega-OFB interfaces, sections 4.2 and 5.3). Each slice's clock pin shares a branch with the
repeaters that its outputs feed, with the branch's leaf sized to balance the
slice's input and output hold, the registers on those branches close the
top's scan chains, and hold is repaired on the extracted layout, with
180 hold buffers. The hand-off views are written and checked as in
release 1.0.1 (section 2, and the views check run record), and the top's
latencies below are those of releases 1.1 and 1.2 where the text says so.

2 Hand-off views
================

``make views`` writes every view of both levels from the final layouts into
``build/views/ofb_slice/`` and ``build/views/ofb_top/``, and ``make`` and
``make signoff`` run it. The views are listed below, where LEVEL is ``slice``
or ``top``.

================================  ===========  ===========  ===================================================
File                              Corner       Mode         Content
================================  ===========  ===========  ===================================================
``ofb_LEVEL.gds``                 -            -            final layout merged with the kit's cells, the
                                                            slices' GDS at the top, the SRAMs as empty cells
``ofb_LEVEL.lef``                 -            -            abstract with pins, supply pins and obstructions
                                                            (supply pins on M6 in the slice, M9 at the top)
``ofb_LEVEL.v``                   -            -            final routed netlist with scan, the slices as
                                                            instances of ``ofb_slice`` at the top
``ofb_LEVEL_ss.lib``,             SS, TT, FF   func         timing model of the level as one hard block,
``ofb_LEVEL_tt.lib``,                                       written one corner to a session, from an SDC
``ofb_LEVEL_ff.lib``                                        without the inputs' driving cells
``ofb_LEVEL_ss.spef``,            SS, TT, FF   -            extracted parasitics of the level's own nets (the
``ofb_LEVEL_tt.spef``,                                      slice's nets are in the slice's files)
``ofb_LEVEL_ff.spef``
``ofb_LEVEL_func.sdc``,           SS           func, shift  constraints of each mode written out as numbers,
``ofb_LEVEL_shift.sdc``                                     with no sourced script and no variable
================================  ===========  ===========  ===================================================

``make views-check`` loads every view in a session of its own: the LEF and
the netlist link with equal ports, each SDC reads alone into its netlist and
every loaded SPEF net is annotated. It then instantiates each level's
Liberty once in a wrapper, reads the level's ``func`` SDC into it as it
stands, and sets each port's slack against the level's sign-off timing (the
top flat with every slice netlist and its parasitics, the slice alone): setup
at SS and hold at FF, at every input and output group. A view may read at
most 10 ps (setup) or 4 ps (hold) more slack than sign-off, half the clock
uncertainty of each check, and the SDC must place each budget within 1 ps of
where sign-off places it. Every group of both levels passes; the views check
run record gives the tables and the runs that show the check failing on bad
views. The check runs in the landing check and in ``make signoff``.

The views must be used as follows.

* Read the Liberty with the level's SDC, or with the chip's own 5% derates
  on cell and net delays. The clock-to-output arcs are written without the
  derates and take them at use, like any cell; the inputs' setup and hold
  arcs already hold the level's derates and are constraints, which a delay
  derate leaves alone. Read without derates, the top's view read up to
  16.0 ps more setup slack than sign-off at ``trib_ready[7]`` (release 1.0).
* Time with propagated clocks. The Liberty's clock pins carry the block's
  insertion delay, and its arcs count from the clock pin.
* Every port budget in the stand-alone SDC counts from the clock port. The
  constraints of the layout flow count each budget from the register nearest
  the mean clock arrival (a reference pin inside the level); the written file
  holds that register's latency in each delay instead, as measured in the
  level's sign-off timing: ``-max`` delays at SS, ``-min`` delays at FF. At
  TT the file is the more demanding. The latencies, in ps, are these. Each
  was measured by ``make views`` from the release layouts (clean sign-off
  run of release 1.1, commit ``dca4563``), and ``shift`` differs from
  ``func`` by 0.0002 ps at most.

  ==========  ==========  ==========  ========  ========  =========  =========
  Level       Clock       Mode        Input     Output    Input      Output
                                      max, SS   max, SS   min, FF    min, FF
  ==========  ==========  ==========  ========  ========  =========  =========
  ofb_top     core_clk    func        446.62    388.20    276.69     316.56
  ofb_top     hclk        func        116.10    96.90     67.80      80.29
  ofb_slice   core_clk    func        173.94    144.78    94.98      111.55
  ==========  ==========  ==========  ========  ========  =========  =========

  Input delays are the budget plus the latency; output delays the budget less
  it. The top's budgets therefore count from the registers of the whole
  block, slices included. The ``signoff`` run of the top, which reads the
  slices as blocks, counts from a register near the mean of the top's own
  registers. On release 1.0 its latency was 21.8 ps later on ``core_clk`` at
  SS than the flat reference (release 1.0.1 views check record); on release
  1.1 the mean of the top's own flops lies 3.3 ps after the mean of all flops
  at SS, and the reference register's latency was not compared again.
* A view carries no clock reconvergence credit between the block's own
  registers and the reference register, which sign-off grants. The views
  therefore read 4.5 to 26.2 ps less setup slack and 6.2 to 17.7 ps less
  hold slack than sign-off at the output groups (clean sign-off run of
  release 1.1). At the inputs no view reads more than 3.4 ps above sign-off
  (hold at ``scan_in[32]`` of the top).
* The Liberty views hold ``func`` only: the top's are written from its
  ``func`` constraints, and its scan ports outside shift carry no path. Time
  ``shift`` at the next level on the top's netlist with its SPEF, the slice's
  Liberty (written with ``scan_en`` and ``test_mode`` free, so that it holds
  the shift paths as well) and ``ofb_top_shift.sdc``. ``make views-check``
  compares that netlist view with flat timing in both modes: every group
  agrees and every budget lands where flat timing places it. Without the
  reconvergence credit the line outputs read 17.5 ps less hold slack at FF
  in ``shift`` than flat timing, +8.15 ps against +25.66 ps on release 1.1
  (on release 1.0, -2.35 ps against +12.53 ps, a miss that the layout did
  not have).
* The Liberty views leave out the timing exceptions that name a through or
  end point, which are the bounds on the clock-domain crossings.
* The top's LEF covers every layer that the layout occupies with an
  obstruction, cut around each pin: at an edge pin, the pin and a gap of the
  layer's spacing along the edge; on M9, which holds only the VDD and VSS
  straps, no obstruction at all. The obstructions of the pin layers M4, M5
  and M6 carry the layer's width as design-rule width, since only the pins'
  own narrow wires lie within 0.2 um of the edge (read from the final DEF).
  No pin shape overlaps an obstruction, and the router of the layout flow
  routed a net out to each of the 1881 signal pins of one instance, with no
  violation against the abstract, and joined Pad straps to every M9 supply
  strap. It met the 0.16 um ``core_clk`` pin on M6 with a wire of that width,
  and its taper into that pin broke the rect-only rule of M6 once, between
  the net's own wire and its pin. The slice's LEF keeps the whole-layer
  obstructions over its pins; it is the abstract that the top was built
  with, and that router reached every slice pin in the top.

3 Instantiation
===============

``ofb_top`` is instantiated with ``SLICES`` = 8, the only value of the
hand-off. Its ports are listed in the interface document, section 1. Every
input must be driven, including ``scan_en`` and ``test_mode``, which are 0 in
functional use, and ``scan_in``. The instance below shows the connection.

.. code-block:: systemverilog

   ofb_top u_frame_builder (
     .core_clk   (line_clk),
     .core_rst_n (line_rst_n),
     .hclk       (fabric_clk),
     .hresetn    (fabric_rst_n),
     .trib_valid (odu_valid),
     .trib_ready (odu_ready),
     .trib_data  (odu_data),
     .trib_sof   (odu_sof),
     .trib_mfs   (odu_mfs),
     .line_valid (fec_valid),
     .line_data  (fec_data),
     .line_sof   (fec_sof),
     .hsel       (ofb_hsel),
     .haddr      (ahb_haddr[11:0]),
     .htrans     (ahb_htrans),
     .hwrite     (ahb_hwrite),
     .hsize      (ahb_hsize),
     .hburst     (ahb_hburst),
     .hprot      (ahb_hprot),
     .hwdata     (ahb_hwdata),
     .hready     (ahb_hready),
     .hrdata     (ofb_hrdata),
     .hreadyout  (ofb_hreadyout),
     .hresp      (ofb_hresp),
     .scan_en    (scan_en),
     .test_mode  (test_mode),
     .scan_in    (ofb_scan_in),
     .scan_out   (ofb_scan_out)
   );

4 Clocks and resets
===================

The clocks and resets that the integrator supplies are listed below.

================  =================  ===============================================================
Pin               Requirement        Note
================  =================  ===============================================================
``core_clk``      1.5 GHz            southwest corner pin, from the DSP's clock spine. Setup
                                     uncertainty 20 ps, hold 8 ps. 250 MHz in scan shift
``hclk``          500 MHz            west edge, asynchronous to ``core_clk``. 250 MHz in scan shift
``core_rst_n``    low for at least   asynchronous assertion and release, synchronized inside,
                  64 ``core_clk``    with ``core_clk`` running
                  cycles
``hresetn``       low for at least   asynchronous assertion and release, synchronized inside,
                  16 ``hclk``        with ``hclk`` running
                  cycles
================  =================  ===============================================================

The two resets need no order. Either can be applied alone in mid-traffic, and
the specification, section 9, gives what each does. After a core reset the
block reloads its committed configuration by itself and holds ``trib_ready``
low until then. After an ``hclk`` reset software must write the staging
registers and commit again, because the register file returns to its
defaults while the line keeps its last configuration. An ``hclk`` reset that
meets an access before the last edge of its data phase drops it with no
response, so a COMMIT cut that way commits nothing and the line keeps its map
(specification, sections 9.2 and 9.3). Software must write its staging
registers again before the next commit.

The clock insertion delay of ``core_clk`` from the corner pin to every flop
and macro is 425.9 to 472.2 ps at SS and 299.5 to 329.6 ps at FF, with the 5%
derate, against a cap of 650 ps. The skew is 46.3 ps over the design and at
most 27.9 ps within a slice at SS. These are the figures of release 1.2.2,
the hand-off that plain ``make`` builds, measured flat across both levels
with extracted parasitics by ``make clock-check`` in its clean sign-off run,
and each slice's figures are listed in the run record of releases 1.2.2 to
3.1.2. The port budgets below count from the mean clock arrival at the
block's registers, so the neighbours must close their own timing against
that arrival. In ``test_mode`` both reset synchronizers are
bypassed and the pins drive the resets directly.

5 Scan
======

The block has full scan in 40 chains. The next table gives their order on
``scan_in`` and ``scan_out``.

==========  =============  ===========
Chains      Domain         Held in
==========  =============  ===========
0 to 31     ``core_clk``   slice s holds chains 4s to 4s+3
32 to 38    ``core_clk``   top
39          ``hclk``       top
==========  =============  ===========

Shift runs at 250 MHz on both clocks with ``scan_en`` and ``test_mode`` at 1.
``scan_en`` is also the test enable of every clock gate. No chain mixes the
two domains, so no lockup latch is needed. ``scan_out`` is ANDed with
``scan_en``, so it is 0 in functional use. The chain lengths follow from
synthesis and are balanced within each domain when the chains are stitched.
The chains are stitched by location after global placement. A scan flush
through all 40 chains of the routed netlists passes (``make scan-flush``,
clean sign-off run), the longest chain holding 1,393 flops.

6 Power grid
============

M8 and M9 carry only power, and the block's grid is an M7, M8 and M9 mesh
over the whole die. The chip grid connects to the block's M9 straps at the
bump sites of the DSP floorplan, which the top's sign-off configuration gives
as the feed points of its IR-drop analysis. A move of the bump sites must
be repeated in that configuration. Inside the block the static IR drop is held
to 2.2% at the top and 0.8% in each slice, 3% per rail in all. The drop from
the bumps outwards is the chip's. The sign-off of each level measured 0.51% in the slice and 0.97% at the top
(clean sign-off run), estimates because the SRAMs have typical views only.

The analysis uses 3 mW for each 256x128 macro and 1 mW for each 256x32 macro
at 1.5 GHz, which is 112 mW for the 48 macros. The power of the cells comes
from the activity of the bench's workload run on the final netlist. The
top's sign-off gives 404.98 mW for the block at TT, each slice counted with
the 45.43 mW of its own run, with the same estimate for the SRAMs.

7 Port timing budgets
=====================

The block's I/O budgets are listed below, at SS with 5% OCV. The budgets of
the slice partition, derived from these, are given in the Kakamega-OFB
partition budgets. A delay is the
time taken outside the block, counted from the mean clock arrival at the
block's registers. Minimum delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 34 8 14 44

   * - Ports
     - Dir
     - Delay
     - Note
   * - ``trib_valid``, ``trib_data``, ``trib_sof``, ``trib_mfs``
     - in
     - 270 ps
     - The multiplexer is adjacent. Driver BUFx4, load 4 fF.
   * - ``trib_ready``
     - out
     - 270 ps
     - From a flop ANDed with the reset flop inside the slice.
   * - ``line_valid``, ``line_data``, ``line_sof``
     - out
     - 330 ps
     - The encoder sits across the clock spine. Load 10 fF. Driven by the
       line output registers beside the pins.
   * - AHB inputs and outputs
     - both
     - 1.0 ns
     - On ``hclk``.
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - both
     - 40% of the period
     - Functional mode.
   * - every port
     - both
     - 1.0 ns
     - Scan shift at 250 MHz.

The line bus has no back-pressure, and the encoder must take every valid lane
in the cycle in which it appears. The line pins lie in the middle third of the
south edge with the lanes in order from west to east, and the tributary pins
of each slice lie directly above it on the north edge. The block's return
latency of 11 cycles, measured by the bench's workload run, and its write and
commit latency of 8 cycles are the same for every slice, so a block accepted
from the multiplexer reaches the line bus at the earliest 19 cycles later.

8 Compact derivative
====================

Release 2.0 adds a second hard block of the same function, the compact
derivative, in a smaller outline (specification, section 17). Its ports,
port order along each edge, clocks, resets, modes, constraints and port
budgets are those of the sections above, and it is instantiated the same
way. What differs for integration is listed below; the pin places are
measured on its layout (Kakamega-OFB floorplan, section 12).

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Item
     - Releases 1.0 to 1.2
     - Compact derivative (releases 2.0 and 2.1)
   * - Block outline
     - 600 um x 300 um (180,000 um2)
     - 530 um x 265 um (140,450 um2), 2:1
   * - Slice pitch and tributary pins
     - 74.88 um; each slice's 132 pins over its 69.984 um
     - 66.24 um from x = 2.88 um; each slice's 132 pins over its 61.02 um,
       directly above it
   * - Line pins
     - middle third of the south edge, about 0.3 um apart
     - middle third of the south edge (x = 176.8 to 353.2 um), about
       0.28 um apart, lanes west to east
   * - Test pins, west edge
     - y = 4 to 26 um
     - y = 2.0 to 19.5 um, 0.216 um apart
   * - Register port, west edge
     - y = 30 to 60 um
     - y = 21.6 to 43.7 um, 0.24 um apart
   * - ``hclk``, ``hresetn``, ``core_rst_n``
     - y = 62, 63 and 64 um
     - y = 45.0, 45.9 and 46.9 um
   * - ``core_clk``
     - M6 pin at the southwest corner (y = 1.5 um)
     - the same
   * - Views
     - ``build/views/ofb_top/``
     - ``build/compact/views/ofb_top/`` (``make CONFIG=compact views``), of
       the same kinds, checked by ``make CONFIG=compact views-check``
   * - Power grid
     - M7 to M9 mesh, bumps on a 25 um checkerboard
     - the same mesh and bump pitch over the smaller die; the M7 straps every
       13.248 um, five per slice pitch

The block's clock still enters at the southwest corner, and every core
clock path is shorter than in releases 1.0 to 1.2 (the far slice's pin is
about 100 um nearer). Release 2.1 rebuilds the derivative's top with the
same ports, pins, outline and views, and a different clock tree below the
slice branches: its Liberty view of the top gives a ``core_clk`` insertion
of 445.5 ps at SS, 363.0 ps at TT and 320.9 ps at FF (release 2.1 views
check), which the integrator's tree must take from the view of release 2.1,
not from that of release 2.0. The return latency stays 11 cycles for every slice,
so the 19-cycle figure above holds.

9 Fast grade
============

Release 3.0 is the compact derivative closed at a core clock of 1.7 GHz
(specification, section 18). Its ports, pins, outline, grid, resets, modes
and port budgets in ns are those of section 8, and it is instantiated the
same way. What differs for integration is listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Item
     - Compact derivative (releases 2.0 and 2.1)
     - Fast grade (release 3.0)
   * - ``core_clk``
     - 1.5 GHz (666.667 ps)
     - 1.7 GHz (588.235 ps); ``hclk`` and scan shift unchanged
   * - Test port budgets in ``func``
     - 40% of the period, 267 ps
     - 40% of the period, 235 ps
   * - Views
     - ``build/compact/views/ofb_top/``
     - ``build/fast/views/ofb_top/`` (``make CONFIG=fast views``), checked
       by ``make CONFIG=fast views-check``
   * - ``core_clk`` insertion of the top's Liberty view
     - 445.5 ps at SS, 363.0 ps at TT, 320.9 ps at FF (release 2.1)
     - 442.9 ps at SS, 352.0 ps at TT, 311.0 ps at FF
   * - Power at the bench's workload
     - 398.74 mW, of which 9.69 mW in the clock (release 2.1)
     - 455.31 mW, of which 11.26 mW in the clock
   * - SRAM power for the grid analysis
     - 3.0 and 1.0 mW a macro
     - 3.4 and 1.1333 mW a macro

The views of release 3.0 are timed at 588.235 ps and must not be mixed with
those of release 2.1, which are timed at 666.667 ps. The integrator's tree
takes the grade's insertion from its own view. The return latency stays 11
cycles for every slice.

10 Spare base and metal revision 1
==================================

Release 3.1 is the 1.7 GHz grade with spare cells in its base layers, and
its metal-only revision 1 (specification, section 19). The base's ports,
pins, outline, grid, resets, modes and budgets are the grade's, and it is
instantiated the same way. Revision 1 keeps every base layer of the base
and changes only the top's M2 to M5 and V1 to V4, so a chip that holds the
base takes revision 1 as a change of those eight masks. What differs for
integration is listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Item
     - Fast grade (release 3.0)
     - Base and revision 1 (release 3.1)
   * - ID register
     - 0x0FB1_0008
     - 0x0FB1_0008 in the base, 0x0FB1_0108 in revision 1; software tells
       the revisions apart by bits 15:8
   * - INJECT bit 27
     - ignored
     - ignored in the base; in revision 1 a 1 sends the word to every
       slice (interface, section 5.4)
   * - Views
     - ``build/fast/views/ofb_top/``
     - ``build/spare/views/ofb_top/`` (``make CONFIG=spare views``), the
       base's; revision 1 changes no path across the top's ports
   * - ``core_clk`` insertion of the top's Liberty view
     - 442.9 ps at SS, 352.0 ps at TT, 311.0 ps at FF
     - 457.5 ps at SS, 375.1 ps at TT, 335.8 ps at FF (base)
   * - Power at the bench's workload
     - 455.31 mW, of which 11.26 mW in the clock
     - 454.87 mW, of which 11.48 mW in the clock (base)
   * - Masks
     - -
     - revision 1 against the base: M2, M3, M4, M5, V1, V2, V3, V4 (mask
       change list, release 3.1 run record, section 4)
   * - Spare cells
     - none
     - 40 groups at the top, 8 in each slice, listed in
       ``doc/spares/`` with their positions, domains and tie nets

The views of the base and of release 3.0 are timed at the same period but
come from different layouts, and must not be mixed. The return latency
stays 11 cycles for every slice.

11 Releases 1.2.2 to 3.1.2
==========================

Releases 1.2.2, 2.1.2, 3.0.2 and 3.1.2 have the ports, pins, outlines,
grids, resets, modes and port budgets of releases 1.2, 2.1, 3.0 and 3.1's
base, and each is instantiated as its release. Their register port keeps
STATUS pending through a core reset that cuts a switch, keeps
``hreadyout`` high through ``hresetn`` from any power-up state, and
completes the first access after ``hresetn`` rises also where the reset
synchronizer takes the rise one edge late (interfaces, sections 4.2 and
5.3). Software that polls pending after a core reset sees it fall once the
reload has taken the commit, within an ``hclk`` cycle or two of STATUS
showing the core running again, and a COMMIT written in the reset gets
ERROR. Release 3.1.2's base has no metal revision and reads ID
0x0FB1_0008. The top of each is a new layout, so its views must be taken
from its own build; the figures that differ from the sections above are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Item
     - 1.2.2
     - 2.1.2
     - 3.0.2
     - 3.1.2 (base)
   * - ``core_clk`` insertion of the top's Liberty view, SS, TT, FF
     - 441.3, 352.9, 309.8 ps
     - 462.2, 373.7, 330.6 ps
     - 456.4, 371.5, 329.7 ps
     - 458.6, 371.8, 330.1 ps
   * - Power at the bench's workload, of which in the clock
     - 405.48 mW, 11.50 mW
     - 399.44 mW, 10.36 mW
     - 454.64 mW, 11.62 mW
     - 453.58 mW, 11.45 mW
   * - Hold buffers in the top
     - 180
     - 582
     - 986
     - 251

The figures come from the clean sign-off runs of these releases (run record
of releases 1.2.2 to 3.1.2, section 4). Releases 1.2.1 to 3.1.1 are
rebuilt at commit ``ae1750d``; their figures are in that commit's notes and
in the run record of releases 1.2.1 to 3.1.1.
