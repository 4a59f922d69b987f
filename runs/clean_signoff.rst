..
   ============================================================================
   clean_signoff.rst : whole sign-off from a clean checkout
   ============================================================================

================================
Sign-off from a clean checkout
================================

1 Run
=====

The design was signed off by one ``make signoff`` on a fresh clone of commit
``4696a32``, placed beside the project's own checkout so that the sign-off
command finds the locked limits, with ``build/`` linked to an empty folder and
an empty ``HOME``. The command line was

::

    make signoff THREADS=8 SIGNOFF_JOBS=8

It rebuilt both levels from synthesis to GDS, proved each final netlist equal
to its RTL, ran ``signoff run --record`` at ``ofb_slice`` and then at
``ofb_top``, and ran the project's own checks: the floorplan and scan targets,
the outline with utilization and SLVT share, flat timing in both modes at SS
and FF, clock insertion and skew, the scan flush through all 40 chains, the
four-state reset check, the hand-off views and their check, and the floorplan
figures. The locked limits at this commit hold the outline goals on
``die_area_um2`` of both levels. The run took 56 min 24 s in all, most of it the top's DRC (about 50 min
with the other checks beside it) and mutation runs.

2 Verdicts
==========

The verdict lines of the two sign-off runs are given below.

::

    SIGNOFF PASS ofb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ofb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both ``lock`` checks compared the project with the locked limits and passed,
and each ``goals`` check held ``die_area_um2`` to its bound (slice 12,773.5 of
12,774 um2, top 180,000 of 180,000 um2). The own checks printed the lines
below, and ``make`` ended with exit 0.

::

    flat_timing: PASS
    clock_check: PASS
    scan_flush: all 4 chains PASSED, 1348 bits each
    scan_flush: all 40 chains PASSED, 2786 bits each
    reset_x: every control output known after reset, PASSED
    threshold    LVT 8.2%, RVT 86.9%, SLVT 4.9% of standard cells (limit 32.0%)
    threshold    LVT 8.1%, RVT 83.6%, SLVT 8.3% of standard cells (limit 32.0%)
    views_check: PASS, 0 failures
    boundary: PASS

The floorplan and scan target checks passed every item at both levels, and
both equivalence jobs proved the final netlists equal to the RTL. The formal
proofs on the frame buffer were added to ``make signoff`` after this commit
and were run on their own (landing check of the release).

3 Before and after
==================

The figures of record, with the coverage, mutation and flat timing figures,
are compared below with those of the RTL-freeze runs (commit ``88bb9ea``),
which the record held before this run.

===========================  =============  ============  ===========  ===========
Figure                       Slice, freeze  Slice, clean  Top, freeze  Top, clean
===========================  =============  ============  ===========  ===========
Setup slack, SS (ps)         +40.4          +40.4         +25.8        +25.8
Hold slack (ps)              +6.9           +6.9          +7.2         +7.2
IR drop, worst rail          0.51%          0.51%         0.97%        0.97%
Power at TT (mW)             45.43          45.43         404.98       404.98
Synthesized cells            7,654          7,654         30,334       30,334
Die area (um2)               12,773.5       12,773.5      180,000      180,000
Wire length (um)             146,981        146,981       752,943      752,943
Timed endpoints              12,658         12,658        46,360       46,360
Line rate a slice (Gb/s)     120.09         120.09        120.09       120.09
Return latency, spread       11, 0          11, 0         11, 0        11, 0
Line, branch coverage (%)    100, 100       100, 100      99.4, 98.3   99.4, 98.3
Mutants, all and control     30, 20         30, 20        29, 20       29, 20
Flat setup SS, hold FF (ps)  --             --            +25.3, +5.5  +25.3, +5.5
===========================  =============  ============  ===========  ===========

No figure moved, and ``runs/signoff.csv`` was rewritten unchanged.

The layouts are the same as at the freeze. The slice's final DEF, the top's
final DEF and both synthesized netlists of this run are byte for byte equal
to those of the freeze build, and a rebuild of both levels at 4 threads also
gave identical files. The flow is therefore repeatable at 4 and 8 threads,
and ``make`` on a new machine rebuilds these layouts.

Since the freeze only the bench, the documents and the make recipes changed.
The bench now holds each reset for exactly its minimum length (it held
``hresetn`` for 15 edges and ``core_rst_n`` for 63 before) and sweeps both
resets across every cycle of the register access, commit and reload
transfers. The new cases reach no line that the old runs did not,
so coverage is unchanged, and the same top mutant survives (the write queue
gate with its clock inverted, now proved unobservable by
``make formal-mutant``).

4 Trial run
===========

A first clean run, on a clone of commit ``8f15e48`` outside the project's
folder, gave SIGNOFF PASS at both levels in 62 min 13 s, with every own
check passing. Its ``lock`` check was not applicable, because that clone had
no locked limits beside it, so the run above was made from a clone that has.

5 Not checked
=============

The SRAMs have typical views only, so their timing, power and the slice's
drop are estimates. The sign-off DRC ran on a sample of windows (36 of 133 in
the slice and 360 of 1,800 at the top), and markers of the rule classes that
stock blocks also break are not judged. The top's ``rtl`` check leaves one of
33,715 compare points to random cycles, and the equivalence jobs prove both
levels whole.
