# ============================================================================
# rsq_bank.common.toml : bank settings shared by both grades
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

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
