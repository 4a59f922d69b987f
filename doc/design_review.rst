.. ============================================================================
.. design_review.rst : review findings on the plan and their cover
.. ============================================================================

==========================
Kakamega-OFB design review
==========================

1 Findings
==========

The plan was reviewed before design work by readers who worked concrete cases
through it and reported only faults that they could show (R1 to R10). A
further finding (R11), on the throughput goal, was not a fault, since the
locked goal already divides the line figure by the slice count. A second
reading of the plan found four more cases (C1 to C4), and reasoning on the RTL
of the register port found a fifth (C5). The fixes of all of them are part of
the specification and the RTL. A bench run added after the freeze found a
sixth (C6), fixed by an ECO in release 1.2 and in the RTL since. The last column names the bench run or layout
run that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 32 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A slice whose input paused at a multiframe boundary, or a slice with no
       equipped slot leading by many frames, swapped maps one or more
       multiframes before the sequencer, so its reads were offset by 952
       blocks or more for good.
     - high
     - Each ingress keeps a 6-bit multiframe number, and the agent names the
       switch two beyond the highest started ingress, so every unit swaps on
       the same multiframe (specification, section 8.2).
     - ``+test=switch``
   * - R2
     - Enabling every ingress in one cycle that fell between two slices'
       multiframe markers started them on adjacent multiframes, so every line
       frame paired frames 20 apart.
     - high
     - Arm once, ten frames after the first marker seen, and start each
       ingress at its first marker after arming. The accepted skew and
       START_ERROR are derived in section 8.4.
     - ``+test=start``
   * - R3
     - A second commit broadcast while some ingresses had swapped and others
       had not left the units on different maps.
     - high
     - A commit stays pending until the switch is done, a COMMIT written while
       pending gets ERROR and changes nothing, and shadows are never written
       while a switch is named.
     - ``+test=switch``
   * - R4
     - An ``hclk`` reset at the edge at which the core captured a commit
       handed it the reset value of the held word, a map that software never
       wrote.
     - medium
     - The holding register has no reset, and section 9.3 gives the outcome
       of a commit that meets either reset in each step.
     - ``+test=ahb_reset``, ``+test=both_resets``
   * - R5
     - The ready register stayed high one cycle into a core reset, so the
       multiplexer counted a block that the ingress dropped.
     - medium
     - ``trib_ready`` is the ready flop ANDed with the slice's registered
       reset.
     - ``+test=core_reset``, ``+test=both_resets``
   * - R6
     - With ``scan_en`` held at 1 the timer passed no edge through the ICGs,
       so shift paths behind clock gates got no hold repair while sign-off
       timed them (about -31 ps at FF with 60 ps of skew).
     - medium
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free. Case analysis
       is applied only in the sign-off modes, and not in the flat timing
       script.
     - sign-off hold check in ``shift`` at FF on the routed slice and top
   * - R7
     - A BIP-8 over the payload columns alone left out the OPU overhead that
       the SM BIP-8 covers, so the far end would count BIP-8 errors in nearly
       every frame.
     - medium
     - The BIP-8 covers bytes 14 and 15 of every overhead block after the
       rewrite and every stored payload block (section 4).
     - ``+test=workload``, ``+test=maps +seed=1`` (every line block against
       the expected frame, BIP-8 byte included)
   * - R8
     - A start threshold of 16 blocks was reached by a slice with no equipped
       slot only after 3.75 frames, while the other slices filled and
       stopped.
     - low
     - No threshold. The line starts once every slice has started and has the
       credit for its first blocks.
     - ``+test=start``
   * - R9
     - A 170 ps slice tree from the middle of the south edge could not climb
       about 220 um on M5, and the kit's 300 ps for a block of this size gave
       600 to 651 ps with derate against the 650 ps cap.
     - medium
     - The slice clock pin is at the slice centre, reached by a top M7 spur.
       The budget is 340 ps of trunk and at most 250 ps in the slice, and the
       slice tree is built and measured on the first floorplan.
     - trial clock tree of the slice on the first floorplan, and the
       insertion script on every routed layout
   * - R10
     - With the slice's sources on its whole M6 pins, the drop along M6
       between M7 landings 70 um apart (about 1.6%) was counted at neither
       level, so 2.2% and 0.8% could add to 4.6%.
     - low
     - M7 straps over each slice are at most 20 um apart, and the slice's
       sign-off sources are placed at the landings.
     - the slice's and the top's sign-off ir check
   * - C1
     - A lagging slice that a new map equips can still be in the previous
       multiframe when the sequencer swaps, and a second commit would then
       overwrite its shadow and the switch number.
     - high
     - The commit stays pending, and ``cfg_switch`` and its number are held,
       until the sequencer and every ingress have swapped (``st_swapped`` of
       each slice).
     - ``+test=switch``
   * - C2
     - A core reset activated map words that software had not committed,
       because the reload took the staging registers.
     - medium
     - A committed copy on ``hclk``, loaded in one cycle by an accepted
       commit, feeds both the commit transfer and the reload (section 8.3).
     - ``+test=core_reset``
   * - C3
     - The first AHB access after ``hresetn`` rose was lost while the
       synchronized reset was still active, because the bus can take the
       address phase with ``hready`` high from another slave.
     - medium
     - The address-phase capture flops are outside the synchronized reset. An
       access captured while that reset is active waits with ``hreadyout``
       low until it ends, then completes.
     - ``+test=ahb_reset``
   * - C4
     - With whole-row writes only, a slice with no equipped slot kept its row
       0 overhead block unreadable for 239 columns until its partner arrived,
       so the line stopped for hundreds of cycles.
     - medium
     - An even block whose partner has not arrived is written as a half row
       and committed alone, and the row is written whole once the partner
       arrives (section 5.4).
     - ``+test=sparse``
   * - C5
     - If ``hresetn`` is asserted while a COMMIT write is in its data phase,
       the address-phase capture flops, outside the synchronized reset by the
       fix of C3, keep that access. It completes after the reset with the
       staging registers at their defaults, so the core switches to the
       default map, which software never committed.
     - medium
     - An access captured before the synchronized reset began is dropped at
       the reset's first edge, and only one captured while that reset is
       active is held (sections 9.2, 9.3). A core-domain access cut this way
       is not made again after the reset.
     - ``+test=ahb_reset``
   * - C6
     - A core reset raised the agent's reload request and its reset status
       at the same edge, and the register file crosses them in separate
       synchronizers. Delivered one edge apart, they started a reload of the
       old committed copy while the core entered reset, so a COMMIT accepted
       during the reset missed the reload and left pending high until a
       switch of its own (found after the RTL freeze).
     - high
     - The request resets to 0 and rises at the first edge after the reset,
       so no order of the two levels starts a reload while the core enters
       reset (sections 8.3 and 16). Made as an ECO of the routed top for
       release 1.2, and part of the RTL from release 1.2.1.
     - ``make bench-meta`` (``meta_both_resets_*`` and ``meta_ahb_reset_*``
       fail with the change taken out), and the fault ``reload_race`` of
       every top's sign-off configuration

2 Findings on the compact derivative
====================================

The plan's section on the compact derivative (release 2.0) was read once for
faults against its budgets. The two findings below were fixed in the plan
and are covered by the runs named in the last column (record of release 2.0).

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 32 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - The frozen crossbar selects within slice pairs first, so two pair
       results of the far half cross the centre of the south region for
       every lane: 1,280 bits with about 164 control wires, 81% of M4 and M6
       in a 49 um region, where 60% would need a die over the 145,000 um2
       goal.
     - high
     - The derivative's crossbar selects by half: stage 1 takes one
       candidate per lane from each side's eight sources, stage 2 the side,
       so 640 bits cross, with the same two stages and latency (specification,
       sections 17.4 and 17.5). A patch of the derivative only.
     - ``flow/trials/xbar_trial.sh`` (first global route of the top with each
       crossbar, overflow and centre cut); ``flow/trials/xbar_band_trial.sh``
       (a region for each side's first stage, release 2.1 record, section
       2: 1,283 nets across the cut at best, not shipped); the locked bench on the
       derivative at RTL and on both netlists (``signoff run
       signoff/ofb_top_compact.toml``: bench, gatesim, coverage, mutants,
       equiv)
   * - D2
     - An unsnapped slice pitch puts the slices' M5 pins off the top's
       tracks by a different amount in every instance, and the M7 straps at
       a pitch that is no multiple of the M7 track pitch.
     - low
     - Slice pitch, origins and M7 strap pitch on the 0.576 um grid: a
       66.24 um pitch (115 steps) and 13.248 um straps (23 steps)
       (specification, section 17.3).
     - ``make CONFIG=compact targets-top-placed`` (``slices/grid_origins``,
       ``slices/grid_pitch``, ``grid/m7_pitch``) and ``targets-grid-bad``,
       which fails on an origin moved 16 nm

3 Findings on the 1.7 GHz grade
===============================

The plan's section on the 1.7 GHz grade (release 3.0) was read once for
faults against its budgets, before design work. The three findings below
were fixed in the plan and are covered by the runs named in the last column
(record of release 3.0).

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 32 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The tributary inputs were taken for the worst flat path and a later
       slice clock for their setup lever. At the grade they keep +7.4 ps
       by estimate, the worst flat path lies inside a level, and a later
       slice clock moves the flat budget reference by about 0.72 of the
       move, so it gains 0.28 of it in setup and loses as much in FF hold.
       The ECO stage's 15 ps setup guard of the slice pin balance would
       fail.
     - high
     - The slice clock is not a setup lever. The first build names the
       failing paths by class before any fix, and the balance keeps its
       guard or lowers it with a reason (specification, section 18.2).
     - ``make CONFIG=fast flat-classes`` on the first build and on the
       release (record, section 2); flat hold at the tributary inputs with
       the balance (``make CONFIG=fast flat-timing``; ``eco_balance.txt``
       of the ECO stage, record section 3.2)
   * - S2
     - ``trib_ready`` (-11.2 ps) and ``cfg_*`` (-6.4 ps) were expected to
       fail before any work, as wire and fanout paths, which the plan's
       RTL rule did not allow to be fixed by register copies.
     - medium
     - Register copies that keep every port's cycles are allowed where
       wire or fanout is the cause.
     - port slack by group at SS and FF on the grade's layouts
       (``make CONFIG=fast floorplan-figures``, partition budgets section
       8); both groups met from the first build, so no copy was made
   * - S3
     - The slice's macro stage was budgeted at 588 - 218 = 370 ps, leaving
       out sign-off's 10% derate of the typical-only SRAM view and the
       20 ps setup uncertainty.
     - medium
     - 588.2 - 20 - 240 = 328 ps before setup and OCV; decoder work aims
       at the syndrome and correction stages (specification, section
       18.3).
     - slice timing on the first build and the release, by stage
       (``flat-classes``; record section 3.1); ``signoff run
       signoff/ofb_slice_fast.toml`` (``slack``)

4 Findings on the spare cells and metal revision 1
==================================================

The plan's section on the spare cells and the metal-only revision (release
3.1) was read once for faults against the budgets and at mode changes,
before design work. The five findings below were fixed in the plan and are
covered by the runs named in the last column (record of release 3.1). The
revision's runs are made at commit ``0d043da``, since the revision is not
part of the build from release 3.1.1 on.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 32 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - The revision's patch was planned in ``eco/``, whose patches release
       1.2's ECO and every derivative configuration apply. Releases 1.2,
       2.1 and 3.0 and the base would read ID 0x0FB1_0108, fail the locked
       bench and change their hashes, and the bench hunks would stop their
       RTL copies.
     - high
     - The revision's patches stand in ``eco/metal``, read only by
       ``make CONFIG=spare metal``. RTL hunks go to the revision's RTL
       copy, bench and model hunks to a bench copy of its own.
     - ``make release-hashes`` in the landing check (releases 1.2, 2.1 and
       3.0 rebuilt bit for bit with ``eco/metal`` in place);
       ``signoff run signoff/ofb_top_spare.toml`` (``bench``) reads ID
       0x0FB1_0008 on the base
   * - M2
     - The plan had an INJECT with bit 27 refused during a configuration
       broadcast. The agent holds any INJECT until the broadcast ends and
       answers OKAY, and a refusal needs the broadcast state in ``hclk``,
       which metal alone can't add.
     - high
     - A write with bit 27 during a broadcast waits for its end, completes
       with OKAY, and all eight ``cfg_valid`` bits rise in the first core
       cycle after it.
     - own runs of the revision's bench at every placement against a
       broadcast, with the seed that reaches the uncut case at 1.7 GHz
       (``make CONFIG=spare metal-bench-own``, runs
       ``metal_inject_every_*``)
   * - M3
     - The frozen layers held M8 and M9 only. The router moves
       neighbouring wires and the core clock's trunks on M6 and M7 whatever
       their wire type, FF hold is +1.3 ps flat, and one spare AND2
       driving eight ``cfg_valid`` inputs reaches the slew limit at about
       220 um of wire.
     - high
     - Every unchanged net is held as special wiring and only the changed
       nets are routed and spliced in. ``layers`` holds M6 to M9 and V5 up,
       and a goal holds ``nets_rerouted`` to the change's count.
     - ``signoff run signoff/ofb_top_metal.toml`` (``frozen``, ``goals``);
       flat FF hold of the revision in ``func`` and ``shift``
       (``make CONFIG=spare metal-flat-timing``); ``make CONFIG=spare
       mask-changes``
   * - M4
     - Spare flops with tied clocks fail the clock check and the scan
       cover check, and can never be used, since a revision that joins one
       to the tree adds a sink that the kept ``clock_tree`` rejects.
     - medium
     - Spare flops are scan flops on the local leaf of their domain, D
       tied, stitched into that domain's chain.
     - ``make CONFIG=spare clock-check``, the scan targets and the scan
       flush through every chain of the base (``make CONFIG=spare
       signoff``); ``spare-lists-check``, whose generator fails on a spare
       flop without clock, enable or chain
   * - M5
     - The lock held no limits for ``ofb_slice_spare`` or
       ``ofb_top_spare``.
     - low
     - Both limits files are locked, equal to the grade's but for their
       title.
     - ``signoff run --only lock`` on the base and the revision (each full
       run's ``lock`` check)

5 Findings on the register port's resets
========================================

Two faults of the register port were shown after release 3.1 with concrete
cases on the RTL that every release was built from. Both are fixed in the
RTL of releases 1.2.1, 2.1.1, 3.0.1 and 3.1.1 (record of releases 1.2.1 to
3.1.1). The fix of P2 brought a third fault, P3, found by the project's
metastability runs and fixed in the RTL of releases 1.2.2, 2.1.2, 3.0.2
and 3.1.2 (record of releases 1.2.2 to 3.1.2).

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 32 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - A core reset during a named switch cleared the agent's busy level,
       so STATUS pending fell about 9 ``hclk`` cycles after the reset reached
       the core, reads gave 0x0000_0002 instead of 0x0000_0003, and a
       COMMIT written during the reset got OKAY.
     - high
     - The busy level has no reset. The reload broadcast after the reset,
       which carries the commit's words, clears it, and pending falls once
       the register file sees it low (Kakamega-OFB interfaces, section 5.3).
     - own runs ``pending_core_reset*`` on the bench copy (``make
       bench-resets``), failing on the planted fault ``pending_core_reset``
       (``make bench-resets-bad`` and the sign-off fault of every top)
   * - P2
     - On a point-to-point bus, where ``hready`` is the port's own
       ``hreadyout``, a power-up state with ``address_valid`` and
       ``address_in_reset`` set held ``hreadyout`` low through ``hresetn``,
       and the port then made an access that no master started.
     - high
     - An address phase captured before the reset is ended at the first
       reset edge, and one captured during it at the third reset edge after
       its capture (at the second in releases 1.2.1 to 3.1.1), so a
       power-up phase ends by the third edge with the pin low. A read so
       ended returns the reset value (Kakamega-OFB interfaces, section 4.2).
     - own runs ``power_up_alone*`` on the bench copy, failing on the
       planted fault ``address_power_up``; the locked ``ahb_reset`` run for
       the read during ``hresetn``
   * - P3
     - With P2's fix as first made, where the reset synchronizer takes
       ``hresetn``'s rise one edge late, the synchronized reset met a third
       edge after the rise, and the port ended the first access after the
       rise there with the reset value: four metastability runs of
       ``ahb_reset`` read STATUS as 0 with OKAY.
     - high
     - A two-bit count of the edges with ``hready`` low since the phase was
       loaded; a phase captured during the reset is retired only once the
       count reaches two, at the third reset edge after its capture.
     - ``make bench-meta`` (all 46 runs, ``meta_ahb_reset_*`` among them,
       none listed), failing on the planted fault ``address_second_edge``,
       the second-edge rule (``make bench-meta-fault``)
