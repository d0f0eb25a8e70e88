// Four-state check of dfse: no control output unknown once the resets have acted

`timescale 1ns/1ps

module dfse_xcheck_tb;

  localparam real PERIOD = 0.941176;
  localparam int EDGES = 640;
  localparam int MAX_REPORTS = 10;
  localparam int RESPONSE_TIMEOUT = 64;

  // Resets, in clk edges (axi_clk rises on the even ones). Both start asserted, then each is
  // asserted alone in mid-traffic.
  localparam int CORE_RELEASE = 12;
  localparam int CORE_AGAIN = 240;
  localparam int CORE_AGAIN_RELEASE = 252;
  localparam int AXI_RELEASE = 12;
  localparam int AXI_AGAIN = 400;
  localparam int AXI_AGAIN_RELEASE = 410;

  // First edges judged, from the interface description: the decision port shows zero from edge
  // a + 5 of a core reset, and the slave's outputs are low from axi_clk edge b + 3 of an AXI reset.
  // Both resets are first sampled low at edge 0.
  localparam int CORE_QUIET = 5;
  localparam int AXI_QUIET = 2 * 3;

  // Traffic needed for the run to count
  localparam int MIN_WRITES = 16;
  localparam int MIN_READS = 16;
  localparam int MIN_VALID_WORDS = 100;

  // DUT ports
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic [599:0] smp_data;
  logic smp_valid;
  logic [199:0] dec_data;
  logic dec_valid;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic scan_en;
  logic [32:0] scan_in;
  logic [32:0] scan_out;

  dfse dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  // Edge n of clk comes at (n + 0.5) periods, and axi_clk rises with every even one.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD / 2);
      clk = 1'b0;
    end
  end

  // AXI operations, repeated in turn
  // Writes cover staging, commits (accepted, refused while busy and during a core reset), a read-only
  // register, a partial strobe and a misaligned address. Reads cover every readable register and an
  // address that is none.
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
  } write_t;

  write_t writes [10] = '{
    '{12'h010, 32'h0000_0010, 4'hF},
    '{12'h014, 32'h0000_00F4, 4'hF},
    '{12'h018, 32'h0000_0003, 4'hF},
    '{12'h01C, 32'h0000_0081, 4'hF},
    '{12'h020, 32'h0000_007F, 4'hF},
    '{12'h008, 32'h0000_0001, 4'hF},
    '{12'h008, 32'h0000_0001, 4'hF},
    '{12'h000, 32'h1234_5678, 4'hF},
    '{12'h014, 32'h0000_0022, 4'h3},
    '{12'h012, 32'h0000_0001, 4'hF}
  };

  logic [11:0] reads [14] = '{
    12'h000, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020,
    12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h044, 12'h00D
  };

  // Checks
  int errors = 0;
  int write_count = 0;
  int read_count = 0;
  int valid_words = 0;

  task automatic report(input int edge_number, input string what);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("edge %0d: %s", edge_number, what);
    end
  endtask

  function automatic logic axi_in_reset(input int edge_number);
    return edge_number < AXI_RELEASE || (edge_number >= AXI_AGAIN && edge_number < AXI_AGAIN_RELEASE);
  endfunction

  task automatic check_outputs(input int edge_number);
    if (edge_number >= CORE_QUIET) begin
      if ($isunknown(dec_valid)) report(edge_number, "dec_valid unknown");
      if ($isunknown(dec_data)) report(edge_number, $sformatf("dec_data unknown: %h", dec_data));
      if ($isunknown(scan_out)) report(edge_number, $sformatf("scan_out unknown: %b", scan_out));
    end
    if (edge_number >= AXI_QUIET) begin
      if ($isunknown({s_axi_awready, s_axi_wready})) report(edge_number, "awready or wready unknown");
      if ($isunknown({s_axi_bvalid, s_axi_bresp})) report(edge_number, "bvalid or bresp unknown");
      if ($isunknown({s_axi_arready, s_axi_rvalid, s_axi_rresp})) report(edge_number, "arready, rvalid or rresp unknown");
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) report(edge_number, "rdata unknown with rvalid");
    end
  endtask

  // Stimulus
  // Inputs are driven a quarter period after an edge and outputs read a quarter period before one.
  // Payloads are unknown whenever their valid is low, so that only the valids can steer the design.
  int write_index = 0;
  int read_index = 0;
  int write_wait = 0;
  int read_wait = 0;
  logic write_pending = 1'b0;
  logic read_pending = 1'b0;
  logic write_done;
  logic read_done;
  logic start_write;
  logic start_read;

  // Random choices are seeded and drawn every cycle, so that a design that behaves like the RTL gets
  // the same stimulus
  initial begin
    process::self().srandom(1);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_data = 'x;
    scan_en = 1'b0;
    scan_in = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    s_axi_rready = 1'b1;

    #(PERIOD / 4);
    for (int n = 0; n < EDGES; n++) begin
      check_outputs(n);
      if (dec_valid === 1'b1) valid_words++;

      // What axi_clk edge n samples
      write_done = 1'b0;
      read_done = 1'b0;
      if (n % 2 == 0) begin
        if (s_axi_awvalid && s_axi_awready === 1'b1) begin
          write_done = 1'b1;
          write_count++;
        end
        if (s_axi_arvalid && s_axi_arready === 1'b1) begin
          read_done = 1'b1;
          read_count++;
        end
        if (write_pending && s_axi_bvalid === 1'b1 && s_axi_bready) write_pending = 1'b0;
        if (read_pending && s_axi_rvalid === 1'b1 && s_axi_rready) read_pending = 1'b0;
      end
      #(PERIOD / 2);

      // Resets for edge n + 1
      rst_n = !(n + 1 < CORE_RELEASE || (n + 1 >= CORE_AGAIN && n + 1 < CORE_AGAIN_RELEASE));
      axi_rst_n = !axi_in_reset(n + 1);

      // Sample words in runs of valid and invalid
      if ($urandom_range(7) == 0) smp_valid = ~smp_valid;
      if (smp_valid) begin
        for (int i = 0; i < 600; i += 30) smp_data[i +: 30] = $urandom;
      end else begin
        smp_data = 'x;
      end

      // AXI requests for axi_clk edge n + 2, held until their handshake. An AXI reset drops a
      // pending response, so the master stops waiting for it.
      if (n % 2 == 0) begin
        if (axi_in_reset(n)) begin
          write_pending = 1'b0;
          read_pending = 1'b0;
        end
        if (write_done) begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_awaddr = 'x;
          s_axi_wdata = 'x;
          s_axi_wstrb = 'x;
          write_pending = 1'b1;
          write_wait = 0;
        end
        if (read_done) begin
          s_axi_arvalid = 1'b0;
          s_axi_araddr = 'x;
          read_pending = 1'b1;
          read_wait = 0;
        end
        if (write_pending && ++write_wait > RESPONSE_TIMEOUT) begin
          report(n, "no write response");
          write_pending = 1'b0;
        end
        if (read_pending && ++read_wait > RESPONSE_TIMEOUT) begin
          report(n, "no read response");
          read_pending = 1'b0;
        end
        start_write = $urandom_range(3) != 0;
        start_read = $urandom_range(3) != 0;
        if (!s_axi_awvalid && !write_pending && start_write) begin
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
          s_axi_awaddr = writes[write_index].address;
          s_axi_wdata = writes[write_index].data;
          s_axi_wstrb = writes[write_index].strobe;
          write_index = (write_index + 1) % $size(writes);
        end
        if (!s_axi_arvalid && !read_pending && start_read) begin
          s_axi_arvalid = 1'b1;
          s_axi_araddr = reads[read_index];
          read_index = (read_index + 1) % $size(reads);
        end
        s_axi_bready = $urandom_range(3) != 0;
        s_axi_rready = $urandom_range(3) != 0;
      end
      #(PERIOD / 2);
    end

    // Verdict
    $display("%0d edges, %0d writes, %0d reads, %0d valid decision words", EDGES, write_count, read_count,
             valid_words);
    if (write_count < MIN_WRITES || read_count < MIN_READS || valid_words < MIN_VALID_WORDS) begin
      report(EDGES, "too little traffic for the run to count");
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d unknown outputs or missing responses", errors);
    end
    $finish;
  end

endmodule
