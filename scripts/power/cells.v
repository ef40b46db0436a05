// Simulation models of the kit's clock gates and of the two SRAM macros.

// CLOCK GATES
// The enable latch is open while CLK is low, so GCLK never glitches.
`define ATW_ICG(name) \
  module name (input CLK, input ENA, input SE, output GCLK); \
    reg enable_latch; \
    always_latch if (!CLK) enable_latch = ENA | SE; \
    assign GCLK = CLK & enable_latch; \
  endmodule

`ATW_ICG(ICGx1_ASAP7_75t_L)
`ATW_ICG(ICGx1_ASAP7_75t_R)
`ATW_ICG(ICGx1_ASAP7_75t_SL)
`ATW_ICG(ICGx2_ASAP7_75t_L)
`ATW_ICG(ICGx2_ASAP7_75t_R)
`ATW_ICG(ICGx2_ASAP7_75t_SL)
`ATW_ICG(ICGx2p67DC_ASAP7_75t_L)
`ATW_ICG(ICGx2p67DC_ASAP7_75t_R)
`ATW_ICG(ICGx2p67DC_ASAP7_75t_SL)
`ATW_ICG(ICGx3_ASAP7_75t_L)
`ATW_ICG(ICGx3_ASAP7_75t_R)
`ATW_ICG(ICGx3_ASAP7_75t_SL)
`ATW_ICG(ICGx4_ASAP7_75t_L)
`ATW_ICG(ICGx4_ASAP7_75t_R)
`ATW_ICG(ICGx4_ASAP7_75t_SL)
`ATW_ICG(ICGx4DC_ASAP7_75t_L)
`ATW_ICG(ICGx4DC_ASAP7_75t_R)
`ATW_ICG(ICGx4DC_ASAP7_75t_SL)
`ATW_ICG(ICGx5_ASAP7_75t_L)
`ATW_ICG(ICGx5_ASAP7_75t_R)
`ATW_ICG(ICGx5_ASAP7_75t_SL)
`ATW_ICG(ICGx5p33DC_ASAP7_75t_L)
`ATW_ICG(ICGx5p33DC_ASAP7_75t_R)
`ATW_ICG(ICGx5p33DC_ASAP7_75t_SL)
`ATW_ICG(ICGx6p67DC_ASAP7_75t_L)
`ATW_ICG(ICGx6p67DC_ASAP7_75t_R)
`ATW_ICG(ICGx6p67DC_ASAP7_75t_SL)
`ATW_ICG(ICGx8DC_ASAP7_75t_L)
`ATW_ICG(ICGx8DC_ASAP7_75t_R)
`ATW_ICG(ICGx8DC_ASAP7_75t_SL)

// SRAM MACROS
// A write replaces the word. The kit's own model ORs the new data into the old
// word, which corrupts every rewrite of a window slot. The read port returns the
// old word on a write and holds its data while ce_in is low.
`define ATW_FAKERAM(name, bits) \
  module name (output reg [bits-1:0] rd_out, input [7:0] addr_in, input we_in, \
               input [bits-1:0] wd_in, input clk, input ce_in); \
    /* verilator coverage_off */ \
    reg [bits-1:0] memory [0:255]; \
    /* verilator coverage_on */ \
    always @(posedge clk) \
      if (ce_in) begin \
        if (we_in) \
          memory[addr_in] <= wd_in; \
        rd_out <= memory[addr_in]; \
      end \
  endmodule

`ATW_FAKERAM(fakeram_256x128, 128)
`ATW_FAKERAM(fakeram_256x64, 64)
