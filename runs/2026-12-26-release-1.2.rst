.. ===========================================================================
.. 2026-12-26-release-1.2.rst : make signoff from a clean checkout, release 1.2
.. ===========================================================================

=====================================================
Sign-off of Both Revisions, Clean Run for Release 1.2
=====================================================

1 Run
=====

A clean clone of commit d9f9e41 built every layout and view with an empty
HOME and an empty build/ (make layouts, layouts-eco, views and views-eco, 30
min). The clone was then fast-forwarded to commit b4ea11c, which changes only
documents, run records and runs/signoff.csv, and ran make signoff there (85 min 36 s). make signoff rebuilt nothing, ran sign-off whole on every configuration
and then the project's own checks on both hierarchies. Every final DEF was bit
for bit the one in the working tree, on which the figures of runs/signoff.csv
were recorded. The run's last line was as follows.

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

The record check of each run compared its figures with runs/signoff.csv
within 2%. The surviving mutants are the three argued in the specification's
verification section.

3 Own Checks
============

The project's own checks gave the results in the following table.

=======================  ===========  ===================================================
Check                    Result       Figures (working-tree runs of the same layouts)
=======================  ===========  ===================================================
scan-shift               pass         16 of 16 chains, spare flip-flops included
bench-four-state         pass         four-state and random-start runs
flat-clock               pass         clk 496.2 ps, skew 58.7 ps (SS); 273.5, 39.7 (FF)
flat-timing-final        pass         setup +12.4 ps (SS); hold +8.6 ps (FF func),
                                      +7.4 ps (FF shift); release loop +160.5 ps (SS)
checks                   pass         utilization bank 53.70%, probe 52.40%; channels,
                                      pins, SLVT, overflow and IR split met
views-check              pass         views of the base revision, spare maps included
eco-check                pass         0 cells added, removed, moved or resized; 92
                                      spares wired in, 0 spare flip-flops; pins equal
bench-eco                pass         every run of the eco bench
scan-shift-eco           pass         16 of 16 chains
flat-clock-eco           pass         clk 496.2 ps, skew 58.7 ps (SS)
flat-timing-final-eco    pass         setup +12.9 ps (SS); hold +8.6 ps (FF func),
                                      +6.6 ps (FF shift)
checks-eco               pass         utilization of the eco probe 52.40%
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

