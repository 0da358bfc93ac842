// X on an SRAM's enables or address after reset. The kit's model takes an
// unknown enable as 0 and keeps its word, so the outputs alone would not
// show it.
module sram_x_check (
  input logic       A_CLK,
  input logic       A_MEN,
  input logic       A_WEN,
  input logic       A_REN,
  input logic [8:0] A_ADDR
);

  always @(posedge A_CLK)
    if (xstate_tb.checking_sram &&
        ($isunknown({A_MEN, A_WEN, A_REN}) || (A_MEN !== 1'b0 && $isunknown(A_ADDR))))
      xstate_tb.sram_unknown($sformatf("%m"));

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_x_check u_sram_x_check (.*);
