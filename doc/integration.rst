=================
Integration Notes
=================

1 Block
=======

Tazawa-RSQ is delivered as one hardened block, rsq_top, which holds four
rsq_bank partitions and one rsq_probe partition. The GPU die carries 96
instances, one for each 256 KB L2 slice, each between the link layer and its
slice. The block is delivered in two revisions with the same outline, pins and
timing arcs (section 11). Nothing has been routed yet. The budgets below are
planned, and the outline is derived from the placed partitions.

2 Clocks
========

clk is the link's flit clock at 1.0625 GHz. The block's tree adds at most 595
ps of insertion delay to any register or macro clock pin, and at most 100 ps of
skew, so that it balances with the link layer and the L2 on the same clock.
clk must run during both resets, because the resets are synchronized on it.

scan_clk is a 100 MHz shift clock, asynchronous to clk. In func mode, scan_mode
and scan_en must be held at 0. In shift mode both are 1 and scan_clk clocks
every register and macro.

The AXI4-Lite clock, clk_axi, is clk divided by two inside the block and is not
a pin. An AXI4-Lite master runs on clk and follows clk_axi_phase (section 3).

3 clk_axi_phase
===============

clk_axi_phase tells the master which clk edges are rising edges of clk_axi. A
master that samples it at a clk edge and sees 1 knows that the next clk edge
is a rising edge of clk_axi. The master drives and samples the AXI4-Lite signals
only at those edges. The simplest master keeps one phase flip-flop that it
loads with the sampled value, and enables its AXI4-Lite registers when that
flip-flop is 1. The phase restarts after every joint reset, so the master must
follow it continuously rather than align once. The budgets of the AXI4-Lite
ports (940 ps) count against the clk_axi period of 1882 ps, and clk_axi_phase
itself has an output budget of half a clk cycle (470.6 ps) on clk.

4 Resets
========

rst_core_n and rst_axi_n are asynchronous, active low, and are synchronized
inside the block. Each must be held low for at least 16 clk cycles.

rst_core_n must also reset the link sender and the L2 slice. The sender then
restarts with 8 credits and sequence number 0 for every source, and the L2 with
all tags invalid, which matches the cleared tag copy. The memory side must
either be reset with rst_core_n or discard a write whose mem_valid falls without
a transfer, because a core reset withdraws an offered write. The AXI4-Lite
master must be reset with rst_axi_n, because an AXI4-Lite reset drops a transfer
in progress without a response.

Either reset may be asserted alone. A core reset leaves the AXI4-Lite slave
working, with the counters reading 0. An AXI4-Lite reset leaves the store
traffic running and returns CTRL to its reset value. The exact behaviour and the
times after each reset are in the Interface Specification, section 8.

5 Start-Up
==========

After rst_core_n rises, lnk_ready rises within 8 cycles. The sender may then
send up to 8 stores for each source, which the banks hold in their windows. The
probe clears its tag copy in 256 cycles. Within 280 cycles of the reset,
l2_tu_ready rises and STATUS.INIT_DONE reads 1. The probe then takes released
stores, the first commands leave on the L2 and memory ports, and credits start
to return. Until then the link sees no credit, so a sender that has used its 8
credits for a source waits about 270 cycles.

The L2 may send its first tag update in the first cycle in which l2_tu_ready is
1. It must keep at most 4 updates unanswered and gets at most one update
accepted every second cycle.

6 L2 and Memory Side
====================

The block's ordering rests on the L2 slice and the memory side keeping the
following rules, which the protocol models assume. The Interface
Specification, sections 5 to 7, gives them in full.

1. The L2 keeps at most 4 tag updates unanswered, an update being answered when
   its ACK is accepted.
2. The L2 reads a line from memory for an ALLOC only after the ALLOC's ACK.
3. After an EVICT's ACK the L2 writes the line back, and sends the FILL of that
   way only after memory has accepted the write-back.
4. The L2 never allocates a line that a way of the set holds, including a way
   under eviction until that eviction's FILL.
5. With the eco revision, the L2 applies a held MERGE as soon as the fill data
   lands, whether or not it can send the FILL yet.
6. Memory orders a write that it has accepted ahead of any later read of that
   line, and applies writes to one line from the block and from the L2 in the
   order in which it accepts them.

7 Port Budgets
==============

The port budgets are the delays outside the block, counted from the mean clock
arrival at the block's registers, with a minimum delay of 0. They are given in
the following table.

============================ ======= ========= =================================
Interface                    Edge    Budget    Clock
============================ ======= ========= =================================
Link ingress and credits     west    380 ps    clk
L2 write-update, tag update  north   420 ps    clk
Memory write                 east    500 ps    clk
AXI4-Lite                    south   940 ps    clk_axi (clk_axi_phase)
clk_axi_phase                south   470.6 ps  clk
============================ ======= ========= =================================

Every output comes from a register beside its pin, and every input reaches a
register or the probe's hold logic. l2_wu_ready and mem_ready are the only
inputs that drive wide logic in the same cycle.

8 Outline and Pins
==================

The outline is a 2:1 landscape rectangle of 396.36 x 198.18 um (78,550
um^2), derived from the routed partitions (Specification, section 9.1),
against the plan's first estimate of 391 x 196 um. It is fixed with the RTL. The pins are placed by interface on the
edges given in the following table.

====== ======================================= ===============================
Edge   Pins                                    Count
====== ======================================= ===============================
West   Link ingress and credits, south part    652
North  L2 write-update and tag update, above   632
       the probe (east end of the edge)
East   Memory write                            610
South  AXI4-Lite, clocks, resets, scan,        151, clock pins at the middle
       clk_axi_phase
====== ======================================= ===============================

The block routes on M1 to M7, so the chip routes over it on M8 and above. Its
supply pins are the top's M7 straps. Its static IR-drop share is 2% of each
rail inside the block, split as 1% in the top and 1% in each partition, and the
chip's own grid is budgeted apart from it.

9 Scan
======

The block has 16 scan chains, scan_in[15:0] to scan_out[15:0], shifted by
scan_clk at 100 MHz with scan_mode and scan_en at 1. Chains 0 to 7 belong to the
banks (two each), chains 8 to 13 to the probe and chains 14 and 15 to the top's
own registers. Every chain holds at most 1,700 flip-flops, and the longest, a
bank's, holds about 1,573 (from the first synthesis), a shift of about 16 us.
No chain ends on a synchronizer's first stage. After a scan shift the registers
hold shifted data, so both resets must be applied before functional use. The
chains do not reach the tag and window macros, and the clearing pass of the
core reset rewrites the tag copy.

10 Hand-Off Views
==================

Each revision is handed off with the views given in the following table. The
Makefile builds them from a clean checkout, and none of them is committed.

=================== ===================================================
View                Contents
=================== ===================================================
GDS                 rsq_top with its partitions merged
LEF                 Abstract of rsq_top, and of rsq_bank and rsq_probe
Liberty             Timing models of rsq_top, rsq_bank and rsq_probe at
                    the slow and fast corners
Netlist             Verilog netlist of each level
SPEF                Extracted parasitics of each level
SDC                 Constraints of each level for func and shift
=================== ===================================================

The timing models rest on the typical-only macro views with a 10% derate, so
their arcs through the macros are estimates.

11 Revisions
============

The base revision lets a store that hits a fill-pending way wait for its FILL.
The eco revision sends such a store as a MERGE (l2_wu_op 2) once the way's ALLOC
ACK has been accepted, and the L2 merges it when the fill lands. Only the
probe's hit select differs. The top, the probe's pins and its clock tree are
frozen, and the base netlist already carries the l2_wu_op[1] path, so both
revisions have the same outline, pins and timing arcs.

The eco revision may be used only with an L2 that implements the
merge-after-fill command, including a MERGE that arrives after its fill has
landed and rule 5 of section 6. The base revision never sends op 2 and works
with either L2.
