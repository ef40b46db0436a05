`timescale 1ns/1ps

module atw_apb_driver (
  input  logic        pclk,
  input  logic        preset_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr,
  output int unsigned error_count
);

  localparam int WAIT_LIMIT = 0;      // wait states of an ordinary access
  int reset_wait_limit = 2;           // an access right after preset_n rises

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    error_count = 0;
  end

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL apb at %0.1f ns: %s", $realtime, message);
  endfunction

  // ONE TRANSFER
  // With aligned set, the setup phase is driven in the current time step. The caller
  // uses it right at a falling pclk edge, for example together with a reset release.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error,
                          input bit aligned = 1'b0);
    int waits;
    int limit;
    string kind;
    kind = "read";
    limit = aligned ? reset_wait_limit : WAIT_LIMIT;
    if (write)
      kind = "write";
    if (!aligned)
      @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;

    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (pready)
        break;
      waits++;
      if (waits > limit + 16) begin
        fail($sformatf("%s %h never completes (pready low)", kind, address));
        break;
      end
    end
    if (waits > limit && pready)
      fail($sformatf("%s %h took %0d wait states", kind, address, waits));
    read_data = prdata;
    error = pslverr;

    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // CHECKED ACCESSES
  task automatic write(input logic [11:0] address, input logic [31:0] data,
                       input bit expect_error = 1'b0, input bit aligned = 1'b0);
    logic [31:0] unused;
    logic error;
    transfer(1'b1, address, data, unused, error, aligned);
    if (error !== expect_error)
      fail($sformatf("write %h = %h: pslverr %b, expected %b", address, data, error, expect_error));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data,
                      input bit aligned = 1'b0);
    logic error;
    transfer(1'b0, address, 32'd0, data, error, aligned);
    if (error !== 1'b0)
      fail($sformatf("read %h: pslverr set", address));
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string name);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (%h) reads %h, expected %h under mask %h",
                     name, address, data, expected, mask));
  endtask

endmodule
