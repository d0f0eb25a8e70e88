// jadeite-dfse top level: sixteen tiles around the sample, decision and configuration spine
//
// Samples are registered at the west end and go straight to the west tiles (0 to 7) and through
// the mid-spine register to the east tiles (8 to 15). Decisions come back as an OR of the tile
// outputs, the west half through a mid-spine register, into the decision port register at the east
// end. Every word crosses one mid-spine register, so the latency is W + 7 for every word, and the
// valid line that becomes dec_valid is cut to the same length.

module dfse #(
  parameter int OVERLAP = dfse_tile_pkg::OVERLAP
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic [599:0] smp_data,
  input  logic         smp_valid,
  output logic [199:0] dec_data,
  output logic         dec_valid,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  input  logic [32:0]  scan_in,
  output logic [32:0]  scan_out
);

  localparam int TILES = 16;
  localparam int HALF = TILES / 2;
  localparam int WINDOW = 8 * OVERLAP / 3;
  localparam int ROUND = WINDOW;
  localparam int TILE_WORDS = OVERLAP / 6;
  localparam int LATENCY = WINDOW + 7;

  // Resets
  logic core_reset;
  logic axi_reset;
  logic [TILES-1:0] tile_reset;
  logic valid_reset;
  logic schedule_reset;
  logic port_reset;
  logic release_marker;
  logic core_in_reset;

  dfse_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .reset(core_reset)
  );

  dfse_reset_sync u_axi_reset_sync (
    .clk(axi_clk),
    .reset_n(axi_rst_n),
    .reset(axi_reset)
  );

  dfse_reset_release #(
    .TILES(TILES)
  ) u_reset_release (
    .clk(clk),
    .reset(core_reset),
    .tile_reset(tile_reset),
    .valid_reset(valid_reset),
    .schedule_reset(schedule_reset),
    .port_reset(port_reset),
    .release_marker(release_marker),
    .core_in_reset(core_in_reset)
  );

  // Sample port and distribution
  logic [599:0] west_word;
  logic west_valid;
  logic [599:0] east_word;
  logic east_enable;

  dfse_sample_port u_sample_port (
    .clk(clk),
    .reset_request(port_reset),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .word(west_word),
    .valid(west_valid)
  );

  dfse_distribution u_mid_spine (
    .clk(clk),
    .scan_en(scan_en),
    .enable(east_enable),
    .west_word(west_word),
    .east_word(east_word)
  );

  // Scheduler
  logic [TILES-1:0] start;

  dfse_scheduler #(
    .ROUND(ROUND),
    .TILE_WORDS(TILE_WORDS),
    .TILES(TILES)
  ) u_scheduler (
    .clk(clk),
    .reset(schedule_reset),
    .start(start),
    .east_enable(east_enable)
  );

  // Configuration
  logic write;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic write_error;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic read_error;
  logic [39:0] committed;
  logic commit;

  dfse_axi_slave u_axi_slave (
    .clk(axi_clk),
    .reset(axi_reset),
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
    .write(write),
    .write_address(write_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_error(write_error),
    .read_address(read_address),
    .read_data(read_data),
    .read_error(read_error)
  );

  dfse_config_registers u_config_registers (
    .clk(axi_clk),
    .reset(axi_reset),
    .core_in_reset(core_in_reset),
    .write(write),
    .write_address(write_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_error(write_error),
    .read_address(read_address),
    .read_data(read_data),
    .read_error(read_error),
    .committed(committed),
    .commit(commit)
  );

  // Coefficient path
  logic [39:0] west_coef_data;
  logic west_coef_load;
  logic [39:0] east_coef_data;
  logic east_coef_load;

  dfse_coef_path u_coef_path (
    .clk(clk),
    .reset(schedule_reset),
    .commit(commit),
    .release_marker(release_marker),
    .committed(committed),
    .west_data(west_coef_data),
    .west_load(west_coef_load),
    .east_data(east_coef_data),
    .east_load(east_coef_load)
  );

  // Tiles
  // Tile t sits in column t / 2, north of the spine for even t. The scan chains of the four tiles in
  // a half row run in series towards the centre, west to east in the west half and east to west in
  // the east half, so that every chain ends beside the scan pins at the south centre. Half rows 0 to
  // 3 are west north, west south, east north and east south, and scan_in[8h + k] feeds chain k of
  // the half row's first tile.
  logic [TILES-1:0][199:0] tile_decisions;
  logic [TILES-1:0][7:0] tile_scan_in;
  logic [TILES-1:0][7:0] tile_scan_out;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    localparam bit EAST = t >= HALF;
    localparam int HALF_ROW = 2 * (t / HALF) + t % 2;
    localparam int POSITION = (t % HALF) / 2;
    localparam int ORDER = EAST ? 3 - POSITION : POSITION;

    if (ORDER == 0) begin : g_chain_head
      assign tile_scan_in[t] = scan_in[8*HALF_ROW +: 8];
    end else if (EAST) begin : g_chain_link_east
      assign tile_scan_in[t] = tile_scan_out[t+2];
    end else begin : g_chain_link_west
      assign tile_scan_in[t] = tile_scan_out[t-2];
    end

    if (ORDER == 3) begin : g_chain_tail
      assign scan_out[8*HALF_ROW +: 8] = tile_scan_out[t];
    end

    dfse_tile u_tile (
      .clk(clk),
      .rst(tile_reset[t]),
      .smp_data(EAST ? east_word : west_word),
      .smp_start(start[t]),
      .coef_data(EAST ? east_coef_data : west_coef_data),
      .coef_load(EAST ? east_coef_load : west_coef_load),
      .dec_data(tile_decisions[t]),
      .scan_en(scan_en),
      .scan_in(tile_scan_in[t]),
      .scan_out(tile_scan_out[t])
    );
  end

  // The spine's own flops and the AXI chain are stitched in the layout
  assign scan_out[32] = 1'b0;

  // Decision collection and port
  logic [199:0] decisions;
  logic decision_valid;

  dfse_collect #(
    .TILES(TILES)
  ) u_collect (
    .clk(clk),
    .tile_decisions(tile_decisions),
    .decisions(decisions)
  );

  dfse_valid_delay #(
    .LENGTH(LATENCY - 2)
  ) u_valid_delay (
    .clk(clk),
    .reset(valid_reset),
    .valid_in(west_valid),
    .valid_out(decision_valid)
  );

  dfse_decision_port u_decision_port (
    .clk(clk),
    .decisions(decisions),
    .valid(decision_valid),
    .dec_data(dec_data),
    .dec_valid(dec_valid)
  );

  initial begin
    assert (OVERLAP == 12 || OVERLAP == 18);
  end

endmodule
