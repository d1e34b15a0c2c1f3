.. ===========================================================================
.. 2026-12-27-waits-and-phase.rst : two RTL mends, laid out and signed off
.. ===========================================================================

=========================================================
WAITS and clk_axi_phase Mended, Laid Out and Signed Off
=========================================================

Two defects needed RTL changes: one in the probe's wait queue and one in the
top's clock and reset unit. Both went into one new layout of both revisions
at 888.888 ps, which was then signed off whole in both grades.

1 Defects and Mends
===================

WAITS counted an entry into the wait queue only when the store held no entry
yet (``entered = fresh``). A released store that is looked up again keeps its
entry, so when its new decision queued it again (the way valid and pending
after a FILL and an ALLOC two cycles apart) nothing was counted, against the
counter's definition in the Interface Specification, section 9.4. Every P3
decision that queues a store now counts (``entered = enqueue``).

In rsq_clock_reset the divider (div_q) and the phase flop (axi_phase) each
toggled on their own and were cleared only while both synchronized resets
were asserted. A start state with the two apart (power-up or a scan shift),
followed by resets applied only alone, left clk_axi_phase marking the falling
edges of clk_axi, with the output enable and the slave's reset loading at
those edges. The phase flop now loads the divider's next value, so it equals
div_q from the first clk edge whatever the start state. The assertion
phase_is_divider holds it against div_q from the second edge on, and
enable_on_axi_edge reads div_q instead of the phase flop. The RTL change is
commit c0a2593.

2 Tests
=======

The bench's backpressure run gained five rounds of a store that waits on an
evicted way, is released by the FILL and queued again by the ALLOC behind a
held l2_wu_ready, with WAITS exact. A new run, reset_alone, applies the two
resets only ever alone at 16 cycles, and the project's own builds check
clk_axi_phase against clk_axi in every cycle. The random-start runs keep the
design's assertions, run reset_alone beside random and axi, and count the
starts that leave div_q and the phase flop apart with the divider running
(starts 2 and 5 of 1 to 6). Each new check was run on the RTL before c0a2593
(a copy of e36696b's rtl/) and on the mended RTL.

================================ ======================================= ======================
Check                            RTL of e36696b                          RTL of c0a2593
================================ ======================================= ======================
backpressure (WAITS twice)       fail, 11 errors ("WAITS grew by 1 ...   pass
                                 expected 2", "by 5 ... expected 10")
bench-random-start               12 of 18 runs (reset_alone fails at     18 of 18 runs
                                 starts 2 and 5: "clk_axi_phase is 1
                                 in a clk cycle that starts with no
                                 rising edge of clk_axi")
make bench                       n/a                                     13 of 13 runs
================================ ======================================= ======================

Before the mend, random and axi also failed at starts 2 and 5 on the old
assertion phase_follows_divider, at the first clk edge: the start states at
which it had been seen to fail were the defect itself. From 40 random starts
on the mended RTL, reset_alone, axi and random all passed with the
assertions on (120 runs). reset_alone is not among the four-state runs,
because with no joint reset the divider stays unknown there.

3 Layout
========

The first layout of the mended RTL (the flow of e7f234c) missed setup in the
probe by 36.1 ps (TNS -355.3 ps) on mem_ready and l2_wu_ready to the enables
of the P2 and P3 data clock gates. The tree clocks those gates 165 to 195 ps
ahead of the registers' mean at SS, so the enables have about 115 ps from the
pin. Synthesis, which took the clocks as equal, had built the enables three
gates deep behind the ready inputs (an OR4x1 of 46.5 ps on the way), and
after the tree the repair could take them only from -62 to -57 ps. The same
paths had met by +31 ps in the layouts of e43516c, whose netlist put the
readies differently. The top then missed by 14.1 ps on paths through the
probe's views.

The probe now gives synthesis the gates' lead (clock_gate_lead, 180 ps, as a
negative latency at their clock pins), and synthesis puts the readies last.
Sign-off's slack check on that layout then read -1.2 ps of hold at SS on
scan_in[2] to the first flip-flop of its chain, where the flow read +0.3 ps:
the routed repair stops short of its hold margin where padding would take
setup below its aim. A step after the fold now swaps cells on paths still
under the routed hold margin to the next slower flavour of the same size, in
place, if setup stays above the routed setup margin (flow/hold_swap.tcl).

============================= ============== ============== ==============
Probe (flow, SS / FF)         c0a2593 flow   clock-gate     and hold swap
                                             lead           (a05f7d9)
============================= ============== ============== ==============
Worst setup                   -36.1 ps       +11.0 ps       +11.0 ps
Total negative slack          -355.3 ps      0              0
Worst hold                    +2.1 ps        +0.3 ps        +3.6 ps
Standard cells                29,697         29,913         29,913
Utilization                   52.0%          52.1%          52.1%
Sign-off slack (_hs)          n/a            +8.0 / -1.2 ps +8.0 / +1.8 ps
============================= ============== ============== ==============

The hold swap changed two cells (rebuffer8598 to BUFx6f_ASAP7_75t_L, hold +0.3
to +5.3 ps; rebuffer5778 to INVx4_ASAP7_75t_L, +2.2 to +5.3 ps). One path,
release_data[390] to its input-buffer register, stays at +3.6 ps in the flow,
since its only cell is driven by the port. The bank sets no lead and has no
path under its margin, and its layout is byte for byte that of e43516c's flow.
The top (flow, SS setup / FF hold) went from -14.1 / +6.2 ps on the first
probe to +10.4 / +18.0 ps.

4 Sign-Off
==========

Sign-off ran whole on the ten configurations of both grades with --record,
on the layouts of a05f7d9 in the working tree (build/ built by make from
that commit): the four probes three at a time and the two banks one after
the other beside them (08:34 to 09:17 UTC), then the four tops together
(09:17 to 09:54). The verdicts were as follows.

::

    rsq_bank           SIGNOFF PASS rsq_bank-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    rsq_probe          SIGNOFF PASS rsq_probe-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    rsq_top            SIGNOFF PASS rsq_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    rsq_probe_eco      SIGNOFF PASS rsq_probe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    rsq_top_eco        SIGNOFF PASS rsq_top-eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    rsq_bank_hs        SIGNOFF PASS rsq_bank_hs-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    rsq_probe_hs       SIGNOFF PASS rsq_probe_hs-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    rsq_top_hs         SIGNOFF PASS rsq_top_hs-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    rsq_probe_eco_hs   SIGNOFF PASS rsq_probe_hs-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    rsq_top_eco_hs     SIGNOFF PASS rsq_top_hs-eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures from the runs (SS setup / FF hold, in ps; the 1.0625 GHz grade first):

=================== =================== =================== ==================
Configuration       1.0625 GHz          1.125 GHz           Release 1.4
=================== =================== =================== ==================
rsq_bank            +11.5 / +7.7        +11.5 / +7.7        the same
rsq_probe           +8.0 / +1.8         +8.0 / +1.8         +6.9 / +2.8
rsq_probe_eco       +9.0 / +2.8         +9.0 / +2.8         +6.9 / +2.8
rsq_top             +83.4 / +7.6        +31.1 / +7.6        +75.4 / +11.8, +23.1 / +11.8
rsq_top_eco         +82.7 / +7.6        +30.4 / +7.6        +75.4 / +11.8, +23.2 / +11.8
=================== =================== =================== ==================

The verdicts count one check fewer than release 1.4's, because a run with
--record writes the record instead of checking it. The probe places 26,653
cells (26,421 in release 1.4) in 4,686.0 um2 of cell area, and the top 16,809
of its own (16,736). Its power on the workload at TT is 37.16 mW at 1.0625 GHz and 38.66 mW
at 1.125 GHz, and its IR drop 0.43% (VDD) and 0.37% (VSS), 0.45% and 0.40% at
1.125 GHz. The probe's mutants are caught 30 of 30 and 19 of 20 (control),
and its lines and branches are covered in full. The eco probe adds, removes,
resizes and moves no cell of the base.

5 Own Checks
============

The project's own checks ran on the same build (make targets, each passing):

============================  ======  ==========================================================
Check                         Result  Figures (from the check's log in this run)
============================  ======  ==========================================================
scan-shift                    pass    16 of 16 chains (1,574 to 1,575 in the banks, 1,291 to
                                      1,292 in the probe, 1,399 and 333 at the top)
bench-four-state              pass    2 of 2 four-state runs, 18 of 18 random-start runs, 2
                                      starts with the phase apart
flat-clock                    pass    clk 549.8 ps max, skew 89.0 ps (SS); 296.8, 44.8 ps (FF);
                                      clk_axi 481.3 ps
flat-timing-final-1g0625      pass    setup +58.4 ps (SS func); hold +7.8 ps (FF, both modes);
                                      release loop +175.7 ps, same-line compare +95.6 ps (SS)
flat-timing-final-hs          pass    setup +16.7 ps (SS func); hold +7.8 ps (FF, both modes);
                                      release loop +123.4 ps, same-line compare +43.3 ps (SS)
views-check                   pass    67 views of the base revision
eco-check                     pass    0 base cells added, removed, moved or resized; 88 of 268
                                      spare gates wired in; 0 spare flip-flops; 1,912 pins equal
bench-eco                     pass    12 of 12 runs, 67 eco cases
scan-shift-eco                pass    16 of 16 chains
flat-clock-eco                pass    the same figures as the base revision
flat-timing-final-1g0625-eco  pass    setup +58.4 ps (SS func); hold +7.8 ps (FF, both modes)
flat-timing-final-hs-eco      pass    setup +16.6 ps (SS func); hold +7.8 ps (FF, both modes)
views-check-eco               pass    67 views of the eco revision
checks                        pass    utilization bank 54.28%, probe 52.07%; channels 11.664 um;
                                      pins, SLVT 11.8% of 107,678 cells, overflow 0, IR split
                                      bank and top 1.402% / 1.498%, probe and top 1.268% / 1.149%
checks-eco                    pass    the same checks on the eco revision's build, each met
check-ir-split-hs             pass    bank and top 1.477% (VDD), 1.580% (VSS); probe and top
                                      1.335%, 1.209%; at most 2%
check-ir-split-hs-eco         pass    the same split as the base revision
============================  ======  ==========================================================

make hold-census on these layouts counts 8,053 delay cells (bank 1,019 each,
probe 1,843, top 2,134; 7,929 in release 1.4). 41 of the top's output ports
are driven by delay cells, the AXI4-Lite outputs, by design; the census
counts 363 cells in the top's output-port class and finds one of them needed.

The top's power on the workload at TT is 366.6 mW at 1.0625 GHz and 384.1 mW
at 1.125 GHz (366.0 and 383.6 mW in release 1.4), and its IR drop 0.84% and
0.78%, 0.88% and 0.81% at 1.125 GHz. Lines and branches are covered in full
at every level. The top's mutants are caught 29 of 30 and 19 of 20; the eco
top's 28 of 30 and 19 of 20. Its new survivor, the term !occupied[e] of the
wait queue's free_entries stuck at 0, is drawn only in the eco top's run: it
makes the issue rule hold a store longer while the wait queue is nearly
full, and no run times that. It is listed with the other survivors in the
specification's sign-off section, with no test added, since the testbench is
locked but for the two new cases.

6 Not Run
=========

No release bars ran on these layouts, so no release is named for them. make
signoff-release, make eco-trial, make eco-probe-nearest and make
eco-probe-cells were not run. The four-state runs do not run reset_alone.
The sign-off bench runs the twelve runs of its design description and not
reset_alone, and it does not check clk_axi_phase against clk_axi, which the
project's builds do.

7 Continuous Integration
========================

.ci/run passed 15 of 15 steps on a clean clone of a05f7d9 with an empty HOME
(beside the four top runs, so slower than alone), and again on a clean clone
of 82ebac5, alone, in 11 min 37 s.

8 Clean Checkout
================

A clean clone of commit 8909bca (this record's first commit, whose layout
inputs are those of a05f7d9) ran ``make signoff`` with an empty HOME and an
empty build/ folder, from 10:00 to 11:52 UTC (1 h 52 min), three sign-off
runs at a time. Its DEFs, final and synthesized netlists and SPEF files (21
files) are byte for byte those of the working tree's build judged above.
Every run's record check compared its figures with runs/signoff.csv and
passed. The run ended as follows.

::

    rsq_bank           SIGNOFF PASS rsq_bank-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    rsq_probe          SIGNOFF PASS rsq_probe-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    rsq_top            SIGNOFF PASS rsq_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    rsq_probe_eco      SIGNOFF PASS rsq_probe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    rsq_top_eco        SIGNOFF PASS rsq_top-eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    rsq_bank_hs        SIGNOFF PASS rsq_bank_hs-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    rsq_probe_hs       SIGNOFF PASS rsq_probe_hs-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    rsq_top_hs         SIGNOFF PASS rsq_top_hs-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    rsq_probe_eco_hs   SIGNOFF PASS rsq_probe_hs-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    rsq_top_eco_hs     SIGNOFF PASS rsq_top_hs-eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    scan-shift              pass
    bench-four-state        pass
    flat-clock              pass
    flat-timing-final-1g0625 pass
    checks                  pass
    views-check             pass
    flat-timing-final-hs    pass
    check-ir-split-hs       pass
    eco-check               pass
    bench-eco               pass
    scan-shift-eco          pass
    flat-clock-eco          pass
    flat-timing-final-1g0625-eco pass
    checks-eco              pass
    views-check-eco         pass
    flat-timing-final-hs-eco pass
    check-ir-split-hs-eco   pass
    signoff: every level of every revision passed and every check met
    rc=0
