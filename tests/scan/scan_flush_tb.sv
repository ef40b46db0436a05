`timescale 1ns/1ps

module scan_flush_tb;

  localparam int PATTERN_LIMIT = 4096;

  logic       clk = 1'b0;
  logic       pclk = 1'b0;
  logic [3:0] scan_in = '0;
  wire  [3:0] scan_out;

  bulbul_atw dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .preset_n    (1'b1),
    .pose_valid  (1'b0),
    .pose_ready  (),
    .pose_data   (128'd0),
    .axi_arvalid (),
    .axi_arready (1'b0),
    .axi_araddr  (),
    .axi_arlen   (),
    .axi_arsize  (),
    .axi_arburst (),
    .axi_arid    (),
    .axi_rvalid  (1'b0),
    .axi_rready  (),
    .axi_rdata   (128'd0),
    .axi_rresp   (2'd0),
    .axi_rlast   (1'b0),
    .axi_rid     (4'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .pix_valid   (),
    .pix_ready   (1'b1),
    .pix_data    (),
    .pix_eye     (),
    .pix_sof     (),
    .pix_eot     (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  logic  pattern [PATTERN_LIMIT];
  int    pattern_length;
  int    cycles;
  string pattern_file;
  string log_file;
  int    log;

  // SHIFT
  // Both clocks pulse together at 10 ns. The word logged before edge n is what
  // the chains hold after n edges, so a chain of L flops shows pattern bit i in
  // line L + i.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("length=%d", pattern_length) ||
        !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("log=%s", log_file) ||
        pattern_length < 1 || pattern_length > PATTERN_LIMIT) begin
      $display("SCAN FAIL bench needs +pattern, +length (1 to %0d), +cycles and +log", PATTERN_LIMIT);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, pattern_length - 1);
    log = $fopen(log_file, "w");
    if (log == 0) begin
      $display("SCAN FAIL cannot write %s", log_file);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2.5;
      $fwrite(log, "%b\n", scan_out);
      scan_in = {4{cycle < pattern_length ? pattern[cycle] : 1'b0}};
      #2.5;
      clk = 1'b1;
      pclk = 1'b1;
      #5;
      clk = 1'b0;
      pclk = 1'b0;
    end
    $fclose(log);
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
