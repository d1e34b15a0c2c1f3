.. ===========================================================================
.. 2026-12-25-verification-closure.rst : mutants, specification gaps, resets
.. ===========================================================================

=================================
Verification Closure (Base RTL)
=================================

1 Surviving Mutants
===================

The first full pass left five mutants alive, each within sign-off's bars.

======  ===============================================  ==========================================
Level   Mutant                                           Outcome now
======  ===============================================  ==========================================
top     P3 way-state slot in slot_valid                  Killed by a held store in P3 whose way
        (rsq_probe.sv:375)                               takes an EVICT with another tag, then a
                                                         FILL with its own (end of reset_core).
top     clock mux select at the clk_core inverter        Killed by a scan_mode case with clk
        (net named after the clk_axi mux)                running: clk_axi_phase changes only at
                                                         scan_clk edges and each axi_rvalid lasts
                                                         one scan_clk period (end of reset_joint).
top     event counter middle[5] stuck at 0               Survives. Reached only after 2,097,152
                                                         grants, about 300 s of simulation against
                                                         the bench's 40 s.
top     clock gate test enable stuck at 1                Survives. Its extra loads reach only the
                                                         write-data pins of an idle window memory.
probe   !cleared term of pipe_busy                       Survives. No input sequence reaches it.
======  ===============================================  ==========================================

The drawn P3 mutant was narrower than its first description: only slot 0
stops taking an update forwarded into a store held in P3, which a
well-behaved L2 never shows. The arguments for the three survivors stand in
the specification's verification section. The design and the draw were not
changed.

The sign-off mutant check (--only mutants) then gave the following counts.

=======  =====================  =====================
Level    First full pass        Now
=======  =====================  =====================
rsq_top  28 of 30, 18 of 20     29 of 30, 19 of 20
probe    30 of 30, 19 of 20     30 of 30, 19 of 20
=======  =====================  =====================

2 Specification Gaps
====================

Three gaps raised by the bench were settled from what the frozen RTL does,
written into the specification and the interface, followed in the reference
model and checked by corner cases at the end of the ecc run. No RTL change
was needed.

* A FILL onto an uncorrectable tag word is a protocol error. It is counted
  once in each of ECC_UNCORRECTABLE, PROTOCOL_ERRORS and TAG_UPDATES, ACKed,
  and writes a clean invalid word. Stores waiting on the way leave as misses.
* While the probe returns no credit no bank loses its place. A presenting
  bank is granted before the arbiter grants other banks 3 times (HOLD_EN 0)
  or 7 times (HOLD_EN 1). scripts/arbiter_wait_bound.py searches every state
  of the arbiter for these bounds (400,000 states).
* A counter clear takes effect at the end of the first clk cycle in which
  axi_bvalid is 1 for the write. An event shown at a port counts a fixed
  number of cycles later (2, 4 or 5 by counter).

The bench still has twelve runs (sign-off's limit). The new cases run at the
end of existing runs.

3 Random Start States
=====================

The four-state runs start from all-unknown, and a lost reset behind an if can
pass them. make bench-four-state now also runs random,seed=1 and axi from
six random two-state start states of every flip-flop and memory bit, with
the scoreboard on after the reset. The self-test removes the reset of the
bank window's error_found_q, which both four-state runs pass. Four of the
twelve random-start runs fail on it with a credit for a source that has no
store outstanding. Removing each of 103 resets in turn, the four-state runs
caught 60, the random-start runs 41, six only the latter and 37 neither
(mostly registers that load every cycle).

4 Commands and Results
======================

The following table lists what was run on commit 7a09fce's bench.

==============================================  =================================
Command                                         Result
==============================================  =================================
make bench                                      12 of 12 runs, 22.2 s
make bench-four-state                           2 of 2 and 12 of 12 runs
make bench-random-start-selftest                bad input caught, 4 of 12 fail
make bench-four-state-selftest                  2 of 2 bad inputs caught
signoff --only mutants (top, probe)             counts of section 1
==============================================  =================================

5 Not Checked
=============

The random-start runs are a sample: a lost reset shows only where the drawn
value differs from the reset value. The counter-clear latencies of
L2_MERGES and of ECC counts found by updates follow from the RTL but no clear
case exercises them. An access in the first cycle after a scan shift is not
covered.
