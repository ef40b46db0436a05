// APB register file with the held configuration and the pclk side of both crossings.
module atw_apb_regs
  import atw_pkg::*;
(
  input  logic        pclk,
  input  logic        preset_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output config_t     held,
  output logic        enable,
  output logic        stop,
  output logic        commit_req,
  input  logic        commit_ack_async,
  input  logic        status_req_async,
  output logic        status_ack,
  input  status_t     status_async
);

  // REGISTER MAP
  localparam logic [11:0] CTRL_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] FRAME_COUNT_ADDRESS = 12'h008;
  localparam logic [11:0] POSE_TIME_LO_ADDRESS = 12'h00C;
  localparam logic [11:0] POSE_TIME_HI_ADDRESS = 12'h010;

  // Held registers are numbered 0 to 3 for the panel, then 17 for each eye:
  // eight eye registers followed by three registers for each level.
  localparam int HELD_REGISTERS = 38;
  localparam int EYE_FIRST = 4;
  localparam int EYE_REGISTERS = 17;
  localparam int LEVEL_FIRST = 8;

  function automatic logic [11:0] held_address(int index);
    int eye = (index - EYE_FIRST) / EYE_REGISTERS;
    int slot = (index - EYE_FIRST) % EYE_REGISTERS;
    int level = (slot - LEVEL_FIRST) / 3;
    int word = (slot - LEVEL_FIRST) % 3;
    if (index < EYE_FIRST) return 12'(32'h020 + 4 * index);
    if (slot < LEVEL_FIRST) return 12'(32'h100 + 256 * eye + 4 * slot);
    return 12'(32'h120 + 256 * eye + 16 * level + 4 * word);
  endfunction

  function automatic logic [31:0] held_mask(int index);
    int slot = (index - EYE_FIRST) % EYE_REGISTERS;
    if (index == 0) return 32'h0000_7F7F;
    if (index < EYE_FIRST) return 32'h0000_FFFF;
    case (slot)
      0, 1: return 32'h003F_FFFF;
      2: return 32'h0000_FFFF;
      3: return 32'hFFFF_FFFF;
      4: return 32'hFFFF_F000;
      5: return 32'h0000_00FF;
      6: return 32'h0000_FFE0;
      7: return 32'h3FFF_FFFF;
      default: return (slot - LEVEL_FIRST) % 3 == 1 ? 32'h0FFF_0FFF : 32'h1FFF_1FFF;
    endcase
  endfunction

  // ACCESS DECODE
  logic setup;
  logic write_setup;
  logic busy;
  logic ctrl_hit;
  logic read_only_hit;
  logic held_hit;
  logic [HELD_REGISTERS-1:0] held_select;
  logic [HELD_REGISTERS-1:0][31:0] held_word;
  logic [31:0] held_read;

  // An access phase still waiting for pready counts as a setup, so a setup
  // edge missed while the reset synchronizer releases only adds a wait state.
  assign setup = apb_psel && (!apb_penable || !apb_pready);
  assign write_setup = setup && apb_pwrite;

  assign ctrl_hit = apb_paddr == CTRL_ADDRESS;
  assign read_only_hit = apb_paddr == STATUS_ADDRESS || apb_paddr == FRAME_COUNT_ADDRESS ||
                         apb_paddr == POSE_TIME_LO_ADDRESS || apb_paddr == POSE_TIME_HI_ADDRESS;

  always_comb begin
    held_read = '0;
    for (int index = 0; index < HELD_REGISTERS; index++) begin
      held_select[index] = apb_paddr == held_address(index);
      if (held_select[index]) held_read = held_word[index];
    end
  end

  assign held_hit = |held_select;

  // HELD REGISTERS
  // A write while a commit is in flight is refused, which keeps the held
  // values stable while the core copies them.
  for (genvar index = 0; index < HELD_REGISTERS; index++) begin : g_held
    localparam logic [31:0] MASK = held_mask(index);
    logic clk_held;
    logic write;
    logic [31:0] word;

    assign write = write_setup && !busy && held_select[index];

    atw_clock_gate u_gate_held (
      .clk        (pclk),
      .enable     (write | !preset_n),
      .test_enable(scan_en),
      .gated_clk  (clk_held)
    );

    always_ff @(posedge clk_held) begin
      if (!preset_n) word <= '0;
      else word <= apb_pwdata & MASK;
    end

    assign held_word[index] = word;
  end

  // CONFIGURATION MAPPING
  assign held.tiles_x = held_word[0][6:0];
  assign held.tiles_y = held_word[0][14:8];
  assign held.panel_cx = held_word[1][15:0];
  assign held.panel_cy = held_word[2][15:0];
  assign held.panel_focal = held_word[3][15:0];

  for (genvar eye = 0; eye < 2; eye++) begin : g_eye
    localparam int FIRST = EYE_FIRST + EYE_REGISTERS * eye;

    assign held.eye[eye].center_x = held_word[FIRST + 0][21:0];
    assign held.eye[eye].center_y = held_word[FIRST + 1][21:0];
    assign held.eye[eye].focal = held_word[FIRST + 2][15:0];
    assign held.eye[eye].depth_min = held_word[FIRST + 3];
    assign held.eye[eye].base = {held_word[FIRST + 5][7:0], held_word[FIRST + 4]};
    assign held.eye[eye].pitch = held_word[FIRST + 6][15:0];
    assign held.eye[eye].border = held_word[FIRST + 7][29:0];

    for (genvar level = 0; level < 3; level++) begin : g_level
      localparam int ORIGIN = FIRST + LEVEL_FIRST + 3 * level;

      assign held.eye[eye].level[level].origin_x = held_word[ORIGIN][12:0];
      assign held.eye[eye].level[level].origin_y = held_word[ORIGIN][28:16];
      assign held.eye[eye].level[level].width = held_word[ORIGIN + 1][11:0];
      assign held.eye[eye].level[level].height = held_word[ORIGIN + 1][27:16];
      assign held.eye[eye].level[level].packed_x = held_word[ORIGIN + 2][12:0];
      assign held.eye[eye].level[level].packed_y = held_word[ORIGIN + 2][28:16];
    end
  end

  // CONTROL
  logic ctrl_write;
  logic clk_ctrl;
  logic commit_ack;

  assign ctrl_write = write_setup && ctrl_hit;

  atw_clock_gate u_gate_ctrl (
    .clk        (pclk),
    .enable     (ctrl_write | !preset_n),
    .test_enable(scan_en),
    .gated_clk  (clk_ctrl)
  );

  always_ff @(posedge clk_ctrl) begin
    if (!preset_n) begin
      enable <= 1'b0;
      stop <= 1'b0;
    end else begin
      enable <= apb_pwdata[0];
      stop <= apb_pwdata[1];
    end
  end

  // COMMIT HANDSHAKE
  // After an APB reset a high acknowledge keeps BUSY set, so no new commit
  // starts before the core has seen the request low.
  atw_sync u_sync_commit_ack (
    .clk(pclk),
    .d  (commit_ack_async),
    .q  (commit_ack)
  );

  assign busy = commit_req || commit_ack;

  always_ff @(posedge pclk) begin
    if (!preset_n) commit_req <= 1'b0;
    else if (commit_req) commit_req <= !commit_ack;
    else if (ctrl_write && apb_pwdata[2] && !busy) commit_req <= 1'b1;
  end

  // STATUS HANDSHAKE
  logic status_req;
  logic capture;
  logic clk_capture;
  status_t status_copy;

  atw_sync u_sync_status_req (
    .clk(pclk),
    .d  (status_req_async),
    .q  (status_req)
  );

  assign capture = status_req && !status_ack;

  always_ff @(posedge pclk) begin
    if (!preset_n) status_ack <= 1'b0;
    else status_ack <= status_req;
  end

  // The copy has no reset and loads only while the request is high, when the
  // core holds its word, in an APB reset too (status_ack is low there, so a
  // pending request is captured). The gate therefore stays closed in reset
  // unless a word is waiting, and an APB reset alone keeps the last word.
  atw_clock_gate u_gate_capture (
    .clk        (pclk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (clk_capture)
  );

  always_ff @(posedge clk_capture) begin
    status_copy <= status_async;
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    unique case (1'b1)
      ctrl_hit:
        read_data = {29'b0, busy, stop, enable};
      apb_paddr == STATUS_ADDRESS:
        read_data = {28'b0, status_copy.idle, status_copy.axi_error, status_copy.running, busy};
      apb_paddr == FRAME_COUNT_ADDRESS:
        read_data = status_copy.frame_count;
      apb_paddr == POSE_TIME_LO_ADDRESS:
        read_data = status_copy.pose_time[31:0];
      apb_paddr == POSE_TIME_HI_ADDRESS:
        read_data = status_copy.pose_time[63:32];
      default:
        read_data = held_read;
    endcase
  end

  // RESPONSE
  // Registered at the setup edge, so every transfer completes in its first
  // access cycle without looking at the core.
  logic write_error;
  logic clk_response;

  assign write_error = read_only_hit || (held_hit && busy) || !(ctrl_hit || read_only_hit || held_hit);

  atw_clock_gate u_gate_response (
    .clk        (pclk),
    .enable     (apb_psel | !preset_n),
    .test_enable(scan_en),
    .gated_clk  (clk_response)
  );

  always_ff @(posedge clk_response) begin
    if (!preset_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= setup;
      apb_pslverr <= write_setup && write_error;
      apb_prdata <= setup && !apb_pwrite ? read_data : '0;
    end
  end

endmodule
