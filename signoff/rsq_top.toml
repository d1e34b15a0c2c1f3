# ============================================================================
# rsq_top.toml : sign-off configuration of the Tazawa-RSQ top level
# ============================================================================
include = ["signoff/rsq_top.limits.toml", "signoff/rsq_top.common.toml"]
name    = "rsq_top-$revision"
design  = "designs/rsq_top.json"

[vars]
revision = "base"

[files]
synth = "build/rsq_top/$revision/synth.v"
def   = "build/rsq_top/$revision/final.def"
gds   = "build/rsq_top/$revision/final.gds"

