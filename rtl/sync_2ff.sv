module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage_1_qn;

  // two inversions through QN give q = d two edges later
  DFFHQNx1_ASAP7_75t_R u_stage_1 (
    .CLK (clk),
    .D   (d),
    .QN  (stage_1_qn)
  );

  DFFHQNx1_ASAP7_75t_R u_stage_2 (
    .CLK (clk),
    .D   (stage_1_qn),
    .QN  (q)
  );

endmodule
