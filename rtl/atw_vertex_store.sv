// Port arbitration and macro registers of one eye's vertex SRAM.
module atw_vertex_store
  import atw_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       read_valid,
  input  logic [7:0] read_slot,
  output logic       read_data_valid,
  output vertex_t    read_data,
  input  logic       write_valid,
  input  logic [7:0] write_slot,
  input  vertex_t    write_data,
  output logic       write_ready
);

  // Reads are never held off, so a write waits for a cycle without one.
  assign write_ready = !read_valid;

  logic access;
  logic write;

  assign access = read_valid || write_valid;
  assign write = write_valid && !read_valid;

  // MACRO INPUT REGISTERS
  // Kept apart from any equal register elsewhere so that every macro pin is
  // driven from a flop placed beside it.
  (* keep *) logic        ram_ce;
  (* keep *) logic        ram_we;
  (* keep *) logic [7:0]  ram_addr;
  (* keep *) logic [63:0] ram_wdata;
  logic read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      read_pending <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      ram_ce <= access;
      read_pending <= read_valid;
      read_data_valid <= read_pending;
    end
  end

  logic clk_address;

  atw_clock_gate u_gate_address (
    .clk        (clk),
    .enable     (access | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_address)
  );

  always_ff @(posedge clk_address) begin
    ram_we <= !read_valid;
    ram_addr <= read_valid ? read_slot : write_slot;
  end

  logic clk_write_data;

  atw_clock_gate u_gate_write_data (
    .clk        (clk),
    .enable     (write | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_write_data)
  );

  always_ff @(posedge clk_write_data) begin
    ram_wdata <= write_data;
  end

  // MACRO
  // The macro clock runs only in cycles that carry an access, so its output
  // holds the last read until the next access.
  logic clk_ram;

  atw_clock_gate u_gate_ram (
    .clk        (clk),
    .enable     (ram_ce | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_ram)
  );

  atw_sram_256x64 u_ram (
    .clk  (clk_ram),
    .ce   (ram_ce),
    .we   (ram_we),
    .addr (ram_addr),
    .wdata(ram_wdata),
    .rdata(read_data)
  );

endmodule
