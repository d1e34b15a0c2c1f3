# ============================================================================
# rsq_probe.toml : sign-off configuration of the L2 tag probe partition
# ============================================================================
include = ["signoff/rsq_probe.limits.toml", "signoff/rsq_probe.common.toml"]
name    = "rsq_probe-$revision"
design  = "designs/rsq_probe.json"

[vars]
revision = "base"

[files]
synth = "build/rsq_probe/$revision/synth.v"
def   = "build/rsq_probe/$revision/final.def"
gds   = "build/rsq_probe/$revision/final.gds"

