.. ===========================================================================
.. 2026-12-25-release-loop.rst : skew reserve of the release loop
.. ===========================================================================

==============================
Release Loop Skew (Closure)
==============================

1 Failing Report Line
=====================

The flat clock check of the first full pass failed one row at SS.

::

    release     8016     506.4         -     453.4      53.0      40.0  MISS

The loop's registers spread 53.0 ps against the 40 ps reserved, 40.8 ps of
it inside each bank, between its mask and line registers and its release
data. The loop itself had +170 ps of setup in flat timing at SS.

2 Diagnosis
===========

The 40 ps reserve was set when the grant loop held the same-line compare of
each bank's presented line with the granted line, and the loop then had 4 ps
of margin. The compare has since moved a cycle ahead into the arbiter's
same_line_q registers, out of the loop. The loop now runs from a bank's
present_valid and present_repeat flip-flops through the arbiter to the grant
and back, and has more than 100 ps of setup at SS. A skew limit on its
registers no longer guards anything that its own slack does not. Bringing
41 ps of a bank's internal spread under 40 ps would need the bank's tree to be
built again for no gain in margin.

3 Fix
=====

The reserve is withdrawn rather than met (commit 491775b). The flat clock
check reports the loop registers' spread without a limit. Flat timing
already judges the loop's paths with their real clock arrivals at SS and FF
in both modes, and fails on a negative slack in the loop or in the compare.
The specification (section 7.3 and the clock tree targets) and the review's
S4 row say so.

4 Results
=========

The following table gives the flat figures of the layouts of commit 80db98a
(make flat-clock flat-timing-final).

=====================================  =================  =================
Figure                                 First full pass    After
=====================================  =================  =================
Loop registers' spread, SS             53.0 ps (MISS)     44.4 ps (reported)
Loop setup slack, SS, worst bank       +170 ps            +106.6 ps
Same-line compare slack, SS, worst     not reported       +16.3 ps
Loop setup slack, FF, worst bank       not reported       +474.8 ps
Loop hold slack, FF, worst bank        not reported       +147.4 ps
=====================================  =================  =================

5 Not Checked Here
==================

No skew limit now covers the loop. A later change that puts logic back into
the loop is caught only by flat timing.
