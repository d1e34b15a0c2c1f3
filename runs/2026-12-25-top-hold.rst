.. ===========================================================================
.. 2026-12-25-top-hold.rst : hold on the top's ports into the probe
.. ===========================================================================

===============================
Top Hold on mem_ready (Closure)
===============================

1 Failing Paths
===============

The first full pass (top at 7e0f4ff, partitions at 909a5e2) missed hold on
one path family only, mem_ready into the probe's output registers. The
sign-off lines were as follows.

::

    fail hold/func/FF: -0.005569 ns (at least 0), mem_ready to u_probe/mem_ready
    fail hold/shift/TT: -0.000944 ns (at least 0), mem_ready to u_probe/mem_ready
    fail hold/shift/FF: -0.007045 ns (at least 0), mem_ready to u_probe/mem_ready

Flat timing of the same layout gave -1.2 ps (SS) and -5.2 ps (FF) in func
and -0.7 ps and -5.3 ps in shift, all on mem_ready to
u_output.mem_valid_port and u_output.mem_busy.

2 Diagnosis
===========

The clock trees were read corner by corner in the flat clock report of the
first pass. The following table gives each level's arrivals and the ratio of
the mean arrival at FF to that at SS.

=========  ==================  ==================  =============
Level      SS (ps)             FF (ps)             FF / SS
=========  ==================  ==================  =============
top        488.8 to 506.4      259.0 to 276.8      0.538
u_bank0    457.1 to 513.9      254.1 to 279.0      0.549
u_probe    493.1 to 516.2      268.3 to 284.2      0.547
=========  ==================  ==================  =============

The trees track each other across the corners to within 2%. Each branch is
built of BUFx12f and BUFx8 buffers on the same layers. The top's trunk
reaches a bank's clock pin through four buffers (108 ps at FF) and the
probe's through three (103 ps), and both partitions then add their own
levels. So the miss is not a drift between corners but a fixed offset at the
probe's output registers.

* Those registers stand at the deep end of the probe's tree, ten buffers
  below its clock pin (leaf_2, leaf_8, leaf_14, 8_8 and leaf_41). They are
  clocked 28 ps after the probe's own reference register at FF (190.0 ps
  against 161.9 ps inside the probe).
* The top reaches the probe's mem_ready pin through its port buffer alone,
  10 ps at FF, where the probe's budget assumed 20 ps.

In the probe's own run the path had +26.2 ps of hold at FF. At the top the
same path had -5.6 ps, 31.8 ps less.

The hold endpoints (mem_valid_port, op_q[0], l2_tu_ready) had 158 ps, 183 ps
and 251 ps of setup at SS from the same ports. The setup-critical branch of
mem_ready runs to other endpoints, the clock-gate enables of the P3 data and
the memory data (22 to 25 ps). A delay on the short branches alone therefore
costs no setup where it matters, and a registered mem_ready with a skid entry
(an RTL change after freeze) is not needed.

3 Fix
=====

The probe's constraints now give the inputs that come straight from top
ports (mem_ready, l2_wu_ready, l2_tu_*) a minimum input delay 40 ps below the
top's 20 ps, in both modes. The probe's own hold repair then delays those
branches in the top's frame. The 40 ps covers the 31.8 ps seen and leaves
8 ps for the top's next layout. Commit fb0162e holds the change; the layouts
below also carry the supply change of the same session (top supply record).

4 Results
=========

The following table compares the figures before and after.

==========================================  =================  =================
Figure                                      First full pass    After
==========================================  =================  =================
Top hold, sign-off, FF func                 -5.6 ps            +16.6 ps
Top hold, sign-off, FF shift                -7.0 ps            +16.6 ps
Top hold, sign-off, TT shift                -0.9 ps            +27.9 ps
Top setup, sign-off, SS                     +3.6 ps            +18.6 ps
Flat hold, SS func / shift                  -1.2 / -0.7 ps     +27.7 / +27.7 ps
Flat hold, FF func / shift                  -5.2 / -5.3 ps     +8.1 / +4.0 ps
Flat setup, SS func                         +0.1 ps            +16.3 ps
Probe setup / hold, sign-off                +7.8 / +3.9 ps     +5.8 / +2.5 ps
Probe setup at the clock-gate enables, SS   22.3 ps            24.0 ps
==========================================  =================  =================

The probe's and the top's figures after the fix come from sign-off runs with
--only slack (probe) and --only slack,ir,clocks (top) on the layouts of
commit 80db98a. The flat figures come from make flat-clock
flat-timing-final on the same layouts. The flat worst hold at FF in shift mode
is now on the top's own axi_rdata outputs.

5 Side Effect: Probe Utilization
================================

The probe's routed cells grew from 5,086 um2 (52.2%, first full pass) to
5,157.2 um2, which is 52.55% of its frozen core and rounds to 53% against
the 52% target (make checks, check-utilization). The hold cells on the
top-port inputs account for 7.3 um2 (91 cells: 9 on mem_ready, 8 on
l2_wu_ready, 74 on the l2_tu inputs). The rest follows the new release band
pin rows of the supply fix and the repairs of a new layout. The probe holds
518 um2 of hold cells in all, most of them on the release bus inputs and
the scan paths.

One attempt to win back the 11.3 um2 needed was made: power recovery
(repair_timing -recover_power 100 with a 10 ps setup floor) ahead of the
probe's hold repair. It saved 2.4 um2 (52.54%), so it was not kept. Lower
hold margins were not tried, because the probe's sign-off hold slack is
2.5 ps. The miss stands in signoff/pending.

6 Not Checked Here
==================

The whole sign-off runs of this layout are recorded with the clean-checkout
run. The top times the partitions through their views. Only flat timing
reads both sides of the boundary with their own parasitics.
