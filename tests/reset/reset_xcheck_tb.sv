`timescale 1ns/1ps

module reset_xcheck_tb;

  // Minimum reset lengths
  localparam int RESET_CLK_CYCLES = 85;
  localparam int RESET_PCLK_CYCLES = 8;
  localparam int CHECK_CLK_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial forever begin
    #0.472 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  initial begin
    #1.3;
    forever begin
      #5 pclk = 1'b1;
      #5 pclk = 1'b0;
    end
  end

  // PORTS
  // Inputs rest at their idle levels: no valid, every ready high, data zero.
  logic       rst_n = 1'b0;
  logic       preset_n = 1'b0;
  wire        pose_ready;
  wire        axi_arvalid;
  wire [39:0] axi_araddr;
  wire [7:0]  axi_arlen;
  wire [2:0]  axi_arsize;
  wire [1:0]  axi_arburst;
  wire [3:0]  axi_arid;
  wire        axi_rready;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        pix_valid;
  wire [59:0] pix_data;
  wire        pix_eye;
  wire        pix_sof;
  wire        pix_eot;
  wire [3:0]  scan_out;

  bulbul_atw dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .preset_n    (preset_n),
    .pose_valid  (1'b0),
    .pose_ready  (pose_ready),
    .pose_data   (128'd0),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b1),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arid    (axi_arid),
    .axi_rvalid  (1'b0),
    .axi_rready  (axi_rready),
    .axi_rdata   (128'd0),
    .axi_rresp   (2'd0),
    .axi_rlast   (1'b0),
    .axi_rid     (4'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .pix_valid   (pix_valid),
    .pix_ready   (1'b1),
    .pix_data    (pix_data),
    .pix_eye     (pix_eye),
    .pix_sof     (pix_sof),
    .pix_eot     (pix_eot),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  // CHECKED OUTPUTS
  // Every output that has a reset value: the ready and valid terms, the APB
  // response and read data, pix_eye and scan_out. Payloads without a reset are
  // left out, unless +payload asks for them to show that an unknown output
  // fails the check. Once the chains are stitched, scan_out follows the last
  // flop of its chain, which may have no reset, so +stitched leaves it out.
  logic [61:0] payload;
  bit          check_payload;
  bit          check_scan_out;

  assign payload = {pix_sof, pix_eot, pix_data};

  int unsigned checks = 0;
  int unsigned unknown = 0;
  bit          checking = 1'b0;

  function automatic void look(input string name, input logic [63:0] value, input int width);
    string bits;
    checks++;
    bits = $sformatf("%b", value);
    bits = bits.substr(64 - width, 63);
    for (int i = 0; i < width; i++)
      if (bits[i] == "x" || bits[i] == "z") begin
        unknown++;
        if (unknown <= REPORT_LIMIT)
          $display("RESET FAIL %s is %s at %0.3f ns", name, bits, $realtime);
        return;
      end
  endfunction

  always @(negedge clk)
    if (checking) begin
      look("pose_ready", pose_ready, 1);
      look("axi_arvalid", axi_arvalid, 1);
      look("axi_rready", axi_rready, 1);
      look("pix_valid", pix_valid, 1);
      look("pix_eye", pix_eye, 1);
      if (check_scan_out)
        look("scan_out[2:0]", scan_out[2:0], 3);
      if (check_payload)
        look("pix_sof, pix_eot, pix_data", payload, 62);
    end

  always @(negedge pclk)
    if (checking) begin
      look("apb_prdata", apb_prdata, 32);
      look("apb_pready", apb_pready, 1);
      look("apb_pslverr", apb_pslverr, 1);
      if (check_scan_out)
        look("scan_out[3]", scan_out[3], 1);
    end

  // RESETS
  // Both resets are low from time zero with every flop and macro word unknown,
  // and each is released at a falling edge of its own clock.
  initial begin
    check_payload = $test$plusargs("payload");
    check_scan_out = !$test$plusargs("stitched");
    fork
      begin
        repeat (RESET_CLK_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_PCLK_CYCLES) @(posedge pclk);
        @(negedge pclk);
        preset_n = 1'b1;
      end
    join
    $display("resets released by %0.3f ns: rst_n after %0d clk cycles, preset_n after %0d pclk cycles",
             $realtime, RESET_CLK_CYCLES, RESET_PCLK_CYCLES);
    checking = 1'b1;
    repeat (CHECK_CLK_CYCLES) @(posedge clk);
    checking = 1'b0;

    if (checks == 0)
      $display("RESET FAIL no output was checked");
    else if (unknown != 0)
      $display("RESET FAIL %0d of %0d checks saw X or Z", unknown, checks);
    else
      $display("RESET PASS %0d checks over %0d clk cycles after reset", checks, CHECK_CLK_CYCLES);
    $finish;
  end

endmodule
