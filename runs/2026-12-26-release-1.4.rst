.. ===========================================================================
.. 2026-12-26-release-1.4.rst : make signoff from a clean checkout and the
.. release bars, release 1.4
.. ===========================================================================

=========================================================
Sign-off of Both Revisions in Two Grades, Release 1.4
=========================================================

1 Run
=====

A clean clone of commit cfa6a84 (release 1.4) ran ``make signoff`` with an
empty HOME and an empty build/ folder, from 20:14 to 23:38 UTC (3 h 24 min).
It built every layout and view of both revisions in 14 min (20:15 to 20:29),
then ran sign-off whole on the ten configurations, at most three at a time
(partitions 20:29 to 21:35, tops 21:35 to 23:05), then the project's own
checks of both hierarchies at both grades. Every final DEF that it built is
byte for byte the one judged in the record of the high-speed grade (the
layouts of e43516c, kept in the working tree's build). The run's last lines
were as follows.

::

    signoff: every level of every revision passed and every check met
    rc=0

2 Sign-Off Verdicts
===================

The verdicts are given below, as the run printed them. The record check of
each run compared its figures with runs/signoff.csv and passed.

::

    rsq_bank           SIGNOFF PASS rsq_bank-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    rsq_probe          SIGNOFF PASS rsq_probe-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    rsq_top            SIGNOFF PASS rsq_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    rsq_probe_eco      SIGNOFF PASS rsq_probe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    rsq_top_eco        SIGNOFF PASS rsq_top-eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    rsq_bank_hs        SIGNOFF PASS rsq_bank_hs-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    rsq_probe_hs       SIGNOFF PASS rsq_probe_hs-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    rsq_top_hs         SIGNOFF PASS rsq_top_hs-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    rsq_probe_eco_hs   SIGNOFF PASS rsq_probe_hs-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    rsq_top_eco_hs     SIGNOFF PASS rsq_top_hs-eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures from the runs' reports: hold at FF, bank +7.7 ps, probe +2.8 ps (eco
+2.8 ps), top +11.8 ps in both grades; IR drop of the top 0.84% (1.0625 GHz)
and 0.88% (1.125 GHz); leakage 1.32 mW a bank, 0.55 mW the probe. The setup
slacks and the other figures are those of runs/signoff.csv, which every
run's record check confirmed.

3 Own Checks
============

The project's own checks that make signoff ran after the sign-off runs, on
the same build, each passing:

============================  ======  ==========================================================
Check                         Result  Figures (from the check's log in this run)
============================  ======  ==========================================================
scan-shift                    pass    16 of 16 chains (15 of 1,291 to 1,399 flip-flops, one of 333)
bench-four-state              pass    2 of 2 four-state runs, 12 of 12 random-start runs
flat-clock                    pass    clk 515.9 ps max, skew 72.5 ps (SS); 286.6, 48.0 ps (FF);
                                      clk_axi 524.5 ps; scan_clk skew 84.3 ps (SS)
flat-timing-final-1g0625      pass    setup +48.0 ps (SS func); hold +7.4 ps (FF, both modes);
                                      release loop +162.7 ps, same-line compare +106.6 ps (SS)
checks                        pass    utilization bank 54.28%, probe 51.97%; channels 11.664 um;
                                      pins, SLVT 10.3% of 107,373 cells, overflow 0, IR split
flat-timing-final-hs          pass    setup +13.4 ps (SS func); hold +7.4 ps (FF, both modes);
                                      release loop +110.4 ps, same-line compare +54.3 ps (SS)
check-ir-split-hs             pass    bank and top 1.477% (VDD), 1.579% (VSS); probe and top
                                      1.242%, 1.179%; at most 2%
views-check                   pass    67 views of the base revision
eco-check                     pass    0 base cells added, removed, moved or resized; 84 of 264
                                      spare gates wired in; 0 spare flip-flops; 1,912 pins equal
bench-eco                     pass    12 of 12 runs, 67 eco cases
scan-shift-eco                pass    16 of 16 chains
flat-clock-eco                pass    the same figures as the base revision
flat-timing-final-1g0625-eco  pass    setup +48.3 ps (SS func); hold +7.4 ps (FF, both modes)
checks-eco                    pass    the same checks on the eco revision's build, each met
views-check-eco               pass    67 views of the eco revision
flat-timing-final-hs-eco      pass    setup +13.7 ps (SS func); hold +7.4 ps (FF, both modes)
check-ir-split-hs-eco         pass    the same split as the base revision
============================  ======  ==========================================================

The flat setup figures correct those first written in the record of the
high-speed grade (+63.9 and +13.8 ps), which were not those of these
layouts; that record now gives these.

4 Release Bars
==============

``signoff run --release -j 4`` ran on every configuration of both grades,
beside make signoff (20:33 to 23:47 UTC), in a second clean clone: a clone
of f91fc2b that had built every layout and view with make signoff
there, fast-forwarded to cfa6a84, which changes only make signoff's
scheduling of runs and documents, so no stage of the layouts had new
inputs. Its build equals that of the first clone: 537 DEF, netlist, SPEF,
Liberty, LEF, SDC and database files byte for byte, and the 15 GDS streams
record for record apart from their time stamps. The runs wrote to the
default folders (build/signoff/NAME), so that the tops' levels check read the
partitions' release runs; the partitions ran first, at most two at a time, then the four tops together.
They were started with the kernel's out-of-memory preference set to these
runs (oom_score_adj 1000), so that a shortage of memory would end them and
not make signoff's runs: at 21:38 the kernel killed the first run of
rsq_probe_hs, which ended without a verdict and was run again from the
start (22:09 to 22:44). No other run was killed. The verdicts, each with
``release`` set in its report and nothing left out:

::

    rsq_bank           SIGNOFF PASS rsq_bank-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    rsq_probe          SIGNOFF PASS rsq_probe-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    rsq_top            SIGNOFF PASS rsq_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    rsq_probe_eco      SIGNOFF PASS rsq_probe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    rsq_top_eco        SIGNOFF PASS rsq_top-eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    rsq_bank_hs        SIGNOFF PASS rsq_bank_hs-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    rsq_probe_hs       SIGNOFF PASS rsq_probe_hs-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    rsq_top_hs         SIGNOFF PASS rsq_top_hs-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    rsq_probe_eco_hs   SIGNOFF PASS rsq_probe_hs-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    rsq_top_eco_hs     SIGNOFF PASS rsq_top_hs-eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not run: ``make signoff-release`` itself, which runs the same command with an
--out of its own for each configuration and lets the tops read make
signoff's partition runs; the release runs above were started by hand for
the reasons given (memory, and the time that the target would have taken
after make signoff).

5 Continuous Integration
========================

.ci/run passed 15 of 15 steps on a clean clone of commit 4b57a95 (this record's
first commit) with an empty HOME, in 17 min 11 s.
