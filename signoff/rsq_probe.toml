# ============================================================================
# rsq_probe.toml : sign-off configuration of the L2 tag probe partition, 1.0625 GHz
# ============================================================================
include = ["signoff/rsq_probe.limits.toml", "signoff/rsq_probe.common.toml", "signoff/rsq_probe.grade.toml"]
name    = "rsq_probe-$revision"
design  = "designs/rsq_probe.json"

[vars]
build    = "build"             # the folder of the layouts: -D build=FOLDER judges another set
revision = "base"

[files]
synth = "$build/rsq_probe/$revision/synth.v"
def   = "$build/rsq_probe/$revision/final.def"
gds   = "$build/rsq_probe/$revision/final.gds"

