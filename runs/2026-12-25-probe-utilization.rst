.. ===========================================================================
.. 2026-12-25-probe-utilization.rst : probe utilization back to its target
.. ===========================================================================

======================================
Probe Utilization (Closure, Hold Trim)
======================================

1 Failing Check
===============

The clean-checkout run of 214598c failed one project check, on the layouts of
commit 80db98a. The lines of make check-utilization were as follows.

::

    FAIL  utilization  52.55 % (cells 5157.2 um2, macros 5617.9 um2, core 20506.2 um2), the target 52 % to the whole percent
    FAIL  utilization  52.63 % (eco revision)

The probe's core is frozen, so 9.3 um2 of cells had to go to reach 52.49%.
The first attempt, power recovery ahead of hold repair, saved 2.4 um2 and
was not kept (top hold record, section 5).

2 Diagnosis
===========

The probe's cells were sorted by the step that placed them. The following
table gives the routed layout of 80db98a.

==================  ========  ==========
Class               Cells     Area (um2)
==================  ========  ==========
Logic and flops     19,820    4,082
Hold cells          8,328     518
Port buffers        1,905     159
Clock tree          894       177
Timing repair       1,647     126
Tap cells           3,260     95
==================  ========  ==========

Hold cells are the only class that is large and not set by the function.
Of the 8,328, 5,010 drive a scan input directly and 1,369 drive another hold
cell. A typical scan path at FF in shift mode is given below. The receiving
flip-flop is clocked 25.8 ps after the launching one (another clock leaf),
so without a hold cell the path would miss by 0.8 ps, and the HB2 cell that
the repair chose adds 24.6 ps.

::

    176.4   clock network delay, launch
    213.1 v u_wait_queue.g_entry[2].data_q[268]$_DFF_P_/QN (SDFHx1)
    237.8 v hold5794/Y (HB2xp67)
    237.8 v r3_data[269]$_DFF_P_/SI (SDFHx1)
    213.9   data required time (202.2 clock, 10.0 uncertainty, -5.3 CRPR, 7.0 hold)
     23.9   slack (MET)

The hold cells are placed in the clock tree stage, on estimated wires and
clock arrivals, with a 5 ps margin, and the routed repair adds more at 4 ps.
Neither step takes a cell out again. Read on the routed, extracted layout at
SS and FF together, about 1,900 hold cells were found whose paths keep 10 ps
of hold without them, and about 500 more that keep it as the smallest delay
cell (HB1xp67). Power recovery cannot reach these cells, since the delay
cells are barred outside hold repair.

3 Fix
=====

A hold trim step follows the probe's routed repair (hold_trim_margin in the
probe's settings, section 7.6 of the specification). Each hold cell whose
path keeps 10 ps of hold slack without it is removed, and each other one is
cut to HB1xp67 where hold keeps 10 ps. A cell on a path with less than 20 ps
of setup slack is left alone. The wires of the changed nets are removed, the
nets are routed again incrementally, and the routed repair runs once more.
The 10 ps are the routed repair's 4 ps and 6 ps for the lower hold that flat
timing can read inside a partition. The bank, at 53.66% against 54%, does
not take the step.

The trim's report (build/rsq_probe/base/reports/hold_trim.rpt) was as follows.

::

    hold cells                         8328
    removed                            1894      112.7 um2
    cut to HB1xp67_ASAP7_75t_R          516       10.1 um2
    worst hold slack                    1.5 ps
    worst setup slack                   6.9 ps

The repair after the trim tried 1,096 new hold buffers in its first round and
took the round back for too little gain, so no cell returned.

The ECO's routed repair ran with a hold margin of 0. On the trimmed base it
padded about 1,900 endpoints that meet hold narrowly, which put the trimmed
cells back into the eco probe (52.56%). Its margin is now just under 0
(-0.01 ps), with which it adds hold cells only where hold fails.

4 Figures
=========

The figures before (80db98a) and after (71ab256) are given in the following
table. Cells and slacks of the flow are its own final report, with taps.

==========================================  ==============  ==============
Figure                                      Before          After
==========================================  ==============  ==============
Probe cells (flow, with taps)               35,854          33,960
Probe cell area                             5,157.2 um2     5,034.4 um2
Probe hold cells                            8,328, 518 um2  6,434, 396 um2
Probe utilization (check-utilization)       52.55%          51.95%
Eco probe utilization                       52.63%          52.01%
Probe setup / hold, flow (SS and FF)        +6.9 / +1.5 ps  +7.0 / +1.3 ps
Flat setup, SS func                         +16.3 ps        +12.9 ps
Flat hold, FF func / shift                  +8.1 / +4.0 ps  +4.4 / +2.1 ps
Eco flat setup SS / hold FF                 +2.4 / n/a      +5.3 / +2.3 ps
Probe setup / hold, sign-off                +5.8 / +2.5 ps  +6.3 / +2.2 ps
Eco probe setup / hold, sign-off            +6.5 / +2.1 ps  +5.8 / +1.7 ps
Top setup / hold, sign-off                  +18.6 / +16.6   +17.2 / +17.4
Eco top setup / hold, sign-off              +3.0 / +16.6    +10.2 / +8.8
Probe power, sign-off                       37.33 mW        37.18 mW
Probe wire length, sign-off                 261,781 um      260,467 um
Eco base cells moved                        39              42
==========================================  ==============  ==============

The sign-off figures after the change come from whole runs with --record on
the layouts of 71ab256 in the working tree (runs/signoff.csv). Each gave
SIGNOFF PASS.

::

    SIGNOFF PASS rsq_probe-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rsq_probe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rsq_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rsq_top-eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top was laid out again on the probe's new views. Its own cells fell
from 18,425 to 18,096; the cause of that change was not traced. The flat
clock report gives 519.4 ps of insertion on clk at SS and 64.3 ps of skew,
and the release loop keeps +138.1 ps of setup at SS, flat.

5 Not Checked Here
==================

The trim estimates each removal from the path's arrival times before it, so
a few paths can end below 10 ps; the routed repair holds them at its 4 ps
margin, and sign-off and flat timing judge the result. The whole sign-off
runs of these layouts are in the clean-checkout record of this change. The
trim was not tried in the banks.
