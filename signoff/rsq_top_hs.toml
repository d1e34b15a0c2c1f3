# ============================================================================
# rsq_top_hs.toml : sign-off configuration of the Tazawa-RSQ top level, high-speed grade (1.125 GHz)
# ============================================================================
include = ["signoff/rsq_top_hs.limits.toml", "signoff/rsq_top.common.toml", "signoff/rsq_top_hs.grade.toml"]
name    = "rsq_top_hs-$revision"
design  = "designs/rsq_top_hs.json"

[vars]
build    = "build"             # the folder of the layouts: -D build=FOLDER judges another set
revision = "base"

[files]
synth = "$build/rsq_top/$revision/synth.v"
def   = "$build/rsq_top/$revision/final.def"
gds   = "$build/rsq_top/$revision/final.gds"

