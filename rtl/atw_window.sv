// Source window of one eye: slot state, hit check, row release and the four bank SRAMs.
module atw_window
  import atw_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,

  input  logic              request_valid,
  input  quad_request_t     request,
  input  logic [MASK_GROUPS-1:1][8:0] request_mask,  // pair mask and parity for row groups 1 up
  output logic              request_held,
  output logic              hit,
  input  logic              issue,

  output logic              data_valid,
  output quad_data_t        data,

  input  logic [63:0]       predict_row_select,
  output logic [1:0][7:0]   predict_own,
  output logic [7:0]        predict_pending,
  input  logic              predict_write,
  input  logic              predict_parity,
  input  logic [7:0]        predict_share_mask,
  input  logic [7:0]        predict_assign_mask,
  output logic [1:0]        own_empty,

  input  logic [3:0]        fill_valid,
  input  logic [3:0][7:0]   fill_address,
  input  logic [3:0][127:0] fill_data,
  output logic [3:0]        fill_accept,

  output logic              busy
);

  localparam int ROWS = 64;

  // SLOT STATE
  // One row slot holds eight word pairs. Bank {row[0], word} keeps pair p
  // of row slot r at address {r[5:1], p}.
  logic [ROWS-1:0][7:0] slot_valid;
  logic [ROWS-1:0][7:0] slot_pending0;    // word 0 not yet written
  logic [ROWS-1:0][7:0] slot_pending1;    // word 1 not yet written
  logic [ROWS-1:0][7:0] slot_own0;
  logic [ROWS-1:0][7:0] slot_own1;

  logic [ROWS-1:0]   predict_select;   // row read for the predictor last cycle
  logic [3:0]        bank_writing;     // bank register holds a fill write
  logic [3:0][7:0]   bank_target;

  logic              release_apply;
  logic              release_all;
  logic              release_parity;
  logic [ROWS-1:0]   release_rows;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    localparam logic [1:0] BANK0 = {1'(r % 2), 1'b0};
    localparam logic [1:0] BANK1 = {1'(r % 2), 1'b1};
    localparam logic [4:0] ADDRESS_ROW = 5'(r / 2);

    logic       clk_row;
    logic       predicted;
    logic       released;
    logic       written0;
    logic       written1;
    logic [7:0] filled0;
    logic [7:0] filled1;
    logic [7:0] assigned;
    logic [7:0] claimed;
    logic [7:0] still0;
    logic [7:0] still1;
    logic [7:0] valid;
    logic [7:0] pending0;
    logic [7:0] pending1;
    logic [7:0] own0;
    logic [7:0] own1;

    assign predicted = predict_write && predict_select[r];
    assign released = release_apply && (release_all || release_rows[r]);

    // A word counts as written from the bank register, at the edge on which
    // the macro stores it. This keeps the hit check and issue out of the
    // slot state, and a read that a later hit issues still comes after it.
    assign written0 = bank_writing[BANK0] && bank_target[BANK0][7:3] == ADDRESS_ROW;
    assign written1 = bank_writing[BANK1] && bank_target[BANK1][7:3] == ADDRESS_ROW;
    assign filled0 = written0 ? 8'd1 << bank_target[BANK0][2:0] : 8'd0;
    assign filled1 = written1 ? 8'd1 << bank_target[BANK1][2:0] : 8'd0;

    // The row is clocked whenever the predictor presents it, and keeps its
    // state unless the write comes. The predictor's write decision reaches
    // every row late in the cycle, and the registers' D pins leave it more
    // time than the gate's enable.
    atw_clock_gate u_gate_row (
      .clk         (clk),
      .enable      (written0 | written1 | predict_select[r] | released | clear | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_row)
    );

    assign assigned = predicted ? predict_assign_mask : 8'd0;
    assign claimed = predicted ? (predict_assign_mask | predict_share_mask) : 8'd0;
    assign still0 = pending0 & ~filled0;
    assign still1 = pending1 & ~filled1;

    always_ff @(posedge clk_row) begin
      if (!rst_n || clear) begin
        valid <= '0;
        pending0 <= '0;
        pending1 <= '0;
        own0 <= '0;
        own1 <= '0;
      end else begin
        valid <= (valid & ~assigned) | ((filled0 | filled1) & ~still0 & ~still1);
        pending0 <= still0 | assigned;
        pending1 <= still1 | assigned;
        own0 <= (released && !release_parity ? 8'd0 : own0) | (predict_parity ? 8'd0 : claimed);
        own1 <= (released && release_parity ? 8'd0 : own1) | (predict_parity ? claimed : 8'd0);
      end
    end

    assign slot_valid[r] = valid;
    assign slot_pending0[r] = pending0;
    assign slot_pending1[r] = pending1;
    assign slot_own0[r] = own0;
    assign slot_own1[r] = own1;
  end

  // PREDICTOR PORT
  // The row is read into registers, and the predictor's write in the next
  // cycle goes to the row that was read, which cuts the loop between the
  // two units at this register. The row comes as a one-hot, so the select
  // is a flat AND-OR over the rows.
  logic [7:0] select_own0;
  logic [7:0] select_own1;
  logic [7:0] select_pending;

  always_comb begin
    select_own0 = '0;
    select_own1 = '0;
    select_pending = '0;
    for (int r = 0; r < ROWS; r++) begin
      select_own0 = select_own0 | (slot_own0[r] & {8{predict_row_select[r]}});
      select_own1 = select_own1 | (slot_own1[r] & {8{predict_row_select[r]}});
      select_pending = select_pending | ((slot_pending0[r] | slot_pending1[r]) & {8{predict_row_select[r]}});
    end
  end

  always_ff @(posedge clk) begin
    predict_select <= predict_row_select;
    predict_own[0] <= select_own0;
    predict_own[1] <= select_own1;
    predict_pending <= select_pending;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      own_empty <= 2'b11;
    else
      own_empty <= {~|slot_own1, ~|slot_own0};
  end

  // REQUEST REGISTER (STAGE 5)
  // The pixel waits here until both windows hit and the output has credit.
  // The bank selection is made from the incoming request, so that issue
  // loads the bank registers through one multiplexer.
  logic            load;
  logic            clk_waiting;
  quad_request_t   waiting;
  logic [3:0]      waiting_read_bank;
  logic [3:0][7:0] waiting_read_address;
  logic [3:0]      read_bank;
  logic [3:0][7:0] read_address;

  assign load = !request_held || issue;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_held <= 1'b0;
    else if (load)
      request_held <= request_valid;
  end

  atw_clock_gate u_gate_waiting (
    .clk         (clk),
    .enable      ((load && request_valid) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_waiting)
  );

  always_ff @(posedge clk_waiting) begin
    waiting <= request;
    waiting_read_bank <= read_bank;
    waiting_read_address <= read_address;
  end

  // The waiting request's pair mask and parity, one copy for each group of rows
  // but the first, which reads them from waiting itself.
  logic [MASK_GROUPS-1:1][8:0] waiting_mask;

  for (genvar g = 1; g < MASK_GROUPS; g++) begin : g_waiting_mask
    atw_mask_copy u_mask_copy (
      .clk(clk_waiting),
      .d  (request_mask[g]),
      .q  (waiting_mask[g])
    );
  end

  // BANK SELECT
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic       row_bit;
      logic       word_bit;
      logic [5:0] row;
      logic [2:0] pair;

      row_bit = 1'(b >> 1);
      word_bit = 1'(b);
      row = request.y0[0] == row_bit ? request.y0[5:0] : request.y1[5:0];
      pair = request.x0[2] == word_bit ? request.x0[5:3] : request.x1[5:3];
      read_bank[b] = !request.border
                     && (request.y0[0] == row_bit || request.y1[0] == row_bit)
                     && (request.x0[2] == word_bit || request.x1[2] == word_bit);
      read_address[b] = {row[5:1], pair};
    end
  end

  // HIT CHECK
  // hit is registered: the lookup runs on the incoming request when the
  // request register loads, and on the waiting request while it is held.
  // Slot state one cycle old is safe because a hit never turns back into a
  // miss before the pixel passes: the slots of its own tile are neither
  // reassigned nor released ahead of it, and a fill sets valid only once
  // the macro has the word.
  // The row and pair masks are decoded in stage 3, which keeps the request
  // bits off a deep, wide multiplexer: a hit needs every pair of the mask
  // usable in every row of the mask. Parity selects per row, not per slot,
  // to keep its fanout low. Each group of ROWS / MASK_GROUPS rows reads the
  // pair mask and parity from its own register (group 0 from the request
  // itself, the others from the copies), so that no register drives the
  // whole slot array.
  localparam int GROUP_ROWS = ROWS / MASK_GROUPS;

  quad_request_t [1:0]                   lookup_request;
  logic [1:0][MASK_GROUPS-1:0][8:0]      lookup_mask;
  logic [1:0]                            lookup_hit;
  logic [ROWS-1:0][7:0]                  usable0;
  logic [ROWS-1:0][7:0]                  usable1;

  assign lookup_request[0] = request;
  assign lookup_request[1] = waiting;
  assign lookup_mask[0][0] = {request.parity, request.pair_slots};
  assign lookup_mask[1][0] = {waiting.parity, waiting.pair_slots};
  assign lookup_mask[0][MASK_GROUPS-1:1] = request_mask;
  assign lookup_mask[1][MASK_GROUPS-1:1] = waiting_mask;
  assign usable0 = slot_valid & slot_own0;
  assign usable1 = slot_valid & slot_own1;

  for (genvar k = 0; k < 2; k++) begin : g_lookup
    logic [ROWS-1:0] row_usable;

    for (genvar r = 0; r < ROWS; r++) begin : g_row_usable
      localparam int GROUP = r / GROUP_ROWS;

      logic usable0_row;
      logic usable1_row;

      assign usable0_row = &(usable0[r] | ~lookup_mask[k][GROUP][7:0]);
      assign usable1_row = &(usable1[r] | ~lookup_mask[k][GROUP][7:0]);
      assign row_usable[r] = lookup_mask[k][GROUP][8] ? usable1_row : usable0_row;
    end

    assign lookup_hit[k] = lookup_request[k].border
                           || &(row_usable | ~lookup_request[k].row_slots);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      hit <= 1'b0;
    else
      hit <= load ? lookup_hit[0] : lookup_hit[1];
  end

  // BANK REGISTERS AND MACROS
  // Reads win over fills. The registers drive the macro pins directly and
  // are kept per macro, so flat synthesis must not merge them.
  logic [3:0]        read_done;
  logic [3:0][127:0] read_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic read;
    logic clk_address;
    logic clk_write;
    logic clk_data;

    (* keep *) logic         bank_ce;
    (* keep *) logic         bank_we;
    (* keep *) logic [7:0]   bank_address;
    (* keep *) logic [127:0] bank_wdata;

    logic [127:0] ram_data;
    logic [127:0] held;

    assign read = issue && waiting_read_bank[b];
    assign fill_accept[b] = fill_valid[b] && !read;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ce <= 1'b0;
        bank_we <= 1'b0;
      end else begin
        bank_ce <= read || fill_valid[b];
        bank_we <= fill_accept[b];
      end
    end

    assign bank_writing[b] = bank_ce && bank_we;
    assign bank_target[b] = bank_address;

    atw_clock_gate u_gate_address (
      .clk         (clk),
      .enable      ((request_held && waiting_read_bank[b]) || fill_valid[b]),
      .test_enable (scan_en),
      .gated_clk   (clk_address)
    );

    always_ff @(posedge clk_address)
      bank_address <= read ? waiting_read_address[b] : fill_address[b];

    // The write data register loads whenever a fill is offered. With the
    // write enable low its value does not reach the array.
    atw_clock_gate u_gate_write (
      .clk         (clk),
      .enable      (fill_valid[b]),
      .test_enable (scan_en),
      .gated_clk   (clk_write)
    );

    always_ff @(posedge clk_write)
      bank_wdata <= fill_data[b];

    atw_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (bank_ce),
      .we    (bank_we),
      .addr  (bank_address),
      .wdata (bank_wdata),
      .rdata (ram_data)
    );

    // Read data register, loaded only in the cycle after a read edge
    // because the macro output is undefined after any other edge.
    always_ff @(posedge clk) begin
      if (!rst_n)
        read_done[b] <= 1'b0;
      else
        read_done[b] <= bank_ce && !bank_we;
    end

    atw_clock_gate u_gate_data (
      .clk         (clk),
      .enable      (read_done[b]),
      .test_enable (scan_en),
      .gated_clk   (clk_data)
    );

    always_ff @(posedge clk_data)
      held <= ram_data;

    assign read_data[b] = held;
  end

  // SIDEBAND PIPELINE
  typedef struct packed {
    logic        border;
    logic        parity;
    logic        first;
    logic        tile_end;
    logic        frame_end;
    logic        row_release;
    logic [12:0] release_from;
    logic [12:0] release_row;
    logic [2:0]  x0_low;
    logic [2:0]  x1_low;
    logic        y0_low;
    logic        y1_low;
    logic [7:0]  fx;
    logic [7:0]  fy;
    logic [7:0]  seam;
    logic [29:0] border_colour;
  } address_stage_t;

  typedef struct packed {
    logic        border;
    logic        first;
    logic        tile_end;
    logic        frame_end;
    logic        release_apply;
    logic        release_all;
    logic        release_parity;
    logic [5:0]  release_first;
    logic [6:0]  release_count;
    logic [2:0]  x0_low;
    logic [2:0]  x1_low;
    logic        y0_low;
    logic        y1_low;
    logic [7:0]  fx;
    logic [7:0]  fy;
    logic [7:0]  seam;
    logic [29:0] border_colour;
  } read_stage_t;

  typedef struct packed {
    logic        border;
    logic        first;
    logic        tile_end;
    logic        frame_end;
    logic [2:0]  x0_low;
    logic [2:0]  x1_low;
    logic        y0_low;
    logic        y1_low;
    logic [7:0]  fx;
    logic [7:0]  fy;
    logic [7:0]  seam;
    logic [29:0] border_colour;
  } data_stage_t;

  logic           address_valid;
  address_stage_t address_stage;
  logic           read_valid;
  read_stage_t    read_stage;
  logic           clk_address_stage;
  logic           clk_read_stage;
  logic           clk_data_stage;
  data_stage_t    data_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      address_valid <= issue;
      read_valid <= address_valid;
      data_valid <= read_valid;
    end
  end

  atw_clock_gate u_gate_address_stage (
    .clk         (clk),
    .enable      (request_held),
    .test_enable (scan_en),
    .gated_clk   (clk_address_stage)
  );

  always_ff @(posedge clk_address_stage) begin
    address_stage.border <= waiting.border;
    address_stage.parity <= waiting.parity;
    address_stage.first <= waiting.first;
    address_stage.tile_end <= waiting.tile_end;
    address_stage.frame_end <= waiting.frame_end;
    address_stage.row_release <= waiting.row_release;
    address_stage.release_from <= waiting.release_from;
    address_stage.release_row <= waiting.release_row;
    address_stage.x0_low <= waiting.x0[2:0];
    address_stage.x1_low <= waiting.x1[2:0];
    address_stage.y0_low <= waiting.y0[0];
    address_stage.y1_low <= waiting.y1[0];
    address_stage.fx <= waiting.fx;
    address_stage.fy <= waiting.fy;
    address_stage.seam <= waiting.seam;
    address_stage.border_colour <= waiting.border_colour;
  end

  // rows below release_row, counted from the footprint's first row
  logic signed [13:0] release_span;
  logic [6:0]         release_count;

  assign release_span = $signed({1'b0, address_stage.release_row})
                      - $signed({1'b0, address_stage.release_from});
  assign release_count = release_span < 0 ? 7'd0
                       : release_span > 14'sd64 ? 7'd64
                       : 7'(release_span);

  atw_clock_gate u_gate_read_stage (
    .clk         (clk),
    .enable      (address_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_read_stage)
  );

  always_ff @(posedge clk_read_stage) begin
    read_stage.border <= address_stage.border;
    read_stage.first <= address_stage.first;
    read_stage.tile_end <= address_stage.tile_end;
    read_stage.frame_end <= address_stage.frame_end;
    // Border tiles own nothing, so their last pixel must not clear the
    // owner bits that the tile after next may already hold.
    read_stage.release_apply <= !address_stage.border
                                && (address_stage.tile_end || address_stage.row_release);
    read_stage.release_all <= address_stage.tile_end;
    read_stage.release_parity <= address_stage.parity;
    read_stage.release_first <= address_stage.release_from[5:0];
    read_stage.release_count <= release_count;
    read_stage.x0_low <= address_stage.x0_low;
    read_stage.x1_low <= address_stage.x1_low;
    read_stage.y0_low <= address_stage.y0_low;
    read_stage.y1_low <= address_stage.y1_low;
    read_stage.fx <= address_stage.fx;
    read_stage.fy <= address_stage.fy;
    read_stage.seam <= address_stage.seam;
    read_stage.border_colour <= address_stage.border_colour;
  end

  // ROW RELEASE
  // The owner bits clear at the edge that brings the pixel into stage 7,
  // one edge after its last SRAM read.
  logic [ROWS-1:0]   release_span_rows;
  logic [2*ROWS-1:0] release_rotated;

  always_comb begin
    for (int i = 0; i < ROWS; i++)
      release_span_rows[i] = 7'(i) < read_stage.release_count;
  end

  assign release_rotated = {release_span_rows, release_span_rows} << read_stage.release_first;
  assign release_rows = release_rotated[2*ROWS-1:ROWS];
  assign release_apply = read_valid && read_stage.release_apply;
  assign release_all = read_stage.release_all;
  assign release_parity = read_stage.release_parity;

  // STAGE 7
  atw_clock_gate u_gate_data_stage (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_data_stage)
  );

  always_ff @(posedge clk_data_stage) begin
    data_stage.border <= read_stage.border;
    data_stage.first <= read_stage.first;
    data_stage.tile_end <= read_stage.tile_end;
    data_stage.frame_end <= read_stage.frame_end;
    data_stage.x0_low <= read_stage.x0_low;
    data_stage.x1_low <= read_stage.x1_low;
    data_stage.y0_low <= read_stage.y0_low;
    data_stage.y1_low <= read_stage.y1_low;
    data_stage.fx <= read_stage.fx;
    data_stage.fy <= read_stage.fy;
    data_stage.seam <= read_stage.seam;
    data_stage.border_colour <= read_stage.border_colour;
  end

  // quad_data_t is this sideband followed by the four bank words
  assign data = {data_stage, read_data};

  // A write held in a bank register clears its pending bit at the next edge.
  assign busy = request_held || address_valid || read_valid || data_valid || (|bank_writing);

  // CHECKS
  logic [3:0] unexpected_fill;

  for (genvar b = 0; b < 4; b++) begin : g_check
    logic [5:0] row;
    logic [7:0] pending;

    assign row = {bank_target[b][7:3], 1'(b >> 1)};
    assign pending = b % 2 == 0 ? slot_pending0[row] : slot_pending1[row];
    assign unexpected_fill[b] = bank_writing[b] && !pending[bank_target[b][2:0]];
  end

  fill_only_pending: assert property (@(posedge clk) disable iff (!rst_n) unexpected_fill == '0);
  hit_stays: assert property (@(posedge clk) disable iff (!rst_n) !(request_held && hit) || lookup_hit[1]);

endmodule
