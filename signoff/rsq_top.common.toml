# ============================================================================
# rsq_top.common.toml : top-level settings shared by both revisions and both grades
# ============================================================================
# The bank is the same in both revisions, so its views and layout are always
# the base revision's; the probe's follow the revision.

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ---- scan ---------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by location after the first global placement"

# ---- asynchronous resets --------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_clock_reset.u_rst_core_sync.sync_stage1"]
modes  = ["func"]
reason = "rst_core_n comes from outside and is taken into clk by a two-stage synchronizer before any register sees it"

[[crossing]]
scheme = "reset"
from   = ["rst_axi_n"]
to     = ["u_clock_reset.u_rst_axi_sync.sync_stage1"]
modes  = ["func"]
reason = "rst_axi_n comes from outside and is taken into clk by a two-stage synchronizer before any register sees it"

# ---- inputs that the registers do not read ------------------------------------
[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word is ignored"

[[allow]]
what   = "unread_input"
names  = ["axi_arprot", "axi_awprot"]
reason = "the register file makes no distinction of privilege, security or access type"

[[allow]]
what   = "unread_input"
names  = ["axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "CTRL's fields all lie in byte 0, and every other register ignores the strobes"
