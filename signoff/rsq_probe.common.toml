# ============================================================================
# rsq_probe.common.toml : probe settings shared by both revisions and both grades
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ---- scan ---------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by location after the first global placement"
