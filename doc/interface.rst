=======================================
Tazawa-RSQ Interface Specification
=======================================

1 Conventions
=============

Tazawa-RSQ takes remote stores from the link, returns link credits, sends
write-updates and ACKs to one L2 slice, takes tag updates from it, writes misses
to the memory side and serves an AXI4-Lite register file. This document gives
what is seen at those ports and registers. The design behind them is in the
Specification.

Every port is synchronous to clk except the following. The AXI4-Lite ports are
synchronous to clk_axi, which is clk divided by two inside the block. The scan
ports are used in shift mode on scan_clk. The resets rst_core_n and rst_axi_n
are asynchronous. A cycle is a clk cycle unless stated otherwise. "Cycle c"
means the clk cycle that ends with the clk edge that samples the signals, so a
transfer in cycle c is seen as valid and ready both 1 at the end of c.

Data byte i is data[8i+7:8i] and mask bit i belongs to byte i. A line address
is a 32-bit slice-local line number. Its bits [7:0] are the set and its bits
[31:8] are the tag, and {tag, set} means the line with that tag and set.

The port budget is the delay outside the block. For an input it is the latest
arrival after the mean clock arrival at the block's registers, and for an output
it is the time the receiver needs before the next edge. The minimum delay of
every input is 0. Every output comes from a register. The AXI4-Lite ready and
valid outputs pass one AND gate with a clk register after their clk_axi
register.

2 Top-Level Ports
=================

2.1 Clock, Reset and Test
-------------------------

The clock, reset and test ports are given in the following table.

============== === ===== ========== =====================================================
Port           Dir Width Budget     Meaning
============== === ===== ========== =====================================================
clk            in  1     clock      Core clock, 941.176 ps
scan_clk       in  1     clock      Shift clock, 10 ns, asynchronous to clk
rst_core_n     in  1     async      Core reset, active low
rst_axi_n      in  1     async      AXI4-Lite reset, active low
scan_mode      in  1     static     1 selects scan_clk at both clock roots
scan_en        in  1     shift      Shift enable, also the clock gates' test enable
scan_in        in  16    shift      Scan chain inputs
clk_axi_phase  out 1     470.6 ps   1 in the clk cycle that starts with a rising edge of
                                    clk_axi (section 8.4)
scan_out       out 16    shift      Scan chain outputs
============== === ===== ========== =====================================================

In func mode scan_mode and scan_en are 0. In shift mode both are 1. The 16
chains, their split over the partitions and their lengths are given in the
Specification, section 11.

2.2 Link Ingress
----------------

The link ingress ports are on the west edge and are given in the following
table.

============== === ===== ========== =====================================================
Port           Dir Width Budget     Meaning
============== === ===== ========== =====================================================
lnk_valid      in  1     380 ps     A store is offered
lnk_source     in  6     380 ps     Source, 0 to 63. Bits [5:4] select the bank.
lnk_seq        in  8     380 ps     Sequence number of the store within its source
lnk_line       in  32    380 ps     Line address
lnk_mask       in  64    380 ps     Byte mask
lnk_data       in  512   380 ps     Data
lnk_ready      out 1     380 ps     1 whenever the core is out of reset
============== === ===== ========== =====================================================

2.3 Link Credits
----------------

The credit ports are on the west edge and are given in the following table.
Lane N carries the credits of bank N, which serves sources 16N to 16N+15.

================== === ===== ========== ===============================================
Port               Dir Width Budget     Meaning
================== === ===== ========== ===============================================
lnk_credit_valid   out 4     380 ps     Bit N is 1 when lane N returns one credit in
                                        this cycle
lnk_credit_source  out 24    380 ps     Bits [6N+5:6N] give the full source of lane
                                        N's credit, {N, local source}
================== === ===== ========== ===============================================

2.4 L2 Write-Update
-------------------

The write-update ports are on the north edge and are given in the following
table.

============== === ===== ========== =====================================================
Port           Dir Width Budget     Meaning
============== === ===== ========== =====================================================
l2_wu_valid    out 1     420 ps     A command is offered
l2_wu_op       out 2     420 ps     0 WRITE, 1 ACK, 2 MERGE (eco revision only), 3 never
                                    sent
l2_wu_set      out 8     420 ps     Set of the store (WRITE, MERGE) or of the update
                                    (ACK)
l2_wu_way      out 4     420 ps     Way of the store or of the update
l2_wu_mask     out 64    420 ps     Byte mask of the store, 0 for an ACK
l2_wu_data     out 512   420 ps     Data of the store, 0 for an ACK
l2_wu_ready    in  1     420 ps     The L2 accepts the command
============== === ===== ========== =====================================================

2.5 L2 Tag Update
-----------------

The tag-update ports are on the north edge and are given in the following
table.

============== === ===== ========== =====================================================
Port           Dir Width Budget     Meaning
============== === ===== ========== =====================================================
l2_tu_valid    in  1     420 ps     An update is offered
l2_tu_op       in  2     420 ps     0 ALLOC, 1 FILL, 2 EVICT, 3 reserved
l2_tu_set      in  8     420 ps     Set
l2_tu_way      in  4     420 ps     Way
l2_tu_tag      in  24    420 ps     Tag of the line, for all three ops
l2_tu_ready    out 1     420 ps     The block accepts the update
============== === ===== ========== =====================================================

2.6 Memory Write
----------------

The memory write ports are on the east edge and are given in the following
table.

============== === ===== ========== =====================================================
Port           Dir Width Budget     Meaning
============== === ===== ========== =====================================================
mem_valid      out 1     500 ps     A write is offered
mem_line       out 32    500 ps     Line address
mem_mask       out 64    500 ps     Byte mask
mem_data       out 512   500 ps     Data
mem_ready      in  1     500 ps     Memory accepts the write
============== === ===== ========== =====================================================

2.7 AXI4-Lite
-------------

The AXI4-Lite ports are on the south edge, synchronous to clk_axi, and are given
in the following table.

============== === ===== ========== =====================================================
Port           Dir Width Budget     Meaning
============== === ===== ========== =====================================================
axi_awvalid    in  1     940 ps     Write address valid
axi_awaddr     in  12    940 ps     Write byte address
axi_awprot     in  3     940 ps     Ignored
axi_awready    out 1     940 ps     Write address ready
axi_wvalid     in  1     940 ps     Write data valid
axi_wdata      in  32    940 ps     Write data
axi_wstrb      in  4     940 ps     Write byte strobes
axi_wready     out 1     940 ps     Write data ready
axi_bvalid     out 1     940 ps     Write response valid
axi_bresp      out 2     940 ps     Write response, 0 OKAY or 2 SLVERR
axi_bready     in  1     940 ps     Write response ready
axi_arvalid    in  1     940 ps     Read address valid
axi_araddr     in  12    940 ps     Read byte address
axi_arprot     in  3     940 ps     Ignored
axi_arready    out 1     940 ps     Read address ready
axi_rvalid     out 1     940 ps     Read data valid
axi_rdata      out 32    940 ps     Read data
axi_rresp      out 2     940 ps     Read response, 0 OKAY or 2 SLVERR
axi_rready     in  1     940 ps     Read data ready
============== === ===== ========== =====================================================

3 Handshakes
============

Every channel except the credits uses a valid/ready handshake. A transfer takes
place in each cycle in which valid and ready are both 1. The rules are as
follows.

1. Once the block raises l2_wu_valid or mem_valid, it keeps the valid at 1 and
   the payload unchanged until the transfer. The only exception is a core reset,
   which drops the valid without a transfer.
2. The L2 keeps l2_tu_valid at 1 and the update unchanged until the transfer.
3. l2_wu_ready and mem_ready may be 0 for any number of cycles and may depend
   on the valid. The receiver must accept every command in finite time.
4. lnk_ready is 1 whenever the core is out of reset, so a store is taken in every
   cycle in which lnk_valid is 1.
5. l2_tu_ready is registered. It is 0 during the core reset and the clearing pass
   that follows it, and 0 in the cycle after each accepted update. It does not
   depend on l2_tu_valid or on l2_wu_ready.
6. A credit is a one-cycle pulse on its lane and cannot be refused.
7. The AXI4-Lite channels follow the AXI4-Lite rules. The master must not wait
   for a ready before raising its valid.

No output depends on an input in the same cycle, so no combinational loop can
form through the block.

4 Link Protocol
===============

4.1 Stores and Credits
----------------------

After a core reset the sender holds 8 credits for each of the 64 sources, and
the next sequence number of every source is 0. Each store uses one credit of
its source and carries that source's next sequence number, which then
increments modulo 256.

The block returns one credit for each store that leaves its window slot into a
combining entry, and one for each store dropped as a sequence error. Each lane
returns at most one credit per cycle. A credit for a released store goes first,
at a fixed delay after the store leaves its slot, so credits for released
stores go out in the bank's release order. Credits for dropped stores wait in a
counter per source and go out, lowest local source first, in cycles in which
the bank has no released store to judge. They are therefore delayed while the
bank releases a store in every cycle. With no released store to judge, a
dropped store's credit goes out 6 cycles after the store's link transfer. A
sender that uses a credit from the cycle after its pulse sustains one store per
cycle from one source.

A store whose sequence number lies in the window is held until the stores
before it have arrived, and then released in sequence order. The block has no
time-out. A missing sequence number holds its source until the next core reset,
so the sender must send every sequence number.

4.2 Window and Sequence Errors
------------------------------

Each source has a head, the sequence number of its oldest store not yet
released, which starts at 0. A store is accepted into the window when
(seq - head) modulo 256 is less than 8 and its slot ({local source, seq[2:0]})
holds no store. Any other store is a sequence error. A store outside the window
(behind the head or more than 7 ahead of it) and a second store with the same
sequence number as a waiting one are both sequence errors. A sequence error is
handled as follows.

1. The store is dropped and never reaches the L2 or the memory port.
2. SEQ_ERRORS counts it.
3. A credit for its source is returned.

A store sent without a credit is a sender error. It is still taken, and is
either accepted or dropped by the rule above. If more than 8 credits for
dropped stores of one source wait at once, which only such a sender can cause,
the excess is not returned.

4.3 Combining
-------------

A bank merges consecutive released stores to one line, whatever their sources,
into one combining entry. The merged entry leaves as one command whose mask is
the OR of the stores' masks and whose data holds, for each byte, the byte of the
last store that wrote it. With CTRL.COMBINE_EN at 0, every store leaves as its
own command. A store with an all-zero mask is handled like any other store.

4.4 Latency
-----------

A store accepted at the link in cycle c, which is not held by other traffic,
is in the ingress register in c+1, in the bank input register in c+2, and is
read from the window in c+3. Its command is offered (l2_wu_valid or mem_valid)
in c+10 without contention. An isolated store is offered no later than c+12.

4.5 Turns Between Banks
-----------------------

The four banks share the probe and take turns. A bank asks for a turn from
cycle c+5 for a store whose link transfer was in cycle c and whose earlier
stores of the same source have all left the window, and it keeps asking while
it holds such a store. When l2_wu_ready or mem_ready holds commands back, the
probe stops taking stores, which then wait in the banks, and as the ports take
commands again the banks are served in turn. The wait is bounded in turns, not
in time. While a bank asks, at most 3 turns of other banks come before its own,
or at most 7 with CTRL.HOLD_EN at 1. More than 3 occur only where the
same-line hold acts, that is where a line is presented again right after its
turn, by the same bank or by another. No bank starves as long as the ports take
commands. Each turn gives one command, and with CTRL.COMBINE_EN at 0 and stores
that all miss, the memory port shows the commands in the order of their turns.

5 L2 Write-Update Channel
=========================

5.1 Commands
------------

The write-update channel carries the commands given in the following table. The
L2 applies them in the order in which it accepts them.

======== ===== =================================================================
Command  l2_wu Meaning
         _op
======== ===== =================================================================
WRITE    0     Write the bytes whose mask bit is 1 into the line held in (set,
               way). The way holds the line's tag and is valid and not pending.
ACK      1     Answer to the oldest unanswered tag update, with that update's
               set and way. Mask and data are 0.
MERGE    2     Eco revision only. Merge the bytes whose mask bit is 1 into the
               line of (set, way), whose fill is pending, once the fill has
               landed. A MERGE that reaches the L2 after the fill has landed is
               applied at once.
(none)   3     Never sent.
======== ===== =================================================================

5.2 ACK Rules
-------------

Every accepted tag update is answered by exactly one ACK, in the order of the
updates. An update is answered when the L2 accepts its ACK. The L2 must keep at
most 4 updates unanswered, and the block holds up to 4 ACKs so that l2_tu_ready
never waits for l2_wu_ready. A fifth unanswered update breaks this contract,
and the block's behaviour is then not specified.

Each update has one ordering point, its read cycle, which is two cycles after
its transfer. For an update transferred in cycle h, a store first offered on
its port in cycle h+3 or earlier was looked up before the update and does not
see it, and every store offered later sees it. An ACK is offered only after the
condition in the following table holds.

======== ==========================================================================
Update   ACK offered after
======== ==========================================================================
ALLOC    Every miss to the line offered on the memory port in cycle h+3 or
         earlier has been accepted by mem_ready, and at least one cycle has
         passed since that acceptance
FILL     Nothing beyond the ACKs before it
EVICT    Every WRITE to the way offered in cycle h+3 or earlier has been accepted
         by l2_wu_ready (the channel is in order)
Reserved Nothing beyond the ACKs before it (op 3)
======== ==========================================================================

The guarantees that follow from these rules, and that the L2 relies on, are as
follows.

1. After the ACK of ALLOC(set, way, tag) is accepted, no store to line {tag,
   set} is offered on the memory port until the FILL that ends the next eviction
   of that way has been transferred. The L2 reads the line from memory only
   after that ACK, so the line it reads holds every earlier miss.
2. After the ACK of EVICT(set, way) is accepted, no WRITE to (set, way) is
   offered until a FILL of that way that follows a later ALLOC of it has been
   transferred. In the eco revision a MERGE to (set, way) may be offered once
   the ACK of that ALLOC has been accepted.
3. A WRITE is offered only for a way that was valid and not pending at the
   store's lookup.

These guarantees do not hold for a line whose tag word has an uncorrectable
error (section 10.3).

5.3 MERGE (eco revision)
------------------------

In the eco revision, a store whose line matches a valid, pending way leaves at
once as a MERGE, provided that the way's ALLOC ACK has been accepted by the L2
and no older store to the line is waiting. Until the ALLOC ACK is accepted the
store waits for the FILL as in the base revision, and then leaves as a WRITE.
The L2 may therefore hold a MERGE until its fill lands, because the fill does
not depend on anything that the MERGE holds back. It must apply a held MERGE as
soon as the fill data lands, whether or not it can send the FILL yet, because
ACKs that it needs before it can send more updates may stand behind the MERGE.
Stores to a way under eviction (invalid and pending) wait in both revisions.
In the base revision l2_wu_op is never 2 and L2_MERGES stays 0. The eco
revision changes only the probe's hit select and has the same ports.

6 L2 Tag-Update Channel
=======================

The L2 keeps the block's tag copy equal to its own tags. Its updates and their
effect on the way are given in the following table.

=========== ===================== ======================== ==========================
Update      Expected state        New state                Use
=========== ===================== ======================== ==========================
ALLOC (0)   invalid, not pending  valid, pending, tag      A line is allocated and its
                                                           fill has not landed
FILL (1)    pending, stored tag   pending cleared, valid   The fill has landed, or the
            equal to l2_tu_tag    unchanged, tag           eviction's write-back has
                                                           been accepted by memory
EVICT (2)   valid, not pending,   invalid, pending, tag    The line is being written
            stored tag equal to                            back
            l2_tu_tag
reserved(3) none                  unchanged                None
=========== ===================== ======================== ==========================

For every op, l2_tu_tag must be the tag of the line in that way. The block
builds the way's new word from l2_tu_tag and the op, so a FILL or EVICT whose
tag differs from the stored one is a protocol error and leaves the way with
l2_tu_tag. A way whose word has an uncorrectable error counts as invalid and not
pending for the expected state. An update in a state other than the expected
one, or with op 3, is a protocol error (section 10.2). It is still applied as
written and still ACKed.

The L2 reads a line from memory for an ALLOC only after the ALLOC's ACK. After
an EVICT's ACK it writes the line back, and sends the FILL of that way once
memory has accepted the write-back. It never allocates a line that a way of the
set holds, including a way under eviction until that eviction's FILL.

The block accepts at most one update in two cycles. Updates are never held by
the store traffic or by l2_wu_ready. The L2 may send an update in the first
cycle in which l2_tu_ready is 1 after the core reset, and its tags must then
all be invalid and not pending, as the copy is after the clearing pass.

7 Memory Write Port
===================

The memory port carries the misses. Each transfer writes the bytes whose mask
bit is 1 into line mem_line, and it may hold several merged stores. Transfers
are offered in the order of their lookups. Memory must apply writes to one line
in the order in which it accepts them, from the block and from the L2 alike, and
a read of a line issued after a write to it was accepted must return that
write's bytes. The L2's read for an ALLOC follows the ALLOC's ACK, which follows
the acceptance of every earlier miss to the line (section 5.2).

8 Resets and Start-Up
=====================

8.1 Core Reset
--------------

A core reset (rst_core_n low) clears all store state: the bank windows and
heads, the combining entries, the release registers, the arbiter and its credit
counter, the probe pipeline, the wait queue, the ACK queue and, through the
clearing pass, the tag copy. It also clears the event counters. The link sender
and the L2 slice are reset with rst_core_n. The sender restarts with 8 credits
and sequence number 0 for every source, and the L2 restarts with all tags
invalid. Stores, updates and commands in flight when the reset is asserted are
lost.

While the core is in reset, lnk_ready, l2_tu_ready, lnk_credit_valid,
l2_wu_valid and mem_valid are 0, counters read 0, and STATUS.INIT_DONE reads 0,
from the times given in section 8.5.
The AXI4-Lite slave keeps working, and CTRL and ECC_INJECT keep their values.
An armed ECC_INJECT mask stays armed and is used by the first ALLOC, FILL or
EVICT after the clearing pass. A mask used by an update transferred in the 8
cycles before rst_core_n falls may stay armed and be used again after the pass,
because the probe's report of its use can be lost in the reset.

After the reset, lnk_ready rises first and stores are taken into the windows at
once. The clearing pass of 256 cycles follows. When it is done, l2_tu_ready
rises, STATUS.INIT_DONE reads 1, and the probe starts to take released stores,
so the first command leaves after that.

8.2 AXI4-Lite Reset
-------------------

An AXI4-Lite reset (rst_axi_n low) clears the AXI4-Lite slave, CTRL and
ECC_INJECT and the counters' high-word shadows. A transfer in progress is dropped
without a response, so the AXI4-Lite master must be reset with rst_axi_n. A
counter clear whose write is in progress may or may not be applied. The reset
does not touch store traffic or the counters. clk_axi keeps running. While
the AXI4-Lite domain is in reset its ready and valid outputs are 0. CTRL returns
to its reset value (COMBINE_EN and HOLD_EN at 1), which reaches the banks and the
arbiter as a CTRL write would (section 9.2). An armed ECC_INJECT mask is
disarmed, and an update whose write falls in the same cycles may or may not use
it.

8.3 Both Resets
---------------

While both resets are asserted, the divider stops with clk_axi low,
clk_axi_phase is 0, and the AXI4-Lite ready and valid outputs are held at 0 from
the clk domain. When either reset ends the divider restarts. The AXI4-Lite
domain stays in reset for at least two clk_axi cycles after the restart, so
every clk_axi register sees its reset.

8.4 clk_axi_phase
-----------------

clk_axi_phase is registered on clk and is 1 in the clk cycle that starts with
a rising edge of clk_axi, after any sequence of resets and from any start
state. A master that samples it with clk therefore sees 1 at
the clk edges that are falling edges of clk_axi, and the clk edge after such an
edge is a rising edge of clk_axi. The sequence is given in the following
table, for a rising edge of clk_axi at clk edge k.

========= =============== ================================= ======================
clk edge  clk_axi edge    clk_axi_phase in the cycle after  Sampled at this edge
========= =============== ================================= ======================
k         rising          1                                 0
k+1       falling         0                                 1
k+2       rising          1                                 0
k+3       falling         0                                 1
========= =============== ================================= ======================

An AXI4-Lite master clocked by clk drives and samples the AXI4-Lite signals
only at the rising edges of clk_axi. The block's AXI4-Lite outputs may change up
to 914 ps after a rising edge of clk_axi, so they must not be sampled at its
falling edge. While the divider is stopped, clk_axi_phase is 0 and clk_axi has
no edges.

8.5 Reset Timing
----------------

The reset lengths and the times after a reset that verification relies on are
given in the following table, in clk cycles.

============================================================= ======================
Event                                                         Bound
============================================================= ======================
rst_core_n low                                                at least 16 cycles
rst_axi_n low                                                 at least 16 cycles
rst_core_n falls to lnk_ready, l2_tu_ready, lnk_credit_valid, within 8 cycles
l2_wu_valid and mem_valid at 0, and to the counters and
STATUS.INIT_DONE at 0 for a read whose AR transfer comes that
late
rst_axi_n falls to the AXI4-Lite ready and valid outputs at 0 within 8 cycles
rst_core_n rises to lnk_ready at 1                            within 8 cycles
rst_core_n rises to l2_tu_ready at 1 and STATUS.INIT_DONE     at least 256, at most
                                                              280 cycles
rst_axi_n rises, or the later of two joint resets rises, to   within 16 cycles
AXI4-Lite ready outputs at 1
============================================================= ======================

Each domain accepts a transfer in the first cycle in which its ready is 1 after
the reset.

9 AXI4-Lite Slave and Registers
===============================

9.1 Transfers
-------------

The slave handles one write and one read at a time. AW and W may arrive in
either order or together, and the write is performed when both have been
received. axi_bvalid then stays 1 until axi_bready. A read returns axi_rvalid
with its data in a later clk_axi cycle, held until axi_rready. Addresses are
byte addresses whose low two bits are ignored. awprot and arprot are ignored.
An access inside the map gets OKAY (0), and an access outside it gets SLVERR
(2) with read data 0 and no effect. axi_wstrb is honoured by CTRL and ignored by
every other register. When a read and a write overlap, their order is free.

9.2 Register Map
----------------

The registers are given in the following table. Offsets are from the block's
base address.

============== ================= ======== =========== ==============================================
Offset         Name              Access   Reset       Fields
============== ================= ======== =========== ==============================================
0x000          ID                RO       0x52535100  Constant
0x004          CTRL              RW       0x00000003  [0] COMBINE_EN, [1] HOLD_EN, other bits read 0
0x008          STATUS            RO       0           [0] INIT_DONE, [1] ECC_INJECT_ARMED
0x00C          ECC_INJECT        RW       0           [31:0] MASK
0x100 + 8k     COUNTER k LO      RO/clear 0           [31:0] counter k bits [31:0]
0x104 + 8k     COUNTER k HI      RO       0           [15:0] shadow of counter k bits [47:32],
                                                      [31:16] read 0
============== ================= ======== =========== ==============================================

The counters are k = 0 to 11, at offsets 0x100 to 0x15C. Writes to ID, STATUS
and COUNTER k HI are ignored and answered OKAY. Every other offset is outside
the map.

CTRL.COMBINE_EN at 1 lets the banks merge stores to one line, and at 0 every
store leaves as its own command. CTRL.HOLD_EN at 1 enables the same-line hold of
the release arbiter. CTRL may be written at any time. A new value takes effect
no later than 4 cycles after axi_bvalid rises. Whether a store that enters a
combining entry within those cycles merges is free, and order and data are kept
either way.

STATUS.INIT_DONE is 1 once the clearing pass after the last core reset is done.
STATUS.ECC_INJECT_ARMED is 1 while an ECC_INJECT mask is armed.

9.3 ECC_INJECT
--------------

A write to ECC_INJECT loads the mask, and arms it if it is non-zero. The probe
XORs the armed mask into the tag word that the next ALLOC, FILL or EVICT
writes, in that update's own way, and then disarms it. A reserved update writes
no word and leaves the mask armed. One set bit gives a correctable error
and two set bits an uncorrectable one. The mask changes only the stored word,
so a store held in the pipeline across the update's read cycle takes the
update's state without it (section 10.3). ECC_INJECT reads the mask while armed and
0 otherwise. The timing is as follows.

1. The mask is used by the first ALLOC, FILL or EVICT transferred 4 or more
   cycles after axi_bvalid of the arming write rises. Whether an update within
   those 4 cycles uses it is free.
2. A read of STATUS or ECC_INJECT whose AR transfer comes 8 or more cycles after
   the transfer of the update that used the mask returns the disarmed value.
3. A write of 0 disarms the mask. A write of another value while armed replaces
   the mask. When an update uses the old mask within 8 cycles of that write,
   whether the new mask is used by a later update or dropped is free. Software
   should write ECC_INJECT only while ECC_INJECT_ARMED is 0 to avoid this.

9.4 Event Counters
------------------

The counters are 48 bits wide, count in the clk domain and wrap to 0. They are
given in the following table.

== ==================== ============================================================
k  Name                 Counts
== ==================== ============================================================
0  STORES_IN            Link transfers, including stores later dropped as
                        sequence errors
1  SEQ_ERRORS           Stores dropped as sequence errors, summed over the banks
2  COMBINED             Stores merged into an entry or into a release register
3  RELEASES             Arbiter grants
4  L2_WRITES            WRITEs accepted by l2_wu_ready (not ACKs or MERGEs)
5  L2_MERGES            MERGEs accepted by l2_wu_ready (eco revision)
6  MEM_WRITES           Memory writes accepted by mem_ready
7  WAITS                Entries into the wait queue, a store that waits twice
                        counting twice
8  ECC_CORRECTED        Lookups and updates that found a correctable error
9  ECC_UNCORRECTABLE    Lookups and updates that found an uncorrectable error
10 PROTOCOL_ERRORS      Tag updates in an unexpected state or with op 3
11 TAG_UPDATES          Accepted tag updates
== ==================== ============================================================

When the block is idle, STORES_IN - SEQ_ERRORS = COMBINED + RELEASES, and
RELEASES = L2_WRITES + L2_MERGES + MEM_WRITES.

A read of COUNTER k LO returns bits [31:0] and captures bits [47:32] of the same
cycle's value into counter k's own shadow, which COUNTER k HI returns. The value
read is the counter's value in one cycle between the AR transfer and the rise of
axi_rvalid.

A write of any data to COUNTER k LO clears counter k. Let cycle b be the first
clk cycle in which axi_bvalid of that write is 1. The clear is applied at the
end of cycle b, and the counter then holds the events that it counts in cycle b,
which is 0 or more, and goes on counting from there. The shadow keeps its
value. A counter counts an event a fixed number of cycles L after the cycle in
which a port shows it, as given in the following table. A clear whose
axi_bvalid is first 1 in cycle b therefore keeps exactly the events shown in
cycle b - L and later.

===================== ================================================= ====
Counter               Port event                                        L
===================== ================================================= ====
STORES_IN             Link transfer                                     2
SEQ_ERRORS            Link transfer of the store that is dropped        4
L2_WRITES, L2_MERGES  Transfer of the WRITE or MERGE on l2_wu           2
MEM_WRITES            Memory transfer                                   2
TAG_UPDATES           Tag update transfer                               2
PROTOCOL_ERRORS       Transfer of the update                            5
ECC_CORRECTED         Transfer of the update that found the error       5
ECC_UNCORRECTABLE     Transfer of the update that found the error       5
===================== ================================================= ====

The events of COMBINED, RELEASES and WAITS, and the errors found by lookups,
are not shown at a port. A clear of these counters is exact while the block is
idle, and otherwise splits their events at a cycle inside the block.

10 Error Handling
=================

10.1 Sequence Errors
--------------------

Sequence errors are given in section 4.2. They are counted in SEQ_ERRORS and
never stop the traffic of other stores or sources.

10.2 Protocol Errors
--------------------

A tag update whose way is not in the expected state of section 6, or whose op
is 3, is counted in PROTOCOL_ERRORS. It is applied as written and ACKed. An
update with op 3 writes the set back unchanged, so it changes no state and
removes no ECC error. An ALLOC or EVICT on a pending way leaves it pending, so
stores that wait on it keep waiting until a FILL of that way. A FILL or EVICT
whose tag differs from the stored tag writes its own tag into the way.

10.3 SEC-DED Errors
-------------------

Each tag word carries a (32,26) SEC-DED code, defined in the Specification,
section 4.5. A lookup checks all 16 words of its set, and an update checks the
word of its own way. The outcome is as follows.

1. A single error is corrected and the corrected word is used. ECC_CORRECTED
   counts the lookup or update once, however many words had one.
2. A double error makes the way count as not matching (invalid).
   ECC_UNCORRECTABLE counts the lookup or update once. A store to the line in
   that way then leaves as a miss on the memory port, although the L2 may hold
   the line. The event is the only report of this.
3. An ALLOC, FILL or EVICT overwrites its own way's word with a new codeword
   built from its fields, which removes an error in that word. The other three
   words of the same macro word are written back as read, errors included. An
   update with op 3 writes all four words back as read.
4. A FILL of a way whose word has an uncorrectable error counts once in
   ECC_UNCORRECTABLE and once in PROTOCOL_ERRORS, since the way counts as not
   pending. It is ACKed like any FILL and writes the way as invalid and not
   pending with l2_tu_tag, XORed with an armed ECC_INJECT mask, which it uses
   up. Stores that wait on the way are looked up again, and they and every
   later store to the line that reads the set after the FILL's write cycle
   leave as misses on the memory port until the next ALLOC of the way,
   although the L2 holds the line valid. A store held in the pipeline across
   the read cycle of an update takes that update's state from its fields,
   without the mask, and a later FILL keeps that valid bit for it. Such a
   store (for example one held behind l2_wu_ready across a masked ALLOC and
   the FILL onto that word) may leave as a WRITE or MERGE to the way, which
   the L2 holds valid with that tag.

The copy is not scrubbed otherwise. A word with an error counts again at every
lookup of its set until an update to its way rewrites it.

11 Ordering and Collisions
==========================

11.1 Order
----------

Per source, stores to one line reach the L2 or the memory port in sequence
order. This holds across the two ports and across tag updates, through the ACK
rules of section 5.2. Order across lines is not kept, even within one source,
because hits and misses leave on two ports and the wait queue holds only stores
to pending lines. For example, source 5 stores data to line D, whose fill is
pending, and then a flag to line F, which is valid. The flag's WRITE can leave
before the data's.

11.2 Collisions
---------------

Where requests meet on one line, set, way, slot or register, the outcome is as
given in the following table. "Free" means that either order can occur and the
testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two stores of one source to one line
     - They reach the ports in sequence order, merged or as separate commands.
   * - Stores of different sources to one line, in one bank
     - They leave in the bank's release order, merged when consecutive. Their
       mutual order is free, and a byte written by both holds the value of the
       later one in release order.
   * - One line from two banks
     - With HOLD_EN at 1, the bank whose line equals the previous cycle's grant
       is granted at least one cycle later. The two commands reach the ports in
       grant order, and both may be WRITEs of the line, the second overwriting
       the first's bytes where the masks overlap. Which bank is granted first
       is free.
   * - A store arriving at a bank in the cycle in which its line's entry is
       granted
     - If the granted entry is the bank's newest, the store merges into the
       release register and leaves with the entry. Otherwise it opens a new
       entry and leaves in its own command after the newer entries.
   * - A store and a tag update on one set
     - The update takes the tag macros. For an update transferred in cycle h,
       a store first offered in h+3 or earlier does not see the update, and a
       later one does. The guarantees of section 5.2 hold in both cases.
   * - ALLOC(set, way, tag) with stores to line {tag, set} in flight
     - A store offered as a miss in h+3 or earlier is accepted on the memory
       port before the ACK is offered. A later one waits for the FILL and then
       leaves as a WRITE, or in the eco revision as a MERGE once the ACK has
       been accepted.
   * - FILL(set, way) with stores waiting on that way
     - The waiting stores, with any stores to the same lines queued behind
       them or entering the queue in the same cycle, are looked up again in
       their order. After an ALLOC they leave as WRITEs, and after an EVICT as
       misses. The FILL's ACK does not wait for them.
   * - EVICT(set, way) with a WRITE to that way offered or in flight
     - A WRITE offered in h+3 or earlier is accepted before the ACK. A later
       store to the line waits and, after the FILL, leaves as a miss.
   * - A FILL and a store to its line that finds the way valid before an older
       released store has been looked up again
     - The younger store queues behind the older one, and they leave in order.
   * - A tag update while l2_wu_ready or mem_ready is 0
     - A store already offered on a port is not changed. Held stores not yet
       offered are looked up with the update. The ACK waits as in section 5.2.
   * - Two updates to one set
     - They are applied in their transfer order, at least two cycles apart.
   * - An ALLOC or EVICT on a pending way
     - Protocol error. It is applied and ACKed, and the way stays pending.
   * - A FILL of a way whose word has an uncorrectable error
     - Protocol error. The way becomes invalid and not pending, and the
       stores waiting on it leave as misses (section 10.3).
   * - An update with op 3 while ECC_INJECT is armed
     - Protocol error. The set is written back unchanged, the update is ACKed,
       and the mask stays armed for the next ALLOC, FILL or EVICT.
   * - A credit for a released store and one for a dropped store on one lane
     - The released store's credit goes first. The other waits.
   * - A store with seq equal to head+8 in the cycle in which the head advances
     - Only a sender without the credit can send it. Whether it is accepted or
       dropped is free.
   * - A write to COUNTER k LO and events of counter k in the cycles around it
     - Events counted in the first cycle of axi_bvalid are kept and those
       counted one cycle earlier are dropped. Section 9.4 gives the cycle in
       which each port event is counted.
   * - A read of COUNTER k LO and an event in one cycle
     - Whether the value read includes the event is free. LO and HI always
       come from the same cycle.
   * - A write to CTRL while stores flow
     - Takes effect within 4 cycles of axi_bvalid. Merging of stores within
       that time is free.
   * - Arming ECC_INJECT and a tag update
     - The first ALLOC, FILL or EVICT transferred 4 or more cycles after
       axi_bvalid uses the mask. An earlier one may or may not.
   * - A write to ECC_INJECT while its old mask is being used
     - Whether the new mask is used later or dropped is free (section 9.3).
   * - An AXI4-Lite read and write at the same time
     - Their order is free.
   * - An access to the AXI4-Lite slave during a core reset
     - It completes normally. Counters and STATUS.INIT_DONE read 0.
   * - Traffic during an AXI4-Lite reset
     - It continues. CTRL returns to 0x00000003 and an armed mask is disarmed.

12 Partition Ports
==================

12.1 Budgets
------------

The partitions are hardened separately, and their ports are budgeted as parts
of one-cycle paths. The Inside column of the tables below is the time inside
the partition before derate, from the pin to a register with setup for an input
and from a register to the pin for an output, as the partition's constraints
set it. The derivation is in the Specification, section 7. These budgets are
planned, and no partition has been routed against them yet. Every partition
port is synchronous to the partition's clk, and rst_n is used synchronously.

12.2 rsq_bank
-------------

The ports of rsq_bank (u_bank0 to u_bank3) are given in the following table, in
their order in the module header. Bank N is instantiated without a parameter
override and serves sources 16N to 16N+15. The ingress, credit, event,
configuration, clock, reset and scan pins are on the south edge. The present,
grant and release pins are M5 area pins spread over the north 100 um of the
logic column, under the top's release band (Specification, section 9.7).

=================== === ===== ======= ===============================================
Port                Dir Width Inside  Meaning
=================== === ===== ======= ===============================================
clk                 in  1     clock   Core clock
rst_n               in  1     400 ps  Reset, active low, registered in the top
scan_en             in  1     shift   Scan enable and clock-gate test enable
scan_in             in  2     shift   Chain inputs, stitched by the flow
scan_out            out 2     shift   Chain outputs, 0 in RTL
cfg_combine_enable  in  1     400 ps  CTRL.COMBINE_EN, static
in_valid            in  1     170 ps  A store for this bank in this cycle
in_source           in  4     170 ps  Local source
in_seq              in  8     170 ps  Sequence number
in_line             in  32    170 ps  Line address
in_mask             in  64    170 ps  Byte mask
in_data             in  512   170 ps  Data
credit_valid        out 1     300 ps  A credit for credit_source in this cycle
credit_source       out 4     300 ps  Local source of the credit
event_seq_error     out 1     300 ps  Pulse, one store dropped as a sequence error
event_combined      out 1     300 ps  Pulse, one store merged into an entry or into
                                      the release register
present_valid       out 1     130 ps  The oldest entry holds a store and asks for a
                                      grant, from flip-flops
present_line        out 32    130 ps  Its line, from flip-flops
present_next_line   out 32    400 ps  The line presented in the next cycle if no
                                      grant comes in this one
present_repeat      out 1     130 ps  present_line equals the line presented in
                                      the cycle before, from a flip-flop
grant               in  1     260 ps  Grant in this cycle, from the arbiter in the
                                      same cycle
release_valid       out 1     200 ps  Release register valid, one cycle per grant
release_line        out 32    200 ps  0 when release_valid is 0
release_mask        out 64    200 ps  0 when release_valid is 0
release_data        out 512   200 ps  0 when release_valid is 0
=================== === ===== ======= ===============================================

present_valid, present_repeat and grant form the release loop, whose top share
is 390 ps and which is held to 40 ps of clock skew. present_line and
present_next_line feed the arbiter's same-line compare a cycle ahead of the
grant. The release outputs are zero
outside the grant's cycle, so the top ORs the four banks into one bus, in three
two-input stages in the channels east of u_bank1 to u_bank3.

12.3 rsq_probe
--------------

The ports of rsq_probe (u_probe) are given in the following table. The L2 and
memory ports have the same names as the top's and pass straight through the
top. The release pins and release_credit are M5 area pins over the north of
the data pipeline east of the east macro column, under the top's release
band. The L2 pins and init_done are on the north edge, the
memory pins on the east edge, and the clock, reset, scan, configuration and
event pins on the south edge.

======================== === ===== ======= ==========================================
Port                     Dir Width Inside  Meaning
======================== === ===== ======= ==========================================
clk                      in  1     clock   Core clock
rst_n                    in  1     400 ps  Reset, active low, registered in the top
scan_en                  in  1     shift   Scan enable and clock-gate test enable
scan_in                  in  6     shift   Chain inputs, stitched by the flow
scan_out                 out 6     shift   Chain outputs, 0 in RTL
cfg_ecc_inject           in  32    400 ps  ECC_INJECT mask, static while armed
cfg_ecc_inject_valid     in  1     400 ps  Level, 1 while the mask is armed
ecc_inject_done          out 1     300 ps  Pulse, the mask was applied to a tag write
release_valid            in  1     180 ps  The ORed release bus
release_line             in  32    180 ps
release_mask             in  64    180 ps
release_data             in  512   180 ps
release_credit           out 1     300 ps  Pulse, one input-buffer entry freed
init_done                out 1     300 ps  1 once the clearing pass is done
l2_wu_valid              out 1     430 ps  As the top ports, from the P4 register
l2_wu_op                 out 2     430 ps
l2_wu_set                out 8     430 ps
l2_wu_way                out 4     430 ps
l2_wu_mask               out 64    430 ps
l2_wu_data               out 512   430 ps
l2_wu_ready              in  1     430 ps  As the top port
l2_tu_valid              in  1     430 ps  As the top ports, registered at the pin
l2_tu_op                 in  2     430 ps
l2_tu_set                in  8     430 ps
l2_tu_way                in  4     430 ps
l2_tu_tag                in  24    430 ps
l2_tu_ready              out 1     430 ps  As the top port
mem_valid                out 1     373 ps  As the top ports, from the P4 register
mem_line                 out 32    373 ps
mem_mask                 out 64    373 ps
mem_data                 out 512   373 ps
mem_ready                in  1     373 ps  As the top port
event_l2_write           out 1     300 ps  Pulse, a WRITE accepted
event_l2_merge           out 1     300 ps  Pulse, a MERGE accepted
event_mem_write          out 1     300 ps  Pulse, a memory write accepted
event_wait               out 1     300 ps  Pulse, a store entered the wait queue
event_ecc_corrected      out 1     300 ps  Pulse, a lookup or update found a
                                           correctable error
event_ecc_uncorrectable  out 1     300 ps  Pulse, a lookup or update found an
                                           uncorrectable error
event_protocol_error     out 1     300 ps  Pulse, a protocol error
event_tag_update         out 1     300 ps  Pulse, a tag update accepted
======================== === ===== ======= ==========================================

The ports that pass through the top keep the top's port budget at the die pin.
The top's strip between the probe and the pin takes 40 ps before derate on the
north edge and 20 ps on the east edge, which leaves the probe 430 ps for the L2
ports and 373 ps for the memory ports.

12.4 Macro Wrappers
-------------------

The macros are reached only through their wrappers, whose behaviour the
project's own macro models follow. rsq_window_ram (fakeregfile_128x64) has one
read port and one write port. Its read data appears after the clock edge that
samples read_enable and holds until the next read, and a read and a write of
one address at one edge return the old word. rsq_tag_ram (fakeram_256x128) has
one port. A read (enable at 1, write_enable at 0) gives data after its edge,
which then holds, and a write does not change read_data. Neither macro has a
reset.
