// Registered copy of the synchronized core reset for one unit.
module atw_reset_copy (
  input  logic clk,
  input  logic rst_n,
  output logic rst_copy_n
);

  always_ff @(posedge clk) begin
    rst_copy_n <= rst_n;
  end

endmodule
