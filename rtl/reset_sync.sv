// Reset synchronizer: asserted at once, released after two edges of clk
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic first_stage_qn;

  // The kit flop has only QN. The first stage is cleared by the reset and
  // loads a one, so its QN falls one edge after release. The second stage is
  // set by the reset and loads that QN, so its QN rises one edge later.
  DFFASRHQNx1_ASAP7_75t_R u_first_stage (
    .CLK(clk),
    .D(1'b1),
    .RESETN(rst_in_n),
    .SETN(1'b1),
    .QN(first_stage_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second_stage (
    .CLK(clk),
    .D(first_stage_qn),
    .RESETN(1'b1),
    .SETN(rst_in_n),
    .QN(rst_out_n)
  );

endmodule
