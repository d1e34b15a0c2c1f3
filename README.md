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

The design is **not signed off**. Every level is routed to a merged GDS and
has been run whole through sign-off in both modes (record:
runs/2026-12-25-first-full-pass.rst). The RTL is frozen at commit 909a5e2.
The figures below come from the partitions' sign-off runs on commit 909a5e2
and the top's layout and sign-off run on commit 7e0f4ff; later commits change
only documents, records and signoff/pending.
rsq_bank and rsq_probe each give SIGNOFF PASS. rsq_top fails two checks, slack
and ir, whose items stand in signoff/pending, so its verdict is SIGNOFF OPEN;
the misses are listed below.

| Work item | State |
|---|---|
| Trial netlist: specification, models, RTL, bench, constraints, flow through placement | landed |
| First full pass: scan, clock trees, routing, GDS and sign-off at every level, RTL freeze | landed with the misses below: both partitions pass sign-off, the top does not |
| Second review of the plan, five cases | landed in the design, the bench and the review table (doc/design_review.rst, rows S1 to S5) |
| Late change (MERGE after fill) | not started; the base revision already brings the ACK-outstanding flag to the hit select |

Open misses, each with its figure:

- Hold at the top on mem_ready into u_probe: -5.6 ps at FF in func, -7.0 ps
  at FF and -0.9 ps at TT in shift (sign-off), -5.2 ps flat. The probe's
  registers are clocked about 38 ps after the top's mean clock at FF and 31
  ps before it at SS, and a delay cell costs about 2.2 ps of setup at SS for
  each ps of hold at FF, where the path has 14 ps of setup.
- Static IR drop of the top: 1.30% (VDD) and 1.32% (VSS) against its 1%
  share, in the west strip under the ingress band, where the M6 straps stand
  21.6 um apart for the bus. With the bank's 0.39% the rail drops 1.69% and
  1.71%, within the 2% budget.
- Skew among the release loop's registers: 53.0 ps at SS (flat) against the
  40 ps reserved, 41 ps of it inside each bank; the loop itself has +170 ps
  of setup flat.
- Mutants that survive the benches, within sign-off's bars: at the top an
  inverted way-state slot in the probe's P3 (rsq_probe.sv line 375), bit 5
  of an event counter's middle word, the clock gates' test enable stuck at 1
  and the clk_axi mux's test select stuck at 0; in the probe alone its busy
  term for the clearing pass, which no store can reach. None has a test yet.
- The top's drop analysis draws a block's current at the middle of each of
  its supply pin shapes, so the partitions' abstracts carry their supply
  straps as pieces of 5.4 um (with whole straps it read 33%).
- Cell count 117,976 placed cells against the planned 114,000.

## RTL freeze

The RTL is frozen at commit 909a5e2 (the last RTL change: assertions arm only
after a reset of the specified length). Later changes touch the flow,
constraints, checks and documents, and every level's netlist is unchanged
since. The frozen figures are given in the following table (sign-off's
placed-cell counts, without fill, tap and decap cells).

| Level | Outline | Cells | Macros |
|---|---|---|---|
| rsq_bank (x4) | 54.864 x 177.12 um (9,717.5 um2) | 16,965 each | 10 fakeregfile_128x64 each |
| rsq_probe | 115.776 x 177.12 um (20,506.2 um2) | 31,688 | 4 fakeram_256x128 |
| rsq_top, own cells | die 396.36 x 198.18 um (78,550.6 um2), channels 11.664 um | 18,428 | |
| Whole design | 2:1 die, 78,550.6 um2 | 117,976 | 44 |

## Targets and results

The specification's targets are compared with the latest measured figures in
the following table. Each figure names the run that made it; runs/ holds
the records, and runs/signoff.csv the figures of the last whole sign-off run
of each level.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps setup uncertainty | 941.176 ps, slack >= 0 | rsq_bank +8.5 ps, rsq_probe +7.8 ps, rsq_top +3.6 ps (sign-off, partitions by their views); flat over every level +0.1 ps | sign-off runs; make flat-timing-final |
| Hold at FF, 10 ps uncertainty | slack >= 0 | rsq_bank +8.5 ps, rsq_probe +3.9 ps, rsq_top -5.6 ps in func and -7.0 ps in shift (sign-off); flat -5.2 ps, on mem_ready into the probe | sign-off runs; make flat-timing-final |
| Insertion delay, skew | <= 595 ps (714 on clk_axi), <= 100 ps, flat | clk 518.4 ps, clk_axi 516.3 ps, skew 64.9 ps at SS; release loop's registers 53.0 ps against 40 ps reserved | make flat-clock |
| Port budgets | 380 / 420 / 500 / 940 ps | in the constraints; sign-off's sdc and port checks pass at every level | sign-off runs |
| Outline | 2:1 | 396.36 x 198.18 um (78,550.6 um2) | make check-channels |
| Utilization | banks 54%, probe 52% | bank 53.7%, probe 52.2% (routed, without fill) | make check-utilization |
| Channels | <= 12 um | 11.664 um | make check-channels |
| Layers | partitions M1-M5, top M1-M7 | as set; sign-off's routing check passes at every level | sign-off runs |
| SLVT share | <= 25% of cells | bank 13.7%, probe 5.7%, top 6.6%, whole design 10.4% | make check-slvt |
| Static IR drop | <= 2% per rail, 1% a level | rsq_bank 0.39%, rsq_probe 0.40%, rsq_top 1.30% (VDD) and 1.32% (VSS), against its 1% | sign-off runs; make check-ir-split |
| Global-route overflow in macro channels | 0 | 0 in every channel of the partitions and the top, both bands and every strip | make check-overflow |
| Scan | 16 chains of at most about 1,700 | 1,573 to 1,574 (banks), 1,289 to 1,290 (probe), 1,395 and 333 (top), all shifted through | make scan-shift |
| Throughput | 1000 stores and 1000 probes per kcycle | 1000 and 1000 | bench, test=workload |
| Latency, release to L2 port | <= 9 cycles | 7 (10 from the link handshake) | bench, bench_store_latency_cycles |
| Size | about 114,000 cells, 44 macros | 117,976 placed cells, 44 macros | sign-off runs; make check-slvt |
| ECO netlist equivalent to its RTL | proved | not started | |

## Use

| Command | What it does |
|---|---|
| `make ci` | The landing checks (the test command): lock, design, bench, coverage and mutants at every level, the bank's flow to scan stitching with the equivalence proof, the floorplan check, and early sign-off of every level's constraints |
| `make signoff` | Every level from a clean checkout to GDS, sign-off run whole on each level, then the project's own checks below; fails on any verdict but SIGNOFF PASS and on any miss |
| `make layouts` | The partitions to GDS (`make route-rsq_bank route-rsq_probe`), then the top (`make synth-rsq_top abstracts place-top groute-top cts-top route-top finish-top`) |
| `make bench` | Every bench run of the top-level bench in the simulator |
| `make bench-bank` | The bench of the bank alone, which is also the bank's extra sign-off bench |
| `make bench-four-state` | Four-state runs in which no control output may be unknown after reset |
| `make scan-shift` | A scan shift through every chain of the final netlists, with each chain's length |
| `make flat-clock` | Clock insertion delay and skew over every level's final netlist and parasitics, flat |
| `make flat-timing-final` | Setup, hold and the release loop over every level's final netlist and parasitics, flat |
| `make checks` | Utilization, channels and outline, pin edges, SLVT share, global-route overflow and IR-drop split |
| `make checks-selftest scan-shift-selftest flat-selftest bench-four-state-selftest` | Each of the project's own checks on a bad input, which must fail |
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
| tb/ | Self-checking bench rsq_tb, reference model, behavioral SRAM models |
| model/ | Murphi models of the L2 protocol and the probe pipeline |
| doc/ | Specification, interface, design review, integration notes |
| constraints/ | SDC by level and mode |
| flow/ | Layout scripts, one per stage, and per-level settings |
| signoff/ | Sign-off configurations, locked limits, open items (signoff/pending) |
| designs/ | Design descriptions for sign-off (generated) |
| scripts/ | The project's own checks and generators |
| runs/ | Table of runs and a record of each run that decided something |
| tools/ | Tool names and versions, synthesis script, equivalence step, layout hooks |
