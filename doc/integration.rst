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
600 um by 300 um, as planned, in the top's placement run (specification,
section 10).

Both levels have been laid out, and the design has not been signed off. A
figure below that a run has measured names that run. The others are the
planned values of the specification.

2 Hand-off views
================

Each level is delivered with the views below, where LEVEL is ``slice`` or
``top``. ``make slice`` and ``make top`` build the layouts from a clean
checkout. ``make slice`` also writes the slice's LEF and its three Liberty
files (target ``slice-abstract``), which the top's own build reads. A
``views`` target that writes the remaining views of both levels is planned,
and ``make signoff`` rebuilds every level to GDS and runs sign-off.

================  ==============================================  ==========================================
View              File                                            Note
================  ==============================================  ==========================================
GDS               ``build/LEVEL/ofb_LEVEL.gds``                   merged with the kit's cells and the SRAM
                                                                  macros
LEF               ``build/LEVEL/ofb_LEVEL.lef``                   pins, supply pins and obstructions
Liberty           ``build/LEVEL/ofb_LEVEL_ss.lib``,               one file per corner, written from an SDC
                  ``ofb_LEVEL_ff.lib``, ``ofb_LEVEL_tt.lib``      without the clock port's driving cell, in
                                                                  a session with that corner alone
netlist           ``build/LEVEL/ofb_LEVEL.v``                     final routed netlist, with scan
SPEF              ``build/LEVEL/ofb_LEVEL_CORNER.spef``           extracted parasitics, one per corner
SDC               ``constraints/ofb_LEVEL.sdc``                   one file for both modes, read with
                                                                  ``SIGNOFF_MODE`` set to ``func`` or
                                                                  ``shift``, and written out per mode as
                                                                  ``build/LEVEL/ofb_LEVEL_MODE.sdc``
================  ==============================================  ==========================================

The corners are those of the kit: SS at 0.63 V and 100 C for setup, FF for
hold, and TT for power and IR drop. The SRAM macros have a typical view only,
so every figure that rests on their timing is an estimate, and the SDC
derates them by 10%.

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
and macro was planned at 590 ps, 619.5 ps with the 5% late derate, against a
cap of 650 ps. On the layouts of the RTL freeze, at the slow corner with
that derate, the latest slice flop is 459.5 ps from the corner pin and the
top's flops 427.5 to 446.8 ps, measured flat across both levels with
extracted parasitics (freeze sign-off run). The port budgets below count from the mean clock
arrival at the block's registers, so the neighbours must close their own
timing against that arrival. In ``test_mode`` both reset synchronizers are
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
The top's placement run stitches the top's chains by location, and no scan
flush has been run on them.

6 Power grid
============

M8 and M9 carry only power, and the block's grid is an M7, M8 and M9 mesh
over the whole die. The chip grid connects to the block's M9 straps at the
bump sites of the DSP floorplan, which the top's sign-off configuration gives
as the feed points of its IR-drop analysis. A move of the bump sites must
be repeated in that configuration. Inside the block the static IR drop is held
to 2.2% at the top and 0.8% in each slice, 3% per rail in all. The drop from
the bumps outwards is the chip's. The slice's first layout run measured 0.51%,
an estimate because the SRAMs have typical views only. The top's drop has not
yet been measured by sign-off.

The analysis uses 3 mW for each 256x128 macro and 1 mW for each 256x32 macro
at 1.5 GHz, which is 112 mW for the 48 macros. The power of the cells comes
from the workload run on the final netlist, and no figure is given here yet.

7 Port timing budgets
=====================

The block's I/O budgets are listed below, at SS with 5% OCV. A delay is the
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
