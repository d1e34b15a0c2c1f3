# ============================================================================
# rsq_probe_eco.toml : sign-off configuration of the probe, eco revision
# ============================================================================
include = "signoff/rsq_probe.limits.toml"
name    = "rsq_probe-eco"
design  = "designs/rsq_probe_eco.json"

[files]
synth = "build/rsq_probe/eco/synth.v"
def   = "build/rsq_probe/eco/final.def"
gds   = "build/rsq_probe/eco/final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ---- scan -------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by location after the first global placement"

# ---- layout and timing ------------------------------------------------------
# The modes, port budgets and [frozen] table of the late change come here.
