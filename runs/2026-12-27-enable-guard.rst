.. ===========================================================================
.. 2026-12-27-enable-guard.rst : output enable's assertion mended, signed off
.. ===========================================================================

================================================================
Output Enable Guard Mended and Signed Off Again
================================================================

The multicycle path from axi_outputs_enable into clk_axi rests on the
assertion enable_on_axi_edge. The mend of clk_axi_phase (c0a2593) had left
that assertion unable to fail. It was rewritten in commit 82762d5, a bench
self-test now shows that it stops the bench, and the unchanged layouts were
signed off again from a clean checkout.

1 Fault and Mend
================

c0a2593 wrote the property as ``1'b1 |=> !div_q || axi_phase ||
axi_outputs_enable == !axi_reset_request``. The same commit made the phase
flop load ``!div_q``, so axi_phase equals div_q at every sampled edge from
the second on and the term ``!div_q || axi_phase`` is always 1. The property
held whatever the enable did.

The property now fails on any change of the enable at a clk edge with div_q
high before the edge (a falling edge of clk_axi), with the same disable while
the divider is stopped::

    edges_seen[1] && $changed(axi_outputs_enable) |-> !$past(div_q)

edges_seen is a two-bit shift register for simulation alone, which nothing
else reads and synthesis removes. It keeps the first clk edge out of the
judgement, because a start state with div_q 1 and axi_phase 0 lets the
correct RTL change the enable at that edge. Without it the property fired on
the unchanged RTL in the random-start run reset_alone from start 5 ("start
state: div_q 1 axi_phase 0, divider running"). With it, make bench passed
13 of 13 runs and make bench-four-state 2 of 2 four-state and 18 of 18
random-start runs. The comment above the probe's event registers was also
corrected: every P3 decision that queues a store counts as a wait.

2 Self-Test
===========

make bench-exception-selftest changes one line of rsq_clock_reset.sv in a
copy of the RTL, so that the enable also loads at falling edges of clk_axi,
and every run must stop on enable_on_axi_edge. Both bad inputs were run with
the mended property and with that of c0a2593 (the tree of 0d2faa9 with the
new make file).

===================================== ============================== ==============================
Bad input                             Property of c0a2593            Property of 82762d5
===================================== ============================== ==============================
load_on_request                       no run stopped on it;          8 of 8 runs stopped on it
(``if (!axi_phase ||                  reset_axi and reset_alone      (reset_axi at 344 ns,
axi_reset_request)``)                 ended with BENCH PASS          reset_alone at 901 ns, 6 of 6
                                                                     random starts)
load_on_other_phase                   no run stopped on it;          8 of 8 runs stopped on it
(``if (axi_phase)``)                  reset_axi and reset_alone      (at 20 ns and 4 ns, 6 of 6
                                      failed on an AXI4-Lite hang    random starts)
===================================== ============================== ==============================

Specification 7.7 stays as it was, since the self-test bears it out.

3 The Other Assertions
======================

Each of the other 46 concurrent assertions was read against the RTL around
it, and one-line mutations of a copy of the RTL were run through the 13 bench
runs. No other property has the fault of section 1, a term that other logic
holds constant so that the property never looks at the signal it guards. 23
properties fired on a mutation of the logic they guard (update_way_agrees was
judged by reading alone). The other 23 are weak, and the runs found
mutations that pass them while the bench or another assertion fails. They
were left as they are:

- Two properties are implied by another: no_read_while_busy by
  probe_only_when_free, and no_overlap by no_accept_while_busy two cycles
  later. Each fired together with the other.
- Most compare two registers or wires that load from the same expression
  (for example copies_agree in the probe output, presented_is_occupied in
  the combine buffer, phase_is_divider). A fault in the shared expression
  passes them, and in each such mutation that was run the bench or another
  assertion failed.
- one_decision holds for any input, since the five decisions are a full
  priority decode, and newest_before_next holds whatever the combine ring
  does once its pointers move together.
- no_merge_in_base checks go_merge, which the base revision's hit select ties
  to 0, and not the operation on the L2 port.
- In four-state simulation the arming register of rsq_assertion_enable
  shifts in unknown values and never settles, so the module assertions stay
  disabled in the four-state runs (seen in axi and reset_joint with a
  copy of the bench that printed the enables of the probe and a bank every
  400 cycles: unknown throughout). They are checked in every two-state run, the
  random starts included. enable_on_axi_edge and phase_is_divider do not use
  that arming.

4 Netlists and Layouts
======================

Synthesis leaves out assertions, comments and the unread marker. make
layouts, layouts-eco, views and views-eco ran again on the working build
after the change: every level's synthesized netlist, both revisions' final
DEF and every database came out byte for byte as those of a05f7d9, and the
final GDS files differ from them only in the time stamps of their library
and structure records. A clean checkout of 589d2e0 built the same netlists,
DEF and, apart from those time stamps, GDS.

5 Sign-Off
==========

A clean checkout of 589d2e0 (the RTL of 82762d5 and the self-test) ran
``make signoff`` with an empty HOME, a bare environment and an empty build/,
from 13:23 to 15:04 UTC (1 h 41 min). It built both revisions and their
views, ran sign-off whole on the ten configurations of both grades and then
the project's own checks. The verdicts were as follows.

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

The netlist checks against the mended RTL passed at every level, among them
those of the probe of both revisions::

    rsq_probe      PASS  equiv  6 of 6 items passed    PASS  rtl  7 of 7 items passed
    rsq_probe_eco  PASS  equiv  6 of 6 items passed    PASS  rtl  7 of 7 items passed

The eco revision's edited netlist was proved equal to the eco netlist before
its wires were drawn ("proof: 9565 of 9565 endpoints equal to the eco
netlist"), and the eco probe adds, removes, resizes and moves no cell of the
base. The record check against runs/signoff.csv passed in all ten runs (19
or 21 items each), and the figures read from the reports are those of the
runs of a05f7d9's layouts:

=================== =================== ===================
Configuration       1.0625 GHz          1.125 GHz
=================== =================== ===================
rsq_bank            +11.5 / +7.7        +11.5 / +7.7
rsq_probe           +8.0 / +1.8         +8.0 / +1.8
rsq_probe_eco       +9.0 / +2.8         +9.0 / +2.8
rsq_top             +83.4 / +7.6        +31.1 / +7.6
rsq_top_eco         +82.7 / +7.6        +30.4 / +7.6
=================== =================== ===================

(SS setup / FF hold, in ps.) The top's power on the workload at TT is 366.6
mW and 384.1 mW. Its mutants are caught 29 of 30 and 19 of 20, the eco top's
28 of 30 and 19 of 20, with the same survivors as before the change: the
eco top's wait-queue free-entry term, the clock gates' test enable and an
event counter's middle bit.

6 Own Checks
============

The own checks of the same run each passed, with the figures of the runs of
a05f7d9's layouts:

============================  ======  ==========================================================
Check                         Result  Figures (from the check's log in this run)
============================  ======  ==========================================================
scan-shift                    pass    16 of 16 chains (1,399 and 333 at the top)
bench-four-state              pass    2 of 2 four-state runs, 18 of 18 random-start runs, 2
                                      starts with the phase apart
flat-clock                    pass    clk 549.8 ps max, skew 89.0 ps (SS); clk_axi 481.3 ps
flat-timing-final-1g0625      pass    setup +58.4 ps (SS func); hold +7.8 ps; release loop
                                      +175.7 ps, same-line compare +95.6 ps
flat-timing-final-hs          pass    setup +16.7 ps; hold +7.8 ps; loop +123.4 ps, +43.3 ps
checks                        pass    utilization bank 54.28%, probe 52.07%
check-ir-split-hs             pass    bank and top 1.580% (VSS), probe and top 1.335% (VDD)
views-check                   pass    67 views of the base revision
eco-check                     pass    0 base cells changed; 88 of 268 spare gates wired in
bench-eco                     pass    12 of 12 runs, 67 eco cases
scan-shift-eco, flat-clock-   pass    the figures of the base revision (eco flat setup +58.4
eco, flat-timing-final-*-eco,         and +16.6 ps)
checks-eco, check-ir-split-
hs-eco, views-check-eco
============================  ======  ==========================================================

make bench-exception-selftest passed on the working tree (2 of 2 bad inputs);
it is not among make signoff's checks.

.ci/run passed 15 of 15 steps on a clean clone of f80f777 with an empty HOME,
in 8 min 38 s.

7 Not Checked
=============

No release bars ran, and no release is named. The review of section 3
changed no assertion but enable_on_axi_edge. The mutant survivor of the eco
top's draw (the wait queue's free-entry term) still has no test.
