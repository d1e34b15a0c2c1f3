# ============================================================================
# rsq_top_eco.toml : sign-off configuration of the top, eco revision
# ============================================================================
include = ["signoff/rsq_top.limits.toml", "signoff/rsq_top.common.toml"]
name    = "rsq_top-eco"
design  = "designs/rsq_top_eco.json"

[vars]
revision = "eco"

[files]
synth = "build/rsq_top/eco/synth.v"
def   = "build/rsq_top/eco/final.def"
gds   = "build/rsq_top/eco/final.gds"

# ---- late change ------------------------------------------------------------
[frozen]
start  = "build/rsq_top/base/final.def"
keep   = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the late change reworks only the probe's hit select; the top's netlist, placement, wiring and pins are the base revision's"
