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

**Release 1.1** delivers both revisions: base, and eco (the late change,
MERGE after fill, as an ECO on the routed base probe). Every level of both
revisions gives SIGNOFF PASS and every project check passes, so the design
is **signed off**. Release 1.0 (tag release-1.0) was not signed off, because
the probe's routed cells filled 52.55% of its frozen core against the 52%
target. Release 1.1 trims the probe's hold cells once it is routed (record:
runs/2026-12-25-probe-utilization.rst), which brings the probe to 51.95%
(52.01% in the eco revision). The ECO's hold repair no longer pads the
paths that the trim left with enough hold.

A clean checkout of commit eb0c669 ran `make signoff` for both revisions in
90 min (record: runs/2026-12-25-release-1.1.rst). rsq_bank, rsq_probe,
rsq_top, rsq_probe_eco and rsq_top_eco each gave SIGNOFF PASS, and every
project check of both hierarchies passed. Sign-off's release bars (`signoff
run --release`) gave SIGNOFF PASS on all five configurations, on the same
layouts. The commits after eb0c669 change only documents and records. The
figures below are those of the layouts of commit 71ab256, which the clean
checkout rebuilt bit for bit. Sign-off's DRC deck runs on a sample of each
die's windows (36 of 108 in a bank, 44 of 216 in the probe, 160 of 800 at the
top); the other windows were not checked.

| Work item | State |
|---|---|
| Trial netlist: specification, models, RTL, bench, constraints, flow through placement | landed |
| First full pass: scan, clock trees, routing, GDS and sign-off at every level, RTL freeze | landed |
| Closure of the base revision: top hold, top supply, release loop reserve, surviving mutants, specification gaps, random-start runs, probe utilization | landed; every level SIGNOFF PASS, every project check met |
| Late change (MERGE after fill): patch, bench, ECO on the routed base probe, frozen top | landed; rsq_probe_eco and rsq_top_eco SIGNOFF PASS, every project check met |
| Hand-off views (`make views`, `make views-eco`) and integration notes | landed for both revisions |
| Release 1.0 | tag release-1.0 (first stated in c1bdfcc): both revisions, release bars passed on all five configurations, not signed off (probe utilization) |
| Release 1.1 | this commit: the probe's hold trim, both revisions signed off, release bars passed on all five configurations |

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
  three; the specification (section 5.6) gives the reason.
- The probe's hold trim leaves many paths with about 10 ps of hold in the
  probe alone, so flat hold at FF is now +4.4 ps (func) and +2.1 ps
  (shift), against +8.1 ps and +4.0 ps before it.

## RTL freeze

The RTL is frozen at commit 909a5e2 (the last RTL change: assertions arm only
after a reset of the specified length). The late change is a patch in eco/
applied to a copy. The frozen outlines are locked as die-area goals. The
figures of the base revision's layouts (commit 71ab256, sign-off's
placed-cell counts without fill, tap and decap cells) are given in the
following table.

| Level | Outline | Cells | Macros |
|---|---|---|---|
| rsq_bank (x4) | 54.864 x 177.12 um (9,717.5 um2) | 16,906 each | 10 fakeregfile_128x64 each |
| rsq_probe | 115.776 x 177.12 um (20,506.2 um2) | 30,700 | 4 fakeram_256x128 |
| rsq_top, own cells | die 396.36 x 198.18 um (78,550.6 um2), channels 11.664 um | 18,096 | |
| Whole design | 2:1 die, 78,550.6 um2 | 116,420 | 44 |

## Targets and results

The specification's targets are compared with the measured figures of the
base revision in the following table. Each figure names the run that made
it; runs/ holds the records, and runs/signoff.csv the figures that
sign-off recorded.

| Target | Specification | Measured (base) | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps setup uncertainty | 941.176 ps, slack >= 0 | rsq_bank +5.0 ps, rsq_probe +6.3 ps, rsq_top +17.2 ps (sign-off, partitions by their views); flat over every level +12.9 ps | whole sign-off runs; make flat-timing-final |
| Hold, 10 ps uncertainty | slack >= 0 at every corner and mode | rsq_bank +8.7 ps, rsq_probe +2.2 ps, rsq_top +17.4 ps (sign-off); flat +4.4 ps (FF func), +2.1 ps (FF shift) | whole sign-off runs; make flat-timing-final |
| Insertion delay, skew | <= 595 ps (714 on clk_axi), <= 100 ps, flat | clk 519.4 ps, clk_axi 490.4 ps, skew 64.3 ps at SS; 291.8 ps and 39.5 ps at FF | make flat-clock |
| Release loop | one cycle | +138.1 ps of setup at SS, flat, with real clock arrivals | make flat-timing-final |
| Port budgets | 380 / 420 / 500 / 940 ps | in the constraints; sign-off's sdc and port checks pass at every level | whole sign-off runs |
| Outline | 2:1, locked die areas | 396.36 x 198.18 um (78,550.6 um2); bank 9,717.5, probe 20,506.2 um2 | sign-off goals; make check-channels |
| Utilization | banks 54%, probe 52% | bank 53.66%, probe 51.95% (eco 52.01%) | make check-utilization |
| Channels | <= 12 um | 11.664 um | make check-channels |
| Layers | partitions M1-M5, top M1-M7 | as set; sign-off's routing check passes at every level | whole sign-off runs |
| SLVT share | <= 25% of cells | bank 12.8%, probe 3.9%, top 4.9%, whole design 9.2% | make check-slvt |
| Static IR drop | <= 2% per rail, 1% a level | rsq_bank 0.39%, rsq_probe 0.43%, rsq_top 0.86% (VDD) and 0.81% (VSS); at most 1.27% per rail | whole sign-off runs; make check-ir-split |
| Global-route overflow in macro channels | 0 | 0 in every channel of the partitions and the top, both bands and every strip | make check-overflow |
| DRC, LVS | clean | 0 violations on the sampled windows; LVS passes at every level | whole sign-off runs |
| Scan | 16 chains of at most about 1,700 | 1,573 to 1,574 (banks), 1,289 to 1,290 (probe), 1,395 and 333 (top), all shifted through | make scan-shift |
| Throughput | 1000 stores and 1000 probes per kcycle | 1000 and 1000 (both revisions) | bench, test=workload |
| Latency, release to L2 port | <= 9 cycles | 7 (10 from the link handshake) | bench, bench_store_latency_cycles |
| Coverage, mutants | sign-off's bars | lines and branches 100% at every level; mutants 29 of 30 and 19 of 20 at the top, 30 and 19 of 20 in the probe, all in the bank | whole sign-off runs |
| Size | about 114,000 cells, 44 macros | 116,420 placed cells, 44 macros | whole sign-off runs |
| Late change | at most 400 existing cells moved; top, probe pins and clock tree frozen | 42 base cells moved, no flip-flop added, 503 patch gates (the requirements estimated 60 to 120), pins equal to the base abstract, probe clock tree and placement held by sign-off's frozen check; eco top setup +10.2 ps (sign-off), +5.3 ps flat | make eco-check; clean run, rsq_probe_eco and rsq_top_eco |
| ECO netlist equivalent to its RTL | proved | the eco probe's final netlist proved against the patched RTL's synthesis (7,731 registers), and against the patched RTL | clean run, rsq_probe_eco equiv and rtl |

## Use

| Command | What it does |
|---|---|
| `make ci` | The landing checks (the test command): lock, design, bench, coverage and mutants at every level, the bank's flow to scan stitching with the equivalence proof, the floorplan check, and early sign-off of every level's constraints |
| `make signoff` | Both revisions from a clean checkout to GDS and hand-off views, sign-off run whole on every level of each (`SIGNOFF_REVISIONS=base` for one), then the project's own checks on both hierarchies; fails on any verdict but SIGNOFF PASS and on any miss |
| `make signoff-release` | Sign-off's release bars on every configuration, after `make signoff` |
| `make layouts` | The partitions to GDS (`make route-rsq_bank route-rsq_probe`), then the top (`make synth-rsq_top abstracts place-top groute-top cts-top route-top finish-top`) |
| `make layouts-eco` | The late change: the patched sources (`make eco-src`), the ECO on the routed base probe (`make eco-probe`) and the frozen top with the eco probe (`make eco-top`) |
| `make views`, `make views-eco` | The hand-off views of each revision in build/views/REVISION (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode and corner), and `views-check` to hold them complete |
| `make bench` | Every bench run of the top-level bench in the simulator |
| `make bench-eco` | The bench of the eco revision, with the late change's cases |
| `make bench-bank` | The bench of the bank alone, which is also the bank's extra sign-off bench |
| `make bench-four-state` | Four-state runs in which no control output may be unknown after reset, and runs from random two-state start states checked against the reference model |
| `make scan-shift` | A scan shift through every chain of the final netlists, with each chain's length |
| `make flat-clock` | Clock insertion delay and skew over every level's final netlist and parasitics, flat |
| `make flat-timing-final` | Setup, hold and the release loop over every level's final netlist and parasitics, flat |
| `make checks` | Utilization, channels and outline, pin edges, SLVT share, global-route overflow and IR-drop split |
| `make eco-check` | The late change's limits: base cells moved, flip-flops and gates added, pins against the base abstract, chain lengths |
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
| flow/ | Layout scripts, one per stage, and per-level settings; flow/top the top level, flow/eco the ECO stage, flow/views the hand-off views |
| signoff/ | Sign-off configurations, locked limits, open items (signoff/pending) |
| designs/ | Design descriptions for sign-off (generated) |
| scripts/ | The project's own checks and generators |
| runs/ | Table of runs and a record of each run that decided something |
| tools/ | Tool names and versions, synthesis script, equivalence step, layout hooks |
