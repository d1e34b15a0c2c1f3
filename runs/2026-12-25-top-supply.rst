.. ===========================================================================
.. 2026-12-25-top-supply.rst : static IR drop of the top
.. ===========================================================================

=================================
Top Supply in the Bands (Closure)
=================================

1 Failing Report Lines
======================

The first full pass read the top's static drop above its 1% share.

::

    fail drop/VDD: 1.2991 % (at most 1), 9.09 mV at rebuffer8227 (9.261, 34.29)
    fail drop/VSS: 1.3184 % (at most 1), 9.23 mV at _12061_ (9.18, 32.94)

2 Diagnosis
===========

The sign-off drop map (the voltage at every supply pin) was binned by area.
Every area above 4 mV is given in the following table. The gaps are the west
strip (gap 0), the channels and the east strip; the VSS map is alike.

=====================================  ================  ============================
Area                                   VDD drop          Where the current is drawn
=====================================  ================  ============================
West strip, ingress band               9.09 mV           top's ingress repeaters
Channel bank0 to bank1, ingress band   8.80 mV           top's ingress repeaters
Channel bank1 to bank2, ingress band   5.19 mV           top's ingress repeaters
Over bank0 to bank3, release band      7.34 to 8.88 mV   banks' supply pins
East strip, release band               6.24 mV           top's cells
=====================================  ================  ============================

Two causes stand out. In the ingress band the M6 straps stood 21.6 um apart
to leave the bus its tracks. The repeaters crowd the west strip and the first
channel there, and their current ran up to 10.8 um along 0.12 um M5 straps
to the nearest M6 strap. The drop peaked midway between the straps (y of 30
and 50 um) and fell to 5.6 mV beside them. In the release band the straps
also stood 21.6 um apart. Each bank draws its current at its M5 supply pins
there, and that current ran along the pins to the few M6 crossings.

Over the partitions the bus needs M6. In the strips and channels it can drop
to M4, and the release band uses about half of its M6 tracks (1,562 in the
band, at most 805 used over a bank).

3 Fix
=====

* In the ingress band, M6 straps at the plain 5.4 um pitch are added in the
  west strip, each channel and the east strip. Each ends at the partitions'
  edges, with vias to the M5 and M7 straps that it crosses (42 pieces a net).
* In the release band the M6 straps stand 10.8 um apart instead of 21.6 um.
* The partitions keep their release band pins clear of the new strap rows,
  as they did for the old ones.

A quick estimate with the router's own drop analysis, fed with sign-off's
instance powers and the M7 straps as sources, put the ingress band's worst
at 4.5 mV (from 9.7 mV) before the layout was run. That analysis draws a
partition's current at one point, so it could not judge the release band.

4 Attempts
==========

The following table lists each layout of this fix. Run 1 ran on commit
fb0162e with its grid change not yet committed, and run 2 is commit 80db98a.

======  =======================================================  ==========================================
Run     Change                                                   Result
======  =======================================================  ==========================================
1       Straps beside the partitions in the ingress band;        Global route: 1 overflow (bank1, release
        release band at 10.8 um; partition pins unchanged        band). Router: 428 violations at the 8th
                                                                 pass, M5 opens and spacing at the
                                                                 partitions' band pins under the new strap
                                                                 rows. Stopped.
2       As run 1, with the partitions' band pins kept clear      Global route: no overflow in any band,
        of the new rows                                          channel or strip. Router: 0 violations.
======  =======================================================  ==========================================

5 Results
=========

The following table compares the figures before and after. The after
column comes from the top's whole sign-off run on the layouts of commit
80db98a (the commits since change no layout input), which draws each
partition's current from its own whole run (78.6 mW a bank, 37.3 mW the
probe). A first run with --only slack,ir,clocks read 0.43% and 0.39%, but it
drew no current in the partitions, so it is not a result.

=========================  =================  ==============================
Figure                     First full pass    After
=========================  =================  ==============================
Drop, VDD                  1.30% (9.09 mV)    0.86% (6.05 mV)
Drop, VSS                  1.32% (9.23 mV)    0.81% (5.65 mV)
Worst place                west strip         bank3's supply pins under the
                                              release band
Top's own cells, worst     9.09 mV            3.22 mV (west strip)
Global-route overflow      0                  0
Top's own cells            18,428             18,425
=========================  =================  ==============================

The worst drop now lies at the banks' supply pins under the release band
(5.0 to 6.1 mV), where the straps stand 10.8 um apart. With the probe's own
drop (0.41% VDD, 0.43% VSS) and a bank's (0.36%, 0.39%), each rail drops at
most 1.27% (make checks, check-ir-split), within the 2% budget.

6 Not Checked Here
==================

The sign-off drop analysis feeds the top from its M7 pins. A package's
bumps are not modelled. The DRC deck ran on a sample of the die's windows
(160 of 800 at the top); the other windows were not checked.
