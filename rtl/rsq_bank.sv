// ============================================================================
// rsq_bank.sv : reorder bank for sixteen sources
// ============================================================================
module rsq_bank
  import rsq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        scan_in,
  output logic [1:0]        scan_out,

  input  logic              cfg_combine_enable,

  input  logic              in_valid,
  input  logic [3:0]        in_source,
  input  logic [SEQ_W-1:0]  in_seq,
  input  logic [LINE_W-1:0] in_line,
  input  logic [MASK_W-1:0] in_mask,
  input  logic [DATA_W-1:0] in_data,

  output logic              credit_valid,
  output logic [3:0]        credit_source,

  output logic              event_seq_error,
  output logic              event_combined,

  output logic              present_valid,
  output logic [LINE_W-1:0] present_line,
  output logic [LINE_W-1:0] present_next_line,
  output logic              present_repeat,
  input  logic              grant,
  output logic              release_valid,
  output logic [LINE_W-1:0] release_line,
  output logic [MASK_W-1:0] release_mask,
  output logic [DATA_W-1:0] release_data
);

  localparam int COLUMNS  = DATA_W / 64;
  localparam int HEADER_W = LINE_W + SEQ_W + 4;

  // ---- scan ---------------------------------------------------------------
  // The chains are stitched after placement.
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out    = '0;

  // ---- reset and configuration --------------------------------------------
  // One copy of the pin register for each unit keeps the reset trees short.
  logic reset_n;
  logic reset_window_n;
  logic reset_combine_n;
  logic combine_enable;

  always_ff @(posedge clk) begin
    reset_n         <= rst_n;
    reset_window_n  <= rst_n;
    reset_combine_n <= rst_n;
    combine_enable  <= cfg_combine_enable;
  end

  // ---- input register -----------------------------------------------------
  logic                     store_valid;
  logic [3:0]               store_source;
  logic [SEQ_W-1:0]         store_seq;
  logic [LINE_W-1:0]        store_line;
  logic [MASK_W-1:0]        store_mask;
  logic [63:0]              store_data [COLUMNS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= in_valid;
    end
  end

  for (genvar m = 0; m < COLUMNS; m++) begin : g_input_data
    rsq_bank_gated_register #(
      .WIDTH (64)
    ) u_register (
      .clk     (clk),
      .enable  (in_valid),
      .scan_en (scan_en),
      .d       (in_data[64*m +: 64]),
      .q       (store_data[m])
    );
  end

  rsq_bank_gated_register #(
    .WIDTH (MASK_W)
  ) u_input_mask (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .d       (in_mask),
    .q       (store_mask)
  );

  rsq_bank_gated_register #(
    .WIDTH (HEADER_W)
  ) u_input_header (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .d       ({in_source, in_seq, in_line}),
    .q       ({store_source, store_seq, store_line})
  );

  // ---- window control -----------------------------------------------------
  logic                     store_write;
  logic                     read_enable;
  logic [6:0]               read_address;
  logic                     read_valid;
  logic                     accept;
  logic                     merge;
  logic [63:0]              window_data [COLUMNS];
  logic [63:0]              window_mask;
  logic [63:0]              window_header;

  rsq_bank_window u_window (
    .clk             (clk),
    .reset_n         (reset_window_n),
    .store_valid     (store_valid),
    .store_source    (store_source),
    .store_seq       (store_seq),
    .store_write     (store_write),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_valid      (read_valid),
    .read_seq        (window_header[LINE_W +: SEQ_W]),
    .accept          (accept),
    .credit_valid    (credit_valid),
    .credit_source   (credit_source),
    .event_seq_error (event_seq_error)
  );

  // ---- window memories ----------------------------------------------------
  // Slot {source, seq[2:0]}. Macro k holds data bytes 8k to 8k+7, then one
  // macro for the mask and one for the line and sequence number.
  logic [6:0] write_address;

  assign write_address = {store_source, store_seq[2:0]};

  for (genvar m = 0; m < COLUMNS; m++) begin : g_data_ram
    rsq_window_ram u_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (window_data[m]),
      .write_enable  (store_write),
      .write_address (write_address),
      .write_data    (store_data[m])
    );
  end

  rsq_window_ram u_mask_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (window_mask),
    .write_enable  (store_write),
    .write_address (write_address),
    .write_data    (store_mask)
  );

  rsq_window_ram u_line_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (window_header),
    .write_enable  (store_write),
    .write_address (write_address),
    .write_data    ({{(64 - LINE_W - SEQ_W){1'b0}}, store_seq, store_line})
  );

  logic [DATA_W-1:0] read_data;
  logic              unused_header;

  for (genvar m = 0; m < COLUMNS; m++) begin : g_read_data
    assign read_data[64*m +: 64] = window_data[m];
  end

  assign unused_header = ^window_header[63:LINE_W + SEQ_W];

  // ---- combining entries and release --------------------------------------
  rsq_bank_combine u_combine (
    .clk            (clk),
    .reset_n        (reset_combine_n),
    .scan_en        (scan_en),
    .combine_enable (combine_enable),
    .read_valid     (read_valid),
    .read_line      (window_header[LINE_W-1:0]),
    .read_mask      (window_mask),
    .read_data      (read_data),
    .accept         (accept),
    .merge          (merge),
    .present_valid  (present_valid),
    .present_line   (present_line),
    .present_next_line (present_next_line),
    .present_repeat (present_repeat),
    .grant          (grant),
    .release_valid  (release_valid),
    .release_line   (release_line),
    .release_mask   (release_mask),
    .release_data   (release_data)
  );

  // ---- events -------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_combined <= 1'b0;
    end else begin
      event_combined <= merge;
    end
  end

endmodule
