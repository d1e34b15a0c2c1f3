# ============================================================================
# rsq_bank_hs.toml : sign-off configuration of the reorder bank partition, high-speed grade (1.125 GHz)
# ============================================================================
include = ["signoff/rsq_bank_hs.limits.toml", "signoff/rsq_bank.common.toml", "signoff/rsq_bank_hs.grade.toml"]
name    = "rsq_bank_hs-$revision"
design  = "designs/rsq_bank_hs.json"

[vars]
build    = "build"             # the folder of the layouts: -D build=FOLDER judges another set
revision = "base"

[files]
synth = "$build/rsq_bank/$revision/synth.v"
def   = "$build/rsq_bank/$revision/final.def"
gds   = "$build/rsq_bank/$revision/final.gds"
