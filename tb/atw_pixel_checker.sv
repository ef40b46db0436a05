`timescale 1ns/1ps

module atw_pixel_checker #(
  parameter int CAPACITY = 262144     // beats of one frame
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  input  logic        pix_ready,
  input  logic [59:0] pix_data,
  input  logic        pix_eye,
  input  logic        pix_sof,
  input  logic        pix_eot,
  output int unsigned error_count,
  output int unsigned accepted,       // beats of the armed frame
  output int unsigned total,          // beats the armed frame must deliver
  output bit          done
);

  localparam int TILES = CAPACITY / 1024;
  localparam int REPORT_LIMIT = 8;

  logic [63:0] expected [0:CAPACITY];
  bit          armed;
  string       label;
  int unsigned mismatches;
  longint unsigned cycle;
  bit          reset_previous;
  bit          holding;
  logic [62:0] held;

  // TILE TIMES
  longint unsigned tile_first_cycle [TILES];
  longint unsigned tile_last_cycle [TILES];
  realtime         tile_first_ns [TILES];
  realtime         tile_last_ns [TILES];

  initial begin
    error_count = 0;
    accepted = 0;
    total = 0;
    done = 1'b0;
    armed = 1'b0;
    label = "";
    mismatches = 0;
    cycle = 0;
    reset_previous = 1'b0;
    holding = 1'b0;
    held = '0;
  end

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL pixels at %0.1f ns: %s", $realtime, message);
  endfunction

  // ARM WITH A FRAME
  task automatic load(input string file, input string name);
    expected[0] = '1;
    $readmemh(file, expected);
    if (expected[0] == '1 || expected[0] == 64'd0 || expected[0] >= 64'(CAPACITY)) begin
      fail($sformatf("%s: no usable beat count in %s", name, file));
      total = 0;
      armed = 1'b0;
      done = 1'b1;
      return;
    end

    // read again over sentinels to find a short or long file
    total = expected[0][31:0];
    expected[total] = '1;
    expected[total + 1] = '1;
    $readmemh(file, expected);
    if (expected[total] == '1 || expected[total + 1] != '1)
      fail($sformatf("%s: %s does not hold exactly %0d beats", name, file, total));
    label = name;
    accepted = 0;
    mismatches = 0;
    done = 1'b0;
    armed = 1'b1;
  endtask

  // Drops the armed frame after a reset or a stop. Returns the beats it had taken.
  task automatic abandon(output int unsigned taken);
    taken = accepted;
    armed = 1'b0;
    done = 1'b0;
  endtask

  function automatic longint unsigned first_cycle(input int tile);
    return tile_first_cycle[tile];
  endfunction

  function automatic longint unsigned last_cycle(input int tile);
    return tile_last_cycle[tile];
  endfunction

  function automatic realtime first_ns(input int tile);
    return tile_first_ns[tile];
  endfunction

  function automatic realtime last_ns(input int tile);
    return tile_last_ns[tile];
  endfunction

  // CHECK EACH BEAT
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (reset_previous && pix_valid)
        fail("pix_valid high during reset");
      holding = 1'b0;
      reset_previous = 1'b1;
    end else begin
      if (reset_previous && pix_valid)
        fail("pix_valid high in the first cycle after reset");
      reset_previous = 1'b0;

      if (holding && (!pix_valid || {pix_data, pix_sof, pix_eot, pix_eye} != held))
        fail("pixel beat changed or dropped while pix_ready was low");
      holding = pix_valid && !pix_ready;
      held = {pix_data, pix_sof, pix_eot, pix_eye};

      if (pix_valid && pix_ready) begin
        if (!armed || accepted >= total) begin
          fail($sformatf("%s: unexpected beat %h sof %b eot %b after %0d of %0d",
                         label, pix_data, pix_sof, pix_eot, accepted, total));
        end else begin
          logic [63:0] want;
          logic [63:0] seen;
          want = expected[accepted + 1];
          seen = {pix_sof, pix_eot, 2'b00, pix_data};
          if (seen !== want || pix_eye !== 1'b0) begin
            mismatches++;
            if (mismatches <= REPORT_LIMIT)
              fail($sformatf("%s beat %0d (tile %0d, x %0d, y %0d): seen %h eye %b, expected %h",
                             label, accepted, accepted / 1024, accepted % 32,
                             (accepted / 32) % 32, seen, pix_eye, want));
            else
              error_count++;
          end
          if (accepted % 1024 == 0) begin
            tile_first_cycle[accepted / 1024] = cycle;
            tile_first_ns[accepted / 1024] = $realtime;
          end
          if (accepted % 1024 == 1023) begin
            tile_last_cycle[accepted / 1024] = cycle;
            tile_last_ns[accepted / 1024] = $realtime;
          end
          accepted++;
          if (accepted == total)
            done = 1'b1;
        end
      end
    end
  end

endmodule
