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
    ADD,
    PRIME,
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

  // FOOTPRINTS
  // The footprint of the tile being walked and that of the tile taken before
  // it, which is the tag of every slot that the other tile owns. Tiles
  // alternate parity, so the tile taken before is the other parity's, and
  // no parity select lies in front of the footprint differences.
  region_t current;
  region_t other;
  logic    clk_region;

  atw_clock_gate u_gate_region (
    .clk         (clk),
    .enable      (accept | clear | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_region)
  );

  always_ff @(posedge clk_region) begin
    if (!rst_n || clear) begin
      current.live <= 1'b0;
      other.live <= 1'b0;
    end else begin
      other <= current;
      current.live <= !fetch.border;
      current.level <= fetch.level;
      current.row_min <= fetch.row_min;
      current.row_max <= fetch.row_max;
      current.pair_min <= fetch.column_min[12:3];
      current.pair_max <= fetch.column_max[12:3];
    end
  end

  // SETUP TERMS
  // Shared pairs and rows are kept as masks and row offsets, so the row
  // step compares only six-bit offsets against the other footprint. Each
  // footprint difference is split: SETUP registers its low bits with their
  // carry, the first MULTIPLY cycles complete the upper bits, and the masks
  // and offsets are formed from both, so that the carries and the compares
  // fall in different cycles.
  typedef struct packed {
    logic       carry;
    logic [5:0] low;
  } low_part_t;

  typedef logic signed [7:0] high_part_t;

  logic parity;

  logic [5:0]  setup_height;
  logic [2:0]  setup_width;
  logic [7:0]  setup_in_footprint;
  logic        setup_same_level;

  always_comb begin
    setup_height = current.row_max[5:0] - current.row_min[5:0];
    setup_width = current.pair_max[2:0] - current.pair_min[2:0];
    setup_same_level = other.live && other.level == current.level;

    for (int p = 0; p < 8; p++) begin
      logic [2:0] offset;

      offset = 3'(p) - current.pair_min[2:0];
      setup_in_footprint[p] = offset <= setup_width;
    end
  end

  // Rows split at bit 6, pairs at bit 3.
  function automatic low_part_t row_low_part(logic [12:0] minuend, logic [12:0] subtrahend);
    return {1'b0, minuend[5:0]} + {1'b0, ~subtrahend[5:0]} + 7'd1;
  endfunction

  function automatic high_part_t row_high_part(logic [12:0] minuend, logic [12:0] subtrahend,
                                               low_part_t low);
    logic [7:0] high;

    high = {1'b0, minuend[12:6]} + {1'b1, ~subtrahend[12:6]} + 8'(low.carry);
    return high;
  endfunction

  function automatic low_part_t pair_low_part(logic [9:0] minuend, logic [9:0] subtrahend);
    logic [3:0] low;

    low = {1'b0, minuend[2:0]} + {1'b0, ~subtrahend[2:0]} + 4'd1;
    return {low[3], 3'd0, low[2:0]};
  endfunction

  function automatic high_part_t pair_high_part(logic [9:0] minuend, logic [9:0] subtrahend,
                                                low_part_t low);
    logic [7:0] high;

    high = {1'b0, minuend[9:3]} + {1'b1, ~subtrahend[9:3]} + 8'(low.carry);
    return high;
  endfunction

  logic [5:0]  height;
  logic [2:0]  pair_first;
  logic [7:0]  in_footprint;
  logic        same_level;
  low_part_t   row_low;               // other row_min - current row_min
  low_part_t   row_high;              // other row_max - current row_min
  low_part_t   pair_low;              // other pair_min - current pair_min
  low_part_t   pair_high;             // other pair_max - current pair_min
  high_part_t  row_low_high;
  high_part_t  row_high_high;
  high_part_t  pair_low_high;
  high_part_t  pair_high_high;
  logic [7:0]  shared_pairs;
  logic        shared_rows;
  logic [5:0]  shared_first;
  logic [5:0]  shared_last;

  // A difference lies in the range of the low bits when its upper bits are
  // zero, below it when they are negative and above it otherwise.
  always_comb begin
    shared_rows = same_level && row_high_high >= 0
               && (row_low_high < 0 || (row_low_high == 0 && row_low.low <= height));
    shared_first = row_low_high < 0 ? 6'd0 : row_low.low;
    shared_last = row_high_high > 0 || (row_high_high == 0 && row_high.low > height)
                ? height : row_high.low;

    for (int p = 0; p < 8; p++) begin
      logic [2:0] offset;

      offset = 3'(p) - pair_first;
      shared_pairs[p] = in_footprint[p]
                        && (pair_low_high < 0 || (pair_low_high == 0 && offset >= pair_low.low[2:0]))
                        && (pair_high_high > 0 || (pair_high_high == 0 && offset <= pair_high.low[2:0]));
    end
  end

  logic [4:0]  digit;               // one-hot byte of BASE
  logic        digit_carry;
  logic [39:0] address;

  // PRODUCT
  // row_min * PITCH + 32 * pair_min by shift and add, one multiplier bit in
  // two cycles: the low byte of the add with its carry, then the high byte.
  // The pair offset starts in the accumulating bits and leaves them shifted
  // down to bit 0.
  logic [28:0] product;            // high 16 bits accumulate, low bits take the result
  logic [3:0]  product_count;
  logic        product_phase;
  logic [8:0]  product_low;
  logic [8:0]  product_high;
  logic [15:0] product_addend;

  assign product_addend = product[0] ? eye_cfg.pitch : 16'd0;
  assign product_high = {1'b0, product[28:21]} + {1'b0, product_addend[15:8]} + 9'(product_low[8]);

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
  // A pair of the tile taken before is shared whether or not that tile still
  // owns its slot. Only this walk can assign a slot again after that tile's
  // walk, so a released slot still holds the pair or its fill.
  assign share = in_footprint & share_pairs & {8{row_shared}};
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
        MULTIPLY: if (product_count == 4'd12 && product_phase) state <= ADD;
        ADD:      if (digit[4]) state <= PRIME;
        PRIME:    if (g_row_address[1].finish) state <= STEP;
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
        row_select <= 64'd1 << row_slot;
      end
      SETUP: begin
        row_select <= 64'd1 << current.row_min[5:0];
        product <= {{1'b0, current.pair_min, 5'd0}, current.row_min};
        product_count <= '0;
        product_phase <= 1'b0;
        row_offset <= '0;
        row_slot <= current.row_min[5:0];
        height <= setup_height;
        pair_first <= current.pair_min[2:0];
        in_footprint <= setup_in_footprint;
        same_level <= setup_same_level;
        row_low <= row_low_part(other.row_min, current.row_min);
        row_high <= row_low_part(other.row_max, current.row_min);
        pair_low <= pair_low_part(other.pair_min, current.pair_min);
        pair_high <= pair_low_part(other.pair_max, current.pair_min);
      end
      MULTIPLY: begin
        product_phase <= !product_phase;
        if (!product_phase) begin
          product_low <= {1'b0, product[20:13]} + {1'b0, product_addend[7:0]};
        end else begin
          product <= {product_high, product_low[7:0], product[12:1]};
          product_count <= product_count + 1'b1;
        end
        digit <= 5'd1;
        digit_carry <= 1'b0;
        row_low_high <= row_high_part(other.row_min, current.row_min, row_low);
        row_high_high <= row_high_part(other.row_max, current.row_min, row_high);
        pair_low_high <= pair_high_part(other.pair_min, current.pair_min, pair_low);
        pair_high_high <= pair_high_part(other.pair_max, current.pair_min, pair_high);
        row_shared <= shared_rows && shared_first == '0;
        share_pairs <= shared_pairs;
        share_rows <= shared_rows;
        share_first <= shared_first;
        share_last <= shared_last;
      end
      ADD: begin
        product <= product >> 8;
        digit <= digit << 1;
        digit_carry <= digit_sum[8];
      end
      PRIME: ;
      default: begin
        if (row_back)
          row_select <= {row_select[0], row_select[63:1]};
        else
          row_select <= {row_select[62:0], row_select[63]};
        if (step) begin
          row_offset <= next_offset;
          row_shared <= next_row_shared;
          row_slot <= row_slot + 1'b1;
        end
      end
    endcase
  end

  // ROW ADDRESS
  // The address of the footprint's first pair in row r is BASE + 32 * pair_min
  // + (row_min + r) * PITCH. BASE is added to the product a byte a cycle, and
  // the sum is shifted into the row addresses from the top. The walk may step
  // a row every cycle, but the even and the odd rows keep their own address,
  // which steps by twice PITCH in two cycles: the low nine bits with their
  // carry first, then bits 16 to 9 and the upper bits from parallel
  // increments of their two halves. Row 1 is primed from row 0 with one PITCH.
  logic [8:0]  digit_sum;
  logic [39:0] row_address [2];

  always_comb begin
    logic [7:0] base_byte;

    base_byte = '0;
    for (int d = 0; d < 5; d++)
      base_byte |= {8{digit[d]}} & eye_cfg.base[d * 8 +: 8];
    digit_sum = {1'b0, base_byte} + {1'b0, product[7:0]} + 9'(digit_carry);
  end

  for (genvar k = 0; k < 2; k++) begin : g_row_address
    logic        start;
    logic        finish;
    logic [16:0] addend;
    logic [7:0]  addend_high;
    logic [9:0]  low;
    logic [10:0] middle_next;         // value[27:17] + 1
    logic        middle_full;
    logic [11:0] high_next;           // value[39:28] + 1
    logic [39:0] value;
    logic        clk_row_address;

    assign start = (state == STEP && step && row_offset[0] == 1'(k))
                || (state == PRIME && k == 1 && !finish);
    assign addend = state == PRIME ? {1'b0, eye_cfg.pitch} : {eye_cfg.pitch, 1'b0};

    atw_clock_gate u_gate_row_address (
      .clk         (clk),
      .enable      (start || finish || state == ADD || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_row_address)
    );

    always_ff @(posedge clk_row_address) begin
      finish <= rst_n && start;
      if (start) begin
        low <= {1'b0, value[8:0]} + {1'b0, addend[8:0]};
        addend_high <= addend[16:9];
        middle_next <= value[27:17] + 11'd1;
        middle_full <= &value[27:17];
        high_next <= value[39:28] + 12'd1;
      end
      if (state == ADD) begin
        value <= {digit_sum[7:0], value[39:8]};
      end else if (finish) begin
        logic [8:0] step_sum;

        step_sum = {1'b0, value[16:9]} + {1'b0, addend_high} + 9'(low[9]);
        value[16:0] <= {step_sum[7:0], low[8:0]};
        if (step_sum[8]) begin
          value[27:17] <= middle_next;
          if (middle_full) value[39:28] <= high_next;
        end
      end
    end

    assign row_address[k] = value;
  end

  assign address = row_address[row_offset[0]];

  // BURST SPLIT
  // A row's assigned pairs wait here in footprint order (bit d is pair
  // pair_min + d) and leave as one burst a cycle: a run of at most four
  // pairs that stops before a 4 KB boundary.
  logic [7:0]  pairs_left;
  logic [5:0]  split_row_slot;
  logic [2:0]  split_pair_first;
  logic [39:0] split_address;
  logic [27:0] split_next_page;
  logic [15:0] split_page_low;        // address[27:12] + 1
  logic        split_page_carry;      // address[27:12] all ones
  logic [11:0] split_page_high;       // address[39:28] + 1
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

    split_next_page = {split_page_carry ? split_page_high : split_address[39:28], split_page_low};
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
    split_page_low <= address[27:12] + 16'd1;
    split_page_carry <= &address[27:12];
    split_page_high <= address[39:28] + 12'd1;
    for (int d = 0; d < 8; d++)
      split_page_start[d] <= d != 0 && address[11:5] == 7'(128 - d);
  end

  // BURST QUEUE
  burst_t [QUEUE_DEPTH-1:0] queue;
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [QUEUE_DEPTH-1:0] queue_fill;     // bit n: more than n bursts queued
  logic       pop;

  logic [QUEUE_DEPTH-1:0] queue_fill_kept;
  logic [QUEUE_DEPTH-1:0] queue_fill_popped;

  // pop follows axi_arready late in the cycle, so the fill is kept as a
  // thermometer code and both of its next values are formed ahead of pop.
  assign queue_fill_kept = emit ? {queue_fill[QUEUE_DEPTH-2:0], 1'b1} : queue_fill;
  assign queue_fill_popped = emit ? queue_fill : queue_fill >> 1;
  assign queue_full = queue_fill[QUEUE_DEPTH-1];
  assign burst_valid = queue_fill[0];
  assign burst = queue[queue_read];
  assign pop = burst_valid && burst_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_fill <= '0;
    end else begin
      if (emit)
        queue_write <= queue_write + 1'b1;
      if (pop)
        queue_read <= queue_read + 1'b1;
      queue_fill <= pop ? queue_fill_popped : queue_fill_kept;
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

  assign idle = state == IDLE && pairs_left == '0 && !queue_fill[0];

  // CHECKS
  // The footprints are swapped at every take, which needs the parities to
  // alternate between frame starts.
  logic taken_before;
  logic taken_parity;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      taken_before <= 1'b0;
    end else if (accept) begin
      taken_before <= 1'b1;
      taken_parity <= fetch.parity;
    end
  end

  row_select_matches: assert property (@(posedge clk) disable iff (!rst_n)
                                       state != STEP || row_select == 64'd1 << predict_row_slot);
  parity_alternates: assert property (@(posedge clk) disable iff (!rst_n)
                                      !(accept && taken_before) || fetch.parity != taken_parity);

endmodule
