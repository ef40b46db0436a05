// Frame sequencing, stop and drain, root clock-gate enables and core status.
module atw_frame_ctrl
  import atw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_enable,
  input  logic        cfg_stop,
  input  logic        pose_pending,
  input  logic        fill_idle,
  input  logic        pipeline_empty,
  input  logic        frame_done,
  input  logic        axi_error,
  input  logic [63:0] pose_time,
  output logic        frame_start,
  output logic        frame_active,
  output logic        tile_stop,
  output logic        grid_gate_enable,
  output logic        lane_gate_enable,
  output logic        fill_gate_enable,
  output status_t     status
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    START,
    RUN,
    STOPPING
  } state_t;

  state_t state;
  state_t state_next;

  // STATE MACHINE
  always_comb begin
    state_next = state;
    unique case (state)
      IDLE:
        if (pose_pending && cfg_enable && !cfg_stop) state_next = DRAIN;
      DRAIN:
        if (cfg_stop || !cfg_enable) state_next = IDLE;
        else if (fill_idle) state_next = START;
      START:
        state_next = RUN;
      RUN:
        if (frame_done) state_next = IDLE;
        else if (cfg_stop) state_next = STOPPING;
      STOPPING:
        if (pipeline_empty && fill_idle) state_next = IDLE;
      default:
        state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) state <= IDLE;
    else state <= state_next;
  end

  assign frame_start = state == START;
  assign frame_active = state == START || state == RUN || state == STOPPING;

  // TILE STOP
  // Held until the next frame start, so that the tile setups stay quiet after
  // a stopped frame even though the state is back in IDLE.
  always_ff @(posedge clk) begin
    if (!rst_n) tile_stop <= 1'b0;
    else if (frame_start) tile_stop <= 1'b0;
    else if (state_next == STOPPING) tile_stop <= 1'b1;
  end

  // ROOT GATE ENABLES
  // Registered so that the root gates see a flop output. The busy terms act one
  // cycle late, which only keeps a gate open one cycle longer, because no unit
  // turns busy while every root domain is idle and no frame is active.
  logic active_next;

  assign active_next = state_next == START || state_next == RUN || state_next == STOPPING;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_gate_enable <= 1'b0;
      lane_gate_enable <= 1'b0;
      fill_gate_enable <= 1'b0;
    end else begin
      grid_gate_enable <= active_next;
      lane_gate_enable <= active_next || !pipeline_empty;
      fill_gate_enable <= active_next || !pipeline_empty || !fill_idle;
    end
  end

  // STATUS SNAPSHOT
  // Every field of the status word is a register that takes its event one
  // edge after the state does: RUNNING and IDLE from the state, the count
  // from the frame end, the pose time from the frame start. A word sampled
  // in any cycle then describes one and the same earlier cycle.
  logic running;
  logic idle;
  logic frame_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      idle <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      running <= frame_active;
      idle <= !frame_active && fill_idle && pipeline_empty;
      frame_end <= state == RUN && frame_done;
    end
  end

  // FRAME COUNT
  logic clk_count;
  logic [31:0] frame_count;

  atw_clock_gate u_gate_count (
    .clk        (clk),
    .enable     (frame_end | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_count)
  );

  always_ff @(posedge clk_count) begin
    if (!rst_n) frame_count <= '0;
    else frame_count <= frame_count + 32'd1;
  end

  // POSE TIME
  logic clk_pose;
  logic [63:0] frame_pose_time;

  atw_clock_gate u_gate_pose (
    .clk        (clk),
    .enable     (frame_start | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_pose)
  );

  always_ff @(posedge clk_pose) begin
    if (!rst_n) frame_pose_time <= '0;
    else frame_pose_time <= pose_time;
  end

  // STATUS
  assign status.running = running;
  assign status.idle = idle;
  assign status.axi_error = axi_error;
  assign status.frame_count = frame_count;
  assign status.pose_time = frame_pose_time;

endmodule
