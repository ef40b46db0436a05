`timescale 1ns/1ps

module atw_pose_driver (
  input  logic         clk,
  input  logic         rst_n,
  output logic         pose_valid,
  input  logic         pose_ready,
  output logic [127:0] pose_data,
  output int unsigned  error_count
);

  bit reset_previous;

  initial begin
    pose_valid = 1'b0;
    pose_data = '0;
    error_count = 0;
    reset_previous = 1'b0;
  end

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL pose at %0.1f ns: %s", $realtime, message);
  endfunction

  // READY DURING RESET
  always @(posedge clk) begin
    if (reset_previous && pose_ready)
      fail(rst_n ? "pose_ready high in the first cycle after reset" : "pose_ready high during reset");
    reset_previous = !rst_n;
  end

  // OFFER ONE POSE
  // With aligned set, valid rises in the current time step, which the caller places
  // at a falling clk edge.
  task automatic send(input logic [127:0] data, input int timeout_cycles,
                      input bit aligned = 1'b0);
    int cycles;
    if (!aligned)
      @(negedge clk);
    pose_valid = 1'b1;
    pose_data = data;
    cycles = 0;
    forever begin
      @(posedge clk);
      if (pose_ready && rst_n)
        break;
      cycles++;
      if (cycles > timeout_cycles) begin
        fail($sformatf("pose %h not taken within %0d cycles", data[127:64], timeout_cycles));
        break;
      end
    end
    @(negedge clk);
    pose_valid = 1'b0;
  endtask

endmodule
