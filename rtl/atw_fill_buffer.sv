// Six-entry fill buffer of one eye, drained out of order into the window banks.
module atw_fill_buffer
  import atw_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                beat_valid,
  input  logic [1:0]          beat_bank,
  input  logic [7:0]          beat_address,
  input  logic [127:0]        beat_data,
  output logic [2:0]          free,

  output logic [3:0]          fill_valid,
  output logic [3:0][7:0]     fill_address,
  output logic [3:0][127:0]   fill_data,
  input  logic [3:0]          fill_accept,

  output logic                empty
);

  localparam int ENTRIES = FILL_ENTRIES;

  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0][1:0]   entry_bank;
  logic [ENTRIES-1:0][7:0]   entry_address;
  logic [ENTRIES-1:0][127:0] entry_data;
  logic [ENTRIES-1:0][ENTRIES-1:0] ahead;   // ahead[i][j]: entry j arrived before entry i

  // INSERT
  logic [ENTRIES-1:0] vacant;
  logic [ENTRIES-1:0] insert_select;

  assign vacant = ~entry_valid;
  assign insert_select = beat_valid ? (vacant & (~vacant + 1'b1)) : '0;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic         clk_entry;
    logic [1:0]   bank;
    logic [7:0]   address;
    logic [127:0] data;

    atw_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (insert_select[i]),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      bank <= beat_bank;
      address <= beat_address;
      data <= beat_data;
    end

    assign entry_bank[i] = bank;
    assign entry_address[i] = address;
    assign entry_data[i] = data;
  end

  // AGE MATRIX
  // A new entry is behind every valid one. Its column is cleared so that
  // entries still holding a stale bit for the previous occupant of the slot
  // do not wait behind it.
  logic clk_age;

  atw_clock_gate u_gate_age (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_age)
  );

  always_ff @(posedge clk_age) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (insert_select[i])
        ahead[i] <= entry_valid;
      else
        ahead[i] <= ahead[i] & ~insert_select;
    end
  end

  // OFFER
  // Each bank is offered from a registered one-hot select, so the entry
  // multiplexer into the four bank registers starts at a flop. The accept comes
  // late from the issue, so the next select is formed for both outcomes and the
  // accept only picks one: the offer held, or the oldest other entry of the
  // bank. A beat being inserted is offered in the next cycle when its bank has
  // no older entry.
  logic [3:0][ENTRIES-1:0] offer_select;
  logic [3:0][ENTRIES-1:0] offer_next;
  logic [3:0]              offer_valid_next;
  logic [ENTRIES-1:0]      taken;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [ENTRIES-1:0] match;
    logic [ENTRIES-1:0] oldest;
    logic [ENTRIES-1:0] arriving;
    logic               hold;

    always_comb begin
      for (int i = 0; i < ENTRIES; i++)
        match[i] = entry_valid[i] && !offer_select[b][i] && entry_bank[i] == 2'(b);
      for (int i = 0; i < ENTRIES; i++)
        oldest[i] = match[i] && !(|(match & ahead[i]));
    end

    assign arriving = beat_bank == 2'(b) ? insert_select : '0;
    assign hold = fill_valid[b] && !fill_accept[b];
    assign offer_next[b] = hold ? offer_select[b] : (|match ? oldest : arriving);
    assign offer_valid_next[b] = hold || |match || |arriving;

    always_comb begin
      fill_address[b] = '0;
      fill_data[b] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        fill_address[b] = fill_address[b] | (offer_select[b][i] ? entry_address[i] : 8'd0);
        fill_data[b] = fill_data[b] | (offer_select[b][i] ? entry_data[i] : 128'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_select <= '0;
      fill_valid <= '0;
    end else begin
      offer_select <= offer_next;
      fill_valid <= offer_valid_next;
    end
  end

  // OCCUPANCY
  // An accepted entry leaves at the edge that loads its bank register.
  always_comb begin
    taken = '0;
    for (int b = 0; b < 4; b++)
      taken = taken | (fill_accept[b] ? offer_select[b] : '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid <= '0;
    else
      entry_valid <= (entry_valid & ~taken) | insert_select;
  end

  // The count leaves out this cycle's accepts, so it is low by at most the
  // number of them and never promises an entry that is taken.
  assign free = 3'(ENTRIES) - 3'($countones(entry_valid)) - 3'(beat_valid);

  assign empty = ~|entry_valid;

  // CHECKS
  logic duplicate;

  always_comb begin
    duplicate = 1'b0;
    for (int i = 0; i < ENTRIES; i++)
      for (int j = 0; j < ENTRIES; j++)
        if (j > i && entry_valid[i] && entry_valid[j] && entry_bank[i] == entry_bank[j]
            && entry_address[i] == entry_address[j])
          duplicate = 1'b1;
  end

  logic offer_broken;

  always_comb begin
    offer_broken = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if ((offer_select[b] & (offer_select[b] - 1'b1)) != '0 || fill_valid[b] != |offer_select[b])
        offer_broken = 1'b1;
      for (int i = 0; i < ENTRIES; i++)
        if (offer_select[b][i] && (!entry_valid[i] || entry_bank[i] != 2'(b)))
          offer_broken = 1'b1;
    end
  end

  overrun: assert property (@(posedge clk) disable iff (!rst_n) !(beat_valid && &entry_valid));
  one_entry_per_word: assert property (@(posedge clk) disable iff (!rst_n) !duplicate);
  offer_one_valid_entry: assert property (@(posedge clk) disable iff (!rst_n) !offer_broken);

endmodule
