// ============================================================================
// rsq_tb_pins.sv : sampled and driven values of the rsq_top ports
// ============================================================================
class rsq_tb_pins;

  // ---- driven by the testbench ---------------------------------------------
  logic         rst_core_n;
  logic         rst_axi_n;
  logic         lnk_valid;
  logic [5:0]   lnk_source;
  logic [7:0]   lnk_seq;
  logic [31:0]  lnk_line;
  logic [63:0]  lnk_mask;
  logic [511:0] lnk_data;
  logic         l2_wu_ready;
  logic         l2_tu_valid;
  logic [1:0]   l2_tu_op;
  logic [7:0]   l2_tu_set;
  logic [3:0]   l2_tu_way;
  logic [23:0]  l2_tu_tag;
  logic         mem_ready;
  logic         axi_awvalid;
  logic [11:0]  axi_awaddr;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bready;
  logic         axi_arvalid;
  logic [11:0]  axi_araddr;
  logic [2:0]   axi_arprot;
  logic         axi_rready;

  // ---- sampled from the design ---------------------------------------------
  logic         lnk_ready;
  logic [3:0]   lnk_credit_valid;
  logic [23:0]  lnk_credit_source;
  logic         l2_wu_valid;
  logic [1:0]   l2_wu_op;
  logic [7:0]   l2_wu_set;
  logic [3:0]   l2_wu_way;
  logic [63:0]  l2_wu_mask;
  logic [511:0] l2_wu_data;
  logic         l2_tu_ready;
  logic         mem_valid;
  logic [31:0]  mem_line;
  logic [63:0]  mem_mask;
  logic [511:0] mem_data;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         clk_axi_phase;

  function new();
    rst_core_n  = 1'b0;
    rst_axi_n   = 1'b0;
    lnk_valid   = 1'b0;
    lnk_source  = '0;
    lnk_seq     = '0;
    lnk_line    = '0;
    lnk_mask    = '0;
    lnk_data    = '0;
    l2_wu_ready = 1'b0;
    l2_tu_valid = 1'b0;
    l2_tu_op    = '0;
    l2_tu_set   = '0;
    l2_tu_way   = '0;
    l2_tu_tag   = '0;
    mem_ready   = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_awprot  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_arprot  = '0;
    axi_rready  = 1'b0;
    lnk_ready         = 1'b0;
    lnk_credit_valid  = '0;
    lnk_credit_source = '0;
    l2_wu_valid       = 1'b0;
    l2_wu_op          = '0;
    l2_wu_set         = '0;
    l2_wu_way         = '0;
    l2_wu_mask        = '0;
    l2_wu_data        = '0;
    l2_tu_ready       = 1'b0;
    mem_valid         = 1'b0;
    mem_line          = '0;
    mem_mask          = '0;
    mem_data          = '0;
    axi_awready       = 1'b0;
    axi_wready        = 1'b0;
    axi_bvalid        = 1'b0;
    axi_bresp         = '0;
    axi_arready       = 1'b0;
    axi_rvalid        = 1'b0;
    axi_rdata         = '0;
    axi_rresp         = '0;
    clk_axi_phase     = 1'b0;
  endfunction

endclass
