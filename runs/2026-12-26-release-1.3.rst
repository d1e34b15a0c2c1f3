.. ===========================================================================
.. 2026-12-26-release-1.3.rst : make signoff from a clean checkout, release 1.3
.. ===========================================================================

=====================================================
Sign-off of Both Revisions, Clean Run for Release 1.3
=====================================================

1 Run
=====

A clean clone of commit edeabb2 built every layout and view with an empty
HOME and an empty build/ (make layouts, layouts-eco, views and views-eco,
31 min 47 s, with sign-off runs of the working tree beside it). Its final
DEFs of rsq_bank, rsq_probe, rsq_top and the eco probe were bit for bit those
of the working tree, on which the figures of runs/signoff.csv were recorded.
The clone was then fast-forwarded to commit d334b13, which changes only
documents, run records, pictures and runs/signoff.csv, and ran make signoff
there (87 min 17 s). make signoff rebuilt nothing, ran sign-off whole on every
configuration and then the project's own checks on both hierarchies. The
run's last line was as follows.

::

    signoff: every level of every revision passed and every check met

2 Sign-off Verdicts
===================

The verdicts are given below, as the run printed them.

::

    rsq_bank        SIGNOFF PASS rsq_bank-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    rsq_probe       SIGNOFF PASS rsq_probe-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    rsq_top         SIGNOFF PASS rsq_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    rsq_probe_eco   SIGNOFF PASS rsq_probe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    rsq_top_eco     SIGNOFF PASS rsq_top-eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check of each run compared its figures with runs/signoff.csv. The
surviving mutants are the three argued in the specification's verification
section.

3 Own Checks
============

The project's own checks gave the results in the following table.

=======================  ===========  ===================================================
Check                    Result       Figures (working-tree runs of the same layouts)
=======================  ===========  ===================================================
scan-shift               pass         16 of 16 chains, spare flip-flops included
bench-four-state         pass         four-state and random-start runs (run by make
                                      signoff only)
flat-clock               pass         clk 486.4 ps, skew 71.5 ps (SS); 270.3, 46.5 (FF)
flat-timing-final        pass         setup +28.6 ps (SS); hold +8.3 ps (FF func),
                                      +0.5 ps (FF shift); release loop +149.6 ps,
                                      same-line compare +54.9 ps (SS)
checks                   pass         utilization bank 53.82%, probe 51.90%; channels,
                                      pins, SLVT, overflow and IR split met
views-check              pass         views of the base revision, spare maps included
eco-check                pass         0 cells added, removed, moved or resized; 90
                                      spares wired in, 0 spare flip-flops; pins equal
bench-eco                pass         every run of the eco bench (run by make signoff
                                      only)
scan-shift-eco           pass         16 of 16 chains
flat-clock-eco           pass         clk 489.5 ps, skew 74.7 ps (SS)
flat-timing-final-eco    pass         setup +29.1 ps (SS); hold +8.3 ps (FF func),
                                      +0.4 ps (FF shift)
checks-eco               pass         utilization of the eco probe 51.90%
views-check-eco          pass         views of the eco revision, spare maps included
=======================  ===========  ===================================================

4 Release Bars
==============

signoff run --release ran on every configuration in the working tree, on the
same layouts (bit for bit in DEF), with the following verdicts.

::

    SIGNOFF PASS rsq_bank-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rsq_probe-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rsq_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rsq_probe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rsq_top-eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

5 Continuous Integration
========================

.ci/run passed 11 of 11 steps on a clean clone of commit d334b13 with an
empty HOME (24 min 55 s, beside the clean sign-off run).
