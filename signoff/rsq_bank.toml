# ============================================================================
# rsq_bank.toml : sign-off configuration of the reorder bank partition
# ============================================================================
include = "signoff/rsq_bank.limits.toml"
name    = "rsq_bank-$revision"
design  = "designs/rsq_bank.json"

[vars]
revision = "base"

[files]
synth = "build/rsq_bank/$revision/synth.v"
def   = "build/rsq_bank/$revision/final.def"
gds   = "build/rsq_bank/$revision/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/rsq_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rsq_bank.shift.sdc"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ---- port budgets of the partition's own constraints ------------------------
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.4931]
output_ns = [0.0, 0.4931]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "grant"
modes = ["func"]
input_ns = [0.02, 0.6401]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.02, 0.7347]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.02, 0.7347]

[[timing.port]]
name = "credit_*"
modes = ["func"]
output_ns = [0.0, 0.5981]

[[timing.port]]
name = "event_*"
modes = ["func"]
output_ns = [0.0, 0.5981]

[[timing.port]]
name = "present_valid"
modes = ["func"]
output_ns = [0.0, 0.7766]

[[timing.port]]
name = "present_line*"
modes = ["func"]
output_ns = [0.0, 0.7766]

[[timing.port]]
name = "present_repeat"
modes = ["func"]
output_ns = [0.0, 0.7766]

[[timing.port]]
name = "release_*"
modes = ["func"]
output_ns = [0.0, 0.7031]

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
