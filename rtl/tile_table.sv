module tile_table (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_mode,
  input  logic              table_load,
  input  logic [119:0]      table_threshold,
  input  logic [159:0]      table_mean,
  input  logic [191:0]      table_inv_var,
  input  logic [7:0]        table_llr_factor,
  output logic signed [9:0] threshold [4][3],
  output logic signed [9:0] mean [16],
  output logic [7:0]        mantissa [16],
  output logic [3:0]        exponent [16],
  output logic [7:0]        llr_factor
);

  logic [5:0]        load_q;
  logic              slice_enable;
  logic              distance_enable;
  logic              slice_clk;
  logic              distance_clk;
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

  // the copies have no reset, but their gates open during reset so that one can be added
  assign slice_enable = load_q[0] | reset;
  assign distance_enable = load_q[5] | reset;

  clock_gate u_slice_gate (
    .clk       (clk),
    .enable    (slice_enable),
    .test_mode (test_mode),
    .gated_clk (slice_clk)
  );

  clock_gate u_distance_gate (
    .clk       (clk),
    .enable    (distance_enable),
    .test_mode (test_mode),
    .gated_clk (distance_clk)
  );

  // slicing copy, written at the end of u
  always_ff @(posedge slice_clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 3; j++) begin
        threshold_q[s][j] <= table_threshold[10*(3*s+j) +: 10];
      end
    end
  end

  // distance copy, written at the end of u+5
  always_ff @(posedge distance_clk) begin
    for (int b = 0; b < 16; b++) begin
      mean_q[b] <= table_mean[10*b +: 10];
      mantissa_q[b] <= table_inv_var[12*b +: 8];
      exponent_q[b] <= table_inv_var[12*b+8 +: 4];
    end
    llr_factor_q <= table_llr_factor;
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
