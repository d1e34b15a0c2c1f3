.. ===========================================================================
.. 2026-12-25-clean-signoff.rst : make signoff from a clean checkout
.. ===========================================================================

=====================================
Sign-off of Both Revisions, Clean Run
=====================================

1 Run
=====

A clean clone of commit 214598c ran ``make signoff`` with an empty HOME and
an empty build/ (94 min 14 s). It laid out the base revision, ran the late
change's ECO on the routed base probe, built the hand-off views of both
revisions, ran sign-off whole on every configuration (both modes at SS, TT
and FF), and then the project's own checks on both hierarchies. Every final
DEF of the base revision was bit for bit the one in the working tree.

2 Sign-off Verdicts
===================

The verdicts are given in the following table.

==============  ===============================================  ==========================
Configuration   Verdict                                          Failed checks
==============  ===============================================  ==========================
rsq_bank        SIGNOFF PASS (29 passed)                         none
rsq_probe       SIGNOFF PASS (29 passed)                         none
rsq_top         SIGNOFF PASS (30 passed)                         none
rsq_probe_eco   SIGNOFF FAIL (29 passed)                         record
rsq_top_eco     SIGNOFF FAIL (28 passed)                         frozen, levels, record
==============  ===============================================  ==========================

The lines below are from the run.

::

    rsq_bank        SIGNOFF PASS rsq_bank-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    rsq_probe       SIGNOFF PASS rsq_probe-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    rsq_top         SIGNOFF PASS rsq_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    rsq_probe_eco   SIGNOFF FAIL rsq_probe-eco (not signed off): 29 passed; failed: record; ...
    rsq_top_eco     SIGNOFF FAIL rsq_top-eco (not signed off): 28 passed; failed: frozen, levels, record; ...
            fail listed: 8 figures are not in runs/signoff.csv (--record writes them): bench_one_bank_stores_per_kcycle, ...
            error run: frozen.start is the final layout itself
            fail rsq_probe: build/signoff/rsq_probe-eco/report.json says FAIL
            fail power_mw: 367.01, recorded as 329.61 (within 6.59)

Every design check of both eco levels passed, equivalence and frozen
placement of the eco probe included. The eco failures were of the project's
records and settings:

* The eco levels' bench and constraint figures had never been recorded, and
  the eco top's recorded power had been taken from a run in which the eco
  probe had no passing run to count (329.6 mW instead of 367.0 mW).
* The eco top's [frozen] table named the base top's layout as its start, and
  the eco top's layout is that layout byte for byte, which sign-off refuses.
* The eco top's levels check failed because the eco probe's run failed.

Commits fab16a5 and c72a98e record the missing figures (each written by
sign-off with --record on the same layouts) and drop the eco top's frozen
table. Both eco configurations then run again in the same clone,
fast-forwarded to c72a98e, which changes no layout input (section 5).

3 Own Checks
============

The project's own checks gave the results in the following table.

=======================  ===========  ===================================================
Check                    Result       Figures
=======================  ===========  ===================================================
scan-shift               pass         16 of 16 chains shifted through
bench-four-state         pass         2 four-state and 12 random-start runs
flat-clock               pass         clk 527.4 ps, skew 70.8 ps (SS); 294.4, 38.1 (FF)
flat-timing-final        pass         setup +16.3 ps (SS); hold +8.1 ps (FF func),
                                      +4.0 ps (FF shift)
checks                   FAIL         probe utilization 52.55%, rounds to 53% against 52%;
                                      every other item passes
views-check              pass         46 views of the base revision
eco-check                pass         39 base cells moved, 0 flip-flops added, 503 patch
                                      gates, 1,912 pins equal, chains at most 1,290
bench-eco                pass         12 of 12 runs
scan-shift-eco           pass         16 of 16 chains
flat-clock-eco           pass         clk 527.5 ps, skew 70.9 ps (SS)
flat-timing-final-eco    pass         setup +2.4 ps (SS); hold +5.9 ps (FF func),
                                      +4.0 ps (FF shift)
checks-eco               FAIL         probe utilization 52.63%, as above
views-check-eco          pass         46 views of the eco revision
=======================  ===========  ===================================================

4 Figures of the Base Revision
==============================

The base revision's sign-off figures are given in the following table.

==============================  ============  ============  ============
Figure                          rsq_bank      rsq_probe     rsq_top
==============================  ============  ============  ============
Placed cells                    16,906        32,594        18,425
Setup slack (SS)                +5.0 ps       +5.8 ps       +18.6 ps
Hold slack (FF)                 +8.7 ps       +2.5 ps       +16.6 ps
Static drop (worst rail)        0.39%         0.43%         0.86%
Power                           78.6 mW       37.3 mW       366.9 mW (all)
Lines, branches covered         100%, 100%    100%, 100%    100%, 100%
Mutants (all, control)          100%, 100%    100%, 95%     96.7%, 95%
Router violations, DRC          0, 0          0, 0          0, 0
==============================  ============  ============  ============

The DRC deck ran on a sample of each die's windows: 36 of 108 in a bank, 44
of 216 in the probe and 160 of 800 at the top. The other windows were not
checked. Paths that touch the SRAM macros rest on their typical-only timing
views and are estimates.

5 Reruns of the Eco Configurations
==================================

Both eco configurations run again in the same clone at commit c72a98e, the
eco probe first and then the eco top, whose levels and power read the eco
probe's run. The eco probe's rerun gave the following lines.

::

    PASS  equiv        6 of 6 items passed, 201 s
    PASS  frozen       5 of 5 items passed, 236 s
    PASS  drc          3 of 3 items passed, 970 s
            note: the deck ran on 44 of the die's 216 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 984 s
            note: survivor 101 (control): ... '!cleared' stuck at 0 in '!cleared || pipe_read', in the logic of pipe_busy
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rsq_probe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The eco top's rerun then gave the following lines.

::

    PASS  power        4 of 4 items passed, 451 s
    PASS  drc          3 of 3 items passed, 1418 s
            note: the deck ran on 160 of the die's 800 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rsq_top-eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every configuration of both revisions has thus given SIGNOFF PASS on the
layouts that the clean checkout built: the base levels within make signoff
at commit 214598c, the eco levels in the reruns at commit c72a98e. The own
checks of both hierarchies ran within make signoff, and the eco checks were
not repeated after the reruns, since no layout changed.

6 Release Bars
==============

signoff run --release then ran on every configuration, on the same
layouts, each into a folder of its own. The verdicts are given below.

::

    SIGNOFF PASS rsq_bank-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rsq_probe-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rsq_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rsq_probe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rsq_top-eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The base levels' release runs used the working tree's build, whose layouts
are bit for bit those of the clean checkout; the eco levels' ran in the
clean clone at commit c72a98e.

7 Open and Not Checked
======================

The probe's utilization misses its target in both revisions (52.55% base,
52.63% eco) and stands in signoff/pending. The DRC deck's other windows
(section 4) were not checked, and paths through the SRAM macros rest on
typical-only views.
