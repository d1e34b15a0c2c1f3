# ============================================================================
# rsq_probe_eco.toml : sign-off configuration of the probe, eco revision, 1.0625 GHz
# ============================================================================
include = ["signoff/rsq_probe.limits.toml", "signoff/rsq_probe.common.toml", "signoff/rsq_probe.grade.toml"]
name    = "rsq_probe-eco"
design  = "designs/rsq_probe_eco.json"

[vars]
build    = "build"             # the folder of the layouts: -D build=FOLDER judges another set

[files]
synth = "$build/rsq_probe/eco/synth.v"
def   = "$build/rsq_probe/eco/final.def"
gds   = "$build/rsq_probe/eco/final.gds"

# ---- late change ------------------------------------------------------------
# The eco probe is the routed base with the late change made on its spares by
# wiring alone (make eco-probe). Every base cell, spare and fill cell keeps its
# master and place, and the pins, outline and clock tree stay. A spare's input
# pin on M1 leaves its tie net for a live one, so every routing layer may
# change and none is held by layers.
[frozen]
start  = "$build/rsq_probe/base/final.def"
keep   = ["base_layers", "pins", "outline", "clock_tree"]
reason = "the late change is made on the base's spares, in the routing layers alone"

[[goal]]
figure = "cells_moved"
max    = 400
