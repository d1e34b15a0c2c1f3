# Tazawa-RSQ

Tazawa-RSQ is the write-combining receive resequencer and L2 tag probe of a GPU
fabric endpoint. It takes one 64-byte remote store per cycle from the link,
puts the stores of each of 64 sources back into sequence order in four reorder
banks, merges consecutive stores to one line, looks each store up in a copy of
the L2 slice's tags and sends it to the L2 as an in-place write-update on a hit
or to the memory-side write port on a miss. It is built in ASAP7 at 1.0625 GHz
as three levels: four rsq_bank partitions (ten 128x64 register files each), one
rsq_probe partition (four 256x128 SRAMs) and the top, rsq_top.

![Routed top level: four banks west to east, probe east](runs/img/rsq_top_final.png)

## Status

**Release 1.3** (commit d334b13) takes out more than half of the design's hold
delay cells at their causes and gives the area back as a smaller die. The scan
chains now follow the built clock tree, every level trims its hold cells on the
routed wires, the bank's macros are clocked a tree level earlier, and the
outlines are derived again from the final flow: banks 53.568 um and the probe
112.752 um wide, and the die 389.88 x 194.94 um (76,003 um2, 3.2% less), which
is the smallest 2:1 die that holds the macro columns and the strips. The hold
census (`make hold-census`) counts 9,342 delay cells in the whole design
against 21,711 in release 1.2. The record is
runs/2026-12-26-hold-cells-and-outline.rst.

All five configurations (rsq_bank, rsq_probe, rsq_top, rsq_probe_eco,
rsq_top_eco) gave SIGNOFF PASS in whole runs with --record on the layouts of
commit edeabb2, and every project check of both hierarchies passed on them
(make checks, checks-eco, eco-check, scan-shift, scan-shift-eco, flat-clock,
flat-timing-final and their eco runs, hold-census, views-check,
views-check-eco). Sign-off's release bars (`signoff run --release`) passed
on all five configurations. A clean checkout of commit d334b13 ran `make
signoff` (record: runs/2026-12-26-release-1.3.rst): every level of both
revisions gave SIGNOFF PASS and every project check passed, so release 1.3 is
**signed off**. The commits after d334b13 change only documents and records.
Sign-off's DRC deck runs on a sample of each die's windows; the other windows
were not checked.

Releases are named by commit in the following table.

| Release | Commit | What changed | Signed off |
|---|---|---|---|
| 1.0 | c1bdfcc | Both revisions, release bars passed on all five configurations | no: the probe filled 52.55% of its core against 52% |
| 1.1 | eb0c669 (documents in 155b886) | The probe's hold trim; the eco revision as a full-layer change | yes: clean-checkout `make signoff` and release bars on all five configurations |
| 1.2 | b4ea11c | Spare cells at every level, the kept logic of the late change, the eco revision as a metal-only change, release shares 200 / 420 ps | yes: clean-checkout `make signoff` and release bars on all five configurations |
| 1.3 | d334b13 | Scan chains along the clock tree, routed hold trim at every level, bank macros clocked earlier, spare pools by rule, outlines derived again: banks 53.568 um, probe 112.752 um, die 389.88 x 194.94 um | yes: clean-checkout `make signoff` and release bars on all five configurations |

| Work item | State |
|---|---|
| Trial netlist, first full pass, closure of the base revision, late change, hand-off views, spares, metal-only late change | landed in releases 1.0 to 1.2 |
| Hold-cell census by cause (`make hold-census`), baseline of release 1.2 | landed: 21,711 delay cells in the whole design, by class in the record |
| Scan order along the built clock tree | landed: scan-input delay cells bank 705 -> 20, probe 6,035 -> 20, top 247 -> 50 (79.8%, one cell short of the 80% aim) |
| Hold repair where it serves most: margins by stage (specification 7.6), routed trim at every level, no delay at the probe's branch-delay inputs at the top | landed: 9,342 delay cells in the whole design; the top's output chains gone (2,826 -> 0 hold cells) |
| Spare pools by rule (specification 9.8) | landed: bank 40 gates and 2 flip-flops |
| Smaller outlines at the same utilization | landed: bank 53.82%, probe 51.90%; die 76,003 um2 (was 78,550.6) |
| Re-closure of both revisions | landed: every configuration SIGNOFF PASS with --record, every project check passed |
| Release 1.3 | d334b13: every level of both revisions SIGNOFF PASS in a clean-checkout `make signoff`, release bars passed on all five configurations |

Weaknesses that remain, each written down where it belongs:

- Three mutants survive within sign-off's bars, each argued in the
  specification's verification section: an event counter's middle bit 5
  (reached only after 2,097,152 grants), the clock gates' test enable stuck
  at 1 (no observable effect) and the probe's pipe_busy clearing term (no
  input sequence reaches it).
- The random-start runs are a sample of start states, so they do not prove
  that every register is reset.
- The top's drop analysis draws a block's current at the middle of each of
  its supply pin shapes, so the partitions' abstracts carry their supply
  straps as pieces of 5.4 um.
- The late change adds no flip-flops, where the requirements estimated
  three; the specification (section 5.6) gives the reason. None of the 16
  spare flip-flops beside P3 is used.
- The metal-only change is made from the record that the base's flow wrote
  when it folded the change into spares. A different later change has no
  such record: it must be mapped onto the pools, and mapping the late change
  onto the nearest spares of each function, without the record, missed setup
  by 17.5 ps (run record, section 3).
- Hold delay cells remain where the constraints put them: input registers
  behind the partitions' 20 ps input budget and the top's 0 ps one (bank 980,
  probe 1,331, top 1,780 cells, the ports' own input buffers among them), and
  the register files' 55 ps of hold (291 cells a bank). The record gives the
  causes.
- The top's scan-input class fell by 79.8%, one cell short of the 80% aim:
  50 cells stay on links between clock nets whose arrivals differ by 30 to
  36 ps at FF.
- The top's 763 output ports are driven by their own buffers sized to HB1
  delay cells by the repair after the tree; none is needed for hold.
- Flat hold at FF in shift mode is +0.5 ps, on the AXI read-data outputs,
  whose registers the shift clock reaches about 60 ps ahead of the mean.
- The top's own timing, through the probe's timing view, reads 0.0 ps of
  hold from l2_tu_set[7] at FF, since the top adds no delay on the probe's
  branch-delay inputs; flat timing, which sees the probe's own branches,
  reads no hold below +8.3 ps at FF in func mode.
- The design has 104,514 placed cells, 8% under the requirements' "about
  114,000", mostly because 12,369 delay cells were taken out.
- The probe's own equivalence target (`make equiv-rsq_probe`) compares the
  stitched netlist, which carries the late change during layout, so the
  base probe's equivalence rests on sign-off's equiv and rtl checks of the
  final netlist.

## RTL freeze

The RTL is frozen at commit 909a5e2 (the last RTL change: assertions arm only
after a reset of the specified length). The late change is a patch in eco/
applied to a copy. The die-area goals locked at release 1.2's outlines are
ceilings, which the smaller outlines of release 1.3 pass. The figures of the
base revision's layouts (commit edeabb2, sign-off's placed-cell counts
without fill, tap and decap cells, spares included) are given in the
following table.

| Level | Outline | Cells | Macros |
|---|---|---|---|
| rsq_bank (x4) | 53.568 x 177.12 um (9,488.0 um2) | 15,512 each | 10 fakeregfile_128x64 each |
| rsq_probe | 112.752 x 177.12 um (19,970.6 um2) | 26,145 | 4 fakeram_256x128 |
| rsq_top, own cells | die 389.88 x 194.94 um (76,003.2 um2), channels 11.664 um | 16,321 | |
| Whole design | 2:1 die, 76,003.2 um2 | 104,514 | 44 |

## Targets and results

The specification's targets are compared with the measured figures of the
base revision in the following table, on the layouts of commit edeabb2.
Each figure names the run that made it; runs/ holds the records, and
runs/signoff.csv the figures that sign-off recorded.

| Target | Specification | Measured (base) | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps setup uncertainty | 941.176 ps, slack >= 0 | rsq_bank +4.6 ps, rsq_probe +5.7 ps, rsq_top +48.4 ps (sign-off, partitions by their views); flat over every level +28.6 ps | whole sign-off runs; make flat-timing-final |
| Hold, 10 ps uncertainty | slack >= 0 at every corner and mode | rsq_bank +8.2 ps, rsq_probe +5.0 ps, rsq_top +7.9 ps (sign-off); flat +8.3 ps (FF func), +0.5 ps (FF shift) | whole sign-off runs; make flat-timing-final |
| Insertion delay, skew | <= 595 ps (714 on clk_axi), <= 100 ps, flat | clk 486.4 ps, clk_axi 420.4 ps, skew 71.5 ps at SS; 270.3 ps and 46.5 ps at FF | make flat-clock |
| Release loop | one cycle | +149.6 ps of setup at SS through the loop and +54.9 ps on the same-line compare, flat, with real clock arrivals | make flat-timing-final |
| Port budgets | 380 / 420 / 500 / 940 ps | in the constraints; sign-off's sdc and port checks pass at every level | whole sign-off runs |
| Outline | 2:1, locked die areas | 389.88 x 194.94 um (76,003.2 um2); bank 9,488.0, probe 19,970.6 um2 | sign-off goals; make check-channels |
| Utilization | banks 54%, probe 52% | bank 53.82%, probe 51.90% (eco the same cells) | make check-utilization |
| Channels | <= 12 um | 11.664 um | make check-channels |
| Layers | partitions M1-M5, top M1-M7 | as set; sign-off's routing check passes at every level | whole sign-off runs |
| SLVT share | <= 25% of cells | bank 13.2%, probe 6.2%, top 6.3%, whole design 10.4% | make check-slvt |
| Static IR drop | <= 2% per rail, 1% a level | rsq_bank 0.71% (VDD) and 0.75% (VSS), rsq_probe 0.40% and 0.42%, rsq_top 0.84% and 0.78%; at most 1.55% per rail | whole sign-off runs; make check-ir-split |
| Global-route overflow in macro channels | 0 | 0 in every channel of the partitions and the top, both bands and every strip | make check-overflow |
| DRC, LVS | clean | 0 violations on the sampled windows; LVS passes at every level | whole sign-off runs |
| Scan | 16 chains of at most about 1,700 | 1,574 to 1,575 (banks), 1,291 to 1,292 (probe), 1,399 and 333 (top), all shifted through, spare flip-flops included | make scan-shift |
| Throughput | 1000 stores and 1000 probes per kcycle | 1000 and 1000 (both revisions) | bench, test=workload |
| Latency, release to L2 port | <= 9 cycles | 7 (10 from the link handshake) | bench, bench_store_latency_cycles |
| Coverage, mutants | sign-off's bars | lines and branches 100% at every level; mutants 29 of 30 and 19 of 20 at the top, 30 and 19 of 20 in the probe, all in the bank | whole sign-off runs |
| Size | about 114,000 cells, 44 macros | 104,514 placed cells (spares included), 44 macros | whole sign-off runs |
| Late change | at most 400 existing cells moved; top, probe pins and clock tree frozen; metal only | 0 base, spare or fill cells added, removed, resized or moved, 90 spare gates wired in (the requirements estimated 60 to 120 gates and three flip-flops; no spare flip-flop used), pins equal to the base abstract, base layers, pins, outline and clock tree held by sign-off's frozen check; eco probe +5.6 / +3.1 ps, eco top +48.4 / +5.8 ps (sign-off), flat +29.1 ps setup | make eco-check; whole runs of rsq_probe_eco and rsq_top_eco |
| ECO netlist equivalent to its RTL | proved | the eco probe's final netlist proved against the patched RTL's synthesis, and against the patched RTL; the edited netlist proved equal to the eco netlist endpoint by endpoint before routing | rsq_probe_eco equiv and rtl; make eco-probe |

## Use

| Command | What it does |
|---|---|
| `make ci` | The landing checks (the test command): lock, design, bench, coverage and mutants at every level, the bank's flow to scan stitching with the equivalence proof, the floorplan check, and early sign-off of every level's constraints |
| `make signoff` | Both revisions from a clean checkout to GDS and hand-off views, sign-off run whole on every level of each (`SIGNOFF_REVISIONS=base` for one), then the project's own checks on both hierarchies; fails on any verdict but SIGNOFF PASS and on any miss |
| `make signoff-release` | Sign-off's release bars on every configuration, after `make signoff` |
| `make layouts` | The partitions to GDS (`make route-rsq_bank route-rsq_probe`), then the top (`make synth-rsq_top abstracts place-top groute-top cts-top route-top finish-top`) |
| `make layouts-eco` | The late change: the patched sources (`make eco-src`), the metal-only change on the routed base probe's spares (`make eco-probe`) and the frozen top with the eco probe (`make eco-top`) |
| `make eco-trial`, `make eco-probe-nearest`, `make eco-probe-cells` | The trial mapping on a base placed without the late change's flow; the change mapped onto the nearest spares instead of from the fold's record; the full-layer change of release 1.1 on the new base |
| `make views`, `make views-eco` | The hand-off views of each revision in build/views/REVISION (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode and corner, spare maps), and `views-check` to hold them complete |
| `make bench` | Every bench run of the top-level bench in the simulator |
| `make bench-eco` | The bench of the eco revision, with the late change's cases |
| `make bench-bank` | The bench of the bank alone, which is also the bank's extra sign-off bench |
| `make bench-four-state` | Four-state runs in which no control output may be unknown after reset, and runs from random two-state start states checked against the reference model |
| `make scan-shift` | A scan shift through every chain of the final netlists, with each chain's length |
| `make flat-clock` | Clock insertion delay and skew over every level's final netlist and parasitics, flat |
| `make flat-timing-final` | Setup, hold and the release loop over every level's final netlist and parasitics, flat |
| `make checks` | Utilization, channels and outline, pin edges, SLVT share, global-route overflow and IR-drop split |
| `make hold-census` | Every delay cell of each level's routed layout classed by the endpoint it serves and the corners and modes that need it (`REVISION=eco` for the eco revision, `hold-census-selftest` on bad inputs) |
| `make eco-check` | The late change's limits: no base, spare or fill cell added, removed, moved or resized; spares wired in by kind and spare flip-flops used, against the requirements' estimate; used flip-flops on their clock leaves and chains; pins against the base abstract; chain lengths (`make eco-check-cells` for the full-layer change) |
| `make scan-shift-eco flat-clock-eco flat-timing-final-eco checks-eco` | The same checks on the eco hierarchy |
| `make checks-selftest scan-shift-selftest flat-selftest bench-four-state-selftest bench-random-start-selftest bench-eco-selftest eco-check-selftest` | Each of the project's own checks on a bad input, which must fail |
| `make bench-combine` | The workload at COMBINE_ENTRIES 1, 2 and 3 |
| `make model` | The two protocol models (outside CI, about three minutes) |

The build needs the ASAP7 platform of the installed flow scripts
(`$FLOW_HOME/platforms/asap7`), OpenROAD, Verilator, Python 3 with the KLayout
module, ImageMagick for the pictures, rumur for the models, and the sign-off
command `signoff`, which judges every level from `signoff/*.toml`; only its
SIGNOFF PASS counts as signed off. The tools that run each step, and their versions, are listed
in [tools/README.rst](tools/README.rst). Build output goes to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| eco/ | The late change as patches to the RTL, bench and reference model, and its bench cases |
| tb/ | Self-checking bench rsq_tb, reference model, behavioral SRAM models |
| model/ | Murphi models of the L2 protocol and the probe pipeline |
| doc/ | Specification, interface, design review, integration notes |
| constraints/ | SDC by level and mode |
| flow/ | Layout scripts, one per stage, and per-level settings; flow/top the top level, flow/eco the late change (patch, metal-only and full-layer ECO, trial mapping), flow/views the hand-off views |
| signoff/ | Sign-off configurations, locked limits, open items (signoff/pending) |
| designs/ | Design descriptions for sign-off (generated) |
| scripts/ | The project's own checks and generators |
| runs/ | Table of runs and a record of each run that decided something |
| tools/ | Tool names and versions, synthesis script, equivalence step, layout hooks |
