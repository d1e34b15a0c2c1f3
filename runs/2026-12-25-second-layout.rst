.. ===========================================================================
.. 2026-12-25-second-layout.rst : ingress band pins, bank re-route, top
.. ===========================================================================

=======================================================================
Run record: ingress band pins, bank at its target, top without overflow
=======================================================================

1 Top on the real partitions
============================

The top was laid out on the placed bank (51.84 um wide) and probe (109.296 um)
with its own synthesized netlist (``make abstracts floorplan-top place-top
groute-top``, commit c7ade52). The die came out at 389.880 x 194.940 um,
76,003 um2, with 11.664 um channels. The release band and every channel
routed without overflow, and 31 overflow remained, as the following table
shows.

==============  ========
Area            Overflow
==============  ========
Ingress band    8
Release band    0
Channels        0
South strip     23
Whole die       31
==============  ========

All 31 lay on in_* nets under the east half of u_bank0. The bank's 621
ingress pins stood on its south edge within 31 um, so the strip could not
reach them all. Flat timing at SS on placement estimates was +16.5 ps, with
the release loop at +110 ps or better for every bank.

2 Fix and second run
====================

The ingress pins became M5 area pins over the whole 50 um ingress band, each
on its own M6 track, and the top got one repeater per bit in each channel,
level with its pins. The bank was laid out again with its width computed
from its routed cell area of the first route, 54.864 um, and a 10 ps setup
margin in repair. The arbiter's fence now also takes the fan-in of its own
registers, and top cells get a sizing-only repair after legalization.

The routed bank (``make THREADS=8 place-rsq_bank route-rsq_bank``) has
18,801 cells and 53.6% utilization. Setup at SS is +3.4 ps, hold at FF
+10.9 ps, the router reports no violations, and the stitched netlist is
proved equal to the RTL. The floorplan check passes on the routed layout.

The top (``make abstracts floorplan-top place-top groute-top``, frozen
partition copies, probe of 03:56) has 0 overflow in both bands, every channel
and every strip. Flat timing in func is given in the following table.

====================  ===========  ==========  ===============================================
Parasitics, corner    Worst setup  Worst hold  Release loop from / into u_bank0..3 (ps)
====================  ===========  ==========  ===============================================
placement, SS         +33.2 ps     -22.2 ps    93/74, 161/67, 120/90, 67/72
placement, FF         +229.4 ps    -18.6 ps    all at least +424
global route, SS      -51.5 ps     -22.1 ps    28/-52, 108/-50, 86/-12, -52/-49
global route, FF      +229.0 ps    -18.5 ps    all at least +320
====================  ===========  ==========  ===============================================

On global-route parasitics the release loop misses by about 50 ps, worst
from u_bank3's presented line through the same-line compare and the grant
into u_bank0. Hold is negative only because the top has no clock tree yet.

3 What follows
==============

The release loop is the next timing work: the same-line compare can move
into the banks (each bank compares its presented line with the broadcast
last grant, one cycle earlier), which takes 32-bit compares off the loop.
The probe at its newest area is 118.8 um wide, which would widen the die to
about 396 x 198 um.
