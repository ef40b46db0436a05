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
    logic clk_entry;

    atw_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (insert_select[i]),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    logic [1:0]   bank;
    logic [7:0]   address;
    logic [127:0] data;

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

  // DRAIN
  logic [3:0][ENTRIES-1:0] drain_select;
  logic [ENTRIES-1:0]      drained;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [ENTRIES-1:0] match;
    logic [ENTRIES-1:0] oldest;

    always_comb begin
      for (int i = 0; i < ENTRIES; i++)
        match[i] = entry_valid[i] && entry_bank[i] == 2'(b);
      for (int i = 0; i < ENTRIES; i++)
        oldest[i] = match[i] && !(|(match & ahead[i]));
    end

    always_comb begin
      fill_address[b] = '0;
      fill_data[b] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        fill_address[b] = fill_address[b] | (oldest[i] ? entry_address[i] : 8'd0);
        fill_data[b] = fill_data[b] | (oldest[i] ? entry_data[i] : 128'd0);
      end
    end

    assign drain_select[b] = oldest;
    assign fill_valid[b] = |match;
  end

  assign drained = (fill_accept[0] ? drain_select[0] : '0)
                 | (fill_accept[1] ? drain_select[1] : '0)
                 | (fill_accept[2] ? drain_select[2] : '0)
                 | (fill_accept[3] ? drain_select[3] : '0);

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid <= '0;
    else
      entry_valid <= (entry_valid & ~drained) | insert_select;
  end

  // The count ignores this cycle's drains, so it is low by at most the
  // number of accepted fills and never promises an entry that is taken.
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

  overrun: assert property (@(posedge clk) disable iff (!rst_n) !(beat_valid && &entry_valid));
  one_entry_per_word: assert property (@(posedge clk) disable iff (!rst_n) !duplicate);

endmodule
