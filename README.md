# Tazawa-RSQ

Tazawa-RSQ is the write-combining receive resequencer and L2 tag probe of a GPU
fabric endpoint. It takes one 64-byte remote store per cycle from the link,
puts the stores of each of 64 sources back into sequence order in four reorder
banks, merges consecutive stores to one line, looks each store up in a copy of
the L2 slice's tags and sends it to the L2 as an in-place write-update on a hit
or to the memory-side write port on a miss. It is built in ASAP7 at 1.125 GHz
and signed off in two grades, 1.0625 GHz and 1.125 GHz, on one set of layouts,
as three levels: four rsq_bank partitions (ten 128x64 register files each), one
rsq_probe partition (four 256x128 SRAMs) and the top, rsq_top.

![Routed top level: four banks west to east, probe east](runs/img/rsq_top_final.png)

## Status

**Release 1.4** (its commit is named in the release table) closes the same
design at 1.125 GHz, signed off in two grades on one set of layouts:
1.0625 GHz (clk 941.176 ps, configurations rsq_bank, rsq_probe, rsq_top,
rsq_probe_eco, rsq_top_eco) and the high-speed grade, 1.125 GHz (clk 888.888
ps, the same names with _hs), under the locked limits of each. The layouts are
built at 888.888 ps (`CLK_PERIOD`, the constraints' clk period, is a variable
of the flow), and every other limit is the same at both grades. On release
1.3's layouts the high-speed grade failed in two classes of path (the probe's
ready fan-out to its clock-gate enables, -17.9 ps, and the tag macro through
SEC-DED and compare, -7.5 ps; -23.7 ps flat); the layouts at 888.888 ps close
both, with the flow's repairs aiming at the new period, fixed port buffers and
delay cells on the AXI4-Lite outputs, and no RTL change. The record is
runs/2026-12-26-high-speed-grade.rst.

Release 1.4 (cfa6a84) is **signed off** in both grades. A clean checkout of
cfa6a84 ran `make signoff` with an empty HOME and an empty build/ (3 h 24
min): it built every layout and view of both revisions, gave SIGNOFF PASS on
all ten configurations and passed every project check of both hierarchies at
both grades (scan-shift, bench-four-state, flat-clock,
flat-timing-final-1g0625, flat-timing-final-hs, checks, check-ir-split-hs,
views-check, eco-check, bench-eco and the eco runs of each). Its DEFs are
byte for byte those of e43516c's layouts, on which the figures below and in
runs/signoff.csv were recorded by whole runs with --record. `signoff run
--release` gave SIGNOFF PASS on all ten configurations, on a second clean
checkout of the release commit with the same build. The record is
runs/2026-12-26-release-1.4.rst, which also says how the runs were scheduled
within the machine's memory (`make signoff-release` itself was not run).
Release 1.3 (d334b13) stays signed off at 1.0625 GHz and buildable at its
commit. Sign-off's DRC deck runs on a sample of each die's windows; the other
windows were not checked.

Releases are named by commit in the following table.

| Release | Commit | What changed | Signed off |
|---|---|---|---|
| 1.0 | c1bdfcc | Both revisions, release bars passed on all five configurations | no: the probe filled 52.55% of its core against 52% |
| 1.1 | eb0c669 (documents in 155b886) | The probe's hold trim; the eco revision as a full-layer change | yes: clean-checkout `make signoff` and release bars on all five configurations |
| 1.2 | b4ea11c | Spare cells at every level, the kept logic of the late change, the eco revision as a metal-only change, release shares 200 / 420 ps | yes: clean-checkout `make signoff` and release bars on all five configurations |
| 1.3 | d334b13 | Scan chains along the clock tree, routed hold trim at every level, bank macros clocked earlier, spare pools by rule, outlines derived again: banks 53.568 um, probe 112.752 um, die 389.88 x 194.94 um | yes: clean-checkout `make signoff` and release bars on all five configurations |
| 1.4 | cfa6a84 (records in f91fc2b) | The high-speed grade (1.125 GHz): two grades on one set of layouts built at 888.888 ps, each grade's configurations, design descriptions and port budgets; port buffers restored after repair, AXI4-Lite outputs on delay cells, the top's other output buffers sized back to buffers | yes: clean-checkout `make signoff` of cfa6a84 and release bars on all ten configurations (runs/2026-12-26-release-1.4.rst) |

| Work item | State |
|---|---|
| Trial netlist, first full pass, closure of the base revision, late change, hand-off views, spares, metal-only late change | landed in releases 1.0 to 1.2 |
| Hold-cell recovery and a smaller outline | landed in release 1.3 |
| The high-speed grade's configurations: locked _hs limits copied, five _hs configurations with their own names and design descriptions (clk 0.888888 ns), the clk period a variable of the constraints, port budgets written once per grade from the same shares, CI with the lock and early sign-off of the _hs configurations | landed |
| Baseline of release 1.3 at 888.888 ps, failing endpoints classed by path | landed: probe ready fan-out 9 endpoints (-17.9 ps), tag macro through SEC-DED and compare 5 (-7.5 ps); top 1 (-3.9 ps) and the probe view's minimum period (-10.0 ps); flat -23.7 ps; no other class failed (record, section 2) |
| Fixes by cause, physical first | landed: both classes closed by the flow aiming at 888.888 ps; a port's lost buffer restored at its pin; AXI4-Lite outputs on delay cells (flat shift-mode hold -1.7 -> +7.4 ps); the top's output buffers that the repair had left as delay cells sized back to BUFx2 after the trim (333), of which the last hold repair made 197 delay cells again, so 238 of 763 output ports stay on delay cells (41 of them the AXI4-Lite outputs, by design); the top's hold repair after the trim aims at an 8 ps floor |
| RTL changes within the existing cycles | none needed: every class closed in the layout, and the RTL is release 1.3's |
| The flow's period a variable; default 888.888 ps once both grades passed | landed (`CLK_PERIOD`) |
| Re-closure of both revisions at 888.888 ps | landed: all ten configurations SIGNOFF PASS with --record, every project check passed at both grades |
| Figures before and after, documents, views of both grades | landed: record sections 4 and 5; specification 7.8; integration notes; SDC views under sdc/1g0625 and sdc/hs |
| Release 1.4 | landed: clean-checkout `make signoff` of cfa6a84 passed (ten SIGNOFF PASS, every project check) and `signoff run --release` gave SIGNOFF PASS on all ten configurations |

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
  behind the partitions' 20 ps input budget and the top's 0 ps one (bank 759,
  probe 1,151, top 1,830 cells), and the register files' 55 ps of hold (229
  cells a bank). The whole design holds 7,929 delay cells (make hold-census
  on the layouts of e43516c; 9,342 in release 1.3).
- The top's scan-input class fell by 79.8%, one cell short of the 80% aim:
  50 cells stay on links between clock nets whose arrivals differ by 30 to
  36 ps at FF.
- 238 of the top's 763 output ports are still driven by delay cells: the 41
  AXI4-Lite outputs by design (their shift-mode hold at FF), and 197 that the
  top's last hold repair, aimed at an 8 ps floor, sized back to delay cells
  after they had been made buffers. With 111 hold and repair cells on output
  paths, the census counts 349 cells in the output-port class and finds none
  of them needed in any corner or mode.
- The probe's hold is +2.8 ps in sign-off (+5.0 ps in release 1.3): the
  repair after the trim now pads hold only where setup keeps what the trim
  left, and the probe's shortest paths are its port registers.
- The bank fills 54.28% of its core (the target 54% to the whole percent):
  the layouts at 888.888 ps have 44 um2 more cells in each bank than release
  1.3.
- The constraints fall back to the 1.0625 GHz grade's period (941.176 ps)
  where neither a configuration nor make sets CLK_PERIOD; make always sets it
  (888.888 ps by default), and the hand-off SDC views name each grade's.
- make signoff's three sign-off runs at a time took about 38 GB of the
  machine's 47 GB while three probe runs timed their corners together (seen
  in release 1.4's clean run): a machine with less memory needs a lower
  `SIGNOFF_PARALLEL`. `make signoff-release` as a target was not run for
  release 1.4; its release bars were run by hand (record of release 1.4's
  sign-off, section 4).
- The design has 107,373 placed cells, 6% under the requirements' "about
  114,000", mostly because delay cells were taken out in release 1.3.
- The probe's own equivalence target (`make equiv-rsq_probe`) compares the
  stitched netlist, which carries the late change during layout, so the
  base probe's equivalence rests on sign-off's equiv and rtl checks of the
  final netlist.

## RTL freeze

The RTL is frozen at commit 909a5e2 (the last RTL change: assertions arm only
after a reset of the specified length); the high-speed grade needed no RTL
change. The late change is a patch in eco/ applied to a copy. The die-area
goals locked at release 1.2's outlines are ceilings at both grades, which the
outlines of release 1.3 pass. The figures of the base revision's layouts at
888.888 ps (commit e43516c, sign-off's placed-cell counts without fill, tap
and decap cells, spares included) are given in the following table.

| Level | Outline | Cells | Macros |
|---|---|---|---|
| rsq_bank (x4) | 53.568 x 177.12 um (9,488.0 um2) | 16,054 each | 10 fakeregfile_128x64 each |
| rsq_probe | 112.752 x 177.12 um (19,970.6 um2) | 26,421 | 4 fakeram_256x128 |
| rsq_top, own cells | die 389.88 x 194.94 um (76,003.2 um2), channels 11.664 um | 16,736 | |
| Whole design | 2:1 die, 76,003.2 um2 | 107,373 | 44 |

## Targets and results

The specification's targets are compared with the measured figures of the
base revision at both grades in the following table, on the layouts of commit
e43516c (built at 888.888 ps). A figure given once holds at both grades. Each
figure names the run that made it; runs/ holds the records, and
runs/signoff.csv the figures that sign-off recorded.

| Target | Specification | 1.0625 GHz (941.176 ps) | 1.125 GHz (888.888 ps) | Run |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps setup uncertainty | slack >= 0 | rsq_bank +11.5 ps, rsq_probe +6.9 ps, rsq_top +75.4 ps (sign-off, partitions by their views); flat +48.0 ps | rsq_bank +11.5 ps, rsq_probe +6.9 ps, rsq_top +23.1 ps; flat +13.4 ps | whole sign-off runs; make flat-timing-final-1g0625, flat-timing-final-hs |
| Hold, 10 ps uncertainty | slack >= 0 at every corner and mode | rsq_bank +7.7 ps, rsq_probe +2.8 ps, rsq_top +11.8 ps (sign-off); flat +7.4 ps at FF in both modes | the same | whole sign-off runs; make flat-timing-final-1g0625, flat-timing-final-hs |
| Insertion delay, skew | <= 595 ps (714 on clk_axi), <= 100 ps, flat | clk 515.9 ps, clk_axi 524.5 ps, skew 72.5 ps at SS; 286.6 ps and 48.0 ps at FF | the same | make flat-clock |
| Release loop | one cycle | at least +162.7 ps through the loop and +106.6 ps on the same-line compare, flat, at SS | at least +110.4 ps and +54.3 ps | make flat-timing-final-1g0625, flat-timing-final-hs |
| Port budgets | 380 / 420 / 500 / 940 ps | in the constraints; sign-off's sdc and port checks pass at every level | the same in picoseconds; clk_axi_phase 444.4 ps | whole sign-off runs |
| Outline | 2:1, locked die areas | 389.88 x 194.94 um (76,003.2 um2); bank 9,488.0, probe 19,970.6 um2 | the same | sign-off goals; make check-channels |
| Utilization | banks 54%, probe 52% | bank 54.28%, probe 51.97% (eco the same cells) | the same | make check-utilization |
| Channels | <= 12 um | 11.664 um | the same | make check-channels |
| Layers | partitions M1-M5, top M1-M7 | as set; sign-off's routing check passes at every level | the same | whole sign-off runs |
| SLVT share | <= 25% of cells | bank 11.7%, probe 8.8%, top 7.4%, whole design 10.3% | the same | make check-slvt |
| Power at TT, workload | (reported) | 366.0 mW for the block (each bank 78.6, the probe 37.1 mW); leakage 1.33 mW a bank, 0.55 mW the probe | 383.6 mW for the block (each bank 82.4, the probe 38.6 mW); leakage the same | whole sign-off runs |
| Static IR drop | <= 2% per rail, 1% a level | rsq_bank 0.56% (VDD) and 0.72% (VSS), rsq_probe 0.34% and 0.34%, rsq_top 0.84% and 0.78%; at most 1.50% per rail | rsq_bank 0.60% and 0.77%, rsq_probe 0.36% and 0.37%, rsq_top 0.88% and 0.81%; at most 1.58% per rail | whole sign-off runs; make check-ir-split, check-ir-split-hs |
| Global-route overflow in macro channels | 0 | 0 in every channel of the partitions and the top, both bands and every strip | the same | make check-overflow |
| DRC, LVS | clean | 0 violations on the sampled windows; LVS passes at every level | the same | whole sign-off runs |
| Scan | 16 chains of at most about 1,700 | 1,574 to 1,575 (banks), 1,291 to 1,292 (probe), 1,399 and 333 (top), all shifted through, spare flip-flops included | the same | make scan-shift |
| Throughput | 1000 stores and 1000 probes per kcycle | 1000 and 1000 (both revisions) | the same | bench, test=workload |
| Latency, release to L2 port | <= 9 cycles | 7 (10 from the link handshake) | the same | bench, bench_store_latency_cycles |
| Coverage, mutants | sign-off's bars | lines and branches 100% at every level; mutants 29 of 30 and 19 of 20 at the top, 30 and 19 of 20 in the probe, all in the bank | the same | whole sign-off runs |
| Size | about 114,000 cells, 44 macros | 107,373 placed cells (spares included), 44 macros | the same | whole sign-off runs |
| Late change | at most 400 existing cells moved; top, probe pins and clock tree frozen; metal only | 0 base, spare or fill cells added, removed, resized or moved, 84 spare gates wired in (the requirements estimated 60 to 120 gates and three flip-flops; no spare flip-flop used), pins equal to the base abstract, base layers, pins, outline and clock tree held by sign-off's frozen check; eco probe +6.9 / +2.8 ps, eco top +75.4 / +11.8 ps (sign-off), flat +48.0 ps setup | eco probe +6.9 / +2.8 ps, eco top +23.2 / +11.8 ps; flat +13.4 ps | make eco-check; whole runs of rsq_probe_eco, rsq_top_eco and their _hs |
| ECO netlist equivalent to its RTL | proved | the eco probe's final netlist proved against the patched RTL's synthesis, and against the patched RTL; the edited netlist proved equal to the eco netlist endpoint by endpoint before routing | the same | rsq_probe_eco equiv and rtl; make eco-probe |

## Use

| Command | What it does |
|---|---|
| `make ci` | The landing checks (the test command): lock, design, bench, coverage and mutants at every level, the bank's flow to scan stitching with the equivalence proof, the floorplan check, and early sign-off of every level's constraints |
| `make signoff` | Both revisions from a clean checkout to GDS and hand-off views, sign-off run whole on every level of each in both grades, ten configurations (`SIGNOFF_REVISIONS=base` for one revision, `SIGNOFF_GRADES=hs` for one grade), then the project's own checks on both hierarchies at both grades; fails on any verdict but SIGNOFF PASS and on any miss |
| `make signoff-release` | Sign-off's release bars on every configuration, after `make signoff` |
| `make layouts` | The partitions to GDS (`make route-rsq_bank route-rsq_probe`), then the top (`make synth-rsq_top abstracts place-top groute-top cts-top route-top finish-top`), at the clk period `CLK_PERIOD` (888.888 ps by default; 941.176 builds release 1.3's settings at 1.0625 GHz) |
| `make layouts-eco` | The late change: the patched sources (`make eco-src`), the metal-only change on the routed base probe's spares (`make eco-probe`) and the frozen top with the eco probe (`make eco-top`) |
| `make eco-trial`, `make eco-probe-nearest`, `make eco-probe-cells` | The trial mapping on a base placed without the late change's flow; the change mapped onto the nearest spares instead of from the fold's record; the full-layer change of release 1.1 on the new base |
| `make views`, `make views-eco` | The hand-off views of each revision in build/views/REVISION (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of each grade by mode and corner, spare maps), and `views-check` to hold them complete |
| `make bench` | Every bench run of the top-level bench in the simulator |
| `make bench-eco` | The bench of the eco revision, with the late change's cases |
| `make bench-bank` | The bench of the bank alone, which is also the bank's extra sign-off bench |
| `make bench-four-state` | Four-state runs in which no control output may be unknown after reset, and runs from random two-state start states checked against the reference model |
| `make scan-shift` | A scan shift through every chain of the final netlists, with each chain's length |
| `make flat-clock` | Clock insertion delay and skew over every level's final netlist and parasitics, flat |
| `make flat-timing-final` | Setup, hold and the release loop over every level's final netlist and parasitics, flat, at the layouts' period; `flat-timing-final-1g0625` and `flat-timing-final-hs` at each grade's; each lists every endpoint within 60 ps of failing |
| `python3 scripts/timing_classes.py LABEL=FILE ...` | Setup endpoints below a limit classed by path (ready fan-out, tag macro and compare, window macro, release loop, tag-update forwarding, port paths, macro inputs, clk to clk_axi crossings), from sign-off's timing tables or flat timing's endpoint lists |
| `make checks` | Utilization, channels and outline, pin edges, SLVT share, global-route overflow and IR-drop split; `check-ir-split-hs` the split at the high-speed grade's power |
| `make hold-census` | Every delay cell of each level's routed layout classed by the endpoint it serves and the corners and modes that need it (`REVISION=eco` for the eco revision, `hold-census-selftest` on bad inputs) |
| `make eco-check` | The late change's limits: no base, spare or fill cell added, removed, moved or resized; spares wired in by kind and spare flip-flops used, against the requirements' estimate; used flip-flops on their clock leaves and chains; pins against the base abstract; chain lengths (`make eco-check-cells` for the full-layer change) |
| `make scan-shift-eco flat-clock-eco flat-timing-final-eco checks-eco` | The same checks on the eco hierarchy (and `flat-timing-final-1g0625-eco`, `flat-timing-final-hs-eco`, `check-ir-split-hs-eco`) |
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
| signoff/ | Sign-off configurations of both grades (NAME and NAME_hs), locked limits, each grade's modes and port budgets (LEVEL.grade.toml and LEVEL_hs.grade.toml, generated by scripts/gen_grades.py), open items (signoff/pending) |
| designs/ | Design descriptions for sign-off (generated) |
| scripts/ | The project's own checks and generators |
| runs/ | Table of runs and a record of each run that decided something |
| tools/ | Tool names and versions, synthesis script, equivalence step, layout hooks |
