// Self-checking testbench of dfse, driven by the reference model's vectors in tests/cases/
//
// Runs, one +case=NAME each: workload, commit, core_reset, axi_reset, valid_gaps, full_swing,
// extremes, ties, registers, registers again with +axi_stress, and patterns. +period_ns sets the
// clk period (axi_clk runs at twice it).

`timescale 1ns/1ps

module dfse_tb;

  localparam int MAX_EDGES = 32768;
  localparam int MAX_OPERATIONS = 1024;
  localparam int MAX_REPORTS = 10;
  localparam int LATENCY_BOUND = 58;
  localparam int HANDSHAKE_TIMEOUT = 64;
  localparam int RESPONSE_TIMEOUT = 32;

  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;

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

  // Vectors
  logic [31:0] meta [0:7];
  logic [602:0] cycles [0:MAX_EDGES-1];
  logic [201:0] expected [0:MAX_EDGES-1];
  logic [151:0] operations [0:MAX_OPERATIONS-1];

  string case_name;
  real period_ns;
  int edges;
  int overlap;
  int latency;
  int is_workload;
  int operation_count;

  // Results
  int errors;
  int compared_words;
  int compared_valid_words;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR %s", message);
    else if (errors == MAX_REPORTS + 1)
      $display("ERROR (further errors are counted only)");
  endfunction

  // Clocks
  // axi_clk toggles on every clk rise, so its rising edges are the even clk edges.
  task automatic run_clocks();
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  endtask

  task automatic apply_line(int t);
    rst_n = cycles[t][602];
    axi_rst_n = cycles[t][601];
    smp_valid = cycles[t][600];
    smp_data = cycles[t][599:0];
  endtask

  // Core reset tracking, from the lines sampled before the current edge
  int core_assert_edge;
  int core_release_edge;
  int first_core_assert_edge;
  bit core_reset_seen;
  bit core_in_reset;

  function automatic void track_core_reset(int t);
    if (!cycles[t][602] && (t == 0 || cycles[t-1][602])) begin
      core_assert_edge = t;
      core_in_reset = 1'b1;
      if (!core_reset_seen)
        first_core_assert_edge = t;
      core_reset_seen = 1'b1;
    end
    if (cycles[t][602] && t > 0 && !cycles[t-1][602]) begin
      core_release_edge = t;
      core_in_reset = 1'b0;
    end
  endfunction

  // dec_valid as the stream timing rules give it: 0 or 1, or -1 where they leave it open
  function automatic int stream_valid(int t);
    if (!core_reset_seen)
      return -1;
    if (t <= core_assert_edge + 4)
      return -1;
    if (core_in_reset)
      return 0;
    if (t < core_release_edge + 8 + latency)
      return 0;
    return int'(cycles[t - latency][600]);
  endfunction

  // Latency and throughput
  bit latency_armed;
  int latency_input_edge;
  int latency_max;
  int latency_count;
  int valid_words;
  int first_valid_edge;
  int last_valid_edge;

  // Decision checks for the outputs sampled at edge t
  task automatic check_decisions(int t);
    logic sampled_valid;
    logic [199:0] sampled_data;
    logic expect_check;
    logic expect_valid;
    logic [199:0] expect_data;
    int rule_valid;
    bit reset_acted;

    sampled_valid = dec_valid;
    sampled_data = dec_data;
    expect_check = expected[t][201];
    expect_valid = expected[t][200];
    expect_data = expected[t][199:0];
    rule_valid = stream_valid(t);
    reset_acted = core_reset_seen && t >= first_core_assert_edge + 5;

    // model's words
    if (expect_check === 1'b1) begin
      compared_words++;
      if (expect_valid === 1'b1)
        compared_valid_words++;
      if (sampled_valid !== expect_valid || sampled_data !== expect_data)
        fail($sformatf("edge %0d dec_valid/dec_data expected %b/%h got %b/%h",
                       t, expect_valid, expect_data, sampled_valid, sampled_data));
      if (rule_valid >= 0 && int'(expect_valid) != rule_valid)
        fail($sformatf("edge %0d vector dec_valid %b disagrees with the stream timing (%0d)",
                       t, expect_valid, rule_valid));
    end

    // stream timing and output rules
    if (reset_acted && $isunknown(sampled_valid))
      fail($sformatf("edge %0d dec_valid unknown after reset", t));
    if (rule_valid >= 0 && sampled_valid !== 1'(rule_valid))
      fail($sformatf("edge %0d dec_valid expected %0d by stream timing got %b",
                     t, rule_valid, sampled_valid));
    if (reset_acted && sampled_valid !== 1'b1 && sampled_data !== '0)
      fail($sformatf("edge %0d dec_data not zero while dec_valid is %b: %h",
                     t, sampled_valid, sampled_data));

    // latency of the first valid word after a reset
    if (latency_armed && sampled_valid === 1'b1 && t > core_release_edge) begin
      latency_armed = 1'b0;
      if (latency_input_edge < 0) begin
        fail($sformatf("edge %0d valid decision word before any valid sample word since reset", t));
      end else begin
        int measured = t - latency_input_edge;
        latency_count++;
        if (measured > latency_max)
          latency_max = measured;
        if (measured != latency)
          fail($sformatf("edge %0d latency %0d cycles, expected %0d", t, measured, latency));
        if (measured > LATENCY_BOUND)
          fail($sformatf("edge %0d latency %0d cycles over the bound of %0d", t, measured, LATENCY_BOUND));
      end
    end
    if (latency_armed && core_in_reset && t > core_assert_edge + 4)
      latency_armed = 1'b0;

    // throughput
    if (reset_acted && sampled_valid === 1'b1) begin
      if (valid_words == 0)
        first_valid_edge = t;
      last_valid_edge = t;
      valid_words++;
    end
  endtask

  // Input side of the latency measurement, after the outputs of edge t
  function automatic void track_inputs(int t);
    track_core_reset(t);
    if (cycles[t][602] && t > 0 && !cycles[t-1][602]) begin
      latency_armed = 1'b1;
      latency_input_edge = -1;
    end
    if (latency_armed && !core_in_reset && latency_input_edge < 0 &&
        t >= core_release_edge + 8 && cycles[t][600])
      latency_input_edge = t;
  endfunction

  // AXI4-Lite master
  // One channel state per direction. Requests are held through an AXI reset, as the
  // interface asks of the master, while a response still pending then is dropped.
  // With +axi_stress the master also raises AWVALID or WVALID one axi_clk cycle before the
  // other, holds BREADY or RREADY low at the first edge of a response, and raises the next
  // request of the channel while that response is held, wherever the operations around leave
  // room. None of these moves a handshake edge, so the case's edges still hold.
  typedef enum int {IDLE, REQUEST, RESPONSE} channel_state_t;

  typedef struct {
    channel_state_t state;
    int operation;
    int handshake_edge;
    int wait_edges;
    bit partial;
    bit raised_next;
    int next_operation;
    bit stall;
    bit stalled;
    logic [1:0] stalled_resp;
    logic [31:0] stalled_data;
    int done;
    int dropped;
  } channel_t;

  channel_t write_channel;
  channel_t read_channel;
  int write_queue [$];
  int read_queue [$];
  bit axi_stress;
  int held_responses;
  int split_requests;
  int overlapped_requests;

  int axi_assert_edge;
  int axi_release_edge;
  bit axi_reset_seen;
  bit axi_in_reset;
  int first_axi_quiet_edge;

  function automatic logic [31:0] op_start(int k);
    return operations[k][149:118];
  endfunction

  function automatic logic [3:0] op_kind(int k);
    return operations[k][117:114];
  endfunction

  function automatic logic [11:0] op_addr(int k);
    return operations[k][113:102];
  endfunction

  function automatic logic [31:0] op_wdata(int k);
    return operations[k][101:70];
  endfunction

  function automatic logic [3:0] op_wstrb(int k);
    return operations[k][69:66];
  endfunction

  function automatic logic [1:0] op_resp(int k);
    return operations[k][65:64];
  endfunction

  function automatic logic [31:0] op_rdata(int k);
    return operations[k][63:32];
  endfunction

  function automatic logic [31:0] op_handshake(int k);
    return operations[k][31:0];
  endfunction

  // AXI reset edges are counted on even clk edges, where axi_clk samples axi_rst_n.
  function automatic void track_axi_reset(int t);
    if (t % 2 != 0)
      return;
    if (!cycles[t][601] && !axi_in_reset) begin
      axi_assert_edge = t;
      axi_in_reset = 1'b1;
      if (!axi_reset_seen)
        first_axi_quiet_edge = t + 6;
      axi_reset_seen = 1'b1;
    end else if (cycles[t][601] && axi_in_reset) begin
      axi_release_edge = t;
      axi_in_reset = 1'b0;
    end
  endfunction

  // The slave acts on a reset sampled at axi edge b from edge b + 2, so its outputs sample low
  // from b + 3 up to edge 2 after the release (clk edges b + 6 to R + 4).
  function automatic bit axi_quiet(int t);
    if (!axi_reset_seen)
      return 1'b0;
    if (t < axi_assert_edge + 6)
      return 1'b0;
    return axi_in_reset || t <= axi_release_edge + 4;
  endfunction

  function automatic bit axi_holding(int t);
    return axi_reset_seen && (axi_in_reset || t <= axi_release_edge + 4);
  endfunction

  // Handshake of the request in flight at edge t
  function automatic void take_handshake(ref channel_t channel, input int t, input string name);
    int k = channel.operation;

    channel.state = RESPONSE;
    channel.handshake_edge = t;
    channel.wait_edges = 0;
    channel.stalled = 1'b0;
    if (op_handshake(k) != 0 && op_handshake(k) != t)
      fail($sformatf("edge %0d %s %0d at %h handshake expected at edge %0d",
                     t, name, k, op_addr(k), op_handshake(k)));
  endfunction

  function automatic void wait_handshake(ref channel_t channel, input int t, input string name);
    if (!axi_holding(t))
      channel.wait_edges += 2;
    if (channel.wait_edges > HANDSHAKE_TIMEOUT) begin
      fail($sformatf("edge %0d %s %0d at %h got no handshake", t, name, channel.operation,
                     op_addr(channel.operation)));
      channel.state = IDLE;
    end
  endfunction

  // Response valid at edge t with its ready as driven; 1 when the response completes there
  function automatic bit take_response(ref channel_t channel, input int t, input bit ready,
                                       input logic [1:0] resp, input logic [31:0] data,
                                       input bit is_read, input string name);
    int k = channel.operation;

    if (channel.stalled && (resp !== channel.stalled_resp || data !== channel.stalled_data))
      fail($sformatf("edge %0d %s %0d response changed while held: %b/%h then %b/%h", t, name, k,
                     channel.stalled_resp, channel.stalled_data, resp, data));
    if (!ready) begin
      held_responses++;
      channel.stalled = 1'b1;
      channel.stalled_resp = resp;
      channel.stalled_data = data;
      return 1'b0;
    end
    if (resp !== op_resp(k) || (is_read && data !== op_rdata(k)))
      fail($sformatf("edge %0d %s %0d at %h expected %b/%h got %b/%h", t, name, k, op_addr(k),
                     op_resp(k), is_read ? op_rdata(k) : 32'h0, resp, is_read ? data : 32'h0));
    channel.state = IDLE;
    channel.done++;
    return 1'b1;
  endfunction

  function automatic void wait_response(ref channel_t channel, input int t, input bit exact,
                                        input string name);
    if (channel.stalled) begin
      fail($sformatf("edge %0d %s %0d response withdrawn before it was taken", t, name,
                     channel.operation));
      channel.state = IDLE;
    end else if (axi_quiet(t)) begin
      $display("NOTE edge %0d %s %0d response dropped by the AXI reset", t, name, channel.operation);
      channel.state = IDLE;
      channel.dropped++;
    end else begin
      if (exact && t == channel.handshake_edge + 2)
        fail($sformatf("edge %0d %s response not raised in the cycle after the handshake at edge %0d",
                       t, name, channel.handshake_edge));
      channel.wait_edges += 2;
      if (channel.wait_edges > RESPONSE_TIMEOUT) begin
        fail($sformatf("edge %0d %s %0d got no response", t, name, channel.operation));
        channel.state = IDLE;
      end
    end
  endfunction

  // A request raised while the previous response was held becomes the channel's own
  function automatic void promote(ref channel_t channel);
    if (channel.state == IDLE && channel.raised_next) begin
      channel.raised_next = 1'b0;
      channel.operation = channel.next_operation;
      channel.state = REQUEST;
      channel.wait_edges = 0;
    end
  endfunction

  task automatic check_axi(int t);
    logic awready;
    logic wready;
    logic bvalid;
    logic [1:0] bresp;
    logic arready;
    logic rvalid;
    logic [1:0] rresp;
    logic [31:0] rdata;

    awready = s_axi_awready;
    wready = s_axi_wready;
    bvalid = s_axi_bvalid;
    bresp = s_axi_bresp;
    arready = s_axi_arready;
    rvalid = s_axi_rvalid;
    rresp = s_axi_rresp;
    rdata = s_axi_rdata;

    // The slave powers up unknown, so nothing is judged before the first AXI reset has acted.
    if (!axi_reset_seen || t < first_axi_quiet_edge)
      return;

    // protocol from the master's side
    if (axi_reset_seen && t >= first_axi_quiet_edge &&
        $isunknown({awready, wready, bvalid, arready, rvalid}))
      fail($sformatf("edge %0d AXI ready or valid unknown: aw %b w %b b %b ar %b r %b",
                     t, awready, wready, bvalid, arready, rvalid));
    if (axi_quiet(t) && {awready, wready, bvalid, arready, rvalid} !== 5'b0)
      fail($sformatf("edge %0d AXI outputs not low in AXI reset: aw %b w %b b %b ar %b r %b",
                     t, awready, wready, bvalid, arready, rvalid));
    if (awready !== wready && !$isunknown({awready, wready}))
      fail($sformatf("edge %0d AWREADY %b and WREADY %b differ", t, awready, wready));

    // write address and data
    if (awready === 1'b1 || wready === 1'b1) begin
      if (write_channel.state != REQUEST || s_axi_awvalid !== 1'b1 || s_axi_wvalid !== 1'b1)
        fail($sformatf("edge %0d AWREADY/WREADY high without both AWVALID and WVALID (%b %b)",
                       t, s_axi_awvalid, s_axi_wvalid));
      else
        take_handshake(write_channel, t, "write");
    end else if (write_channel.state == REQUEST) begin
      wait_handshake(write_channel, t, "write");
    end

    // write response
    if (bvalid === 1'b1) begin
      if (write_channel.state != RESPONSE || t < write_channel.handshake_edge + 2)
        fail($sformatf("edge %0d BVALID high with no write handshake before it", t));
      else
        void'(take_response(write_channel, t, s_axi_bready, bresp, 32'h0, 1'b0, "write"));
    end else if (write_channel.state == RESPONSE && t > write_channel.handshake_edge) begin
      wait_response(write_channel, t, 1'b1, "write");
    end
    promote(write_channel);

    // read address
    if (arready === 1'b1) begin
      if (read_channel.state != REQUEST || s_axi_arvalid !== 1'b1)
        fail($sformatf("edge %0d ARREADY high with no read request", t));
      else
        take_handshake(read_channel, t, "read");
    end else if (read_channel.state == REQUEST) begin
      wait_handshake(read_channel, t, "read");
    end

    // read data
    if (rvalid === 1'b1) begin
      if (read_channel.state != RESPONSE || t < read_channel.handshake_edge + 2)
        fail($sformatf("edge %0d RVALID high with no read handshake before it", t));
      else
        void'(take_response(read_channel, t, s_axi_rready, rresp, rdata, 1'b1, "read"));
    end else if (read_channel.state == RESPONSE && t > read_channel.handshake_edge) begin
      wait_response(read_channel, t, 1'b0, "read");
    end
    promote(read_channel);
  endtask

  // Odd operations stall where the next operation of the channel starts no earlier than edge
  // t + 4. Even ones leave the channel free early, so the next request can be split.
  function automatic bit stall_fits(int queue [$], int k, int t);
    return axi_stress && k % 2 != 0 && !axi_holding(t) &&
           (queue.size() == 0 || op_start(queue[0]) >= t + 4);
  endfunction

  // The next request goes up with the held response where it is due at the next edge
  function automatic bit overlap_fits(channel_t channel, int queue [$], int t);
    return axi_stress && channel.state == RESPONSE && channel.stalled && !channel.raised_next &&
           queue.size() > 0 && op_start(queue[0]) == t + 2 && !axi_holding(t + 2);
  endfunction

  // Master outputs after edge t: end handshaken requests, start due ones
  task automatic drive_axi(int t);
    int k;

    // write response ready
    if (write_channel.state == RESPONSE && write_channel.handshake_edge == t)
      write_channel.stall = stall_fits(write_queue, write_channel.operation, t);
    s_axi_bready = !(write_channel.state == RESPONSE && write_channel.stall &&
                     write_channel.handshake_edge == t);

    // write request
    if (overlap_fits(write_channel, write_queue, t)) begin
      k = write_queue.pop_front();
      overlapped_requests++;
      write_channel.raised_next = 1'b1;
      write_channel.next_operation = k;
      s_axi_awaddr = op_addr(k);
      s_axi_wdata = op_wdata(k);
      s_axi_wstrb = op_wstrb(k);
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else if (write_channel.state != REQUEST && !write_channel.raised_next) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
    end else if (write_channel.partial) begin
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      write_channel.partial = 1'b0;
    end
    if (write_channel.state == IDLE && write_queue.size() > 0 &&
        (op_start(write_queue[0]) <= t ||
         (axi_stress && op_start(write_queue[0]) == t + 2 && !axi_holding(t + 2)))) begin
      k = write_queue.pop_front();
      write_channel.operation = k;
      write_channel.state = REQUEST;
      write_channel.wait_edges = 0;
      s_axi_awaddr = op_addr(k);
      s_axi_wdata = op_wdata(k);
      s_axi_wstrb = op_wstrb(k);
      if (op_start(k) > t) begin
        split_requests++;
        write_channel.partial = 1'b1;
        s_axi_awvalid = k % 2 == 0;
        s_axi_wvalid = k % 2 != 0;
      end else begin
        if (op_start(k) != t)
          fail($sformatf("edge %0d write %0d starts late, due at edge %0d", t, k, op_start(k)));
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
      end
    end

    // read response ready
    if (read_channel.state == RESPONSE && read_channel.handshake_edge == t)
      read_channel.stall = stall_fits(read_queue, read_channel.operation, t);
    s_axi_rready = !(read_channel.state == RESPONSE && read_channel.stall &&
                     read_channel.handshake_edge == t);

    // read request
    if (overlap_fits(read_channel, read_queue, t)) begin
      k = read_queue.pop_front();
      overlapped_requests++;
      read_channel.raised_next = 1'b1;
      read_channel.next_operation = k;
      s_axi_araddr = op_addr(k);
      s_axi_arvalid = 1'b1;
    end else if (read_channel.state != REQUEST && !read_channel.raised_next) begin
      s_axi_arvalid = 1'b0;
    end
    if (read_channel.state == IDLE && read_queue.size() > 0 && op_start(read_queue[0]) <= t) begin
      k = read_queue.pop_front();
      if (op_start(k) != t)
        fail($sformatf("edge %0d read %0d starts late, due at edge %0d", t, k, op_start(k)));
      read_channel.operation = k;
      read_channel.state = REQUEST;
      read_channel.wait_edges = 0;
      s_axi_araddr = op_addr(k);
      s_axi_arvalid = 1'b1;
    end
  endtask

  // Vector loading
  task automatic load_case();
    string folder;

    foreach (meta[i])
      meta[i] = '0;
    folder = {"tests/cases/", case_name, "/"};
    $readmemh({folder, "meta.hex"}, meta);
    edges = meta[0];
    overlap = meta[1];
    latency = meta[2];
    is_workload = meta[3];
    operation_count = meta[4];
    if (edges <= 0 || edges > MAX_EDGES) begin
      fail($sformatf("case %s: edge count %0d not in 1..%0d", case_name, edges, MAX_EDGES));
      return;
    end
    if (operation_count < 0 || operation_count > MAX_OPERATIONS) begin
      fail($sformatf("case %s: operation count %0d over %0d", case_name, operation_count, MAX_OPERATIONS));
      return;
    end
    if (overlap != 12 && overlap != 18)
      fail($sformatf("case %s: overlap %0d is neither 12 nor 18", case_name, overlap));
    else if (latency != overlap * 8 / 3 + 7)
      fail($sformatf("case %s: latency %0d does not match overlap %0d", case_name, latency, overlap));

    $readmemh({folder, "cycles.hex"}, cycles, 0, edges - 1);
    $readmemh({folder, "expect.hex"}, expected, 0, edges - 1);
    if (operation_count > 0)
      $readmemh({folder, "axi.hex"}, operations, 0, operation_count - 1);

    for (int k = 0; k < operation_count; k++) begin
      if (op_kind(k) == 4'(KIND_WRITE))
        write_queue.push_back(k);
      else if (op_kind(k) == 4'(KIND_READ))
        read_queue.push_back(k);
      else
        fail($sformatf("case %s: operation %0d has kind %0d", case_name, k, op_kind(k)));
    end
  endtask

  task automatic finish_run();
    int pending;

    pending = write_queue.size() + read_queue.size();
    if (write_channel.state != IDLE)
      pending++;
    if (read_channel.state != IDLE)
      pending++;
    pending += int'(write_channel.raised_next) + int'(read_channel.raised_next);
    if (pending > 0)
      fail($sformatf("%0d AXI operations did not complete", pending));

    if (latency_count > 0) begin
      $display("latency measured after %0d resets", latency_count);
      $display("FIGURE latency_cycles %0d", latency_max);
    end else begin
      fail("no latency measured: no valid decision word followed a reset");
    end

    if (is_workload != 0) begin
      if (valid_words > 1)
        $display("FIGURE symbols_per_cycle %.1f",
                 100.0 * valid_words / (last_valid_edge - first_valid_edge + 1));
      else
        fail("workload gave no valid decision words");
    end

    if (compared_valid_words == 0)
      fail("no valid decision word was compared");
    if (axi_stress)
      $display("AXI stress: %0d responses held a cycle, %0d requests raised under them, %0d writes split",
               held_responses, overlapped_requests, split_requests);

    $display("compared %0d words (%0d valid), %0d writes and %0d reads answered, %0d responses dropped",
             compared_words, compared_valid_words, write_channel.done, read_channel.done,
             write_channel.dropped + read_channel.dropped);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Run
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    errors = 0;
    held_responses = 0;
    split_requests = 0;
    overlapped_requests = 0;
    compared_words = 0;
    compared_valid_words = 0;
    core_assert_edge = 0;
    core_release_edge = 0;
    first_core_assert_edge = 0;
    core_reset_seen = 1'b0;
    core_in_reset = 1'b0;
    latency_armed = 1'b0;
    latency_input_edge = -1;
    latency_max = 0;
    latency_count = 0;
    valid_words = 0;
    first_valid_edge = 0;
    last_valid_edge = 0;
    axi_assert_edge = 0;
    axi_release_edge = 0;
    axi_reset_seen = 1'b0;
    axi_in_reset = 1'b0;
    first_axi_quiet_edge = 0;
    write_channel.state = IDLE;
    write_channel.partial = 1'b0;
    write_channel.raised_next = 1'b0;
    write_channel.next_operation = 0;
    write_channel.stall = 1'b0;
    write_channel.stalled = 1'b0;
    write_channel.done = 0;
    write_channel.dropped = 0;
    write_channel.handshake_edge = 0;
    read_channel.state = IDLE;
    read_channel.partial = 1'b0;
    read_channel.raised_next = 1'b0;
    read_channel.next_operation = 0;
    read_channel.stall = 1'b0;
    read_channel.stalled = 1'b0;
    read_channel.done = 0;
    read_channel.dropped = 0;
    read_channel.handshake_edge = 0;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941176;
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("ERROR no +case=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    axi_stress = $test$plusargs("axi_stress");
    if (axi_stress)
      $display("case %s, clk period %.6f ns, AXI stress", case_name, period_ns);
    else
      $display("case %s, clk period %.6f ns", case_name, period_ns);

    load_case();
    if (errors > 0) begin
      $display("BENCH FAIL (case not loaded)");
      $finish;
    end

    fork
      run_clocks();
    join_none

    fork
      begin
        #((edges + 256) * period_ns);
        fail($sformatf("watchdog: run still going after %0d clk periods", edges + 256));
        finish_run();
      end
    join_none

    // Line t is driven a quarter period after edge t - 1, outputs are read a quarter period
    // before edge t. So nothing the bench does shares a time step with a clock edge.
    apply_line(0);
    #(period_ns / 4.0);
    check_decisions(0);
    if (edges > 0)
      check_axi(0);
    track_inputs(0);
    track_axi_reset(0);

    for (int t = 0; t < edges - 1; t++) begin
      @(posedge clk);
      #(period_ns / 4.0);
      apply_line(t + 1);
      if (t % 2 == 0)
        drive_axi(t);
      #(period_ns / 2.0);
      check_decisions(t + 1);
      if ((t + 1) % 2 == 0)
        check_axi(t + 1);
      track_inputs(t + 1);
      track_axi_reset(t + 1);
    end

    finish_run();
  end

endmodule
