module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage_1_qn;
  logic stage_2_qn;

  // stage 1 is cleared (QN high) and stage 2 is set (QN low) while rst_n is low
  DFFASRHQNx1_ASAP7_75t_R u_stage_1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage_1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage_2 (
    .CLK    (clk),
    .D      (stage_1_qn),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (stage_2_qn)
  );

  // scan bypass
  assign rst_n_sync = test_mode ? rst_n : stage_2_qn;

endmodule
