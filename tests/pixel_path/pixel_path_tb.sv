`timescale 1ns/1ps

module pixel_path_tb;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_COMMIT = 32'h4;
  localparam int RESET_CYCLES = 85;
  localparam int FRAME_LIMIT = 200000;   // clk cycles

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic preset_n = 1'b1;

  initial begin
    #1.3;
    forever begin
      clk = 1'b1;
      #0.472;
      clk = 1'b0;
      #0.471;
    end
  end

  initial begin
    #3.7;
    forever begin
      pclk = 1'b1;
      #5;
      pclk = 1'b0;
      #5;
    end
  end

  // DESIGN
  logic         pose_valid, pose_ready;
  logic [127:0] pose_data;
  logic         axi_arvalid, axi_arready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arid;
  logic         axi_rvalid, axi_rready;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [3:0]   axi_rid;
  logic         apb_psel, apb_penable, apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata, apb_prdata;
  logic         apb_pready, apb_pslverr;
  logic         pix_valid;
  logic         pix_ready = 1'b1;
  logic [59:0]  pix_data;
  logic         pix_eye, pix_sof, pix_eot;
  logic [3:0]   scan_out;

  bulbul_atw dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .preset_n    (preset_n),
    .pose_valid  (pose_valid),
    .pose_ready  (pose_ready),
    .pose_data   (pose_data),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arid    (axi_arid),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rid     (axi_rid),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_eye     (pix_eye),
    .pix_sof     (pix_sof),
    .pix_eot     (pix_eot),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  // DRIVERS
  int unsigned memory_errors, burst_count, beat_count, error_beats, outstanding;
  int unsigned apb_errors, pose_errors, pixel_errors, beats_accepted, beats_expected;
  bit          frame_done;

  atw_axi_memory u_memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .arvalid     (axi_arvalid),
    .arready     (axi_arready),
    .araddr      (axi_araddr),
    .arlen       (axi_arlen),
    .arsize      (axi_arsize),
    .arburst     (axi_arburst),
    .arid        (axi_arid),
    .rvalid      (axi_rvalid),
    .rready      (axi_rready),
    .rdata       (axi_rdata),
    .rresp       (axi_rresp),
    .rlast       (axi_rlast),
    .rid         (axi_rid),
    .error_count (memory_errors),
    .burst_count (burst_count),
    .beat_count  (beat_count),
    .error_beats (error_beats),
    .outstanding (outstanding)
  );

  atw_apb_driver u_apb (
    .pclk        (pclk),
    .preset_n    (preset_n),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .paddr       (apb_paddr),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .error_count (apb_errors)
  );

  atw_pose_driver u_pose (
    .clk         (clk),
    .rst_n       (rst_n),
    .pose_valid  (pose_valid),
    .pose_ready  (pose_ready),
    .pose_data   (pose_data),
    .error_count (pose_errors)
  );

  atw_pixel_checker u_checker (
    .clk         (clk),
    .rst_n       (rst_n),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_eye     (pix_eye),
    .pix_sof     (pix_sof),
    .pix_eot     (pix_eot),
    .error_count (pixel_errors),
    .accepted    (beats_accepted),
    .total       (beats_expected),
    .done        (frame_done)
  );

  // PROBES
  // Sampled just after the falling edge, when the gated flops, the memory model
  // and the control terms have all settled, so what is seen after rising edge n
  // was loaded by edge n and advance and issue act at edge n + 1. Lane 0 stands
  // for both lanes, which move in lockstep. Pixels stay in order, so the k-th
  // pixel into stage 1 is the k-th pixel issued at stage 4 and the k-th beat at
  // the port.
  typedef struct {
    longint unsigned entered;           // edge that loaded stage 1
    longint unsigned holds;             // stalled edges while in stages 1 to 4
    int              x;
    int              y;
  } pixel_t;

  pixel_t front [$];                    // in stages 1 to 4
  pixel_t back [$];                     // issued, not yet at the port

  longint unsigned edges = 0;
  longint unsigned stalls = 0;
  bit              stage1_valid = 1'b0;
  logic [4:0]      stage1_x;
  logic [4:0]      stage1_y;
  bit              port_held = 1'b0;
  int unsigned     beats_seen = 0;
  int unsigned     probe_errors = 0;

  int unsigned     hit_pixels = 0;
  int unsigned     held_pixels = 0;
  int              hit_most = 0;
  int              hit_least = 0;

  always @(posedge clk)
    edges++;

  always @(negedge clk) begin
    #0.1;
    if (!rst_n) begin
      front.delete();
      back.delete();
      stage1_valid = 1'b0;
      port_held = 1'b0;
    end else begin
      // stage 1 entry, seen as a new position in the stage-1 register
      if (dut.g_lane[0].u_interp.s1_valid &&
          (!stage1_valid || dut.g_lane[0].u_interp.s1_x != stage1_x || dut.g_lane[0].u_interp.s1_y != stage1_y)) begin
        pixel_t pixel;
        pixel.entered = edges;
        pixel.holds = stalls;
        pixel.x = int'(dut.g_lane[0].u_interp.s1_x);
        pixel.y = int'(dut.g_lane[0].u_interp.s1_y);
        front.push_back(pixel);
      end
      stage1_valid = dut.g_lane[0].u_interp.s1_valid;
      stage1_x = dut.g_lane[0].u_interp.s1_x;
      stage1_y = dut.g_lane[0].u_interp.s1_y;

      // stages 1 to 4 stall together at an edge where advance is low
      if (!dut.advance)
        stalls++;
      if (dut.issue) begin
        if (front.size() == 0) begin
          probe_errors++;
          $display("PIXEL PATH FAIL issue at edge %0d with no pixel seen entering stage 1", edges);
        end else begin
          pixel_t pixel;
          pixel = front.pop_front();
          pixel.holds = stalls - pixel.holds;
          back.push_back(pixel);
        end
      end

      // a new beat at the port
      if (pix_valid && !port_held) begin
        if (back.size() == 0) begin
          probe_errors++;
          $display("PIXEL PATH FAIL beat at edge %0d with no pixel issued", edges);
        end else begin
          pixel_t pixel;
          int cycles;
          pixel = back.pop_front();
          if (pixel.x != int'(beats_seen % 32) || pixel.y != int'(beats_seen / 32 % 32)) begin
            probe_errors++;
            $display("PIXEL PATH FAIL beat %0d is pixel (%0d, %0d) but stage 1 had (%0d, %0d)",
                     beats_seen, beats_seen % 32, beats_seen / 32 % 32, pixel.x, pixel.y);
          end
          // Edges from the one that loads the pixel into stage 1 to the one
          // that presents it at the port.
          cycles = int'(edges - pixel.entered);
          if (pixel.holds == 0) begin
            if (hit_pixels == 0 || cycles > hit_most) hit_most = cycles;
            if (hit_pixels == 0 || cycles < hit_least) hit_least = cycles;
            hit_pixels++;
          end else begin
            held_pixels++;
          end
        end
        beats_seen++;
      end
      port_held = pix_valid && !pix_ready;
    end
  end

  // CONFIGURATION
  logic [43:0]  apb_words [0:1023];
  logic [31:0]  held [1024];
  logic [127:0] pose_words [0:1];

  task automatic configure(input string folder);
    int count;
    logic [31:0] seen;
    apb_words[0] = '1;
    $readmemh({folder, "/apb_0.hex"}, apb_words);
    if (apb_words[0] == '1 || apb_words[0] == 0 || apb_words[0] > 1000) begin
      $display("PIXEL PATH FAIL %s/apb_0.hex missing or unusable", folder);
      $finish;
    end
    count = int'(apb_words[0]);
    for (int i = 0; i < 1024; i++)
      held[i] = 32'd0;
    for (int i = 1; i <= count; i++) begin
      u_apb.write(apb_words[i][43:32], apb_words[i][31:0]);
      held[apb_words[i][43:34]] = apb_words[i][31:0];
    end
    u_apb.write(CTRL, CTRL_COMMIT);
    for (int i = 0; i < 400; i++) begin
      u_apb.read(STATUS, seen);
      if (!seen[0]) break;
    end
    u_apb.write(CTRL, CTRL_ENABLE);

    for (int eye = 0; eye < 2; eye++) begin
      int block;
      block = (eye + 1) * 64;           // word index of the eye registers
      u_memory.set_eye(eye, {held[block + 5][7:0], held[block + 4][31:12], 12'd0}, held[block + 6][15:0] & 16'hFFE0);
      for (int level = 0; level < 3; level++)
        u_memory.set_layer(eye, level, int'(held[block + 10 + 4 * level][12:0]),
                           int'(held[block + 10 + 4 * level][28:16]),
                           int'(held[block + 9 + 4 * level][11:0]), int'(held[block + 9 + 4 * level][27:16]));
    end
    u_memory.check_layers = 1'b1;
  endtask

  // MAIN
  initial begin
    string folder;
    int    bound;
    int    waited;
    if (!$value$plusargs("case=%s", folder))
      folder = "tests/cases/workload";
    bound = 18;
    void'($value$plusargs("bound=%d", bound));

    #0.1;
    rst_n = 1'b0;
    preset_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    preset_n = 1'b1;
    repeat (4) @(negedge pclk);

    configure(folder);
    u_checker.load({folder, "/expect_0.hex"}, "pixel path");
    pose_words[0] = '1;
    $readmemh({folder, "/pose_0.hex"}, pose_words);
    u_pose.send(pose_words[0], 20000);

    waited = 0;
    while (!frame_done && waited < FRAME_LIMIT) begin
      @(posedge clk);
      waited++;
    end

    $display("pixel_path_cycles %0d", hit_most);
    $display("hit pixels %0d (fastest %0d cycles), stalled pixels %0d, beats %0d of %0d",
             hit_pixels, hit_least, held_pixels, beats_accepted, beats_expected);
    if (!frame_done)
      $display("PIXEL PATH FAIL frame incomplete after %0d cycles", FRAME_LIMIT);
    if (hit_pixels == 0)
      $display("PIXEL PATH FAIL no pixel passed without a stall, nothing measured");
    else if (hit_most > bound)
      $display("PIXEL PATH FAIL %0d cycles on a window hit, budget %0d", hit_most, bound);
    if (memory_errors + apb_errors + pose_errors + pixel_errors + probe_errors != 0)
      $display("PIXEL PATH FAIL %0d bench errors", memory_errors + apb_errors + pose_errors + pixel_errors + probe_errors);
    if (frame_done && hit_pixels != 0 && hit_most <= bound &&
        memory_errors + apb_errors + pose_errors + pixel_errors + probe_errors == 0)
      $display("PIXEL PATH PASS %0d cycles on a window hit, budget %0d", hit_most, bound);
    $finish;
  end

endmodule
