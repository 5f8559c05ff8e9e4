module tile_llr #(
  parameter int CANDIDATES = 3
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        distance_valid,
  input  logic [1:0]  distance_decision [4],
  input  logic [21:0] distance [4][CANDIDATES],
  input  logic [7:0]  distance_factor,
  output logic        llr_valid,
  output logic [39:0] llr_data,
  output logic [7:0]  llr_decision
);

  logic signed [22:0] difference [4][2];
  logic signed [19:0] rounding_bias [4][2];
  logic signed [19:0] biased [4][2];
  logic signed [12:0] rounded [4][2];
  logic signed [4:0]  llr [4][2];

  logic               difference_valid_q;
  logic [1:0]         difference_decision_q [4];
  logic signed [11:0] difference_q [4][2];
  logic [7:0]         difference_factor_q;

  logic               factor_valid_q;
  logic [1:0]         factor_decision_q [4];
  logic signed [19:0] factor_product_q [4][2];

  logic               llr_valid_q;
  logic [9:0]         llr_q [4];
  logic [1:0]         decision_q [4];

  function automatic logic signed [22:0] subtract(logic [21:0] minuend, logic [21:0] subtrahend);
    return {1'b0, minuend} - {1'b0, subtrahend};
  endfunction

  // beyond -2048 .. 2047 any nonzero factor saturates the LLR and a zero factor gives 0,
  // so R is clamped to 12 bits ahead of the factor product
  function automatic logic signed [11:0] clamp(logic signed [22:0] value);
    if (value > 23'sd2047) begin
      return 12'sd2047;
    end
    if (value < -23'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  // differences R, index 1 for b1 and 0 for b0
  // every difference of two candidates is formed at once, and signs of some of them pick the minima
  if (CANDIDATES == 4) begin : g_four
    logic signed [22:0] delta_10 [4];
    logic signed [22:0] delta_20 [4];
    logic signed [22:0] delta_30 [4];
    logic signed [22:0] delta_21 [4];
    logic signed [22:0] delta_31 [4];
    logic signed [22:0] delta_13 [4];
    logic signed [22:0] delta_23 [4];
    logic               one_below_zero [4];
    logic               three_below_two [4];
    logic               three_below_zero [4];
    logic               two_below_one [4];

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        delta_10[i] = subtract(distance[i][1], distance[i][0]);
        delta_20[i] = subtract(distance[i][2], distance[i][0]);
        delta_30[i] = subtract(distance[i][3], distance[i][0]);
        delta_21[i] = subtract(distance[i][2], distance[i][1]);
        delta_31[i] = subtract(distance[i][3], distance[i][1]);
        delta_13[i] = subtract(distance[i][1], distance[i][3]);
        delta_23[i] = subtract(distance[i][2], distance[i][3]);
        one_below_zero[i] = delta_10[i][22];
        three_below_two[i] = !delta_23[i][22];
        three_below_zero[i] = delta_30[i][22];
        two_below_one[i] = delta_21[i][22];
        difference[i][1] = three_below_two[i] ? (one_below_zero[i] ? delta_31[i] : delta_30[i]) : (one_below_zero[i] ? delta_21[i] : delta_20[i]);
        difference[i][0] = two_below_one[i] ? (three_below_zero[i] ? delta_23[i] : delta_20[i]) : (three_below_zero[i] ? delta_13[i] : delta_10[i]);
      end
    end
  end else begin : g_three
    logic signed [22:0] delta_10 [4];
    logic signed [22:0] delta_21 [4];
    logic signed [22:0] delta_20 [4];
    logic signed [22:0] delta_02 [4];
    logic signed [22:0] delta_12 [4];
    logic signed [22:0] last_minus_lower_pair [4];
    logic signed [22:0] lower_pair_minus_last [4];
    logic signed [22:0] upper_pair_minus_first [4];
    logic               shifted [4];

    // slots 0 to 2 hold levels 0 to 2, or levels 1 to 3 when the decision is 2 or 3
    always_comb begin
      for (int i = 0; i < 4; i++) begin
        delta_10[i] = subtract(distance[i][1], distance[i][0]);
        delta_21[i] = subtract(distance[i][2], distance[i][1]);
        delta_20[i] = subtract(distance[i][2], distance[i][0]);
        delta_02[i] = subtract(distance[i][0], distance[i][2]);
        delta_12[i] = subtract(distance[i][1], distance[i][2]);
        last_minus_lower_pair[i] = delta_10[i][22] ? delta_21[i] : delta_20[i];
        lower_pair_minus_last[i] = delta_10[i][22] ? delta_12[i] : delta_02[i];
        upper_pair_minus_first[i] = delta_21[i][22] ? delta_20[i] : delta_10[i];
        shifted[i] = distance_decision[i][1];
        difference[i][1] = shifted[i] ? upper_pair_minus_first[i] : last_minus_lower_pair[i];
        difference[i][0] = shifted[i] ? lower_pair_minus_last[i] : upper_pair_minus_first[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      difference_valid_q <= 1'b0;
      factor_valid_q <= 1'b0;
    end else begin
      difference_valid_q <= distance_valid;
      factor_valid_q <= difference_valid_q;
    end
  end

  // clamped differences
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      difference_decision_q[i] <= distance_decision[i];
      for (int b = 0; b < 2; b++) begin
        difference_q[i][b] <= clamp(difference[i][b]);
      end
    end
    difference_factor_q <= distance_factor;
  end

  // factor products F
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      factor_decision_q[i] <= difference_decision_q[i];
      for (int b = 0; b < 2; b++) begin
        factor_product_q[i][b] <= 20'(difference_q[i][b]) * 20'($signed({1'b0, difference_factor_q}));
      end
    end
  end

  // rounding and saturation
  // ties go away from zero: for F < 0, -((-F + 64) >> 7) equals (F + 63) >>> 7
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int b = 0; b < 2; b++) begin
        rounding_bias[i][b] = factor_product_q[i][b][19] ? 20'sd63 : 20'sd64;
        biased[i][b] = factor_product_q[i][b] + rounding_bias[i][b];
        rounded[i][b] = 13'(biased[i][b] >>> 7);
        if (rounded[i][b] > 13'sd15) begin
          llr[i][b] = 5'sd15;
        end else if (rounded[i][b] < -13'sd16) begin
          llr[i][b] = -5'sd16;
        end else begin
          llr[i][b] = rounded[i][b][4:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      llr_valid_q <= 1'b0;
    end else begin
      llr_valid_q <= factor_valid_q;
    end
  end

  // outputs are zero while not valid, reset included
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (reset || !factor_valid_q) begin
        llr_q[i] <= '0;
        decision_q[i] <= '0;
      end else begin
        llr_q[i] <= {llr[i][1], llr[i][0]};
        decision_q[i] <= {factor_decision_q[i][1], factor_decision_q[i][1] ^ factor_decision_q[i][0]};
      end
    end
  end

  assign llr_valid = llr_valid_q;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      llr_data[10*i +: 10] = llr_q[i];
      llr_decision[2*i +: 2] = decision_q[i];
    end
  end

endmodule
