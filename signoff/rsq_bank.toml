# ============================================================================
# rsq_bank.toml : sign-off configuration of the reorder bank partition, 1.0625 GHz
# ============================================================================
include = ["signoff/rsq_bank.limits.toml", "signoff/rsq_bank.common.toml", "signoff/rsq_bank.grade.toml"]
name    = "rsq_bank-$revision"
design  = "designs/rsq_bank.json"

[vars]
build    = "build"             # the folder of the layouts: -D build=FOLDER judges another set
revision = "base"

[files]
synth = "$build/rsq_bank/$revision/synth.v"
def   = "$build/rsq_bank/$revision/final.def"
gds   = "$build/rsq_bank/$revision/final.gds"
