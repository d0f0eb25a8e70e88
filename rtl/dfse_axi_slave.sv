// AXI4-Lite slave: one write and one read at a time
//
// Each channel raises its ready for one cycle after its valid signals are sampled with no response
// pending, so the handshake completes at the following edge. The registers act at that edge, and the
// response is registered with it and held until the master takes it. The readies are low while the
// synchronized reset is high, so that no handshake completes on the bus that the slave drops.

module dfse_axi_slave (
  input  logic        clk,
  input  logic        reset,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        write,
  output logic [11:0] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  output logic [11:0] read_address,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic write_ready_q;
  logic bvalid_q;
  logic [1:0] bresp_q;
  logic read_ready_q;
  logic rvalid_q;
  logic [1:0] rresp_q;
  logic [31:0] rdata_q;
  logic read;

  // Write channel
  always_ff @(posedge clk) begin
    if (reset) begin
      write_ready_q <= 1'b0;
    end else if (write_ready_q) begin
      write_ready_q <= 1'b0;
    end else begin
      write_ready_q <= s_axi_awvalid & s_axi_wvalid & ~bvalid_q;
    end
  end

  // The handshake on the bus, which the ready output gates with the reset in the same way
  assign write = write_ready_q & s_axi_awvalid & s_axi_wvalid & ~reset;
  assign write_address = s_axi_awaddr;
  assign write_data = s_axi_wdata;
  assign write_strobe = s_axi_wstrb;

  always_ff @(posedge clk) begin
    if (reset) begin
      bvalid_q <= 1'b0;
    end else if (write) begin
      bvalid_q <= 1'b1;
    end else if (s_axi_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bresp_q <= OKAY;
    end else if (write) begin
      bresp_q <= write_error ? SLVERR : OKAY;
    end
  end

  // Read channel
  always_ff @(posedge clk) begin
    if (reset) begin
      read_ready_q <= 1'b0;
    end else if (read_ready_q) begin
      read_ready_q <= 1'b0;
    end else begin
      read_ready_q <= s_axi_arvalid & ~rvalid_q;
    end
  end

  assign read = read_ready_q & s_axi_arvalid & ~reset;
  assign read_address = s_axi_araddr;

  always_ff @(posedge clk) begin
    if (reset) begin
      rvalid_q <= 1'b0;
    end else if (read) begin
      rvalid_q <= 1'b1;
    end else if (s_axi_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rresp_q <= OKAY;
    end else if (read) begin
      rresp_q <= read_error ? SLVERR : OKAY;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      rdata_q <= read_data;
    end
  end

  assign s_axi_awready = write_ready_q & ~reset;
  assign s_axi_wready = write_ready_q & ~reset;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = bresp_q;
  assign s_axi_arready = read_ready_q & ~reset;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rresp = rresp_q;
  assign s_axi_rdata = rdata_q;

endmodule
