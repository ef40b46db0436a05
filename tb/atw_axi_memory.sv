`timescale 1ns/1ps

module atw_axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arid,

  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic [3:0]   rid,

  output int unsigned  error_count,
  output int unsigned  burst_count,   // accepted AR
  output int unsigned  beat_count,    // R handshakes
  output int unsigned  error_beats,   // R handshakes with SLVERR or DECERR
  output int unsigned  outstanding    // bursts accepted and not completed
);

  // SETTINGS
  int latency_min = 40;               // cycles from AR handshake to first beat
  int latency_max = 40;
  int spike_percent = 0;
  int spike_min = 200;
  int spike_max = 600;
  int arready_percent = 100;
  int rvalid_mode = 0;                // 0 when due, 1 every other cycle, 2 random half, 3 every beat_gap
  int beat_gap = 8;                   // cycles, rvalid_mode 3
  int error_percent = 0;
  logic [1:0] error_response = 2'd2;  // SLVERR, or 3 for DECERR
  int exokay_percent = 0;
  int unsigned exokay_beats = 0;
  bit interleave = 1;
  bit quiet = 0;                      // no AR expected
  bit check_layers = 0;

  // LAYER CHECK
  logic [39:0] eye_base [2];
  logic [15:0] eye_pitch [2];
  int layer_x [2][3];
  int layer_y [2][3];
  int layer_width [2][3];
  int layer_height [2][3];

  task automatic set_eye(input int eye, input logic [39:0] base, input logic [15:0] pitch);
    eye_base[eye] = base;
    eye_pitch[eye] = pitch;
  endtask

  task automatic set_layer(input int eye, input int level, input int x, input int y,
                           input int width, input int height);
    layer_x[eye][level] = x;
    layer_y[eye][level] = y;
    layer_width[eye][level] = width;
    layer_height[eye][level] = height;
  endtask

  task automatic set_latency(input int low, input int high);
    latency_min = low;
    latency_max = high;
  endtask

  // MEMORY PATTERN
  function automatic logic [31:0] pattern(input logic [39:0] address);
    logic [63:0] product;
    logic [31:0] hash;
    product = {26'd0, address[39:2]} * 64'h9E37_79B1;
    hash = product[31:0];
    return hash ^ (hash >> 15);
  endfunction

  function automatic logic [127:0] beat_data(input logic [39:0] address);
    return {pattern(address + 40'd12), pattern(address + 40'd8),
            pattern(address + 40'd4), pattern(address)};
  endfunction

  function automatic int pick(input int low, input int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  // BURST QUEUES
  typedef struct packed {
    logic [39:0] address;
    logic [3:0]  beats;
    logic [63:0] due;
  } burst_s;

  burst_s queue [2][$];
  int beat_index [2];
  longint unsigned cycle;

  // PORT STATE
  logic        next_arready, next_rvalid, next_rlast;
  logic [127:0] next_rdata;
  logic [1:0]  next_rresp;
  logic [3:0]  next_rid;
  int          present_id;
  bit          reset_previous;
  bit          ar_waiting;
  logic [56:0] ar_held;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = 2'd0;
    rlast = 1'b0;
    rid = 4'd0;
    next_arready = 1'b0;
    next_rvalid = 1'b0;
    next_rdata = '0;
    next_rresp = 2'd0;
    next_rlast = 1'b0;
    next_rid = 4'd0;
    error_count = 0;
    burst_count = 0;
    beat_count = 0;
    error_beats = 0;
    outstanding = 0;
    cycle = 0;
    present_id = 0;
    reset_previous = 1'b0;
    ar_waiting = 1'b0;
    ar_held = '0;
    beat_index[0] = 0;
    beat_index[1] = 0;
    for (int e = 0; e < 2; e++) begin
      eye_base[e] = '0;
      eye_pitch[e] = '0;
      for (int l = 0; l < 3; l++) begin
        layer_x[e][l] = 0;
        layer_y[e][l] = 0;
        layer_width[e][l] = 0;
        layer_height[e][l] = 0;
      end
    end
  end

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL axi memory at %0.1f ns: %s", $realtime, message);
  endfunction

  // AR CHECKS
  function automatic void check_request();
    int eye;
    int pairs;
    longint offset;
    longint row;
    longint column;
    bit covered;

    eye = int'(arid[0]);
    pairs = (int'(arlen) + 1) / 2;
    if (quiet)
      fail($sformatf("AR while no read is expected: address %h", araddr));
    if (arsize != 3'd4)
      fail($sformatf("arsize %0d, expected 4", arsize));
    if (arburst != 2'd1)
      fail($sformatf("arburst %0d, expected INCR", arburst));
    if (!(arlen inside {8'd1, 8'd3, 8'd5, 8'd7}))
      fail($sformatf("arlen %0d is not 2, 4, 6 or 8 beats", arlen));
    if (araddr[4:0] != 5'd0)
      fail($sformatf("address %h does not start on a word pair", araddr));
    if (int'(araddr[11:0]) + 16 * (int'(arlen) + 1) > 4096)
      fail($sformatf("burst at %h, %0d beats, crosses 4 KB", araddr, arlen + 1));
    if (arid[3:1] != 3'd0)
      fail($sformatf("arid %h has upper bits set", arid));
    if (queue[eye].size() >= 16)
      fail($sformatf("eye %0d has more than 16 bursts outstanding", eye));

    if (check_layers) begin
      covered = 1'b0;
      if (araddr >= eye_base[eye] && eye_pitch[eye] != 0) begin
        offset = longint'(araddr - eye_base[eye]);
        row = offset / longint'(eye_pitch[eye]);
        column = (offset % longint'(eye_pitch[eye])) / 4;
        if (column * 4 + 32 * pairs <= longint'(eye_pitch[eye]))
          for (int l = 0; l < 3; l++)
            if (row >= layer_y[eye][l] && row < layer_y[eye][l] + layer_height[eye][l] &&
                column + 7 >= layer_x[eye][l] &&
                column + 8 * (pairs - 1) < layer_x[eye][l] + layer_width[eye][l])
              covered = 1'b1;
      end
      if (!covered)
        fail($sformatf("eye %0d burst at %h of %0d word pairs lies outside every packed layer",
                       eye, araddr, pairs));
    end
  endfunction

  // CLOCKED MODEL
  // Outputs change at the falling edge so that gated flops inside the design never
  // see a new value at the rising edge that also clocks this process.
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (reset_previous && (arvalid || rready))
        fail($sformatf("arvalid %b rready %b during reset", arvalid, rready));
      queue[0].delete();
      queue[1].delete();
      beat_index[0] = 0;
      beat_index[1] = 0;
      outstanding = 0;
      ar_waiting = 1'b0;
      next_arready = 1'b0;
      next_rvalid = 1'b0;
      reset_previous = 1'b1;
    end else begin
      if (reset_previous && (arvalid || rready))
        fail($sformatf("arvalid %b rready %b in the first cycle after reset", arvalid, rready));
      reset_previous = 1'b0;

      // address channel
      if (ar_waiting && (!arvalid || {araddr, arlen, arid, arsize, arburst} != ar_held))
        fail("AR request changed or dropped before arready");
      if (arvalid && arready) begin
        burst_s burst;
        int latency;
        check_request();
        latency = ($urandom % 100 < spike_percent) ? pick(spike_min, spike_max)
                                                   : pick(latency_min, latency_max);
        burst.address = araddr;
        burst.beats = 4'(int'(arlen) + 1);
        burst.due = cycle + 64'(latency);
        queue[arid[0]].push_back(burst);
        burst_count++;
      end
      ar_waiting = arvalid && !arready;
      ar_held = {araddr, arlen, arid, arsize, arburst};

      // read channel
      if (rvalid && rready) begin
        beat_count++;
        if (rresp[1])
          error_beats++;
        if (rresp == 2'd1)
          exokay_beats++;
        beat_index[present_id]++;
        if (beat_index[present_id] == int'(queue[present_id][0].beats)) begin
          void'(queue[present_id].pop_front());
          beat_index[present_id] = 0;
        end
      end

      if (!(rvalid && !rready)) begin
        bit due [2];
        bit allowed;
        int id;
        for (int i = 0; i < 2; i++)
          due[i] = queue[i].size() > 0 && queue[i][0].due <= cycle;
        case (rvalid_mode)
          1: allowed = !rvalid;
          2: allowed = ($urandom % 2) == 0;
          3: allowed = cycle % longint'(beat_gap) == 0;
          default: allowed = 1'b1;
        endcase
        next_rvalid = 1'b0;
        if (allowed && (due[0] || due[1])) begin
          if (due[0] && due[1])
            id = interleave ? int'($urandom % 2)
                            : (beat_index[present_id] != 0 ? present_id : 0);
          else
            id = due[1] ? 1 : 0;
          present_id = id;
          next_rvalid = 1'b1;
          next_rdata = beat_data(queue[id][0].address + 40'(16 * beat_index[id]));
          next_rresp = 2'd0;
          if ($urandom % 100 < error_percent)
            next_rresp = error_response;
          else if (exokay_percent > 0 && $urandom % 100 < exokay_percent)
            next_rresp = 2'd1;
          next_rlast = beat_index[id] == int'(queue[id][0].beats) - 1;
          next_rid = 4'(id);
        end
      end
      outstanding = queue[0].size() + queue[1].size();
      next_arready = ($urandom % 100) < arready_percent;
    end
  end

  always @(negedge clk) begin
    arready = next_arready;
    rvalid = next_rvalid;
    rdata = next_rdata;
    rresp = next_rresp;
    rlast = next_rlast;
    rid = next_rid;
  end

endmodule
