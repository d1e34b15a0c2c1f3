// ============================================================================
// rsq_tb.sv : self-checking top-level testbench of rsq_top
// ============================================================================
module rsq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---- design ports ----------------------------------------------------------
  logic         clk;
  logic         scan_clk;
  logic         rst_core_n;
  logic         rst_axi_n;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         lnk_valid;
  logic [5:0]   lnk_source;
  logic [7:0]   lnk_seq;
  logic [31:0]  lnk_line;
  logic [63:0]  lnk_mask;
  logic [511:0] lnk_data;
  logic         lnk_ready;
  logic [3:0]   lnk_credit_valid;
  logic [23:0]  lnk_credit_source;
  logic         l2_wu_valid;
  logic [1:0]   l2_wu_op;
  logic [7:0]   l2_wu_set;
  logic [3:0]   l2_wu_way;
  logic [63:0]  l2_wu_mask;
  logic [511:0] l2_wu_data;
  logic         l2_wu_ready;
  logic         l2_tu_valid;
  logic [1:0]   l2_tu_op;
  logic [7:0]   l2_tu_set;
  logic [3:0]   l2_tu_way;
  logic [23:0]  l2_tu_tag;
  logic         l2_tu_ready;
  logic         mem_valid;
  logic [31:0]  mem_line;
  logic [63:0]  mem_mask;
  logic [511:0] mem_data;
  logic         mem_ready;
  logic         axi_awvalid;
  logic [11:0]  axi_awaddr;
  logic [2:0]   axi_awprot;
  logic         axi_awready;
  logic         axi_wvalid;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_bready;
  logic         axi_arvalid;
  logic [11:0]  axi_araddr;
  logic [2:0]   axi_arprot;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rready;
  logic         clk_axi_phase;

  rsq_top dut (
    .clk               (clk),
    .scan_clk          (scan_clk),
    .rst_core_n        (rst_core_n),
    .rst_axi_n         (rst_axi_n),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .lnk_valid         (lnk_valid),
    .lnk_source        (lnk_source),
    .lnk_seq           (lnk_seq),
    .lnk_line          (lnk_line),
    .lnk_mask          (lnk_mask),
    .lnk_data          (lnk_data),
    .l2_wu_ready       (l2_wu_ready),
    .l2_tu_valid       (l2_tu_valid),
    .l2_tu_op          (l2_tu_op),
    .l2_tu_set         (l2_tu_set),
    .l2_tu_way         (l2_tu_way),
    .l2_tu_tag         (l2_tu_tag),
    .mem_ready         (mem_ready),
    .axi_awvalid       (axi_awvalid),
    .axi_awaddr        (axi_awaddr),
    .axi_awprot        (axi_awprot),
    .axi_wvalid        (axi_wvalid),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bready        (axi_bready),
    .axi_arvalid       (axi_arvalid),
    .axi_araddr        (axi_araddr),
    .axi_arprot        (axi_arprot),
    .axi_rready        (axi_rready),
    .lnk_ready         (lnk_ready),
    .lnk_credit_valid  (lnk_credit_valid),
    .lnk_credit_source (lnk_credit_source),
    .l2_wu_valid       (l2_wu_valid),
    .l2_wu_op          (l2_wu_op),
    .l2_wu_set         (l2_wu_set),
    .l2_wu_way         (l2_wu_way),
    .l2_wu_mask        (l2_wu_mask),
    .l2_wu_data        (l2_wu_data),
    .l2_tu_ready       (l2_tu_ready),
    .mem_valid         (mem_valid),
    .mem_line          (mem_line),
    .mem_mask          (mem_mask),
    .mem_data          (mem_data),
    .axi_awready       (axi_awready),
    .axi_wready        (axi_wready),
    .axi_bvalid        (axi_bvalid),
    .axi_bresp         (axi_bresp),
    .axi_arready       (axi_arready),
    .axi_rvalid        (axi_rvalid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .clk_axi_phase     (clk_axi_phase),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941176;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Scan shift clock, idle in functional mode but running as in the system
  initial begin
    scan_clk = 1'b0;
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  // ==========================================================================
  // clk_axi inside the design
  // ==========================================================================
  // The project's own builds define RSQ_TB_CLK_AXI, so that clk_axi_phase is
  // checked against clk_axi in every cycle. The sign-off bench must not reach
  // inside the design, so there the check is off.
  logic clk_axi;
  bit   clk_axi_read;

`ifdef RSQ_TB_CLK_AXI
  assign clk_axi      = dut.clk_axi;
  assign clk_axi_read = 1'b1;

  // The start state of the divider and its phase flop, and whether the
  // synchronizers' own start stops the divider in the first three clk edges,
  // which clears both. The random-start runs count the starts that leave the
  // two apart with the divider running.
  initial begin
    logic divider_start;
    logic phase_start;
    bit   stopped;
    #0.1;
    divider_start = dut.u_clock_reset.div_q;
    phase_start   = dut.u_clock_reset.axi_phase;
    stopped       = dut.u_clock_reset.divider_stop === 1'b1;
    repeat (2) begin
      @(negedge clk);
      stopped |= dut.u_clock_reset.divider_stop === 1'b1;
    end
    $display("start state: div_q %b axi_phase %b, divider %s in the first clk cycles", divider_start, phase_start,
             stopped ? "stopped" : "running");
  end
`else
  assign clk_axi      = 1'b0;
  assign clk_axi_read = 1'b0;
`endif

  // ==========================================================================
  // Pins to and from the testbench classes
  // ==========================================================================
  rsq_tb_env env;

  function automatic void capture();
    env.pins.lnk_ready         = lnk_ready;
    env.pins.lnk_credit_valid  = lnk_credit_valid;
    env.pins.lnk_credit_source = lnk_credit_source;
    env.pins.l2_wu_valid       = l2_wu_valid;
    env.pins.l2_wu_op          = l2_wu_op;
    env.pins.l2_wu_set         = l2_wu_set;
    env.pins.l2_wu_way         = l2_wu_way;
    env.pins.l2_wu_mask        = l2_wu_mask;
    env.pins.l2_wu_data        = l2_wu_data;
    env.pins.l2_tu_ready       = l2_tu_ready;
    env.pins.mem_valid         = mem_valid;
    env.pins.mem_line          = mem_line;
    env.pins.mem_mask          = mem_mask;
    env.pins.mem_data          = mem_data;
    env.pins.axi_awready       = axi_awready;
    env.pins.axi_wready        = axi_wready;
    env.pins.axi_bvalid        = axi_bvalid;
    env.pins.axi_bresp         = axi_bresp;
    env.pins.axi_arready       = axi_arready;
    env.pins.axi_rvalid        = axi_rvalid;
    env.pins.axi_rdata         = axi_rdata;
    env.pins.axi_rresp         = axi_rresp;
    env.pins.clk_axi_phase     = clk_axi_phase;
    env.clk_axi                = clk_axi;
    env.clk_axi_read           = clk_axi_read;
  endfunction

  function automatic void apply();
    rst_core_n  = env.pins.rst_core_n;
    rst_axi_n   = env.pins.rst_axi_n;
    lnk_valid   = env.pins.lnk_valid;
    lnk_source  = env.pins.lnk_source;
    lnk_seq     = env.pins.lnk_seq;
    lnk_line    = env.pins.lnk_line;
    lnk_mask    = env.pins.lnk_mask;
    lnk_data    = env.pins.lnk_data;
    l2_wu_ready = env.pins.l2_wu_ready;
    l2_tu_valid = env.pins.l2_tu_valid;
    l2_tu_op    = env.pins.l2_tu_op;
    l2_tu_set   = env.pins.l2_tu_set;
    l2_tu_way   = env.pins.l2_tu_way;
    l2_tu_tag   = env.pins.l2_tu_tag;
    mem_ready   = env.pins.mem_ready;
    axi_awvalid = env.pins.axi_awvalid;
    axi_awaddr  = env.pins.axi_awaddr;
    axi_awprot  = env.pins.axi_awprot;
    axi_wvalid  = env.pins.axi_wvalid;
    axi_wdata   = env.pins.axi_wdata;
    axi_wstrb   = env.pins.axi_wstrb;
    axi_bready  = env.pins.axi_bready;
    axi_arvalid = env.pins.axi_arvalid;
    axi_araddr  = env.pins.axi_araddr;
    axi_arprot  = env.pins.axi_arprot;
    axi_rready  = env.pins.axi_rready;
    scan_mode   = rsq_tb_control_tests::scan_mode_pin;
    if (rsq_tb_control_tests::read_stream) begin
      axi_arvalid = 1'b1;
      axi_araddr  = rsq_tb_env::ID_ADDRESS;
      axi_rready  = 1'b1;
    end
  endfunction

  // Inputs change at the falling edge of clk, outputs are judged a quarter
  // period before the rising edge
  task automatic cycle_loop();
    forever begin
      @(negedge clk);
      capture();
      env.drive();
      apply();
      #(period_ns / 4.0);
      capture();
      env.sample();
      ->env.tick;
    end
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================
  task automatic run_test(string test);
    rsq_tb_traffic_tests traffic;
    rsq_tb_update_tests  updates;
    rsq_tb_control_tests control;
    rsq_tb_model_cases   cases;
    traffic = new(env);
    updates = new(env);
    control = new(env);
    cases   = new(env);
    case (test)
      "workload":        traffic.workload();
      "random":          traffic.random_traffic(5, 1200);
      "bursts":          traffic.bursts();
      "updates":         updates.updates();
      "model_cases":     updates.model_cases();
      "corner_cases":    cases.corner_cases();
      "backpressure":    updates.backpressure();
      "ecc": begin
        updates.ecc(1'b0);
        cases.corner_cases(1'b0);
      end
      "sequence_errors": updates.sequence_errors();
      "axi":             control.axi_registers();
      "reset_core":      control.reset_core();
      "reset_axi":       control.reset_axi();
      "reset_joint":     control.reset_joint();
      "reset_alone":     control.reset_alone();
      "way_states":      control.way_states();
      "test_mode":       control.test_mode();
      default: begin
        env.model.fail($sformatf("unknown test '%s'", test));
        env.finish_run("");
      end
    endcase
  endtask

  initial begin
    string test;
    int    seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    env = new(seed, test);
    env.verbose = $test$plusargs("verbose");

    // Every other test applies both resets from time 0. Here the core reset
    // starts alone, because both pins low at the first clk edges would stop
    // the divider and clear the start state of its phase flop.
    if (test == "reset_alone") begin
      env.axi_reset_request = 1'b1;
      env.pins.rst_axi_n    = 1'b1;
    end

    scan_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    apply();
    $display("rsq_tb: test %s, seed %0d", test, seed);
    fork
      cycle_loop();
      run_test(test);
    join_none
  end

endmodule
