..
   ============================================================================
   freeze_signoff.rst : sign-off of both levels at RTL freeze
   ============================================================================

=============================
Sign-off at RTL freeze
=============================

1 Change
========

The last RTL change drops a register access whose address phase was captured
before the synchronized ``hresetn`` began (commit ``7002d30``, design review
row C5). Before it, a COMMIT write cut in its data phase completed after the
reset and committed the staging registers' defaults, and a cut INJECT or
counter read was made again after the reset. The bench's ``+test=ahb_reset``
now checks the exact outcome. Run on the RTL before the fix it failed 36
checks (the cut COMMIT completed after the reset, left pending at 1 and named
a switch to multiframe 2, and cut INJECT writes flipped two rows). On the
fixed RTL it passes. A new run, ``+test=pairs``, and two start cases were
added for three mutants that the last top draw had left alive.

Only the top's RTL changed, so the slice's layout of commit ``55fca26`` was
kept and the top was rebuilt from synthesis to GDS with ``make top``
(1 min 47 s on 8 threads).

2 Equivalence
=============

The top's own equivalence job (``make top-equiv``) compares the routed top
netlist with the RTL, with the eight slices as boxes compared at their pins,
both clocks listed and ``scan_en`` held at 0. Run first on the routed netlist
of the old RTL against the new RTL, it failed as it should:

::

    Found difference for PO: hreadyout (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)

On the rebuilt top it passed in 6 s, after dropping the 244,643 fill, tap and
decap instances, which have no function:

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
    mode replace, ... boxes, compared at their pins alone: 8

3 Sign-off runs
===============

``signoff run signoff/ofb_slice.toml -j 8 --record`` and then
``signoff run signoff/ofb_top.toml -j 8 --record`` ran whole at commit
``88bb9ea``. The slice took 9 min 14 s and the top 46 min 50 s, of which the
DRC deck took 2,801 s. Their last lines:

::

    SIGNOFF PASS ofb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS ofb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs wrote their figures to ``runs/signoff.csv``. The slice's mutant
check caught 30 of 30 and 20 of 20, the top's 29 of 30 and 20 of 20. The top's
survivor, number 13 as in the previous run, is a write queue entry's clock
gate with its clock inverted. It is listed as a weakness in the bench's
description, with the reasoning that no legal input shows it.

4 Figures
=========

The next table compares the main figures with those of the layouts of commit
``55fca26``.

=============================  ==============  ==============
Figure                         ``55fca26``     freeze
=============================  ==============  ==============
Top synthesized cells          30,279          30,334
Top setup slack (sign-off)     +23.6 ps        +25.8 ps
Top hold slack (sign-off)      +4.1 ps         +7.2 ps
Top power (workload)           406.24 mW       404.98 mW
Top static IR drop (VDD)       0.97%           0.97%
Flat setup, SS                 +23.2 ps        +25.3 ps
Flat hold, FF                  +4.5 ps         +5.5 ps
Insertion, SS                  457.9 ps        459.5 ps
Skew over the design, SS       61.1 ps         47.5 ps
Top mutants caught (all)       26 of 30        29 of 30
=============================  ==============  ==============

The slice's figures are unchanged: setup +40.4 ps, hold +6.9 ps, drop
0.51%, 45.43 mW.

5 Own checks
============

On the same layouts, ``make flat-timing clock-check scan-flush
reset-x-check targets-slice targets-top outline`` passed. Flat timing read
every slice's parasitics for each of its eight instances (0 unannotated nets)
in both modes at SS and FF. The scan flush shifted 2,786 bits through each of
the 40 chains, and the four-state check found no unknown control output after
either reset. The outline report gave:

::

    level        ofb_top
    die          600.000 x 300.000 um, 180000 um2
    core         (0.540, 0.540) to (599.454, 299.430) um, 179009 um2
    macros       102188 um2
    cells        47851 standard cells, 7215 um2 (taps, fill and decap apart: 61025 um2)
    utilization  9.4% of the core outside macros, 61.1% with macros
    threshold    LVT 8.1%, RVT 83.6%, SLVT 8.3% of standard cells (limit 32.0%)

The outline report's SLVT limit was seen to fail with a limit of 1%.

6 Not judged
============

``antenna`` is not applicable (the kit has no antenna rules). The slices are
timed by their own Liberty views in the top's run, and flat timing is the
project's own check. The SRAMs have typical views only, so their timing and
power are estimates. The top's ``rtl`` check leaves one compare point
(``u_xbar.word_total[1]``) to 20,000 random cycles, and the slice's 92. The
project's equivalence jobs prove both netlists whole.
