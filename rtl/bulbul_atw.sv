// Top level of the timewarp engine: ports, resets, root clock gates and unit wiring.
module bulbul_atw
  import atw_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pclk,
  input  logic                  preset_n,

  // POSE
  input  logic                  pose_valid,
  output logic                  pose_ready,
  input  logic [127:0]          pose_data,

  // AXI READ
  output logic                  axi_arvalid,
  input  logic                  axi_arready,
  output logic [39:0]           axi_araddr,
  output logic [7:0]            axi_arlen,
  output logic [2:0]            axi_arsize,
  output logic [1:0]            axi_arburst,
  output logic [3:0]            axi_arid,
  input  logic                  axi_rvalid,
  output logic                  axi_rready,
  input  logic [127:0]          axi_rdata,
  input  logic [1:0]            axi_rresp,
  input  logic                  axi_rlast,
  input  logic [3:0]            axi_rid,

  // APB
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // PIXELS
  output logic                  pix_valid,
  input  logic                  pix_ready,
  output logic [30*LANES-1:0]   pix_data,
  output logic                  pix_eye,
  output logic                  pix_sof,
  output logic                  pix_eot,

  // SCAN
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  if (LANES != 2) begin : g_lanes_check
    $fatal(1, "bulbul_atw is built for LANES = 2 only");
  end

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESETS
  logic rst_sync_n;
  logic preset_sync_n;

  atw_reset_sync u_reset_sync_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(rst_sync_n)
  );

  atw_reset_sync u_reset_sync_apb (
    .clk       (pclk),
    .rst_n     (preset_n),
    .scan_mode (scan_mode),
    .rst_sync_n(preset_sync_n)
  );

  // RESET DISTRIBUTION
  // The synchronized reset reaches about 21,000 flops and 400 clock gates, more than
  // one cycle allows from a single flop. Each unit gets a registered copy, one cycle
  // behind. The units that own port registers keep the direct reset, so no port
  // offers or accepts a transfer from the first edge of a reset.
  localparam int RESET_SHADOW = 0;
  localparam int RESET_FRAME = 1;
  localparam int RESET_GRID = 2;
  localparam int RESET_LANE = 3;
  localparam int RESET_LANE_COPIES = 7;
  localparam int RESET_COPIES = RESET_LANE + LANES * RESET_LANE_COPIES;

  logic [RESET_COPIES-1:0] rst_copy_n;

  // Flat synthesis would merge equal flops, so each copy is a module of its own
  // that the flow keeps as a block.
  for (genvar copy = 0; copy < RESET_COPIES; copy++) begin : g_reset_copy
    atw_reset_copy u_reset_copy (
      .clk       (clk),
      .rst_n     (rst_sync_n),
      .rst_copy_n(rst_copy_n[copy])
    );
  end

  // ROOT CLOCK GATES
  logic grid_gate_enable;
  logic lane_gate_enable;
  logic fill_gate_enable;
  logic clk_grid;
  logic clk_fill;
  logic [LANES-1:0] clk_lane;

  atw_clock_gate u_gate_grid (
    .clk        (clk),
    .enable     (grid_gate_enable | !rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (clk_grid)
  );

  atw_clock_gate u_gate_fill (
    .clk        (clk),
    .enable     (fill_gate_enable | !rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (clk_fill)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    atw_clock_gate u_gate_lane (
      .clk        (clk),
      .enable     (lane_gate_enable | !rst_sync_n),
      .test_enable(scan_en),
      .gated_clk  (clk_lane[lane])
    );
  end

  // CONFIGURATION AND CROSSINGS
  config_t held;
  config_t cfg;
  logic enable;
  logic stop;
  logic commit_req;
  logic commit_ack;
  logic status_req;
  logic status_ack;
  logic cfg_enable;
  logic cfg_stop;
  status_t status;
  status_t status_held;

  atw_apb_regs u_apb_regs (
    .pclk            (pclk),
    .preset_n        (preset_sync_n),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .held            (held),
    .enable          (enable),
    .stop            (stop),
    .commit_req      (commit_req),
    .commit_ack_async(commit_ack),
    .status_req_async(status_req),
    .status_ack      (status_ack),
    .status_async    (status_held)
  );

  logic frame_start;
  logic frame_active;

  atw_config_shadow u_config_shadow (
    .clk             (clk),
    .rst_n           (rst_copy_n[RESET_SHADOW]),
    .scan_en         (scan_en),
    .held_async      (held),
    .commit_req_async(commit_req),
    .commit_ack      (commit_ack),
    .enable_async    (enable),
    .stop_async      (stop),
    .cfg_enable      (cfg_enable),
    .cfg_stop        (cfg_stop),
    .frame_active    (frame_active),
    .cfg             (cfg),
    .status          (status),
    .status_req      (status_req),
    .status_ack_async(status_ack),
    .status_held     (status_held)
  );

  // FRAME CONTROL
  logic pose_pending;
  logic [127:0] pose_newest;
  logic fill_idle;
  logic pipeline_empty;
  logic frame_done;
  logic axi_error;
  logic tile_stop;

  atw_frame_ctrl u_frame_ctrl (
    .clk             (clk),
    .rst_n           (rst_copy_n[RESET_FRAME]),
    .scan_en         (scan_en),
    .cfg_enable      (cfg_enable),
    .cfg_stop        (cfg_stop),
    .pose_pending    (pose_pending),
    .fill_idle       (fill_idle),
    .pipeline_empty  (pipeline_empty),
    .frame_done      (frame_done),
    .axi_error       (axi_error),
    .pose_time       (pose_newest[127:64]),
    .frame_start     (frame_start),
    .frame_active    (frame_active),
    .tile_stop       (tile_stop),
    .grid_gate_enable(grid_gate_enable),
    .lane_gate_enable(lane_gate_enable),
    .fill_gate_enable(fill_gate_enable),
    .status          (status)
  );

  // POSE INPUT
  atw_pose_input u_pose_input (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .pose_valid(pose_valid),
    .pose_ready(pose_ready),
    .pose_data (pose_data),
    .take      (frame_start),
    .pending   (pose_pending),
    .newest    (pose_newest)
  );

  // GRID
  logic [6:0] rows_ready;
  logic [6:0] retire_row;
  logic [6:0] retire_column;
  logic [1:0] vertex_write_valid;
  logic [1:0][7:0] vertex_write_slot;
  vertex_t [1:0] vertex_write_data;
  logic [1:0] vertex_write_ready;

  atw_grid u_grid (
    .clk          (clk_grid),
    .rst_n        (rst_copy_n[RESET_GRID]),
    .scan_en      (scan_en),
    .frame_start  (frame_start),
    .quaternion   (pose_newest[63:0]),
    .cfg          (cfg),
    .retire_row   (retire_row),
    .retire_column(retire_column),
    .rows_ready   (rows_ready),
    .write_valid  (vertex_write_valid),
    .write_slot   (vertex_write_slot),
    .write_data   (vertex_write_data),
    .write_ready  (vertex_write_ready)
  );

  // LANE SIGNALS
  // Lane l works on eye l, so the per-eye units share the lane index.
  logic [LANES-1:0] vertex_read_valid;
  logic [LANES-1:0][7:0] vertex_read_slot;
  logic [LANES-1:0] vertex_read_data_valid;
  vertex_t [LANES-1:0] vertex_read_data;
  logic [LANES-1:0][6:0] lane_retire_row;
  logic [LANES-1:0][6:0] lane_retire_column;

  logic [LANES-1:0] fetch_valid;
  logic [LANES-1:0] fetch_ready;
  footprint_t [LANES-1:0] fetch;

  logic [LANES-1:0] setup_tile_valid;
  logic [LANES-1:0] setup_tile_ready;
  logic [LANES-1:0] interp_tile_ready;
  logic tile_valid;
  tile_t [LANES-1:0] tile;

  logic [LANES-1:0] request_valid;
  quad_request_t [LANES-1:0] request;
  logic [LANES-1:0][MASK_GROUPS-1:1][8:0] request_mask;
  logic [LANES-1:0] request_held;
  logic [LANES-1:0] hit;
  logic issue;
  logic advance;
  logic credit;

  logic [LANES-1:0] data_valid;
  quad_data_t [LANES-1:0] data;

  logic [LANES-1:0][63:0] predict_row_select;
  logic [LANES-1:0][1:0][7:0] predict_own;
  logic [LANES-1:0][7:0] predict_pending;
  logic [LANES-1:0] predict_write;
  logic [LANES-1:0] predict_parity;
  logic [LANES-1:0][7:0] predict_share_mask;
  logic [LANES-1:0][7:0] predict_assign_mask;
  logic [LANES-1:0][1:0] own_empty;

  logic [LANES-1:0] burst_valid;
  logic [LANES-1:0] burst_ready;
  burst_t [LANES-1:0] burst;

  logic [LANES-1:0] beat_valid;
  logic [LANES-1:0][1:0] beat_bank;
  logic [LANES-1:0][7:0] beat_address;
  logic [LANES-1:0][127:0] beat_data;
  logic [LANES-1:0][2:0] fill_free;
  logic [LANES-1:0][3:0] fill_valid;
  logic [LANES-1:0][3:0][7:0] fill_address;
  logic [LANES-1:0][3:0][127:0] fill_data;
  logic [LANES-1:0][3:0] fill_accept;

  logic [LANES-1:0] pixel_valid;
  logic [LANES-1:0][29:0] pixel;
  logic [LANES-1:0] pixel_first;
  logic [LANES-1:0] pixel_tile_end;
  logic [LANES-1:0] pixel_frame_end;

  logic [LANES-1:0] setup_busy;
  logic [LANES-1:0] interp_busy;
  logic [LANES-1:0] window_busy;
  logic [LANES-1:0] filter_busy;
  logic [LANES-1:0] predictor_idle;
  logic [LANES-1:0] fill_empty;
  logic axi_idle;
  logic output_empty;

  // LOCKSTEP HANDSHAKES
  // Both interpolators take a tile only when both setups offer one. A pixel
  // leaves the windows' request registers (stage 5) only when both windows hit
  // and the output has credit, and stage 4 moves on when those registers can
  // take it. The registers move in lockstep, so lane 0 stands for both.
  assign tile_valid = &setup_tile_valid;
  assign setup_tile_ready = interp_tile_ready & {LANES{tile_valid}};

  assign issue = request_held[0] && &hit && credit;
  assign advance = !request_held[0] || issue;

  assign retire_row = lane_retire_row[0];
  assign retire_column = lane_retire_column[0];

  // PER-LANE UNITS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // STOP can freeze the grid's clock with a write still offered, so the store
    // takes writes only during a frame.
    atw_vertex_store u_vertex_store (
      .clk            (clk),
      .rst_n          (rst_copy_n[RESET_LANE + lane * RESET_LANE_COPIES + 0]),
      .scan_en        (scan_en),
      .read_valid     (vertex_read_valid[lane]),
      .read_slot      (vertex_read_slot[lane]),
      .read_data_valid(vertex_read_data_valid[lane]),
      .read_data      (vertex_read_data[lane]),
      .write_valid    (vertex_write_valid[lane] && frame_active),
      .write_slot     (vertex_write_slot[lane]),
      .write_data     (vertex_write_data[lane]),
      .write_ready    (vertex_write_ready[lane])
    );

    atw_tile_setup u_tile_setup (
      .clk            (clk_lane[lane]),
      .rst_n          (rst_copy_n[RESET_LANE + lane * RESET_LANE_COPIES + 1]),
      .scan_en        (scan_en),
      .eye            (1'(lane)),
      .frame_start    (frame_start),
      .tile_stop      (tile_stop),
      .cfg            (cfg),
      .rows_ready     (rows_ready),
      .read_valid     (vertex_read_valid[lane]),
      .read_slot      (vertex_read_slot[lane]),
      .read_data_valid(vertex_read_data_valid[lane]),
      .read_data      (vertex_read_data[lane]),
      .retire_row     (lane_retire_row[lane]),
      .retire_column  (lane_retire_column[lane]),
      .fetch_valid    (fetch_valid[lane]),
      .fetch_ready    (fetch_ready[lane]),
      .fetch          (fetch[lane]),
      .tile_valid     (setup_tile_valid[lane]),
      .tile_ready     (setup_tile_ready[lane]),
      .tile           (tile[lane]),
      .busy           (setup_busy[lane])
    );

    atw_interp u_interp (
      .clk          (clk_lane[lane]),
      .rst_n        (rst_copy_n[RESET_LANE + lane * RESET_LANE_COPIES + 2]),
      .scan_en      (scan_en),
      .tile_valid   (tile_valid),
      .tile_ready   (interp_tile_ready[lane]),
      .tile         (tile[lane]),
      .advance      (advance),
      .request_valid(request_valid[lane]),
      .request      (request[lane]),
      .request_mask (request_mask[lane]),
      .busy         (interp_busy[lane])
    );

    atw_window u_window (
      .clk                (clk_fill),
      .rst_n              (rst_copy_n[RESET_LANE + lane * RESET_LANE_COPIES + 3]),
      .scan_en            (scan_en),
      .clear              (frame_start),
      .request_valid      (request_valid[lane]),
      .request            (request[lane]),
      .request_mask       (request_mask[lane]),
      .request_held       (request_held[lane]),
      .hit                (hit[lane]),
      .issue              (issue),
      .data_valid         (data_valid[lane]),
      .data               (data[lane]),
      .predict_row_select (predict_row_select[lane]),
      .predict_own        (predict_own[lane]),
      .predict_pending    (predict_pending[lane]),
      .predict_write      (predict_write[lane]),
      .predict_parity     (predict_parity[lane]),
      .predict_share_mask (predict_share_mask[lane]),
      .predict_assign_mask(predict_assign_mask[lane]),
      .own_empty          (own_empty[lane]),
      .fill_valid         (fill_valid[lane]),
      .fill_address       (fill_address[lane]),
      .fill_data          (fill_data[lane]),
      .fill_accept        (fill_accept[lane]),
      .busy               (window_busy[lane])
    );

    atw_predictor u_predictor (
      .clk                (clk_fill),
      .rst_n              (rst_copy_n[RESET_LANE + lane * RESET_LANE_COPIES + 4]),
      .scan_en            (scan_en),
      .clear              (frame_start),
      .eye_cfg            (cfg.eye[lane]),
      .fetch_valid        (fetch_valid[lane]),
      .fetch_ready        (fetch_ready[lane]),
      .fetch              (fetch[lane]),
      .own_empty          (own_empty[lane]),
      .predict_row_select (predict_row_select[lane]),
      .predict_own        (predict_own[lane]),
      .predict_pending    (predict_pending[lane]),
      .predict_write      (predict_write[lane]),
      .predict_parity     (predict_parity[lane]),
      .predict_share_mask (predict_share_mask[lane]),
      .predict_assign_mask(predict_assign_mask[lane]),
      .burst_valid        (burst_valid[lane]),
      .burst_ready        (burst_ready[lane]),
      .burst              (burst[lane]),
      .idle               (predictor_idle[lane])
    );

    atw_fill_buffer u_fill_buffer (
      .clk         (clk_fill),
      .rst_n       (rst_copy_n[RESET_LANE + lane * RESET_LANE_COPIES + 5]),
      .scan_en     (scan_en),
      .beat_valid  (beat_valid[lane]),
      .beat_bank   (beat_bank[lane]),
      .beat_address(beat_address[lane]),
      .beat_data   (beat_data[lane]),
      .free        (fill_free[lane]),
      .fill_valid  (fill_valid[lane]),
      .fill_address(fill_address[lane]),
      .fill_data   (fill_data[lane]),
      .fill_accept (fill_accept[lane]),
      .empty       (fill_empty[lane])
    );

    atw_filter u_filter (
      .clk            (clk_lane[lane]),
      .rst_n          (rst_copy_n[RESET_LANE + lane * RESET_LANE_COPIES + 6]),
      .scan_en        (scan_en),
      .data_valid     (data_valid[lane]),
      .data           (data[lane]),
      .pixel_valid    (pixel_valid[lane]),
      .pixel          (pixel[lane]),
      .pixel_first    (pixel_first[lane]),
      .pixel_tile_end (pixel_tile_end[lane]),
      .pixel_frame_end(pixel_frame_end[lane]),
      .busy           (filter_busy[lane])
    );
  end

  // AXI MASTER
  atw_axi_master u_axi_master (
    .clk         (clk),
    .clk_fill    (clk_fill),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .burst_valid (burst_valid),
    .burst_ready (burst_ready),
    .burst       (burst),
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
    .beat_valid  (beat_valid),
    .beat_bank   (beat_bank),
    .beat_address(beat_address),
    .beat_data   (beat_data),
    .fill_free   (fill_free),
    .axi_error   (axi_error),
    .idle        (axi_idle)
  );

  // OUTPUT
  // The lanes run in lockstep, so lane 0 carries the valid and frame flags.
  atw_output u_output (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .issue          (issue),
    .credit         (credit),
    .pixel_valid    (pixel_valid[0]),
    .pixel          (pixel),
    .pixel_first    (pixel_first[0]),
    .pixel_tile_end (pixel_tile_end[0]),
    .pixel_frame_end(pixel_frame_end[0]),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .pix_eye        (pix_eye),
    .pix_sof        (pix_sof),
    .pix_eot        (pix_eot),
    .frame_done     (frame_done),
    .empty          (output_empty)
  );

  // IDLE TERMS
  assign fill_idle = axi_idle && &fill_empty && &predictor_idle;
  assign pipeline_empty = !(|setup_busy || |interp_busy || |window_busy || |filter_busy) && output_empty;

endmodule
