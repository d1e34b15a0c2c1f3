.. ===========================================================================
.. 2026-12-25-top-global-route.rst : top-level global route of the bands
.. ===========================================================================

==========================================
Run record: top-level global route (R7)
==========================================

1 What was run
==============

The top was floorplanned with the real bank abstract from its first placement,
a probe abstract made from its ports, and the top's own netlist with the
partitions as black boxes (``make THREADS=4 groute-top``, commit 3977e48).
The die came out at 390.960 x 195.480 um (76,424.9 um2).

2 Result and diagnosis
======================

The global route overflowed everywhere along the north of the die. The
overflow by area is given in the following table, for the bank's pins on its
north edge and for the same pins spread as M5 area pins over the north of its
logic column.

==============  ===============  ==============
Area            Edge pins        Area pins
==============  ===============  ==============
Ingress band    66               0
Release band    19,102           10
Channel 1-2     420              0
Channel 2-3     36               0
South strip     201              31
North strip     17,592           265
Whole die       36,961           306
==============  ===============  ==============

Two causes were found. The 643 release, present and grant pins of each bank
sat on its north edge on M3 and M5, where the top's M6 and M7 cannot reach
them except at the edge. And the flat OR of the four banks' release outputs
synthesized to one four-input gate per bit, which put about 1,830 wires over
one bank instead of the planned 1,220.

3 Fix
=====

The release bus became three kept two-input stages, one in each channel east
of banks 1 to 3 (commit 8f8a5af), and the band pins became
M5 shapes on M6 tracks (commit 6d9058a). A stand-in run with both changes gave
111 overflow in total, 1 in the release band. The global route on the real
partitions is the next run.
