=============================
Tazawa-RSQ Specification
=============================

1 Design
========

Tazawa-RSQ is the receive resequencer and L2 tag probe of one GPU fabric
endpoint. It sits between the link layer and one 256 KB L2 slice. It accepts
one 64-byte remote store per cycle, puts the stores of each of 64 sources back
into sequence order, merges consecutive stores to one line, and looks each
merged store up in a copy of the slice's L2 tags. A hit leaves as an in-place
write-update to the L2 and a miss leaves on the memory-side write port. The L2
keeps the tag copy current with allocate, fill and evict updates. An AXI4-Lite
slave carries configuration and event counters.

The block is built in ASAP7 at 1.0625 GHz and is signed off as three levels.
The hierarchy is given in the following table, with the planned cell counts
and the counts measured by the first synthesis of each level (runs/, first
synthesis record). Synthesized counts are taken before placement adds its
buffers, and the top's count excludes the partitions.

============== ============ =============================== ======== =========== ===========================
Instance       Module       Contents                        Planned  Synthesized Macros
                                                            cells    cells
============== ============ =============================== ======== =========== ===========================
(top)          rsq_top      Ingress, steering, credit       14,000   8,216       none
                            return, release arbiter and
                            bus, AXI4-Lite slave, counters,
                            clock divider and muxes, reset
                            synchronizers
u_bank0 to 3   rsq_bank     Reorder window, sequence-order  20,000   11,402      10 fakeregfile_128x64 each
                            release, combining entries,     each     each
                            release register
u_probe        rsq_probe    Tag copy, lookup pipeline, tag  20,000   19,694      4 fakeram_256x128
                            updates, wait queue, ACK queue,
                            L2 and memory output stages
============== ============ =============================== ======== =========== ===========================

The plan is about 114,000 placed cells and 44 macros. Bank u_bankN serves
sources 16N to 16N+15. The sizing parameter is COMBINE_ENTRIES in rsq_pkg,
which the architecture allows from 1 to 3. It was set after the first
synthesis and stays at 2. The record of that run estimates the placed total at
about 99,000 cells with two entries and about 105,000 with three. Three entries
would come nearer the planned size, but they give a bank 3,757 flip-flops, or
1,879 on each of its two scan chains, which is above the chain limit of section
11. The block is therefore about 13% below its planned size, and no logic was
added to reach a size. The top instantiates every partition without a
parameter override.

Two revisions are delivered. The base revision is described throughout. The
eco revision adds the MERGE command of section 5.6 and differs from the base
only in the probe's hit select.

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

The block has two clock pins and one generated clock, as listed in the
following table. The SDC names are fixed by the sign-off limits.

========= ========================================= =========== ================================
SDC clock Source                                    Period      Registers
========= ========================================= =========== ================================
clk       port clk                                  941.176 ps  everything outside the AXI4-Lite
                                                                slave and register file
clk_axi   clk divided by two in rsq_top             1882.353 ps AXI4-Lite slave and register file
scan_clk  port scan_clk, asynchronous to clk        10 ns       every register in shift mode
========= ========================================= =========== ================================

The divider is a flip-flop (div_q) in the top that toggles at every clk edge
while it runs. Each clock root is a rsq_clock_mux that selects scan_clk while
scan_mode is 1. The instance u_clk_core_mux gives clk_core from clk and
u_clk_axi_mux gives clk_axi from div_q. Each partition has one clock pin, clk,
and clk_axi stays in the top. The constraints define clk_axi as a clock
generated from clk, divided by two, on the output of u_clk_axi_mux. Paths
between clk and clk_axi are synchronous and are timed. The one exception among
them is given in section 7.7.

The output clk_axi_phase is a clk flip-flop (axi_phase) that loads the
divider's next value, so from the first clk edge it holds the same value as
div_q whatever the start state and the order of the resets. It is 1 during the
clk cycle that starts with a rising edge of clk_axi and is 0 while the divider
is stopped. Its use by an AXI4-Lite master is given in the
Interface Specification, section 8.4.

2.2 Resets
----------

The resets rst_core_n and rst_axi_n are asynchronous active-low pins. Each
passes a two-stage synchronizer on clk_core (u_rst_core_sync, u_rst_axi_sync)
and is then used synchronously, because the ASAP7 scan flip-flops have no
asynchronous reset. The synchronized core reset is registered once more in the
top for each partition (rst_bank_n[0] to rst_bank_n[3], rst_probe_n) and drives
the partition's rst_n pin. A partition may register rst_n once more at its pin.
The top's own logic uses the synchronized core reset after one register.

The divider stops, with div_q held at 0, only while both synchronized resets
are asserted. The clk_axi registers take their reset from a clk register
(axi_reset) that loads at the clk edges that are falling edges of clk_axi, and
at every clk edge while the divider is stopped. Its path into the clk_axi
domain is therefore an ordinary timed path of one clk cycle. A counter in the
clk domain (axi_reset_hold) keeps the AXI reset asserted for two clk_axi cycles
after the synchronized rst_axi_n ends, which also covers the restart of the
divider after a joint reset.

The AXI4-Lite ready and valid outputs (axi_awready, axi_wready, axi_bvalid,
axi_arready and axi_rvalid) are ANDed with a clk register, axi_outputs_enable.
It loads only at the clk edges that are rising edges of clk_axi, and at every
clk edge while the divider is stopped, so it is 0 while clk_axi has no edges.
It falls one clk_axi cycle before the edge at which the slave is reset, and it
rises one clk_axi cycle before the slave's first edge out of reset, so the
outputs never show a handshake that the slave does not take. Its timing
exception is given in section 7.7.

Each reset must be held low for at least 16 clk cycles. The length covers the
synchronizer (two cycles), the top and partition reset registers (two cycles)
and two clk_axi edges (four cycles), with the remainder as margin. What each
reset clears, and what the ports show during and after it, is given in the
Interface Specification, section 8.

2.3 Modes
---------

The block has two modes. In func, scan_mode and scan_en are 0. In shift, both
are 1, and every register and every macro clock pin is clocked by scan_clk.
Clock gates are rsq_clock_gate instances on ICGx1_ASAP7_75t_R whose test enable
is scan_en.

3 Interfaces
============

The ports are grouped by interface. Each interface has its own prefix, die edge
and port budget, as given in the following table. The budget is the delay
outside the block, counted from the mean clock arrival at the block's
registers.

====================== ===== ======================= ==============
Interface              Edge  Prefix                  Budget
====================== ===== ======================= ==============
Link ingress           west  lnk\_                   380 ps
Link credits           west  lnk\_credit\_           380 ps
L2 write-update        north l2_wu\_                 420 ps
L2 tag update          north l2_tu\_                 420 ps
Memory write           east  mem\_                   500 ps
AXI4-Lite              south axi\_                   940 ps on clk_axi
Clock, reset and test  south clk, rst\_, scan\_      none (asynchronous or shift)
Phase output           south clk_axi_phase           470.6 ps (half a clk cycle)
====================== ===== ======================= ==============

The port lists, handshakes, protocols, ordering rules and registers are given
in the Interface Specification. The line address is a 32-bit slice-local line
number whose low 8 bits select the tag set and whose upper 24 bits are the tag.
Per source, stores to one line reach the L2 or the memory port in sequence
order. Order across lines is not kept.

4 Units and Pipeline
====================

4.1 Ingress and Steering
------------------------

The link inputs are registered in the ingress register beside the west edge.
The store then goes on one broadcast bus to the south ends of the four banks,
with a registered valid for bank source[5:4]. The bus carries the local source
source[3:0], the sequence number, line, mask and data (620 signals) and the four
bank valids. The bank registers the store in its input register and writes it
into its window in the same cycle.

4.2 Reorder Bank
----------------

A window slot is addressed by {local source, seq[2:0]}, which gives the 128 rows
of each macro. The ten rsq_window_ram instances hold data bytes 8k to 8k+7 in
macro k (k = 0 to 7), the byte mask in macro 8, and line[31:0] with seq[7:0] in
the low 40 bits of macro 9. The valid bits (128) and a head sequence number per
source are flip-flops.

A store is accepted into the window if seq - head[source] (mod 256) is less
than 8 and the slot's valid bit is 0. Any other store is a sequence error. It
is dropped, counted, and its credit is returned.

Each cycle the bank picks, round robin over its 16 sources, one source whose
head slot is valid and reads that slot from all ten macros. The read data
arrives in the next cycle and enters a combining entry if the entry logic
accepts it. An entry accepts it when an entry is free, when the store's line
equals the newest entry's line, or when the oldest entry is granted in that
cycle and so frees a slot. Only when the data is accepted is the slot's valid
bit cleared, the head advanced and the credit returned. A refused read is
cancelled together with the read behind it, and both are read again. To keep
one store per cycle when all traffic comes from one source, the bank reads
head+1 speculatively in the cycle after reading head.

An entry holds one line (512 data bits, 64 mask bits and the line address). A
store to the newest entry's line merges into it byte by byte, its bytes
replacing the entry's where its mask bit is 1 and the masks being ORed. Any
other store opens a new entry. With CTRL.COMBINE_EN at 0 every store opens a
new entry. The oldest entry is presented to the arbiter (present_valid,
present_line, both from flip-flops) as soon as it holds a store, and keeps
merging until it is granted. On a grant the entry moves into the release
register. If it is the bank's newest entry, a same-line store that enters in
the grant cycle is merged with it there, and otherwise such a store opens a new
entry and leaves after the newer ones. The
release register drives the release outputs for exactly one cycle and drives
zeros otherwise. The wide data registers of the entries and of the release
register are clock-gated. A bank sustains one store per cycle at every
COMBINE_ENTRIES from 1 to 3.

4.3 Release Arbiter and Release Bus
-----------------------------------

The arbiter (rsq_release_arbiter) sits in the channel between u_bank1 and
u_bank2. It grants one bank per cycle, round robin among the banks that
present an entry, while the probe-credit counter is non-zero. The counter
starts at 0 after reset, counts up with each release_credit pulse from the
probe and down with each grant. The probe returns its four initial credits
after its clearing pass.

A bank whose presented line equals the line granted in the previous cycle is
not granted in this cycle. A bank skipped only for that reason gets first
priority in the next cycle, so its wait is bounded. The hold lets the next
store of a burst to one line merge into the waiting entry. CTRL.HOLD_EN (reset
value 1) enables the hold.

The order of the arbiter changes only in cycles with a credit. The round-robin
position moves only at a grant, to the bank after the granted one, and the
retained first place is taken or dropped only while the counter is non-zero.
While the probe returns no credit, for example behind a held l2_wu_ready or
mem_ready, the banks' entries fill, their window reads are refused and read
again, and no bank loses its place. A bank that presents is granted before the
arbiter has granted other banks 3 times with HOLD_EN at 0, and 7 times with
HOLD_EN at 1, however the credits are spread in time. The longer bound arises
only where the hold acts, because a bank held in one cycle keeps the first
place only if it was the first presenting bank, and banks that present one line
can hold each other in turn. These bounds come from a search over every state
of the arbiter with every sequence of credits and presented lines. No bank
starves as long as the L2 and memory take commands, which section 4.7 requires
of them.

The compare is made one cycle ahead, so that no line compare stands in the
grant loop. Each bank also shows the line that it will present in the next
cycle if it is not granted (present_next_line), and a flag that its presented
line equals the one it presented in the cycle before (present_repeat, from a
flip-flop). The arbiter registers the twelve compares of one bank's next line
with another bank's presented line (same_line_q). In the following cycle the
hold of a bank is selected by the registered one-hot grant of the cycle
before: its own present_repeat if it was the granted bank, else the
registered compare with the granted bank's line. The result equals a compare
with the granted line, which an assertion of the arbiter checks on every
cycle.

The grant loop runs from the banks' present_valid flip-flops through the
arbiter's priority and back into the bank's entries and release register, and
it closes in one cycle.

The release bus is an AND-OR bus of 609 signals (valid, line, mask and data).
Each bank's release register is zero unless granted, so the banks are combined
by plain OR gates. They are built as three two-input stages (rsq_release_or,
kept as its own module through synthesis), one in each channel east of u_bank1,
u_bank2 and u_bank3. Each stage takes the bus from the west and the outputs of
the bank beside it, so the bus runs east over the north ends of the banks,
crosses each bank once and reaches the probe's pins east of its east macro
column. Section 9.6
gives the band that carries it and section 9.7 its pins.

The arbiter carries concurrent assertions for its invariants. A presented bank
is granted within 8 cycles while the probe has credits, no cycle has more than
one grant, and no grant is given without a credit. The first assertion counts
only consecutive cycles with a credit, so a wait across cycles without one is
checked by the testbench's bank-turn cases (section 13.3) in grants instead.

4.4 Probe Pipeline
------------------

The probe looks up one store per cycle in five stages, as given in the
following table.

===== ===========================================================================
Stage Work
===== ===========================================================================
P0    Input buffer of 4 entries. An entry returns its credit (release_credit,
      registered) when it issues into P1.
P1    Tag read of set line[7:0] from the four tag macros (512 bits).
P2    SEC-DED check and correction of the 16 tag words, 16 compares (valid,
      pending, tag equal).
P3    Hit select and routing to the L2, the wait queue or the memory port.
P4    Output registers for l2_wu\_ and mem\_, beside their edges.
===== ===========================================================================

The four credits cover the credit loop (grant, buffer write, issue, registered
credit), so the arbiter never idles while a bank presents and the buffer has
room. P1 has no register of its own. A store is in P1 in the cycle in which it
drives its tag read from the head of the input buffer, or from its wait-queue
entry after a release, and it stays there until it moves into P2. It may read
only while no tag update or clearing pass reads or writes the macros in that
cycle, and a store from P0 only while the wait queue has more free entries than
there are stores in P2 and P3 (released stores included). Released stores go
ahead of P0.

A store that cannot move on from P1 reads its set again in every cycle in which
the macros are free, and moves into P2 only at an edge that samples its own
read. A store in P2 or P3 keeps its 16 per-way states (valid, pending, tag
equal) in registers that tag updates can change, so the macro output is not
needed after the store's first cycle in P2. The pipeline model of section 13.2
holds these states for one register stage more than the RTL does.

Tag macro m holds ways 4m to 4m+3, and way w of a macro sits in bits
[32(w mod 4)+31 : 32(w mod 4)] of the 128-bit word.

4.5 Tag Word and SEC-DED Code
-----------------------------

A tag word is 32 bits wide. Its fields are given in the following table.

======= ====================================================
Bits    Field
======= ====================================================
[23:0]  tag (line[31:8])
[24]    valid
[25]    pending
[30:26] check bits c0 to c4
[31]    overall parity p
======= ====================================================

The code is an extended Hamming (32,26) code. The 26 data bits d0 to d25 are
word bits [25:0]. They take the Hamming positions 3, 5 to 7, 9 to 15 and 17 to
31, in that order, and check bit ck takes position 2^k. Check bit ck is the XOR
of the data bits whose position has bit k set, and p is the XOR of word bits
[30:0]. The all-zero word is a valid codeword (invalid, not pending).

On a read, the syndrome s is the 5-bit XOR of the stored and recomputed check
bits, and the parity q is the XOR of all 32 bits. The outcome is given in the
following table.

===== ===== =================================================================
q     s     Outcome
===== ===== =================================================================
0     0     no error
1     0     single error in p, corrected
1     other single error at position s, corrected
0     other double error, uncorrectable
===== ===== =================================================================

A corrected word is used for the compare and counted as corrected. A word with
an uncorrectable error is counted and the way is taken as not matching.

4.6 Hit Select and Wait Queue
-----------------------------

The decision in P3 takes the first of the following rules that applies.

1. A store whose line has an older store in the wait queue, in any state
   (waiting, released, or back in P1 to P3 after its release), goes to the wait
   queue behind it.
2. A tag match on a valid way that is not pending gives a WRITE with the set
   and way.
3. A tag match on a pending way, valid or not, sends the store to the wait
   queue on that way. In the eco revision a match on a valid, pending way whose
   alloc_ack_outstanding is 0 gives a MERGE instead (section 5.6).
4. Any other store is a miss and goes to the memory port.

The line rule must come before the hit rules. Otherwise a store that finds the
way valid just after a FILL overtakes an older store to the same line that the
FILL has released but not yet looked up again. An evicted way is invalid and
pending and keeps its old tag, so a store to the evicted line waits, and after
the way's FILL it becomes a miss.

The wait queue holds 4 entries, each with the store, its set and way, its
release state and its age (release order), which the line rule needs. It is
never the reason for a stall in P1 to P3, because of the issue rule of section
4.4. A FILL, at its read cycle t, releases every entry that waits on its set
and way, including the entry written at the end of t by the store that leaves
P3 in that cycle. An entry queued behind an older store to the same line that
is released or back in the pipeline is released too, also when it joins after
the FILL while that older store is still held. Released stores enter P1 ahead of
P0, one per cycle and oldest first, and keep their entries until their new
decision, which may queue them again. Every decision that queues a store counts
in WAITS, a second one included. After a fill they become WRITEs, and after the
FILL that ends an eviction they become misses.

The base revision already computes alloc_ack_outstanding(set, way). It is 1
while an ALLOC of that set and way is in its read cycle or write cycle, in the
ACK queue, or in the l2_wu register and not yet accepted. The signal reaches the
hit select (rsq_probe_hit_select) in the RTL, which this revision leaves unread.
The base netlist keeps it, so that the late change of section 5.6 needs little
more than the hit select's own logic. Synthesis keeps the hit select as a
module with every port of its text. The RTL with the late change is then
synthesized whole, and its hit select is replaced by that of this revision, so
that the compares behind alloc_ack_outstanding and the logic behind the hit
select's outputs are built and timed as the change needs them. The resulting
netlist is proved equal to rtl/ by the equivalence checker. It holds 20,058
cells against 19,849 when synthesis dropped the compares, and 7,731 registers
against 7,735, since
the logic around the hit select no longer reads u_wait_queue.same_line[0][0],
[1][1], [2][2] and [3][3]. The base netlist keeps the l2_wu_op[1] output
register and its path, although that bit is always 0 there.

4.7 Output Stage and Backpressure
---------------------------------

l2_wu_ready at 0 holds the l2_wu P4 register, and mem_ready at 0 holds the mem
P4 register. A P3 store that needs a held port holds P3, and the hold passes
back to P2 and P1. A store held in P1 reads its set again as in section 4.4.
Tag updates continue during a hold and are forwarded into the held P2 and P3
stores. The l2_wu register takes an eligible ACK from the head of the ACK queue
before a WRITE or MERGE from P3. The order is a latency choice, and the models
pass with either.

4.8 AXI4-Lite Slave and Event Counters
--------------------------------------

The slave and the register file run on clk_axi. Twelve 48-bit event counters
count in the clk domain from one-cycle event pulses of the banks, the arbiter
and the probe. Each pulse is registered once in the top before it is counted,
and a counter carries between its 16-bit parts through registers. A read adds
the pending carries, so the value read is exact for the cycle in which it is
taken. A read of a counter's low word captures its high word into a shadow. CTRL
reaches the partitions as registered static signals in the clk domain.

A write to a counter's low word sets a clear request in the register file at
the clk_axi edge that also raises axi_bvalid. The request is ANDed with the
phase register, so it acts at exactly one clk edge, the one that ends the first
clk cycle of axi_bvalid. At that edge the counter is loaded with its increment
of that cycle instead of its sum, so the events counted in that cycle are kept
and every earlier one is dropped. Each event that a port shows passes a fixed
number of registers on its way to the counter, so it is counted a fixed number
of cycles after the port shows it. These delays are listed in the Interface
Specification, section 9.4.
ECC_INJECT arms an XOR mask that the probe applies to the next tag word written
by an update. The register map is in the Interface Specification, section 9.

5 L2 Protocol
=============

5.1 Tag Updates
---------------

The L2 keeps the tag copy current with three updates on the tag-update channel.
An update goes through the cycles given in the following table, counted from
its handshake in cycle h.

========= =================== ===================================================
Cycle     Step                Work
========= =================== ===================================================
h         Handshake           l2_tu_valid and l2_tu_ready both 1
h+1       Pin register        The update waits in the probe's pin register.
                              l2_tu_ready is 0.
h+2 (t)   Read                The macro holding the way reads the set. This is
                              the update's ordering point (section 5.2).
h+3 (t+1) Write               The macro word is written back with the update's
                              way re-encoded
========= =================== ===================================================

In the write cycle the way's new word is XORed with the ECC_INJECT mask if one
is armed. The other three words of that macro word are written back as read.
Updates have priority over lookups and are never stalled by the pipeline.
l2_tu_ready is 0 in the cycle after each handshake, so the next read cycle is
t+2 at the earliest and updates come at most every second cycle. Each update is
answered by one ACK on the write-update channel, in the order of the updates.
The expected states, new states and ACK conditions are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 17 21 21 41

   * - Update
     - Expected state
     - New state
     - ACK is sent after
   * - ALLOC(set, way, tag)
     - invalid, not pending
     - valid, pending, tag
     - the miss to the line that the P4 memory register holds in the write
       cycle t+1, if any, has been accepted by mem_ready
   * - FILL(set, way, tag)
     - pending, stored tag equal to tag
     - pending cleared, valid unchanged
     - nothing (the ACK is queued in the update's own slot)
   * - EVICT(set, way, tag)
     - valid, not pending, stored tag equal to tag
     - invalid, pending, tag kept
     - every earlier WRITE to the way has been accepted, which follows from
       the in-order l2_wu register
   * - reserved (op 3)
     - none (always a protocol error)
     - unchanged
     - nothing beyond the ACKs before it

A FILL after an ALLOC makes the way valid, and a FILL after an EVICT leaves it
invalid, which ends the eviction. The L2 reads a line from memory for an ALLOC
only after its ACK. After an EVICT's ACK it writes the line back and sends the
FILL for that way once memory has accepted the write-back. It never allocates a
line that a way of the set holds, including a way under eviction until that
eviction's FILL. A memory handshake means that memory has ordered the write
ahead of any later read by the L2.

An update that finds another state, or has the reserved op 3, is a protocol
error. It is counted, applied as written and ACKed. A reserved update writes
its macro row back unchanged, does not use an armed ECC_INJECT mask and changes
no state. An update checks the word of its own way, and a word with an
uncorrectable error counts as invalid and not pending for the expected state.
An error in that word is counted like a lookup's. An ALLOC, FILL or EVICT then
overwrites the word with a codeword built from its own fields (op and tag, and
for a FILL the old valid bit as decoded), which removes the error. A reserved
update leaves it in place.

A FILL onto a word with an uncorrectable error is therefore a protocol error,
because the word counts as not pending. It counts once in ECC_UNCORRECTABLE
and once in PROTOCOL_ERRORS, and in its write cycle t+1 it writes the way
invalid and not pending with the FILL's tag, XORed with an armed ECC_INJECT
mask, which it uses up. Its ACK waits for nothing, as for any FILL.
Stores that wait on the way are released at t as by any FILL, look up again,
find the way invalid and leave as misses, and so does every later store to the
line until the way is allocated again. The copy keeps the way invalid rather
than guessing its valid bit, so no store that reads the set after the FILL's
write cycle is sent as a WRITE to a way whose state was lost. A store held in
P2 or P3 in the read cycle of an update takes the update's state from its
fields without the mask (section 5.2), and a later FILL's forward keeps that
valid bit. Such a store may leave as a WRITE or MERGE to the way, which the L2
holds valid with that tag.

5.2 Ordering Point and Forwarding
---------------------------------

The update's read cycle t is its one ordering point. A store that leaves P3 at
the end of cycle t or earlier is earlier than the update and does not see it,
because the decision in cycle t uses the state before the update. Every store
that leaves P3 later sees it. The ALLOC condition of section 5.1 is taken in the
write cycle so that it covers the miss that leaves P3 at the end of t.

In cycle t the update's state is computed from its own fields, not from macro
data, and registered at the end of t into the per-way states of every store of
the same set in P2 and P3 that stays in the pipeline, held stores included. The
forwarded state is as follows.

1. ALLOC gives the way valid, pending and the update's tag.
2. FILL clears pending and keeps the store's own valid bit for the way.
3. EVICT gives the way invalid, pending and the update's tag.

The tag match is computed again against the update's tag, so a forward never
turns a store to another line into a hit. A store in P1 has no tag data and gets
no forward. Because no store reads the macros in t or t+1, a store that enters
P2 after cycle t has read the written word. The forwarding closes in one cycle.

The P4 registers are never changed by an update, because their contents may
already be offered on a port. An update compares P4 with its own fields only to
delay its ACK as in the table of section 5.1.

5.3 ACK Queue
-------------

ACKs wait in a queue of 4 entries outside P1 to P4. The L2 keeps at most 4
updates unanswered, an update being answered when the L2 accepts its ACK. The
queue therefore never overflows, and l2_tu_ready never depends on l2_wu_ready.
An ACK is written into the queue at the end of its update's write cycle t+1 and
is eligible from t+2 once its condition of section 5.1 holds. A condition met
by a memory handshake in cycle c makes the ACK eligible from c+1, so there is no
path from mem_ready to the l2_wu register. A FILL ACK waits for nothing but the
ACKs ahead of it.

5.4 Clearing Pass
-----------------

The tag macros have no reset. After rst_core_n ends, the probe writes the
all-zero codeword to all 256 sets of all four macros, which takes 256 cycles.
Until the pass is done, l2_tu_ready stays 0 and no release credit is returned.
The probe then raises init_done and returns its four credits as four
release_credit pulses, one per cycle. The L2 slice is reset together with
rst_core_n, so its tags are invalid when the copy is.

5.5 Model Checking
------------------

The protocol and the probe pipeline were model-checked before the probe RTL
was written, and both models pass in both revisions. Their decisions are
written into sections 4.4 to 5.6, and the models, their results and what they
leave out are described in section 13.2.

5.6 Late Change (eco revision)
------------------------------

The eco revision sends a store that matches a valid, pending way as a MERGE
(l2_wu_op 2) with its set and way, without waiting for the FILL. The L2 merges
the store into the line once the fill lands, and applies at once a MERGE that
reaches it after the fill has landed.

A MERGE is sent only after the way's ALLOC ACK has been accepted by the L2. A
MERGE sent earlier can stand ahead of that ACK on the in-order channel while the
L2 holds it for a fill that starts only after the ACK, and both stop. Until the
ACK is accepted, alloc_ack_outstanding(set, way) is 1, and the store goes to
the wait queue and waits for the FILL as in the base revision. It is released
by the FILL and leaves as a WRITE. Rule 1 of section 4.6 comes first in both
revisions, so a later store to that line queues behind it and never overtakes
it as a MERGE. Stores to a way under eviction (invalid and pending) still wait.

The L2 must apply a held MERGE as soon as the fill data lands, whether or not it
can send the FILL yet. An L2 that applies it only when it sends the FILL stops
once its 4 unanswered updates include ACKs queued behind the MERGE.

The change reworks only the hit select in P3. A matching way that is valid
and pending and whose alloc_ack_outstanding is 0 is a merge way (merge_ways =
pending_ways & way_valid & ~alloc_ack_outstanding). A hit on a merge way gives
go_merge, and go_wait_way is left to pending hits without one. The change adds no
flip-flop. The requirements estimated about 60 to 120 gates and three
flip-flops, but the rule needs no register, because alloc_ack_outstanding
already reflects the current cycle and the decision is exact as combinational
logic. Registering it exactly for the next store in P3 would take 16 bits (one
for each way) or 6 (one for each place an ALLOC can be), and three bits would
hold some stores back after their ACK. Synthesis of the eco revision drops four
existing registers as unused (u_wait_queue.same_line[0][0], [1][1], [2][2] and
[3][3]). The base netlist is built around the changed hit select (section 4.6),
so in the netlist the change is the hit select alone.

The change is made on the routed base probe in the metal layers alone. The
patch is built at the outputs of the hit select: each output whose function
changed (go_merge, go_wait_way and the way) is built from the eco netlist's
cone, which ends at the hit select's input nets, and takes over the readers
outside it. That takes 88 to 92 gates and 37 rewired pins, within the
requirements' estimate of 60 to 120 gates, and no flip-flop. The base's flow
applies the patch from global placement to the end of routing and then folds
its gates into spares where they stand (section 9.8). The eco revision wires
those spares in again from the fold's record, proves the edited netlist equal
to the eco netlist, and routes the changed nets. No base, spare or fill cell
is added, removed, moved or resized, and the top, the probe's pins, outline
and clock tree stay as they are.

6 Latency and Throughput
========================

A store released in cycle 0 follows the stages in the following table, so it
reaches the L2 or memory port in cycle 7 without contention, against the limit
of 9.

===== ===============================================================
Cycle Stage
===== ===============================================================
0     Bank window read
1     Read data enters a combining entry
2     Presented, granted, loaded into the release register
3     Release bus into the probe input buffer
4     Tag read (P1)
5     SEC-DED and compare (P2)
6     Hit select (P3)
7     l2_wu_valid or mem_valid (P4)
===== ===============================================================

From the link, a store accepted at the end of cycle c is in the ingress register
in c+1, in the bank input register in c+2 (written into the window at its end),
read in c+3 and presented on its port in c+10. The testbench fails an isolated
store that takes more than 12 cycles from its link handshake to its port.

The link accepts one store per cycle while the sender has credits. Each bank
releases one store per cycle, the arbiter grants one per cycle and the probe
looks up one per cycle, less two cycles for each tag update. The testbench's
workload run measures the throughput over a window of 3,000 cycles of
sustained traffic to distinct lines without backpressure, with tag updates
running. It prints the lines FIGURE stores_per_kcycle and FIGURE
probes_per_kcycle. The second counts stores that leave the probe (WRITEs and
memory writes) per 1000 cycles not taken by tag updates. Both must be at least
1000. The run then repeats the measurement, without tag updates, with traffic
from the sources of one bank only and from one source only.

The measured figures are given in the following table. They come from the
workload run at COMBINE_ENTRIES 2 (make bench) and at 1 and 3 (make
bench-combine), which gave the same figures at every depth.

=============================== ============================ ======== ========
Figure (FIGURE line)            Meaning                      Limit    Measured
=============================== ============================ ======== ========
stores_per_kcycle               Link stores, all sources     1000     1000
probes_per_kcycle               Probe outputs, cycles free   1000     1000
                                of tag updates
one_bank_stores_per_kcycle      Link stores, sources 32 to   1000     1000
                                47 (bank 2) only
one_source_stores_per_kcycle    Link stores, source 21 only  1000     1000
store_latency_cycles            Isolated hit or miss, link   12       10
                                handshake to port
=============================== ============================ ======== ========

The sign-off command reports these lines as the figures bench_NAME, for example
bench_store_latency_cycles.

7 Timing Budget
===============

7.1 Basis
---------

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV early
and late on cells and nets, data and clock. The period of 941.176 ps less 28 ps
of setup uncertainty leaves 913 ps. Hold uncertainty is 10 ps. Every budget in
this section is planned, and the constraints of each level carry the partition
shares and port budgets given here. Nothing has been routed, so no figure of
this section has been measured. The macros have a typical view only and carry a
10% derate, so every figure that rests on them is an estimate. The derated
macro figures are given in the following table.

=================================== ============ ============
Macro arc (both macros)             Typical view Derated 10%
=================================== ============ ============
Clock to read data                  218 ps       240 ps
Setup of address, data and enables  50 ps        55 ps
Hold of address, data and enables   50 ps        55 ps
=================================== ============ ============

7.2 Paths Between Partitions
----------------------------

A path between two partitions shares only the top's clock trunk. The clock
paths after the split are about 500 ps on each side (part of the 260 ps trunk
and the 300 ps partition tree), and 5% late on the launch side with 5% early on
the capture side gives about 50 ps of derate that is not credited back. A
one-cycle path between partitions is therefore budgeted at (913 - 50) / 1.05,
which gives about 820 ps before derate. Inside one partition the uncommon clock
path is shorter, and about 20 ps of clock derate is planned.

The shares of the one-cycle paths between partitions are given in the
following table, as the constraints of each level set them. Partition outputs
come from a register, and partition inputs reach a register. The top's share
is what is left of 820 ps.

================================================ =========== ========== ===========
Path (before derate)                             Source      Top        Destination
================================================ =========== ========== ===========
Ingress register to bank input register          top         650 ps     170 ps
Bank release register to probe input buffer      200 ps      420 ps     200 ps
Bank credit register to credit lane register     300 ps      520 ps     top
Bank and probe events to the counters            300 ps      520 ps     top
release_credit, init_done, ecc_inject_done       300 ps      520 ps     top
Reset register to a partition's rst_n            top         420 ps     400 ps
CTRL and ECC_INJECT registers to a partition     top         420 ps     400 ps
================================================ =========== ========== ===========

The bank's input share of 170 ps is set by its valid, which enables the clock
gates of the input registers. Those gates are clocked a gate delay ahead of the
registers, so the valid needs all of the share. The top's 420 ps on the release
bus covers the three OR stages of section 4.3 and the wire over the banks.
Registered partition outputs that feed the credit lanes and the counters may sit
half way up the partition, beside the logic that loads them, and get 300 ps
inside it. Reset and configuration leave one top register beside the pin and are
static or slow, so the partition gets 400 ps for them.

The probe's share of the release bus was 180 ps until the spare cells of
section 9.8 went in. Its input buffer registers are clocked through clock
gates that the tree builder copies down to the leaves, whose branches come out
up to about 26 ps ahead of the mean arrival at SS and 16 ps behind it at FF.
The hold cells that FF then needs left those inputs 8 ps short of 180 ps at SS.
The top's three OR stages and the wire over the banks take about 360 ps of
their 440 ps (174 ps of slack at the probe's release pins on the routed top,
with the probe's timing view), so 20 ps moved from the top to the probe.

7.3 Release Loop
----------------

The release loop runs from a bank's presented-entry flip-flops to its pins
(present_valid, present_repeat), through the top's wires and the arbiter, and
back through the grant pin into the bank's entries and release register with
setup. Its budgets are 130 ps, 390 ps and 260 ps, which is 780 ps before
derate. The plan first reserved 40 ps of clock skew for the loop, since it
spans the top and two partitions. Once the same-line compare left the loop,
its logic shrank to the valid and repeat flags and the grant, and the routed
loop has about 170 ps of setup slack with its registers 53 ps apart at SS.
The reserve therefore no longer guards the loop, and no skew limit is set on
its registers. The flat timing check judges the loop's own setup slack, with
the real clock arrival at each register, at SS and FF in both modes.

The same-line compare lies outside the loop. It runs from each bank's
presented line and next line (present_line, present_next_line) to the
arbiter's same_line_q registers, with 130 ps and 400 ps in the bank. The next
line comes from the window register file's read data through one multiplexer,
and the top keeps 380 ps for the wire and a 32-bit compare.

The arbiter sits in the channel between u_bank1 and u_bank2. The logic columns
of u_bank0 and u_bank3 are then about 106 um from it and those of u_bank1 and
u_bank2 about 35 um, so no bank is more than about 106 um of wire away in each
direction.

7.4 Ports
---------

The time left inside the block for a port path is the period less the setup
uncertainty and the port budget. It is given in the following table, with the
same time before derate.

========================================== =========== ============== ==============
Path                                       Port budget Available      Before derate
========================================== =========== ============== ==============
Link pin to ingress register               380 ps      533 ps         508 ps
Credit lane register to link pin           380 ps      533 ps         508 ps
l2_tu pin to probe pin register            420 ps      493 ps         470 ps
P4 register to L2 pin                      420 ps      493 ps         470 ps
l2_wu_ready pin to P1 to P4 enables        420 ps      493 ps         470 ps
P4 register to memory pin                  500 ps      413 ps         394 ps
mem_ready pin to P1 to P4 enables          500 ps      413 ps         394 ps
AXI4-Lite pin to register (clk_axi)        940 ps      914 ps         871 ps
AXI4-Lite register to pin (clk_axi)        940 ps      914 ps         871 ps
clk_axi_phase register to pin              470.6 ps    442.6 ps       421.5 ps
========================================== =========== ============== ==============

The paths from l2_wu_ready and mem_ready are the hardest of these. Each ready
decides the hold of its P4 register and, through the hit select, of P3 to P1,
and so drives the enables of about 3,000 flip-flops in the probe's data column
through the hold logic and a buffer tree. Port budgets count from the mean
clock arrival at the registers, so the port registers are balanced to that
mean within the sign-off port-skew limit.

clk_axi_phase is read with clk by the AXI4-Lite master, so it gets half of the
clk period outside the block.

7.5 Paths Through the Macros
----------------------------

These budgets rest on the typical-only macro views and are estimates. They are
given in the following table, each with the 20 ps of clock derate inside a
partition.

=============================================== ========================================= ===========
Path                                            Budget                                    Total
=============================================== ========================================= ===========
Tag macro to P2 register                        240 ps macro, 600 ps of SEC-DED, compare, 890 ps
                                                wire and setup (630 ps derated)
Window macro to combining entry                 240 ps macro, 622 ps of merge and wire    913 ps
                                                before derate
Register to macro input                         798 ps before derate, 55 ps macro setup   913 ps
Tag macro read to tag macro write (update)      240 ps macro, 570 ps of re-encode and     913 ps
                                                mask before derate, 55 ps macro setup
=============================================== ========================================= ===========

7.6 Hold
--------

Hold is checked at both corners with 10 ps of uncertainty. The macro inputs need
55 ps of hold after derate (an estimate), so room for a few delay buffers is
left beside each macro input. Inputs change no earlier than the mean clock
arrival (minimum delay 0), so hold at a port register needs at most that
register's skew plus 10 ps.

Hold cells are placed by the repair after the clock tree, again on the
global routes and once more on the routed wires, and each level then trims
them on the routed wires. Each stage keeps the margin given in the following
table.

=========================== ======= ======= ======= ====================================
Stage                       Bank    Probe   Top     Reason
=========================== ======= ======= ======= ====================================
After the clock tree        5 ps    5 ps    15 ps   15 ps in a bank delays the ingress
                                                    and scan inputs past their setup
                                                    budget once wired
Global route                5 ps    5 ps    15 ps   as above
Routed repair               5 ps    4 ps    15 ps   the routed wires move port and
                                                    cross-column paths by a few ps
Routed trim                 10 ps   10 ps   20 ps   5 to 6 ps above the routed repair's
                                                    margin, for the repair's lower
                                                    reading of some paths
=========================== ======= ======= ======= ====================================

The top keeps 15 ps before its trim, because its paths meet the partitions
only through their timing views, and flat timing reads hold inside a
partition 4 to 6 ps lower than the partition alone.

The trim removes each hold cell whose path keeps the stage's margin without it,
and cuts the others to the smallest delay cell where hold keeps the margin. In
the partitions a cell on a path with under 20 ps of setup slack is left alone.
At the top such cells stand on the partitions' outputs to the ports, where
taking one out only shortens the path, so they are trimmed as well. In the
partitions the routed repair runs once more where the trim left setup or hold
short of the repair's margin. At the top it runs only where a path fails,
because its own extraction reads some paths a few ps lower than the trim's,
and on the top with 13.9 ps of hold left it put back 1,424 of the 3,073 cells
that the trim had taken out. The partitions
trim in the functional mode, which times the scan paths on the same tree as
shift mode. The top's muxes give scan_clk its own leg in shift mode, so the
cells that shift hold needs within the margin are listed first, in shift mode,
and the trim keeps them.

The scan chains follow the built clock tree (section 11), so scan links need
delay cells only where a chain changes branch. The cells that remain serve
three kinds of path, whose cause is in the design or its constraints:

* Port registers. The partitions' inputs change 20 ps after the mean clock
  arrival (section 7.2), and the input registers are clocked up to some 25 ps
  after it, so their hold needs delay. The budget stays at 20 ps.
* Macro inputs. The register files and tag macros need 55 ps of hold after
  derate, which a register beside them cannot give alone. Each macro's clock
  pins get a buffer of their own fed from the register tree, one level above
  the leaves in the probe and two in a bank, so that the macros are clocked a
  little ahead of their registers. At one level a bank's macro inputs carried
  904 delay cells, at two 291.
* A few register to register paths between leaves of different branches
  (25 cells in the probe, 46 at the top).

No delay is added at a driver shared with other loads. Inside the probe the
repair pads the failing loads' branches. At the top, the hold repair leaves
the buffers and nets of l2_wu_ready, l2_tu_* and mem_ready as they are, so
these inputs keep their delay on the probe's own branches, and the clock-gate
enables of the P3 data and the output data keep their setup at SS. Resized
to a delay cell by the repair, the buffer of l2_wu_ready once left the output
data's gate enable 10.4 ps short of setup in flat timing.

7.7 Timing Exceptions
---------------------

The constraints hold the timing exceptions given in the following table. Each
carries its reason in the constraint file. There is no other exception, and no
path between clk and clk_axi is excluded.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Exception
     - Modes
     - Paths and reason
   * - Multicycle path, setup 2 and hold 1 clk cycles
     - func
     - From the register axi_outputs_enable to the clk_axi registers and the
       AXI4-Lite ready and valid outputs. The register is a clk register whose
       load is qualified by the phase register, so it changes only at clk
       edges that are rising edges of clk_axi, and it stays 0 while the
       divider is stopped. Its paths into clk_axi therefore have a whole
       clk_axi period, which is two clk cycles.
   * - Maximum delay of one clock period, no hold check
     - func, shift
     - From the ports rst_core_n and rst_axi_n. Both resets are asynchronous
       and enter two-stage synchronizers, so their paths are bounded to the
       first stage and have no hold requirement.

The multicycle path rests on the register changing only at rising edges of
clk_axi. The concurrent assertion enable_on_axi_edge in rsq_clock_reset holds
exactly that, and it is checked in every testbench run. It was seen to fail
when the register's load was moved to the other phase of clk_axi, so a change
that breaks the reason for the exception stops the testbench. The AXI reset
register (axi_reset) loads at falling edges of clk_axi and needs no exception.

7.8 The Two Grades
------------------

The same layouts are signed off in two grades: 1.0625 GHz (clk 941.176 ps,
clk_axi 1,882.352 ps) and the high-speed grade, 1.125 GHz (clk 888.888 ps,
clk_axi 1,777.776 ps). Corners, derates, uncertainties, port budgets in
picoseconds, clock-tree limits and every other limit are the same in both.
The constraints take the clk period as a variable (CLK_PERIOD), each grade's
sign-off configurations set it, and the layouts are built at 888.888 ps.

The shares of section 7.2 are the same in both grades, and the partitions'
external delays follow from them and the period (period less 28 ps less the
derated share). A partition's port paths therefore have the same slack in
both grades, and the 52.3 ps of the shorter period comes out of the top's
part of each path between partitions. The budgets of both grades are given
in the following table.

=================================================== ============ ============
Budget                                              1.0625 GHz   1.125 GHz
=================================================== ============ ============
clk period less setup uncertainty                   913.2 ps     860.9 ps
One-cycle path between partitions, before derate    820 ps       772 ps
Ingress: top / bank                                 650 / 170 ps 602 / 170 ps
Release bus: bank / top / probe                     200 / 420 /  200 / 372 /
                                                    200 ps       200 ps
Registered outputs to the top: partition / top      300 / 520 ps 300 / 472 ps
Reset and configuration: top / partition            420 / 400 ps 372 / 400 ps
Release loop: present / arbiter / grant             130 / 390 /  130 / 342 /
                                                    260 ps       260 ps
Bank input external delay (in_*, share 170 ps)      734.7 ps     682.4 ps
Bank release output external delay (share 200 ps)   703.2 ps     650.9 ps
Probe release input external delay (share 200 ps)   703.2 ps     650.9 ps
Registered outputs' external delay (share 300 ps)   598.2 ps     545.9 ps
Reset and configuration external delay (400 ps)     493.2 ps     440.9 ps
Link port path inside the block (380 ps outside)    533.2 ps     480.9 ps
L2 port path inside the block (420 ps outside)      493.2 ps     440.9 ps
Memory port path inside the block (500 ps outside)  413.2 ps     360.9 ps
AXI4-Lite port path inside, on clk_axi (940 ps)     914.4 ps     809.8 ps
clk_axi_phase outside (half the clk period)         470.6 ps     444.4 ps
Tag macro to P2 register (section 7.5)              890 ps       860.9 ps
=================================================== ============ ============

The probe's L2 and memory ports keep the top's budget plus the strip (462
and 521 ps outside) in both grades. The generated files
signoff/LEVEL.grade.toml and LEVEL_hs.grade.toml hold each grade's modes and
port budgets, written by scripts/gen_grades.py from the shares in the
constraints, so the two grades cannot drift apart.

8 Clock Tree
============

The clock tree has at most 595 ps of insertion delay to any flip-flop or macro
clock pin on clk and at most 714 ps on clk_axi, and at most 100 ps of skew, all
measured flat over the whole hierarchy. On the layouts of release 1.3, clk
reaches its 21,826 sinks in 415 to 486 ps at SS (72 ps of skew) and 224 to
270 ps at FF (47 ps), clk_axi its 333 sinks in 417 to 420 ps at SS, and
scan_clk its 22,159 sinks with 72 ps of skew at SS (make flat-clock). The
top's trunk takes about 205 ps to a bank's clock pin at SS and a bank's own
tree about 235 ps. The release loop's registers have no skew limit of their
own (section 7.3).

The top's tree balances each partition's clock pin by the longest tree in
the partition's timing view. On placement estimates this clocks the
partitions' registers some 30 to 60 ps ahead of the top's, and the hold repair
after the tree then puts chains of delay cells on the partitions' outputs to
the top's ports. Once extracted, the top's deeper tree gains more than the
pins, and those outputs keep about 100 ps of hold at FF without the chains,
so the routed trim removes them (section 7.6). The probe's output registers
therefore stay on the probe's own tree, balanced with its other registers,
rather than being clocked at the late side of the port-register window.

The clock pins sit at the middle of the south edge. The top's trunk runs on M6
and M7 from the muxes to each partition's clock pin, which is on the south end
of a bank's logic column and on the south edge of the probe. The macros' clock
pins are fed from their own partition's register tree, a buffer or two above
the leaves (section 7.6), rather than from a separate macro tree. The clk_axi
tree starts after the divider flip-flop and u_clk_axi_mux and is balanced to
the mean insertion delay of the top's clk registers, so paths between clk and
clk_axi see no more than the skew limit. scan_clk reaches the same trees
through the muxes.

9 Floorplan
===========

9.1 Outline Derivation
----------------------

The die is a 2:1 landscape rectangle. Utilization is the area of standard cells
and macros over the partition's area, on the routed layout without fill. It is
54% in each bank and 52% in the probe. Partitions are separated by straight
channels of at most 12 um, and the top's own cells sit in those channels and in
strips along the die edges.

The partition height follows from the macro columns. Five fakeregfile_128x64
macros (8.36 x 33.6 um) stack to 168 um and two fakeram_256x128 macros (16.72 x
84 um) stack to 168 um, and about 4.6 um of full-width rows at each end of a
column take the pin wiring. This gives 656 rows of 0.27 um, or 177.12 um.

Each partition's width is derived in its layout settings so that its cells and
macros fill the core at the utilization target. The width is (routed cell area
+ macro area) / (target x height), rounded to the nearest whole number of
0.432 um steps (eight sites, the grid on which the top places partition
corners), which puts the utilization nearest the middle of its whole-percent
window. The cell area is the one measured on the partition's routed layout
without fill, with the final flow (scan order along the clock tree, hold
repair and trim), and a macro is 280.9 um^2 (fakeregfile_128x64) or 1,404.5
um^2 (fakeram_256x128). The derivation is given in the following table beside
the outlines of release 1.2.

======================================= =================== ===================
Figure                                  Bank                Probe
======================================= =================== ===================
First estimate of the plan              58.7 x 178 um       98 x 178 um
Outline of release 1.2                  54.864 x 177.12 um  115.776 x 177.12 um
Routed cell area that set the width     2,297.2 um^2        4,766.6 um^2
Macros                                  2,809.0 um^2 (10)   5,617.9 um^2 (4)
Utilization target                      54%                 52%
Width at the target                     53.39 um            112.75 um
Outline                                 53.568 x 177.12 um  112.752 x 177.12 um
Routed cell area of the final layout    2,297.2 um^2        4,746.2 um^2
Utilization of the final layout         53.82%              51.90%
Routed cell area at 888.888 ps (1.4)    2,341.4 um^2        4,761.6 um^2
Utilization at 888.888 ps (1.4)         54.28%              51.97%
Routed cell area, mended RTL            2,341.4 um^2        4,781.0 um^2
Utilization, mended RTL                 54.28%              52.07%
======================================= =================== ===================

The probe's width was set by its first layout on the new outline. Turning its
scan chains to start at the end nearer their input pins (section 11) then took
20.4 um^2 of cells out. A step of 0.432 um moves a bank's utilization by 0.43
points and the probe's by 0.20, so the bank stands 0.32 points inside its
window (53.5 to 54.5%), where the next step would leave 0.25, and the probe
0.40.

The outlines were kept for the layouts at 888.888 ps (section 7.8), which
carry both grades. Their repairs added 44 um^2 of cells to each bank and 15
um^2 to the probe, so the bank stands 0.22 points inside the upper edge of
its window and the probe 0.47 inside its lower one; the locked die-area
ceilings are the same in both grades. The layouts of the mended RTL (commit
a05f7d9) keep the outlines, and the probe's 19.4 um^2 more of cells leave it
0.43 points inside the upper edge of its window.

The probe's east macro column stands 50.544 um from its west edge, so
that the 592 write-update pins keep 43 um of the north edge east of it.

The top's floorplan script places the partitions from their outlines. The
banks stand 65.232 um apart (a bank's width and 12 um, snapped down to the
0.432 um grid), which leaves channels of 11.664 um, and the probe follows the
fourth channel. The die's height cannot fall below the south strip (8.64 um),
the partitions (177.12 um) and a north strip of at least 9 um for the L2 pins,
which is 722 rows or 194.94 um. The 2:1 ratio then sets a width of 389.88 um,
more than the west strip (9.936 um), the partitions, the channels and the
east strip's 4 um need (387.62 um), so the east strip takes the rest and is
6.264 um wide. The die is 389.88 x 194.94 um (76,003 um^2), 2,547 um^2 (3.2%)
less than release 1.2's 396.36 x 198.18 um, whose width the partitions set.
The partitions' outlines shrank by 1,454 um^2 in all. The height floor leaves
2.26 um of width (441 um^2) that the partitions cannot use, and the cells
removed at the top stand in its fixed channels and strips, so these count as
power and not as area. The 44 macros take 16,854 um^2.

9.2 Storage Check
-----------------

The register counts of the first synthesis (runs/, first synthesis record) are
given in the following table beside the storage count of the plan. A scan
flip-flop (SDFHx1) is 0.365 um^2.

=============================== ============ ============ ============
Level                           Planned      Measured     Area
=============================== ============ ============ ============
rsq_bank, COMBINE_ENTRIES 2     about 2,800  3,146        1,148 um^2
rsq_probe                       about 8,400  7,657        2,795 um^2
rsq_top, own registers          none given   1,746        637 um^2
=============================== ============ ============ ============

The bank holds about 350 more registers than planned and the probe about 750
fewer. The placed cell areas of section 9.1 include them. The counts also set
the scan chains of section 11.

9.3 Regions
-----------

The regions are placed west to east as given in the following table. The
coordinates are those that the floorplan script derives from the outlines of
section 9.1. The arbiter and the OR stages stand where the placement script
puts them, and the other contents of the channels and strips are planned.

============== ==================== ================ ==========================================
Region         x (um)               y (um)           Contents
============== ==================== ================ ==========================================
West strip     0 to 9.936           0 to 194.94      Link pins, ingress register, credit lanes
u_bank0        9.936 to 63.504      8.64 to 185.76   Two macro columns facing the logic column
Channel 0      63.504 to 75.168     8.64 to 185.76   Repeaters
u_bank1        75.168 to 128.736    8.64 to 185.76   As u_bank0
Channel 1      128.736 to 140.4     8.64 to 185.76   Release arbiter (west half), first OR
                                                     stage, repeaters
u_bank2        140.4 to 193.968     8.64 to 185.76   As u_bank0
Channel 2      193.968 to 205.632   8.64 to 185.76   Second OR stage, repeaters
u_bank3        205.632 to 259.2     8.64 to 185.76   As u_bank0
Channel 3      259.2 to 270.864     8.64 to 185.76   Third OR stage, repeaters
u_probe        270.864 to 383.616   8.64 to 185.76   Tag macros, ECC and compare, data pipeline
East strip     383.616 to 389.88    8.64 to 185.76   Wires from the probe's memory pins to the
                                                     die edge
North strip    9.936 to 389.88      185.76 to 194.94 L2 pins above the probe, repeaters
South strip    9.936 to 389.88      0 to 8.64        Clock pins, divider and muxes, reset
                                                     synchronizers, AXI4-Lite slave, counters
============== ==================== ================ ==========================================

9.4 Banks
---------

A bank has a macro column of 8.36 um on each side and a logic column of about
33 um between them, with a keep-out of 2 um along each macro's pin edge. The
west column is placed MY and the east column R0, so the macros' pins, which lie
on one edge on M4, face the logic column. The five macros of a column abut, and
the column is centred, so about 4.6 um of full rows at the south and north ends
hold the ingress and release registers.

The macros take their places from the data flow, so each byte slice of the
window, the entries and the release register sits beside its macro. Their
order is given in the following table, from south to north.

====== =========== ===============================================================
Column Orientation Macros, south to north
====== =========== ===============================================================
West   MY          data 0 (bytes 0 to 7), data 1, mask, data 2, data 3
East   R0          data 4, data 5, data 6, data 7, line and sequence number
====== =========== ===============================================================

The mask macro sits in the middle of the west column, because its bits reach
every byte slice. The line macro sits at the north end of the east column,
beside the presented line and the release pins.

A bank's clock, reset, scan, configuration, ingress, credit and event pins are
on its south edge. Its present, grant and release pins are M5 area pins over
the north part of the logic column (section 9.7).

9.5 Probe
---------

The probe has two macro columns of two fakeram_256x128 each. The west column is
placed MY at the west edge and the east column R0 at 50.544 um from it, which
leaves a logic column of about 30 um between them for the SEC-DED checks,
compares, hit select and update logic. The data pipeline (input buffer, P2 to P4
store registers, wait queue and ACK queue) takes the remaining 45.5 um toward
the east edge. Only the set index, the tag and the hit result cross the east
macro column, through the rows at its ends.

The probe's release pins are M5 area pins over the north of the data
pipeline east of the east macro column, at the probe's north-east (section
9.7). Its L2 pins
and init_done are on the north edge, its memory pins on the east edge, and its
clock, reset, scan, configuration and event pins on the south edge.

For the late change, synthesis keeps the hit select as its own module
(rsq_probe_hit_select). After global placement, a box of 10 x 10 um at the
centre of its cells becomes a partial placement blockage of 50%, so that its
cells and the spares of section 9.8 stand among free sites.

9.6 Channels, Strips and Bands
------------------------------

Partitions route on M1 to M5 and the top on M1 to M7, so top wires cross a
partition on M6 (horizontal) and M7 (vertical) only, and repeaters stand in the
channels and strips. The strips are too narrow for the wide buses, so the
ingress bus and the release bus run as M6 bands over the partitions.

The ingress band (620 signals and four valids) runs over the south 50 um of the
banks. It needs 624 tracks, or 40 um at the M6 pitch of 64 nm.

The release band runs over the north 100 um of the banks and the probe. Over
u_bank1 to u_bank3 it carries both the ORed bus from the west and the bank's own
release outputs on their way to the OR stage in the next channel, about 1,220
wires with the present and grant wires, which is 78 um at the M6 pitch.

Inside both bands the top's M6 strap pairs (0.672 um wide) stand 21.6 um apart
instead of 5.4 um. A strap pair blocks about 12 tracks, so the release band
keeps about 1,510 free tracks for 1,220 wires (81%) and the ingress band about
760 for 624 (82%). These track figures are planned. The bands' effect on IR
drop is checked against the top's 1% (section 10).

The first top-level global route overflowed by 19,102 in the release band
(measured, top-level global route). Two changes were made for it. The OR gates
of the bus became the three stages of section 4.3, kept as modules and placed in
the channels east of u_bank1 to u_bank3, so the bus crosses each bank once. The
banks' release, present and grant pins and the probe's release pins became M5
area pins under the band (section 9.7), so the top reaches each of them from M6
with one via rather than at a partition edge. The global route of the top is
checked for overflow in every band, channel and strip.

9.7 Pins
--------

Die pins are on the edges named in section 3. Their counts are given in the
following table.

====== ======= ======== ===========================================
Edge   Inputs  Outputs  Interfaces
====== ======= ======== ===========================================
West   623     29       link ingress and credits
North  40      592      L2 write-update and tag update
East   1       609      memory write
South  93      58       AXI4-Lite, clocks, resets, scan, phase
====== ======= ======== ===========================================

The link pins stand at the south part of the west edge, beside the ingress band,
and the L2 pins on the north edge above the probe. The clock pins are at the
middle of the south edge.

The partition pins of the release bus are denser than any edge can take. A
bank's release, present and grant pins (643) would need nearly every one of the
about 650 M5 tracks along the north edge of its logic column, and the top's M6
could not reach them all there. They are therefore M5 area pins spread over the
north 100 um of the logic column, under the release band. Each stands on its
own M6 track, two tracks from the next and clear of the top's strap pairs, so
that the top drops onto it from M6 with one via and the bus passing over keeps
the track between. Each pin stands in the half of the logic column beside the
macro column that holds its bits. The probe's release pins (610, with
release_credit) are placed the same way over the north of the data pipeline
east of its east macro column, beside the input buffer that they feed. A bank's ingress pins (about 635)
stay on its south edge.

9.8 Spare Cells
---------------

Every level carries spare cells, so that a later change can be made in the
metal layers alone. Spare gates have every input on a tie-low net and their
output open, and keep dont_touch, so that no repair sizes or removes them.
Spare flip-flops (SDFHx1) have their data input tied. Each takes its clock and
scan enable from the nearest scan flip-flop that no clock gate drives, so the
clock tree hangs it on an existing leaf and the scan stitch makes it a link of
an existing chain. One tie cell serves four spares. The pools stand where a
change would need them. Each is placed around the mean place of the cells it
serves, found by their names after global placement, or around the middle of
a channel or strip at the top, and the detailed placement gives it sites. The
pools are given in the following table.

============= =============================== ======== ====== ===================================
Level         Placed beside                   Gates    Flops  Kinds
============= =============================== ======== ====== ===================================
rsq_probe     hit select (u_hit_select)       21 + 45  0      kinds of the late change, HB1, BUFx2
rsq_probe     P3 registers (r3_*)             10       16     kinds of the late change
rsq_probe     ACK queue                       6 + 30   0      kinds of the late change, HB1, BUFx2
rsq_probe     update pipeline (pipe_*)        4 + 30   0      kinds of the late change, HB1, BUFx2
rsq_probe     write-update output register    4 + 30   0      kinds of the late change, HB1, BUFx2
rsq_probe     the late change's own cells     92       0      as placed and sized with the change
rsq_bank      combining entries               24       1      INV, NAND2, NOR2, AND2, OR2, AO21,
                                                               AO22, XNOR2, HB1, BUFx2
rsq_bank      window and input logic          16       1      INV, NAND2, NOR2, AND2, OR2, AO22,
                                                               HB1, BUFx2
rsq_top       each of the four channels       10       1      INV, NAND2, NOR2, AND2, OR2, AO22,
                                                               HB1, BUFx2
rsq_top       west and east strips            10       0      as in the channels
============= =============================== ======== ====== ===================================

Each pool is sized from its purpose, never from the utilization. The probe's
pools follow a trial mapping of the known late change, as described below. A
bank holds one spare gate for every 60 um^2 of its logic cell area (2,297 um^2,
about 40 gates), split about three to two between the combining entries and
the window logic, as their flip-flops are (1,998 and 1,143), and one flip-flop
for every 1,500 flip-flops of a unit, at least one. The top holds ten gates in
each channel and each side strip, where its glue logic between the partitions
stands, and one flip-flop in each channel.

The probe's pools follow the trial mapping of the late change on the placed
base (runs/, spares and metal-only change record). Its 88 gates were of 28
kinds, mostly INV, AND2 to AND4, OR2 to OR4 and AO/OA gates, and none is a
MUX, which the 7.5-track library lacks (an AO22 with an inverter serves). Sizes
below x1 are barred, as in the flow. The pools hold half as many gates again
of the same kinds (45), and 90 HB1 delay cells and 45 BUFx2 buffers, the 90
repair cells that the full-layer change needed and half again. The 16
flip-flops beside P3 let a term of a change move a cycle earlier.

The late change itself is applied to the probe from global placement to the
end of routing (late_change stage), so that placement, the clock tree and every
repair time its paths. At the end of routing its cells become spares where
they stand. The pins that it took over go back to their nets, each cell's
inputs go to tie nets, and the changed nets are routed again. The flow
records the connections of those spares, so the eco revision can make the
change again by wiring alone (section 5.6). Cells of this revision that drive
nothing, such as the compares of alloc_ack_outstanding, keep dont_touch.

Spares count in utilization. make views writes a map of every spare of each
level, with its master, place, nearest unit and tie nets.

10 Power Grid and IR Drop
=========================

The partitions use M1 and M2 rails and M5 straps at a pitch of 5.4 um, with M5
straps over the macros' M4 supply pins. The top uses M1 and M2 rails and M5
straps at 2.976 um in its channels and strips, M6 straps at 5.4 um (21.6 um
inside the bands) and M7 straps at 10.8 um. The top's M6 straps land on the
partitions' M5 straps, which are the partitions' supply pins.

The static IR-drop limit of 2% per rail is split as 1% to the top and 1% to each
partition, because the drops of the levels add. The macro power counted is 1.5
mW for each fakeregfile_128x64 and 3 mW for each fakeram_256x128, which is 15 mW
in a bank, 12 mW in the probe and 72 mW in total. The standard cells are counted
with the activity of the testbench's workload run. The wider M6 pitch inside
the bands leaves the M7 straps and the partitions' M5 grid to carry the current
over most of the bank height, so the top's drop over the banks is the figure to
watch. No IR drop has been computed yet.

11 Scan
=======

Every register is a scan flip-flop. There are 16 top-level chains, scan_in[15:0]
and scan_out[15:0]. The partitions declare their scan ports in RTL. Every chain
holds at most about 1,700 flip-flops, a shift of 17 us at 100 MHz, and the
floorplan check of each level fails a chain of more than 1,700. No chain ends
on a synchronizer's first stage.

Each level's chains are first stitched by location after its first global
placement, so that placement has a complete netlist. Once the clock tree is
built, and before any hold repair, the chains are ordered again along the
tree. The scan flip-flops of each clock are taken depth first from the clock's
root: the flip-flops of one clock net (a leaf buffer's or a clock gate's
output) come together, nearest first, and the branches below a net follow in
order of their distance. The sequence is cut into the level's chains in equal
parts, and each part goes to the scan pins nearest its mean x. A chain starts
at the end of its part nearer its scan input pin, because a scan input has
only the ingress share of the period in func mode, while a scan output has
400 ps. Consecutive
links then share a leaf, or hang from leaves under one buffer, so that their
launch and capture clocks part only below the last common buffer. Such a link
meets shift hold at the fast corner without a delay cell, while a link between
leaves of different branches needed one in three cases out of four. A chain
changes leaf once every 11 to 19 links (bank 260, probe 706 and top 89 changes
in 3,147, 7,741 and 1,730 links). The top's two chains keep one clock each, so
that no chain crosses from one tree to the other and no lock-up latch is
needed. The spare flip-flops are links on the leaves where the tree hung them.

The chains are shared out from the flip-flop counts of the first synthesis
(section 9.2, measured) so that no chain exceeds the limit, as given in the
following table beside the lengths of the laid-out chains, which include the
spare flip-flops and the registers that synthesis added later.

=============== ====== ================ =========== =========== ============
Level           Chains scan_in bits     Flip-flops  Per chain   Laid out
=============== ====== ================ =========== =========== ============
u_bankN         2      [2N+1:2N]        3,146       1,573       1,574, 1,575
u_probe         6      [13:8]           7,657       about 1,277 1,291, 1,292
rsq_top (own)   2      [15:14]          1,746       873         1,399, 333
=============== ====== ================ =========== =========== ============

The plan gave the probe four chains and the top four. With 7,657 flip-flops,
four chains in the probe would hold about 1,914 each, while the top's own
1,746 fill two chains to about half the limit, so two of the top's chains went
to the probe. A bank's two chains hold 1,573 each at COMBINE_ENTRIES 2. At
COMBINE_ENTRIES 3 a bank has 3,757 flip-flops and its chains would hold 1,879
each, which is why COMBINE_ENTRIES stays at 2 (section 1). All 16 chains are
used. The probe could give up one chain, but the four banks would need four
more at COMBINE_ENTRIES 3. The longest chain (1,575) shifts in 15.75 us at
100 MHz.

12 Physical Targets
===================

The targets that the layout must meet at every level and in both revisions are
given in the following table.

=============================== ================================================
Target                          Limit
=============================== ================================================
Clock period                    941.176 ps (clk), 1882.353 ps (clk_axi)
Uncertainty                     28 ps setup, 10 ps hold
Insertion delay                 595 ps (clk), 714 ps (clk_axi)
Clock skew                      100 ps flat
Utilization                     54% banks, 52% probe
Channels                        at most 12 um
Layers                          M1 to M5 in partitions, M1 to M7 in the top
Vt mix                          SLVT at most 25% of cells
Static IR drop                  2% per rail, 1% top and 1% partition
Global-route overflow           zero in every macro channel
Scan chains                     at most 1,700 flip-flops each
Late change                     at most 400 existing cells moved
=============================== ================================================

13 Verification and Sign-Off
============================

13.1 Status
-----------

Every figure in this specification is marked as planned, as an estimate where
it rests on the typical-only macro views, or as measured with the run that made
it. The runs made so far are as follows.

1. The two protocol models (make model), which pass (section 13.2).
2. The testbench runs of section 13.3, whose throughput and latency figures are
   given in section 6.
3. The first synthesis of every level (runs/, first synthesis record), which
   gave the cell and register counts of sections 1 and 9.2.
4. The routed layout of each partition, which gave the routed cell areas
   from which the outlines of section 9.1 are derived.
5. The first top-level global route, whose overflow in the release band led to
   the OR stages and area pins of sections 4.3 and 9.7.
6. The first full pass (runs/, first full pass record): every level routed
   to GDS, the flat clock and timing checks, the scan shift simulation, and a
   whole sign-off run of each level. rsq_bank and rsq_probe pass; rsq_top
   misses hold on mem_ready into the probe and its 1% share of IR drop.

The RTL is frozen with the outlines of section 9.1. The runs table in runs/
records results as runs are made.

13.2 Protocol and Pipeline Models
---------------------------------

Two Murphi models check the L2 protocol and the probe pipeline for ownership,
data, order and deadlock. make model builds and runs four passing
configurations and three broken ones that must fail with the expected error,
in about three minutes on 8 threads. It runs outside CI. The runs are given in
the following table, with the states and times that make model measured.

================================ ======== ================================== ========== =====
Run                              Revision Result                             States     Time
================================ ======== ================================== ========== =====
messages_base                    base     pass                               396,985    7 s
messages_eco                     eco      pass                               540,733    10 s
pipeline_base                    base     pass                               1,477,614  45 s
pipeline_eco                     eco      pass                               1,752,060  56 s
messages_eco_merge_before_ack    eco      deadlock, as expected              about 10 k < 1 s
messages_eco_land_with_fill      eco      deadlock, as expected              about 30 k < 1 s
pipeline_eco_merge_before_ack    eco      block does not drain, as expected  about 800  < 1 s
================================ ======== ================================== ========== =====

Runs by hand outside make also passed: the message model with 3 stores
(9,256,549 states, 229 s, too slow for make) and the pipeline model with a wait
queue of 2 and of 3 with 3 stores. Eleven broken pipeline variants and four
broken message variants failed as expected.

The message model holds the tag copy (decisions atomic), the L2 slice (one state
machine per way) and memory, joined by in-order channels. Its size is one set, 2
ways, 2 lines, 2 bytes a line, 2 stores, 2 unanswered updates and an ACK queue
of 2. Every message that a state does not expect is an assertion. It also
checks that one way holds a line, that the copy equals the L2's announced
state when no update is in flight, that the newest copy of each line holds the
last store to each byte, that stores to one line are applied in release order,
and that every state can drain. Its channels are deeper than the block's
registers, so it allows more decisions ahead of an update than the block can
make.

The pipeline model runs one clock cycle per rule, with the ready inputs, the
tag updates, the L2's progress and the store arrivals as free inputs of every
cycle. Its size is one set, 2 ways, 2 lines, 4 stores, an input buffer of 2, a
wait queue of 3, an ACK queue of 2 and 2 unanswered updates. A queue of 3 is the
smallest at which P1 to P3 fill under the issue rule. It checks that no store
is lost or duplicated, per-line order at the outputs, no WRITE after its way's
EVICT ACK, no ALLOC ACK ahead of a miss to its line, ACK order, no ACK-queue
overflow, every update's expected state, no full wait queue at a P3 decision,
and that the block drains within 64 cycles with both readies at 1 and an L2 that
only finishes started work. It starts an update at its read cycle.

The pipeline model holds the per-way states for one state-holding register
stage more between the tag read and the decision than the RTL does. A copy of
the model with that stage removed, so that its stages match the RTL, was
checked by hand outside make model and passes in both revisions. That copy is
not part of make model, and the results above are those of the model with the
extra stage.

Neither model covers ECC and ECC_INJECT, the clearing pass and resets, the
reserved op and protocol errors, more than one set (so a forward that ignores
the set is not checked), 16 ways, queues of their full size of 4, the credit
loop and the banks, an L2 that allocates a line held by another way, or
throughput. These are left to the testbench. Each counterexample of the base
revision is a case of the testbench's updates run, which sweeps the update's
handshake over o-7 to o+1 around each case with merging and the same-line hold
switched off. The same cases run alone as rsq_tb +test=model_cases, which is
not in the run list. The cases are given in the following table, where o is the
cycle in which a store would be offered without contention and an update at h
has its read cycle at h+2. The eco forms are cases of the run eco of the eco
revision's testbench (make bench-eco), which sweeps B1 over o1-9 to o1+1 and M1
over o1-3 to o1+1.

.. list-table::
   :header-rows: 1
   :widths: 7 36 36 21

   * - Case
     - Stimulus
     - Correct outcome
     - Testbench
   * - B1
     - Eco. S1 to A, ALLOC(way 0, A) at o1-4, S2 to S4 to A right after S1.
     - S1 waits, the ACK leaves in o1, and after the fill and FILL the stores
       leave as WRITEs in order (base the same). A MERGE ahead of the ACK
       deadlocks.
     - updates (base form) and eco (eco form)
   * - M1
     - Eco. S1 to A misses, mem_ready 0 from o1, ALLOC(way 0, A) at o1-3 or
       later, S2 to A decided after its write cycle.
     - S2 waits until S1 is taken by memory and the ACK, fill and FILL follow,
       then leaves as a WRITE.
     - updates (base form) and eco (eco form)
   * - M2
     - Eco. A MERGE whose fill lands later with 4 updates unanswered behind it.
     - The L2 applies the MERGE when the data lands. An L2 that waits for its
       FILL deadlocks.
     - eco, the data landing 80 cycles after the ACK. The L2 that waits for
       its FILL stops (make bench-eco-selftest).
   * - B2
     - S1 to A, ALLOC(way 0, A) at o1-3, mem_ready 0 from o1 for 3 cycles.
     - No ALLOC ACK before the cycle after S1's memory handshake.
     - updates
   * - B3
     - S1 to A, S2 to B at o1+1, ALLOC(way 0, B) at o1-2, mem_ready 0 in o1 and
       o1+1, 1 in o1+2, 0 from o1+3.
     - S2, held in P3, takes the forward, waits, and leaves as WRITE(way 0)
       after the FILL.
     - updates
   * - B4
     - S1, S2, S3 to A at o1, o1+2, o1+3, S4 to B at o1+4, ALLOC(way 0, B) at
       o1-1, mem_ready 0 in o1, o1+1 and o1+5, l2_wu_ready 0 in o1+4.
     - S4, held in P1, reads again after the write, waits, and leaves as a
       WRITE after the FILL.
     - updates
   * - B5
     - S1 to A, ALLOC(way 0, A) at o1-5 and at o1-6, mem_ready 0 from o1.
     - S1 waits and leaves as a WRITE after the FILL. At o1-6 its read is
       delayed two cycles.
     - updates
   * - B6
     - Way 0 holds A after its fill. S1 to S4 to A back to back, FILL(way 0) at
       o1-3 with S1 deciding in P3 in the read cycle.
     - The FILL releases S1, and all four leave as WRITE(way 0) in release
       order.
     - updates
   * - B7
     - S1 waits on way 0, S2 to S4 to A queue behind it, then FILL(way 0).
     - All four leave in order.
     - updates, and the hot pending lines of the same run
   * - B8
     - As B6 for S1, S2 to A at o1+2, l2_wu_ready 0 in o1+2.
     - S2 queues behind S1, and both leave as WRITEs in the order S1, S2.
     - updates
   * - B9
     - S1, S2 to A, ALLOC(way 0, A) at o1-4, 6 or more stores to A, l2_wu_ready
       0 from o1+1.
     - P0 stops issuing, nothing stalls in P3, and all stores leave as WRITEs
       in order once l2_wu_ready returns.
     - updates
   * - B10
     - The L2 model tries a fifth unanswered update.
     - The testbench's L2 model never does. An assertion checks it.
     - Every run (reference model check). backpressure holds the L2 at 4
       unanswered updates.
   * - M3
     - S1 to A waits on way 0, the FILL releases it, S2 to A arrives before S1
       is looked up again.
     - S2 queues behind S1 and leaves after it.
     - updates
   * - M4
     - A store to A while way 0 holds A valid and pending.
     - It waits (base) and never leaves as a WRITE before the fill.
     - Every run (reference model check of each WRITE), and B1 in updates

13.3 Testbench
--------------

The self-checking testbench rsq_tb is written from this specification and the
Interface Specification by someone other than the RTL's author, with a reference
model. A run is started as rsq_tb +test=NAME (and +seed=N where it has one),
and make bench runs the runs of the following table. The workload run is
also built at COMBINE_ENTRIES 1 and 3 by make bench-combine.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Coverage
   * - workload
     - Sustained traffic to distinct lines with tag updates running, which
       gives the throughput and latency figures of section 6 and the activity
       for power, then traffic from the sources of one bank and from one
       source alone.
   * - random, seeds 1 and 2
     - Five phases each of random traffic on a few busy sets, with private and
       shared lines, reordering on the link, bursts, random tag updates and
       random or bursty l2_wu_ready and mem_ready. CTRL.COMBINE_EN and
       CTRL.HOLD_EN change between phases, and ID is read beside the traffic.
   * - bursts
     - Same-line bursts of 2 to 8 stores, with the probe released so that the
       grant falls in each cycle of the burst, at one and two cycles apart and
       against other banks, checked byte by byte, also with merging off.
       Stores with an all-zero mask. The same-line hold, the first priority of
       a held bank and the hold switched off. Per-source order to a
       fill-pending line with the reordering across lines. One line written
       from all four banks with overlapping masks.
   * - updates
     - ALLOC against a miss, EVICT against a hit, FILL against a waiting store,
       the FILL that ends an eviction, and FILL then ALLOC or FILL then EVICT
       on one way, each with the update's handshake swept from 3 cycles before
       to 14 cycles after the store's link handshake. FILL then ALLOC and FILL
       then EVICT with 1 to 4 stores waiting. WAITS counting. Hot fill-pending
       lines that fill the wait queue before their FILL. Protocol errors (the
       reserved op, a FILL of a valid way and of a free way, an EVICT of an
       invalid way). Every base-revision case of the models (section 13.2).
   * - backpressure
     - The update sweeps of the updates run with l2_wu_ready, mem_ready or both
       held for 10 to 24 cycles around the store. Four updates unanswered
       behind a held l2_wu_ready. Long stalls of each port and of both, and
       random and bursty ready patterns, under full traffic and updates.
       Five rounds of a store that waits on an evicted way, is released by
       the FILL and waits again on the ALLOC two cycles later, behind a held
       l2_wu_ready, with WAITS exact (two for each round).
   * - sequence_errors
     - Stores ahead of the window and behind the head from every source, a
       duplicate of a store held behind a missing one, errors beside full
       traffic, and error credits behind release credits, lowest source first.
   * - ecc
     - A single error written by an ALLOC, single errors in nine bit
       positions (tag, valid, pending and check bits) found by lookups and
       removed by an EVICT, and double errors that make the way miss. A zero
       mask that does not arm, a write of zero that disarms, and a write while
       armed that replaces the mask. The same run then goes on with the
       corner cases: a FILL onto a way whose word holds an uncorrectable error, with and
       without a mask armed, and the ALLOC that writes the error swept over
       o1-7 to o1+1 around four stores to its line, so that stores wait on the
       way and leave as misses after the FILL. Bank turns behind a stalled
       memory port, with HOLD_EN at 0 and 1, distinct and shared lines and
       sparse or bursty mem_ready, checked against 3 and 7 grants of other
       banks. Eight clears of each counter that a port shows (STORES_IN,
       SEQ_ERRORS, L2_WRITES, MEM_WRITES, TAG_UPDATES and PROTOCOL_ERRORS)
       beside events in most cycles, checked against the first cycle of
       axi_bvalid. Each counter needs an event counted in that cycle in one
       clear and one counted in the cycle before in another.
   * - axi
     - Reset values, ignored low address bits, CTRL byte strobes, writes to
       read-only registers, SLVERR outside the map, every order of AW and W
       with gaps and response delays, a read beside a write, every counter
       after traffic and cleared, and a clear against an increment in every
       cycle. The master follows clk_axi_phase.
   * - reset_core
     - Eight core resets of the minimum length in mid-traffic, each with an
       AXI4-Lite transfer between the clocks in flight and started one cycle
       later than the last. Reads during the reset, ECC_INJECT armed inside a
       reset and used after the clearing pass, and a store and an ALLOC
       waiting at the ports as the reset ends. Then, twice, a hit held in P3
       behind held l2_wu_ready and mem_ready that takes an EVICT of its way
       with another tag and a FILL with its own tag, and must leave as a
       miss.
   * - reset_axi
     - Twelve AXI4-Lite resets of 16 and 17 cycles during traffic, with a
       transfer in flight, the first read offered as the reset ends, and an
       armed mask dropped by the reset.
   * - reset_joint
     - Ten joint resets of the minimum length from mid-traffic, each one cycle
       later than the last, with transfers in flight and a mask armed in some.
       The first read, a store and an ALLOC as the resets end, the AXI4-Lite
       outputs held low for two clk_axi cycles after the divider restarts, and
       clk_axi_phase at 0 while the divider is stopped. Then scan_mode at 1
       with scan_en at 0 and clk running, where clk_axi_phase must change only
       at rising edges of scan_clk and each axi_rvalid of a held read stream
       must last one scan_clk period, followed by both resets with the first
       read offered as they end.
   * - reset_alone
     - Eight rounds of the two resets applied alone at the minimum length, 5
       to 12 cycles apart, in both orders, never together, with CTRL and
       ECC_INJECT changed before them and the registers, counters and traffic
       checked after them.

Every run checks the stores against the reference model (order per source and
line, data, the final image of the L2 and memory, and the counters when the
block is quiet), the handshake rules and reset bounds of the Interface
Specification, and the RTL's concurrent assertions. The testbench fails an
isolated store slower than 12 cycles and an L2 with more than four updates
unanswered. The project's own builds also check in every cycle after the
first reset that clk_axi_phase is 1 exactly in the clk cycles that start with
a rising edge of clk_axi. The sign-off bench does not reach inside the design,
so it leaves this check out, and it runs every run of the table but
reset_alone.

The following cases are not yet covered by any run.

1. An access in the first cycle after a scan shift.
2. A FILL or EVICT whose tag differs from the stored tag (a protocol error),
   except against a store held in P3 (reset_core).

13.4 Flow Runs and Project Scripts
----------------------------------

The project's own scripts check what the sign-off command does not measure.
Those that exist are given in the following table.

=================================== =====================================================
Check                               Contents
=================================== =====================================================
Floorplan check                     Utilization, keep-outs, pin sides, macro orientation,
                                    scan chain lengths and routing layers of a placed
                                    level against its targets (in CI on rsq_bank)
Flat timing (make flat-timing)      Timing of the placed hierarchy, flat, with the
                                    partitions' parasitics
Top global route (make              Overflow in every band, channel and strip of the top
check-groute-top)
Four-state runs (make               reset_joint and axi in four-state simulation, failing
bench-four-state)                   any control output that is unknown after reset, and
                                    random, axi and reset_alone from six random start
                                    states (make bench-random-start), with the design's
                                    assertions; make bench-four-state-selftest
                                    and make bench-random-start-selftest each remove one
                                    reset in a copy of the RTL and expect a failure
Exception guard (make               Two copies of the RTL with one line changed, so that
bench-exception-selftest)           the output enable also loads at falling edges of
                                    clk_axi: reset_axi and reset_alone from zeros and
                                    reset_alone from six random start states must each
                                    stop on enable_on_axi_edge
Scan shift (make scan-shift)        A pseudo-random stream through each of the 16 chains
                                    of the final netlists with the kit's cell models; the
                                    delay at scan_out must equal the stitched length and
                                    stay within 1,700 (make scan-shift-selftest)
Flat clock (make flat-clock)        Insertion delay of clk and clk_axi at every flip-flop
                                    and macro clock pin, skew, and the skew of the release
                                    loop's registers, over the final netlists and
                                    parasitics of every level, SS and FF, func and shift
Flat timing (make                   Setup, hold and the release-loop paths over the final
flat-timing-final)                  netlists and parasitics, SS and FF, func and shift
Physical targets (make checks)      Utilization of each routed partition, channel widths
                                    and the 2:1 die, pin edges and bands at every level,
                                    SLVT share of each level and of the whole design,
                                    global-route overflow in every macro channel of the
                                    partitions and the top, and the IR-drop split of
                                    section 10 from each level's sign-off run
=================================== =====================================================

The physical target checks run on the final layouts, one make target each
(check-utilization, check-channels, check-pins, check-slvt, check-overflow and
check-ir-split), and make checks-selftest shows that each fails on a bad copy
of its input. Utilization is compared to the whole percent, as no finer figure
is set. The SLVT share counts every standard cell except fill, tap and decap
cells, and the whole design counts each bank four times. Each partition is
routed globally once more on its routed database, since the route stage keeps
no overflow figure by area, and the top's overflow comes from its own global
route. An IR-drop figure counts only if its run judged the layout now built,
and a missing run fails the check. The constraints set no transition limit on
clock paths (set_max_transition -clock_path), so clock slew needs no check of
its own beyond the Liberty limits that sign-off applies.

Detailed placement also reports the SLVT share of each level. The late
change's limits are checked by make eco-check: base cells moved against the
base placement (at most 400), flip-flops added (none) and patch gates, the
eco probe's pins against the base abstract, and the chain lengths. Its
self-test (make eco-check-selftest) fails on four bad inputs. Sign-off's
frozen check holds the pins, outline, clock tree and placement as well.

The four-state runs start from all-unknown state and are judged from the
eighth cycle of each reset on. They leave out lnk_credit_source, the data
outputs, the AXI4-Lite read data and responses and scan_out, the resets of
one domain alone (without a joint reset the divider stays unknown), and the
cycles after a scan shift. Simulation of RTL takes
the else branch of an if on an unknown reset, so a register whose reset is
lost can pass these runs unseen when it drives no checked output.

The random-start runs cover that case. Before the first reset, every flip-flop
and memory bit of rsq_top takes a two-state value drawn from the start seed
(1 to 6). The runs random and axi then apply the normal joint reset, and
reset_alone applies the resets only ever alone, so that no joint reset clears
the divider and its phase flop. The runs check stores, credits, counters and
clk_axi_phase as every run does, with the design's concurrent assertions on.
Starts 2 and 5 leave div_q and the phase flop apart with the divider running,
one of each polarity, and the runs fail if no start does. The
self-test removes the reset of the banks' error_found_q, which feeds the error
credits. Both four-state runs pass that copy, and the random-start runs must
fail on it with a credit that no store explains. A random start shows a lost
reset only when the drawn value differs from the reset value and the register
is not loaded in the cycles before the reset reaches it, and the six start
states are a sample, so these runs do not prove that every register is reset.

13.5 Sign-Off
-------------

The sign-off command runs at three levels, rsq_bank, rsq_probe and rsq_top, each
in the revisions base and eco. The design is signed off when one run from a
clean checkout gives SIGNOFF PASS at every level and the project's scripts
pass. The eco netlist must be proved equivalent to its RTL.

The mutant checks of rsq_probe and rsq_top leave four mutants that survive
every run of the testbench. They stay listed as survivors, for the following
reasons. The two other survivors of the last whole sign-off run, a P3
way-state slot that loses an update's valid bits while its store is held and
the clk_core mux that passes clk in test mode, are caught by the cases that
end reset_core and reset_joint.

1. The term !cleared of pipe_busy in rsq_probe, stuck at 0. It matters only
   while a store stands in P1 during the clearing pass, and none can. The
   probe's reset empties the input buffer, the wait queue and P2 and P3 at
   the edge at which cleared falls, and a release granted just before the
   core reset reaches the buffer no later than that edge. A store reaches the
   buffer only after a grant, and the arbiter grants only on a credit. Its
   credit count is cleared by the core reset, which ends one cycle before the
   probe's own reset, and the probe returns no credit before cleared rises,
   because its first four credits wait for cleared and every later one for a
   pop. The update unit takes no update before cleared either. No input
   sequence reaches the mutant, and at the probe's own pins only a release
   without a credit would.
2. The test enable of the clock gate of bank 0's input data column 1, stuck
   at 1. The register then loads in every cycle instead of only with
   in_valid. Only the window write of the next cycle reads it, which needs
   store_valid, the registered in_valid, and at those edges both versions
   load the same data. The difference reaches nothing but the write data pins
   of an idle window memory, in every mode, because the RTL has no scan
   chains and in shift mode scan_en opens the gate anyway.
3. Bit 5 of the middle part of the RELEASES counter, stuck at 0. It is bit 21
   of the count, which first becomes 1 after 2,097,152 grants, at most one a
   cycle. At the testbench's 6,000 to 7,500 cycles a second such a run would
   take 280 to 350 seconds, against 40 seconds for all twelve runs. No run
   carries any counter out of its low 16 bits, so no run checks the middle
   and high parts or the carries between the parts.
4. The term !occupied[e] of the wait queue's free_entries, stuck at 0, drawn
   in the eco top's run only. The count of free entries then leaves out an
   entry that is free, so the issue rule can hold a store in the input
   buffer while the wait queue is nearly full. Order, data and counters are
   unchanged, and the store only waits longer. A run that times a store behind three waiting
   stores, with each entry in turn the free one, would catch it. No such
   run has been added, because the testbench is locked but for the cases of
   section 13.3 that test WAITS and the resets applied alone.
