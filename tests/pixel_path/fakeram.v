// Plain-write models of the kit's fakeram macros for simulation.
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];
  integer     word;

  // A write replaces the word, where the kit's model ORs it into the old one.
  // A possible write with an unknown enable or address spoils the whole array.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
      mem[addr_in] <= wd_in;
    else if (ce_in !== 1'b0 && we_in !== 1'b0)
      for (word = 0; word < 256; word = word + 1)
        mem[word] <= 128'bx;
    rd_out <= ce_in === 1'b1 ? mem[addr_in] : 128'bx;
  end
endmodule

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] mem [0:255];
  integer    word;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
      mem[addr_in] <= wd_in;
    else if (ce_in !== 1'b0 && we_in !== 1'b0)
      for (word = 0; word < 256; word = word + 1)
        mem[word] <= 64'bx;
    rd_out <= ce_in === 1'b1 ? mem[addr_in] : 64'bx;
  end
endmodule
