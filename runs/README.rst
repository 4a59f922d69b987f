..
   ============================================================================
   README.rst : table of layout and sign-off runs
   ============================================================================

=================
Kakamega-OFB runs
=================

1 Runs
======

Each row is one run that decided something. The record named in the last
column gives its failing paths or report lines, the diagnosis and the fix.
Slack is at the slow corner (setup) and over both corners (hold), in the
flow's own timing after extraction unless the row says sign-off. Cells
leave out taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Slice synthesis, first
     - synthesis
     - +1 (estimate)
     - 0
     - --
     - --
     - --
     - 1,548.5 cells, 7,660 cells
     - ``slice_first_layout.rst``
   * - Slice first full layout
     - GDS
     - +26.7
     - 0
     - +5.7
     - 0
     - 0
     - 12,773 die
     - ``slice_first_layout.rst``
   * - Slice sign-off (whole run, ``ofb_slice.toml``)
     - sign-off
     - +40.4
     - 0
     - +6.9
     - --
     - 0
     - 12,773 die
     - ``slice_signoff.rst``
   * - Top synthesis
     - synthesis
     - 0 (estimate)
     - 0
     - --
     - --
     - --
     - 30,279 cells (sign-off size check)
     - ``top_synth.rst``
   * - Top placement
     - placement
     - +6.9
     - 0
     - +8.2
     - --
     - --
     - 107,592
     - ``top_place.rst``
   * - Top clock tree
     - clock tree
     - +14.7
     - 0
     - +10.0
     - --
     - --
     - --
     - ``top_cts.rst``
   * - Top routing
     - GDS
     - +19.0
     - 0
     - +9.3
     - 18 edges
     - 0
     - 107,592
     - ``top_route.rst``
   * - Top sign-off (whole run, ``ofb_top.toml``)
     - sign-off
     - +23.6
     - 0
     - +4.1
     - --
     - 0
     - 180,000 die
     - ``top_signoff.rst``
   * - Landing check on a clean clone
     - GDS, both levels
     - slice +47.5, top +28.9
     - 0
     - slice +14.2, top +11.5
     - --
     - 0
     - --
     - ``landing_check.rst``
   * - Top rebuilt at RTL freeze (``make top``)
     - GDS
     - +26.3
     - 0
     - +7.7
     - 1,449 tracks, within the reserve
     - 0
     - 180,000 die
     - ``freeze_signoff.rst``
   * - Slice sign-off at RTL freeze (whole run, ``--record``)
     - sign-off
     - +40.4
     - 0
     - +6.9
     - --
     - 0
     - 12,773 die
     - ``freeze_signoff.rst``
   * - Top sign-off at RTL freeze (whole run, ``--record``)
     - sign-off
     - +25.8
     - 0
     - +7.2
     - --
     - 0
     - 180,000 die
     - ``freeze_signoff.rst``
   * - Both levels rebuilt and signed off from a clean checkout (``make signoff``, ``--record``)
     - sign-off, both levels
     - slice +40.4, top +25.8
     - 0
     - slice +6.9, top +7.2
     - --
     - 0
     - 12,773 and 180,000 die
     - ``clean_signoff.rst``
   * - Release bars (``signoff run --release``), both levels
     - sign-off, both levels
     - slice +40.4, top +25.8
     - 0
     - slice +6.9, top +7.2
     - --
     - 0
     - 12,773 and 180,000 die
     - ``release.rst``
   * - Release 1.0.1: views rebuilt from a clean checkout, layouts unchanged
     - views and their check, both levels
     - slice +40.4, top +25.8 (release 1.0)
     - 0
     - slice +6.9, top +7.2 (release 1.0)
     - --
     - 0
     - 12,773 and 180,000 die
     - ``views_check.rst``
   * - Release 1.1 trials A to F and R1 to R3: clock branches at the slice
       pins and hold repair on the extracted top (flat timing, best R3)
     - GDS, top
     - flat +9.7 to +24.6 where hold passed (R3 +23.0)
     - 0
     - flat +3.6 to +4.4 (R3 +4.1)
     - --
     - --
     - 67 to 947 hold buffers (R3 171)
     - ``release_1_1.rst``
   * - Release 1.1 clean sign-off (``make signoff`` from a fresh clone of
       ``dca4563``)
     - sign-off, both levels
     - slice +40.4, top +28.8
     - 0
     - slice +6.9, top +2.0
     - --
     - 0
     - top cells 6,592.2
     - ``release_1_1.rst``
   * - Release 1.1 release bars (``signoff run --release``), both levels
     - sign-off, both levels
     - slice +40.4, top +28.8
     - 0
     - slice +6.9, top +2.0
     - --
     - 0
     - 12,773 and 180,000 die
     - ``release_1_1.rst``
   * - Release 1.2 functional ECO of the top (``make eco``), trial sign-off
       of the edited top on the work tree
     - sign-off, top
     - +28.8
     - 0
     - +2.0
     - --
     - 0
     - 2 cells added, 11 nets rerouted
     - ``release_1_2.rst``
   * - Release 1.2 clean sign-off (``make signoff`` from a fresh clone of
       ``8568e1d``; the edited top's run repeated after a full disk)
     - sign-off, both levels
     - slice +40.4, top +28.8
     - 0
     - slice +6.9, top +2.0
     - --
     - 0
     - top cells 6,592.4
     - ``release_1_2.rst``
   * - Release 1.2 release bars (``signoff run --release``), slice and
       edited top, in the clean run's clone at ``e937e79``
     - sign-off, both levels
     - slice +40.4, top +28.8
     - 0
     - slice +6.9, top +2.0
     - --
     - 0
     - 12,773 and 180,000 die
     - ``release_1_2.rst``
   * - Derivative slice, first global route over outline tries (session
       runs of the routing stage, one setting changed)
     - global route
     - --
     - --
     - --
     - 2 to 431 edges; 0, 1, 1 at share 0.3
     - --
     - 12,768 die
     - ``release_2_0.rst``
   * - Derivative top, first global route with each crossbar
       (``xbar_trial.sh`` at ``32ac617``)
     - global route
     - --
     - --
     - --
     - frozen 7,741, by half 3,533
     - 0 (routed)
     - 140,450 die
     - ``release_2_0.rst``
   * - Derivative top, clock structure trials (``clock_trials.sh``, scripts
       of ``85efb34``), flat
     - ECO and final stage
     - tool +23.7, trim +27.9, branches +18.3
     - 0
     - tool -7.0, trim -2.7, branches +4.1
     - --
     - 0
     - 710, 679, 1,237 hold buffers
     - ``release_2_0.rst``
   * - Derivative top, sign-off slack with the layout tool's extraction in
       the ECO stage, then with OpenROAD's RCX
     - sign-off ``slack``
     - +27.6, then +20.3
     - 0
     - -4.0 (140 ends), then +4.0
     - --
     - --
     - --
     - ``release_2_0.rst``
   * - Release 2.0 clean sign-off (``make signoff-compact`` from a fresh
       clone of ``32ac617``)
     - sign-off, both levels
     - slice +58.0, top +19.0
     - 0
     - slice +9.6, top +4.0
     - slice 0, top 3,533 (first route)
     - 0
     - top cells 5,862.6
     - ``release_2_0.rst``
   * - Derivative top, crossbar regions 17 to 37 um at 0.6
       (``xbar_band_trial.sh``), not shipped
     - global route
     - --
     - --
     - --
     - 1,907 (first route)
     - --
     - --
     - ``release_2_1.rst``
   * - Derivative top, hold trials (``hold_trials.sh``): margin4, split,
       leaf, chain, leaf5
     - flat timing
     - +42.5 to +49.8
     - 0
     - +4.0, +1.2, -1.3, -4.9, +0.7 (1,099, 1,029, 218, 536, 317 buffers)
     - --
     - 0
     - --
     - ``release_2_1.rst``
   * - Release 2.1 clean sign-off (``make signoff-compact`` from a fresh
       clone of ``3259cc4``)
     - sign-off, both levels
     - slice +58.0, top +55.8
     - 0
     - slice +9.6, top +1.2
     - slice 0, top 3,434 (first route)
     - 0
     - top cells 5,825.2
     - ``release_2_1.rst``
   * - Release 3.1 base, first build with spares (``make CONFIG=spare``)
     - final, both levels
     - slice +6.2, top +14.9
     - 0
     - slice +10.5, top +1.2
     - top 2,511 (first route)
     - 0
     - 640 spares at the top, 128 a slice
     - ``release_3_1.rst``
   * - Release 3.1 top, spares kept out of the centre (trial)
     - final
     - flat -12.7
     - flat -38.1
     - +1.1
     - 2,352 (first route)
     - 0
     - as the base
     - ``release_3_1.rst``
   * - Revision 1, shared term at the flops (first structure)
     - metal edit, routed
     - -43.0, then -30.9 with a buffer
     - -188.6, then -53.1
     - +1.2
     - -
     - 0
     - no cell added
     - ``release_3_1.rst``
   * - Revision 1, bit 27 in the select literals (shipped)
     - metal edit, sign-off
     - +14.6 (sign-off)
     - 0
     - +1.2 (sign-off)
     - -
     - 0
     - no cell added, 25 nets
     - ``release_3_1.rst``
   * - Release 3.1 clean sign-off (fresh clone of ``b1cd3aa``)
     - sign-off, base and revision
     - slice +7.6, top +14.9
     - 0
     - slice +10.1, top +1.2
     - top 2,511 (first route)
     - 0
     - top cells 6,043.8
     - ``release_3_1.rst``
   * - Release 1.2.1 top, first run of the mended RTL on release 1.2's settings
     - final
     - +29.4
     - 0
     - +4.1; flat FF -14.0 (TNS -1,864.4)
     - -
     - 0
     - 426 hold buffers added
     - ``release_1_2_1.rst``
   * - Release 1.2.1 (shipped: leaf balance, scan inputs timed, 12 ps boundary margin)
     - final, both levels
     - top +22.4; flat +22.4
     - 0
     - top +4.1; flat FF +4.2
     - top 1,624 (first route)
     - 0
     - 378 hold buffers
     - ``release_1_2_1.rst``
   * - Release 2.1.1 (10 ps boundary margin)
     - final, both levels
     - top +30.1; flat +30.1
     - 0
     - top +1.1; flat FF +1.2
     - top 3,142 (first route)
     - 0
     - 162 hold buffers
     - ``release_1_2_1.rst``
   * - Release 3.0.1 top, 10 ps margin, edge band (trial)
     - final
     - flat -0.9 (line outputs)
     - flat -1.4
     - flat FF +1.2
     - -
     - 0
     - -
     - ``release_1_2_1.rst``
   * - Release 3.0.1 (shipped: 5 ps margin, edge band, ECO setup to 25 ps)
     - final, both levels
     - top +24.9; flat +5.9
     - 0
     - top +1.0; flat FF +1.4
     - top 2,019 (first route)
     - 0
     - 145 hold buffers
     - ``release_1_2_1.rst``
   * - Release 3.1.1 top, grade's settings with 10 ps margin (trial)
     - final
     - top +8.2; flat -2.6 (line outputs)
     - flat -2.6
     - flat FF +1.2
     - -
     - 0
     - -
     - ``release_1_2_1.rst``
   * - Release 3.1.1 (shipped: 10 ps margin, strong ECO repair)
     - final, both levels
     - top +13.0; flat +7.6
     - 0
     - top +1.1; flat FF +1.3
     - top 2,236 (first route)
     - 0
     - 162 hold buffers
     - ``release_1_2_1.rst``
   * - Release 1.2.2 top on release 1.2.1's settings (clean clone of ``b8e8cf6``)
     - sign-off
     - top +24.9; flat +18.0
     - 0
     - sign-off top -1.3 (four scan hops, branch to tree); flat FF +4.1
     - -
     - 0
     - -
     - ``release_1_2_2.rst``
   * - Release 1.2.2 (shipped: branch registers close the top chains)
     - sign-off, both levels
     - top +24.9; flat +16.3
     - 0
     - top +1.8; flat FF +4.6
     - top 3,923 (first route)
     - 0
     - 180 hold buffers
     - ``release_1_2_2.rst``
   * - Release 2.1.2 (release 2.1.1's settings)
     - sign-off, both levels
     - top +23.3; flat +23.3
     - 0
     - top +1.2; flat FF +1.2
     - top 3,189 (first route)
     - 0
     - 582 hold buffers
     - ``release_1_2_2.rst``
   * - Release 3.0.2 top, 5, 8 and 10 ps boundary margins (trials)
     - final
     - flat +6.0
     - 0
     - flat FF -3.9, -2.7, -0.5
     - -
     - 0
     - -
     - ``release_1_2_2.rst``
   * - Release 3.0.2 (shipped: 13 ps boundary margin)
     - sign-off, both levels
     - top +18.7; flat +6.0
     - 0
     - top +1.1; flat FF +1.1
     - top 3,984 (first route)
     - 0
     - 986 hold buffers
     - ``release_1_2_2.rst``
   * - Release 3.1.2 top, 10 ps margin, and 10 ps with ECO setup to 35 ps (trials)
     - final
     - flat -0.9, -5.3 (line outputs)
     - flat -0.9, -14.4
     - flat FF +1.3, +1.2
     - -
     - 0
     - -
     - ``release_1_2_2.rst``
   * - Release 3.1.2 (shipped: 5 ps margin, strong ECO repair)
     - sign-off, both levels
     - top +13.2; flat +7.6
     - 0
     - top +1.2; flat FF +0.7
     - top 2,355 (first route)
     - 0
     - 251 hold buffers
     - ``release_1_2_2.rst``

Later runs of the project's own checks on the routed levels are recorded in
``flat_timing.rst`` (flat timing across both levels, clock insertion and
skew) and ``scan_and_reset.rst`` (scan flush through all 40 chains, the
four-state reset check). The top's first whole sign-off run is recorded in
``top_signoff.rst``, and the runs of both levels at RTL freeze, with the
project's own checks on those layouts, in ``freeze_signoff.rst``.

The hand-off views check, with the clean rebuild of release 1.0.1, is
recorded in ``views_check.rst``, release 1.1 (its clock structure trials,
hold repair, clean sign-off and release bars) in ``release_1_1.rst``, the floorplan
figures in ``floorplan_figures.rst``, the proofs on the write queue gate
mutants in ``mutant_proof.rst``, and release 1.2 (bench holes, the reload
race and its ECO) in ``release_1_2.rst``, and release 2.0 (the compact
derivative: outline, crossbar and clock trials, extraction, clean sign-off)
in ``release_2_0.rst``, and release 2.1 (crossbar regions, hold at its
cause, the landing check, clean sign-off) in ``release_2_1.rst``, release
3.0 (the 1.7 GHz grade) in ``release_3_0.rst``, release 3.1 (the spare
base and metal revision 1) in ``release_3_1.rst``, and releases 1.2.1 to
3.1.1 (the register port's reset mend and the tops laid out again) in
``release_1_2_1.rst``, and releases 1.2.2 to 3.1.2 (the held phase retired
one reset edge later, the tops laid out again) in ``release_1_2_2.rst``;
the landing check's
recipe times in ``landing_check.rst``.

The sign-off figures of record are in ``signoff.csv``, written by
``signoff run --record``.
