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

# ---- testbench of the bank alone ---------------------------------------------
# Judges every bank output in every cycle, which the top-level bench cannot do
# for outputs that the arbiter reads only after a grant.
[[extra_bench]]
top       = "rsq_bank_tb"
files     = ["rtl/rsq_pkg.sv",
             "rtl/rsq_assertion_enable.sv",
             "rtl/rsq_clock_gate.sv",
             "rtl/rsq_clock_mux.sv",
             "rtl/rsq_sync.sv",
             "rtl/rsq_window_ram.sv",
             "rtl/rsq_bank.sv",
             "rtl/rsq_bank_combine.sv",
             "rtl/rsq_bank_gated_register.sv",
             "rtl/rsq_bank_window.sv",
             "tb/models/fakeregfile_128x64.sv",
             "tb/bank/rsq_bank_tb_random.sv",
             "tb/bank/rsq_bank_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=random +seed=1",
             "+test=random +seed=2 +combine=0",
             "+test=directed",
             "+test=directed +combine=0"]
