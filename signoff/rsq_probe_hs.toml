# ============================================================================
# rsq_probe_hs.toml : sign-off configuration of the L2 tag probe partition, high-speed grade (1.125 GHz)
# ============================================================================
include = ["signoff/rsq_probe_hs.limits.toml", "signoff/rsq_probe.common.toml", "signoff/rsq_probe_hs.grade.toml"]
name    = "rsq_probe_hs-$revision"
design  = "designs/rsq_probe_hs.json"

[vars]
build    = "build"             # the folder of the layouts: -D build=FOLDER judges another set
revision = "base"

[files]
synth = "$build/rsq_probe/$revision/synth.v"
def   = "$build/rsq_probe/$revision/final.def"
gds   = "$build/rsq_probe/$revision/final.gds"

