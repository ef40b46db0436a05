`timescale 1ns/1ps

module bulbul_atw_tb;

  // REGISTER MAP
  localparam logic [11:0] CTRL         = 12'h000;
  localparam logic [11:0] STATUS       = 12'h004;
  localparam logic [11:0] FRAME_COUNT  = 12'h008;
  localparam logic [11:0] POSE_TIME_LO = 12'h00C;
  localparam logic [11:0] POSE_TIME_HI = 12'h010;
  localparam logic [11:0] TILES        = 12'h020;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_STOP   = 32'h2;
  localparam logic [31:0] CTRL_COMMIT = 32'h4;

  localparam logic [31:0] STATUS_BUSY      = 32'h1;
  localparam logic [31:0] STATUS_RUNNING   = 32'h2;
  localparam logic [31:0] STATUS_AXI_ERROR = 32'h4;
  localparam logic [31:0] STATUS_IDLE      = 32'h8;

  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real RESET_MIN_NS = 80.0;
  localparam int  RESET_MIN_CYCLES = 85;
  localparam int  POLL_LIMIT = 400;   // status reads, 30 ns each

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic preset_n = 1'b1;
  real  period_ns = 0.943;
  int   reset_cycles;
  realtime clk_rise_ns = 0.0;         // last rising clk edge

  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = $rtoi(period_ns * 500.0 + 0.5);
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    #1.3;
    forever begin
      clk = 1'b1;
      clk_rise_ns = $realtime;
      #(high_ps * 1ps);
      clk = 1'b0;
      #(low_ps * 1ps);
    end
  end

  initial begin
    #3.7;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // DESIGN PORTS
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
  logic         pix_valid, pix_ready;
  logic [59:0]  pix_data;
  logic         pix_eye, pix_sof, pix_eot;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [3:0]   scan_in = 4'd0;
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
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // MODELS
  int unsigned memory_errors, burst_count, beat_count, error_beats, outstanding;
  int unsigned apb_errors;
  int unsigned pose_errors;
  int unsigned pixel_errors, beats_accepted, beats_expected;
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
    .pclk         (pclk),
    .preset_n     (preset_n),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .paddr        (apb_paddr),
    .pwdata       (apb_pwdata),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .error_count  (apb_errors)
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

  // PIXEL READY
  int ready_mode = 0;                 // 0 high, 1 toggle, 2 random, 3 set by the run
  int ready_percent = 50;

  initial pix_ready = 1'b1;

  always @(negedge clk)
    case (ready_mode)
      1: pix_ready = !pix_ready;
      2: pix_ready = ($urandom % 100) < ready_percent;
      3: ;
      default: pix_ready = 1'b1;
    endcase

  // ERROR TALLY
  string       test_name = "";
  int unsigned bench_errors = 0;

  function automatic int unsigned error_total();
    return bench_errors + memory_errors + apb_errors + pose_errors + pixel_errors;
  endfunction

  function automatic void fail(input string message);
    bench_errors++;
    $display("BENCH FAIL %s at %0.1f ns", message, $realtime);
  endfunction

  // Ends the run at once when waiting longer would only repeat the failure.
  task automatic abort(input string message);
    fail(message);
    $display("BENCH FAIL %s: %0d errors", test_name, error_total());
    $finish;
  endtask

  always @(posedge clk)
    if (error_total() > 40) begin
      $display("BENCH FAIL stopping after %0d errors", error_total());
      $finish;
    end

  // REGISTER FIELDS
  function automatic bit is_held(input logic [11:0] address);
    logic [7:0] offset;
    offset = address[7:0];
    if (address inside {12'h020, 12'h024, 12'h028, 12'h02C})
      return 1'b1;
    if (address[11:8] == 4'h1 || address[11:8] == 4'h2)
      return offset <= 8'h48 && offset[1:0] == 2'b00 && (offset < 8'h20 || offset[3:2] != 2'b11);
    return 1'b0;
  endfunction

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    case (address)
      CTRL:                                return 32'h0000_0007;
      STATUS:                              return 32'h0000_000F;
      FRAME_COUNT, POSE_TIME_LO, POSE_TIME_HI: return 32'hFFFF_FFFF;
      TILES:                               return 32'h0000_7F7F;
      12'h024, 12'h028, 12'h02C:           return 32'h0000_FFFF;
      default: ;
    endcase
    if (!is_held(address))
      return 32'd0;
    case (address[7:0])
      8'h00, 8'h04: return 32'h003F_FFFF;
      8'h08:        return 32'h0000_FFFF;
      8'h0C:        return 32'hFFFF_FFFF;
      8'h10:        return 32'hFFFF_F000;
      8'h14:        return 32'h0000_00FF;
      8'h18:        return 32'h0000_FFE0;
      8'h1C:        return 32'h3FFF_FFFF;
      default: ;
    endcase
    case (address[3:0])
      4'h0, 4'h8: return 32'h1FFF_1FFF;
      default:    return 32'h0FFF_0FFF;
    endcase
  endfunction

  // Bits that read back, including the low address bits that always read 0.
  function automatic logic [31:0] compare_mask(input logic [11:0] address);
    if (is_held(address) && address[7:0] == 8'h10)
      return 32'hFFFF_FFFF;
    if (is_held(address) && address[7:0] == 8'h18)
      return 32'h0000_FFFF;
    return field_mask(address);
  endfunction

  // REGISTER MIRRORS
  logic [31:0] held_mirror [1024];    // the register file
  logic [31:0] shadow_mirror [1024];  // what the core applied at the last commit
  logic [31:0] ctrl_bits = 32'd0;
  int          frames_since_reset = 0;
  logic [127:0] last_pose = '0;

  task automatic clear_held();
    for (int i = 0; i < 1024; i++)
      held_mirror[i] = 32'd0;
  endtask

  task automatic clear_shadow();
    for (int i = 0; i < 1024; i++)
      shadow_mirror[i] = 32'd0;
  endtask

  function automatic logic [31:0] shadow(input logic [11:0] address);
    return shadow_mirror[address[11:2]];
  endfunction

  // APB HELPERS
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    u_apb.write(address, data, 1'b0);
    if (is_held(address))
      held_mirror[address[11:2]] = data;
    if (address == CTRL)
      ctrl_bits = data & (CTRL_ENABLE | CTRL_STOP);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    u_apb.read(address, data);
  endtask

  task automatic set_ctrl(input logic [31:0] bits);
    reg_write(CTRL, bits);
  endtask

  task automatic wait_register(input logic [11:0] address, input logic [31:0] mask,
                               input logic [31:0] value, input string what,
                               output logic [31:0] seen);
    for (int i = 0; i < POLL_LIMIT; i++) begin
      reg_read(address, seen);
      if ((seen & mask) == value)
        return;
    end
    abort($sformatf("%s: register %h reads %h, waited for %h under mask %h",
                    what, address, seen, value, mask));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] seen;
    wait_register(STATUS, mask, value, what, seen);
  endtask

  // CASE FILES
  string       case_name = "";
  int          frame_total = 0;
  logic [43:0] apb_words [0:1023];
  logic [127:0] pose_words [0:1];

  function automatic string case_file(input string name);
    return $sformatf("tests/cases/%s/%s", case_name, name);
  endfunction

  task automatic load_case(input string name);
    logic [31:0] count [0:1];
    case_name = name;
    count[0] = '1;
    $readmemh(case_file("frames.hex"), count);
    if (count[0] == '1 || count[0] == 0 || count[0] > 64) begin
      fail($sformatf("case %s: frames.hex missing or unusable", name));
      frame_total = 0;
    end else begin
      frame_total = int'(count[0]);
    end
  endtask

  function automatic logic [127:0] frame_pose(input int frame);
    pose_words[0] = '1;
    $readmemh(case_file($sformatf("pose_%0d.hex", frame)), pose_words);
    if (pose_words[0] == '1)
      fail($sformatf("case %s: pose_%0d.hex missing", case_name, frame));
    return pose_words[0];
  endfunction

  // Writes the held registers of one frame that differ from the register file and
  // optionally reads them back.
  task automatic apply_config(input int frame, input bit read_back = 1'b1);
    int count;
    logic [11:0] address;
    logic [31:0] data;
    bit written [1024];
    apb_words[0] = '1;
    $readmemh(case_file($sformatf("apb_%0d.hex", frame)), apb_words);
    if (apb_words[0] == '1 || apb_words[0] > 1000) begin
      fail($sformatf("case %s: apb_%0d.hex missing or unusable", case_name, frame));
      return;
    end
    count = int'(apb_words[0]);
    for (int i = 1; i <= count; i++) begin
      address = apb_words[i][43:32];
      data = apb_words[i][31:0];
      written[address[11:2]] = 1'b0;
      if (!is_held(address))
        fail($sformatf("case %s: apb_%0d.hex writes %h, not a held register", case_name, frame, address));
      else if (held_mirror[address[11:2]] != data) begin
        reg_write(address, data);
        written[address[11:2]] = 1'b1;
      end
    end
    if (read_back)
      for (int i = 1; i <= count; i++) begin
        address = apb_words[i][43:32];
        if (written[address[11:2]])
          u_apb.read_check(address, held_mirror[address[11:2]] & field_mask(address),
                         compare_mask(address), "held register");
      end
  endtask

  // After an APB reset every frame's writes up to this one are needed again.
  task automatic restore_config(input int frame);
    for (int f = 0; f <= frame; f++)
      apply_config(f, 1'b0);
  endtask

  // COMMIT
  task automatic commit();
    logic [31:0] seen;
    reg_write(CTRL, ctrl_bits | CTRL_COMMIT);
    reg_read(STATUS, seen);
    if (!seen[0])
      fail("STATUS.BUSY low right after COMMIT");
    wait_register(STATUS, STATUS_BUSY, 32'd0, "commit never completes", seen);
    reg_read(CTRL, seen);
    if (seen[2])
      fail("CTRL.COMMIT reads 1 after BUSY fell");
    for (int i = 0; i < 1024; i++)
      shadow_mirror[i] = held_mirror[i];
  endtask

  // Commit with an access in every step of the handshake. Each held write while
  // BUSY must get PSLVERR and leave the register as it was.
  task automatic commit_with_probes(input logic [11:0] probe);
    logic [31:0] original;
    logic [31:0] flipped;
    logic [31:0] seen;
    logic [31:0] unused;
    logic        error;
    logic        idle_seen;
    int          refused;
    original = held_mirror[probe[11:2]];
    flipped = ~original & field_mask(probe);
    refused = 0;
    idle_seen = 1'b0;
    reg_write(CTRL, ctrl_bits | CTRL_COMMIT);
    for (int i = 0; i < 100; i++) begin
      u_apb.transfer(1'b1, probe, flipped, unused, error);
      if (!error)
        break;
      if (idle_seen)
        fail("held write refused after CTRL.COMMIT read 0");
      refused++;
      u_apb.read_check(probe, original, compare_mask(probe), "held register after refused write");
      reg_read(CTRL, seen);
      idle_seen = !seen[2];
    end
    if (refused == 0)
      fail("held write right after COMMIT was not refused");
    reg_read(STATUS, seen);
    if (seen[0])
      fail("held write accepted while STATUS.BUSY reads 1");
    u_apb.read_check(probe, flipped, compare_mask(probe), "held register after accepted write");
    reg_write(probe, original);
    for (int i = 0; i < 1024; i++)
      shadow_mirror[i] = held_mirror[i];
  endtask

  // BACKGROUND JOBS
  int background = 0;

  task automatic send_pose_background(input logic [127:0] pose);
    background++;
    fork
      begin
        u_pose.send(pose, 20000);
        background--;
      end
    join_none
  endtask

  task automatic wait_background();
    while (background != 0)
      @(negedge clk);
  endtask

  // FRAMES
  logic [127:0] frame_pose_word;
  realtime      frame_done_ns;

  task automatic arm_frame(input int frame);
    logic [31:0] tiles;
    for (int eye = 0; eye < 2; eye++) begin
      logic [11:0] block;
      block = 12'h100 + 12'(eye) * 12'h100;
      u_memory.set_eye(eye, {shadow(block + 12'h14)[7:0], shadow(block + 12'h10)[31:12], 12'd0},
                       shadow(block + 12'h18)[15:0] & 16'hFFE0);
      for (int level = 0; level < 3; level++) begin
        logic [31:0] size;
        logic [31:0] place;
        size = shadow(block + 12'h24 + 12'(level) * 12'h10);
        place = shadow(block + 12'h28 + 12'(level) * 12'h10);
        u_memory.set_layer(eye, level, int'(place[12:0]), int'(place[28:16]),
                           int'(size[11:0]), int'(size[27:16]));
      end
    end
    u_memory.check_layers = 1'b1;
    u_checker.load(case_file($sformatf("expect_%0d.hex", frame)), $sformatf("%s frame %0d", case_name, frame));
    tiles = shadow(TILES);
    if (u_checker.total != 1024 * int'(tiles[6:0]) * int'(tiles[14:8]))
      fail($sformatf("case %s frame %0d: %0d beats for TILES %h", case_name, frame, u_checker.total, tiles));
    frame_pose_word = frame_pose(frame);
  endtask

  // A frame start with two full-width vertex rows to divide is the longest gap
  // between beats, about 11,000 cycles.
  localparam int STALL_LIMIT = 40000;

  task automatic wait_beats(input int unsigned count, input string what);
    int cycles;
    int unsigned seen;
    cycles = 0;
    seen = beats_accepted;
    while (beats_accepted < count && !frame_done) begin
      @(posedge clk);
      cycles++;
      if (beats_accepted != seen) begin
        seen = beats_accepted;
        cycles = 0;
      end
      if (cycles > STALL_LIMIT)
        abort($sformatf("%s: stalled at %0d of %0d beats", what, beats_accepted, count));
    end
  endtask

  task automatic wait_frame();
    wait_beats(beats_expected, "frame");
    frame_done_ns = $realtime;
  endtask

  // Status, frame count and pose time once a frame has completed.
  task automatic check_after_frame(input bit axi_error = 1'b0);
    frames_since_reset++;
    last_pose = frame_pose_word;
    check_idle_status(axi_error);
  endtask

  task automatic check_idle_status(input bit axi_error = 1'b0);
    logic [31:0] seen;
    wait_status(STATUS_IDLE | STATUS_RUNNING, STATUS_IDLE, "idle after frame");
    wait_register(FRAME_COUNT, 32'hFFFF_FFFF, 32'(frames_since_reset), "FRAME_COUNT", seen);
    u_apb.read_check(POSE_TIME_LO, last_pose[95:64], 32'hFFFF_FFFF, "POSE_TIME_LO");
    u_apb.read_check(POSE_TIME_HI, last_pose[127:96], 32'hFFFF_FFFF, "POSE_TIME_HI");
    u_apb.read_check(STATUS, axi_error ? STATUS_AXI_ERROR : 32'd0, STATUS_AXI_ERROR, "STATUS.AXI_ERROR");
  endtask

  // Runs an armed frame whose pose is sent here. RUNNING is read in the middle.
  task automatic run_armed(input bit axi_error = 1'b0, input bit time_error = 1'b0);
    send_pose_background(frame_pose_word);
    if (time_error)
      check_error_time();
    wait_beats(beats_expected / 2, "first half of frame");
    if (!frame_done)
      wait_status(STATUS_RUNNING | STATUS_IDLE, STATUS_RUNNING, "running in mid frame");
    wait_frame();
    wait_background();
    check_after_frame(axi_error);
  endtask

  task automatic run_frame(input int frame, input bit axi_error = 1'b0, input bit time_error = 1'b0);
    apply_config(frame, frame == 0);
    commit();
    set_ctrl(CTRL_ENABLE);
    arm_frame(frame);
    run_armed(axi_error, time_error);
  endtask

  // STATUS DEADLINES
  // The status registers follow the core's word within ten pclk periods. That word
  // changes within four clk cycles of a frame's last beat or an error beat, and after a
  // core reset the reset word is due ten pclk periods after rst_n rises. A read returns
  // a register as it was at the pclk edge that ends its setup phase, so every read whose
  // setup phase ends after the deadline must show the new field. The first such read is
  // placed exactly on that edge, and up to three reads before it, 30 ns apart, measure
  // how early the field showed.
  localparam realtime STATUS_FOLLOW_NS = 10.0 * PCLK_PERIOD_NS;
  localparam int      WORD_CYCLES = 4;
  localparam realtime READ_SPACING_NS = 3.0 * PCLK_PERIOD_NS;
  localparam realtime READ_LEAD_NS = 12.0;  // before the sampling edge, to meet the setup negedge

  realtime pclk_rise_ns = 0.0;        // last rising pclk edge
  realtime sample_ns = 0.0;           // edge that ended the latest setup phase
  realtime error_beat_ns = -1.0;      // first error beat since it was cleared

  always @(posedge pclk) begin
    pclk_rise_ns = $realtime;
    if (apb_psel && !apb_penable)
      sample_ns = $realtime;
  end

  always @(posedge clk)
    if (axi_rvalid && axi_rready && axi_rresp[1] && error_beat_ns < 0.0)
      error_beat_ns = $realtime;

  function automatic realtime first_edge_after(input realtime time_ns);
    return pclk_rise_ns + PCLK_PERIOD_NS * ($floor((time_ns - pclk_rise_ns) / PCLK_PERIOD_NS) + 1.0);
  endfunction

  task automatic read_at(input realtime edge_ns, input logic [11:0] address, output logic [31:0] data);
    if ($realtime < edge_ns - READ_LEAD_NS)
      #(edge_ns - READ_LEAD_NS - $realtime);
    reg_read(address, data);
    if (sample_ns < edge_ns - 0.01 || sample_ns > edge_ns + 0.01)
      fail($sformatf("read of %h sampled at %0.1f ns, it was placed at %0.1f ns", address, sample_ns, edge_ns));
  endtask

  // With poll clear the field is read once, at the first edge past the deadline that
  // can still be reached, because a read before the deadline may show part of an
  // earlier word.
  task automatic read_by_deadline(input realtime event_ns, input realtime deadline_ns,
                                  input logic [11:0] address, input logic [31:0] mask,
                                  input logic [31:0] value, input bit poll, input string what);
    realtime read_edge_ns;
    realtime last_edge_ns;
    realtime before_ns;
    logic [31:0] seen;
    last_edge_ns = first_edge_after(deadline_ns);
    if (last_edge_ns < $realtime + READ_LEAD_NS)
      last_edge_ns = first_edge_after($realtime + READ_LEAD_NS);
    read_edge_ns = last_edge_ns;
    if (poll)
      for (int i = 0; i < 3 && read_edge_ns - READ_SPACING_NS >= $realtime + READ_LEAD_NS &&
                      read_edge_ns - READ_SPACING_NS > event_ns; i++)
        read_edge_ns -= READ_SPACING_NS;
    before_ns = -1.0;
    forever begin
      read_at(read_edge_ns, address, seen);
      if ((seen & mask) == (value & mask))
        break;
      if (read_edge_ns > last_edge_ns - 0.01) begin
        fail($sformatf("%s: %h reads %h in a read sampled %0.1f ns after the event, expected %h under mask %h by %0.1f ns",
                       what, address, seen, read_edge_ns - event_ns, value, mask, deadline_ns - event_ns));
        return;
      end
      before_ns = read_edge_ns - event_ns;
      read_edge_ns += READ_SPACING_NS;
    end
    if (before_ns < 0.0)
      $display("status deadline, %s: shown at %0.1f ns, limit %0.1f ns", what, read_edge_ns - event_ns,
               deadline_ns - event_ns);
    else
      $display("status deadline, %s: shown at %0.1f ns, not at %0.1f ns, limit %0.1f ns", what,
               read_edge_ns - event_ns, before_ns, deadline_ns - event_ns);
  endtask

  // Called at the last beat of a frame with no pose held for the next one. count_first
  // picks which of FRAME_COUNT and RUNNING is read at the deadline edge.
  task automatic check_frame_end_time(input bit count_first);
    realtime beat;
    realtime deadline;
    if (!frame_done || beats_expected < 1024) begin
      fail("frame end not timed: the frame is incomplete");
      return;
    end
    beat = u_checker.last_ns(int'(beats_expected / 1024) - 1);
    deadline = beat + WORD_CYCLES * period_ns + STATUS_FOLLOW_NS;
    for (int i = 0; i < 2; i++)
      if ((i == 0) == count_first)
        read_by_deadline(beat, deadline, FRAME_COUNT, 32'hFFFF_FFFF, 32'(frames_since_reset + 1),
                         i == 0, "FRAME_COUNT after the last beat");
      else
        read_by_deadline(beat, deadline, STATUS, STATUS_RUNNING, 32'd0, i == 0,
                         "RUNNING after the last beat");
  endtask

  // Called after the frame start with AXI_ERROR clear, before any error beat.
  task automatic check_error_time();
    error_beat_ns = -1.0;
    while (error_beat_ns < 0.0 && !frame_done)
      @(posedge clk);
    if (error_beat_ns < 0.0) begin
      fail("AXI_ERROR not timed: the frame had no error beat");
      return;
    end
    read_by_deadline(error_beat_ns, error_beat_ns + WORD_CYCLES * period_ns + STATUS_FOLLOW_NS,
                     STATUS, STATUS_AXI_ERROR, STATUS_AXI_ERROR, 1'b1, "AXI_ERROR after the first error beat");
  endtask

  // The reset word is IDLE alone, with the count and the pose time 0.
  task automatic check_reset_word_time(input realtime release_ns);
    realtime deadline;
    deadline = release_ns + STATUS_FOLLOW_NS;
    read_by_deadline(release_ns, deadline, FRAME_COUNT, 32'hFFFF_FFFF, 32'd0, 1'b1,
                     "FRAME_COUNT after a core reset");
    read_by_deadline(release_ns, deadline, STATUS, STATUS_RUNNING | STATUS_AXI_ERROR | STATUS_IDLE,
                     STATUS_IDLE, 1'b0, "STATUS after a core reset");
    read_by_deadline(release_ns, deadline, POSE_TIME_LO, 32'hFFFF_FFFF, 32'd0, 1'b0,
                     "POSE_TIME_LO after a core reset");
    read_by_deadline(release_ns, deadline, POSE_TIME_HI, 32'hFFFF_FFFF, 32'd0, 1'b0,
                     "POSE_TIME_HI after a core reset");
  endtask

  // THROUGHPUT
  // Tile rows are measured from the first beat of their second tile to their last
  // beat, so that the refill at each tile-row start stays outside the window.
  task automatic measure_rate(output int rate, output realtime from_ns, output realtime to_ns);
    logic [31:0] tiles;
    int columns;
    int rows;
    longint beats;
    longint cycles;
    tiles = shadow(TILES);
    columns = int'(tiles[6:0]);
    rows = int'(tiles[14:8]);
    beats = 0;
    cycles = 0;
    rate = 0;
    from_ns = 0.0;
    to_ns = 0.0;
    if (columns < 2 || !frame_done) begin
      fail("no throughput window: the frame is incomplete or has one tile a row");
      return;
    end
    for (int row = 0; row < rows; row++) begin
      beats += 1024 * (columns - 1);
      cycles += longint'(u_checker.last_cycle(row * columns + columns - 1) -
                         u_checker.first_cycle(row * columns + 1)) + 1;
    end
    rate = int'(2000 * beats / cycles);
    from_ns = u_checker.first_ns(1);
    to_ns = u_checker.last_ns(columns - 1);
  endtask

  // RESETS
  task automatic reset_length(output int cycles);
    cycles = RESET_MIN_CYCLES;
    if ($rtoi(RESET_MIN_NS / period_ns) + 1 > cycles)
      cycles = $rtoi(RESET_MIN_NS / period_ns) + 1;
  endtask

  // Core reset alone at minimum length. ENABLE is cleared while the core is held,
  // because the shadow comes back empty and the pending pose must not start a frame
  // before the commit. A pose is offered in the first cycle after release.
  task automatic core_reset(input logic [127:0] pose, input bit keep_ctrl = 1'b0);
    int taken;
    realtime release_ns;
    @(negedge clk);
    rst_n = 1'b0;
    u_checker.abandon(taken);
    if (!keep_ctrl) begin
      background++;
      fork
        begin
          set_ctrl(32'd0);
          background--;
        end
      join_none
    end
    repeat (reset_cycles) @(negedge clk);
    wait_background();
    rst_n = 1'b1;
    release_ns = $realtime;
    u_pose.send(pose, 2000, 1'b1);
    check_reset_word_time(release_ns);
    frames_since_reset = 0;
    clear_shadow();
  endtask

  // APB reset alone at minimum length, with an access in the first pclk cycle after it.
  task automatic apb_reset();
    logic [31:0] seen;
    @(negedge pclk);
    preset_n = 1'b0;
    repeat (8) @(negedge pclk);
    preset_n = 1'b1;
    u_apb.read(CTRL, seen, 1'b1);
    if (seen[2:0] != 3'd0)
      fail($sformatf("CTRL reads %h right after APB reset", seen));
    clear_held();
    ctrl_bits = 32'd0;
  endtask

  // Both resets asserted together and released within one pclk period.
  task automatic both_reset(input logic [127:0] pose);
    int taken;
    logic [31:0] seen;
    realtime release_ns;
    @(negedge clk);
    rst_n = 1'b0;
    preset_n = 1'b0;
    u_checker.abandon(taken);
    repeat (reset_cycles) @(negedge clk);
    fork
      begin
        rst_n = 1'b1;
        release_ns = $realtime;
        u_pose.send(pose, 2000, 1'b1);
      end
      begin
        @(negedge pclk);
        preset_n = 1'b1;
        u_apb.read(CTRL, seen, 1'b1);
        if (seen[2:0] != 3'd0)
          fail($sformatf("CTRL reads %h right after both resets", seen));
      end
    join
    check_reset_word_time(release_ns);
    frames_since_reset = 0;
    clear_held();
    clear_shadow();
    ctrl_bits = 32'd0;
  endtask

  task automatic initial_reset();
    reset_length(reset_cycles);
    #0.1;
    rst_n = 1'b0;
    preset_n = 1'b0;
    repeat (reset_cycles) @(negedge clk);
    #(RESET_MIN_NS * 1ns);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    preset_n = 1'b1;
    repeat (4) @(negedge pclk);
    clear_held();
    clear_shadow();
    wait_status(STATUS_IDLE | STATUS_RUNNING | STATUS_BUSY | STATUS_AXI_ERROR, STATUS_IDLE,
                "idle after reset");
  endtask

  // Quiet interval: no read request and no pixel may appear.
  task automatic expect_quiet(input int cycles, input string what);
    int unsigned bursts;
    bursts = burst_count;
    u_memory.quiet = 1'b1;
    repeat (cycles) begin
      @(posedge clk);
      if (axi_arvalid || pix_valid) begin
        fail($sformatf("%s: arvalid %b pix_valid %b", what, axi_arvalid, pix_valid));
        break;
      end
    end
    u_memory.quiet = 1'b0;
    if (burst_count != bursts)
      fail($sformatf("%s: %0d bursts issued", what, burst_count - bursts));
  endtask

  // STOP in mid frame: the tile in progress completes and the drain ends in IDLE.
  task automatic stop_frame(input int unsigned point);
    int unsigned taken;
    wait_beats(point, "stop point");
    set_ctrl(ctrl_bits | CTRL_STOP);
    wait_status(STATUS_IDLE | STATUS_RUNNING, STATUS_IDLE, "idle after STOP");
    wait_background();
    u_checker.abandon(taken);
    if (taken % 1024 != 0)
      fail($sformatf("STOP left %0d beats, not a whole tile", taken));
    if (point + 2048 <= beats_expected && taken >= beats_expected)
      fail("STOP did not end the frame early");
    if (outstanding != 0)
      fail($sformatf("IDLE with %0d bursts outstanding", outstanding));
    u_apb.read_check(FRAME_COUNT, 32'(frames_since_reset), 32'hFFFF_FFFF, "FRAME_COUNT after STOP");
    expect_quiet(300, "after STOP");
  endtask

  // RUNS
  task automatic standard_run(input string name);
    load_case(name);
    for (int f = 0; f < frame_total; f++)
      run_frame(f);
  endtask

  task automatic run_workload();
    int rate;
    realtime from_ns;
    realtime to_ns;
    load_case("workload");
    run_frame(0);
    measure_rate(rate, from_ns, to_ns);
    $display("FIGURE hit_pixels_per_kcycle %0d", rate);
    $display("FIGURE workload_from_ns %0d", $rtoi(from_ns));
    $display("FIGURE workload_to_ns %0d", $rtoi(to_ns));
    if (rate < 1980)
      fail($sformatf("workload rate %0d pixels per kcycle, below 1980", rate));
  endtask

  // Fill rate at a short fabric latency, then the fetch rate near and at the longest latency
  // that still keeps the full-resolution rate, then a fabric too slow for any rate.
  task automatic run_fillrate();
    int latencies [2] = '{400, 410};
    int rate;
    realtime from_ns;
    realtime to_ns;
    load_case("fillrate");
    u_memory.set_latency(24, 24);
    run_frame(0);
    measure_rate(rate, from_ns, to_ns);
    $display("FIGURE fillrate_pixels_per_kcycle %0d", rate);
    if (rate < 1980)
      fail($sformatf("fill-rate run at %0d pixels per kcycle, below 1980", rate));

    load_case("latency");
    foreach (latencies[i]) begin
      u_memory.set_latency(latencies[i], latencies[i]);
      run_frame(0);
      measure_rate(rate, from_ns, to_ns);
      $display("FIGURE latency_%0d_pixels_per_kcycle %0d", latencies[i], rate);
      if (rate < 1980)
        fail($sformatf("rate at a fabric latency of %0d cycles is %0d pixels per kcycle, below 1980",
                       latencies[i], rate));
    end

    // One beat in 16 cycles, for eye 0 alone, so every pixel waits for its word pairs. The last
    // pixel of each of the first seven output rows reads pair slots 3 and 4 in row slots 41 to 47,
    // and pair 4 arrives in the row's second burst. A hit check that passes on pair 3 alone reads
    // an earlier frame's data there.
    load_case("slowfill");
    u_memory.set_latency(40, 40);
    u_memory.rvalid_mode = 3;
    u_memory.beat_gap = 16;
    run_frame(0);
    u_memory.rvalid_mode = 0;
    u_memory.beat_gap = 8;
  endtask

  // Busy from the pose to the last beat, then idle so that busy is 55.6% of the time.
  task automatic run_load90();
    realtime start_ns;
    realtime pose_ns;
    realtime next_ns;
    realtime busy_ns;
    load_case("load90");
    start_ns = 0.0;
    next_ns = 0.0;
    busy_ns = 0.0;
    for (int f = 0; f < frame_total; f++) begin
      apply_config(f, 1'b0);
      commit();
      set_ctrl(CTRL_ENABLE);
      arm_frame(f);
      if ($realtime < next_ns)
        #(next_ns - $realtime);
      else if (f > 0)
        fail("load90: configuration took longer than the idle gap");
      pose_ns = $realtime;
      if (f == 0)
        start_ns = pose_ns;
      run_armed();
      busy_ns += frame_done_ns - pose_ns;
      next_ns = frame_done_ns + (frame_done_ns - pose_ns) * (1.0 - 0.556) / 0.556;
    end
    if ($realtime < next_ns)
      #(next_ns - $realtime);
    else
      fail("load90: status checks took longer than the idle gap");
    $display("load90 busy fraction %0.3f", busy_ns / ($realtime - start_ns));
    $display("FIGURE load90_from_ns %0d", $rtoi(start_ns));
    $display("FIGURE load90_to_ns %0d", $rtoi($realtime));
  endtask

  task automatic run_idle();
    realtime from_ns;
    load_case("workload");
    apply_config(0);
    commit();
    set_ctrl(CTRL_ENABLE);
    from_ns = $realtime;
    expect_quiet($rtoi(20000.0 / period_ns), "idle");
    $display("FIGURE idle_from_ns %0d", $rtoi(from_ns));
    $display("FIGURE idle_to_ns %0d", $rtoi($realtime));
    if (!pose_ready)
      fail("pose_ready low in idle");
    if (u_checker.accepted != 0 || beat_count != 0)
      fail("traffic in idle");
    u_apb.read_check(STATUS, STATUS_IDLE, 32'hF, "STATUS in idle");
    u_apb.read_check(FRAME_COUNT, 32'd0, 32'hFFFF_FFFF, "FRAME_COUNT in idle");
  endtask

  task automatic run_backpressure();
    load_case("backpressure");
    u_memory.set_latency(20, 80);
    u_memory.arready_percent = 50;
    ready_mode = 1;
    u_memory.rvalid_mode = 1;
    run_frame(0);
    ready_mode = 2;
    u_memory.rvalid_mode = 2;
    u_memory.spike_percent = 4;
    u_memory.spike_min = 150;
    u_memory.spike_max = 400;
    run_frame(1);
  endtask

  // Late bursts while footprints sit at every word offset.
  task automatic run_offsets();
    u_memory.set_latency(20, 80);
    u_memory.spike_percent = 5;
    u_memory.spike_min = 150;
    u_memory.spike_max = 400;
    standard_run("offsets");
  endtask

  // Scan mode hands preset_n straight to the APB side, so an access in the first
  // pclk cycle after it rises completes without a wait state.
  task automatic scan_mode_apb_reset();
    logic [31:0] seen;
    scan_mode = 1'b1;
    u_apb.reset_wait_limit = 0;
    @(negedge pclk);
    preset_n = 1'b0;
    repeat (8) @(negedge pclk);
    preset_n = 1'b1;
    u_apb.read(CTRL, seen, 1'b1);
    u_apb.reset_wait_limit = 2;
    scan_mode = 1'b0;
    clear_held();
    ctrl_bits = 32'd0;
  endtask

  // Each frame stops in tile (1, 0), which reuses the window slots of the tile before it.
  task automatic run_alias();
    logic [31:0] tiles;
    u_memory.set_latency(20, 60);
    u_memory.spike_percent = 6;
    u_memory.spike_min = 200;
    u_memory.spike_max = 500;
    load_case("alias");
    for (int f = 0; f < frame_total; f++) begin
      apply_config(f);
      commit();
      set_ctrl(CTRL_ENABLE);
      arm_frame(f);
      send_pose_background(frame_pose_word);
      tiles = shadow(TILES);
      stop_frame(1024 * int'(tiles[6:0]) + 768);
      set_ctrl(CTRL_ENABLE);
    end
    u_memory.set_latency(40, 40);
    u_memory.spike_percent = 0;
    stop_before_first_tile();
  endtask

  // Read responses. EXOKAY leaves AXI_ERROR clear, SLVERR and DECERR set it, and it holds
  // until a core reset.
  task automatic run_axierr();
    int unsigned errors_before;

    // EXOKAY on some beats, then on every beat
    load_case("status");
    apply_config(0);
    commit();
    set_ctrl(CTRL_ENABLE);
    u_memory.exokay_percent = 10;
    arm_frame(0);
    run_armed();
    if (u_memory.exokay_beats == 0)
      fail("no EXOKAY beat was returned");
    u_apb.read_check(STATUS, STATUS_IDLE, 32'hF, "STATUS after EXOKAY beats");
    u_memory.exokay_percent = 100;
    arm_frame(1);
    run_armed();
    u_apb.read_check(STATUS, STATUS_IDLE, 32'hF, "STATUS after a frame of EXOKAY beats");
    u_memory.exokay_percent = 0;

    // SLVERR in the first frame only, and the second frame leaves AXI_ERROR set
    load_case("backpressure");
    u_memory.set_latency(20, 80);
    u_memory.arready_percent = 50;
    u_memory.error_percent = 4;
    run_frame(0, 1'b1, 1'b1);
    if (error_beats == 0)
      fail("no error beat was returned");
    u_memory.error_percent = 0;
    run_frame(1, 1'b1);
    u_apb.read_check(STATUS, STATUS_AXI_ERROR, STATUS_AXI_ERROR, "STATUS.AXI_ERROR stays set");

    // DECERR alone after a core reset
    load_case("status");
    core_reset(frame_pose(2));
    apply_config(0);
    u_memory.set_latency(40, 40);
    u_memory.arready_percent = 100;
    u_memory.error_response = 2'd3;
    u_memory.error_percent = 3;
    errors_before = error_beats;
    rerun_after_core_reset(2, 1'b1, 1'b1);
    if (error_beats == errors_before)
      fail("no DECERR beat was returned");
    u_apb.read_check(STATUS, STATUS_IDLE | STATUS_AXI_ERROR, 32'hF, "STATUS after DECERR beats");
    u_memory.error_percent = 0;
  endtask

  // Core reset scenarios, each ending with a checked rerun of the frame.
  task automatic rerun_after_core_reset(input int frame, input bit axi_error = 1'b0,
                                        input bit time_error = 1'b0);
    logic [31:0] seen;
    wait_register(FRAME_COUNT, 32'hFFFF_FFFF, 32'd0, "FRAME_COUNT after core reset", seen);
    wait_status(STATUS_AXI_ERROR | STATUS_RUNNING, 32'd0, "status after core reset");
    commit();
    arm_frame(frame);
    set_ctrl(CTRL_ENABLE);
    if (time_error)
      check_error_time();
    wait_frame();
    check_after_frame(axi_error);
  endtask

  task automatic start_frame(input int frame);
    arm_frame(frame);
    send_pose_background(frame_pose_word);
  endtask

  task automatic run_resets();
    int frame;
    logic [127:0] pose;
    load_case("resets");
    frame = 0;
    apply_config(frame);

    // core reset in idle
    core_reset(frame_pose(frame));
    rerun_after_core_reset(frame);

    // core reset in mid tile
    start_frame(frame);
    wait_beats(1 + $urandom % 3072, "mid-tile reset point");
    wait_background();
    core_reset(frame_pose_word);
    rerun_after_core_reset(frame);

    // core reset during a miss, after the first request
    start_frame(frame);
    begin
      int unsigned base;
      base = burst_count;
      while (burst_count <= base)
        @(posedge clk);
    end
    repeat ($urandom % 24) @(negedge clk);
    wait_background();
    core_reset(frame_pose_word);
    rerun_after_core_reset(frame);

    // core reset during a fill
    start_frame(frame);
    begin
      int unsigned base;
      int unsigned point;
      base = beat_count;
      point = 1 + $urandom % 64;
      while (beat_count < base + point)
        @(posedge clk);
    end
    wait_background();
    core_reset(frame_pose_word);

    // the rerun carries an APB reset alone and completes with its shadow
    wait_status(STATUS_AXI_ERROR | STATUS_RUNNING, 32'd0, "status after core reset");
    commit();
    arm_frame(frame);
    set_ctrl(CTRL_ENABLE);
    wait_beats(beats_expected / 4, "APB reset point");
    apb_reset();
    for (int i = 0; i < 12'h130; i += 4)
      if (is_held(12'(i)))
        u_apb.read_check(12'(i), 32'd0, 32'hFFFF_FFFF, "held register after APB reset");
    wait_frame();
    check_after_frame();
    restore_config(frame);
    commit();
    set_ctrl(CTRL_ENABLE);

    // both resets together
    start_frame(frame);
    wait_beats(1 + $urandom % 2048, "double reset point");
    wait_background();
    both_reset(frame_pose_word);
    restore_config(frame);
    rerun_after_core_reset(frame);

    // stop, drain, then the core reset alone with STOP still set
    start_frame(frame);
    stop_frame(1 + $urandom % 2048);
    core_reset(~frame_pose_word, 1'b1);

    // two poses while stopped: the newest is taken when the frame starts
    pose = frame_pose(frame);
    u_pose.send(pose, 2000);
    @(posedge clk);
    if (pose_ready)
      fail("pose_ready high with two poses held");
    repeat (4) @(posedge clk);
    if (!pose_ready)
      fail("pose_ready stays low with two poses held");
    expect_quiet(300, "STOP set after core reset");
    commit();
    arm_frame(frame);
    set_ctrl(CTRL_ENABLE);
    wait_frame();
    check_after_frame();

    // reset synchronizer bypass in scan mode
    scan_mode_apb_reset();

    sweep_apb_release();
  endtask

  // Register map after reset.
  task automatic check_register_map();
    logic [11:0] unmapped [8] = '{12'h014, 12'h01C, 12'h030, 12'h0FC, 12'h12C, 12'h150, 12'h23C, 12'hFFC};
    logic [11:0] read_only [4] = '{STATUS, FRAME_COUNT, POSE_TIME_LO, POSE_TIME_HI};
    logic [31:0] seen;
    for (int i = 0; i < 12'h300; i += 4)
      if (is_held(12'(i)))
        u_apb.read_check(12'(i), 32'd0, 32'hFFFF_FFFF, "held register after reset");
    u_apb.read_check(CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL after reset");
    u_apb.read_check(FRAME_COUNT, 32'd0, 32'hFFFF_FFFF, "FRAME_COUNT after reset");
    u_apb.read_check(POSE_TIME_LO, 32'd0, 32'hFFFF_FFFF, "POSE_TIME_LO after reset");
    u_apb.read_check(POSE_TIME_HI, 32'd0, 32'hFFFF_FFFF, "POSE_TIME_HI after reset");
    for (int i = 0; i < 12'h300; i += 4)
      if (is_held(12'(i))) begin
        u_apb.write(12'(i), 32'hFFFF_FFFF);
        u_apb.read_check(12'(i), field_mask(12'(i)), compare_mask(12'(i)), "held register all ones");
        u_apb.write(12'(i), 32'd0);
      end
    foreach (read_only[i]) begin
      reg_read(read_only[i], seen);
      u_apb.write(read_only[i], ~seen, 1'b1);
      u_apb.read_check(read_only[i], seen, 32'hFFFF_FFF7, "read-only register after write");
    end
    foreach (unmapped[i]) begin
      u_apb.write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
      u_apb.read_check(unmapped[i], 32'd0, 32'hFFFF_FFFF, "unmapped offset");
    end
    u_apb.write(CTRL, CTRL_ENABLE | CTRL_STOP);
    u_apb.read_check(CTRL, CTRL_ENABLE | CTRL_STOP, 32'h7, "CTRL bits");
    u_apb.write(CTRL, 32'd0);
    u_apb.read_check(CTRL, 32'd0, 32'h7, "CTRL cleared");
  endtask

  task automatic run_commit();
    logic [127:0] pose;
    load_case("commit");
    check_register_map();

    // commit with no frame, probing every step
    apply_config(0);
    commit_with_probes(12'h11C);
    set_ctrl(CTRL_ENABLE);

    // commit during a frame: frame 0 keeps configuration A
    arm_frame(0);
    send_pose_background(frame_pose_word);
    wait_beats(beats_expected / 4, "commit point");
    apply_config(1);
    reg_write(CTRL, ctrl_bits | CTRL_COMMIT);
    for (int i = 0; i < 4 && !frame_done; i++) begin
      u_apb.write(12'h11C, ~held_mirror[12'h11C / 4], 1'b1);
      u_apb.read_check(STATUS, STATUS_BUSY | STATUS_RUNNING, STATUS_BUSY | STATUS_RUNNING,
                       "BUSY while the frame runs");
    end
    wait_frame();
    check_frame_end_time(1'b1);
    wait_background();
    check_after_frame();
    wait_status(STATUS_BUSY, 32'd0, "commit after the frame");
    u_apb.read_check(12'h11C, held_mirror[12'h11C / 4], compare_mask(12'h11C), "held register kept");
    for (int i = 0; i < 1024; i++)
      shadow_mirror[i] = held_mirror[i];

    // commit while the core is held in reset
    pose = frame_pose(1);
    set_ctrl(32'd0);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (reset_cycles) @(negedge clk);
    reg_write(CTRL, CTRL_COMMIT);
    u_apb.read_check(STATUS, STATUS_BUSY, STATUS_BUSY, "BUSY with the core in reset");
    repeat (reset_cycles) @(negedge clk);
    u_apb.read_check(STATUS, STATUS_BUSY, STATUS_BUSY, "BUSY before core reset release");
    @(negedge clk);
    rst_n = 1'b1;
    u_pose.send(pose, 2000, 1'b1);
    frames_since_reset = 0;
    wait_status(STATUS_BUSY, 32'd0, "commit made in core reset");
    for (int i = 0; i < 1024; i++)
      shadow_mirror[i] = held_mirror[i];

    // APB reset alone at each step of the handshake
    for (int step = 0; step < 9; step++) begin
      reg_write(CTRL, CTRL_COMMIT);
      repeat (step) @(negedge pclk);
      apb_reset();
      restore_config(1);
      commit();
    end

    // frame 1: configuration B, same pose, no stale window data; beats arrive one
    // in eight cycles, so a pair whose second word is late must still miss
    u_memory.rvalid_mode = 3;
    arm_frame(1);
    set_ctrl(CTRL_ENABLE);
    wait_frame();
    check_frame_end_time(1'b0);
    check_after_frame();
    u_memory.rvalid_mode = 0;

    watch_status_snapshots();
  endtask

  // STOP BEFORE THE FIRST TILE
  // A clk event lead cycles after a falling pclk edge starts the frame, and STOP is written
  // a fixed number of pclk cycles after the same edge. Each step of lead then moves STOP one
  // clk cycle earlier in the frame, where a STOP timed by pclk alone moves in steps of ten.
  // While the grid forms the rotation matrix, a STOP is hardest in about one cycle of ten, so
  // each window spans twelve leads.
  localparam int POSE_STOP_PCLK = 12; // pclk cycles from the reference edge to the STOP write
  localparam int BEAT_STOP_PCLK = 13; // the last beat starts the frame some cycles after pix_ready
  localparam int LEADS = 12;

  // The reference edge is taken at one clk phase, away from the phases at which the pose,
  // pix_ready or the STOP crossing would slip by a cycle. Otherwise two leads can land on
  // the same cycle and the cycle between them is never tried.
  localparam realtime PHASE_MIN_NS = 0.28;  // after a rising clk edge
  localparam realtime PHASE_MAX_NS = 0.44;

  task automatic stop_from_edge(input bit hold_beats, input int lead, input int stop_pclk,
                                input logic [127:0] pose);
    do
      @(negedge pclk);
    while ($realtime - clk_rise_ns < PHASE_MIN_NS || $realtime - clk_rise_ns >= PHASE_MAX_NS);
    fork
      begin
        repeat (stop_pclk) @(negedge pclk);
        set_ctrl(CTRL_ENABLE | CTRL_STOP);
      end
      begin
        repeat (lead) @(negedge clk);
        if (hold_beats)
          pix_ready = 1'b1;
        else
          u_pose.send(pose, 100);
      end
    join
  endtask

  // Holds the last beats of the armed frame in the output buffer.
  task automatic hold_last_beats();
    int unsigned remaining;
    wait_beats(beats_expected - 4, "last beats");
    @(negedge clk);
    ready_mode = 3;
    pix_ready = 1'b0;
    repeat (100) @(negedge clk);
    remaining = beats_expected - beats_accepted;
    if (remaining == 0 || remaining > 4 || !pix_valid)
      abort($sformatf("%0d beats held, pix_valid %b", remaining, pix_valid));
  endtask

  // The stopped frame is armed in the checker, because a late STOP may still leave it
  // whole tiles. Returns whether it took its pose and ended with no tile.
  task automatic check_stopped(input logic [127:0] pose, output bit empty);
    logic [31:0] seen;
    int unsigned taken;
    empty = 1'b0;
    repeat (12) @(negedge pclk);
    wait_status(STATUS_IDLE | STATUS_RUNNING, STATUS_IDLE, "idle after STOP");
    u_checker.abandon(taken);
    if (taken % 1024 != 0)
      fail($sformatf("STOP left %0d beats, not a whole tile", taken));
    if (outstanding != 0)
      fail($sformatf("IDLE with %0d bursts outstanding", outstanding));
    u_apb.read_check(FRAME_COUNT, 32'(frames_since_reset), 32'hFFFF_FFFF, "FRAME_COUNT after STOP");
    reg_read(POSE_TIME_LO, seen);
    if (seen == pose[95:64]) begin
      empty = taken == 0;
      last_pose = pose;
    end else if (seen != last_pose[95:64]) begin
      fail($sformatf("POSE_TIME_LO reads %h after STOP, expected %h or %h",
                     seen, pose[95:64], last_pose[95:64]));
    end
    expect_quiet(100, "STOP set");
  endtask

  task automatic run_fresh_frame(input int frame);
    set_ctrl(32'd0);
    arm_frame(frame);
    u_pose.send(frame_pose_word, 100);
    set_ctrl(CTRL_ENABLE);
    wait_frame();
    check_after_frame();
  endtask

  // Every stop is followed by a checked frame with another pose.
  task automatic stop_before_first_tile();
    logic [127:0] stopped_pose;
    logic [127:0] checked_pose;
    bit empty;
    int empty_stops;
    load_case("stopstart");
    apply_config(0);
    commit();
    stopped_pose = frame_pose(0);
    checked_pose = frame_pose(1);

    // frame start set by the pose, with ENABLE set
    empty_stops = 0;
    for (int lead = 0; lead < LEADS; lead++) begin
      set_ctrl(CTRL_ENABLE);
      arm_frame(0);
      stop_from_edge(1'b0, lead, POSE_STOP_PCLK, stopped_pose);
      check_stopped(stopped_pose, empty);
      empty_stops += int'(empty);
      run_fresh_frame(1);
    end
    $display("stop before the first tile: %0d of %0d frames started by the pose ended with no tile",
             empty_stops, LEADS);
    if (empty_stops == 0)
      fail("no frame started by the pose was stopped before its first tile");

    // frame start set by the last beat of the frame before, with the next pose held
    set_ctrl(32'd0);
    empty_stops = 0;
    for (int lead = 0; lead < LEADS; lead++) begin
      arm_frame(1);
      u_pose.send(checked_pose, 100);
      set_ctrl(CTRL_ENABLE);
      wait_beats(beats_expected / 2, "first half of frame");
      u_pose.send(stopped_pose, 100);
      hold_last_beats();
      fork
        stop_from_edge(1'b1, lead, BEAT_STOP_PCLK, stopped_pose);
        begin
          wait_frame();
          ready_mode = 0;
          frames_since_reset++;
          last_pose = checked_pose;
          arm_frame(0);
        end
      join
      check_stopped(stopped_pose, empty);
      empty_stops += int'(empty);
      set_ctrl(32'd0);
    end
    run_fresh_frame(1);
    $display("stop before the first tile: %0d of %0d frames started by the last beat ended with no tile",
             empty_stops, LEADS);
    if (empty_stops == 0)
      fail("no frame started by the last beat was stopped before its first tile");
  endtask

  // STATUS SNAPSHOTS
  // Each read is a snapshot of its own, so reads are only checked for order: once a read
  // shows that the frame has started or ended, no later read may show an earlier state.
  task automatic watch_frame(input bit every_field, input logic [127:0] previous_pose,
                             input logic [127:0] pose);
    logic [11:0] fields [4] = '{STATUS, FRAME_COUNT, POSE_TIME_LO, POSE_TIME_HI};
    logic [11:0] address;
    logic [31:0] seen;
    logic [31:0] old_time;
    logic [31:0] new_time;
    bit started;
    bit ended;
    bit idle_at_end;
    int reads;
    started = 1'b0;
    ended = 1'b0;
    idle_at_end = 1'b0;
    reads = 0;
    while (!idle_at_end) begin
      if (reads == POLL_LIMIT)
        abort("frame end never seen in STATUS");
      address = every_field ? fields[reads % 4] : STATUS;
      reg_read(address, seen);
      reads++;
      case (address)
        STATUS: begin
          if (seen[1] && seen[3])
            fail($sformatf("STATUS reads %h, RUNNING and IDLE together", seen));
          if (seen[0] || seen[2])
            fail($sformatf("STATUS reads %h with BUSY or AXI_ERROR", seen));
          if (seen[1] && ended)
            fail($sformatf("STATUS reads %h after a read showed the frame ended", seen));
          if (seen[1])
            started = 1'b1;
          if (seen[3] && !seen[1] && started)
            ended = 1'b1;
          idle_at_end = ended && seen[3];
        end
        FRAME_COUNT: begin
          if (seen == 32'(frames_since_reset + 1)) begin
            started = 1'b1;
            ended = 1'b1;
          end else if (seen != 32'(frames_since_reset) || ended) begin
            fail($sformatf("FRAME_COUNT reads %0d with %0d frames done and the frame %s",
                           seen, frames_since_reset, ended ? "ended" : "not ended"));
          end
        end
        default: begin
          old_time = address == POSE_TIME_LO ? previous_pose[95:64] : previous_pose[127:96];
          new_time = address == POSE_TIME_LO ? pose[95:64] : pose[127:96];
          if (seen == new_time)
            started = 1'b1;
          else if (seen != old_time || started)
            fail($sformatf("pose time (%h) reads %h, the earlier frame's is %h and this frame's %h%s",
                           address, seen, old_time, new_time, started ? ", frame started" : ""));
        end
      endcase
    end
  endtask

  // Every frame starts at the ENABLE write, with its pose already held. STATUS is read
  // alone for the first four starts, then all four fields in turn.
  task automatic watch_status_snapshots();
    int frame;
    logic [127:0] previous_pose;
    load_case("status");
    apply_config(0);
    commit();
    for (int start = 0; start < 8; start++) begin
      frame = start % frame_total;
      previous_pose = last_pose;
      set_ctrl(32'd0);
      arm_frame(frame);
      u_pose.send(frame_pose_word, 100);
      set_ctrl(CTRL_ENABLE);
      watch_frame(start >= 4, previous_pose, frame_pose_word);
      wait_frame();
      check_after_frame();
    end
  endtask

  // STATUS COPY AT AN APB RESET RELEASE
  // A word reaches the pclk copy at the third pclk edge after the core sends it at the
  // earliest, and a read returns the copy as it was at its sampling edge, one pclk period
  // before it completes. A read that returns the count of a frame must therefore complete at
  // least four pclk periods after the last beat of that frame was accepted.
  localparam realtime COPY_DELAY_NS = 4.0 * PCLK_PERIOD_NS;
  localparam int APB_RESET_PCLK = 8;

  realtime beat_ns = 0.0;             // acceptance of the latest pixel beat
  realtime access_ns = 0.0;           // completing edge of the latest APB access

  always @(posedge clk)
    if (pix_valid && pix_ready)
      beat_ns = $realtime;

  always @(posedge pclk)
    if (apb_psel && apb_penable && apb_pready)
      access_ns = $realtime;

  // A FRAME_COUNT read waits through an APB reset while the last beat of a frame moves across
  // the release, in clk steps over the pclk period where the new count stops arriving in time
  // and in four-cycle steps after it. The next pose is held meanwhile, and its frame starts at
  // the ENABLE write after the checks.
  task automatic sweep_apb_release();
    logic [31:0] seen;
    realtime read_ns;
    realtime shortest;
    int frame;
    int counted;
    int tries;
    load_case("status");
    apply_config(0);
    commit();
    frame = 0;
    arm_frame(frame);
    u_pose.send(frame_pose_word, 100);
    set_ctrl(CTRL_ENABLE);
    shortest = 0.0;
    counted = 0;
    tries = 0;
    for (int offset = -12; offset <= 14; offset += offset < -2 ? 1 : 4) begin
      int unsigned remaining;
      realtime elapsed;
      wait_beats(beats_expected / 2, "first half of frame");
      u_pose.send(frame_pose((frame + 1) % frame_total), 100);
      hold_last_beats();
      remaining = beats_expected - beats_accepted;
      @(negedge pclk);
      preset_n = 1'b0;
      fork
        begin
          repeat (APB_RESET_PCLK) @(negedge pclk);
          preset_n = 1'b1;
          u_apb.read(FRAME_COUNT, seen, 1'b1);
          read_ns = access_ns;
        end
        begin
          repeat ($rtoi(APB_RESET_PCLK * PCLK_PERIOD_NS / period_ns) + offset - int'(remaining))
            @(negedge clk);
          pix_ready = 1'b1;
          ready_mode = 0;
        end
      join
      wait_frame();
      tries++;
      elapsed = read_ns - beat_ns;
      if (seen == 32'(frames_since_reset + 1)) begin
        if (counted == 0 || elapsed < shortest)
          shortest = elapsed;
        counted++;
        if (elapsed < COPY_DELAY_NS)
          fail($sformatf("FRAME_COUNT read through an APB reset returns the new count %0.1f ns %s",
                         elapsed, "after the last beat"));
      end else if (seen != 32'(frames_since_reset)) begin
        fail($sformatf("FRAME_COUNT read through an APB reset returns %0d with %0d frames done",
                       seen, frames_since_reset));
      end
      frames_since_reset++;
      last_pose = frame_pose_word;
      clear_held();
      ctrl_bits = 32'd0;
      u_apb.read_check(CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL after APB reset");
      check_idle_status();
      frame = (frame + 1) % frame_total;
      arm_frame(frame);
      set_ctrl(CTRL_ENABLE);
    end
    wait_frame();
    check_after_frame();
    $display("APB reset release: %0d of %0d reads returned the new count, the earliest %0.1f ns %s",
             counted, tries, shortest, "after the last beat");
    if (counted == 0)
      fail("no read through an APB reset returned the new count");
  endtask

  // MAIN
  real   watchdog_us = 400.0;
  bit    watchdog_armed = 1'b0;

  initial begin
    wait (watchdog_armed);
    #(watchdog_us * 1us);
    $display("BENCH FAIL watchdog: %s still running after %0.0f us", test_name, watchdog_us);
    $finish;
  end

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + int'(test_name[i]);
    void'($urandom(seed));
    clear_held();
    clear_shadow();

    // about two and a half times the simulated time of a passing run
    case (test_name)
      "offsets":             watchdog_us = 200.0;
      "resets":              watchdog_us = 270.0;
      "alias":               watchdog_us = 360.0;
      "limits":              watchdog_us = 350.0;
      "fullwidth":           watchdog_us = 420.0;
      "backpressure":        watchdog_us = 100.0;
      "commit":              watchdog_us = 160.0;
      "workload", "load90":  watchdog_us = 90.0;
      "fillrate":            watchdog_us = 115.0;
      "axierr":              watchdog_us = 75.0;
      default:               watchdog_us = 60.0;
    endcase
    watchdog_armed = 1'b1;

    initial_reset();
    case (test_name)
      "workload":     run_workload();
      "load90":       run_load90();
      "idle":         run_idle();
      "backpressure": run_backpressure();
      "fillrate":     run_fillrate();
      "offsets":      run_offsets();
      "alias":        run_alias();
      "resets":       run_resets();
      "commit":       run_commit();
      "limits":       standard_run("limits");
      "fullwidth":    standard_run("fullwidth");
      "axierr":       run_axierr();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    if (test_name != "axierr")
      u_apb.read_check(STATUS, 32'd0, STATUS_AXI_ERROR, "STATUS.AXI_ERROR at the end");
    if (error_total() != 0)
      $display("BENCH FAIL %s: %0d errors", test_name, error_total());
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
