// ============================================================================
// rsq_register_file.sv : control, status and counter registers
// ============================================================================
module rsq_register_file (
  input  logic               clk,
  input  logic               clk_axi,
  input  logic               core_reset,
  input  logic               axi_reset,
  input  logic               axi_phase,

  // Register access, clk_axi
  input  logic               write_enable,
  input  logic [9:0]         write_address,
  input  logic [31:0]        write_data,
  input  logic [3:0]         write_strobe,
  output logic               write_error,
  input  logic               read_enable,
  input  logic [9:0]         read_address,
  output logic [31:0]        read_data,
  output logic               read_error,

  // Event counters, clk
  input  logic [11:0][47:0]  counter,
  input  logic [11:0][1:0]   counter_carry,
  output logic [11:0]        counter_clear,

  // Status and configuration, clk
  input  logic               init_done,
  input  logic               ecc_inject_done,
  output logic               cfg_combine_enable,
  output logic               cfg_hold_enable,
  output logic [31:0]        cfg_ecc_inject,
  output logic               cfg_ecc_inject_valid
);

  // --------------------------------------------------------------------------
  // Register map (word addresses)
  // --------------------------------------------------------------------------
  localparam logic [9:0]  ADDRESS_ID         = 10'h000;
  localparam logic [9:0]  ADDRESS_CTRL       = 10'h001;
  localparam logic [9:0]  ADDRESS_STATUS     = 10'h002;
  localparam logic [9:0]  ADDRESS_ECC_INJECT = 10'h003;
  localparam logic [4:0]  COUNTER_REGION     = 5'b00010;
  localparam int          COUNTERS           = 12;
  localparam logic [31:0] ID_VALUE           = 32'h5253_5100;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  logic                write_ctrl;
  logic                write_ecc_inject;
  logic [COUNTERS-1:0] write_counter_low;
  logic [COUNTERS-1:0] read_counter_low;
  logic [COUNTERS-1:0] read_counter_high;

  assign write_error      = !in_map(write_address[9:1]);
  assign read_error       = !in_map(read_address[9:1]);
  assign write_ctrl       = write_enable && (write_address == ADDRESS_CTRL);
  assign write_ecc_inject = write_enable && (write_address == ADDRESS_ECC_INJECT);

  for (genvar index = 0; index < COUNTERS; index++) begin : g_decode
    assign write_counter_low[index] = write_enable && (write_address == counter_address(4'(index), 1'b0));
    assign read_counter_low[index]  = read_address == counter_address(4'(index), 1'b0);
    assign read_counter_high[index] = read_address == counter_address(4'(index), 1'b1);
  end

  // Bit 0 of a word address only tells the two counter words apart
  function automatic logic in_map(input logic [9:1] address);
    logic register_region;
    logic counter_region;
    register_region = address[9:2] == 8'd0;
    counter_region  = (address[9:5] == COUNTER_REGION) && (address[4:1] < 4'(COUNTERS));
    return register_region || counter_region;
  endfunction

  function automatic logic [9:0] counter_address(input logic [3:0] index, input logic high);
    return {COUNTER_REGION, index, high};
  endfunction

  // --------------------------------------------------------------------------
  // CTRL
  // --------------------------------------------------------------------------
  // Only byte 0 holds register bits
  logic unused_write_strobe;

  assign unused_write_strobe = ^write_strobe[3:1];

  logic ctrl_combine_enable;
  logic ctrl_hold_enable;

  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      ctrl_combine_enable <= 1'b1;
      ctrl_hold_enable    <= 1'b1;
    end else if (write_ctrl && write_strobe[0]) begin
      ctrl_combine_enable <= write_data[0];
      ctrl_hold_enable    <= write_data[1];
    end
  end

  // --------------------------------------------------------------------------
  // ECC_INJECT
  // --------------------------------------------------------------------------
  // The probe's done pulse lasts one clk cycle. It is collected in
  // ecc_done_pending and passed on at the next clk edge inside a clk_axi
  // cycle into ecc_done_held, which the clk_axi registers see at exactly one
  // edge. A write in the same clk_axi cycle wins, because its mask has not
  // been used yet.
  logic [31:0] ecc_mask;
  logic        ecc_armed;
  logic        ecc_done_pending;
  logic        ecc_done_held;

  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      ecc_mask  <= 32'd0;
      ecc_armed <= 1'b0;
    end else if (write_ecc_inject) begin
      ecc_mask  <= write_data;
      ecc_armed <= |write_data;
    end else if (ecc_done_held) begin
      ecc_mask  <= 32'd0;
      ecc_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ecc_done_pending <= 1'b0;
    end else if (axi_phase) begin
      ecc_done_pending <= 1'b0;
    end else begin
      ecc_done_pending <= ecc_done_pending || ecc_inject_done;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_phase) begin
      ecc_done_held <= !core_reset && (ecc_done_pending || ecc_inject_done);
    end
  end

  // --------------------------------------------------------------------------
  // Counter snapshot
  // --------------------------------------------------------------------------
  // The counters change at every clk edge, so the read path takes the
  // addressed counter at the clk edge inside each clk_axi cycle and the
  // clk_axi registers read only this copy. The counter's pending carries are
  // added here, once for all counters.
  logic [47:0] counter_snapshot;
  logic [47:0] counter_selected;
  logic [1:0]  carry_selected;

  always_comb begin
    counter_selected = 48'd0;
    carry_selected   = 2'd0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (read_counter_low[index]) begin
        counter_selected = counter[index];
        carry_selected   = counter_carry[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axi_phase) begin
      counter_snapshot <= counter_selected + {15'd0, carry_selected[1], 15'd0, carry_selected[0], 16'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Counter clear and high-word shadows
  // --------------------------------------------------------------------------
  // The clear stays for one clk_axi cycle and acts at the clk edge in its
  // middle only.
  logic [COUNTERS-1:0]       counter_clear_request;
  logic [COUNTERS-1:0][15:0] counter_high_shadow;

  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      counter_clear_request <= '0;
    end else begin
      counter_clear_request <= write_counter_low;
    end
  end

  assign counter_clear = counter_clear_request & {COUNTERS{axi_phase}};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_shadow
    always_ff @(posedge clk_axi) begin
      if (axi_reset) begin
        counter_high_shadow[index] <= 16'd0;
      end else if (read_enable && read_counter_low[index]) begin
        counter_high_shadow[index] <= counter_snapshot[47:32];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic init_done_q;

  always_comb begin
    read_data = 32'd0;
    case (read_address)
      ADDRESS_ID:         read_data = ID_VALUE;
      ADDRESS_CTRL:       read_data = {30'd0, ctrl_hold_enable, ctrl_combine_enable};
      ADDRESS_STATUS:     read_data = {30'd0, ecc_armed, init_done_q};
      ADDRESS_ECC_INJECT: read_data = ecc_mask;
      default:            read_data = 32'd0;
    endcase
    for (int index = 0; index < COUNTERS; index++) begin
      if (read_counter_low[index]) begin
        read_data = counter_snapshot[31:0];
      end
      if (read_counter_high[index]) begin
        read_data = {16'd0, counter_high_shadow[index]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Configuration and status in the clk domain
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_combine_enable   <= 1'b1;
      cfg_hold_enable      <= 1'b1;
      cfg_ecc_inject       <= 32'd0;
      cfg_ecc_inject_valid <= 1'b0;
    end else begin
      cfg_combine_enable   <= ctrl_combine_enable;
      cfg_hold_enable      <= ctrl_hold_enable;
      cfg_ecc_inject       <= ecc_mask;
      cfg_ecc_inject_valid <= ecc_armed && !ecc_inject_done && !ecc_done_pending && !ecc_done_held;
    end
  end

  // Read by the clk_axi registers, so it loads inside a clk_axi cycle only
  always_ff @(posedge clk) begin
    if (axi_phase) begin
      init_done_q <= !core_reset && init_done;
    end
  end

endmodule
