.. ===========================================================================
.. 2026-12-25-eco.rst : the late change as an ECO on the routed base probe
.. ===========================================================================

=================================
Late Change (ECO of the Probe)
=================================

1 Change
========

Under the eco revision a hit on a fill-pending way whose ALLOC ACK has been
accepted leaves as a MERGE (l2_wu_op 2) instead of waiting for the FILL
(specification section 5.6). The patch in eco/ reworks the hit select
(merge_ways, go_merge, go_wait_way) and the probe's assertion. It adds no
flip-flop: the ACK-outstanding flag already reflects the current cycle, and
registering it for the next store would take 16 or 6 bits, not three. The
requirements estimated three flip-flops and 60 to 120 gates.

2 Flow
======

make eco-probe runs the stage on the routed base probe (commit 80db98a's
layout, unchanged since):

1. synthesis of the patched RTL with the flow's own script;
2. the changed registers' fan-in cones, found by comparing the base and eco
   netlists register by register, are copied into the routed database, and
   the base gates left without loads are removed;
3. the new cells are placed on free sites with every base cell locked;
4. incremental global route, the touched nets' wires destroyed, detailed
   route, and timing repair on extracted wires with the base cells locked,
   then once more with them free for what is still late;
5. the base flow's finish (fill, parasitics, netlist, GDS).

make eco-top builds the eco top from the base top's netlist and routed
database, with the eco probe's views (one corner a session) and GDS merged
in. The bank is shared.

3 Failing Path and Fix
======================

The first eco top left setup short at SS.

::

    fail setup/func/SS (rsq_top-eco): -0.00712 ns, mem_ready to u_probe
    flat: mem_ready -> input722 (HB1xp67, 39.7 ps) -> u_probe/input2931
          -> eco_cell_244 (INVx1, ten loads, 75.6 ps slew) -> AO22 -> AO22
          -> clone_2_u_p3_data_gate_u_icg/ENA       slack -7.8 ps

The frozen top reaches mem_ready through a hold delay cell of about 40 ps at
SS, where the probe's budget allows 20 ps for its strip, and the eco cone on
that port used the margin that the base left. The ECO's repair now times
mem_ready with a 45 ps strip (constraints/rsq_probe.eco.sdc); sign-off keeps
the probe's own budget.

4 Results
=========

The following table gives the figures of the final eco layout (commit
214598c).

==========================================  =================  =================
Figure                                      Base               Eco
==========================================  =================  =================
Probe setup / hold, sign-off                +5.8 / +2.5 ps     +6.5 / +2.1 ps
Top setup / hold, sign-off                  +18.6 / +16.6 ps   +3.0 / +16.6 ps
Flat setup, SS func                         +16.3 ps           +2.4 ps
Patch gates                                 n/a                503, and 90 cells
                                                               added by repair
Base gates removed                          n/a                357 gates and 4
                                                               unused registers
Flip-flops added                            n/a                0
Base cells moved                            n/a                39 (limit 400)
Scan chains                                 1,289 to 1,290     1,287 to 1,290
Probe pins against the base abstract        n/a                1,912 equal
Router violations                           0                  0
Probe's static drop                         0.43%              0.43%
==========================================  =================  =================

The first eco layout moved 115 base cells, all in the last repair round; the
final one moves 39. Sign-off's frozen check holds the eco probe's pins,
outline, clock tree and placement to the base, with the removed and moved
base cells listed under except (signoff/rsq_probe_eco.frozen.toml, written by
the stage and compared with the committed copy). Its equivalence check
proved all 7,731 registers and 556 macro inputs of the eco probe's netlist
against the patched RTL's synthesis, on the layout before the mem_ready fix.
The whole sign-off runs of both eco levels are in the clean-checkout record.

5 Not Checked Here
==================

The path for new flip-flops (a clock leaf and a scan chain) was tested only
on a doctored netlist, since the patch adds none. The patch gates exceed the
requirements' estimate because the cones are copied whole from the eco
synthesis rather than edited in place; an edit in place left paths 140 ps
longer.
