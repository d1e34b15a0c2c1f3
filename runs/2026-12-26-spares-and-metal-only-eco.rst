.. ===========================================================================
.. 2026-12-26-spares-and-metal-only-eco.rst : spares and the metal-only change
.. ===========================================================================

=============================================
Spare Cells and the Late Change in Metal Only
=============================================

1 Kept Logic
============

Kept as a plain module, the hit select lost its alloc_ack_outstanding input,
and synthesis dropped the six set compares behind it. Kept with every port of
its text, it keeps them (base synthesis 19,963 cells against 19,849). The late
change was then computed from the netlists on the placed base, at the
changed registers as in release 1.1, and took 455 gates, because every
register that reads go_merge, go_wait_way or the way differs in function.

Two changes brought it to the hit select alone. The patch is now built at
the outputs of the kept module: each output whose function changed is built
from the eco netlist's cone, ending at the module's input nets, and takes
over the readers outside the module. The base netlist is the synthesis of the
RTL with the change, with this revision's hit select in place of the changed
one, so that the logic around the module is the same in both revisions. The
spliced netlist was proved equal to rtl/ by the equivalence checker (exit 0). The patch is
then 6 of 10 outputs rebuilt, 90 gates, 38 rewired pins and no other
endpoint changed.

2 Trial Mapping
===============

make eco-trial lays the base probe out to its detailed placement without the
late change's flow (LATE_CHANGE=0), places the patch on it, each gate at the
mean of its pins, legalised beside the locked base cells, and times it at SS
with placement estimates and ideal clocks. On the layout of this record's
commit it gave the following figures.

==============================  ==========  ===============
Figure                          Base        Patched
==============================  ==========  ===============
Worst setup slack (SS)          +53.2 ps    -300.7 ps
Total negative slack            0           -16,679.4 ps
Patch gates                     n/a         88 (28 kinds)
==============================  ==========  ===============

The worst path runs from r3_line through the compares of
alloc_ack_outstanding (629 ps), the new hit select gates (179 ps) and the wait
queue's next state (383 ps). The compares are built for speed in the base
netlist, but nothing in this revision reads them, so placement and repair
never timed them, and the logic after the hit select is sized for this
revision's early outputs. Of the 88 gates, 48 connect mostly to the hit
select and the rest to the compares, the ACK queue, the update pipeline and
the output register, which is where section 9.8 of the specification puts
the pools. The kinds are INV, AND2 to AND4, OR2 to OR4, NAND2, NOR2, AOI21,
OAI21 and AO/OA gates of up to eight inputs, all of sizes that the flow
allows, and no MUX.

3 Three Attempts at a Metal-Only Change
=======================================

Each attempt mapped the patch onto spares of the routed base and routed the
changed nets, with no cell added, removed, moved or resized. The figures are
the router's extraction at SS after the change, on the layouts of the flow as
each attempt left it (before the release share of section 4 moved).

Attempt 1 applied the change from global placement to the end of the
detailed placement stage and then folded its cells into spares where they
stood. Placement and repair saw the change's paths (+34.2 ps at the detailed
placement, ideal clocks). Mapped back onto the nearest free spare of each
function, the change missed setup by 226.6 ps. The worst paths ended at the
wait queue's clock gate enables, whose gates are clocked about 190 ps ahead of
their registers. The clock tree and the routed repair came after the fold, so
nothing repaired those enables for the change.

Attempt 2 kept the change applied through the clock tree and routing, and
folded it after the routed repair, with the changed nets routed again. With
the same nearest-spare mapping the change missed by 17.5 ps (worst path from
an ACK queue register through the compares into the wait queue state). The
mapping put gates up to 20.9 um from the spares that had stood for them. A
mapping by the nets each spare had shared with the patch did worse (-22.8 ps).

Attempt 3 made the change again from the fold's own record: every spare's
connections and every rewired pin as they were before the fold, proved equal
to the eco netlist endpoint by endpoint before routing. The change then met
the base's own worst path, -8.1 ps on the probe's release_data inputs, which
was not on any path of the change.

==============  ===============  =============  ============
Attempt         Fold             Mapping        Setup (SS)
==============  ===============  =============  ============
Trial           none             places         -300.7 ps
1               detailed place   nearest        -226.6 ps
2               routing          nearest        -17.5 ps
2, variant      routing          shared nets    -22.8 ps
3               routing          recorded       -8.1 ps
==============  ===============  =============  ============

4 Release Inputs
================

The -8.1 ps of attempt 3 sat on release_data inputs of the probe, from the
port through its hold cell and port buffer to the input buffer registers. Their
clocks come through clock gates that the tree builder copies to the leaves, and
such a branch arrived 26 ps ahead of the registers' mean at SS and 16 ps after
it at FF. FF hold needed the hold cells, and the 180 ps share of the release
bus at SS could not hold them. On the routed top the path from a bank's
release register to the probe's pin took 360 ps of the top's 440 ps, with 174
ps of slack at the probe's pin through its timing view. The probe's share
became 200 ps and the top's 420 ps (specification, section 7.2).

5 Result
========

The layouts of commit f3183d3 (sign-off budget of d9f9e41) gave the following figures. The setup and hold
slacks are sign-off's whole runs with --record (runs/signoff.csv), each
SIGNOFF PASS; the tops are timed through the partitions' views. Flat figures
come from make flat-timing-final and make flat-clock on the same layouts, and
every project check of both hierarchies passed on them.

==========================  =====================  =====================
Figure                      Release 1.1 (71ab256)  This record (f3183d3)
==========================  =====================  =====================
rsq_bank setup / hold       +5.0 / +8.7 ps         +8.3 / +8.2 ps
rsq_probe setup / hold      +6.3 / +2.2 ps         +4.4 / +5.5 ps
eco probe setup / hold      +5.8 / +1.7 ps         +4.1 / +4.3 ps
rsq_top setup / hold        +17.2 / +17.4 ps           +21.6 / +13.8 ps
eco top setup / hold        +10.2 / +8.8 ps            +21.7 / +13.7 ps
Flat setup, SS func         +12.9 ps               +12.4 ps (eco +12.9)
Flat hold, FF func / shift  +4.4 / +2.1 ps         +8.6 / +7.4 ps (eco shift +6.6)
Flat clk insertion, skew    519.4 / 64.3 ps (SS)   496.2 / 58.7 ps (SS)
Release loop, SS            +138.1 ps              +160.5 ps
Utilization bank / probe    53.66 / 51.95%         53.70 / 52.40%
Placed cells                116,420                118,648
Eco: cells added, removed,  503 gates added, 356   0, 0, 0, 0; 245 nets
resized, moved              removed, 326 resized,  rerouted; 92 spares
                            42 moved               wired in
SLVT share, design          9.2%                   8.5%
==========================  =====================  =====================

The spare pools hold 272 gates and 16 flip-flops in the probe (92 of the
gates are the late change's own), about 160 gates and 20 flip-flops in each
bank and 60 gates and 4 flip-flops at the top. make eco-check passes its six
checks on the eco probe, and make eco-check-selftest catches ten bad inputs.
The full-layer change of release 1.1 (make eco-probe-cells) was not run on
the new base.
