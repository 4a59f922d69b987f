..
   ============================================================================
   release_1_2.rst : release 1.2, bench holes closed and the reload race ECO
   ============================================================================

=========================================================
Release 1.2: bench holes closed, reload race fixed by ECO
=========================================================

1 Holes and the runs that close them
====================================

Release 1.1 listed places where a fault of the design would pass sign-off
unseen (bench README, section 5 of that release). Each now has a run or a
proof, listed below with what stays open (bench README, section 7).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Hole
     - Run or proof
     - Result
   * - scan and test ports
     - ``check_test_ports`` in the core_reset run (RTL and both netlists);
       own run test_ports, with random ``scan_in``, at RTL
     - pass
   * - reset at the rise and fall of ``cfg_switch``
     - own run switch_reset, 13 parts
     - pass
   * - status levels crossed in every cycle
     - own run status_cross
     - pass
   * - INJECT under a commit broadcast
     - own run inject_broadcast, three modes
     - pass; section 9.2 of the specification corrected
   * - access in the first cycle after ``hresetn``
     - access_after_hreset, in the ahb run
     - pass
   * - metastability at the synchronizers
     - ``make bench-meta``, 46 runs
     - the reload race (section 4), fixed by the ECO
   * - issue timing exact only in the pairs run
     - exact issue edge of every word, every run
     - pass; a uniform one-cycle issue delay fails all twelve runs
   * - odd-half write queue gate mutant
     - ``make formal-mutant-odd``
     - proved unobservable

The bench files and the own runs were written from the specification and
the interface. Where they needed a fact that neither stated, the fact was
read from the RTL and written into the specification first (sections 5.4,
5.5, 6.1, 6.2, 7.2 and 9.3, and section 5.2 of the interface).

2 Issue timing
==============

The model now follows each slice's write queue and the sequencer's walk,
word FIFO and credit, and checks the issue edge of every word. In the
sign-off runs of the clean run below every word was exact:

=============  ============  =============  ============  ============
Run            Exact words   Run            Exact words   Bounded
=============  ============  =============  ============  ============
workload       29,101        ahb_reset      290,457       0
maps seed 1    184,576       both_resets    158,118       0
switch         163,859       ecc            115,279       0
start          72,047        markers        80,433        0
core_reset     6,469         sparse         6,957         0
pairs          45,300        ahb            4,784         0
=============  ============  =============  ============  ============

A scratch copy of the RTL, not kept, added one register stage after the
sequencer's issue register for every slice alike (``rd_valid``, ``rd_count``,
``issue_valid`` and the crossbar word). The workload run then measures a
return latency of 12, within its limit of 13 with a spread of 0. Every one of
the twelve runs fails on it, each first at word 0 of the line, one edge late.
Before this release only the pairs run failed.

=============  ============  ===========================================================
Run            Late words    First failing line
=============  ============  ===========================================================
workload       17            issue timing: word 0 on the line at edge 19253, due at 19252
maps seed 1    1             issue timing: word 0 on the line at edge 454, due at 453
switch         2             issue timing: word 0 on the line at edge 454, due at 453
start          10            issue timing: word 0 on the line at edge 19241, due at 19240
core_reset     2             issue timing: word 0 on the line at edge 454, due at 453
ahb_reset      15            issue timing: word 0 on the line at edge 577, due at 576
both_resets    167           issue timing: word 0 on the line at edge 19253, due at 19252
ecc            1             issue timing: word 0 on the line at edge 577, due at 576
markers        2             issue timing: word 0 on the line at edge 577, due at 576
sparse         2,126         issue timing: word 0 on the line at edge 583, due at 582
ahb            2             issue timing: word 0 on the line at edge 454, due at 453
pairs          207           issue timing: word 0 on the line at edge 577, due at 576
=============  ============  ===========================================================

Each word is timed from the line edge of the word before it, so a delay
common to every word shows only where the walk or the credit sets the due
edge, which the first word after each start always does.

3 Resets across a switch
========================

The own run switch_reset places a minimum-length reset at each core edge of
a switch's rise (edges 1 to 42 after the first broadcast cycle, with
``cfg_switch`` rising at edge 18) and fall (edges 1 to 15 after the last
unit swapped, and -56 to 15 for ``hresetn``, whose end must also meet the
fall), and at four points between. The calibration switch measured, from
the COMMIT: broadcast 18 edges later, ``cfg_switch`` 18 after that, every
unit swapped 60,627 later, ``cfg_switch`` falling one edge after and every
swap report three edges after. Every case gave the outcome that section 9.3
of the specification now states. The two boundaries:

- ``core_rst_n`` in the rise window leaves SWITCH unchanged up to edge 18 and
  loads the new number from edge 19 (18 and 24 cases).
- ``hresetn`` in the fall window leaves SWITCH showing the number up to edge
  -55 and 0 from edge -53 (the last early case 36.96 ns before the last swap,
  the first late one 36.30 ns before it).

After every ``hresetn`` a COMMIT written in the first cycle after it waited
for the running switch and reached the line at its own switch multiframe.
The 13 parts took 1,755 s of simulation in their first whole run, the
``hresetn`` fall window 1,108 s of it.

4 Reload race
=============

``make bench-meta`` replaces the two synchronizer modules by models that
deliver each change on time or one edge late at random. On the frozen RTL
ahb_reset (seeds 1 to 4) and both_resets (seeds 1 to 5) fail. The first
failure of ``meta_both_resets_1``::

   BENCH FAIL 61048000 ns: sweep: reload, hresetn 0 hclk cycles after core_rst_n rose: STATUS 00000005, commit still pending after the reload

The trace of that run showed the cause. A core reset raised the agent's
reload request (reset value 1) and its reset status at the same edge. At
60,907.273 ns the reset status synchronizer took its change one edge late
while the request's was on time, so at 60,911.273 ns the register file saw
the request high and the status low, and at 60,913.273 ns it raised a reload
transfer of the old committed copy. The COMMIT accepted during the core reset
(about 60,993 ns) then got a transfer of its own at 61,021 ns, with a switch,
instead of riding the reload, and pending stayed high. The fault was listed
in ``signoff/pending`` (commit ``f6ab4c5``) and is row C6 of the design
review.

The fix resets the request to 0 and raises it in the agent's wait for the
reload, at the edge at which the reset status falls. At the start of a reset
the request then stays low, and at its end either delivery order only delays
the start by an edge. With the patch all 46 runs of ``make bench-meta``
pass. With the models forced to deliver the rise of those two levels on
time, the ten failing runs passed on the frozen RTL, so no other race showed
in them.

5 ECO
=====

The RTL change is ``eco/reload_request.patch``. ``make eco`` copies the frozen
RTL to ``build/top_eco``, applies the patch, synthesizes the copy as the
reference of sign-off's ``equiv``, and edits the routed release 1.1 top
(``flow/top/functional_eco.tcl``). The old next state of the request is
``~AO32(rst, clear, reloading, rst, ~q)``; the new one is
``rst & (old | state == RELOAD_WAIT)``, since the wait state never clears
the request. The script finds the flop, the inverter and AO32 before it and
the three state flops by query, and stops if the structure differs.

.. code-block:: text

   flop        u_cfg_agent.reload_wanted$_SDFFE_PP1P_
   added       eco_reload_wait_and AND3x1_ASAP7_75t_R 189486 83700
   added       eco_reload_next_oa OA21x2_ASAP7_75t_R 189270 83430
   rerouted    _31990_ net6084 eco_reload_wait eco_reload_next _10354_ _10355_ _10356_

The router left no violation, no other cell moved, and the paths through the
new gates have 156.8 ps of setup slack and 45.3 ps of hold slack. The flow's
own timing of the whole top is unchanged (setup +23.0 ps, hold +4.1 ps).
The project's equivalence job proved the edited netlist equal to the patched
RTL (``make eco-equiv``; its verdict line is kept with the tool notes, since
it is the tool's own message).

The sign-off configuration ``signoff/ofb_top_eco.toml`` takes the same
locked limits as the top and a [frozen] table against the release 1.1
layout. Its planted fault ``reload_race`` builds the release without the
patch and requires the metastability run to fail with the line above.

========================  =============  =============
Figure (top)              Release 1.1    Release 1.2
========================  =============  =============
Cells added                              2
Cells moved or removed                   0
Nets routed again                        11
Cell area (um2)           6,592.2        6,592.4
Wire length (um)          744,389        744,402
Power (mW)                405.04         405.04
Sign-off setup / hold     +28.8 / +2.0   +28.8 / +2.0
========================  =============  =============

6 Sign-off
==========

A first sign-off of the edited top, on the work tree before the records, at
22:32 on this date, passed every check but ``record``, which has no row for
the new configuration until a run with ``--record``. Its function checks on
the patched RTL: coverage 99.37% of lines and 98.33% of branches, mutants 29
of 30 and 20 of 20 (the even-half gate survivor of release 1.1 again).

The clean run used a fresh clone of commit ``8568e1d`` with ``build/``
linked to an empty folder, and ``make signoff THREADS=8 SIGNOFF_JOBS=8``.
The rebuild from synthesis gave the final DEF and netlist of both levels of
release 1.1 bit for bit, and the ECO the same edited DEF as the work tree:

==============================  ================  ================
File                            Release 1.1       This run
==============================  ================  ================
``build/slice/final.def``       290880debb84d798  290880debb84d798
``build/slice/final.v``         260cecbf3a129a43  260cecbf3a129a43
``build/top/final.def``         bb8af8ccbb84ab73  bb8af8ccbb84ab73
``build/top/final.v``           1dff4e256a481910  1dff4e256a481910
``build/top_eco/final.def``                       b3a89d6f8c03ed7e
==============================  ================  ================

``ofb_slice`` gave SIGNOFF PASS with ``--record`` (28 checks). The edited top
passed 30 checks and failed ``faults``: the copy of the project for the
planted fault ran out of disk space in ``/var/tmp`` (``[Errno 28] No space
left on device``), after 4,316 s for the whole make. Space was freed, and
``signoff run signoff/ofb_top_eco.toml -j 8 --record`` was run again on the
same clone and build, in 2,894 s:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed, 1903 s
   PASS  faults       1 of 1 items passed, 30 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ofb_top-eco: 31 passed; not applicable: antenna, rebuilt, record

Its figures equal those of the trial run (setup +28.8 ps, hold +2.0 ps,
405.04 mW, cell area 6,592.4 um2, wire length 744,402 um), and its rows in
``runs/signoff.csv`` come from this run.

The project's own checks on the same layouts (``make targets-slice
targets-top outline flat-timing clock-check scan-flush reset-x-check``,
90 s) all passed, on the edited top:

.. code-block:: text

   func   SS   setup_wns_ps    23.0  hold_wns_ps     9.0  PASS
   func   FF   hold_wns_ps     4.1  PASS
   shift  SS   setup_wns_ps  2037.5  hold_wns_ps     9.0  PASS
   func   SS  core_clk  insertion_ps  471.6 (limit 650)  skew_ps  51.3 (limit 120)  partition_skew_ps  27.9
   TARGETS PASS ofb_top: 97 of 97 checks passed
   threshold    LVT 10.6%, RVT 82.4%, SLVT 7.0% of standard cells (limit 32.0%)
   scan_flush: all 40 chains PASSED, 2786 bits each
   reset_x: every control output known after reset, PASSED

The first ``make signoff`` stopped at the failed ``faults`` check, so its
last two lines did not run then. They ran in the same clone and build after
the clone was brought to commit ``e937e79``, which changes records,
documents, comments and the bench's two ``+meta`` guards only (``make views``, then ``make
views-check views-check-bad floorplan-figures formal-mutant
formal-mutant-odd formal-slice-inputs``, then ``make bench-own bench-own-bad
meta-model-check bench-meta bench-meta-bad``, all with ``THREADS=8``; 1,138 s,
beside the release bar of the slice and the top). Every target passed:

.. code-block:: text

   views_check: PASS, 0 failures
   views-check-bad: the input fault fails the check as expected
   (output, hold, sdc and shift faults alike; both abstract faults fail their checks)
   FORMAL result: proved      (even half, odd half, slice inputs)
   bench-own: 20 of 20 runs passed
   bench-own-bad: both failing runs fail as expected
   meta-model-check: +bad_chain fails as it must   (+bad_skip and +meta_percent=50 +exact alike)
   bench-own: 46 of 46 runs passed                 (the metastability runs)
   bench-meta-bad: the run with no late change fails as expected

``make floorplan-doc`` then wrote the measured tables into the floorplan note
and the partition budgets: against release 1.1, the slack from repeater 2 to
the crossbar of slice 0 reads +105.2 ps (was +105.3) and the setup slack of
the slices' ``rst_n`` +67.0 ps (was +67.1); nothing else moved.

7 Release bars
==============

In the same clone and build, at commit ``e937e79``, on the layouts of
section 6, with nothing rebuilt:

::

    signoff run signoff/ofb_slice.toml -j 8 --release --out /var/cache/ofb/rel12_slice
    signoff run signoff/ofb_top_eco.toml -j 8 --release --out /var/cache/ofb/rel12_top

A release runs every check, allows no open item and compares the main
figures with ``runs/signoff.csv``. ``signoff/pending`` does not exist. The
verdict lines were

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ofb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 201 s
   PASS  mutants      2 of 2 items passed, 1913 s
   PASS  faults       1 of 1 items passed, 32 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ofb_top-eco: 32 passed; not applicable: antenna, rebuilt

The slice's run took 621 s and the edited top's 3,005 s. Their figures equal
those of section 6: slice setup +40.4 ps and hold +6.9 ps, top setup +28.8
ps and hold +2.0 ps, top power 405.04 mW, coverage 100%/100% (slice) and
99.37%/98.33% (top), mutants 30 of 30 and 20 of 20 (slice), 29 of 30 and 20
of 20 (top, the same even-half survivor). The twelve bench runs at RTL took
28.1 s (slice run) and 26.8 s (top run) in sum, by each report's
``rtl_simulation_s``, under the 40 s that the sign-off command asks for.

8 Landing check
===============

The landing check (``bash .ci/run`` on a clean clone with an empty
``HOME``) passed at commit ``d6b7cf1`` in 1,737 s, beside the clean sign-off
run of section 6 on the same machine. Release 1.1's took 1,054 s at its
landing. The new time is that of the own runs (1,811 s of simulation, four
at a time), the metastability run (350 s), the third frame buffer proof and
the function checks of the released top.

A first landing check at commit ``8568e1d`` failed in ``make bench-meta``:
the test-port checks and the access after ``hresetn``, which this release
added to the core_reset and ahb runs, judge exact ``hclk`` edges that a late
synchronizer moves, and failed under ``+meta`` on every seed. They are left
out of the metastability run's two tests since ``d6b7cf1`` (bench README,
section 6.4).

The landing check of commit ``e937e79``, which holds the records of section
6, passed in 1,547 s, and that of commit ``2fff100``, which holds those of
section 7, in 1,526 s on a clean clone with an empty ``HOME``, with no other
job on the machine.

9 Still listed
==============

- The odd-half proof rests on the read rule, which the sequencer's credit
  check gives but no proof on the top covers.
- The switch sweep samples four points between its windows.
- The metastability model delays by one edge at most and has no setup
  window; some checks are widened under ``+meta`` (bench README, 6.4).
- The sign-off bench runs took 41 s in the trial run of section 6, on a
  machine busy with other runs, and 26.8 to 30.1 s in later runs (section
  7). The exact issue timing adds 2.0% of the instructions. The margin to
  the 40 s guideline depends on the machine's load.
- Older items of release 1.1 stay as listed in the README.
