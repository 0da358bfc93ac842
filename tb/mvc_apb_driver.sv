// APB requester with wait-state and reset checks
module mvc_apb_driver (
  input  logic        clk,
  input  logic        rst_n,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  import mvc_model::*;

  // A copy holds a write for at most eight cycles, and the reset
  // synchronizer adds its own few cycles after a reset
  localparam int WAIT_LIMIT = 8;
  localparam int HANG_LIMIT = 200;

  bit waiting;
  int reset_edges;
  int longest_wait;

  initial begin
    paddr = 0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    pwdata = 0;
    waiting = 0;
    reset_edges = 0;
    longest_wait = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_edges >= 2 && pready) fail("apb_pready high during APB reset");
      reset_edges++;
    end else begin
      reset_edges = 0;
      if (pslverr) fail("apb_pslverr high");
    end
  end

  // One transfer, starting now. Returns 0 if an APB reset cut it short.
  // Outputs change 1 ns after an edge, so the design never sees them move
  // on the edge that samples them.
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata, output bit done);
    int waits = 0;
    done = 0;
    rdata = 'x;
    #1;
    paddr = addr;
    pwrite = write;
    pwdata = data;
    psel = 1;
    penable = 0;
    @(posedge clk);
    #1;
    if (!rst_n) begin
      psel = 0;
      return;
    end
    penable = 1;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        #1;
        psel = 0;
        penable = 0;
        waiting = 0;
        return;
      end
      if (pready) break;
      waits++;
      waiting = 1;
      if (waits == HANG_LIMIT) begin
        fail($sformatf("APB: no apb_pready for access to 0x%03h", addr));
        #1;
        psel = 0;
        penable = 0;
        waiting = 0;
        return;
      end
    end
    waiting = 0;
    rdata = prdata;
    if (waits > longest_wait) longest_wait = waits;
    if (waits > WAIT_LIMIT) fail($sformatf("APB: access to 0x%03h waited %0d cycles", addr, waits));
    if (pslverr) fail($sformatf("APB: pslverr on access to 0x%03h", addr));
    done = 1;
    #1;
    psel = 0;
    penable = 0;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    transfer(1, addr, data, unused, done);
    if (!done) fail($sformatf("APB: write to 0x%03h cut by reset", addr));
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    bit done;
    transfer(0, addr, 0, data, done);
    if (!done) fail($sformatf("APB: read of 0x%03h cut by reset", addr));
  endtask

endmodule
