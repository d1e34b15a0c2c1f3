.. ===========================================================================
.. index.rst : table of layout runs
.. ===========================================================================

====
Runs
====

Every layout run that decided something is listed in the following table,
newest last, with a record beside this file. Timing is at SS (setup) and FF
(hold) with 5% OCV and 28 ps / 10 ps uncertainty; before the clock tree the
clocks are ideal. Overflow is the global route's, DRC the router's count.

======= ==========  =========  ==============  ========  =========  =======  ========  ====  ==========  ===================================
Commit  Level       Stage      Cells           WNS (ps)  TNS (ps)   Hold     Overflow  DRC   Area (um2)  Record
======= ==========  =========  ==============  ========  =========  =======  ========  ====  ==========  ===================================
4d39dd3 rsq_bank    placement  15,521          +15.0     0          n/a      0         n/a   10,406      partition-placement, section 1
4d39dd3 rsq_probe   placement  26,631          -43.9     -487.6     n/a      n/a       n/a   17,369      partition-placement, section 1
3977e48 rsq_top     groute     6,693 (own)     n/a       n/a        n/a      36,961    n/a   76,425      top-global-route
6d9058a rsq_bank    placement  15,562          +25.6     0          n/a      0         n/a   9,182       partition-placement, section 2
6d9058a rsq_probe   placement  26,846          -8.4      -52.4      n/a      n/a       n/a   19,358      partition-placement, section 2
6d9058a rsq_bank    route      18,509          +0.9      0          +5.2     0         0     9,182       partition-placement, section 3
c7ade52 rsq_top     groute     15,017 (own)    +16.5     n/a        -22      31        n/a   76,003      second-layout, section 1
f1db175 rsq_bank    route      18,801          +3.4      0          +10.9    0         0     9,718       second-layout, section 2
f1db175 rsq_top     groute     15,017 (own)    -51.5     n/a        -22.1    0         n/a   76,003      second-layout, section 2
b8cb060 rsq_bank    route      16,965          +8.5      0          +8.5     0         0     9,718       first-full-pass, section 2
4205869 rsq_probe   route      31,688          +7.8      0          +3.9     0         0     20,506      first-full-pass, section 2
7e0f4ff rsq_top     route      18,428 (own)    +10.6     0          -5.6     0         0     78,551      first-full-pass, section 3
fb0162e rsq_top     groute     n/a             -230.1    n/a        n/a      1         n/a   78,551      top-supply, run 1 (stopped in routing)
80db98a rsq_bank    route      16,906          +5.0      0          +8.7     0         0     9,718       top-supply, run 2; top-hold
80db98a rsq_probe   route      32,594          +5.8      0          +2.5     0         0     20,506      top-supply, run 2; top-hold
80db98a rsq_top     route      18,425 (own)    +18.6     0          +16.6    0         0     78,551      top-supply, run 2; top-hold
f3ffc3e probe eco   ECO route  32,834          +6.5      0          +2.1     n/a       0     20,506      eco, first layout (top eco -7.1 ps)
214598c probe eco   ECO route  32,830          +6.5      0          +2.1     n/a       0     20,506      eco, section 3
214598c top eco     frozen     18,425 (own)    +3.0      0          +16.6    0         0     78,551      eco, section 4
71ab256 rsq_probe   route      30,700          +6.3      0          +2.2     0         0     20,506      probe-utilization (hold trim)
71ab256 probe eco   ECO route  30,857          +5.8      0          +1.7     n/a       0     20,506      probe-utilization, section 3
71ab256 rsq_top     route      18,096 (own)    +20.6     0          +17.4    0         0     78,551      probe-utilization, section 4
71ab256 top eco     frozen     18,096 (own)    +10.2     0          +8.8     0         0     78,551      probe-utilization, section 4
f3183d3 rsq_bank    route      16,927          +8.3      0          +8.2     0         0     9,718       spares-and-metal-only-eco, section 5
f3183d3 rsq_probe   route      32,303          +4.4      0          +5.5     0         0     20,506      spares-and-metal-only-eco, section 5
f3183d3 probe eco   metal ECO  32,303          +4.1      0          +4.3     n/a       0     20,506      spares-and-metal-only-eco, sections 3, 5
f3183d3 rsq_top     route      18,637 (own)    +10.7     0          +13.8    0         0     78,551      spares-and-metal-only-eco, section 5
f3183d3 top eco     frozen     18,637 (own)    +10.7     0          +13.7    0         0     78,551      spares-and-metal-only-eco, section 5
edeabb2 rsq_bank    route      15,512          +4.6      0          +8.2     0         0     9,488       hold-cells-and-outline, section 4
edeabb2 rsq_probe   route      26,145          +5.7      0          +5.0     0         0     19,971      hold-cells-and-outline, section 4
edeabb2 probe eco   metal ECO  26,145          +5.6      0          +3.1     n/a       0     19,971      hold-cells-and-outline, section 5
edeabb2 rsq_top     route      16,321 (own)    +29.8     0          +7.9     0         0     76,003      hold-cells-and-outline, section 4
edeabb2 top eco     frozen     16,321 (own)    +29.8     0          +5.8     0         0     76,003      hold-cells-and-outline, section 4
8865937 rsq_probe   route      n/a             -0.7      -0.7       n/a      0         0     19,971      high-speed-grade, section 3 (888.888 ps)
84d8706 rsq_probe   route      n/a             +6.9      0          +2.8     0         0     19,971      high-speed-grade, section 3 (888.888 ps)
84d8706 rsq_top     route      n/a             +31.2     0          +4.8     0         0     76,003      high-speed-grade, section 3 (888.888 ps)
a654921 rsq_bank    route      16,054          +11.5     0          +7.7     0         0     9,488       high-speed-grade, section 4 (888.888 ps)
a654921 rsq_probe   route      26,421          +6.9      0          +2.8     0         0     19,971      high-speed-grade, section 4 (888.888 ps)
a654921 probe eco   metal ECO  26,421          +6.9      0          +2.8     n/a       0     19,971      high-speed-grade, section 4 (888.888 ps)
e43516c rsq_top     route      16,736 (own)    +11.1     0          +8.7     0         0     76,003      high-speed-grade, section 4 (888.888 ps)
c0a2593 rsq_probe   route      29,697          -36.1     -355.3     +2.1     n/a       0     19,971      waits-and-phase, section 3 (flow's figures)
a05f7d9 rsq_bank    route      16,054          +11.5     0          +7.7     0         0     9,488       waits-and-phase, section 4 (888.888 ps)
a05f7d9 rsq_probe   route      26,653          +8.0      0          +1.8     0         0     19,971      waits-and-phase, section 4 (888.888 ps)
a05f7d9 probe eco   metal ECO  26,653          +9.0      0          +2.8     n/a       0     19,971      waits-and-phase, section 4 (888.888 ps)
a05f7d9 rsq_top     route      16,809 (own)    +10.4     0          +7.6     0         0     76,003      waits-and-phase, section 4 (888.888 ps)
589d2e0 rsq_top     route      16,809 (own)    +10.4     0          +7.6     0         0     76,003      enable-guard, section 4 (a05f7d9's layouts, unchanged)
======= ==========  =========  ==============  ========  =========  =======  ========  ====  ==========  ===================================

Areas are the partition's core (width x 177.12 um) and, for the top, the die.
From the first full pass on, cells are sign-off's placed cells without fill,
tap and decap cells, and slacks are sign-off's, except the top's setup, which
is the flow's on extracted wires (sign-off times the top's setup only through
the partitions' views).
The first synthesis of every level is recorded in 2026-12-25-first-synthesis.rst.
