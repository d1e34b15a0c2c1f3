.. ===========================================================================
.. 2026-12-25-first-full-pass.rst : every level to GDS and sign-off
.. ===========================================================================

===============================================================
Run record: first full pass, every level to GDS and sign-off
===============================================================

1 Release loop
==============

On global-route parasitics the release loop of the second layout missed by
52 ps, from u_bank3's presented line through the arbiter's 32-bit same-line
compare and the grant into u_bank0. The compare now stands a cycle ahead of
the loop (commit 7849eff). Each bank also shows the line it will present if
it is not granted (present_next_line) and a flag that its presented line
repeats (present_repeat), and the arbiter registers the twelve bank-to-bank
compares. The loop keeps present_valid, the priority and a one-hot select.
An arbiter assertion checks on every cycle that the hold equals a compare
with the granted line, and it fails when the registered compares are tied
off. The bench passes all 12 runs.

The release loop's setup slack at SS is given in the following table.

====================================  ==============  ================
Layout                                Before (ps)     After (ps)
====================================  ==============  ================
Top, global-route parasitics          -52             +138
Top, extracted, partitions' views     n/a             +178
Flat, every level extracted           n/a             +170
====================================  ==============  ================

2 Partitions
============

Both partitions were laid out again on the new interface (``make
route-rsq_bank route-rsq_probe``; the bank on 4 threads, the probe on 8).
Sign-off on the bank found the scan enable's tree 27 ps over the slew limit
and the ingress port paths 1.2 ps short. The bank now repairs slews with the
enable free and setup and hold once more on the routed wires, and repairs
hold to 5 ps before routing (commit b8cb060). The probe's configuration held
its scan inputs to an earlier 150 ps share instead of the constraints' 170 ps
(commit 4205869).

A mutant that inverts the bank's present_repeat in cycles without a grant
survived the top-level bench, because the arbiter reads the flag only after
the bank's own grant. A bench of the bank alone (tb/bank, commit c0ce98e)
judges every bank output in every cycle and catches it. With it the bank's
mutants check catches 30 of 30 and 20 of 20 in control logic.

The routed partitions are given in the following table.

==============  ==================  ========  ============  =========  ========
Level           Outline (um)        Cells     Utilization   Setup SS   Hold FF
==============  ==================  ========  ============  =========  ========
rsq_bank        54.864 x 177.120    16,965    53.7 %        +8.5 ps    +8.5 ps
rsq_probe       115.776 x 177.120   31,688    52.2 %        +7.8 ps    +3.9 ps
==============  ==================  ========  ============  =========  ========

Cells are placed cells without fill, tap and decap cells, as sign-off counts
them; slacks are sign-off's. Each partition's whole sign-off run is in
section 5.

.. image:: img/rsq_bank_final.png

.. image:: img/rsq_probe_final.png

3 Top
=====

The top was taken from global route to a merged GDS (``make synth-rsq_top
abstracts place-top groute-top cts-top route-top finish-top``, commit
0b8b977). Its own registers form two scan chains, one for each clock. The
clock tree takes the partitions' clock pins as sinks, balanced by their
timing views, and the divider's clock pin hangs on the trunk so that clk_axi
reaches its registers level with clk.

The first whole sign-off run of the top (on commit 2ba082d) found hold misses in shift mode on
467 endpoints, up to 143 ps, and on 42 AXI4-Lite outputs. In shift mode
scan_clk reached the clk_axi registers without the divider's delay, 280 ps
ahead of the clk registers. A delay line on the scan_clk leg of the clk_axi
mux (13 buffers) now brings them within 15 ps of the clk registers on
placement estimates, and the flat clock check measures 64.9 ps of skew over
every register in shift mode at SS.

The same run fired a bank assertion in a gate-level run from a random start.
The bank's reset synchronizer, starting at random, gave one cycle of reset
before the real one, which armed the assertions over state that the short
reset had not cleared. Assertions now arm only after a reset of at least 16
cycles (commit 909a5e2), and every netlist stayed bit for bit the same.

The same run showed three faults of the flow. The GDS merge emptied the
partitions' copies of the kit's cells and so lost their instances, which
sign-off saw as partitions not drawn as in their own GDS and as 39,067 M1
minimum-area markers at the vias that stood on the missing cells; the merge
now reads each partition with its own cell names and checks it against its
own GDS. 158 top ports met logic or delay cells without a buffer; every port
now gets one. The two raw resets had no crossing entry. Then the top's drop
analysis read 33%: it draws a block's current at the middle of each of its
supply pin shapes, which sent each bank's 112 mA along 0.12 um wide M5
straps. The partitions' abstracts now carry their supply straps as abutting
pieces of 5.4 um, and the top reads 1.30%.

The routed top (commit 7e0f4ff) is given in the following table.

=======================================  ===============================
Figure                                   Value
=======================================  ===============================
Die                                      396.360 x 198.180 um, 78,550 um2
Channels                                 11.664 um
Top's own cells                          18,428
Setup at SS (sign-off)                   +3.6 ps
Hold at FF (sign-off)                    -5.6 ps func, -7.0 ps shift (mem_ready into u_probe)
Router violations                        0
Global-route overflow                    0 in every band, channel and strip
=======================================  ===============================

.. image:: img/rsq_top_final.png

4 Flat checks
=============

The project's flat checks over every level's final netlist and parasitics
gave the figures in the following table (``make flat-clock
flat-timing-final``).

==========================  ==================  ==================
Figure                      SS                  FF
==========================  ==================  ==================
clk insertion, max          518.4 ps            284.2 ps
clk skew                    64.9 ps             34.5 ps
clk_axi insertion, max      516.3 ps            270.5 ps
Skew in shift mode          64.9 ps             34.5 ps
Release loop skew           53.0 ps (MISS)      28.9 ps
Setup, func                 +0.1 ps             +192.4 ps
Hold, func                  -1.2 ps (MISS)      -5.2 ps (MISS)
Hold, shift                 -0.7 ps (MISS)      -5.3 ps (MISS)
==========================  ==================  ==================

Every hold miss is on mem_ready into the probe's output registers. The
probe's registers are clocked about 31 ps before the top's mean clock
arrival at SS and 38 ps after it at FF (measured on the layout before the
port buffers), so the port path has 14 ps of setup at SS and misses hold at
FF. A delay cell costs about 2.2 ps of setup at SS for each ps of hold at FF,
and taking the probe's clock pin higher up the tree moved it at SS but hardly
at FF. The release loop's registers spread 53 ps at SS, 41 ps of it inside each
bank between its mask and line registers and its release data, against 40 ps
reserved; the loop itself has 170 ps of setup.

The scan shift simulation measured every chain of the final netlists (``make
scan-shift``): 1,573 and 1,574 flip-flops in each bank, 1,289 to 1,290 in the
probe and 1,395 (clk) and 333 (clk_axi) at the top. The physical checks
(``make checks``) passed utilization, channels, pin edges, the SLVT share
(13.7% bank, 5.7% probe, 6.6% top, 10.4% over the design) and global-route
overflow, and failed the IR-drop split on the top's 1.30% and 1.32%. Every
self-test of the project's checks (``make checks-selftest flat-selftest
scan-shift-selftest bench-four-state-selftest``) passed, each check failing
on its bad inputs.

5 Sign-off
==========

Each level was run whole through sign-off, both modes at SS, TT and FF. The
verdicts are given in the following table; runs/signoff.csv holds the
figures of each run.

==========  =======  ==============================  ==================================
Level       Commit   Verdict                         Failed checks
==========  =======  ==============================  ==================================
rsq_bank    909a5e2  SIGNOFF PASS (27 passed)        none
rsq_probe   909a5e2  SIGNOFF PASS (27 passed)        none
rsq_top     7e0f4ff  SIGNOFF FAIL (27 passed), OPEN  slack (hold), ir; both in
                     with signoff/pending            signoff/pending
==========  =======  ==============================  ==================================

The lines below are from the top's run.

::

    FAIL  slack        33 of 36 items passed, 508 s
            fail hold/func/FF: -0.005569 ns (at least 0), mem_ready to u_probe/mem_ready
            fail hold/shift/TT: -0.000944 ns (at least 0), mem_ready to u_probe/mem_ready
            fail hold/shift/FF: -0.007045 ns (at least 0), mem_ready to u_probe/mem_ready
    FAIL  ir           0 of 2 items passed, 996 s
            fail drop/VDD: 1.2991 % (at most 1), 9.09 mV at rebuffer8227 (9.261, 34.29)
            fail drop/VSS: 1.3184 % (at most 1), 9.23 mV at _12061_ (9.18, 32.94)
    PASS  lvs          7 of 7 items passed, 1058 s
    PASS  drc          3 of 3 items passed, 2186 s
            note: the deck ran on 160 of the die's 800 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1474 s
    SIGNOFF FAIL rsq_top-base (not signed off): 27 passed; failed: ir, slack

The deck ran on a sample of windows at every level (36 of 108 in a bank, 160
of 800 at the top); the other windows were not checked. Mutants: the bank
caught 30 of 30 and 20 of 20 with its own bench, the probe 30 of 30 and 19 of
20, the top 28 of 30 and 18 of 20. The survivors are listed in section 6.

A clean clone of commit ed3d3be rebuilt every level with ``make layouts`` in
10 min 51 s, and the three final DEFs were bit for bit those that sign-off
judged. The landing checks (``.ci/run``) passed on a clean clone of the same
commit.

6 What is left
==============

The following items are open.

1. Hold on mem_ready into the probe, at the top (section 4). A fix needs the
   probe's clock tree to track the top's across the corners, or a retimed
   ready.
2. The top's IR drop, 1.30% and 1.32% against 1%, in the west strip under
   the ingress band.
3. The release loop's registers spread 53 ps against the 40 ps reserved.
4. Surviving mutants, each without a test yet: an inverted way-state slot in
   the probe's P3 (rsq_probe.sv, line 375) and bit 5 of an event counter's
   middle word, both at the top; the clock gates' test enable stuck at 1 and
   the clk_axi mux's test select stuck at 0, both seen only in test mode;
   and in the probe alone the clearing pass's term of pipe_busy, which no
   store reaches, since none enters P1 before the pass ends.
5. The design holds 117,976 placed cells against the planned 114,000.
