// ============================================================================
// rsq_top.sv : Tazawa-RSQ top level
// ============================================================================
module rsq_top
  import rsq_pkg::*;
(
  // Clock, reset and test
  input  logic         clk,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_axi_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  output logic         clk_axi_phase,

  // Link ingress
  input  logic         lnk_valid,
  input  logic [5:0]   lnk_source,
  input  logic [7:0]   lnk_seq,
  input  logic [31:0]  lnk_line,
  input  logic [63:0]  lnk_mask,
  input  logic [511:0] lnk_data,
  output logic         lnk_ready,

  // Link credits
  output logic [3:0]   lnk_credit_valid,
  output logic [23:0]  lnk_credit_source,

  // L2 write-update
  output logic         l2_wu_valid,
  output logic [1:0]   l2_wu_op,
  output logic [7:0]   l2_wu_set,
  output logic [3:0]   l2_wu_way,
  output logic [63:0]  l2_wu_mask,
  output logic [511:0] l2_wu_data,
  input  logic         l2_wu_ready,

  // L2 tag update
  input  logic         l2_tu_valid,
  input  logic [1:0]   l2_tu_op,
  input  logic [7:0]   l2_tu_set,
  input  logic [3:0]   l2_tu_way,
  input  logic [23:0]  l2_tu_tag,
  output logic         l2_tu_ready,

  // Memory write
  output logic         mem_valid,
  output logic [31:0]  mem_line,
  output logic [63:0]  mem_mask,
  output logic [511:0] mem_data,
  input  logic         mem_ready,

  // AXI4-Lite
  input  logic         axi_awvalid,
  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  output logic         axi_awready,
  input  logic         axi_wvalid,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_wready,
  output logic         axi_bvalid,
  output logic [1:0]   axi_bresp,
  input  logic         axi_bready,
  input  logic         axi_arvalid,
  input  logic [11:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_arready,
  output logic         axi_rvalid,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  input  logic         axi_rready
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic       clk_core;
  logic       clk_axi;
  logic       core_reset;
  logic [3:0] rst_bank_n;
  logic       rst_probe_n;
  logic       axi_reset;
  logic       axi_outputs_enable;
  logic       axi_phase;

  rsq_clock_reset u_clock_reset (
    .clk                (clk),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .rst_core_n         (rst_core_n),
    .rst_axi_n          (rst_axi_n),
    .clk_core           (clk_core),
    .clk_axi            (clk_axi),
    .core_reset         (core_reset),
    .rst_bank_n         (rst_bank_n),
    .rst_probe_n        (rst_probe_n),
    .axi_reset          (axi_reset),
    .axi_outputs_enable (axi_outputs_enable),
    .axi_phase          (axi_phase)
  );

  assign clk_axi_phase = axi_phase;

  // ==========================================================================
  // Ingress
  // ==========================================================================
  logic [BANKS-1:0]  in_valid;
  logic [3:0]        in_source;
  logic [SEQ_W-1:0]  in_seq;
  logic [LINE_W-1:0] in_line;
  logic [MASK_W-1:0] in_mask;
  logic [DATA_W-1:0] in_data;

  rsq_ingress u_ingress (
    .clk        (clk_core),
    .reset      (core_reset),
    .lnk_valid  (lnk_valid),
    .lnk_source (lnk_source),
    .lnk_seq    (lnk_seq),
    .lnk_line   (lnk_line),
    .lnk_mask   (lnk_mask),
    .lnk_data   (lnk_data),
    .lnk_ready  (lnk_ready),
    .in_valid   (in_valid),
    .in_source  (in_source),
    .in_seq     (in_seq),
    .in_line    (in_line),
    .in_mask    (in_mask),
    .in_data    (in_data)
  );

  // ==========================================================================
  // Reorder banks
  // ==========================================================================
  logic                          cfg_combine_enable;
  logic                          cfg_hold_enable;
  logic [BANKS-1:0]              bank_credit_valid;
  logic [BANKS-1:0][3:0]         bank_credit_source;
  logic [BANKS-1:0]              bank_event_seq_error;
  logic [BANKS-1:0]              bank_event_combined;
  logic [BANKS-1:0]              bank_present_valid;
  logic [BANKS-1:0][LINE_W-1:0]  bank_present_line;
  logic [BANKS-1:0][LINE_W-1:0]  bank_present_next_line;
  logic [BANKS-1:0]              bank_present_repeat;
  logic [BANKS-1:0]              bank_grant;
  logic [BANKS-1:0]              bank_release_valid;
  logic [BANKS-1:0][LINE_W-1:0]  bank_release_line;
  logic [BANKS-1:0][MASK_W-1:0]  bank_release_mask;
  logic [BANKS-1:0][DATA_W-1:0]  bank_release_data;

  rsq_bank u_bank0 (
    .clk                (clk_core),
    .rst_n              (rst_bank_n[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[1:0]),
    .scan_out           (scan_out[1:0]),
    .cfg_combine_enable (cfg_combine_enable),
    .in_valid           (in_valid[0]),
    .in_source          (in_source),
    .in_seq             (in_seq),
    .in_line            (in_line),
    .in_mask            (in_mask),
    .in_data            (in_data),
    .credit_valid       (bank_credit_valid[0]),
    .credit_source      (bank_credit_source[0]),
    .event_seq_error    (bank_event_seq_error[0]),
    .event_combined     (bank_event_combined[0]),
    .present_valid      (bank_present_valid[0]),
    .present_line       (bank_present_line[0]),
    .present_next_line  (bank_present_next_line[0]),
    .present_repeat     (bank_present_repeat[0]),
    .grant              (bank_grant[0]),
    .release_valid      (bank_release_valid[0]),
    .release_line       (bank_release_line[0]),
    .release_mask       (bank_release_mask[0]),
    .release_data       (bank_release_data[0])
  );

  rsq_bank u_bank1 (
    .clk                (clk_core),
    .rst_n              (rst_bank_n[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:2]),
    .scan_out           (scan_out[3:2]),
    .cfg_combine_enable (cfg_combine_enable),
    .in_valid           (in_valid[1]),
    .in_source          (in_source),
    .in_seq             (in_seq),
    .in_line            (in_line),
    .in_mask            (in_mask),
    .in_data            (in_data),
    .credit_valid       (bank_credit_valid[1]),
    .credit_source      (bank_credit_source[1]),
    .event_seq_error    (bank_event_seq_error[1]),
    .event_combined     (bank_event_combined[1]),
    .present_valid      (bank_present_valid[1]),
    .present_line       (bank_present_line[1]),
    .present_next_line  (bank_present_next_line[1]),
    .present_repeat     (bank_present_repeat[1]),
    .grant              (bank_grant[1]),
    .release_valid      (bank_release_valid[1]),
    .release_line       (bank_release_line[1]),
    .release_mask       (bank_release_mask[1]),
    .release_data       (bank_release_data[1])
  );

  rsq_bank u_bank2 (
    .clk                (clk_core),
    .rst_n              (rst_bank_n[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[5:4]),
    .scan_out           (scan_out[5:4]),
    .cfg_combine_enable (cfg_combine_enable),
    .in_valid           (in_valid[2]),
    .in_source          (in_source),
    .in_seq             (in_seq),
    .in_line            (in_line),
    .in_mask            (in_mask),
    .in_data            (in_data),
    .credit_valid       (bank_credit_valid[2]),
    .credit_source      (bank_credit_source[2]),
    .event_seq_error    (bank_event_seq_error[2]),
    .event_combined     (bank_event_combined[2]),
    .present_valid      (bank_present_valid[2]),
    .present_line       (bank_present_line[2]),
    .present_next_line  (bank_present_next_line[2]),
    .present_repeat     (bank_present_repeat[2]),
    .grant              (bank_grant[2]),
    .release_valid      (bank_release_valid[2]),
    .release_line       (bank_release_line[2]),
    .release_mask       (bank_release_mask[2]),
    .release_data       (bank_release_data[2])
  );

  rsq_bank u_bank3 (
    .clk                (clk_core),
    .rst_n              (rst_bank_n[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:6]),
    .scan_out           (scan_out[7:6]),
    .cfg_combine_enable (cfg_combine_enable),
    .in_valid           (in_valid[3]),
    .in_source          (in_source),
    .in_seq             (in_seq),
    .in_line            (in_line),
    .in_mask            (in_mask),
    .in_data            (in_data),
    .credit_valid       (bank_credit_valid[3]),
    .credit_source      (bank_credit_source[3]),
    .event_seq_error    (bank_event_seq_error[3]),
    .event_combined     (bank_event_combined[3]),
    .present_valid      (bank_present_valid[3]),
    .present_line       (bank_present_line[3]),
    .present_next_line  (bank_present_next_line[3]),
    .present_repeat     (bank_present_repeat[3]),
    .grant              (bank_grant[3]),
    .release_valid      (bank_release_valid[3]),
    .release_line       (bank_release_line[3]),
    .release_mask       (bank_release_mask[3]),
    .release_data       (bank_release_data[3])
  );

  // ==========================================================================
  // Credit return
  // ==========================================================================
  rsq_credit_return u_credit_return (
    .clk                (clk_core),
    .reset              (core_reset),
    .bank_credit_valid  (bank_credit_valid),
    .bank_credit_source (bank_credit_source),
    .lnk_credit_valid   (lnk_credit_valid),
    .lnk_credit_source  (lnk_credit_source)
  );

  // ==========================================================================
  // Release arbiter and release bus
  // ==========================================================================
  logic release_credit;
  logic last_grant_valid;

  rsq_release_arbiter u_release_arbiter (
    .clk              (clk_core),
    .reset            (core_reset),
    .hold_enable      (cfg_hold_enable),
    .present_valid    (bank_present_valid),
    .present_line     (bank_present_line),
    .present_next_line (bank_present_next_line),
    .present_repeat   (bank_present_repeat),
    .release_credit   (release_credit),
    .grant            (bank_grant),
    .last_grant_valid (last_grant_valid)
  );

  // Each bank drives zeros unless granted, so the bus is a plain OR. One
  // two-input stage stands in each channel east of banks 1 to 3, kept as its
  // own module so that the bus crosses each bank once.
  logic [BANKS-1:0]              bus_valid;
  logic [BANKS-1:0][LINE_W-1:0]  bus_line;
  logic [BANKS-1:0][MASK_W-1:0]  bus_mask;
  logic [BANKS-1:0][DATA_W-1:0]  bus_data;

  assign bus_valid[0] = bank_release_valid[0];
  assign bus_line[0]  = bank_release_line[0];
  assign bus_mask[0]  = bank_release_mask[0];
  assign bus_data[0]  = bank_release_data[0];

  for (genvar stage = 1; stage < BANKS; stage++) begin : g_release_or
    (* keep_hierarchy *)
    rsq_release_or u_release_or (
      .west_valid (bus_valid[stage-1]),
      .west_line  (bus_line[stage-1]),
      .west_mask  (bus_mask[stage-1]),
      .west_data  (bus_data[stage-1]),
      .bank_valid (bank_release_valid[stage]),
      .bank_line  (bank_release_line[stage]),
      .bank_mask  (bank_release_mask[stage]),
      .bank_data  (bank_release_data[stage]),
      .east_valid (bus_valid[stage]),
      .east_line  (bus_line[stage]),
      .east_mask  (bus_mask[stage]),
      .east_data  (bus_data[stage])
    );
  end

  logic              release_valid;
  logic [LINE_W-1:0] release_line;
  logic [MASK_W-1:0] release_mask;
  logic [DATA_W-1:0] release_data;

  assign release_valid = bus_valid[BANKS-1];
  assign release_line  = bus_line[BANKS-1];
  assign release_mask  = bus_mask[BANKS-1];
  assign release_data  = bus_data[BANKS-1];

  // ==========================================================================
  // Probe
  // ==========================================================================
  logic [31:0] cfg_ecc_inject;
  logic        cfg_ecc_inject_valid;
  logic        ecc_inject_done;
  logic        init_done;
  logic        event_l2_write;
  logic        event_l2_merge;
  logic        event_mem_write;
  logic        event_wait;
  logic        event_ecc_corrected;
  logic        event_ecc_uncorrectable;
  logic        event_protocol_error;
  logic        event_tag_update;

  rsq_probe u_probe (
    .clk                     (clk_core),
    .rst_n                   (rst_probe_n),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[13:8]),
    .scan_out                (scan_out[13:8]),
    .cfg_ecc_inject          (cfg_ecc_inject),
    .cfg_ecc_inject_valid    (cfg_ecc_inject_valid),
    .ecc_inject_done         (ecc_inject_done),
    .release_valid           (release_valid),
    .release_line            (release_line),
    .release_mask            (release_mask),
    .release_data            (release_data),
    .release_credit          (release_credit),
    .init_done               (init_done),
    .l2_wu_valid             (l2_wu_valid),
    .l2_wu_op                (l2_wu_op),
    .l2_wu_set               (l2_wu_set),
    .l2_wu_way               (l2_wu_way),
    .l2_wu_mask              (l2_wu_mask),
    .l2_wu_data              (l2_wu_data),
    .l2_wu_ready             (l2_wu_ready),
    .l2_tu_valid             (l2_tu_valid),
    .l2_tu_op                (l2_tu_op),
    .l2_tu_set               (l2_tu_set),
    .l2_tu_way               (l2_tu_way),
    .l2_tu_tag               (l2_tu_tag),
    .l2_tu_ready             (l2_tu_ready),
    .mem_valid               (mem_valid),
    .mem_line                (mem_line),
    .mem_mask                (mem_mask),
    .mem_data                (mem_data),
    .mem_ready               (mem_ready),
    .event_l2_write          (event_l2_write),
    .event_l2_merge          (event_l2_merge),
    .event_mem_write         (event_mem_write),
    .event_wait              (event_wait),
    .event_ecc_corrected     (event_ecc_corrected),
    .event_ecc_uncorrectable (event_ecc_uncorrectable),
    .event_protocol_error    (event_protocol_error),
    .event_tag_update        (event_tag_update)
  );

  // ==========================================================================
  // Event counters
  // ==========================================================================
  // Every event is registered once in the top before it is counted, so a
  // counter shows the events of the cycle before. The grant's own register
  // serves as that stage for RELEASES.
  localparam int STORES_IN         = 0;
  localparam int SEQ_ERRORS        = 1;
  localparam int COMBINED          = 2;
  localparam int RELEASES          = 3;
  localparam int L2_WRITES         = 4;
  localparam int L2_MERGES         = 5;
  localparam int MEM_WRITES        = 6;
  localparam int WAITS             = 7;
  localparam int ECC_CORRECTED     = 8;
  localparam int ECC_UNCORRECTABLE = 9;
  localparam int PROTOCOL_ERRORS   = 10;
  localparam int TAG_UPDATES       = 11;
  localparam int COUNTERS          = 12;

  logic                        store_accepted_q;
  logic [BANKS-1:0]            seq_error_q;
  logic [BANKS-1:0]            combined_q;
  logic [COUNTERS-1:L2_WRITES] probe_event_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      store_accepted_q <= 1'b0;
      seq_error_q      <= '0;
      combined_q       <= '0;
      probe_event_q    <= '0;
    end else begin
      store_accepted_q                 <= |in_valid;
      seq_error_q                      <= bank_event_seq_error;
      combined_q                       <= bank_event_combined;
      probe_event_q[L2_WRITES]         <= event_l2_write;
      probe_event_q[L2_MERGES]         <= event_l2_merge;
      probe_event_q[MEM_WRITES]        <= event_mem_write;
      probe_event_q[WAITS]             <= event_wait;
      probe_event_q[ECC_CORRECTED]     <= event_ecc_corrected;
      probe_event_q[ECC_UNCORRECTABLE] <= event_ecc_uncorrectable;
      probe_event_q[PROTOCOL_ERRORS]   <= event_protocol_error;
      probe_event_q[TAG_UPDATES]       <= event_tag_update;
    end
  end

  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  logic [COUNTERS-1:0][47:0] counter;
  logic [COUNTERS-1:0][1:0]  counter_carry;
  logic [COUNTERS-1:0]       counter_clear;

  rsq_event_counter u_counter_stores_in (
    .clk           (clk_core),
    .reset         (core_reset),
    .clear         (counter_clear[STORES_IN]),
    .increment     (store_accepted_q),
    .count         (counter[STORES_IN]),
    .carry_pending (counter_carry[STORES_IN])
  );

  rsq_event_counter #(.INCREMENT_W(3)) u_counter_seq_errors (
    .clk           (clk_core),
    .reset         (core_reset),
    .clear         (counter_clear[SEQ_ERRORS]),
    .increment     (count_ones(seq_error_q)),
    .count         (counter[SEQ_ERRORS]),
    .carry_pending (counter_carry[SEQ_ERRORS])
  );

  rsq_event_counter #(.INCREMENT_W(3)) u_counter_combined (
    .clk           (clk_core),
    .reset         (core_reset),
    .clear         (counter_clear[COMBINED]),
    .increment     (count_ones(combined_q)),
    .count         (counter[COMBINED]),
    .carry_pending (counter_carry[COMBINED])
  );

  rsq_event_counter u_counter_releases (
    .clk           (clk_core),
    .reset         (core_reset),
    .clear         (counter_clear[RELEASES]),
    .increment     (last_grant_valid),
    .count         (counter[RELEASES]),
    .carry_pending (counter_carry[RELEASES])
  );

  for (genvar index = L2_WRITES; index < COUNTERS; index++) begin : g_probe_counter
    rsq_event_counter u_counter (
      .clk           (clk_core),
      .reset         (core_reset),
      .clear         (counter_clear[index]),
      .increment     (probe_event_q[index]),
      .count         (counter[index]),
      .carry_pending (counter_carry[index])
    );
  end

  // ==========================================================================
  // AXI4-Lite slave and registers
  // ==========================================================================
  logic        write_enable;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_error;
  logic        read_enable;
  logic [9:0]  read_address;
  logic [31:0] read_data;
  logic        read_error;

  rsq_axi_slave u_axi_slave (
    .clk            (clk_axi),
    .reset          (axi_reset),
    .outputs_enable (axi_outputs_enable),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .write_error    (write_error),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .read_error     (read_error)
  );

  rsq_register_file u_register_file (
    .clk                  (clk_core),
    .clk_axi              (clk_axi),
    .core_reset           (core_reset),
    .axi_reset            (axi_reset),
    .axi_phase            (axi_phase),
    .write_enable         (write_enable),
    .write_address        (write_address),
    .write_data           (write_data),
    .write_strobe         (write_strobe),
    .write_error          (write_error),
    .read_enable          (read_enable),
    .read_address         (read_address),
    .read_data            (read_data),
    .read_error           (read_error),
    .counter              (counter),
    .counter_carry        (counter_carry),
    .counter_clear        (counter_clear),
    .init_done            (init_done),
    .ecc_inject_done      (ecc_inject_done),
    .cfg_combine_enable   (cfg_combine_enable),
    .cfg_hold_enable      (cfg_hold_enable),
    .cfg_ecc_inject       (cfg_ecc_inject),
    .cfg_ecc_inject_valid (cfg_ecc_inject_valid)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // The top's own chains are stitched by the flow, and the AXI protection
  // bits have no meaning here
  logic unused_inputs;

  assign scan_out[15:14] = 2'b00;
  assign unused_inputs   = ^{scan_in[15:14], axi_awprot, axi_arprot};

endmodule
