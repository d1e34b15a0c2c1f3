.. ===========================================================================
.. 2026-12-25-partition-placement.rst : partitions to detailed placement
.. ===========================================================================

==============================================
Run record: partitions to detailed placement
==============================================

1 First placement
=================

rsq_bank and rsq_probe were taken from synthesis to detailed placement with
``make THREADS=4 place-rsq_bank`` and ``place-rsq_probe`` on commit 4d39dd3,
in the plan's outlines (bank 58.752 um, probe 98.064 um wide, both 177.12 um
high). Timing is at SS with scan flip-flops, clock gates, 5% OCV and 28 ps of
uncertainty, before the clock tree.

The bank met timing with room to spare and came out under its utilization
target, while the probe came out over its target and missed setup at two
port paths. The figures are given in the following table.

==========  ======  ===========  =========  ==========
Level       Cells   Utilization  WNS        TNS
==========  ======  ===========  =========  ==========
rsq_bank    15,521  47.3%        +15.0 ps   0
rsq_probe   26,631  57.5%        -43.9 ps   -487.6 ps
==========  ======  ===========  =========  ==========

The probe's worst paths started at input pins::

    release_valid -> u_input_buffer.count    207 ps after the pin, 166 available   -43.9 ps
    mem_ready     -> u_wait_queue.state       12 levels, about 60 um of repeaters   -33.7 ps
    cfg_ecc_inject_valid -> tag macro write data                                   -7.7 ps

The bank's release, present and grant pins stood on the north edge, which drew
the combining entries north and left the middle of the logic column empty. The
top's global route of the same pins overflowed (see the top-level record).

2 Second placement
==================

Three changes followed, on commit 6d9058a. The band pins became M5 shapes on
M6 tracks over the north of the logic column. Each outline width was computed
from the measured cell and macro area at its utilization target. The probe
registered its ECC-injection input at the pin and took six scan chains.

The bank then sat on its target and the probe missed by a few picoseconds at
one ready path, within the trial target of -47 ps. The figures are given in
the following table.

==========  ======  ===========  ==================  =========  =========
Level       Cells   Utilization  Outline (um)        WNS        TNS
==========  ======  ===========  ==================  =========  =========
rsq_bank    15,562  53.7%        51.840 x 177.12     +25.6 ps   0
rsq_probe   26,846  51.8%        109.296 x 177.12    -8.4 ps    -52.4 ps
==========  ======  ===========  ==================  =========  =========

The probe's remaining misses::

    mem_ready      -> r3_tag_equal[1]             16 cells, 376 ps against 367   -8.4 ps
    release_valid  -> u_input_buffer.count[2]      8 cells, 169 ps against 164   -4.8 ps

Earlier runs of the same flow on the same netlist gave up to -113 ps on
l2_wu_ready into the P1 to P3 hold logic, so the ready paths are the probe's
weak point and are being restructured in the RTL. Both partitions' stitched
netlists are proved equal to the RTL with scan held off.

3 Bank routed
=============

``make THREADS=4 route-rsq_bank`` then built the clock tree, repaired hold at
FF with a 15 ps margin and routed. The routed bank has 18,509 cells and 56.7%
utilization, above the 54% target, because hold repair added about 2,400 delay
cells, mostly on scan inputs. The router ended with no violations. Setup at SS
was +0.9 ps and hold at FF +5.2 ps in the flow's own timing. The sign-off
command's timing checks (``--only slack,clocks,electrical,routing``) passed
with setup +4.1 ps, hold +5.5 ps, insertion delay 264 ps, skew 25 ps, port
skew 18 ps and clock slew 26 ps. The next width, from the routed area, is
(2399.8 + 2809) / 0.54 / 177.12 = 54.864 um.
