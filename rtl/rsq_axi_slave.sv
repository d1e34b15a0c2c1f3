// ============================================================================
// rsq_axi_slave.sv : AXI4-Lite slave, one transfer at a time
// ============================================================================
module rsq_axi_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        outputs_enable,

  // AXI4-Lite
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Register access
  output logic        write_enable,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  output logic        read_enable,
  output logic [9:0]  read_address,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Registers are words, so the byte offset is ignored
  logic unused_byte_offset;

  assign unused_byte_offset = ^{axi_awaddr[1:0], axi_araddr[1:0]};

  // --------------------------------------------------------------------------
  // Write address and data
  // --------------------------------------------------------------------------
  logic address_full;
  logic data_full;
  logic response_valid;
  logic address_ready;
  logic data_ready;

  assign address_ready = !address_full && !response_valid;
  assign data_ready    = !data_full && !response_valid;
  assign write_enable  = address_full && data_full && !response_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      address_full <= 1'b0;
      data_full    <= 1'b0;
    end else begin
      if (axi_awvalid && address_ready) begin
        address_full <= 1'b1;
      end else if (write_enable) begin
        address_full <= 1'b0;
      end
      if (axi_wvalid && data_ready) begin
        data_full <= 1'b1;
      end else if (write_enable) begin
        data_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axi_awvalid && address_ready) begin
      write_address <= axi_awaddr[11:2];
    end
    if (axi_wvalid && data_ready) begin
      write_data   <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  // --------------------------------------------------------------------------
  // Write response
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
      axi_bresp      <= RESP_OKAY;
    end else if (write_enable) begin
      response_valid <= 1'b1;
      axi_bresp      <= write_error ? RESP_SLVERR : RESP_OKAY;
    end else if (axi_bready && response_valid) begin
      response_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Read address
  // --------------------------------------------------------------------------
  logic read_full;
  logic read_valid;
  logic read_ready;

  assign read_ready  = !read_full && !read_valid;
  assign read_enable = read_full && !read_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_full <= 1'b0;
    end else if (axi_arvalid && read_ready) begin
      read_full <= 1'b1;
    end else if (read_enable) begin
      read_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_arvalid && read_ready) begin
      read_address <= axi_araddr[11:2];
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      axi_rdata  <= 32'd0;
      axi_rresp  <= RESP_OKAY;
    end else if (read_enable) begin
      read_valid <= 1'b1;
      axi_rdata  <= read_error ? 32'd0 : read_data;
      axi_rresp  <= read_error ? RESP_SLVERR : RESP_OKAY;
    end else if (axi_rready && read_valid) begin
      read_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Handshake outputs
  // --------------------------------------------------------------------------
  // The enable comes from the clk domain and is 0 while clk_axi is stopped.
  // The slave itself is in reset whenever the enable is 0 at a clk_axi edge,
  // so its own handshakes use the ungated signals.
  assign axi_awready = address_ready && outputs_enable;
  assign axi_wready  = data_ready && outputs_enable;
  assign axi_bvalid  = response_valid && outputs_enable;
  assign axi_arready = read_ready && outputs_enable;
  assign axi_rvalid  = read_valid && outputs_enable;

endmodule
