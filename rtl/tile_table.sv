module tile_table (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_mode,
  input  logic              table_load,
  input  logic [159:0]      table_beat,
  output logic signed [9:0] threshold [4][3],
  output logic signed [9:0] mean [16],
  output logic [7:0]        mantissa [16],
  output logic [3:0]        exponent [16],
  output logic [7:0]        llr_factor
);

  logic [5:0]        load_q;
  logic              slice_enable;
  logic              distance_enable;
  logic              stage_enable;
  logic              slice_clk;
  logic              stage_clk;
  logic              distance_clk;
  logic [39:0]       beat_0_q;
  logic [159:0]      beat_1_q;
  logic [479:0]      table_word;
  logic signed [9:0] threshold_q [4][3];
  logic signed [9:0] mean_q [16];
  logic [7:0]        mantissa_q [16];
  logic [3:0]        exponent_q [16];
  logic [7:0]        llr_factor_q;

  // load strobe, cycles u to u+5
  always_ff @(posedge clk) begin
    if (reset) begin
      load_q <= '0;
    end else begin
      load_q <= {load_q[4:0], table_load};
    end
  end

  // the copies and the beat staging have no reset, but their gates open during reset so that one can
  // be added. Beat 0 is on the bus at the end of u, beat 1 at the end of u+2, beat 2 at the end of u+5.
  assign slice_enable = load_q[0] | reset;
  assign stage_enable = load_q[2] | reset;
  assign distance_enable = load_q[5] | reset;

  clock_gate u_slice_gate (
    .clk       (clk),
    .enable    (slice_enable),
    .test_mode (test_mode),
    .gated_clk (slice_clk)
  );

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_enable),
    .test_mode (test_mode),
    .gated_clk (stage_clk)
  );

  clock_gate u_distance_gate (
    .clk       (clk),
    .enable    (distance_enable),
    .test_mode (test_mode),
    .gated_clk (distance_clk)
  );

  // slicing copy and the distance part of beat 0, written at the end of u
  always_ff @(posedge slice_clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 3; j++) begin
        threshold_q[s][j] <= table_beat[10*(3*s+j) +: 10];
      end
    end
    beat_0_q <= table_beat[159:120];
  end

  // beat 1, written at the end of u+2
  always_ff @(posedge stage_clk) begin
    beat_1_q <= table_beat;
  end

  // the table word: llr factor, inverse variances, means, thresholds from bit 479 down
  assign table_word = {table_beat, beat_1_q, beat_0_q, 120'd0};

  // distance copy, written at the end of u+5 from beat 2 on the bus and the two staged beats
  always_ff @(posedge distance_clk) begin
    for (int b = 0; b < 16; b++) begin
      mean_q[b] <= table_word[120+10*b +: 10];
      mantissa_q[b] <= table_word[280+12*b +: 8];
      exponent_q[b] <= table_word[280+12*b+8 +: 4];
    end
    llr_factor_q <= table_word[472 +: 8];
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 3; j++) begin
        threshold[s][j] = threshold_q[s][j];
      end
    end
    for (int b = 0; b < 16; b++) begin
      mean[b] = mean_q[b];
      mantissa[b] = mantissa_q[b];
      exponent[b] = exponent_q[b];
    end
  end

  assign llr_factor = llr_factor_q;

endmodule
