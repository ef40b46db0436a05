// Fetch predictor of one eye: walks the next footprint, claims window slots and queues bursts.
module atw_predictor
  import atw_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            clear,
  input  eye_config_t     eye_cfg,

  input  logic            fetch_valid,
  output logic            fetch_ready,
  input  footprint_t      fetch,
  input  logic [1:0]      own_empty,

  output logic [63:0]     predict_row_select,
  input  logic [1:0][7:0] predict_own,
  input  logic [7:0]      predict_pending,
  output logic            predict_write,
  output logic            predict_parity,
  output logic [7:0]      predict_share_mask,
  output logic [7:0]      predict_assign_mask,

  output logic            burst_valid,
  input  logic            burst_ready,
  output burst_t          burst,

  output logic            idle
);

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    MULTIPLY,
    ADD_LOW,
    ADD_HIGH,
    STEP
  } state_t;

  typedef struct packed {
    logic        live;                // a fetched tile of this parity
    logic [1:0]  level;
    logic [12:0] row_min;
    logic [12:0] row_max;
    logic [9:0]  pair_min;
    logic [9:0]  pair_max;
  } region_t;

  state_t state;
  logic   accept;
  logic   step;
  logic   stage_ready;

  assign fetch_ready = state == IDLE && own_empty[fetch.parity] && !clear;
  assign accept = fetch_valid && fetch_ready;

  // FOOTPRINT OF EACH PARITY
  // The other parity's footprint is the tag of every slot that its tile owns.
  region_t [1:0] region;

  for (genvar b = 0; b < 2; b++) begin : g_region
    logic     clk_region;
    logic     load;
    region_t  value;

    assign load = accept && fetch.parity == 1'(b);

    atw_clock_gate u_gate_region (
      .clk         (clk),
      .enable      (load | clear | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_region)
    );

    always_ff @(posedge clk_region) begin
      if (!rst_n || clear) begin
        value.live <= 1'b0;
      end else begin
        value.live <= !fetch.border;
        value.level <= fetch.level;
        value.row_min <= fetch.row_min;
        value.row_max <= fetch.row_max;
        value.pair_min <= fetch.column_min[12:3];
        value.pair_max <= fetch.column_max[12:3];
      end
    end

    assign region[b] = value;
  end

  // SETUP TERMS
  // Shared pairs and rows are kept as masks and row offsets, so the row
  // step compares only six-bit offsets against the other footprint. The
  // SETUP state registers the footprint differences, and the masks and
  // offsets are formed from them during MULTIPLY, so that the parity
  // select and the compares fall in different cycles.
  logic    parity;
  region_t current;
  region_t other;

  assign current = region[parity];
  assign other = region[!parity];

  logic [5:0]         setup_height;
  logic [2:0]         setup_width;
  logic [7:0]         setup_in_footprint;
  logic               setup_same_level;
  logic signed [13:0] setup_row_low;
  logic signed [13:0] setup_row_high;
  logic signed [10:0] setup_pair_low;
  logic signed [10:0] setup_pair_high;

  always_comb begin
    setup_height = current.row_max[5:0] - current.row_min[5:0];
    setup_width = current.pair_max[2:0] - current.pair_min[2:0];
    setup_same_level = other.live && other.level == current.level;
    setup_row_low = $signed({1'b0, other.row_min}) - $signed({1'b0, current.row_min});
    setup_row_high = $signed({1'b0, other.row_max}) - $signed({1'b0, current.row_min});
    setup_pair_low = $signed({1'b0, other.pair_min}) - $signed({1'b0, current.pair_min});
    setup_pair_high = $signed({1'b0, other.pair_max}) - $signed({1'b0, current.pair_min});

    for (int p = 0; p < 8; p++) begin
      logic [2:0] offset;

      offset = 3'(p) - current.pair_min[2:0];
      setup_in_footprint[p] = offset <= setup_width;
    end
  end

  logic [5:0]         height;
  logic [6:0]         pair_upper;
  logic [2:0]         pair_first;
  logic [7:0]         in_footprint;
  logic               same_level;
  logic signed [13:0] row_low;
  logic signed [13:0] row_high;
  logic signed [10:0] pair_low;
  logic signed [10:0] pair_high;
  logic [7:0]         shared_pairs;
  logic               shared_rows;
  logic [5:0]         shared_first;
  logic [5:0]         shared_last;

  always_comb begin
    shared_rows = same_level && row_high >= 0 && row_low <= $signed({8'd0, height});
    shared_first = row_low < 0 ? 6'd0 : row_low[5:0];
    shared_last = row_high > $signed({8'd0, height}) ? height : row_high[5:0];

    for (int p = 0; p < 8; p++) begin
      logic [2:0] offset;

      offset = 3'(p) - pair_first;
      shared_pairs[p] = in_footprint[p]
                        && $signed({8'd0, offset}) >= pair_low
                        && $signed({8'd0, offset}) <= pair_high;
    end
  end

  // PRODUCT
  // row_min * PITCH by shift and add, one multiplier bit a cycle
  logic [28:0] product;            // high 16 bits accumulate, low bits take the result
  logic [3:0]  product_count;
  logic [16:0] product_sum;

  assign product_sum = {1'b0, product[28:13]} + (product[0] ? {1'b0, eye_cfg.pitch} : 17'd0);

  // ROW ADDRESS
  // The address of the footprint's first pair in the current row is
  // BASE + 32 * pair_min + row * PITCH. It is built from 16-bit additions
  // only, each with the part above selected from a parallel increment,
  // because a 40-bit ripple adder does not fit the cycle.
  logic [39:0] address;
  logic [15:0] chunk;
  logic        chunk_upper;        // add chunk at bit 16 instead of bit 0
  logic [16:0] chunk_sum;
  logic [39:0] sum;

  always_comb begin
    chunk_upper = 1'b0;
    case (state)
      MULTIPLY: chunk = {1'b0, pair_upper, pair_first, 5'd0};
      ADD_LOW:  chunk = product[15:0];
      ADD_HIGH: begin
        chunk = {3'd0, product[28:16]};
        chunk_upper = 1'b1;
      end
      default:  chunk = eye_cfg.pitch;
    endcase
  end

  assign chunk_sum = {1'b0, chunk_upper ? address[31:16] : address[15:0]} + {1'b0, chunk};

  always_comb begin
    logic [23:0] above_low;
    logic [7:0]  above_high;

    above_low = address[39:16] + 1'b1;
    above_high = address[39:32] + 1'b1;
    if (chunk_upper)
      sum = {chunk_sum[16] ? above_high : address[39:32], chunk_sum[15:0], address[15:0]};
    else
      sum = {chunk_sum[16] ? above_low : address[39:16], chunk_sum[15:0]};
  end

  // ROW STEP
  logic [5:0] row_offset;
  logic [5:0] row_slot;
  logic [7:0] share_pairs;
  logic       share_rows;
  logic [5:0] share_first;
  logic [5:0] share_last;

  logic       row_shared;          // the current row lies in the other footprint
  logic [5:0] next_offset;
  logic       next_row_shared;
  logic [7:0] other_own;
  logic [7:0] share;
  logic [7:0] blocked;
  logic [7:0] assign_pairs;

  // The window returns a row's owner and pending bits one cycle after the
  // row slot is presented, and a write goes to that same row. The next row
  // is presented while the current one is decided, and a row that has to
  // wait is presented again. The bits are one cycle old when used. That is
  // safe because only this predictor sets them for the tile it walks, and
  // every other change (a fill, a release) can only turn a wait into a
  // wait one cycle too long or a share of a slot that still holds the pair.
  // The presented row also leaves as a registered one-hot, which the
  // window uses to select the row, so that no slot decode lies in front of
  // its 64-row select. The one-hot is formed a cycle early from the same
  // terms as predict_row_slot.
  logic [5:0]  seen_slot;
  logic        seen_valid;
  logic        decidable;
  logic [5:0]  predict_row_slot;
  logic [63:0] row_select;
  logic        row_back;            // the next presented row is one below

  assign decidable = seen_valid && seen_slot == row_slot;
  assign predict_row_slot = decidable ? row_slot + 1'b1 : row_slot;
  assign predict_row_select = row_select;
  assign row_back = decidable && !step;

  assign next_offset = row_offset + 1'b1;
  assign next_row_shared = share_rows && next_offset >= share_first && next_offset <= share_last;
  assign other_own = predict_own[!parity];
  assign share = in_footprint & share_pairs & other_own & {8{row_shared}};
  assign blocked = in_footprint & ~share & (other_own | predict_pending);
  assign assign_pairs = in_footprint & ~share;
  assign step = state == STEP && decidable && !(|blocked) && stage_ready;

  assign predict_write = step;
  assign predict_parity = parity;
  assign predict_share_mask = share;
  assign predict_assign_mask = assign_pairs;

  // WALK STATE
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:     if (accept && !fetch.border) state <= SETUP;
        SETUP:    state <= MULTIPLY;
        MULTIPLY: if (product_count == 4'd12) state <= ADD_LOW;
        ADD_LOW:  state <= ADD_HIGH;
        ADD_HIGH: state <= STEP;
        STEP:     if (step && row_offset == height) state <= IDLE;
        default:  state <= IDLE;
      endcase
    end
  end

  logic clk_walk;

  atw_clock_gate u_gate_walk (
    .clk         (clk),
    .enable      (state != IDLE || accept),
    .test_enable (scan_en),
    .gated_clk   (clk_walk)
  );

  always_ff @(posedge clk_walk) begin
    seen_slot <= predict_row_slot;
    seen_valid <= state == STEP;

    case (state)
      IDLE: begin
        parity <= fetch.parity;
        address <= eye_cfg.base;
        row_select <= 64'd1 << row_slot;
      end
      SETUP: begin
        row_select <= 64'd1 << current.row_min[5:0];
        product <= {16'd0, current.row_min};
        product_count <= '0;
        row_offset <= '0;
        row_slot <= current.row_min[5:0];
        height <= setup_height;
        pair_first <= current.pair_min[2:0];
        pair_upper <= current.pair_min[9:3];
        in_footprint <= setup_in_footprint;
        same_level <= setup_same_level;
        row_low <= setup_row_low;
        row_high <= setup_row_high;
        pair_low <= setup_pair_low;
        pair_high <= setup_pair_high;
      end
      MULTIPLY: begin
        if (product_count == '0)
          address <= sum;
        product <= {product_sum, product[12:1]};
        product_count <= product_count + 1'b1;
        row_shared <= shared_rows && shared_first == '0;
        share_pairs <= shared_pairs;
        share_rows <= shared_rows;
        share_first <= shared_first;
        share_last <= shared_last;
      end
      ADD_LOW, ADD_HIGH: begin
        address <= sum;
      end
      default: begin
        if (row_back)
          row_select <= {row_select[0], row_select[63:1]};
        else
          row_select <= {row_select[62:0], row_select[63]};
        if (step) begin
          address <= sum;
          row_offset <= next_offset;
          row_shared <= next_row_shared;
          row_slot <= row_slot + 1'b1;
        end
      end
    endcase
  end

  // BURST SPLIT
  // A row's assigned pairs wait here in footprint order (bit d is pair
  // pair_min + d) and leave as one burst a cycle: a run of at most four
  // pairs that stops before a 4 KB boundary.
  logic [7:0]  pairs_left;
  logic [5:0]  split_row_slot;
  logic [2:0]  split_pair_first;
  logic [39:0] split_address;
  logic [27:0] split_next_page;
  logic [7:0]  split_page_start;     // pair d opens a new 4 KB page
  logic        load_split;
  logic        emit;
  logic        queue_full;

  logic [2:0]  run_first;
  logic [7:0]  run_pairs;
  logic [1:0]  run_pairs_minus_one;
  logic [12:0] run_low;
  burst_t      run_burst;

  assign load_split = step && (|assign_pairs);
  assign emit = (|pairs_left) && !queue_full;

  always_comb begin
    logic [7:0] remaining;
    logic [7:0] breaks;
    logic       second;
    logic       third;
    logic       fourth;

    run_first = '0;
    for (int d = 7; d >= 0; d--)
      if (pairs_left[d]) run_first = 3'(d);

    remaining = pairs_left >> run_first;
    breaks = split_page_start >> run_first;
    second = remaining[1] && !breaks[1];
    third = second && remaining[2] && !breaks[2];
    fourth = third && remaining[3] && !breaks[3];

    run_pairs_minus_one = {third, (second && !third) || fourth};
    run_pairs = {4'd0, fourth, third, second, 1'b1} << run_first;

    run_low = {1'b0, split_address[11:0]} + {5'd0, run_first, 5'd0};
    run_burst.address = {run_low[12] ? split_next_page : split_address[39:12], run_low[11:0]};
    run_burst.pairs_minus_one = run_pairs_minus_one;
    run_burst.row_slot = split_row_slot;
    run_burst.pair_slot = split_pair_first + run_first;
  end

  // The row step waits for this stage. Whether the pairs left form exactly
  // one burst is found from the registers directly rather than from the run
  // above, to keep the split logic out of the loop through the window.
  logic [7:0] run_starts;
  logic       single_run;

  always_comb begin
    for (int d = 0; d < 8; d++)
      run_starts[d] = pairs_left[d] && (d == 0 || !pairs_left[d - 1] || split_page_start[d]);
  end

  assign single_run = $countones(run_starts) == 1 && $countones(pairs_left) <= 4;
  assign stage_ready = pairs_left == '0 || (single_run && !queue_full);

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      pairs_left <= '0;
    else if (load_split)
      pairs_left <= 8'({assign_pairs, assign_pairs} >> pair_first);
    else if (emit)
      pairs_left <= pairs_left & ~run_pairs;
  end

  logic clk_split;

  atw_clock_gate u_gate_split (
    .clk         (clk),
    .enable      (load_split),
    .test_enable (scan_en),
    .gated_clk   (clk_split)
  );

  always_ff @(posedge clk_split) begin
    split_row_slot <= row_slot;
    split_pair_first <= pair_first;
    split_address <= address;
    split_next_page <= address[39:12] + 1'b1;
    for (int d = 0; d < 8; d++)
      split_page_start[d] <= d != 0 && address[11:5] == 7'(128 - d);
  end

  // BURST QUEUE
  burst_t [QUEUE_DEPTH-1:0] queue;
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic       pop;

  assign queue_full = queue_count == 3'(QUEUE_DEPTH);
  assign burst_valid = queue_count != '0;
  assign burst = queue[queue_read];
  assign pop = burst_valid && burst_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (emit)
        queue_write <= queue_write + 1'b1;
      if (pop)
        queue_read <= queue_read + 1'b1;
      queue_count <= queue_count + 3'(emit) - 3'(pop);
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic   clk_entry;
    burst_t entry;

    atw_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (emit && queue_write == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry)
      entry <= run_burst;

    assign queue[i] = entry;
  end

  assign idle = state == IDLE && pairs_left == '0 && queue_count == '0;

  // CHECKS
  row_select_matches: assert property (@(posedge clk) disable iff (!rst_n)
                                       state != STEP || row_select == 64'd1 << predict_row_slot);

endmodule
