// Top in shift mode, functional inputs open
module scan_dut (
  input  logic       clock,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  timeunit 1ns;
  timeprecision 10ps;

  // Each chain stays in one clock domain, so one clock drives all three.
  // The functional inputs stay unconnected, so their X reaches the flops'
  // D pins. A chain that picks up D in shift mode then fails.
  mvc_top u_top (
    .clk_core    (clock),
    .clk_video   (clock),
    .clk_apb     (clock),
    .rst_core_n  (1'b1),
    .rst_video_n (1'b1),
    .rst_apb_n   (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in[6:0]),
    .scan_out    (scan_out[6:0])
  );

  assign scan_out[7] = 1'b0;

endmodule
