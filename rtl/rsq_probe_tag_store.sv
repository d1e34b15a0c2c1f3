// ============================================================================
// rsq_probe_tag_store.sv : L2 tag copy in four macros
// ============================================================================
module rsq_probe_tag_store (
  input  logic         clk,
  input  logic         reset,
  output logic         init_done,
  output logic         cleared,
  output logic         busy,
  input  logic         update_read,
  input  logic         update_write,
  input  logic [7:0]   update_set,
  input  logic [1:0]   update_macro,
  input  logic [127:0] update_row,
  input  logic         probe_read,
  input  logic [7:0]   probe_set,
  output logic [511:0] read_data
);

  // ---- clearing pass -------------------------------------------------------
  // The macros have no reset, so every set is written with the all-zero
  // codeword (invalid, not pending) before the first update or probe.
  // The done flag is kept twice, so that the port's register drives its port
  // alone, and the copy (cleared) serves the logic inside.
  logic       clearing;
  logic [7:0] clear_set;

  (* keep *) logic done_port;

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing  <= 1'b1;
      clear_set <= 8'd0;
      cleared   <= 1'b0;
      done_port <= 1'b0;
    end else if (clearing) begin
      clear_set <= clear_set + 8'd1;
      if (clear_set == 8'd255) begin
        clearing  <= 1'b0;
        cleared   <= 1'b1;
        done_port <= 1'b1;
      end
    end
  end

  assign init_done = done_port;

  assign busy = clearing || update_read || update_write;

  // ---- macro access --------------------------------------------------------
  // Priority: clearing, then the update, then the probe
  logic [3:0]   macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [127:0] macro_write_data;

  always_comb begin
    macro_write      = 1'b0;
    macro_address    = probe_set;
    macro_write_data = update_row;
    macro_enable     = {4{probe_read}};
    if (clearing) begin
      macro_write      = !reset;
      macro_address    = clear_set;
      macro_write_data = '0;
      macro_enable     = {4{!reset}};
    end else if (update_read || update_write) begin
      macro_write      = update_write;
      macro_address    = update_set;
      macro_enable     = 4'd1 << update_macro;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    rsq_tag_ram u_ram (
      .clk          (clk),
      .enable       (macro_enable[m]),
      .write_enable (macro_write),
      .address      (macro_address),
      .write_data   (macro_write_data),
      .read_data    (read_data[128*m +: 128])
    );
  end

  // ---- assertions ----------------------------------------------------------
  logic assertions_enabled;

  rsq_assertion_enable u_assertion_enable (
    .clk     (clk),
    .reset   (reset),
    .enabled (assertions_enabled)
  );

  // ---- checks --------------------------------------------------------------
  probe_only_when_free: assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    probe_read |-> !busy);

endmodule
