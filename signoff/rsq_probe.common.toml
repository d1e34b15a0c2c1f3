# ============================================================================
# rsq_probe.common.toml : probe settings shared by both revisions
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rsq_probe.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rsq_probe.shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ---- port budgets of the partition's own constraints ------------------------
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "release_credit"
modes = ["func"]
output_ns = [0.0, 0.5981]

[[timing.port]]
name = "release_*"
modes = ["func"]
input_ns = [0.02, 0.7032]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.02, 0.7347]

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.02, 0.4620]
output_ns = [0.0, 0.4620]

[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.02, 0.5210]
output_ns = [0.0, 0.5210]

[[timing.port]]
name = "event_*"
modes = ["func"]
output_ns = [0.0, 0.5981]

[[timing.port]]
name = "init_done"
modes = ["func"]
output_ns = [0.0, 0.5981]

[[timing.port]]
name = "ecc_inject_done"
modes = ["func"]
output_ns = [0.0, 0.5981]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.4931]
output_ns = [0.0, 0.4931]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ---- scan ---------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by location after the first global placement"
