=============
Design Review
=============

The architecture was reviewed before any design work by reviewers who had only
the requirements and the plan. They worked concrete cases through it, and each
fault they could show is listed below as R1 to R20. A second review of the
revised plan, the late change included, found S1 to S5. A review of the plan
for spare cells and a metal-only late change found M1 to M5, and a review of
the plan for hold-cell recovery and a smaller outline found H1 to H5, and a
review of the plan for the high-speed grade found six faults, listed here as
G1 to G6 (the review's S1 to S4 and M1 to M2). The fixes are part of the
Specification and the Interface Specification.

Testbench runs are started as rsq_tb +test=NAME, and make bench runs all twelve
of them: workload, random (seeds 1 and 2), bursts, updates, backpressure,
sequence_errors, ecc, axi, reset_core, reset_axi and reset_joint. The
Specification, section 13.3, gives what each covers. The models are the message
model and the pipeline model of the Specification, section 13.2, and the case
names (B1 to B10, M1 to M4) are their counterexamples, which the updates run
contains. Both models have been run and pass. The eco revision's cases run
in its own testbench run, rsq_tb +test=eco (make bench-eco). Every level has
been routed to GDS and run through sign-off (runs/, first full pass record). A
case that no run covers yet says so.

The models added three rules that neither review found. The line rule comes
before the hit rules in P3 (B8, M3). The ALLOC ACK condition is taken in the
update's write cycle, so that it covers the miss decided in the read cycle
(B2). alloc_ack_outstanding also covers an ALLOC in its own read and write
cycles (B1b). They are part of the Specification, sections 4.6 and 5.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The wait queue fills with stores to fill-pending lines. The next such
       store stalls in P3, P1 to P3 fill, the FILL's released stores cannot
       re-enter P1, and the FILL's ACK never leaves.
     - serious
     - P0 issues only while the queue has more free entries than stores in P1
       to P3. Released stores enter P1 ahead of P0 and keep their entries.
     - Pipeline model (deadlock, B9). updates, with case B9 and hot
       fill-pending lines that fill the queue before their FILL. RTL
       assertion room_for_new_store in every run.
   * - R2
     - Bank 0 presents line A while bank 2 streams line A every second cycle
       and bank 1 other lines. The same-line hold never lets bank 0 win.
     - serious
     - A bank skipped only by the hold gets first priority in the next cycle.
     - Arbiter assertion a_wait_bound (grant within 8 cycles) in every run.
       bursts, with bank 2 streaming line A every second cycle, bank 1 other
       lines and bank 0 presenting A.
   * - R3
     - A FILL releases its waiters while a store to the same line is in P1 to
       P3. That store either waits for a fill that has passed or overtakes the
       released stores.
     - serious
     - Released stores keep their entries until decided again. Stores queued
       behind them are released with them, and released stores take P1 first.
     - Pipeline model (order, B6 to B8) and message model (M3). updates,
       cases B6, B7, B8 and M3.
   * - R4
     - The window is read a cycle before the bank knows whether an entry will
       be free. With one or two entries the bank loses a store whose slot and
       credit are gone, or falls to 333 or 667 stores per kcycle.
     - serious
     - The slot is cleared, the head advanced and the credit returned only when
       the data enters an entry. A refused read is read again.
     - workload at COMBINE_ENTRIES 1, 2 and 3 (make bench, make
       bench-combine), with one bank and one source streaming: 1000 stores per
       kcycle at every depth (measured).
   * - R5
     - A FILL's ACK that waits for its released stores needs its own probe slot
       and costs throughput. A second update to the same way can then hold the
       released store, and the ACK, forever.
     - serious
     - A FILL's ACK waits for nothing.
     - Both models (order, deadlock), in which the L2 sends these freely.
       updates, with FILL then ALLOC and FILL then EVICT on one way and 1 to 4
       stores waiting. probes_per_kcycle of workload with updates running,
       1000 (measured).
   * - R6
     - The release loop of 880 ps misses by about 60 ps once derate,
       uncertainty and the uncredited clock derate are counted. An arbiter in
       the east channel is about 490 um from u_bank0.
     - serious
     - The arbiter sits between u_bank1 and u_bank2, and paths between
       partitions are budgeted at 820 ps before derate (loop budgets revised
       in S4). The same-line compare is made a cycle ahead, from each bank's
       next line, so the loop holds only present_valid, the priority and a
       one-hot select.
     - Flat timing on the routed layout of every level, slow corner, every
       bank: the loop has +178 ps or more, and the compare a cycle ahead
       +4.7 ps (measured, first full pass record). Before the compare moved,
       the loop missed by 52 ps on global-route parasitics.
   * - R7
     - The release bus and the ingress bus each need about 700 horizontal
       tracks, and a strip of 8 um has about 290.
     - serious
     - Each bus runs as an M6 band over the banks, with the top's M6 straps
       spaced wider there (release band widened in S5). The release OR is
       three stages kept as modules in the channels east of u_bank1 to
       u_bank3, and the release, present and grant pins are M5 area pins
       under the band.
     - Top-level global route with the overflow check of every band, channel
       and strip. The first run overflowed by 19,102 in the release band
       (measured), which led to the OR stages and area pins; with the ingress
       pins also moved into their band, every band, channel and strip has no
       overflow (measured, second layout run record).
   * - R8
     - A probe 90 um wide at 52% leaves 2,712 um^2 for cells, while its
       flip-flops alone take about 2,000 um^2.
     - serious
     - The probe is sized from its placed cell area at 52%, which gives
       109.3 um, and the die is derived from the partitions (Specification,
       section 9.1).
     - Utilization of the placed probe (floorplan check).
   * - R9
     - After a reset the clk_axi phase depends on where the synchronizer
       releases. A master on its own clk/2 has the wrong phase half the time
       and every AXI4-Lite budget fails by a clk period.
     - serious
     - The clk_axi_phase output, and AXI4-Lite budgets taken against clk_axi.
     - axi, whose master follows clk_axi_phase. reset_axi and reset_joint,
       whose resets end on both phases.
   * - R10
     - Both resets fall together and the divider stops before the clk_axi
       registers see their reset, which leaves their outputs random, or X in
       four-state simulation.
     - serious
     - The divider restarts first, the AXI reset lasts two more clk_axi cycles,
       and the AXI4-Lite outputs are held low from the clk domain while clk_axi
       is stopped.
     - Four-state runs (make bench-four-state). reset_joint, from states
       that the traffic leaves. A random start state of every register is not
       yet covered.
   * - R11
     - While a ready is low, a FILL or EVICT applies to a set that a held store
       has already looked up. The store waits for a passed fill or writes a way
       after its eviction was ACKed, and a held P1 store loses its read data.
     - serious
     - A held P1 store reads its set again. Updates are forwarded to held
       stores in P1 to P3 (P4 settled in S2).
     - Pipeline model with both readies free (B3, B4). backpressure, with
       the update sweeps under l2_wu_ready, mem_ready or both held.
   * - R12
     - The tag macros have no reset, so after a reset or a scan shift the copy
       gives false hits, ECC and protocol errors, and X in simulation.
     - serious
     - A clearing pass of 256 cycles after the core reset, with l2_tu_ready and
       the probe credits held. The L2 is reset with rst_core_n.
     - Four-state runs (make bench-four-state). reset_core and reset_joint,
       with a store and an ALLOC at the ports as the reset ends. An access
       after a scan shift is not yet covered.
   * - R13
     - l2_wu_op[1] is constant in the base revision, so synthesis removes its
       register and the probe's timing view loses the arc that the late change
       needs.
     - minor
     - The l2_wu_op output registers and their path are kept in the base
       netlist.
     - The base probe netlist keeps u_output.op_q[1], and the probe's
       slow-corner timing view (make views) has its clk to l2_wu_op[1] arc.
       The eco run sends MERGEs (l2_wu_op 2) through that register in the
       cases ACK boundary, MERGE held, ACK queue full and M2. The late
       change's frozen-pin check is not yet written.
   * - R14
     - At COMBINE_ENTRIES 3 a bank has about 3,350 scan flip-flops, so its two
       chains exceed the planned 1,500.
     - minor
     - Chains are held to about 1,700 flip-flops. The probe has six chains
       and the top two, and COMBINE_ENTRIES stays at 2, which gives bank chains
       of 1,573 (Specification, section 11).
     - Floorplan check of every level (chains of at most 1,700). The scan
       shift simulation through the final netlists measured every chain at
       1,289 to 1,574 flip-flops, and 1,395 and 333 at the top (make
       scan-shift).
   * - R15
     - A store to the same line arrives in the cycle in which its entry is
       granted. The entry leaves without it and the store is lost in a freed
       entry.
     - serious
     - The release register loads the entry merged with that store.
     - bursts (2 to 8 stores, grant in each cycle, byte checks).
   * - R16
     - No cycle fixes which stores come before an update. A miss still held by
       mem_ready when an ALLOC's ACK leaves is missed by the L2's read, and a
       forward with the old tag turns a store to an evicted line into a pending
       hit.
     - serious
     - The update's read cycle is its ordering point, and forwarding uses the
       update's fields with the tag compared again.
     - Pipeline model (B2, B3, B5) and message model. updates, with cases
       B2, B3 and B5 and the ALLOC and EVICT sweeps. backpressure, with the
       same sweeps around a held store.
   * - R17
     - The credit loop is four cycles long, so three buffer entries give 750
       stores per kcycle.
     - serious
     - The input buffer has four entries and returns a credit on issue into P1.
     - probes_per_kcycle of workload, 1000 (measured). The assertion that
       the arbiter never idles while a bank presents and the buffer has room
       is not yet written.
   * - R18
     - Source 5 writes data to fill-pending line D, then a flag to valid line
       F. The flag leaves first.
     - decision
     - None. Only per-source order to one line is kept, because hits and misses
       leave on two ports. The Interface Specification states it.
     - bursts, with data to a fill-pending line and then a flag to a valid
       line from one source.
   * - R19
     - Late change. A MERGE is decided while its FILL is applied and reaches
       the L2 after the fill has landed.
     - minor
     - The L2 applies a MERGE that arrives after its fill at once.
     - The eco run, case FILL around a MERGE, with the FILL transferred in
       each cycle from 7 before to 3 after the store's offer. The store
       merges unless its lookup sees the FILL, when it writes, and the
       testbench's L2 takes a MERGE that arrives after the fill at once. The
       case MERGE held until its data lands covers one that arrives before.
   * - R20
     - The platform's SRAM models have the wrong ports, OR each write into the
       old word and give X without a read, so tag words and reused slots go
       wrong.
     - minor
     - Behavioural models of the project's own behind the wrappers.
     - Sign-off macros check of model against LEF. workload (every slot
       reused) and updates (tag words rewritten).
   * - S1
     - Late change. A MERGE sent before its way's ALLOC ACK can stand ahead of
       that ACK on the in-order channel. The L2 holds the MERGE until the fill,
       which it starts only after the ACK, so both stop.
     - serious
     - A MERGE is sent only after the ALLOC ACK has been accepted. Until then
       the store waits for the FILL as in the base revision, which already
       brings the ACK-outstanding flag to the hit select.
     - Both models with the rule off fail as expected (B1, B1b, M1). The
       eco run covers B1 and B1b with the ALLOC moved cycle by cycle against
       four stores to its line, M1 against a miss held by mem_ready, the
       ACK boundary (the ALLOC ACK accepted from 14 cycles before to 2 after
       the store's offer, with a MERGE only at 2 or more before), a hit long
       before the ACK, the ACK queue full with the ALLOC in each of its four
       places, and the way evicted and allocated again before the hit. The
       reference model fails a MERGE decided before its ALLOC ACK was
       accepted, and a hit select without the rule is caught by it (make
       bench-eco-selftest).
   * - S2
     - Updates were to change held stores up to P4, whose command may already
       be offered on a port. Changing it breaks the stable payload, and
       ignoring it breaks the ACK rules.
     - serious
     - Updates apply only to stores that have not left P3. P4 stays unchanged
       and is compared with updates only to delay their ACKs.
     - Pipeline model, which never changes P4. backpressure, with ALLOC and
       EVICT while P4 is held, and the testbench's check in every run that an
       offered payload does not change.
   * - S3
     - Every update needs an ACK while l2_wu_ready may be low. Without a bound
       the ACK storage is unbounded, or l2_tu_ready must wait for l2_wu_ready.
     - serious
     - The L2 keeps at most 4 updates unanswered (answered when its ACK is
       accepted). The probe holds 4 ACKs outside P1 to P4, and l2_tu_ready
       never depends on l2_wu_ready.
     - Message model (M2) and pipeline model (B10). backpressure, with four
       updates unanswered behind a held l2_wu_ready. The reference model
       fails an L2 with a fifth in every run.
   * - S4
     - The one-cycle release loop had no allowance for clock skew between the
       banks and the arbiter, and any skew comes straight off its margin.
     - serious
     - The same-line compare was moved a cycle ahead, out of the loop (see
       the row on the release grant), so the loop is now the valid and repeat
       flags through the grant. A skew reserve no longer guards it. Its setup
       slack is judged with the real clock arrivals instead.
     - Flat timing on the routed layout judges the loop's paths at SS and FF
       in both modes. The loop had +170 ps of setup at SS in the first full
       pass, with its registers 53 ps apart. The flat clock check reports
       that spread without a limit.
   * - S5
     - Over u_bank1 to u_bank3 the release band carries the ORed bus and the
       bank's own outputs, about 1,220 wires or 78 um of M6, which a 50 um band
       cannot hold.
     - serious
     - The north band is about 100 um, with the M6 straps spaced at 21.6 um
       there and the release pins spread along it. Its effect on IR drop is
       checked against the top's 1%.
     - Top-level global route: no overflow in the release band (measured,
       see R7). Static IR drop of the top: sign-off draws each partition's
       current at the middle of its pin straps, which gives 33% and cannot
       judge the top's grid (first full pass record).
   * - M1
     - The eco probe's frozen check lists layers that must stay unchanged,
       but a metal-only change moves a spare's M1 input pin from its tie net
       to a live net, so naming the changed layers fails on every rerouted
       net.
     - serious
     - The eco probe's [frozen] keeps base_layers, pins, outline and
       clock_tree against the base probe and names no layers. The
       integration notes say which layers change (M1 to M5 inside the probe).
     - Sign-off of rsq_probe_eco, frozen check (4 of 4 items).
   * - M2
     - A pool sized from the estimate of 60 to 120 gates cannot hold the
       change as measured: the base netlist lost alloc_ack_outstanding and its
       six set compares (153 cells with them), and the full-layer change needed
       90 repair cells.
     - serious
     - The base netlist keeps alloc_ack_outstanding, and the logic around the
       hit select is that of the change's synthesis (Specification, section
       4.6). The probe's pools are sized by kind from the trial mapping, with
       half as many again, 135 repair cells and 16 flip-flops beside P3
       (section 9.8).
     - Trial mapping (88 gates of 28 kinds) and the eco check's spare count
       (92 spares wired in, 0 flip-flops), spares and metal-only change
       record.
   * - M3
     - An edit in place left paths 140 ps longer, and the probe has +6.3 ps of
       setup at SS with no resizing allowed, so a pool fixed before any mapping
       reopens the base for every new island.
     - serious
     - The trial mapping on the placed base (-300.7 ps at SS) showed that the
       change's paths had never been timed. The base's flow applies the change
       from global placement to the end of routing and folds it into spares
       there, and the eco revision makes it again from the fold's record.
     - Trial mapping and three attempts in the spares and metal-only change
       record (-226.6, -17.5 and +9.4 ps in the router's extraction); sign-off
       of rsq_probe_eco, slack check, and flat timing of the eco top at SS.
   * - M4
     - The eco check counts patch gates by name and flip-flops by their
       absence from the base, so a metal-only change reports zero for both.
     - serious
     - The eco check reads the base's spare map and counts spares whose inputs
       left their tie nets, by kind, and spare flip-flops against the patch's
       new registers. It also fails any added, removed, moved or resized base
       or fill cell, and any used spare flip-flop off its clock leaf or chain.
     - make eco-check, and make eco-check-selftest, in which ten bad inputs
       each fail their own check.
   * - M5
     - The 7.5-track library has no MUX cell, and the flow bars the xp sizes,
       so a mapping onto such spares cannot be made.
     - minor
     - The pools hold only kinds that the flow allows, taken from the trial
       mapping, which used none of the barred kinds (an AO22 with an inverter
       serves as a MUX). HB1xp67 delay cells are the flow's own hold cells.
     - Trial mapping, spares and metal-only change record; the spare map of
       make views.
   * - H1
     - Partition input minimum delays taken from the routed top's fastest
       paths would rise far above the 20 ps that each partition's sign-off
       budget allows, and would come from a top that is then laid out again.
     - serious
     - The partitions' input budgets stay at 20 ps (20 ps below it on pins
       fed straight from top ports). The top removes its own delay cells only
       by its routed trim, timed on the final partition views in both modes,
       and flat hold at FF in both modes confirms the result (Specification,
       section 7.6).
     - Sign-off of rsq_bank, rsq_probe and rsq_probe_eco (sdc, hold); make
       flat-timing-final and flat-timing-final-eco at FF, func and shift.
   * - H2
     - Widths rounded up in 0.432 um steps put a bank at 53.56 to 54.0% and
       the probe at 51.8 to 52.0%, and layouts on one outline drift by 0.26 to
       0.35 points, so an outline frozen before re-closure can leave the
       window.
     - serious
     - Widths are rounded to the nearest step from the routed cell area of
       the final flow and frozen after layouts on those outlines: bank 53.82%
       (0.32 points inside; the step nearest the middle, where the next leaves
       0.25), probe 51.90% (0.40 inside) (Specification, section 9.1).
     - make check-utilization on the re-closed layouts; clean make signoff
       (release 1.3 record).
   * - H3
     - The die is 2:1 and cannot be lower than 722 rows (194.94 um), so it
       cannot be narrower than 389.88 um, and at most 2,547 um^2 comes back.
     - serious
     - The floorplan script sets the die from the height floor, 389.88 x
       194.94 um, and the east strip takes the width that the partitions do
       not need (6.264 um). Area that the floor cannot use and every top-level
       removal are counted as power (Specification, section 9.1).
     - Die and partition areas before and after in the hold cells and outline
       record; sign-off die_area goals.
   * - H4
     - The bank's pools of about 160 gates and 20 flip-flops existed only to
       fill the outline being derived.
     - serious
     - The bank's pools are 40 gates and 2 flip-flops by a stated rule (one
       gate per 60 um^2 of logic cell area, one flip-flop per 1,500 of a
       unit's flip-flops); the probe's follow the trial mapping
       (Specification, section 9.8).
     - Spare maps of make views; Specification, section 9.8; make
       check-utilization.
   * - H5
     - Delay at a shared driver on mem_ready, l2_wu_ready and l2_tu_* would
       also delay the clock-gate enables of the P3 data and memory data, which
       have 22 to 25 ps of setup at SS.
     - serious
     - No delay is added at a shared driver. The top's hold repair leaves the
       buffers and nets of l2_wu_ready, l2_tu_* and mem_ready alone, so these
       inputs keep their delay on the probe's branches, and the trims remove
       cells only (Specification, section 7.6).
     - Sign-off setup at SS of rsq_probe and rsq_top; make flat-timing-final,
       which read -10.4 ps on the output data's gate enable from l2_wu_ready
       before the top's buffers were left alone and +28.6 ps after.
   * - G1 (S1)
     - The plan counted on the latency limit as room for added stages, but
       the locked benches fix the cycles themselves: an isolated store four
       cycles after the bank's pins, a WRITE or miss in cycle o decided on the
       updates up to o-4, a tag update in exactly two probe cycles, and the
       counters' delays.
     - serious
     - No stage is added or removed. Every class of the baseline closed by
       placement, sizing, port buffers and hold padding, so no RTL change
       was made (Specification, section 7.8).
     - The RTL is that of release 1.3; the locked bank and top benches of
       both revisions, coverage and mutants in the whole sign-off runs of
       both grades; equivalence of each final netlist (sign-off equiv).
   * - G2 (S2)
     - Every design description gave clk 0.941176 ns, so the power workload
       of a high-speed configuration would run 5.9% slow, its power check
       fail, and the IR check never see the faster clock's power.
     - serious
     - Each _hs configuration names its own design description with clk at
       0.888888 ns (designs/NAME_hs.json, scripts/gen_designs.py).
     - Sign-off power and IR checks of every _hs configuration; make
       check-ir-split-hs and check-ir-split-hs-eco.
   * - G3 (S3)
     - The partitions' period-derived port budgets were written into shared
       files at 941 ps values, which a high-speed configuration could not
       override, so its sdc check would fail.
     - serious
     - Modes and port budgets are written once per grade from the same
       shares (signoff/LEVEL.grade.toml and LEVEL_hs.grade.toml, generated
       by scripts/gen_grades.py and checked in CI), and each grade has its
       own configuration names.
     - Early sign-off of rsq_bank_hs, rsq_probe_hs and rsq_top_hs in CI;
       whole sign-off runs of all ten configurations (sdc check).
   * - G4 (S4)
     - A high-speed miss in the one pending list would leave every make
       signoff short of SIGNOFF PASS, and with new layouts neither grade
       would be signed off.
     - serious
     - The clk period is a variable of the constraints and the flow
       (CLK_PERIOD). make signoff built the 1.0625 GHz layouts until the
       888.888 ps layouts passed both grades; only then did the default
       change.
     - The high-speed record, sections 3 and 4; clean-checkout make signoff
       at release 1.4.
   * - G5 (M1)
     - The crossings between clk and clk_axi have one clk period, so they
       lose 52.3 ps like any clk path, not twice as much with more room.
     - minor
     - The baseline classes them with the clk paths.
     - Baseline of the high-speed record: the AXI read address to the
       counter snapshot had +34.3 ps in rsq_top_hs on release 1.3's layouts.
   * - G6 (M2)
     - Repeating the function checks for five more configurations would
       double the part of CI that gives the same result at either period.
     - minor
     - CI runs the lock and early sign-off of the three high-speed
       configurations and the function checks once.
     - .ci/run time in the release 1.4 record.
