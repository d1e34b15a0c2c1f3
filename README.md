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

The design is signed off in two grades on one set of layouts: 1.0625 GHz
(clk 941.176 ps, configurations rsq_bank, rsq_probe, rsq_top, rsq_probe_eco,
rsq_top_eco) and the high-speed grade, 1.125 GHz (clk 888.888 ps, the same
names with _hs), under the locked limits of each. The layouts are built at
888.888 ps (`CLK_PERIOD`, the constraints' clk period, is a variable of the
flow), and every other limit is the same at both grades.

**Main** carries two RTL mends made after release 1.4 (commit c0a2593) and
a mended assertion (commit 82762d5). WAITS counts every decision that queues
a store, a released store that waits again included. The flop behind
clk_axi_phase loads the divider's next value, so that clk_axi_phase marks the
rising edges of clk_axi after resets applied alone from any start state. The
assertion enable_on_axi_edge, on which the constraints' multicycle path from
the output enable rests, fails on any change of that enable at a falling
edge of clk_axi, and `make bench-exception-selftest` shows it stopping the
bench on two bad copies of the RTL. Both revisions were laid out again with
the mended RTL of c0a2593. The probe's synthesis now times its clock-gate
enables with the lead that the clock tree gives the gates (the first layout
of the mended RTL missed setup there by 36.1 ps), and a last routed step
mends paths left below the routed hold margin with slower cell flavours in
place. Synthesis leaves assertions out, so 82762d5 changed no netlist and the
layouts are those of commit a05f7d9: their DEF, netlists and databases byte
for byte, their GDS apart from time stamps.

A clean checkout of 589d2e0 ran `make signoff` with an empty HOME and an
empty build/ in 1 h 41 min: **SIGNOFF PASS on all ten configurations**, each
with its record check, and every project check of both hierarchies passed at
both grades. The figures below and in runs/signoff.csv were recorded by the
whole runs of a05f7d9's layouts and were the same in that run. The records
are runs/2026-12-27-waits-and-phase.rst and runs/2026-12-27-enable-guard.rst.
No release bars ran on these layouts, so main is signed off but is not a
named release; the commits after 589d2e0 change only documents.

Release 1.4 (cfa6a84) is signed off in both grades and holds the RTL before
the two mends: a clean checkout of it passed `make signoff` (ten SIGNOFF PASS
and every project check), and `signoff run --release` passed on all ten
configurations (runs/2026-12-26-release-1.4.rst). Release 1.3 (d334b13)
stays signed off at 1.0625 GHz and buildable at its commit. Sign-off's DRC
deck runs on a sample of each die's windows; the other windows were not
checked.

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
| The high-speed grade: its configurations, the baseline of release 1.3 at 888.888 ps classed by path, fixes by cause in the layout (no RTL change), the flow's period a variable, re-closure of both revisions, figures, documents and views of both grades | landed in release 1.4 (runs/2026-12-26-high-speed-grade.rst) |
| RTL: WAITS counts every decision that queues a store; the clk_axi_phase flop loads the divider's next value; phase_is_divider asserts it against div_q | landed in c0a2593 |
| Bench: WAITS exact for a store that waits twice (backpressure); reset_alone (the resets only ever alone, clk_axi_phase checked against clk_axi in every cycle); random-start runs with the design's assertions, the resets alone as well as together, and starts with div_q and the phase flop apart | landed; each new check fails on the RTL before c0a2593 (record, section 2) |
| Layout of both revisions with the mended RTL: clock-gate lead in the probe's synthesis, hold swap after the routed repair | landed in a05f7d9: probe +11.0 ps flow setup (first layout -36.1 ps), sign-off probe hold +1.8 ps (-1.2 ps before the swap) |
| Whole sign-off of the ten configurations and every project check at both grades | landed: ten SIGNOFF PASS with --record on a05f7d9's layouts; every own check passed |
| Interface Specification and Specification: ten places that a reader had to guess, or that were false | landed |
| Clean-checkout `make signoff` of the mended RTL | landed: 8909bca, ten SIGNOFF PASS with their record checks and every project check (record, section 8) |
| RTL: enable_on_axi_edge fails on any change of the output enable at a falling edge of clk_axi from the second clk edge on; the comment on WAITS corrected | landed in 82762d5 |
| Bench: `make bench-exception-selftest`, two copies of the RTL whose output enable also loads at falling edges of clk_axi, each stopping on enable_on_axi_edge | landed in 589d2e0: 2 of 2 stop with the mended property, 0 of 2 with that of c0a2593 (record of the enable guard, section 2) |
| The other assertions checked for the same fault | none has it; the weak ones are listed in the record of the enable guard, section 3, and left as they are |
| Whole sign-off and every project check after 82762d5 | landed: clean checkout of 589d2e0, ten SIGNOFF PASS with their record checks and every project check at both grades |
| Release bars on the mended RTL's layouts, and a named release | not done |

Weaknesses that remain, each written down where it belongs:

- Four mutants survive within sign-off's bars, each argued in the
  specification's sign-off section: an event counter's middle bit 5 (reached
  only after 2,097,152 grants), the clock gates' test enable stuck at 1 (no
  observable effect), the probe's pipe_busy clearing term (no input sequence
  reaches it) and, drawn in the eco top's run only, a term of the wait
  queue's free-entry count stuck at 0, which only holds a store longer while
  the queue is nearly full. The last needs a run that times a store behind
  three waiting stores; none was added, since the testbench is locked but
  for the cases that test WAITS and the resets applied alone.
- The random-start runs are a sample of start states, so they do not prove
  that every register is reset. Two of the six starts (2 and 5) leave div_q
  and the phase flop apart with the divider running, and the runs fail if a
  change of the draw leaves none. The four-state runs do not run
  reset_alone, since without a joint reset the divider stays unknown there.
- The check of clk_axi_phase against clk_axi in every cycle runs only in the
  project's own builds: sign-off's bench does not reach inside the design,
  and it runs the twelve runs of the design descriptions, not reset_alone.
- The design's module assertions are armed by a register that never leaves
  the unknown state in four-state simulation, so they are checked in the
  two-state runs (the bench, the random starts, sign-off's bench) and not
  in the four-state ones. 23 of the 46 assertions other than
  enable_on_axi_edge are weak: implied by another, comparing two copies of
  one expression, or holding for any input (record of the enable guard,
  section 3).
- enable_on_axi_edge does not judge the first clk edge after power-up, at
  which a start state with the phase flop apart from the divider lets the
  enable change at a falling edge of clk_axi.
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
  by 17.5 ps (record of spares and the metal-only change, section 3).
- Hold delay cells remain where the constraints put them: input registers
  behind the partitions' 20 ps input budget and the top's 0 ps one (bank 759,
  probe 1,548, top 1,502 cells), and the register files' 55 ps of hold (229
  cells a bank). The whole design holds 8,053 delay cells (make hold-census
  on the layouts of a05f7d9; 7,929 in release 1.4). 41 of the top's output
  ports are driven by delay cells, the AXI4-Lite outputs, by design (their
  shift-mode hold at FF); the census counts 363 hold cells in the top's
  output-port class and finds one of them needed.
- The probe's hold is +1.8 ps in sign-off (+2.8 ps in release 1.4). The
  routed repair pads hold only where setup keeps its aim, and the hold swap
  leaves a path whose only cell is driven by a port as it is
  (release_data[390], +3.6 ps in the flow).
- The probe's clock-gate lead is one figure (180 ps) for every gate, where
  the tree gives them 165 to 195 ps.
- The bank fills 54.28% of its core (the target 54% to the whole percent).
- The constraints fall back to the 1.0625 GHz grade's period (941.176 ps)
  where neither a configuration nor make sets CLK_PERIOD; make always sets it
  (888.888 ps by default), and the hand-off SDC views name each grade's.
- make signoff's three sign-off runs at a time took about 38 GB of the
  machine's 47 GB while three probe runs timed their corners together (seen
  in release 1.4's clean run): a machine with less memory needs a lower
  `SIGNOFF_PARALLEL`. `make signoff-release` as a target was not run for
  release 1.4; its release bars were run by hand (record of release 1.4's
  sign-off, section 4).
- The design has 107,678 placed cells, 6% under the requirements' "about
  114,000", mostly because delay cells were taken out in release 1.3.
- The probe's own equivalence target (`make equiv-rsq_probe`) compares the
  stitched netlist, which carries the late change during layout, so the
  base probe's equivalence rests on sign-off's equiv and rtl checks of the
  final netlist.
- make eco-trial and make eco-probe-nearest last ran on the layouts of
  f3183d3, and make eco-probe-cells (the full-layer change) on those of
  release 1.1 (71ab256). None of them ran on the present layouts, and none
  is part of the build or CI.

## RTL freeze

The RTL is frozen at commit 82762d5, whose change (the assertion
enable_on_axi_edge and a comment) leaves the netlists as they were. The
logic last changed in c0a2593: WAITS counts every decision that queues a
store, and the clk_axi phase flop loads the divider's next value. Release
1.4's RTL is that of 909a5e2. The late change is a patch
in eco/ applied to a copy. The die-area goals locked at release 1.2's
outlines are ceilings at both grades, which the outlines of release 1.3 pass.
The figures of the base revision's layouts at 888.888 ps (commit a05f7d9,
sign-off's placed-cell counts without fill, tap and decap cells, spares
included) are given in the following table.

| Level | Outline | Cells | Macros |
|---|---|---|---|
| rsq_bank (x4) | 53.568 x 177.12 um (9,488.0 um2) | 16,054 each | 10 fakeregfile_128x64 each |
| rsq_probe | 112.752 x 177.12 um (19,970.6 um2) | 26,653 | 4 fakeram_256x128 |
| rsq_top, own cells | die 389.88 x 194.94 um (76,003.2 um2), channels 11.664 um | 16,809 | |
| Whole design | 2:1 die, 76,003.2 um2 | 107,678 | 44 |

## Targets and results

The specification's targets are compared with the measured figures of the
base revision at both grades in the following table, on the layouts of commit
a05f7d9 (built at 888.888 ps). A figure given once holds at both grades. Each
figure names the run that made it; runs/ holds the records, and
runs/signoff.csv the figures that sign-off recorded.

| Target | Specification | 1.0625 GHz (941.176 ps) | 1.125 GHz (888.888 ps) | Run |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps setup uncertainty | slack >= 0 | rsq_bank +11.5 ps, rsq_probe +8.0 ps, rsq_top +83.4 ps (sign-off, partitions by their views); flat +58.4 ps | rsq_bank +11.5 ps, rsq_probe +8.0 ps, rsq_top +31.1 ps; flat +16.7 ps | whole sign-off runs; make flat-timing-final-1g0625, flat-timing-final-hs |
| Hold, 10 ps uncertainty | slack >= 0 at every corner and mode | rsq_bank +7.7 ps, rsq_probe +1.8 ps, rsq_top +7.6 ps (sign-off); flat +7.8 ps at FF in both modes | the same | whole sign-off runs; make flat-timing-final-1g0625, flat-timing-final-hs |
| Insertion delay, skew | <= 595 ps (714 on clk_axi), <= 100 ps, flat | clk 549.8 ps, clk_axi 481.3 ps, skew 89.0 ps at SS; 296.8 ps and 44.8 ps at FF | the same | make flat-clock |
| Release loop | one cycle | at least +175.7 ps through the loop and +95.6 ps on the same-line compare, flat, at SS | at least +123.4 ps and +43.3 ps | make flat-timing-final-1g0625, flat-timing-final-hs |
| Port budgets | 380 / 420 / 500 / 940 ps | in the constraints; sign-off's sdc and port checks pass at every level | the same in picoseconds; clk_axi_phase 444.4 ps | whole sign-off runs |
| Outline | 2:1, locked die areas | 389.88 x 194.94 um (76,003.2 um2); bank 9,488.0, probe 19,970.6 um2 | the same | sign-off goals; make check-channels |
| Utilization | banks 54%, probe 52% | bank 54.28%, probe 52.07% (eco the same cells) | the same | make check-utilization |
| Channels | <= 12 um | 11.664 um | the same | make check-channels |
| Layers | partitions M1-M5, top M1-M7 | as set; sign-off's routing check passes at every level | the same | whole sign-off runs |
| SLVT share | <= 25% of cells | bank 11.7%, probe 9.2%, top 15.9%, whole design 11.8% | the same | make check-slvt |
| Power at TT, workload | (reported) | 366.6 mW for the block (each bank 78.6, the probe 37.2 mW); leakage 1.32 mW a bank, 0.55 mW the probe | 384.1 mW for the block (each bank 82.4, the probe 38.7 mW); leakage the same | whole sign-off runs |
| Static IR drop | <= 2% per rail, 1% a level | rsq_bank 0.56% (VDD) and 0.72% (VSS), rsq_probe 0.43% and 0.37%, rsq_top 0.84% and 0.78%; at most 1.50% per rail | rsq_bank 0.60% and 0.77%, rsq_probe 0.45% and 0.40%, rsq_top 0.88% and 0.81%; at most 1.58% per rail | whole sign-off runs; make check-ir-split, check-ir-split-hs |
| Global-route overflow in macro channels | 0 | 0 in every channel of the partitions and the top, both bands and every strip | the same | make check-overflow |
| DRC, LVS | clean | 0 violations on the sampled windows; LVS passes at every level | the same | whole sign-off runs |
| Scan | 16 chains of at most about 1,700 | 1,574 to 1,575 (banks), 1,291 to 1,292 (probe), 1,399 and 333 (top), all shifted through, spare flip-flops included | the same | make scan-shift |
| Throughput | 1000 stores and 1000 probes per kcycle | 1000 and 1000 (both revisions) | the same | bench, test=workload |
| Latency, release to L2 port | <= 9 cycles | 7 (10 from the link handshake) | the same | bench, bench_store_latency_cycles |
| Coverage, mutants | sign-off's bars | lines and branches 100% at every level; mutants 29 of 30 and 19 of 20 at the top (28 of 30 at the eco top), 30 and 19 of 20 in the probe, all in the bank | the same | whole sign-off runs |
| Size | about 114,000 cells, 44 macros | 107,678 placed cells (spares included), 44 macros | the same | whole sign-off runs; make check-slvt |
| Late change | at most 400 existing cells moved; top, probe pins and clock tree frozen; metal only | 0 base, spare or fill cells added, removed, resized or moved, 88 spare gates wired in (the requirements estimated 60 to 120 gates and three flip-flops; no spare flip-flop used), pins equal to the base abstract, base layers, pins, outline and clock tree held by sign-off's frozen check; eco probe +9.0 / +2.8 ps, eco top +82.7 / +7.6 ps (sign-off), flat +58.4 ps setup | eco probe +9.0 / +2.8 ps, eco top +30.4 / +7.6 ps; flat +16.6 ps | make eco-check; whole runs of rsq_probe_eco, rsq_top_eco and their _hs |
| ECO netlist equivalent to its RTL | proved | sign-off's equiv and rtl checks of the eco probe's final netlist pass (every output, register and macro input proved equal to the patched RTL's synthesis); the edited netlist proved equal to the eco netlist endpoint by endpoint before routing | the same | rsq_probe_eco equiv and rtl; make eco-probe |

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
| `make bench-four-state` | Four-state runs in which no control output may be unknown after reset, and runs from random two-state start states (`make bench-random-start`), with the resets together and alone and the design's assertions on, checked against the reference model |
| `make scan-shift` | A scan shift through every chain of the final netlists, with each chain's length |
| `make flat-clock` | Clock insertion delay and skew over every level's final netlist and parasitics, flat |
| `make flat-timing-final` | Setup, hold and the release loop over every level's final netlist and parasitics, flat, at the layouts' period; `flat-timing-final-1g0625` and `flat-timing-final-hs` at each grade's; each lists every endpoint within 60 ps of failing |
| `python3 scripts/timing_classes.py LABEL=FILE ...` | Setup endpoints below a limit classed by path (ready fan-out, tag macro and compare, window macro, release loop, tag-update forwarding, port paths, macro inputs, clk to clk_axi crossings), from sign-off's timing tables or flat timing's endpoint lists |
| `make checks` | Utilization, channels and outline, pin edges, SLVT share, global-route overflow and IR-drop split; `check-ir-split-hs` the split at the high-speed grade's power |
| `make hold-census` | Every delay cell of each level's routed layout classed by the endpoint it serves and the corners and modes that need it (`REVISION=eco` for the eco revision, `hold-census-selftest` on bad inputs) |
| `make eco-check` | The late change's limits: no base, spare or fill cell added, removed, moved or resized; spares wired in by kind and spare flip-flops used, against the requirements' estimate; used flip-flops on their clock leaves and chains; pins against the base abstract; chain lengths (`make eco-check-cells` for the full-layer change) |
| `make scan-shift-eco flat-clock-eco flat-timing-final-eco checks-eco` | The same checks on the eco hierarchy (and `flat-timing-final-1g0625-eco`, `flat-timing-final-hs-eco`, `check-ir-split-hs-eco`) |
| `make checks-selftest scan-shift-selftest flat-selftest bench-four-state-selftest bench-random-start-selftest bench-eco-selftest eco-check-selftest` | Each of the project's own checks on a bad input, which must fail |
| `make bench-exception-selftest` | Two copies of the RTL whose output enable also loads at falling edges of clk_axi; every run of each must stop on the assertion behind the multicycle path |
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
