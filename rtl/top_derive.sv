module top_derive (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          test_mode,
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
  logic [195:0]      snapshot_var;
  logic [27:0]       next_pair;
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
    snapshot_llr_factor <= llr_scale;
  end

  // variances of pairs 1 to 7, shifted down one pair a cycle so that pair tc+1 is at the bottom
  always_ff @(posedge clk) begin
    if (refresh) begin
      snapshot_var <= variance[223:28];
    end else begin
      snapshot_var <= {28'd0, snapshot_var[195:28]};
    end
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

  // two reciprocal units of two stages, bins 2tc and 2tc+1 in the second; pair 0 enters the first
  // stage from the live variances in the cycle that takes the snapshot, as they are the same values
  assign next_pair = refresh ? variance[27:0] : snapshot_var[27:0];

  for (genvar u = 0; u < 2; u++) begin : g_unit
    logic [13:0] bin_var;
    logic [3:0]  exponent_next;
    logic [6:0]  mantissa_index_next;
    logic [3:0]  exponent;
    logic [6:0]  mantissa_index_n;

    assign bin_var = next_pair[14*u +: 14];

    // leading one and normalization, ORed over the bits as only one of them leads
    always_comb begin
      exponent_next = 4'd0;
      mantissa_index_next = 7'd0;
      for (int i = 0; i < 14; i++) begin
        if (bin_var[i] && (bin_var >> (i + 1)) == 14'd0) begin
          exponent_next = exponent_next | 4'(i);
          mantissa_index_next = mantissa_index_next | 7'((bin_var << (13 - i)) >> 6);
        end
      end
    end

    always_ff @(posedge clk) begin
      exponent <= exponent_next;
      mantissa_index_n <= ~mantissa_index_next;
    end

    // reciprocal of the mantissa. The index is held inverted because synthesis otherwise turns the table
    // into a ROM, takes this register into its read port and rebuilds it behind the table, where it no
    // longer matches the RTL's registers.
    assign unit_pair[12*u +: 12] = {exponent, MANTISSA_TABLE[8*7'(~mantissa_index_n) +: 8]};
  end

  // pair i reaches inverse_pipe[i] at tc = 7, when the last pair comes straight from the units
  always_ff @(posedge clk) begin
    inverse_pipe <= {unit_pair, inverse_pipe[6:1]};
  end

  assign derived_inv_var = {unit_pair, inverse_pipe};
  assign derived_mean = snapshot_mean;
  assign derived_llr_factor = snapshot_llr_factor;

endmodule
