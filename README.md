# Tazawa-RSQ

Tazawa-RSQ is the write-combining receive resequencer and L2 tag probe of a GPU
fabric endpoint. It takes one 64-byte remote store per cycle from the link,
puts the stores of each of 64 sources back into sequence order in four reorder
banks, merges consecutive stores to one line, looks each store up in a copy of
the L2 slice's tags and sends it to the L2 as an in-place write-update on a hit
or to the memory-side write port on a miss. It is built in ASAP7 at 1.0625 GHz
as three levels: four rsq_bank partitions (ten 128x64 register files each), one
rsq_probe partition (four 256x128 SRAMs) and the top, rsq_top.

![Top level after placement: four banks west to east, probe east](runs/img/rsq_top_place.png)

## Status

The design is **not signed off**. RTL, bench, protocol models, constraints and
the flow exist for every level at full size; the bank is routed and its whole
sign-off run passes every check but gate-level simulation (an RTL assertion of
the probe, simulated beside the bank's netlist, fired from a random start; the
bank's and top's assertions now wait for reset, the probe's not yet) and the
record of figures.
The probe is placed, not yet routed; the top is placed on the partitions'
abstracts and globally routed with no overflow.

| Work item | State |
|---|---|
| Trial netlist: specification, models, RTL, bench, constraints, flow through placement | landed, with the misses listed below |
| First full pass: scan, clock trees, routing, GDS and sign-off at every level, RTL freeze | open: only rsq_bank is routed and run whole; RTL is not frozen |
| Second review of the plan, five cases | landed in the design, the bench and the review table (doc/design_review.rst, rows S1 to S5) |
| Late change (MERGE after fill) | not started; the base revision already brings the ACK-outstanding flag to the hit select |

Open misses, each with its figure:

- Flat setup across the top on global-route parasitics: -51.5 ps, from
  u_bank3's presented line through the same-line compare and the grant into
  u_bank0 (+33.2 ps on placement estimates); the release loop has no room left.
- rsq_probe placed with -8.4 ps of setup slack at SS on the mem_ready path; not routed.
- Top flat hold -18.6 ps before any top clock tree; top scan chains not stitched.
- Cell count about 117,000 (routed banks, placed probe and top) against the
  planned 114,000; COMBINE_ENTRIES stays 2, which is also the nearer setting,
  and three entries would give bank chains of 1,879 flip-flops.
- Not yet written: scan shift simulation, flat insertion-delay and skew check,
  four-state reset check script, IR-drop split check.

## Targets and results

The specification's targets are compared with the latest measured figures in
the following table. Each figure names the run that made it; runs/ holds
the records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps setup uncertainty | 941.176 ps, slack >= 0 | rsq_bank routed +3.4 ps (flow), +4.1 ps (sign-off, previous outline); rsq_probe placed -8.4 ps; top flat +33.2 ps at placement, -51.5 ps at global route | runs/2026-12-25-second-layout.rst |
| Hold at FF, 10 ps uncertainty | slack >= 0 | rsq_bank +10.9 ps; top flat -18.6 ps before any top clock tree | runs/2026-12-25-second-layout.rst |
| Insertion delay, skew | <= 595 ps (714 on clk_axi), <= 100 ps, flat | rsq_bank alone 264 ps, 25 ps; flat not measured | bank whole sign-off (5636fc2) |
| Port budgets | 380 / 420 / 500 / 940 ps | in the constraints; early sign-off passes at every level | make ci |
| Outline | 2:1 | 389.88 x 194.94 um (76,003 um2) | runs/2026-12-25-second-layout.rst |
| Utilization | banks 54%, probe 52% | bank 53.6% routed; probe 51.8% placed | runs/2026-12-25-second-layout.rst |
| Channels | <= 12 um | 11.664 um | top layout |
| Layers | partitions M1-M5, top M1-M7 | as set; bank routed on M2-M5 | bank whole sign-off (5636fc2) |
| SLVT share | <= 25% of cells | bank 4.3%, probe 5.9% (placed) | partition placement |
| Static IR drop | <= 2% per rail, 1% a level | rsq_bank 0.45% (3.2 mV) | bank whole sign-off (5636fc2) |
| Global-route overflow in macro channels | 0 | 0 in every channel, both bands and every strip | runs/2026-12-25-second-layout.rst |
| Throughput | 1000 stores and 1000 probes per kcycle | 1000 and 1000 | bench, test=workload |
| Latency, release to L2 port | <= 9 cycles | 7 (10 from the link handshake) | bench, bench_store_latency_cycles |
| Size | about 114,000 cells, 44 macros | about 117,000 (bank 18,801 routed x 4, probe 26,846 placed, top 15,017 placed), 44 macros | runs/2026-12-25-second-layout.rst |
| ECO netlist equivalent to its RTL | proved | not started | |

## Use

| Command | What it does |
|---|---|
| `make ci` | The landing checks (the test command): lock, design and bench at every level, the bank's flow to scan stitching with the equivalence proof, the floorplan check, and early sign-off of every level's constraints |
| `make bench` | Every bench run in the simulator |
| `make bench-combine` | The workload at COMBINE_ENTRIES 1, 2 and 3 |
| `make model` | The two protocol models (outside CI, about three minutes) |
| `make synth` | Synthesis of every level |
| `make place` | The partitions from floorplan to detailed placement |
| `make floorplan-top place-top groute-top` | The top level to global route |
| `make flat-timing` | Timing of the placed hierarchy, flat |

The build needs the ASAP7 platform of the installed flow scripts
(`$FLOW_HOME/platforms/asap7`), OpenROAD, Verilator, Python 3, rumur for the
models, and the sign-off command `signoff`, which judges every level from
`signoff/*.toml`. The tools that run each step, and their versions, are listed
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
| signoff/ | Sign-off configurations, locked limits, open items |
| designs/ | Design descriptions for sign-off (generated) |
| scripts/ | The project's own checks and generators |
| runs/ | Table of runs and a record of each run that decided something |
| tools/ | Tool names, synthesis script, equivalence step |
