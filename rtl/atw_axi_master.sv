// AXI read master shared by both eyes, with the outstanding burst FIFOs and beat routing.
module atw_axi_master
  import atw_pkg::*;
(
  input  logic              clk,
  input  logic              clk_fill,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [1:0]        burst_valid,
  output logic [1:0]        burst_ready,
  input  burst_t [1:0]      burst,

  output logic              axi_arvalid,
  input  logic              axi_arready,
  output logic [39:0]       axi_araddr,
  output logic [7:0]        axi_arlen,
  output logic [2:0]        axi_arsize,
  output logic [1:0]        axi_arburst,
  output logic [3:0]        axi_arid,

  input  logic              axi_rvalid,
  output logic              axi_rready,
  input  logic [127:0]      axi_rdata,
  input  logic [1:0]        axi_rresp,
  input  logic              axi_rlast,
  input  logic [3:0]        axi_rid,

  output logic [1:0]        beat_valid,
  output logic [1:0][1:0]   beat_bank,
  output logic [1:0][7:0]   beat_address,
  output logic [1:0][127:0] beat_data,
  input  logic [1:0][2:0]   fill_free,

  output logic              axi_error,
  output logic              idle
);

  localparam int DEPTH = OUTSTANDING_BURSTS;

  typedef struct packed {
    logic [5:0] row_slot;
    logic [2:0] pair_slot;
    logic [1:0] pairs_minus_one;
  } outstanding_t;

  logic [1:0][4:0] outstanding;       // bursts recorded and not yet complete
  logic [1:0]      complete;          // last beat of an eye routed this cycle
  logic [1:0]      push;              // record of the burst loaded into AR last edge

  // ARBITRATION
  logic [1:0] eligible;
  logic       grant_eye;
  logic       load;
  logic       take;
  logic       last_eye;

  // A burst still waiting for its record counts against the depth through push.
  for (genvar e = 0; e < 2; e++) begin : g_eligible
    assign eligible[e] = burst_valid[e] && outstanding[e] != 5'(DEPTH)
                         && !(push[e] && outstanding[e] == 5'(DEPTH - 1));
  end

  assign grant_eye = (eligible == 2'b11) ? !last_eye : eligible[1];

  // axi_arready reaches only the AR register, its clock gate, record_due and
  // the burst handshake.
  assign load = !axi_arvalid || axi_arready;
  assign take = load && (|eligible);
  assign burst_ready[0] = load && eligible[0] && !grant_eye;
  assign burst_ready[1] = load && eligible[1] && grant_eye;

  // ADDRESS REGISTER
  logic         record_due;           // AR register loaded at the last edge
  outstanding_t ar_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      record_due <= 1'b0;
    end else begin
      if (load)
        axi_arvalid <= |eligible;
      record_due <= take;
    end
  end

  logic clk_address;

  atw_clock_gate u_gate_address (
    .clk         (clk),
    .enable      (take | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_address)
  );

  always_ff @(posedge clk_address) begin
    if (!rst_n) begin
      last_eye <= 1'b1;
      axi_araddr <= '0;
      axi_arlen <= '0;
      axi_arid <= '0;
      ar_record <= '0;
    end else begin
      last_eye <= grant_eye;
      axi_araddr <= burst[grant_eye].address;
      axi_arlen <= {5'd0, burst[grant_eye].pairs_minus_one, 1'b1};
      axi_arid <= {3'd0, grant_eye};
      ar_record.row_slot <= burst[grant_eye].row_slot;
      ar_record.pair_slot <= burst[grant_eye].pair_slot;
      ar_record.pairs_minus_one <= burst[grant_eye].pairs_minus_one;
    end
  end

  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'd1;

  // OUTSTANDING BURSTS
  // A burst is recorded one edge after it enters the AR register, from the
  // copy kept there, which keeps axi_arready out of the FIFO enables and the
  // counters. Its first beat cannot come before the AR handshake, which is at
  // that edge at the earliest. The FIFOs run on the ungated clock, so a burst
  // is recorded even in the cycle in which the fill clock starts.
  logic [1:0][3:0]       write_pointer;
  logic [1:0][DEPTH-1:0] read_select;   // one-hot head of each FIFO
  outstanding_t [1:0][DEPTH-1:0] record;
  outstanding_t [1:0] head;

  for (genvar e = 0; e < 2; e++) begin : g_eye
    assign push[e] = record_due && last_eye == 1'(e);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[e] <= '0;
        outstanding[e] <= '0;
      end else begin
        if (push[e])
          write_pointer[e] <= write_pointer[e] + 1'b1;
        outstanding[e] <= outstanding[e] + 5'(push[e]) - 5'(complete[e]);
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic clk_entry;
      outstanding_t entry;

      atw_clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (push[e] && write_pointer[e] == 4'(i)),
        .test_enable (scan_en),
        .gated_clk   (clk_entry)
      );

      always_ff @(posedge clk_entry)
        entry <= ar_record;

      assign record[e][i] = entry;
    end

    always_comb begin
      head[e] = '0;
      for (int i = 0; i < DEPTH; i++)
        head[e] = head[e] | (read_select[e][i] ? record[e][i] : '0);
    end
  end

  // READ DATA REGISTER
  logic         accept;
  logic [1:0]   beat_held;            // per eye, so beat_valid is a flop
  logic [127:0] held_data;
  logic         held_error;           // SLVERR or DECERR
  logic         held_last;

  assign accept = axi_rvalid && axi_rready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      axi_rready <= 1'b0;
    else
      axi_rready <= fill_free[0] >= 3'd3 && fill_free[1] >= 3'd3;
  end

  always_ff @(posedge clk_fill) begin
    if (!rst_n)
      beat_held <= '0;
    else
      beat_held <= accept ? {axi_rid[0], !axi_rid[0]} : 2'b00;
  end

  logic clk_beat;

  atw_clock_gate u_gate_beat (
    .clk         (clk_fill),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (clk_beat)
  );

  always_ff @(posedge clk_beat) begin
    held_data <= axi_rdata;
    held_error <= axi_rresp[1];
    held_last <= axi_rlast;
  end

  // BEAT ROUTING
  // Beat k of a burst carries word k[0] of pair slot pair_slot + k/2.
  logic [1:0][2:0] beat_count;
  logic [1:0]      last_beat;

  for (genvar e = 0; e < 2; e++) begin : g_route
    logic [2:0] pair;

    assign pair = head[e].pair_slot + beat_count[e][2:1];
    assign beat_valid[e] = beat_held[e];
    assign beat_bank[e] = {head[e].row_slot[0], beat_count[e][0]};
    assign beat_address[e] = {head[e].row_slot[5:1], pair};
    assign beat_data[e] = held_data;
    assign last_beat[e] = beat_count[e] == {head[e].pairs_minus_one, 1'b1};
    assign complete[e] = beat_valid[e] && last_beat[e];

    always_ff @(posedge clk_fill) begin
      if (!rst_n) begin
        beat_count[e] <= '0;
        read_select[e] <= DEPTH'(1);
      end else if (beat_valid[e]) begin
        beat_count[e] <= last_beat[e] ? 3'd0 : beat_count[e] + 1'b1;
        if (last_beat[e])
          read_select[e] <= {read_select[e][DEPTH-2:0], read_select[e][DEPTH-1]};
      end
    end
  end

  // STATUS
  always_ff @(posedge clk_fill) begin
    if (!rst_n)
      axi_error <= 1'b0;
    else if (|beat_held && held_error)
      axi_error <= 1'b1;
  end

  assign idle = !axi_arvalid && outstanding[0] == '0 && outstanding[1] == '0;

  // CHECKS
  for (genvar e = 0; e < 2; e++) begin : g_check
    last_matches_length: assert property (@(posedge clk_fill) disable iff (!rst_n)
      !beat_held[e] || held_last == last_beat[e]);
    beat_expected: assert property (@(posedge clk_fill) disable iff (!rst_n)
      !beat_held[e] || outstanding[e] != '0);
  end

  head_one_hot: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot(read_select[0]) && $onehot(read_select[1]));
  depth_kept: assert property (@(posedge clk) disable iff (!rst_n)
    outstanding[0] <= 5'(DEPTH) && outstanding[1] <= 5'(DEPTH));

endmodule
