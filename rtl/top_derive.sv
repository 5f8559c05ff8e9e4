module top_derive (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          test_mode,
  input  logic [2:0]    refresh_count,
  input  logic          refresh,
  input  logic [159:0]  mean,
  input  logic [223:0]  variance,
  input  logic [7:0]    llr_scale,
  output logic [119:0]  derived_threshold,
  output logic [159:0]  derived_mean,
  output logic [191:0]  derived_inv_var,
  output logic [7:0]    derived_llr_factor
);

  // m = min(255, floor(32768 / v8)) for v8 = 128 + index
  function automatic logic [1023:0] mantissa_table();
    int quotient;
    for (int index = 0; index < 128; index++) begin
      quotient = 32768 / (128 + index);
      mantissa_table[8*index +: 8] = (quotient > 255) ? 8'd255 : quotient[7:0];
    end
  endfunction

  localparam logic [1023:0] MANTISSA_TABLE = mantissa_table();

  logic              snapshot_enable;
  logic              snapshot_clk;
  logic [159:0]      snapshot_mean;
  logic [223:0]      snapshot_var;
  logic [7:0]        snapshot_llr_factor;
  logic [23:0]       unit_pair;
  logic [6:0][23:0]  inverse_pipe;

  // derivation snapshot
  assign snapshot_enable = refresh | core_reset;

  clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_enable),
    .test_mode (test_mode),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_mean <= mean;
    snapshot_var <= variance;
    snapshot_llr_factor <= llr_scale;
  end

  // thresholds, midpoints of adjacent means
  for (genvar s = 0; s < 4; s++) begin : g_state
    for (genvar j = 0; j < 3; j++) begin : g_threshold
      logic [9:0]  lower;
      logic [9:0]  upper;
      logic [10:0] sum;

      assign lower = snapshot_mean[10*(4*s+j) +: 10];
      assign upper = snapshot_mean[10*(4*s+j+1) +: 10];
      assign sum = {lower[9], lower} + {upper[9], upper};
      assign derived_threshold[10*(3*s+j) +: 10] = 10'(sum >> 1);
    end
  end

  // two reciprocal units, bins 2tc and 2tc+1
  for (genvar u = 0; u < 2; u++) begin : g_unit
    logic [13:0] bin_var;
    logic [3:0]  exponent;
    logic [13:0] normalized;
    logic [7:0]  mantissa;

    assign bin_var = snapshot_var[14*(2*refresh_count+u) +: 14];

    // leading one
    always_comb begin
      exponent = 4'd0;
      for (int i = 1; i < 14; i++) begin
        if (bin_var[i]) begin
          exponent = 4'(i);
        end
      end
    end

    assign normalized = bin_var << (4'd13 - exponent);
    assign mantissa = MANTISSA_TABLE[8*normalized[12:6] +: 8];
    assign unit_pair[12*u +: 12] = {exponent, mantissa};
  end

  // pair i reaches inverse_pipe[i] at tc = 7, when the last pair comes straight from the units
  always_ff @(posedge clk) begin
    inverse_pipe <= {unit_pair, inverse_pipe[6:1]};
  end

  assign derived_inv_var = {unit_pair, inverse_pipe};
  assign derived_mean = snapshot_mean;
  assign derived_llr_factor = snapshot_llr_factor;

endmodule
