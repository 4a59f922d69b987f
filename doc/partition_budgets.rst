.. ============================================================================
.. partition_budgets.rst : Kakamega-OFB slice port budgets
.. ============================================================================

==================================
Kakamega-OFB partition budgets
==================================

1 Design
========

``ofb_slice`` is hardened on its own and timed at its pins against budgets,
which the slice constraints give as input and output delays. The budgets are
derived from those of the top at its own pins and from the floorplan, in which
the tributary ports meet the north edge of each slice and every other data
port meets its south edge (Kakamega-OFB floorplan, section 3). This note gives
the budget of every port group, its derivation, and the slack measured across
the slice boundary on the routed layouts.

2 Clock reference
=================

Every budget of the slice counts from the mean clock arrival at the slice's
own rising-edge registers. The constraints name the register whose arrival is
nearest that mean, at every corner, as the reference pin of each input and
output delay. Before the clock tree is built the ideal clock is used. The top
counts its own budgets in the same way, from the mean arrival at the top's
registers, except for the raw reset pins, which count from the ideal clock.

A budget split therefore holds only while the two means agree. In the flat
session of the signed-off layouts (Kakamega-OFB floorplan, section 9), the
top's flops are clocked 439.8 to 456.9 ps after the corner pin at the slow
corner and the slices' flops 420.3 to 471.6 ps. The midpoint of each slice's
range lies within 14.2 ps of the top's, and the flat slack of section 5
includes this difference.

3 Budgets
=========

The budgets by port group are listed below, in ps, from the slice constraints.
The minimum delay is 0 ps at every port. The setup uncertainty of 20 ps and
hold uncertainty of 8 ps come on top of each budget. The clock is 666.667 ps
in ``func`` and 4.0 ns in ``shift``, in which ``scan_en`` and ``test_mode``
are held at 1. Every input is driven by a BUFx4_ASAP7_75t_L in
the slice's own timing, and every output drives 4.0 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 8 28 28

   * - Ports
     - Dir
     - func
     - shift
     - Driver
     - Load
   * - ``trib_valid``, ``trib_data``, ``trib_sof``, ``trib_mfs`` (tributary in)
     - in
     - 300
     - 1400
     - top port ``trib_*`` through a port buffer in the north strip
     - slice input registers ``u_ingress.input_*``
   * - ``trib_ready`` (tributary ready)
     - out
     - 300
     - 1400
     - slice register ``u_ingress.ready``
     - top port ``trib_ready``
   * - ``rd_valid``, ``rd_count`` (read request)
     - in
     - 333
     - 1400
     - top request repeater ``u_return_pipe.slice_rd_*``
     - slice ``u_frame_buffer.request_*``
   * - ``rd_data`` (read return)
     - out
     - 333
     - 1400
     - slice return port register ``u_frame_buffer.rd_data``
     - top return repeater 1 ``u_return_pipe.return_first``
   * - ``st_*`` (status)
     - out
     - 333
     - 1400
     - slice status registers of ``u_frame_buffer`` and ``u_ingress``
     - top status repeater of ``u_return_pipe``
   * - ``cfg_*`` (configuration)
     - in
     - 333
     - 1400
     - top ``u_cfg_agent.cfg_*``
     - slice ``u_ingress`` configuration registers
   * - ``rst_n`` (reset)
     - in
     - 333
     - 1400
     - top reset synchronizer ``u_core_reset``, bypassed to the pin
       ``core_rst_n`` in ``test_mode``
     - slice reset register ``reset_n``
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (scan and test)
     - both
     - 267
     - 1400
     - top ports ``scan_in``, ``scan_en`` and ``test_mode``, and the last
       register of each slice chain
     - first register of each slice chain, and the top's scan output gates
       in front of the ports ``scan_out``
   * - ``core_clk`` (clock)
     - in
     - -
     - -
     - a leaf buffer of the top's clock tree
     - the slice's root clock buffer at its centre

4 Derivation
============

The top gives 270 ps to the tributary interface at its pins, 330 ps to the
line bus and 1.0 ns to the AHB port, counted from its mean clock arrival. A
tributary input then crosses a port buffer of about 25 ps and about 6 um of
wire in the north strip, which is 5.7 um deep as built, so the slice takes
270 + 25 + 5 ps of margin = 300 ps. ``trib_ready`` takes the same budget in
the other direction. Inside the slice an input then has
666.7 - 300 - 20 = 346.7 ps to its register.

Both ends of every ``rd_``, ``st_``, ``cfg_`` and ``rst_n`` path are registers
at the slice's south edge and in the band of the south region directly below
it, so each level holds one register's clock-to-output or setup and a short
wire. The period is split in half, 333 ps to each level, which leaves the
slice 666.7 - 333 - 20 = 313.7 ps on its side. The core side of the register
crossing and the reset synchronizer were placed west of the centre rather than
under every slice (Kakamega-OFB floorplan, section 5), so the ``cfg_`` and
``rst_n`` paths to the far slices are longer than the split assumes. Their
flat slack in section 5 shows that they still fit.

The scan and test ports take 40% of the period at the top pins in ``func``,
267 ps, where they carry no functional path. In ``shift`` every port takes the
top's 1.0 ns at its pins and 400 ps of top wire, 1400 ps.

The clock pin has no budget. The top's clock tree counts the insertion delay
of the slice's own tree, from its Liberty view, at each slice pin, so that the
slice's registers and the top's are clocked together. The measured arrivals
are given in the Kakamega-OFB floorplan, section 9.

5 Measured slack at the slice boundary
======================================

The slack below was measured on the layouts of release 1.2 (the edited top
of the clean sign-off run of commit ``8568e1d``; the target ran at commit
``e937e79``), by ``make floorplan-figures``, in the flat session of each
mode and corner with the parasitics of both levels and the top's constraints. Each figure is the
worst slack, in ps, of every path through a pin of the group on any of the
eight slice instances. The flat session does not read the slice budgets, so
the figures time each path from register to register across both levels. Hold
figures for each corner are listed separately, and setup is judged at the slow
corner only.

.. figures begin port_slack

=========================================================  ====  =============  ============  ============  ==============  =============  =============
Ports                                                      Dir   func setup SS  func hold SS  func hold FF  shift setup SS  shift hold SS  shift hold FF
=========================================================  ====  =============  ============  ============  ==============  =============  =============
``trib_valid``, ``trib_data``, ``trib_sof``, ``trib_mfs``  in    +64.6          +57.1         +9.8          +2668.0         +57.1          +9.8
``trib_ready``                                             out   +51.0          +145.8        +67.9         +2654.3         +145.8         +67.9
``rd_valid``, ``rd_count``                                 in    +169.7         +198.0        +72.5         +3503.0         +198.0         +72.5
``rd_data``                                                out   +304.3         +67.3         +17.2         +3637.6         +67.3          +17.2
``st_*``                                                   out   +292.5         +81.8         +37.9         +3625.8         +81.8          +37.9
``cfg_*``                                                  in    +58.4          +156.7        +57.2         +3391.8         +156.7         +57.2
``rst_n``                                                  in    +67.0          +242.8        +109.0        +3456.2         none           none
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``      both  none           none          none          +2037.5         +103.0         +42.2
=========================================================  ====  =============  ============  ============  ==============  =============  =============

.. figures end port_slack

The registers at both ends of the worst paths are listed below. Where a group
has no timed path in ``func``, the ``shift`` path is given.

.. figures begin port_paths

=========================================================  ==================================================================================  ==================================================================================
Ports                                                      Worst setup path, SS                                                                Worst hold path, FF
=========================================================  ==================================================================================  ==================================================================================
``trib_valid``, ``trib_data``, ``trib_sof``, ``trib_mfs``  port ``trib_mfs`` to slice ``u_ingress.input_mfs``                                  port ``trib_data`` to slice ``u_ingress.input_data``
``trib_ready``                                             slice ``reset_n`` to port ``trib_ready``                                            slice ``u_ingress.ready`` to port ``trib_ready``
``rd_valid``, ``rd_count``                                 top ``u_return_pipe.slice_rd_valid`` to slice ``u_frame_buffer.request_valid``      top ``u_return_pipe.slice_rd_valid`` to slice ``u_frame_buffer.request_valid``
``rd_data``                                                slice ``u_frame_buffer.rd_data`` to top ``u_return_pipe.return_first``              slice ``u_frame_buffer.rd_data`` to top ``u_return_pipe.return_first``
``st_*``                                                   slice ``u_frame_buffer.st_committed`` to top ``u_return_pipe.committed``            slice ``u_ingress.multiframe`` to top ``u_return_pipe.multiframe``
``cfg_*``                                                  top ``u_cfg_agent.cfg_switch_multiframe`` to slice ``u_ingress.switch_multiframe``  top ``u_cfg_agent.cfg_switch_multiframe`` to slice ``u_ingress.switch_multiframe``
``rst_n``                                                  top ``u_core_reset.second_stage`` to slice ``reset_n``                              top ``u_core_reset.second_stage`` to slice ``reset_n``
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``      slice ``u_frame_buffer.rd_data`` to port ``scan_out`` (shift)                       port ``scan_in`` to slice ``u_frame_buffer.rd_data`` (shift)
=========================================================  ==================================================================================  ==================================================================================

.. figures end port_paths

Three groups have no timed path in some mode, as the constraints intend. In
``func`` the scan and test group carries none, since ``scan_en`` and
``test_mode`` are held at 0, the scan inputs of the slices are false paths
outside ``shift``, and the gates in front of the scan outputs pass nothing
while ``scan_en`` is 0. In ``shift`` the reset pin of the slice is driven from
``core_rst_n`` through the bypass, and the raw reset has no hold check.

The clock group is measured as arrivals rather than slack. The slice's root
clock buffer is reached 228.8 to 250.4 ps (early) and 260.8 to 284.9 ps (late)
after the corner pin at the slow corner, and 167.5 to 181.9 ps and 190.6 to
207.5 ps at the fast corner, by the same run.

6 Open points
=============

The least setup slack at the boundary, +51.0 ps on ``trib_ready`` at the slow
corner, runs from the slice's reset register through the gate that holds
``trib_ready`` low in reset, so that output is not taken straight from a
register. The worst hold slack of ``rd_data``, +17.2 ps at the fast corner,
lies on a bit without hold buffers, and no bit of ``rd_data`` carries one
since release 1.1. The worst hold slack of the tributary inputs is +9.8 ps at
the fast corner (Kakamega-OFB floorplan, section 10). The scan and test budget of 267 ps in
``func`` is not exercised by any timed path.

7 Compact derivative
====================

The compact derivative's slice has the ports, budgets and clock pin of the
sections above. The slack below was measured on the layouts of release 2.1,
in the same way as in section 5, by ``make CONFIG=compact
floorplan-figures``.

.. figures begin compact_port_slack

=========================================================  ====  =============  ============  ============  ==============  =============  =============
Ports                                                      Dir   func setup SS  func hold SS  func hold FF  shift setup SS  shift hold SS  shift hold FF
=========================================================  ====  =============  ============  ============  ==============  =============  =============
``trib_valid``, ``trib_data``, ``trib_sof``, ``trib_mfs``  in    +85.8          +53.8         +0.7          +2689.1         +53.8          +0.7
``trib_ready``                                             out   +67.2          +149.0        +82.2         +2670.5         +149.0         +82.2
``rd_valid``, ``rd_count``                                 in    +185.8         +208.2        +75.6         +3519.2         +208.2         +75.6
``rd_data``                                                out   +389.3         +42.2         +6.1          +3722.6         +42.2          +6.1
``st_*``                                                   out   +317.8         +67.1         +31.3         +3651.1         +67.1          +31.3
``cfg_*``                                                  in    +72.0          +107.6        +43.8         +3405.3         +107.6         +43.8
``rst_n``                                                  in    +99.1          +224.2        +118.7        +3507.6         none           none
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``      both  none           none          none          +2059.9         +97.8          +10.8
=========================================================  ====  =============  ============  ============  ==============  =============  =============

.. figures end compact_port_slack

The registers at both ends of the worst paths are listed below.

.. figures begin compact_port_paths

=========================================================  ==============================================================================  ==============================================================================
Ports                                                      Worst setup path, SS                                                            Worst hold path, FF
=========================================================  ==============================================================================  ==============================================================================
``trib_valid``, ``trib_data``, ``trib_sof``, ``trib_mfs``  port ``trib_data`` to slice ``u_ingress.input_data``                            port ``trib_data`` to slice ``u_ingress.input_data``
``trib_ready``                                             slice ``reset_n`` to port ``trib_ready``                                        slice ``u_ingress.ready`` to port ``trib_ready``
``rd_valid``, ``rd_count``                                 top ``u_return_pipe.slice_rd_count`` to slice ``u_frame_buffer.request_count``  top ``u_return_pipe.slice_rd_count`` to slice ``u_frame_buffer.request_count``
``rd_data``                                                slice ``u_frame_buffer.rd_data`` to top ``u_return_pipe.return_first``          slice ``u_frame_buffer.rd_data`` to top ``u_return_pipe.return_first``
``st_*``                                                   slice ``u_ingress.st_sof_seen`` to top ``u_return_pipe.sof_seen``               slice ``u_ingress.multiframe`` to top ``u_return_pipe.multiframe``
``cfg_*``                                                  top ``u_cfg_agent.cfg_data`` to slice ``u_ingress.config_data``                 top ``u_cfg_agent.cfg_data`` to slice ``u_ingress.config_data``
``rst_n``                                                  top ``u_core_reset.second_stage`` to slice ``reset_n``                          top ``u_core_reset.second_stage`` to slice ``reset_n``
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``      slice ``u_frame_buffer.rd_data`` to port ``scan_out`` (shift)                   port ``scan_in`` to slice ``u_ingress.multiframe`` (shift)
=========================================================  ==============================================================================  ==============================================================================

.. figures end compact_port_paths

8 Fast grade
============

The 1.7 GHz grade (release 3.0) has the slice ports, clock pin and budgets in
ns of the compact derivative. The south edge's budget is half its period,
294 ps, and the test ports' 235 ps (specification, section 18.2). The slack
below was measured on the grade's released layouts, at its period, in the
same way as in section 5, by ``make CONFIG=fast floorplan-figures``.

.. figures begin fast_port_slack

=========================================================  ====  =============  ============  ============  ==============  =============  =============
Ports                                                      Dir   func setup SS  func hold SS  func hold FF  shift setup SS  shift hold SS  shift hold FF
=========================================================  ====  =============  ============  ============  ==============  =============  =============
``trib_valid``, ``trib_data``, ``trib_sof``, ``trib_mfs``  in    +22.4          +27.9         +1.3          +2704.2         +27.9          +1.3
``trib_ready``                                             out   +26.7          +110.1        +59.5         +2708.5         +110.1         +59.5
``rd_valid``, ``rd_count``                                 in    +130.2         +170.0        +82.6         +3541.9         +170.0         +82.6
``rd_data``                                                out   +291.6         +49.9         +9.5          +3703.3         +49.9          +9.5
``st_*``                                                   out   +272.9         +62.7         +29.9         +3684.7         +62.7          +29.9
``cfg_*``                                                  in    +32.9          +111.5        +53.9         +3444.7         +111.5         +53.9
``rst_n``                                                  in    +41.4          +236.4        +137.3        +3523.2         none           none
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``      both  none           none          none          +2054.6         +103.2         +28.8
=========================================================  ====  =============  ============  ============  ==============  =============  =============

.. figures end fast_port_slack

The registers at both ends of the worst paths are listed below.

.. figures begin fast_port_paths

=========================================================  ==============================================================================  ========================================================================================
Ports                                                      Worst setup path, SS                                                            Worst hold path, FF
=========================================================  ==============================================================================  ========================================================================================
``trib_valid``, ``trib_data``, ``trib_sof``, ``trib_mfs``  port ``trib_data`` to slice ``u_ingress.input_data``                            port ``trib_data`` to slice ``u_ingress.input_data``
``trib_ready``                                             slice ``u_ingress.ready`` to port ``trib_ready``                                slice ``u_ingress.ready`` to port ``trib_ready``
``rd_valid``, ``rd_count``                                 top ``u_return_pipe.slice_rd_count`` to slice ``u_frame_buffer.request_count``  top ``u_return_pipe.slice_rd_count`` to slice ``u_frame_buffer.request_count``
``rd_data``                                                slice ``u_frame_buffer.rd_data`` to top ``u_return_pipe.return_first``          slice ``u_frame_buffer.rd_data`` to top ``u_return_pipe.return_first``
``st_*``                                                   slice ``u_frame_buffer.st_committed`` to top ``u_return_pipe.committed``        slice ``u_frame_buffer.st_ecc_uncorrectable`` to top ``u_return_pipe.ecc_uncorrectable``
``cfg_*``                                                  top ``u_cfg_agent.cfg_data`` to slice ``u_ingress.config_data``                 top ``u_cfg_agent.cfg_switch`` to slice ``u_ingress.switch_named``
``rst_n``                                                  top ``u_core_reset.second_stage`` to slice ``reset_n``                          top ``u_core_reset.second_stage`` to slice ``reset_n``
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``      slice ``u_frame_buffer.rd_data`` to port ``scan_out`` (shift)                   port ``scan_in`` to slice ``u_frame_buffer.rd_data`` (shift)
=========================================================  ==============================================================================  ========================================================================================

.. figures end fast_port_paths

9 Spare base
============

The base of release 3.1 has the grade's slice ports, budgets and clock
pin, with spare groups in both levels (specification, section 19). The
slack below was measured on the base's layouts in the same way, by
``make CONFIG=spare floorplan-figures``. Revision 1 changes no path across
the slice boundary.

.. figures begin spare_port_slack

=========================================================  ====  =============  ============  ============  ==============  =============  =============
Ports                                                      Dir   func setup SS  func hold SS  func hold FF  shift setup SS  shift hold SS  shift hold FF
=========================================================  ====  =============  ============  ============  ==============  =============  =============
``trib_valid``, ``trib_data``, ``trib_sof``, ``trib_mfs``  in    +17.3          +43.3         +3.7          +2699.0         +43.3          +3.7
``trib_ready``                                             out   +20.4          +111.0        +65.0         +2702.2         +111.0         +65.0
``rd_valid``, ``rd_count``                                 in    +101.1         +205.5        +86.9         +3512.8         +205.5         +86.9
``rd_data``                                                out   +289.8         +58.4         +10.7         +3701.5         +58.4          +10.7
``st_*``                                                   out   +270.3         +77.1         +39.2         +3682.1         +77.1          +39.2
``cfg_*``                                                  in    +17.5          +93.5         +39.6         +3429.3         +93.5          +39.6
``rst_n``                                                  in    +15.6          +279.3        +144.0        +3473.2         none           none
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``      both  none           none          none          +2028.8         +71.4          +11.0
=========================================================  ====  =============  ============  ============  ==============  =============  =============

.. figures end spare_port_slack

The registers at both ends of the worst paths are listed below.

.. figures begin spare_port_paths

=========================================================  ==============================================================================  ==============================================================================
Ports                                                      Worst setup path, SS                                                            Worst hold path, FF
=========================================================  ==============================================================================  ==============================================================================
``trib_valid``, ``trib_data``, ``trib_sof``, ``trib_mfs``  port ``trib_data`` to slice ``u_ingress.input_data``                            port ``trib_data`` to slice ``u_ingress.input_data``
``trib_ready``                                             slice ``reset_n`` to port ``trib_ready``                                        slice ``u_ingress.ready`` to port ``trib_ready``
``rd_valid``, ``rd_count``                                 top ``u_return_pipe.slice_rd_valid`` to slice ``u_frame_buffer.request_valid``  top ``u_return_pipe.slice_rd_valid`` to slice ``u_frame_buffer.request_valid``
``rd_data``                                                slice ``u_frame_buffer.rd_data`` to top ``u_return_pipe.return_first``          slice ``u_frame_buffer.rd_data`` to top ``u_return_pipe.return_first``
``st_*``                                                   slice ``u_ingress.swapped`` to top ``u_return_pipe.swapped``                    slice ``u_ingress.started`` to top ``u_return_pipe.started``
``cfg_*``                                                  top ``u_cfg_agent.cfg_data`` to slice ``u_ingress.config_data``                 top ``u_cfg_agent.cfg_data`` to slice ``u_ingress.config_data``
``rst_n``                                                  top ``u_core_reset.second_stage`` to slice ``reset_n``                          top ``u_core_reset.second_stage`` to slice ``reset_n``
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``      slice ``u_frame_buffer.rd_data`` to port ``scan_out`` (shift)                   port ``scan_in`` to slice ``u_frame_buffer.rd_data`` (shift)
=========================================================  ==============================================================================  ==============================================================================

.. figures end spare_port_paths
