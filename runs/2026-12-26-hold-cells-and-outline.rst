.. ===========================================================================
.. 2026-12-26-hold-cells-and-outline.rst : hold-cell recovery, smaller outline
.. ===========================================================================

======================================
Hold Cells and a Smaller Outline (1.3)
======================================

1 Baseline by Cause
===================

make hold-census reads each level's routed, extracted layout, one corner and
mode a session (FF, TT and SS, func and shift), and classes every delay cell
by the endpoint of its worst hold path. A cell is needed where its path's hold
slack less its own delay falls below 0 ps in some corner and mode. The
release 1.2 layouts (commit 4f7f30f, as laid out by make layouts) gave the
following counts.

============== ================= ======= ========== ======= ===================
Level          Class             Cells   Area (um2) Needed  Median FF slack
============== ================= ======= ========== ======= ===================
rsq_bank       scan input        705     41.7       28      22.6 ps
rsq_bank       port register     853     58.0       358     21.3 ps
rsq_bank       macro pin         783     52.6       262     40.1 ps
rsq_bank       total             2,360   153.4      648
rsq_probe      scan input        6,035   364.6      1,769   19.4 ps
rsq_probe      port register     1,335   82.7       693     19.4 ps
rsq_probe      other register    200     11.8       0       22.4 ps
rsq_probe      total             7,692   466.2      2,465
rsq_top        scan input        247     14.5       3       32.4 ps
rsq_top        port register     1,301   118.1      174     37.7 ps
rsq_top        output port       2,826   176.8      0       110.4 ps
rsq_top        total             4,579   322.1      179
============== ================= ======= ========== ======= ===================

Totals include the small classes (macro pins and output ports in the probe,
partition inputs and other registers at the top) and unconnected spares. The
whole design held 21,711 delay cells (four banks, the probe and the top). The
summaries (build/census/LEVEL-base/summary.rst) give a typical path of each
class. The causes were these.

* Scan inputs. The chains were stitched by location after the first global
  placement, before the tree existed. In the probe 6,789 of 7,741 links joined
  flip-flops on different clock nets, and 5,183 of those carried a delay cell,
  against 3 of the 912 links within one net. The skew between neighbours was
  small (within 11 ps at FF), but the late and early derates act on all of
  the tree below the last common buffer, which for neighbours on different
  branches is most of it.
* Port registers. The partitions' inputs change 20 ps after the mean clock
  arrival, and a typical input register is clocked 19 to 23 ps after that mean
  at FF (bank: in_data[511], launch 127.2 ps, capture 149.8 ps). Hold time and
  10 ps of uncertainty then need about 35 ps of delay. At the top the ingress
  registers are clocked about 38 ps after the mean.
* Macro pins. The register files need about 55 ps of hold after derate.
* Output ports at the top. The hold repair after the top's tree ran on
  placement estimates, where the partitions' registers are clocked some 30 to
  60 ps ahead of the top's. On the routed layout those outputs kept 110 ps of
  hold at FF with the chains, and none of the 2,826 cells was needed in any
  corner or mode.

2 Changes
=========

The following changes were made, each in a commit of its own.

* Scan order along the clock tree (Specification, section 11). Once the tree
  is built and before hold repair, each clock's scan flip-flops are taken
  depth first down its tree and cut into equal chains. The chains change
  clock net 260 times in a bank's 3,147 links, 706 times in the probe's 7,741
  and 89 times in the top's 1,730. The chain lengths and ends stay within
  section 11's limits, and make scan-shift passes at every level.
* Routed hold trim at every level (Specification, section 7.6). The probe's
  trim now runs in the bank too, and at the top in two steps, the cells that
  shift hold needs within the margin being listed first in shift mode.
* Top trim margin and repair. With the trim and the routed repair both at
  15 ps, the repair's own extraction read one path at 13.9 ps and put back
  1,586 of the 3,199 cells that the trim had removed. The top now trims to
  20 ps and repairs only where a path fails.
* Bank macro clocks two tree levels above the leaves, in place of one. The
  macro pin class fell from 904 to 291 cells, and setup rose by 0.5 ps in the
  router's extraction.
* Bank spare pools sized by rule (one gate per 60 um^2 of logic cell area):
  40 gates and 2 flip-flops, in place of about 160 and 20.
* Outlines derived again from the final flow's routed cell area, rounded to
  the nearest 0.432 um step (Specification, section 9.1). The probe's east
  macro column moved 1.296 um west, because the 592 write-update pins had only
  583 pin slots east of it at the new width.
* Chains start at the end of their piece nearer the scan input pin. The probe's
  first sign-off run on the new layout missed setup in func mode by 4.2 ps
  from scan_in[1] to the first flip-flop of its chain
  (u_input_buffer.g_entry[0].data_q[488]), which stood at the far end of the
  chain's piece, against the scan input's 170 ps ingress share.
* The top's hold repair leaves the buffers and nets of the inputs that reach
  several loads in the probe (l2_wu_ready, l2_tu_*, mem_ready) as they are.
  Resized to a delay cell by the repair on the global routes, the buffer of
  l2_wu_ready left a clock-gate enable in the probe 10.4 ps short of setup in
  flat timing at SS, the case that the plan's review foresaw.
* The late change's fold now leaves as a tied spare one inverter that the
  repairs had left without loads, which the eco check had found wired in to
  nothing.

The top's tree is rebuilt on each new floorplan and set of views. On one of
them two more buffer levels reached the release arbiter (586.7 ps after the
root at SS on placement estimates, against 520.1 ps before). It was left as
built, and the final layout's tree is given in section 4.

3 Hold Cells After
==================

The layouts of this record's release commit gave the following counts
(make hold-census).

============== ================= ======= ========== ======= ===================
Level          Class             Cells   Area (um2) Needed  Median FF slack
============== ================= ======= ========== ======= ===================
rsq_bank       scan input        20      1.2        3       21.3 ps
rsq_bank       port register     980     64.4       548     17.1 ps
rsq_bank       macro pin         291     17.0       219     27.3 ps
rsq_bank       total             1,295   82.9       770
rsq_probe      scan input        20      1.2        2       19.6 ps
rsq_probe      port register     1,331   82.3       744     17.5 ps
rsq_probe      other register    25      1.5        1       18.6 ps
rsq_probe      total             1,468   90.4       747
rsq_top        scan input        50      3.0        2       31.6 ps
rsq_top        port register     1,780   139.4      588     28.4 ps
rsq_top        output port       763     45.5       0       89.5 ps
rsq_top        total             2,694   194.2      592
============== ================= ======= ========== ======= ===================

The whole design holds 9,342 delay cells, against 21,711: the banks 45% fewer,
the probe 81% and the top 41%. The scan input class fell by 97% in a bank,
by 99.7% in the probe and by 79.8% at the top, which misses the aim of 80% by
one cell in 247.

What remains has these causes.

* Port registers (bank 980, probe 1,331, top 1,780). The causes of section 1
  stand: the partitions' inputs change 20 ps after the mean arrival and the
  top's 0 ps after it, and the registers behind them are clocked 17 to 38 ps
  later. Of these cells, 366 in a bank, 55 in the probe and 538 at the top are
  the ports' own input buffers, sized by the repair to delay cells. Only a
  kinder input budget would remove the class, and the budgets stay.
* Macro pins (bank 291). The register files' 55 ps of hold.
* Output ports at the top (763). All are the ports' own output buffers,
  sized to HB1 delay cells by the repair after the tree; no hold cell of the
  chains of section 1 is left, and none of the 763 is needed in any corner or
  mode. A buffer at each switching port is a sign-off rule, so they stay as
  the ports' buffers.
* Scan inputs at the top (50). These links join clock nets whose arrivals
  differ by 30 to 36 ps at FF (typical: u_axi_slave.read_address[2] to
  read_address[3], launch 198.6 ps, capture 231.4 ps). The trim keeps the
  cells that shift mode needs within its 20 ps margin.


4 Figures Before and After
==========================

Sign-off's figures of the release 1.2 layouts (whole runs on commit f3183d3,
recorded in release 1.2) and of this release's layouts (whole runs with
--record on commit edeabb2) are given in the following table. Power is
sign-off's, at TT with the workload's activity. The top's power is that of the
whole design, with each partition counted at the power of its own run.

================================= ==================== ====================
Figure                            Release 1.2          Release 1.3
================================= ==================== ====================
rsq_bank placed cells             16,927               15,512
rsq_bank cell area                2,361.3 um^2         2,248.8 um^2
rsq_bank outline                  9,717.5 um^2         9,488.0 um^2
rsq_bank power (leakage)          78.71 mW (1.324)     78.45 mW (1.327)
rsq_bank setup SS, hold           +8.3 ps, +8.2 ps     +4.6 ps, +8.2 ps
rsq_probe placed cells            32,303               26,145
rsq_probe cell area               5,032.4 um^2         4,651.1 um^2
rsq_probe outline                 20,506.2 um^2        19,970.6 um^2
rsq_probe power (leakage)         37.69 mW (0.549)     37.09 mW (0.545)
rsq_probe setup SS, hold          +4.4 ps, +5.5 ps     +5.7 ps, +5.0 ps
rsq_top own placed cells          18,637               16,321
rsq_top own cell area             2,141.7 um^2         1,976.5 um^2
Die                               78,550.6 um^2        76,003.2 um^2
rsq_top setup SS, hold            +21.6 ps, +13.8 ps   +48.4 ps, +7.9 ps
Whole design placed cells         118,648              104,514
Whole design power                367.83 mW            365.74 mW
Whole design leakage              5.856 mW             5.869 mW
Flat setup at SS                  +12.4 ps             +28.6 ps
Flat hold at FF, func and shift   +8.6 ps, +7.4 ps     +8.3 ps, +0.5 ps
Longest chain, shift at 100 MHz   1,584, 15.84 us      1,575, 15.75 us
================================= ==================== ====================

The register files and SRAMs take 87% of the power at TT, so the logic's
share is what moved: the standard cells of the whole design draw 46.36 mW
against 48.40 mW (each level's power less its macros'), 4.2% less, and the
clock trees 11.78 mW against 13.01 mW. Leakage rose by 0.2%, because more
paths in the banks took LVT and SLVT cells (SLVT 13.2% of a bank's cells
against 11.1%). The die gave back
3.2% of its area. The rest of what the partitions saved is power only, since
the die cannot be lower than 722 rows (Specification, section 9.1).

Flat hold at FF in shift mode fell to +0.5 ps, on the AXI read-data outputs,
whose registers the shift clock reaches about 60 ps ahead of the mean arrival
that the outputs' minimum delay counts from. It passes, with little margin.

5 What Was Run
==============

On the layouts of commit edeabb2: whole sign-off runs of all five
configurations with --record (SIGNOFF PASS each), make checks and checks-eco, eco-check, scan-shift, scan-shift-eco,
flat-clock, flat-clock-eco, flat-timing-final, flat-timing-final-eco,
hold-census (both revisions), views-check and views-check-eco, all passing. A
clean clone of that commit built every layout and view with an empty HOME, and
its final DEFs matched the working tree bit for bit. The release 1.3 record
gives the clean-checkout make signoff.

The verdict lines of the five whole runs read as follows.

.. code-block:: text

   SIGNOFF PASS rsq_bank-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rsq_probe-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rsq_probe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rsq_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rsq_top-eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Not checked: the DRC deck's windows outside sign-off's sample, and the
eco layouts' layer by layer comparison of release 1.2, which sign-off's frozen
check stands in for.
