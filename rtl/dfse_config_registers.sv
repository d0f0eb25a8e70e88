// Configuration registers: staged and committed coefficients, commit control and status
//
// A commit copies the staged set into the committed copy and raises the commit flag for one axi_clk
// cycle, which the coefficient path turns into a marker. A busy counter then refuses commits for 32
// axi_clk cycles (64 clk cycles). Only a core reset clears it, never an AXI reset, and commits are
// also refused while the core is in reset. STATUS reads COMMIT_BUSY as 0 while the core is in reset,
// from the first axi_clk edge that sees the reset, before the counter is cleared.

module dfse_config_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_in_reset,

  input  logic        write,
  input  logic [11:0] write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  output logic        write_error,
  input  logic [11:0] read_address,
  output logic [31:0] read_data,
  output logic        read_error,

  output logic [39:0] committed,
  output logic        commit
);

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] STAGED_ADDRESS = 12'h010;
  localparam logic [11:0] COMMITTED_ADDRESS = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h4446_5345;
  localparam logic [39:0] COEFFICIENT_DEFAULT = 40'h00_0000_0008;
  localparam logic [4:0] BUSY_CYCLES = 5'd31;

  logic [4:0][7:0] staged_q;
  logic [4:0][7:0] committed_q;
  logic [4:0] busy_count_q;
  logic commit_q;
  logic busy;
  logic [4:0] staged_hit;
  logic control_hit;
  logic full_word;
  logic commit_request;
  logic commit_accept;

  // Write decode
  assign control_hit = write_address == CONTROL_ADDRESS;
  assign full_word = write_strobe == 4'b1111;

  for (genvar c = 0; c < 5; c++) begin : g_staged_hit
    assign staged_hit[c] = write_address == STAGED_ADDRESS + 12'(4 * c);
  end

  assign busy = busy_count_q != 5'd0;
  assign commit_request = control_hit & write_data[0];
  assign write_error = ~full_word | ~(control_hit | (|staged_hit)) | (commit_request & (busy | core_in_reset));
  assign commit_accept = write & ~write_error & commit_request;

  // Staging registers
  for (genvar c = 0; c < 5; c++) begin : g_staged
    always_ff @(posedge clk) begin
      if (reset) begin
        staged_q[c] <= COEFFICIENT_DEFAULT[8*c +: 8];
      end else if (write & ~write_error & staged_hit[c]) begin
        staged_q[c] <= write_data[7:0];
      end
    end
  end

  // Committed copy
  always_ff @(posedge clk) begin
    if (reset) begin
      committed_q <= COEFFICIENT_DEFAULT;
    end else if (commit_accept) begin
      committed_q <= staged_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_q <= 1'b0;
    end else begin
      commit_q <= commit_accept;
    end
  end

  // Busy period, cleared by a core reset only
  always_ff @(posedge clk) begin
    if (core_in_reset) begin
      busy_count_q <= 5'd0;
    end else if (commit_accept) begin
      busy_count_q <= BUSY_CYCLES;
    end else if (busy) begin
      busy_count_q <= busy_count_q - 5'd1;
    end
  end

  // Read multiplexer
  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    case (read_address)
      ID_ADDRESS: read_data = ID_VALUE;
      CONTROL_ADDRESS: read_data = '0;
      STATUS_ADDRESS: read_data = {30'd0, core_in_reset, busy & ~core_in_reset};
      STAGED_ADDRESS + 12'h000: read_data = {24'd0, staged_q[0]};
      STAGED_ADDRESS + 12'h004: read_data = {24'd0, staged_q[1]};
      STAGED_ADDRESS + 12'h008: read_data = {24'd0, staged_q[2]};
      STAGED_ADDRESS + 12'h00C: read_data = {24'd0, staged_q[3]};
      STAGED_ADDRESS + 12'h010: read_data = {24'd0, staged_q[4]};
      COMMITTED_ADDRESS + 12'h000: read_data = {24'd0, committed_q[0]};
      COMMITTED_ADDRESS + 12'h004: read_data = {24'd0, committed_q[1]};
      COMMITTED_ADDRESS + 12'h008: read_data = {24'd0, committed_q[2]};
      COMMITTED_ADDRESS + 12'h00C: read_data = {24'd0, committed_q[3]};
      COMMITTED_ADDRESS + 12'h010: read_data = {24'd0, committed_q[4]};
      default: read_error = 1'b1;
    endcase
  end

  assign committed = committed_q;
  assign commit = commit_q;

endmodule
