.. ===========================================================================
.. 2026-12-25-release-1.1.rst : make signoff from a clean checkout, release 1.1
.. ===========================================================================

=====================================================
Sign-off of Both Revisions, Clean Run for Release 1.1
=====================================================

1 Run
=====

A clean clone of commit eb0c669 ran ``make signoff`` with an empty HOME and
an empty build/ (90 min 20 s). It laid out the base revision with the probe's
hold trim, ran the late change's ECO on the routed base probe, built the
hand-off views of both revisions, ran sign-off whole on every configuration
(both modes at SS, TT and FF), and then the project's own checks on both
hierarchies. Every final DEF (rsq_bank, rsq_probe and rsq_top of the base
revision, rsq_probe of the eco revision) was bit for bit the one in the
working tree, on which the figures of runs/signoff.csv were recorded.

The run ended with the following line.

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

The eco probe's equivalence check compared the netlist with scan_en at 0 and
left the scan outputs out, as sign-off notes. The surviving mutants are the
three argued in the specification's verification section.

3 Own Checks
============

The project's own checks gave the results in the following table.

=======================  ===========  ===================================================
Check                    Result       Figures
=======================  ===========  ===================================================
scan-shift               pass         16 of 16 chains shifted through
bench-four-state         pass         2 four-state and 12 random-start runs
flat-clock               pass         clk 519.4 ps, skew 64.3 ps (SS); 291.8, 39.5 (FF)
flat-timing-final        pass         setup +12.9 ps (SS); hold +4.4 ps (FF func),
                                      +2.1 ps (FF shift); release loop +138.1 ps (SS)
checks                   pass         utilization bank 53.66%, probe 51.95%; channels,
                                      pins, SLVT, overflow and IR split met
views-check              pass         46 views of the base revision
eco-check                pass         42 base cells moved, 0 flip-flops added, 503 patch
                                      gates, 1,912 pins equal, chains at most 1,290
bench-eco                pass         12 of 12 runs
scan-shift-eco           pass         16 of 16 chains
flat-clock-eco           pass         clk 519.4 ps, skew 64.3 ps (SS)
flat-timing-final-eco    pass         setup +5.3 ps (SS); hold +2.3 ps (FF func and
                                      shift)
checks-eco               pass         probe utilization 52.01%
views-check-eco          pass         46 views of the eco revision
=======================  ===========  ===================================================

4 Figures
=========

The sign-off figures of the run are given in the following table.

==============================  ==========  ==========  ==========  ==========  ==========
Figure                          rsq_bank    rsq_probe   rsq_top     probe eco   top eco
==============================  ==========  ==========  ==========  ==========  ==========
Placed cells                    16,906      30,700      18,096      30,857      18,096
Setup slack (SS)                +5.0 ps     +6.3 ps     +17.2 ps    +5.8 ps     +10.2 ps
Hold slack (FF)                 +8.7 ps     +2.2 ps     +17.4 ps    +1.7 ps     +8.8 ps
Static drop (worst rail)        0.39%       0.43%       0.86%       0.43%       0.86%
Power                           78.6 mW     37.2 mW     366.8 mW    37.3 mW     366.9 mW
Lines, branches covered         100, 100%   100, 100%   100, 100%   100, 99.4%  100, 99.7%
Mutants (all, control)          100, 100%   100, 95%    96.7, 95%   100, 95%    93.3, 95%
Router violations, DRC          0, 0        0, 0        0, 0        0, 0        0, 0
==============================  ==========  ==========  ==========  ==========  ==========

The top's power counts the partitions. The DRC deck ran on a sample of each
die's windows: 36 of 108 in a bank, 44 of 216 in the probe and 160 of 800 at
the top. The other windows were not checked. Paths that touch the SRAM macros
rest on their typical-only timing views and are estimates.

5 Release Bars
==============

signoff run --release ran on every configuration in the working tree, whose
layouts are bit for bit those of the clean checkout, each into a folder of its
own. The verdicts are given below.

::

    SIGNOFF PASS rsq_bank-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rsq_probe-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rsq_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rsq_probe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rsq_top-eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A clean clone of eb0c669 also ran .ci/run with an empty HOME: 11 of 11 steps
passed in 13 min 41 s.

6 Not Checked
=============

The DRC deck's other windows (section 4) were not checked. The hold trim was
judged by sign-off and flat timing only, not by a separate hold analysis with
crosstalk.
