..
   ============================================================================
   floorplan_figures.rst : floorplan figures of the RTL-freeze layouts
   ============================================================================

===========================================
Floorplan figures of the RTL-freeze layouts
===========================================

1 Run
=====

``make floorplan-figures`` ran on the RTL-freeze layouts (the routed views of
both levels of the freeze sign-off run, commit ``88bb9ea``). Its last run,
which the documents' tables come from, took 49 s on 4 threads, from 06:10:51
to 06:11:41 UTC. It ran six flat sessions through the project's session
script: the boundary script (``flow/figures/boundary.tcl``) in ``func`` and
``shift`` at SS and FF, 6 to 9 s each, and the project's clock tree check in
``func`` at SS and FF, 6 and 8 s. The report writer and the DEF reader then
took about 4 s. Earlier runs of the same scripts gave the same tables. The
inputs, as the session reports record them:

.. list-table::
   :header-rows: 1

   * - File
     - sha256 (first 16 digits)
     - Modified (UTC)
   * - ``build/top/final.v``
     - 4cde7a78c7e19081
     - 2026-12-24 03:26:45
   * - ``build/top/final.spef``
     - a837562300cd3767
     - 2026-12-24 03:26:47
   * - ``build/slice/final.v``
     - 260cecbf3a129a43
     - 2026-12-23 23:41:23
   * - ``build/slice/final.spef``
     - 3838889a34c0af33
     - 2026-12-23 23:41:24
   * - ``constraints/ofb_top.sdc``
     - 1d5d8b34769ee43a
     - 2026-12-24 05:40:24

The return latency was read from the workload logs of the freeze sign-off run
(bench at RTL, 04:15 UTC, and the routed top netlist at four start states),
copied to ``build/h_figures`` before a later sign-off run could replace them,
and passed to the target as ``LATENCY_LOGS``. The bench was not run again.
``make floorplan-pictures`` drew the routed slice (1.5 s) and the routed top
(7.4 s), and ``make floorplan-doc`` wrote the tables into the floorplan and
the budget note.

2 Results
=========

The main lines of each report follow. From ``hold_buffers.txt``, in ps at FF,
as medians, where gap is the capture arrival less the launch arrival, each at
the mean of its early and late arrival:

::

    buffers 7685
    interface      buffers corner        launch_ps       capture_ps    gap derated_gap  chain  slack   bare differs
    tributary         1496     FF   280.9 to 280.9   277.7 to 298.7   13.1        33.4   32.4   37.1   12.9       0
    read_return       5851     FF   274.6 to 297.0   281.6 to 294.1    4.9        44.4   52.3   45.9    2.8       0
    scan               219     FF   280.1 to 292.4   280.1 to 293.5    2.5        41.3   18.5   17.6   -6.7       0

The worst buffered read return hold path at FF runs from ``rd_data[164]`` of
slice 2. Its launch clock arrives at 261.5 ps (early) and its capture clock at
313.9 ps (late), the two clock paths share five buffers, and its slack is
+45.9 ps with its two hold buffers and +13.9 ps without them.

From ``return_setup.txt``, the least setup slack of a return path into the
crossbar is +74.2 ps (slice 1, return repeater 2 into crossbar stage 1). From
``clock_insertion.txt``:

::

    SS     design    all     31337    412.0    459.5     47.5
    FF     design    all     31337    283.2    324.6     41.4

From ``port_slack.txt``, the least slack at the slice boundary is +29.8 ps
setup on ``trib_ready`` and +24.4 ps hold on ``rd_data`` at FF. The scan and
test group has no timed path in ``func``, and ``rst_n`` no hold check in
``shift``. From ``return_latency.txt``, every slice measured 11 cycles in all
five logs.

The first routing record of the top counted 6,973 hold buffers from the
global-route repair of an earlier top. The stage logs of the freeze top report
1,879 hold buffers inserted at its clock tree stage and 6,113 at routing, and
7,685 cells named ``hold<n>`` remain in its final netlist. Of these, 5,851 lie
on ``rd_data`` into return repeater 1.

To see whether the top's own view differs on this path, a timing session of
the top alone was run by hand as the top's final stage sets it up (its setup
script, final database, SDC and extracted SPEF, the slices by their Liberty
views). It reported the same path at FF with the same arrival, 360.8 ps, and
slack, +45.9 ps, and gave the same path +143.1 ps at SS. The stage logs of the
top give the counts of hold repair quoted in the Kakamega-OFB floorplan,
section 10.

3 Problems met
==============

The first boundary sessions stopped on ``path objects do not have a pin
property``. The points of a path found through one hold buffer could not be
read once other paths had been searched or an arrival had been reported, for
example for the second buffer of a chain. The script now reads every hold path
before the first arrival report, and takes the delay of the buffers on the
path from the text of a path report rather than from its points.

The first pass of the report writer failed its own cross-check of the clock
check's summary line, because its pattern took the partition skew for the
design skew. The pattern was corrected, and the check now agrees to 0.15 ps,
the rounding of the two reports.

4 Checks on bad inputs
======================

Each script was run once on an input that must fail, under
``build/h_figures/bad``. Every run ended with an error exit.

A slice netlist and SPEF whose root clock buffer was renamed::

    make floorplan-figures FIGURES_BUILD=build/h_figures/bad/noroot \
        FLAT_SLICE_BUILD=build/h_figures/bad/slice_noroot FLAT_MODES=func FLAT_CORNERS=SS ...
    func   SS   FAIL  no result (exit 1): Error: boundary.tcl, 137 boundary: no root clock buffer in slice 0

A boundary report with one figure garbled, one with a return hop deleted, and
a workload log without slice 5::

    figures: .../garbled/boundary_func_SS_detail.txt:237: unread line 'return 3 first_to_data slack ~340.1 ...'
    figures: .../norows/boundary_func_SS_detail.txt: no return hop data_to_xbar of slice 6
    figures: build/h_figures/bad/workload_no5.log: latency printed for slices [0, 1, 2, 3, 4, 6, 7]

The target with no workload log::

    make floorplan-figures LATENCY_LOGS=
    floorplan-figures: no workload log of the bench

A slice DEF with one SRAM macro unplaced::

    floorplan: build/h_figures/bad/slice_unplaced.def:31170: unplaced component
        '- u_frame_buffer.g_bank\[1\].u_odd.u_macro fakeram_256x128 + UNPLACED ;'

A breakdown report of the worst read return path with one label changed::

    figures: .../pathgarbled/boundary_func_FF_detail_read_return_buffered.txt:52: unread line
        ' -14.9  307.0   clock reconvergence pessimism removed'

A document whose figure block never ends::

    splice: build/h_figures/bad/doc_open.rst: block port_slack never ends

The slice picture rule with no final DEF, which left the committed picture
unchanged::

    [ERROR ORD-0003] build/h_figures/bad/nobuild/slice/final.def does not exist.
    make: *** [flow/figures/figures.mk:50: doc/images/ofb_slice_routed.png] Error 1

5 Not checked
=============

Each hold buffer is filed under the worst hold path through it at FF only, and
the flat view does not reproduce the view of the top's repair, which timed the
slices by their Liberty views on global-route parasitics. The slack less the
chain delay is an estimate that keeps the wiring as it is. Setup at FF, the
typical corner, crosstalk and clock slew were not reported. The slice's own
constraints are not read by the flat sessions, so the boundary slack is
register to register across both levels. The placement figures are cell
origins, not cell outlines. The documents were checked with docutils alone,
since no Sphinx is installed.
