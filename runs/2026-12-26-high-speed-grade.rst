.. ===========================================================================
.. 2026-12-26-high-speed-grade.rst : the high-speed grade, 1.125 GHz (1.4)
.. ===========================================================================

======================================
High-Speed Grade at 1.125 GHz (1.4)
======================================

The same layouts are signed off in two grades: the 1.0625 GHz grade (clk
941.176 ps, configurations rsq_bank, rsq_probe, rsq_top, rsq_probe_eco and
rsq_top_eco) and the high-speed grade (clk 888.888 ps, clk_axi 1,777.776 ps,
the same names with _hs). Every other limit is the same in both.

1 Two Grades
============

Commit 310effc. The shared constraints take the clk period from CLK_PERIOD:
each grade's sign-off modes set it, and make passes the period of the layouts
that it builds (941.176 ps until the layouts at 888.888 ps passed both
grades). A period other than 941.176 ps enters every stage's content sum, so
a folder's stages run again when it changes. Each grade has its own design
descriptions (clk 0.941176 or 0.888888 ns, so that the power workload and the
IR drop are those of the grade's clock), its own names (rsq_bank_hs-base and
so on, so folders, recorded figures and pending rows never collide), and its
modes and period-derived port budgets in a generated file of its own
(signoff/LEVEL.grade.toml and LEVEL_hs.grade.toml, written by
scripts/gen_grades.py from the shares in constraints/rsq_budget.sdc, and
checked against them in CI). The tops of each grade read the partitions' runs
of the same grade.

The shares of specification 7.2 are the same in both grades. A partition's
external delay is the period less the setup uncertainty and its derated
share, so a partition's port paths keep the same slack in both grades; what
the 52.3 ps of the shorter period takes comes out of the top's part of each
path between partitions, and out of every path inside a level.

2 Baseline: Release 1.3 at 888.888 ps
=====================================

Release 1.3's layouts (the layouts of edeabb2, which d334b13 and 2db15b2
rebuild bit for bit) were timed by sign-off at the high-speed grade with
``--only timing`` and an --out of their own, for all five _hs configurations,
and by make flat-timing-final at 888.888 ps in both modes at SS and FF.

================= ============= ============= ============== =====================================
Configuration     Setup SS func Hold FF func  Hold FF shift  Failing
================= ============= ============= ============== =====================================
rsq_bank_hs       +4.6 ps       +8.2 ps       +8.2 ps        none
rsq_probe_hs      -17.9 ps      +5.0 ps       +5.0 ps        14 endpoints, -130.2 ps in all
rsq_probe_eco_hs  -17.9 ps      +3.1 ps       +3.1 ps        14 endpoints, -130.2 ps in all
rsq_top_hs        -3.9 ps       +10.7 ps      +7.9 ps        1 endpoint; min_period of u_probe/clk -10.0 ps
rsq_top_eco_hs    -3.9 ps       +8.6 ps       +5.8 ps        1 endpoint; min_period of u_probe/clk -10.0 ps
flat, base        -23.7 ps      +8.3 ps       +0.5 ps        20 endpoints at SS func
flat, eco         -23.2 ps      +8.3 ps       +0.4 ps        20 endpoints at SS func
================= ============= ============= ============== =====================================

scripts/timing_classes.py classed the failing setup endpoints by path (the
sign-off tables timing/func/SS/sta.tsv, and the flat run's endpoint list).
Classes with no failing endpoint are left out of the table: window macro to
combining entry, release loop and same-line compare, tag-update forwarding,
register to macro input, and clk to clk_axi crossings.

=========== ====================================== ===== ======== ========= ================================================================
Level       Class                                  Count Worst    Total     Typical path
=========== ====================================== ===== ======== ========= ================================================================
rsq_probe   ready fan-out to the probe's enables   9     -17.9 ps -107.9 ps mem_ready to clone_1_u_p2_data_gate_u_icg/ENA
rsq_probe   tag macro through SEC-DED and compare  5     -7.5 ps  -22.3 ps  u_tag_store.g_macro[2] rd_out[10] to slot_tag_equal[1][8]
rsq_top     ready fan-out to the probe's enables   1     -3.9 ps  -3.9 ps   mem_ready to u_probe/mem_ready (the probe's view)
rsq_top     tag macro through SEC-DED and compare  1     -10.0 ps -10.0 ps  the probe view's minimum period, 898.9 ps
flat        ready fan-out to the probe's enables   7     -23.7 ps -95.0 ps  mem_ready to u_probe/clone_1_u_p2_data_gate_u_icg/ENA
flat        tag macro through SEC-DED and compare  5     -10.0 ps -34.0 ps  u_probe/u_tag_store.g_macro[2] rd_out[10] to slot_tag_equal[1][8]
flat        port paths                             8     -4.0 ps  -13.3 ps  u_probe/u_output.mem_data[487] to mem_data[487]; lnk_source[4] to in_valid[2]
=========== ====================================== ===== ======== ========= ================================================================

The eco revision's classes are the same (flat: 7, 6 and 7 endpoints, worst
-23.2, -10.0 and -3.4 ps). The probe's ready class holds the P2 data clock
gates' enables from mem_ready (four copies, -17.9 to -10.2 ps) and the output
way registers from l2_wu_ready (-15.9 to -3.0 ps); its tag class holds four
slot_tag_equal bits and event_protocol_error (-4.7 ps).

The paths that the plan expected to fail and that did not:

* Partition inputs. The shares are kept, so the partitions' port paths keep
  their slack (bank +4.6 ps on in_data and in_valid, probe release_data above
  +5.7 ps). The plan's -48 ps assumed the external delays of 941.176 ps at
  the shorter period.
* The same-line compare into the arbiter, flat, has +2.6 ps (u_bank3), and the
  release loop at least +97.3 ps.
* The crossings between clk and clk_axi: the AXI read address to the counter
  snapshot has +34.3 ps in rsq_top_hs (the review's estimate was about -7 ps).
* Bank and top internal paths: the banks' worst path is a port path, and the
  top's worst internal path +34.3 ps.

The record's own check of the classing script: it fails on an empty input and
on an unparsed line (exit 1, 'no endpoint rows' and 'unparsed line').

3 Layouts at 888.888 ps: Causes and Fixes
=========================================

The layouts were built at 888.888 ps in a folder of their own (make
BUILD=build-hs CLK_PERIOD=888.888 layouts layouts-eco views views-eco), with
the flow of release 1.3 and the shares unchanged. Each attempt below was read
from the paths of sign-off's timing tables, the flow's reports and flat timing
before the next was started.

Attempt 1 (commit 8865937, the period alone)
--------------------------------------------

The flow's timing-driven placement and repairs, now aiming at the shorter
period, closed both classes of the baseline; no placement setting, macro or
RTL was changed for them. In the probe's final sign-off run at 888.888 ps
(attempt 3) the baseline's worst endpoints read:

=============================================== ============= =============
Endpoint (probe, SS, func, at 888.888 ps)       Release 1.3   New layouts
=============================================== ============= =============
clone_1_u_p2_data_gate_u_icg/ENA from mem_ready -17.9 ps      +34.6 ps
u_output.l2_wu_way[1] from l2_wu_ready          -15.9 ps      +43.9 ps
slot_tag_equal[1][8] from the tag macro         -7.5 ps       +34.4 ps
event_protocol_error from the tag macro         -4.7 ps       +27.1 ps
=============================================== ============= =============

The probe's cells grew from 4,746.2 to 4,781.2 um2 in attempt 1 (the flow's
report), and its SLVT share from 6.2 to 8.8% (attempt 3).

Three faults remained, none of them in the baseline's classes:

* rsq_probe_hs: setup -0.7 ps from scan_in[1] to a scan flip-flop's SI pin
  (a port path, the same at both grades). After the trim the repair padded
  hold with 0 ps of setup as its aim, which took the probe's setup from +5.5
  to +0.5 ps in the flow's view.
* rsq_probe_hs: port_buffers, release_data[354] met four registers with no
  buffer between. The global-route repair had removed its input buffer, and
  the hold trim then removed the hold cell that stood in its place.
* Flat hold at FF in shift mode -1.7 ps on axi_rdata[7] (and four more AXI
  read-data outputs within 0.7 ps): the repair had sized the AXI output
  buffers to BUFx2, where release 1.3's repair had left delay cells, and the
  registers are clocked about 60 ps ahead of the mean arrival in shift mode.

Attempt 2 (commit 84d8706)
--------------------------

* The repair after the trim aims at the setup that the trim left, at most the
  routed margin, so that hold padding takes no setup from other paths.
* The trim leaves a cell on a port's net.
* The top's AXI4-Lite output buffers are HB2xp67 delay cells from placement
  on, held against resizing. Those outputs have 940 ps of their 1,777.8 ps
  clk_axi period outside and some 800 ps of setup room.

Flat hold at FF in shift mode rose to +7.4 ps; the probe's setup held at
+5.5 ps with hold +2.0 ps in the flow's view (+6.9 and +2.8 ps in sign-off).
release_data[354] still had no buffer: the global-route repair had removed it
before any trim.

Attempt 3 (commits 521b1e6 and a654921)
---------------------------------------

* The route stage lists the ports whose nets meet anything but buffers or
  inverters and gives each a buffer at its pin. A BUFx4 at the pin took 59 ps
  over 85 um of wire to the registers (-4.0 ps); one amid the registers took
  92 ps on the outside driver's slow edge (-14.6 ps); a BUFx12f at the pin
  left the probe at +5.5 ps in the flow's view.
* The top sizes the output port buffers that its repair had made HB1 and HB2
  delay cells back to BUFx2 after the routed trim, where the port keeps 40 ps
  of hold at FF: 333 buffers. The census had found none of them needed in any
  corner or mode. The AXI4-Lite outputs keep theirs.
* The hold census lists a delay cell on logic that reaches no timed endpoint
  apart (one HB2 on the base probe's kept late-change logic).

Every class closed in the layout, so no RTL change was made: the pipeline's
cycles, the two one-cycle loops and every counter's delay are those of
release 1.3.

Attempt 4 (commit e43516c)
--------------------------

Sign-off of the top from attempt 3 read hold -0.9 ps at FF in shift mode on
lnk_data[326] to its ingress register (+0.2 ps in func mode; setup on the same
path +260 ps). The top's repair after the trim ran only where a path failed
in its own view, which read 3.4 ps. It now runs where hold falls below 8 ps
and aims at that floor: the flow then read +8.7 ps of hold and +11.1 ps of
setup, with 243 cells more than attempt 3.

4 Figures Before and After
==========================

Before: release 1.3's layouts (edeabb2), at 1.0625 GHz from their whole
sign-off runs and at 888.888 ps from the baseline's runs (section 2; power
and IR drop of the partitions by ``--only power,ir``). After: the layouts of
e43516c, from the whole sign-off runs with --record of all ten
configurations (runs/signoff.csv). Slacks are sign-off's worst at SS (setup)
and over every corner and mode (hold); power is sign-off's at TT on the
bench's workload at the grade's clock, leakage included; IR drop is the
static drop of each rail at the grade's power.

============= =============== ========== ========= ====== =============== ========= ========== ============ ================
Level         Layouts, grade  Setup (ps) Hold (ps) Cells  Cell area (um2) Util. (%) Power (mW) Leakage (mW) IR VDD / VSS (%)
============= =============== ========== ========= ====== =============== ========= ========== ============ ================
rsq_bank      1.3, 1.0625 GHz +4.6       +8.2      15,512 2,248.8         53.82     78.45      1.327        0.71 / 0.74
              1.3, 888.888 ps +4.6       +8.2      same   same            same      82.23      1.327        0.75 / 0.79
              new, 1.0625 GHz +11.5      +7.7      16,054 2,293.0         54.28     78.60      1.325        0.56 / 0.72
              new, 888.888 ps +11.5      +7.7      16,054 2,293.0         54.28     82.39      1.325        0.60 / 0.77
rsq_probe     1.3, 1.0625 GHz +5.7       +5.0      26,145 4,651.1         51.90     37.09      0.545        0.40 / 0.42
              1.3, 888.888 ps -17.9      +5.0      same   same            same      38.58      0.545        0.42 / 0.44
              new, 1.0625 GHz +6.9       +2.8      26,421 4,666.5         51.97     37.14      0.554        0.34 / 0.34
              new, 888.888 ps +6.9       +2.8      26,421 4,666.5         51.97     38.63      0.554        0.36 / 0.37
rsq_top       1.3, 1.0625 GHz +48.4      +7.9      16,321 1,976.5         -         365.74     0.016        0.84 / 0.78
              1.3, 888.888 ps -3.9       +7.9      same   same            same      n/a        n/a          n/a
              new, 1.0625 GHz +75.4      +11.8     16,736 2,012.5         -         366.04     0.018        0.84 / 0.78
              new, 888.888 ps +23.1      +11.8     16,736 2,012.5         -         383.57     0.018        0.88 / 0.81
rsq_probe_eco 1.3, 1.0625 GHz +5.6       +3.1      26,145 4,651.1         51.90     37.09      0.545        0.40 / 0.42
              1.3, 888.888 ps -17.9      +3.1      same   same            same      n/a        n/a          n/a
              new, 1.0625 GHz +6.9       +2.8      26,421 4,666.5         51.97     37.14      0.554        0.34 / 0.34
              new, 888.888 ps +6.9       +2.8      26,421 4,666.5         51.97     38.64      0.554        0.36 / 0.37
rsq_top_eco   1.3, 1.0625 GHz +48.4      +5.8      16,321 1,976.5         -         365.75     0.016        0.84 / 0.78
              1.3, 888.888 ps -3.9       +5.8      same   same            same      n/a        n/a          n/a
              new, 1.0625 GHz +75.4      +11.8     16,736 2,012.5         -         366.05     0.018        0.84 / 0.78
              new, 888.888 ps +23.2      +11.8     16,736 2,012.5         -         383.57     0.018        0.88 / 0.81
============= =============== ========== ========= ====== =============== ========= ========== ============ ================

The top's setup is sign-off's through the partitions' timing views; its cells
are its own, and its power is the block's, each partition counted with its
own run's power. Release 1.3's partitions at 888.888 ps were timed by
``--only timing`` and measured by ``--only power,ir`` (hold over every corner
and mode from the timing run). The top's power and IR drop at 888.888 ps on
release 1.3's layouts were not measured: that run was stopped by the
machine's memory limit, and it could only have drawn the partitions from
partial runs. Utilization is the partition's by the rule of specification
9.1, cells are sign-off's placed cells without fill, tap and decap cells.

Flat figures over every level (make flat-timing-final-1g0625,
flat-timing-final-hs, flat-clock; the eco hierarchy in brackets):

================================ ================ ================ ================ ================
Figure                           1.3, 1.0625 GHz  1.3, 888.888 ps  New, 1.0625 GHz  New, 888.888 ps
================================ ================ ================ ================ ================
Setup at SS, func                +28.6 (+29.1)    -23.7 (-23.2)    +48.0 (+48.3)    +13.4 (+13.7)
Hold at FF, func                 +8.3             +8.3             +7.4             +7.4
Hold at FF, shift                +0.5 (+0.4)      +0.5 (+0.4)      +7.4             +7.4
Release loop, least setup at SS  +149.6           +97.3            +162.7           +110.4
Same-line compare, setup at SS   +54.9            +2.6             +106.6           +54.3
clk insertion at SS, max / skew  486.4 / 71.5                      515.9 / 72.5
clk insertion at FF, max / skew  270.3 / 46.5                      286.6 / 48.0
clk_axi insertion at SS, max     420.4                             524.5
================================ ================ ================ ================ ================

The flat setup figures of the new layouts were first written here as +63.9
(+48.0) and +13.8 (+13.4) ps, which are not those of e43516c's layouts: make
flat-timing-final-1g0625 and flat-timing-final-hs on them gave +48.0 (+48.3)
and +13.4 (+13.7) ps, in the working tree and again in the clean checkout of
the release (the record of release 1.4's sign-off), and the table now gives those.

SLVT share (make check-slvt): bank 13.2% -> 11.7%, probe 6.2% -> 8.8%, top 6.3% -> 7.4%, whole design 10.4% -> 10.3%
(release 1.3 -> e43516c), at most 25%.

Delay cells (make hold-census): bank 1,295 -> 1,019, probe 1,468 -> 1,448, top 2,694 -> 2,405, whole
design 9,342 -> 7,929 (release 1.3 -> e43516c). The top's output-port class
holds 349 cells, none needed in any corner or mode: the 41 AXI4-Lite output
buffers (delay cells by design), 197 output buffers that the hold repair
after the trim sized to delay cells again, and 111 hold and repair cells.

5 Sign-Off and Project Checks
=============================

Whole sign-off runs with --record on the layouts of e43516c (folder of their
own, ``-D build=...`` and an --out of their own for each): every one gave
SIGNOFF PASS, and runs/signoff.csv holds their figures (each row was compared
with its run's report: none differs).

================== =================================================== ============
Configuration      Verdict                                             Record
================== =================================================== ============
rsq_bank           SIGNOFF PASS, 28 passed                             17 figures
rsq_bank_hs        SIGNOFF PASS, 28 passed                             17 figures
rsq_probe          SIGNOFF PASS, 28 passed                             17 figures
rsq_probe_hs       SIGNOFF PASS, 28 passed                             17 figures
rsq_probe_eco      SIGNOFF PASS, 29 passed                             17 figures
rsq_probe_eco_hs   SIGNOFF PASS, 29 passed                             17 figures
rsq_top            SIGNOFF PASS, 29 passed                             19 figures
rsq_top_hs         SIGNOFF PASS, 29 passed                             19 figures
rsq_top_eco        SIGNOFF PASS, 29 passed                             19 figures
rsq_top_eco_hs     SIGNOFF PASS, 29 passed                             19 figures
================== =================================================== ============

The partitions' runs were made on the partitions of 521b1e6 (the same
layouts as e43516c's). Their figures were written again by ``--only bench,
size, structure, placement, routing, power, slack, sdc, constrained,
exceptions --record`` on the same layouts, after the file had been reset
by mistake; the whole runs' verdicts stand, and the figures are those of
the whole runs' reports.

Project checks on the same layouts (make with BUILD pointing at them), each
passing: scan-shift and scan-shift-eco (16 chains each, 1,291 to 1,575
flip-flops), flat-clock and flat-clock-eco, flat-timing-final-1g0625,
flat-timing-final-hs and their eco runs, check-utilization, check-channels,
check-pins, check-slvt, check-overflow, check-ir-split, check-ir-split-hs,
check-ir-split-hs-eco, checks-eco, eco-check (0 base, spare or fill cells
added, removed, moved or resized; 84 spare gates wired in; pins equal to the
base abstract), hold-census of both revisions, views-check and
views-check-eco. The IR split at the high-speed grade's power: bank and top
1.477% (VDD) and 1.579% (VSS), probe and top 1.242% and 1.179%, within 2%.

A clean clone built the layouts again with the same commands: every final
DEF of both revisions equals the one judged here byte for byte (the GDS
streams differ in their time stamps only).

.ci/run on a clean clone of 137bad6 with an empty HOME: 15 of 15 steps
passed in 884 s, the early sign-off of rsq_bank_hs, rsq_probe_hs and
rsq_top_hs among them.

make bench-four-state and make bench-eco passed in the working tree on the
same RTL (bench-eco: 12 of 12 runs, 67 eco cases).

6 Clean Checkout
================

A clean clone of f91fc2b ran make signoff with an empty HOME, on the layouts
that the same clone had built at e43516c (equal to f91fc2b in every input of
the layouts, so no stage ran again). make signoff then started the six
partition runs at once. rsq_bank, rsq_bank_hs, rsq_probe and rsq_probe_hs
gave SIGNOFF PASS (29 passed each), and then rsq_top and rsq_top_hs (30
passed each), every one with its record check within runs/signoff.csv. But
the machine's 47 GB ran out during the partitions: the kernel killed the runs
of rsq_probe_eco and rsq_probe_eco_hs, and rsq_top_eco and rsq_top_eco_hs
then failed with errors in power, ir and levels, each of which reads the
eco probe's report, and in record for the power figure that was therefore
missing (26 passed each). Of the project checks that make signoff ran after
the runs, every one passed at both grades (scan-shift, bench-four-state,
flat-clock, flat-timing-final-1g0625, checks, views-check,
flat-timing-final-hs, check-ir-split-hs, eco-check, bench-eco,
scan-shift-eco, flat-clock-eco, flat-timing-final-1g0625-eco,
views-check-eco, flat-timing-final-hs-eco) except checks-eco and
check-ir-split-hs-eco, whose IR split read the missing eco reports. The run is a
failure of make signoff's own scheduling, not of a design check. make signoff
and make signoff-release now run at most three sign-off runs at a time
(commit cfa6a84, SIGNOFF_PARALLEL).

Not run in this record: make signoff from a clean checkout of cfa6a84, and
sign-off's release bars (``--release``) on the ten configurations. Release
1.4 is therefore not yet signed off. Both have since run and passed: see the record of
release 1.4's sign-off.
