// Reset synchronizer with asynchronous assertion and synchronous release.
module atw_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // These are the only asynchronous flops of the design.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan mode hands the pin straight through so the tester controls reset.
  assign rst_sync_n = scan_mode ? rst_n : stage2;

endmodule
