# ============================================================================
# rsq_top_eco_hs.toml : sign-off configuration of the top, eco revision, high-speed grade (1.125 GHz)
# ============================================================================
include = ["signoff/rsq_top_hs.limits.toml", "signoff/rsq_top.common.toml", "signoff/rsq_top_hs.grade.toml"]
name    = "rsq_top_hs-eco"
design  = "designs/rsq_top_eco_hs.json"

[vars]
build    = "build"             # the folder of the layouts: -D build=FOLDER judges another set
revision = "eco"

[files]
synth = "$build/rsq_top/eco/synth.v"
def   = "$build/rsq_top/eco/final.def"
gds   = "$build/rsq_top/eco/final.gds"

# ---- late change ------------------------------------------------------------
# The eco top is the base top's netlist and routed database byte for byte
# (make eco-top copies them), with only the probe's views and GDS changed.
# Sign-off's frozen check refuses a start that equals the final layout, so
# the top has no [frozen] table; the eco probe's own configuration freezes
# its pins, outline, clock tree and placement.
