# ============================================================================
# rsq_probe_eco.toml : sign-off configuration of the probe, eco revision
# ============================================================================
include = ["signoff/rsq_probe.limits.toml", "signoff/rsq_probe.common.toml", "signoff/rsq_probe_eco.frozen.toml"]
name    = "rsq_probe-eco"
design  = "designs/rsq_probe_eco.json"

[files]
synth = "build/rsq_probe/eco/synth.v"
def   = "build/rsq_probe/eco/final.def"
gds   = "build/rsq_probe/eco/final.gds"

# ---- late change ------------------------------------------------------------
# The eco probe is the routed base with the changed registers' cones patched
# in (make eco-probe). Its new cells stand on free sites among the locked base
# cells and are no change to the start's placement, so they need no entry.
# The patch writes the except list beside the layout, with the base cells
# that it removed, any base cell that moved, and any new flip-flop, which is
# a new clock sink; its committed copy is signoff/rsq_probe_eco.frozen.toml.
[frozen]
start  = "build/rsq_probe/base/final.def"
keep   = ["pins", "outline", "clock_tree", "placement"]
reason = "the late change rewires the changed registers to new logic and removes the base gates that it leaves without loads"

[[goal]]
figure = "cells_moved"
max    = 400
