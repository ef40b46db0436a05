// Two-entry pose buffer between the sensor port and the frame controller.
module atw_pose_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pose_valid,
  output logic         pose_ready,
  input  logic [127:0] pose_data,
  input  logic         take,        // frame start
  output logic         pending,
  output logic [127:0] newest
);

  logic [1:0] count;                // entries held
  logic [1:0] count_next;
  logic       accept;

  assign accept = pose_valid && pose_ready;

  // OCCUPANCY
  // A second entry lasts one cycle. Unless a frame takes it, the older entry is
  // dropped, so the sensor sees pose_ready low for one cycle only.
  always_comb begin
    count_next = count;
    if (take)
      count_next = 2'd0;
    else if (count == 2'd2)
      count_next = 2'd1;
    if (accept)
      count_next = count_next + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      pose_ready <= 1'b0;
    end else begin
      count <= count_next;
      pose_ready <= count_next < 2'd2;
    end
  end

  assign pending = count != 2'd0;

  // NEWEST POSE
  // Only the newest entry is ever read, by a take, so the older entry keeps no
  // data of its own.
  logic clk_pose;

  atw_clock_gate u_gate_pose (
    .clk        (clk),
    .enable     (accept | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_pose)
  );

  always_ff @(posedge clk_pose) begin
    newest <= pose_data;
  end

endmodule
