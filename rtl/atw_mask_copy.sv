// Registered copy of a request's pair mask and parity for one group of window
// rows. The copies are equal registers by design, one for each group, so that
// every copy drives only its own rows' hit terms. The flow keeps each instance
// as a block of its own, since flat synthesis merges equal registers.
module atw_mask_copy (
  input  logic       clk,
  input  logic [8:0] d,
  output logic [8:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
