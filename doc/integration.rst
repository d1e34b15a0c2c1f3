=================
Integration Notes
=================

1 Block
=======

Tazawa-RSQ is delivered as one hardened block, rsq_top, which holds four
rsq_bank partitions and one rsq_probe partition. The GPU die carries 96
instances, one for each 256 KB L2 slice, each between the link layer and its
slice. The block is delivered in two revisions with the same outline, pins and
top database (section 12).

Every measured figure in this document is of the base revision, and the run
or file that gave it is named beside it. Report files are named under the
build folder (build/), as the make targets write them. Limits are marked as
such.

2 Outline and Pins
==================

The die is a 2:1 landscape rectangle of 389.88 x 194.94 um (76,003 um^2),
derived from the routed partitions and the height of the macro columns
(Specification, section 9.1). The block routes on M1 to M7, so the chip
routes over it on M8 and above.

The signal pins are placed by interface on the edges given in the following
table. Positions, layers and counts are those of the routed top
(build/rsq_top/base/final.def). Positions are pin centres, x from the west edge
and y from the south edge.

====== ===== ====== ======= ===================================== ==================================
Edge   Layer Inputs Outputs Interfaces                            Position
====== ===== ====== ======= ===================================== ==================================
West   M4    623    29      Link ingress (lnk\_) and credits      y 1.1 to 63.9 um, beside the
                            (lnk_credit\_)                        ingress band
North  M3    40     592     L2 tag update (l2_tu\_) and           x 313.6 to 319.3 um (l2_tu\_),
                            write-update (l2_wu\_)                x 340.1 to 382.5 um (l2_wu\_),
                                                                  above the probe
East   M4    1      609     Memory write (mem\_)                  y 79.5 to 184.7 um, level with the
                                                                  probe's own pins
South  M5    93     58      AXI4-Lite, clocks, resets, scan,      clk at x 197.580 um and scan_clk
                            clk_axi_phase                         at x 197.676 um, the other 149
                                                                  pins from x 1.1 to 388.8 um
====== ===== ====== ======= ===================================== ==================================

The north and east pins stand level with the probe's own pins, so the strip
between carries straight wires only. The south pins keep 0.1 um clear of the
top's M5 supply straps. The ports themselves are listed in the Interface
Specification, section 2.

The supply pins are the top's M7 straps, 36 for each of VDD and VSS. Each is
0.544 um wide and runs the full height of the die, and the straps of one net
stand 10.8 um apart (VSS at x 2.0 um and VDD at x 2.768 um, then every 10.8
um).

3 Clocks
========

3.1 Clock Pins
--------------

clk is the link's flit clock. The block is signed off in two grades on one
set of layouts: 1.0625 GHz (941.176 ps) and the high-speed grade, 1.125 GHz
(888.888 ps, for 225 Gb/s lanes); the layouts are built at 888.888 ps. Every
other figure of these notes holds at both grades unless a table gives one for
each. clk must run during
both resets, because the resets are synchronized on it. scan_clk is a shift
clock of at most 100 MHz, asynchronous to clk. In func mode scan_mode and
scan_en must be held at 0. In shift mode both are 1 and scan_clk clocks every
register and macro.

The AXI4-Lite clock, clk_axi, is clk divided by two inside the block and is
not a pin. An AXI4-Lite master runs on clk and follows clk_axi_phase (section
4).

3.2 Insertion Delay and Skew
----------------------------

The block's clock tree adds at most 595 ps of insertion delay on clk and at
most 714 ps on clk_axi to any register or macro clock pin, with at most 100 ps
of skew, so that the chip can balance it with the link layer and the L2 on the
same clock. The figures measured flat over every level's final netlist and
extraction are given in the following table (make flat-clock, reports
build/flat/base/clock_SS_func.rpt, clock_FF_func.rpt, clock_SS_shift.rpt and
clock_FF_shift.rpt). They are late arrivals without derates.

========= ===== ====== ======== ======== ======== ======== ======== ======== ========
Clock     Mode  Sinks  Limit    SS max   SS min   SS skew  FF max   FF min   FF skew
========= ===== ====== ======== ======== ======== ======== ======== ======== ========
clk       func  21,826 595 ps   549.8 ps 460.8 ps 89.0 ps  296.8 ps 252.0 ps 44.8 ps
clk_axi   func  333    714 ps   481.3 ps 478.0 ps 3.4 ps   255.2 ps 252.7 ps 2.5 ps
scan_clk  shift 22,159 none     575.0 ps 486.0 ps 89.0 ps  309.4 ps 264.6 ps 44.8 ps
========= ===== ====== ======== ======== ======== ======== ======== ======== ========

The figures are those of the layouts at 888.888 ps (commit a05f7d9), which
carry both grades; the tree does not depend on the grade. The latest clk
sinks at SS are in u_probe (549.8 ps) and the earliest are the top's own
registers (460.8 ps). The clk_axi registers stand within the span of the
top's own clk registers at SS (460.8 to 495.2 ps).

The port budgets of section 6 count from the mean clock arrival at the block's
registers. Sign-off measured that mean on the layouts of commit a05f7d9
(runs/, record of the WAITS and clk_axi_phase mends) at the values given in
the following table.
It is the same at both grades, since the grades share the layouts.

========= ===== ======== ======== ========
Clock     Mode  SS       TT       FF
========= ===== ======== ======== ========
clk       func  496.7 ps 355.7 ps 275.8 ps
clk_axi   func  477.6 ps 334.2 ps 253.6 ps
scan_clk  shift 518.8 ps 368.6 ps 283.5 ps
========= ===== ======== ======== ========

4 clk_axi_phase
===============

clk_axi_phase tells the master which clk edges are rising edges of clk_axi. A
master that samples it at a clk edge and sees 1 knows that the next clk edge
is a rising edge of clk_axi. The master drives and samples the AXI4-Lite
signals only at those edges. The simplest master keeps one phase flip-flop
that it loads with the sampled value, and enables its AXI4-Lite registers when
that flip-flop is 1. The phase restarts after every joint reset, so the master
must follow it continuously rather than align once. The sequence is given in
the Interface Specification, section 8.4.

5 Resets
========

rst_core_n and rst_axi_n are asynchronous, active low, and are synchronized
inside the block by two-stage synchronizers on clk. Their minimum lengths are
given in the following table (Specification, section 2.2, and Interface
Specification, section 8.5).

=========== ================== =================================================
Reset       Held low at least  Clears
=========== ================== =================================================
rst_core_n  16 clk cycles      Store state, tag copy (by the clearing pass),
                               event counters
rst_axi_n   16 clk cycles      AXI4-Lite slave, CTRL, ECC_INJECT, counter
                               shadows
=========== ================== =================================================

The length covers the synchronizer, the reset registers of the top and the
partitions and two clk_axi edges. The constraints bound each reset port to one
clock period (clk in func, scan_clk in shift) up to the synchronizer's first
stage, with no hold check.

rst_core_n must also reset the link sender and the L2 slice. The sender then
restarts with 8 credits and sequence number 0 for every source, and the L2
with all tags invalid, which matches the cleared tag copy. The memory side
must either be reset with rst_core_n or discard a write whose mem_valid falls
without a transfer, because a core reset withdraws an offered write. The
AXI4-Lite master must be reset with rst_axi_n, because an AXI4-Lite reset drops
a transfer in progress without a response.

Either reset may be asserted alone. A core reset leaves the AXI4-Lite slave
working, with the counters reading 0. An AXI4-Lite reset leaves the store
traffic running and returns CTRL to its reset value. After a scan shift both
resets must be applied before functional use, alone or together, and
clk_axi_phase marks the rising edges of clk_axi after either order.

After rst_core_n rises, lnk_ready rises within 8 cycles. The sender may then
send up to 8 stores for each source, which the banks hold in their windows.
The probe clears its tag copy in 256 cycles. Within 280 cycles of the reset,
l2_tu_ready rises and STATUS.INIT_DONE reads 1. The probe then takes released
stores and credits start to return, so a sender that has used its 8 credits
for a source waits about 270 cycles.

6 Port Budgets
==============

The port budgets are the delays outside the block, counted from the mean clock
arrival at the block's registers (section 3.2), with a minimum delay of 0. The
functional budgets are given in the following table, as the top's functional
constraints set them from the shared budget file (constraints/rsq_top.func.sdc
and constraints/rsq_budget.sdc). The sign-off limits of the top
(signoff/rsq_top.limits.toml) hold the same budgets for the lnk\_, l2\_, mem\_
and axi\_ ports.

========================= ====== ============================================ ======== ========
Interface                 Edge   Ports                                        Clock    Budget
========================= ====== ============================================ ======== ========
Link ingress              west   lnk_valid, lnk_source, lnk_seq, lnk_line,    clk      380 ps
                                 lnk_mask, lnk_data (in)
Link ready and credits    west   lnk_ready, lnk_credit_valid,                 clk      380 ps
                                 lnk_credit_source (out)
L2 tag update, ready      north  l2_tu_valid, l2_tu_op, l2_tu_set,            clk      420 ps
                                 l2_tu_way, l2_tu_tag, l2_wu_ready (in)
L2 write-update           north  l2_wu_valid, l2_wu_op, l2_wu_set,            clk      420 ps
                                 l2_wu_way, l2_wu_mask, l2_wu_data,
                                 l2_tu_ready (out)
Memory ready              east   mem_ready (in)                               clk      500 ps
Memory write              east   mem_valid, mem_line, mem_mask, mem_data      clk      500 ps
                                 (out)
AXI4-Lite                 south  axi\_ (in and out)                           clk_axi  940 ps
Phase                     south  clk_axi_phase (out)                          clk      T/2
Scan data in func mode    south  scan_in (in), scan_out (out)                 clk      T/2
========================= ====== ============================================ ======== ========

The budgets in picoseconds are the same in both grades, except the two that are
half of the clk period T (T/2 in the table): clk_axi_phase and the scan data in
func mode get 470.6 ps at 1.0625 GHz and 444.4 ps at 1.125 GHz. The AXI4-Lite
budgets count against the clk_axi period of 1,882.353 ps at 1.0625 GHz and
1,777.776 ps at 1.125 GHz. clk_axi_phase is read with clk by the AXI4-Lite
master, and the scan ports carry no data in func mode, so both get half of the
clk period. The time left inside the block for each port path is given in the
Specification, section 7.8, for both grades.

scan_mode and scan_en are constant in each mode. In shift mode every port other
than the clock pins, scan_mode, scan_en and the resets gets half of the
scan_clk period (5,000 ps) on scan_clk.

The budgets assume that every input is driven by a BUFx4_ASAP7_75t_R, clk and
scan_clk by a BUFx8_ASAP7_75t_R, and that every output drives 6 fF. Timing is
checked with 28 ps of setup and 10 ps of hold uncertainty and 5% early and
late derates. Every output comes from a register beside its pin, and every
input reaches a register or the probe's hold logic. l2_wu_ready and mem_ready
are the only inputs that drive wide logic in the same cycle.

7 L2 and Memory Side
====================

The block's ordering rests on the L2 slice and the memory side keeping the
rules below, which the protocol models assume. The Interface Specification,
sections 5 to 7, gives them in full.

1. The L2 keeps at most four tag updates unanswered, an update being answered
   when its ACK is accepted. A fifth unanswered update breaks the contract.
2. The L2 reads a line from memory for an ALLOC only after the ALLOC's ACK.
3. After an EVICT's ACK the L2 writes the line back, and sends the FILL of that
   way only after memory has accepted the write-back.
4. The L2 never allocates a line that a way of the set holds, including a way
   under eviction until that eviction's FILL.
5. With the eco revision, the L2 applies a held MERGE as soon as the fill data
   lands, whether or not it can send the FILL yet, and applies at once a MERGE
   that reaches it after the fill has landed.
6. Memory orders a write that it has accepted ahead of any later read of that
   line, and applies writes to one line from the block and from the L2 in the
   order in which it accepts them.

The block sends MERGE (l2_wu_op 2) only in the eco revision, and only after the
ACK of that way's ALLOC has been accepted by the L2. Until then a store that
hits the fill-pending way waits for the FILL and leaves as a WRITE, as in the
base revision. The base revision never sends op 2 and works with either L2.

8 Supply and IR Drop
====================

The supply current is given in the following table. It is the power of the
top's whole sign-off run of the first full pass (runs/, first full pass
record, and the power_mw figures of runs/signoff.csv), on the testbench's
workload run in func mode at TT, divided by the 0.7 V supply. Each partition
counts with the power of its own sign-off run.

=================== ========== ===========
Part                Power      Current
=================== ========== ===========
u_bank0 to u_bank3  78.68 mW   112.4 mA
                    each       each
u_probe             37.27 mW   53.2 mA
Top's own cells     15.42 mW   22.0 mA
(the remainder)
Block               367.4 mW   524.9 mA
=================== ========== ===========

The macro power in these figures is the planned 1.5 mW for each
fakeregfile_128x64 and 3 mW for each fakeram_256x128 (Specification, section
10). The activity comes from a simulation without cell delays, so glitch power
is left out.

The static IR-drop limit is 2% of each rail inside the block. Each level may
take at most 1% (the top, each bank and the probe), and the top's drop and the
drop of the partition under it must sum to at most 2% on each rail. The
chip's own grid is budgeted apart from it. The figures are given in the
following table.

========= ======= ============= ============= ===============================================
Level     Limit   VDD           VSS           Source
========= ======= ============= ============= ===============================================
rsq_top   1%      0.86%         0.81%         The top's whole sign-off run in the clean
                  (6.05 mV)     (5.65 mV)     checkout, each partition drawn with its own
                                              run's power
rsq_bank  1%      0.36%         0.39%         The bank's whole sign-off run
rsq_probe 1%      0.41%         0.43%         The probe's whole sign-off run
========= ======= ============= ============= ===============================================

The worst drop of the top lies at the banks' supply pins under the release
band. Each rail of the top and the partition under it drops at most 1.27%
(probe and top, VDD: 0.41% and 0.86%), within the 2% budget. The figures are those of the
clean-checkout sign-off record and of make checks (check-ir-split).

9 Scan
======

The block has 16 scan chains, scan_in[15:0] to scan_out[15:0], shifted by
scan_clk with scan_mode and scan_en at 1. The chains are given in the
following table, with the lengths written by each level's scan stitch
(build/rsq_bank/base/reports/scan_chains.rpt,
build/rsq_probe/base/reports/scan_chains.rpt and the top's
build/rsq_top/base/layout/scan_chains.rpt).

================== ============================ ============== ============
scan_in, scan_out  Level                        Clock in func  Flip-flops
================== ============================ ============== ============
[0], [2], [4], [6] u_bank0 to u_bank3, first    clk            1,573 each
                   chain
[1], [3], [5], [7] u_bank0 to u_bank3, second   clk            1,574 each
                   chain
[8] to [12]        u_probe                      clk            1,289 each
[13]               u_probe                      clk            1,290
[14]               rsq_top, own registers       clk            1,395
[15]               rsq_top, own registers       clk_axi        333
================== ============================ ============== ============

Every chain holds at most 1,700 flip-flops. The longest holds 1,574, a shift
of about 15.7 us at 100 MHz. A chain holds the registers of one clock only,
and no chain ends on a synchronizer's first stage. The scan shift simulation
of the final netlists (make scan-shift) shifts every chain and checks its
length. The chains do not reach the tag and window macros, and the clearing
pass of the core reset rewrites the tag copy. After a scan shift the
registers hold shifted data, so both resets must be applied before functional
use.

10 Hand-Off Views
=================

Each revision is handed off with the views given in the following table.
make views REVISION=base (or eco) builds them into build/views/REVISION from
each level's final database, layout, netlist and extraction, with the rules of
mk/views.mk and the scripts flow/views/abstract.tcl and flow/views/sdc.tcl.
None of them is committed.

========= ===================================== ==============================================
View      Files                                 How it is built
========= ===================================== ==============================================
GDS       gds/LEVEL.gds, gds/rsq_top_merged.gds Copies of each level's final layout. The top's
                                                own stream holds the partitions as empty
                                                cells, and the merged one holds their layouts.
LEF       lef/LEVEL.lef                         The abstract script at SS. Obstructions above
                                                M2 are cut back to the outline, and the supply
                                                straps are written as pieces of at most 5.4 um.
Liberty   lib/LEVEL_CORNER.lib                  The abstract script, one corner a session (SS,
                                                TT, FF), with propagated clocks on the level's
                                                extraction and without set_driving_cell. The
                                                top's sessions read the partitions' views of
                                                the same corner.
Verilog   verilog/LEVEL.v                       The final netlist of each level, as the
                                                layout's last step wrote it.
SPEF      spef/LEVEL_CORNER.spef                The level's one extraction, written under each
                                                corner's name, because ASAP7 has one set of
                                                extraction rules.
SDC       sdc/GRADE/LEVEL.MODE.CORNER.sdc       The level's constraints for func and shift at
                                                each corner, read in a session with that
                                                corner's routed level and the grade's clk
                                                period and written out: GRADE 1g0625 for
                                                1.0625 GHz, hs for 1.125 GHz.
Spares    spares/LEVEL.tsv                      Every spare cell of the level's final layout
                                                (scripts/spare_map.py): name, kind, master,
                                                centre, orientation, nearest unit and tie nets.
========= ===================================== ==============================================

The constraints count port delays from a register's clock pin near the mean
arrival, which only a session with the layout can follow. In the SDC view
each such delay is a number instead, set against the clock alone with the
reference register's arrival at that corner added. The late arrival is taken
where that makes the check harder (input maximum, output minimum) and the
early one elsewhere, because a fixed number takes none of the clock derates.
Each SDC session's log names its reference registers with their early and late
arrivals.

The Liberty views are written without the driving cells of the constraints,
because the driver of the clock port would otherwise count in every arc. Their
arcs carry the clock tree's insertion delay (for example clk to l2_wu_op[1] of
rsq_probe from about 548 ps at SS).

Every view is listed in build/views/REVISION/manifest.txt with its size and
the log of the run that wrote it. make views-check fails unless every view is
present and listed, every SDC view holds numeric port delays and nothing that
needs the sign-off helper, and the merged top holds each partition exactly as
its own GDS does.

11 Estimates and Unchecked Areas
================================

The figures that rest on estimates or on a partial check are given in the
following table.

======================== ===================================================================
Item                     What rests on it
======================== ===================================================================
SRAM timing views        The fakeregfile_128x64 (10 in each bank) and fakeram_256x128 (4
                         in the probe) timing views are typical only, and the same view
                         stands in at every corner. The partitions' constraints derate
                         them by 10% early and late, so every path that starts or ends at
                         a macro, including the Liberty views' arcs through them, is an
                         estimate.
SRAM power               The macro power of section 8 is planned, not characterized.
DRC windows              The sign-off deck ran on a sample of windows, 36 of 108 in each
                         bank, 44 of 216 in the probe and 160 of 800 at the top (whole
                         sign-off runs of the first full pass). The other windows were not
                         checked. The macros are checked as their LEF pins only, and
                         markers in the rules that stock blocks break too are not judged.
Top IR drop              The top's figure holds its own cells only (section 8).
======================== ===================================================================

12 Revisions
============

The base revision lets a store that hits a fill-pending way wait for its FILL.
The eco revision sends such a store as a MERGE (l2_wu_op 2) once the way's
ALLOC ACK has been accepted, and the L2 merges it when the fill lands. The
differences are given in the following table.

============================== ============================= =============================
Item                           Base                          Eco
============================== ============================= =============================
Probe hit select in P3         A hit on a valid, pending     MERGE once the way's ALLOC
                               way waits for the FILL        ACK has been accepted
l2_wu_op values                0 and 1                       0, 1 and 2
Pins, outline, top database    as built                      the same
Probe cells and fill           as built                      the same cells on the same
                                                             sites, 90 spares wired in
Flip-flops                     as built                      none added, no spare used
Layout, timing and IR figures  this document                 given by the eco run record
============================== ============================= =============================

Only the probe's hit select logic differs. The eco revision adds no
flip-flop, because alloc_ack_outstanding already reflects the current cycle
and the decision is exact as combinational logic (Specification, section 5.6).
The base netlist keeps alloc_ack_outstanding and its compares, and the logic
around the hit select is built for the change (Specification, section 4.6).
The base netlist keeps the l2_wu_op[1] output register, and the base probe's
timing view (lib/rsq_probe_SS.lib) already carries its arc.

The eco revision is a metal-only change of the base. Every base cell, spare
and fill cell of the probe keeps its master and site, and only wires and vias
change, inside the probe. The top's own layout is the same in both revisions.
In release 1.2 a comparison of the two probe layouts layer by layer (shape
counts and areas) found every layer below M1 equal, V0 included, and M1 to M5
with V1 to V4 changed, M1 because the spare gates' input pins leave their tie
nets. In release 1.3 sign-off's frozen check holds the base layers, pins,
outline and clock tree of the eco probe to the base, and 90 spare gates are
wired in. The two revisions therefore share every mask up to V0 and above M5,
and differ on M1 to M5 and V1 to V4.

12.1 Spare Cells
----------------

Each level carries pools of spare gates and flip-flops (Specification,
section 9.8), and spares/LEVEL.tsv lists them. A spare gate has every input on
a tie-low net (spare_POOL_tieK, driven by spare_POOL_tK) and its output open.
A spare flip-flop (SDFHx1) has its data input tied, hangs on an existing clock
leaf and is a link of an existing scan chain. A metal-only change uses them as
follows.

1. The change is computed on the routed base: the eco netlist's cones behind
   the outputs of the changed unit, ending at the unit's input nets.
2. Each gate of the change takes a spare of its function near its place. A
   spare's inputs leave their tie nets for the change's nets, and its output
   drives the readers that the change takes over.
3. A spare flip-flop takes a new register: its data input leaves the tie net
   for the register's next state, and its output, which already feeds the next
   link of its scan chain, drives the register's readers as well. Its clock and
   scan enable stay as they are.
4. The edited netlist is proved equal to the eco netlist before any wire is
   drawn, and only the changed nets are routed again.

The probe's late change used 90 of its 271 spare gates and none of its 16
spare flip-flops (make eco-check). Delay cells and buffers among the spares
are there for hold and slew repair of a later change.

The eco revision may be used only with an L2 that implements the
merge-after-fill command, including a MERGE that arrives after its fill has
landed and rule 5 of section 7. The base revision never sends op 2 and works
with either L2.
