// ============================================================================
// rsq_clock_reset.sv : clock roots, divider and reset generation
// ============================================================================
module rsq_clock_reset (
  input  logic       clk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       rst_core_n,
  input  logic       rst_axi_n,
  output logic       clk_core,
  output logic       clk_axi,
  output logic       core_reset,
  output logic [3:0] rst_bank_n,
  output logic       rst_probe_n,
  output logic       axi_reset,
  output logic       axi_outputs_enable,
  output logic       axi_phase
);

  // --------------------------------------------------------------------------
  // Clock roots
  // --------------------------------------------------------------------------
  logic div_q;

  rsq_clock_mux u_clk_core_mux (
    .clk_func    (clk),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (clk_core)
  );

  rsq_clock_mux u_clk_axi_mux (
    .clk_func    (div_q),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (clk_axi)
  );

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------
  logic rst_core_sync_n;
  logic rst_axi_sync_n;

  rsq_sync u_rst_core_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (rst_core_sync_n)
  );

  rsq_sync u_rst_axi_sync (
    .clk (clk_core),
    .d   (rst_axi_n),
    .q   (rst_axi_sync_n)
  );

  // --------------------------------------------------------------------------
  // Core reset, one flop per partition
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    core_reset  <= !rst_core_sync_n;
    rst_bank_n  <= {4{rst_core_sync_n}};
    rst_probe_n <= rst_core_sync_n;
  end

  // --------------------------------------------------------------------------
  // Divider and phase
  // --------------------------------------------------------------------------
  // The divider stops low only while both resets are asserted. The phase
  // flop loads the divider's next value, so from the first clk edge on it
  // equals div_q whatever the start state: it is 1 in the clk cycle that
  // starts with a rising edge of clk_axi, and it is the only copy used as
  // data.
  logic divider_stop;

  assign divider_stop = !rst_core_sync_n && !rst_axi_sync_n;

  always_ff @(posedge clk_core) begin
    if (divider_stop) begin
      div_q     <= 1'b0;
      axi_phase <= 1'b0;
    end else begin
      div_q     <= !div_q;
      axi_phase <= !div_q;
    end
  end

  // --------------------------------------------------------------------------
  // AXI reset and output enable
  // --------------------------------------------------------------------------
  // clk_axi is made from a flop, so in simulation it rises one step after the
  // clk registers have taken their new values. Every clk register that the
  // clk_axi registers read therefore changes only at clk edges that are
  // falling edges of clk_axi (or while the divider is stopped), which gives
  // the same result in simulation and in silicon. axi_reset is such a
  // register.
  //
  // The output enable only gates the AXI outputs and loads at rising edges of
  // clk_axi (every edge while stopped), so those outputs stay in step with
  // clk_axi. It falls one clk cycle before the slave sees its reset and rises
  // one clk cycle after, so the slave never accepts a transfer while the
  // outputs say otherwise. The hold counts clk_axi cycles after the
  // synchronized AXI reset ends, which also covers the restart after a joint
  // reset.
  localparam logic [1:0] AXI_RESET_HOLD = 2'd2;

  logic [1:0] axi_reset_hold;
  logic       axi_reset_request;

  assign axi_reset_request = !rst_axi_sync_n || (axi_reset_hold != 2'd0);

  always_ff @(posedge clk_core) begin
    if (!axi_phase) begin
      if (!rst_axi_sync_n) begin
        axi_reset_hold <= AXI_RESET_HOLD;
      end else if (axi_reset_hold != 2'd0) begin
        axi_reset_hold <= axi_reset_hold - 2'd1;
      end
      axi_outputs_enable <= !axi_reset_request;
    end
  end

  always_ff @(posedge clk_core) begin
    if (axi_phase || divider_stop) begin
      axi_reset <= !axi_outputs_enable;
    end
  end

  // ---- assertions ------------------------------------------------------------
  // At the first clk edge the phase flop can still disagree with the divider
  // after power-up, and the enable can then change at a falling edge of
  // clk_axi. enable_on_axi_edge judges the edges from the second on. Nothing
  // else reads edges_seen, so synthesis removes it.
  bit [1:0] edges_seen = 2'b00;

  always_ff @(posedge clk_core) begin
    edges_seen <= {edges_seen[0], 1'b1};
  end

  // The constraints give the output enable's paths into clk_axi two clk
  // cycles, so the enable must keep its value at every falling edge of
  // clk_axi (div_q high before the clk edge).
  enable_on_axi_edge : assert property (@(posedge clk_core) disable iff (divider_stop !== 1'b0)
    edges_seen[1] && $changed(axi_outputs_enable) |-> !$past(div_q));

  // From the second clk edge on, whatever the start state and the resets
  phase_is_divider : assert property (@(posedge clk_core)
    1'b1 |=> axi_phase === div_q);

endmodule
