# ============================================================================
# rsq_top.toml : sign-off configuration of the Tazawa-RSQ top level, 1.0625 GHz
# ============================================================================
include = ["signoff/rsq_top.limits.toml", "signoff/rsq_top.common.toml", "signoff/rsq_top.grade.toml"]
name    = "rsq_top-$revision"
design  = "designs/rsq_top.json"

[vars]
build    = "build"             # the folder of the layouts: -D build=FOLDER judges another set
revision = "base"

[files]
synth = "$build/rsq_top/$revision/synth.v"
def   = "$build/rsq_top/$revision/final.def"
gds   = "$build/rsq_top/$revision/final.gds"

