// Partition in shift mode, functional inputs open
module scan_dut (
  input  logic       clock,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  timeunit 1ns;
  timeprecision 10ps;

  // The functional inputs stay unconnected, so their X reaches the flops'
  // D pins. A chain that picks up D in shift mode then fails.
  mvc_column u_column (
    .clk_core   (clock),
    .rst_core_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in[0]),
    .scan_out   (scan_out[0])
  );

  assign scan_out[7:1] = '0;

endmodule
