..
   ============================================================================
   release.rst : release bars on the signed-off layouts
   ============================================================================

=======================
Release 1.0 sign-off
=======================

1 Run
=====

The release bars were run on the layouts of the clean sign-off run, in the
same clone, after it had been brought to commit ``7f97ab7``. That commit
changes only documents, tests and make recipes after ``4696a32``, and a
``make slice top views THREADS=8`` in the clone rebuilt nothing. The
commands were

::

    signoff run signoff/ofb_slice.toml -j 8 --release
    signoff run signoff/ofb_top.toml -j 8 --release

A release runs every check, allows no open item, and compares the main
figures with ``runs/signoff.csv``, which the clean sign-off run had just
written. ``signoff/pending`` is empty.

2 Verdicts
==========

The verdict lines are given below.

::

    SIGNOFF PASS ofb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ofb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The checks that had nothing to judge are the same at both levels: nothing is
frozen because no ECO was made, the kit has no antenna rules, no committed
view is compared with a rebuilt one because no built view is committed, and
no project fault is listed. The slice has no hardened block inside it, so
``levels`` applies only at the top. The ``record`` check passed at both
levels, so every main figure lies within 2% of the record. Both runs took
48 min 42 s together, 40 min of it the top's DRC.
