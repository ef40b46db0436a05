// Pixel stage 16: output buffer with its credit counter and the output register.
module atw_output
  import atw_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             issue,
  output logic             credit,
  input  logic             pixel_valid,
  input  logic [1:0][29:0] pixel,
  input  logic             pixel_first,
  input  logic             pixel_tile_end,
  input  logic             pixel_frame_end,
  output logic             pix_valid,
  input  logic             pix_ready,
  output logic [59:0]      pix_data,
  output logic             pix_eye,
  output logic             pix_sof,
  output logic             pix_eot,
  output logic             frame_done,
  output logic             empty
);

  typedef struct packed {
    logic        frame_end;
    logic        first;
    logic        tile_end;
    logic [59:0] data;
  } entry_t;

  entry_t incoming;

  assign incoming.frame_end = pixel_frame_end;
  assign incoming.first = pixel_first;
  assign incoming.tile_end = pixel_tile_end;
  assign incoming.data = pixel;

  // BUFFER
  // Every arriving pixel is written at write_index, even one that goes straight
  // to the output register, so that the write side never depends on pix_ready.
  // The credit allows 16 pixels between issue and acceptance, and one of them
  // is in the output register whenever others wait, so a write never lands on
  // a waiting entry.
  entry_t slot [16];
  logic [3:0] write_index;

  for (genvar index = 0; index < 16; index++) begin : g_slot
    logic write;
    logic clk_slot;
    entry_t stored;

    assign write = pixel_valid && write_index == 4'(index);

    atw_clock_gate u_gate_slot (
      .clk        (clk),
      .enable     (write | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      stored <= incoming;
    end

    assign slot[index] = stored;
  end

  logic clk_write;

  atw_clock_gate u_gate_write (
    .clk        (clk),
    .enable     (pixel_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_write)
  );

  always_ff @(posedge clk_write) begin
    if (!rst_n) write_index <= '0;
    else write_index <= write_index + 4'd1;
  end

  // OUTPUT REGISTER
  // pix_ready only selects between load and hold here. The register keeps a
  // plain enable rather than a clock gate, so that the port flops sit on the
  // ungated clock tree. The head slot is a one-hot select and waiting is a
  // flop of its own, because both fan out to every bit of the slot multiplexer.
  // Their next values are formed for load and for hold.
  logic [15:0] read_select;             // one-hot head slot
  logic [3:0]  queued;                  // pixels written and not yet loaded
  logic        waiting;                 // queued is not zero
  logic        load;
  entry_t      head;
  entry_t      candidate;
  logic        candidate_valid;
  logic        head_frame_end;
  logic        frame_end_accepted;

  always_comb begin
    head = '0;
    for (int index = 0; index < 16; index++)
      head = head | (read_select[index] ? slot[index] : '0);
  end

  assign candidate = waiting ? head : incoming;
  assign candidate_valid = waiting || pixel_valid;
  assign load = !pix_valid || pix_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_sof <= 1'b0;
      pix_eot <= 1'b0;
      head_frame_end <= 1'b0;
      read_select <= 16'd1;
      queued <= '0;
      waiting <= 1'b0;
      frame_end_accepted <= 1'b0;
    end else if (load) begin
      pix_valid <= candidate_valid;
      pix_data <= candidate.data;
      pix_sof <= candidate.first;
      pix_eot <= candidate.tile_end;
      head_frame_end <= candidate.frame_end;
      if (candidate_valid)
        read_select <= {read_select[14:0], read_select[15]};
      queued <= waiting ? queued - 4'(!pixel_valid) : '0;
      waiting <= waiting && (pixel_valid || queued != 4'd1);
      frame_end_accepted <= pix_valid && head_frame_end;
    end else begin
      queued <= queued + 4'(pixel_valid);
      waiting <= waiting || pixel_valid;
    end
  end

  assign pix_eye = 1'b0;

  // After the frame-end pixel is accepted the register is empty and loads
  // every cycle, so the flag is high for exactly one cycle.
  assign frame_done = frame_end_accepted;

  // CREDIT
  // outstanding counts the pixels issued and not yet accepted at the port. The
  // credit is formed from it before this cycle's handshake, so it is one
  // acceptance behind, which is safe. The issue arrives late in the cycle, so
  // both outcomes are compared ahead of it.
  logic [4:0] outstanding;
  logic       handshake;

  assign handshake = pix_valid && pix_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      credit <= 1'b0;
    end else begin
      outstanding <= outstanding + 5'(issue) - 5'(handshake);
      credit <= issue ? outstanding < 5'd15 : outstanding < 5'd16;
    end
  end

  assign empty = outstanding == '0;

  // CHECKS
  buffer_kept: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot(read_select) && outstanding <= 5'd16 && waiting == (queued != '0));

endmodule
