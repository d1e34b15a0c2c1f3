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

**Release 1.2** (commit b4ea11c) makes the base revision ready for changes in the metal layers
alone and delivers the eco revision (the late change, MERGE after fill) as
such a change of it. Every level carries spare gates and flip-flops placed by
query, the probe's netlist keeps alloc_ack_outstanding and is built for the
late change, and the eco probe differs from the base only in its wires: no
base, spare or fill cell is added, removed, moved or resized, and 92 spares
are wired in. The record is runs/2026-12-26-spares-and-metal-only-eco.rst.

All five configurations (rsq_bank, rsq_probe, rsq_top, rsq_probe_eco,
rsq_top_eco) gave SIGNOFF PASS in whole runs with --record on the layouts of
commit f3183d3 with the sign-off budget of d9f9e41, and every project check
of both hierarchies passed on them (make checks, checks-eco, eco-check,
scan-shift, scan-shift-eco, flat-clock, flat-timing-final and their eco
runs, bench-four-state, bench-eco, views-check, views-check-eco). Sign-off's
release bars (`signoff run --release`) passed on all five configurations.
A clean checkout of commit b4ea11c ran `make signoff` (record:
runs/2026-12-26-release-1.2.rst): every level of both revisions gave SIGNOFF
PASS and every project check passed, so release 1.2 is **signed off**. The
commits after b4ea11c change only documents and records.
Sign-off's DRC deck runs on a sample of each die's windows; the other windows
were not checked.

Releases are named by commit in the following table.

| Release | Commit | What changed | Signed off |
|---|---|---|---|
| 1.0 | c1bdfcc | Both revisions, release bars passed on all five configurations | no: the probe filled 52.55% of its core against 52% |
| 1.1 | eb0c669 (documents in 155b886) | The probe's hold trim; the eco revision as a full-layer change | yes: clean-checkout `make signoff` and release bars on all five configurations |
| 1.2 | b4ea11c | Spare cells at every level, the kept logic of the late change, the eco revision as a metal-only change, release shares 200 / 420 ps | yes: clean-checkout `make signoff` and release bars on all five configurations |

| Work item | State |
|---|---|
| Trial netlist, first full pass, closure of the base revision, late change, hand-off views | landed in releases 1.0 and 1.1 |
| Kept logic: alloc_ack_outstanding and the logic around the hit select in the base netlist | landed (specification 4.6) |
| Trial mapping of the late change on the placed base (`make eco-trial`) | landed: 88 gates of 28 kinds, -300.7 ps at SS without the late change's flow |
| Spare pools at every level, spare maps (`make views`) | landed (specification 9.8, integration notes 12.1) |
| Base revision closed again with its spares | landed: rsq_bank, rsq_probe and rsq_top SIGNOFF PASS, every project check met |
| Eco revision as a metal-only change (`make eco-probe`), eco check by spares | landed: rsq_probe_eco and rsq_top_eco SIGNOFF PASS (frozen: base_layers, pins, outline, clock_tree), 0 cells added, removed, resized or moved, 92 spares wired in |
| Release 1.2 | b4ea11c: every level of both revisions SIGNOFF PASS in a clean-checkout `make signoff`, release bars passed on all five configurations |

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
- The bank's pools were enlarged to about 160 gates and 20 flip-flops to
  bring the bank back to its 54% utilization target, which it had fallen
  below (53.34%) with 40 gates.
- The probe's own equivalence target (`make equiv-rsq_probe`) compares the
  stitched netlist, which carries the late change during layout, so the
  base probe's equivalence rests on sign-off's equiv and rtl checks of the
  final netlist.

## RTL freeze

The RTL is frozen at commit 909a5e2 (the last RTL change: assertions arm only
after a reset of the specified length). The late change is a patch in eco/
applied to a copy. The frozen outlines are locked as die-area goals. The
figures of the base revision's layouts (commit f3183d3, sign-off's
placed-cell counts without fill, tap and decap cells, spares included) are
given in the following table.

| Level | Outline | Cells | Macros |
|---|---|---|---|
| rsq_bank (x4) | 54.864 x 177.12 um (9,717.5 um2) | 16,927 each | 10 fakeregfile_128x64 each |
| rsq_probe | 115.776 x 177.12 um (20,506.2 um2) | 32,303 | 4 fakeram_256x128 |
| rsq_top, own cells | die 396.36 x 198.18 um (78,550.6 um2), channels 11.664 um | 18,637 | |
| Whole design | 2:1 die, 78,550.6 um2 | 118,648 | 44 |

## Targets and results

The specification's targets are compared with the measured figures of the
base revision in the following table, on the layouts of commit f3183d3.
Each figure names the run that made it; runs/ holds the records, and
runs/signoff.csv the figures that sign-off recorded.

| Target | Specification | Measured (base) | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps setup uncertainty | 941.176 ps, slack >= 0 | rsq_bank +8.3 ps, rsq_probe +4.4 ps, rsq_top +21.6 ps (sign-off, partitions by their views); flat over every level +12.4 ps | whole sign-off runs; make flat-timing-final |
| Hold, 10 ps uncertainty | slack >= 0 at every corner and mode | rsq_bank +8.2 ps, rsq_probe +5.5 ps, rsq_top +13.8 ps (sign-off); flat +8.6 ps (FF func), +7.4 ps (FF shift) | whole sign-off runs; make flat-timing-final |
| Insertion delay, skew | <= 595 ps (714 on clk_axi), <= 100 ps, flat | clk 496.2 ps, clk_axi 465.5 ps, skew 58.7 ps at SS; 273.5 ps and 39.7 ps at FF | make flat-clock |
| Release loop | one cycle | +160.5 ps of setup at SS, flat, with real clock arrivals | make flat-timing-final |
| Port budgets | 380 / 420 / 500 / 940 ps | in the constraints; sign-off's sdc and port checks pass at every level | whole sign-off runs |
| Outline | 2:1, locked die areas | 396.36 x 198.18 um (78,550.6 um2); bank 9,717.5, probe 20,506.2 um2 | sign-off goals; make check-channels |
| Utilization | banks 54%, probe 52% | bank 53.70%, probe 52.40% (eco the same cells) | make check-utilization |
| Channels | <= 12 um | 11.664 um | make check-channels |
| Layers | partitions M1-M5, top M1-M7 | as set; sign-off's routing check passes at every level | whole sign-off runs |
| SLVT share | <= 25% of cells | bank 11.1%, probe 6.0%, top 3.5%, whole design 8.5% | make check-slvt |
| Static IR drop | <= 2% per rail, 1% a level | rsq_bank 0.39%, rsq_probe 0.40%, rsq_top 0.87% (VDD) and 0.81% (VSS); at most 1.27% per rail | whole sign-off runs; make check-ir-split |
| Global-route overflow in macro channels | 0 | 0 in every channel of the partitions and the top, both bands and every strip | make check-overflow |
| DRC, LVS | clean | 0 violations on the sampled windows; LVS passes at every level | whole sign-off runs |
| Scan | 16 chains of at most about 1,700 | 1,583 to 1,584 (banks), 1,291 to 1,292 (probe), 1,399 and 333 (top), all shifted through, spare flip-flops included | make scan-shift |
| Throughput | 1000 stores and 1000 probes per kcycle | 1000 and 1000 (both revisions) | bench, test=workload |
| Latency, release to L2 port | <= 9 cycles | 7 (10 from the link handshake) | bench, bench_store_latency_cycles |
| Coverage, mutants | sign-off's bars | lines and branches 100% at every level; mutants 29 of 30 and 19 of 20 at the top, 30 and 19 of 20 in the probe, all in the bank | whole sign-off runs |
| Size | about 114,000 cells, 44 macros | 118,648 placed cells (spares included), 44 macros | whole sign-off runs |
| Late change | at most 400 existing cells moved; top, probe pins and clock tree frozen; metal only | 0 base, spare or fill cells added, removed, resized or moved, 245 nets rerouted, 92 spare gates wired in (the requirements estimated 60 to 120 gates and three flip-flops; no spare flip-flop used), pins equal to the base abstract, base layers, pins, outline and clock tree held by sign-off's frozen check; eco probe +4.1 / +4.3 ps, eco top +21.7 / +13.7 ps (sign-off), flat +12.9 ps setup | make eco-check; whole runs of rsq_probe_eco and rsq_top_eco |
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
