// Core side of the configuration and status crossings, with the shadow configuration.
module atw_config_shadow
  import atw_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  logic    scan_en,
  input  config_t held_async,
  input  logic    commit_req_async,
  output logic    commit_ack,
  input  logic    enable_async,
  input  logic    stop_async,
  output logic    cfg_enable,
  output logic    cfg_stop,
  input  logic    frame_active,
  output config_t cfg,
  input  status_t status,
  output logic    status_req,
  input  logic    status_ack_async,
  output status_t status_held
);

  // SYNCHRONIZERS
  logic commit_req;
  logic status_ack;

  logic enable_synced;
  logic loaded;

  atw_sync u_sync_enable (
    .clk(clk),
    .d  (enable_async),
    .q  (enable_synced)
  );

  // ENABLE counts only once a configuration has been copied since the core
  // reset, because the cleared shadow would start a frame of zero tiles.
  assign cfg_enable = enable_synced && loaded;

  atw_sync u_sync_stop (
    .clk(clk),
    .d  (stop_async),
    .q  (cfg_stop)
  );

  atw_sync u_sync_commit (
    .clk(clk),
    .d  (commit_req_async),
    .q  (commit_req)
  );

  atw_sync u_sync_status_ack (
    .clk(clk),
    .d  (status_ack_async),
    .q  (status_ack)
  );

  // COMMIT
  // The copy waits while frame_active is high, and frame_active covers the
  // frame_start cycle, so cfg never changes at the edge where units see
  // frame_start. A request still high after a core reset is applied again.
  logic copy;
  logic clk_shadow;

  assign copy = commit_req && !commit_ack && !frame_active;

  always_ff @(posedge clk) begin
    if (!rst_n) loaded <= 1'b0;
    else if (copy) loaded <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) commit_ack <= 1'b0;
    else if (copy) commit_ack <= 1'b1;
    else if (!commit_req) commit_ack <= 1'b0;
  end

  atw_clock_gate u_gate_shadow (
    .clk        (clk),
    .enable     (copy | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_shadow)
  );

  always_ff @(posedge clk_shadow) begin
    if (!rst_n) cfg <= '0;
    else cfg <= held_async;
  end

  // STATUS
  logic send;
  logic clk_status;

  assign send = status != status_held && !status_req && !status_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) status_req <= 1'b0;
    else if (send) status_req <= 1'b1;
    else if (status_ack) status_req <= 1'b0;
  end

  atw_clock_gate u_gate_status (
    .clk        (clk),
    .enable     (send | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_status)
  );

  always_ff @(posedge clk_status) begin
    if (!rst_n) status_held <= '0;
    else status_held <= status;
  end

endmodule
