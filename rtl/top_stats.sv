module top_stats (
  input  logic          clk,
  input  logic          core_held,
  input  logic          test_mode,

  // chain segment outputs, tile 7 (west) and tile 8 (east)
  input  logic [95:0]   west_count,
  input  logic [223:0]  west_sum,
  input  logic [319:0]  west_sqerr,
  input  logic [95:0]   east_count,
  input  logic [223:0]  east_sum,
  input  logic [319:0]  east_sqerr,

  // core control copy
  input  logic          freeze,
  input  logic [15:0][2:0]  mean_step,
  input  logic [15:0][2:0]  var_step,
  input  logic [159:0]  init_mean,
  input  logic [223:0]  init_var,

  input  logic          load,
  input  logic          release_hold,
  input  logic          snapshot,

  output logic [159:0]  mean,
  output logic [223:0]  variance,
  output logic [159:0]  shadow_mean,
  output logic [223:0]  shadow_var
);

  // R_C = ceil(32768 / C) for C = 1 to 96, held as its nine radix-4 Booth digits, so that the digits are
  // looked up with the count and their encoding is off the product's path. Digit j of R_C is
  // -2 r[2j+1] + r[2j] + r[2j-1] with r[-1] = 0; for count C the table holds {neg, two, one}, 27 bits:
  // one for a digit of magnitude 1, two for magnitude 2, neg for a negative digit. Count 0 gives digits 0.
  function automatic logic [3455:0] booth_table();
    logic [17:0] reciprocal;
    logic [2:0]  window;
    booth_table = '0;
    for (int count = 1; count <= 96; count++) begin
      reciprocal = 18'((32768 + count - 1) / count);
      for (int j = 0; j < 9; j++) begin
        window = {reciprocal[2*j+1], reciprocal[2*j], (j == 0) ? 1'b0 : reciprocal[2*j-1]};
        booth_table[27*count + j] = window[1] ^ window[0];
        booth_table[27*count + 9 + j] = (window == 3'b011) || (window == 3'b100);
        booth_table[27*count + 18 + j] = window[2] && !(window[1] && window[0]);
      end
    end
  endfunction

  localparam logic [3455:0] BOOTH_TABLE = booth_table();

  logic        phase;
  logic [5:0]  load_hold;
  logic        step_allowed;
  logic        initialize;

  logic [15:0][6:0]   total_count;
  logic [15:0][15:0]  total_sum;
  logic [15:0][21:0]  total_sqerr;
  logic [15:0][19:0]  quotient_mean;
  logic [15:0][22:0]  quotient_error;
  logic [15:0]        quotient_nonzero;

  logic        shadow_clk;

  // phase ph, 0 in the first cycle after the hold
  always_ff @(posedge clk) begin
    if (core_held) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // load hold count
  always_ff @(posedge clk) begin
    if (core_held) begin
      load_hold <= 6'd0;
    end else if (load) begin
      load_hold <= 6'd40;
    end else if (load_hold != 6'd0) begin
      load_hold <= load_hold - 6'd1;
    end
  end

  assign step_allowed = ~freeze & (load_hold == 6'd0);
  assign initialize = load | release_hold;

  // segment sums and two-cycle accumulation
  for (genvar b = 0; b < 16; b++) begin : g_segment
    logic [6:0]   seg_count;
    logic [14:0]  seg_sum;
    logic [20:0]  seg_sqerr;
    logic [6:0]   acc_count;
    logic [14:0]  acc_sum;
    logic [20:0]  acc_sqerr;

    always_ff @(posedge clk) begin
      if (core_held) begin
        seg_count <= 7'd0;
      end else begin
        seg_count <= {1'b0, west_count[6*b +: 6]} + {1'b0, east_count[6*b +: 6]};
      end
    end

    // sums and errors are not cleared, since a bin with a zero count is never used
    always_ff @(posedge clk) begin
      seg_sum <= {west_sum[14*b+13], west_sum[14*b +: 14]} + {east_sum[14*b+13], east_sum[14*b +: 14]};
      seg_sqerr <= {1'b0, west_sqerr[20*b +: 20]} + {1'b0, east_sqerr[20*b +: 20]};
    end

    // acc is written every cycle, as only ph = 1 cycles read it
    always_ff @(posedge clk) begin
      if (core_held) begin
        acc_count <= 7'd0;
      end else begin
        acc_count <= seg_count;
      end
    end

    always_ff @(posedge clk) begin
      acc_sum <= seg_sum;
      acc_sqerr <= seg_sqerr;
    end

    assign total_count[b] = acc_count + seg_count;
    assign total_sum[b] = {acc_sum[14], acc_sum} + {seg_sum[14], seg_sum};
    assign total_sqerr[b] = {1'b0, acc_sqerr} + {1'b0, seg_sqerr};
  end

  // dividers, even bin in ph = 0 cycles and odd bin in ph = 1 cycles
  for (genvar i = 0; i < 8; i++) begin : g_divider
    logic [6:0]         odd_count;
    logic [15:0]        odd_sum;
    logic [21:0]        odd_sqerr;
    logic [6:0]         count;
    logic [15:0]        sum_next;
    logic [21:0]        sqerr_next;
    logic signed [15:0] sum;
    logic [21:0]        sqerr;
    logic [8:0]         digit_one;
    logic [8:0]         digit_two;
    logic [8:0]         digit_neg;
    logic               nonzero;
    logic [8:0][32:0]   mean_term;
    logic [8:0][37:0]   error_term;
    logic [32:0]        mean_correction;
    logic [37:0]        error_correction;
    logic [32:0]        mean_product;
    logic [37:0]        error_product;
    logic [19:0]        result_mean;
    logic [22:0]        result_error;
    logic               result_nonzero;
    logic [19:0]        even_mean;
    logic [22:0]        even_error;
    logic               even_nonzero;

    // batch of the odd bin, read only in ph = 0 cycles; the even bin's batch goes straight into the divider
    always_ff @(posedge clk) begin
      if (core_held) begin
        odd_count <= 7'd0;
      end else begin
        odd_count <= total_count[2*i+1];
      end
    end

    always_ff @(posedge clk) begin
      odd_sum <= total_sum[2*i+1];
      odd_sqerr <= total_sqerr[2*i+1];
    end

    // the reciprocal's digits are looked up in the cycle that writes the batch, to keep them off the product's path
    assign count = phase ? total_count[2*i] : odd_count;
    assign sum_next = phase ? total_sum[2*i] : odd_sum;
    assign sqerr_next = phase ? total_sqerr[2*i] : odd_sqerr;

    always_ff @(posedge clk) begin
      if (core_held) begin
        nonzero <= 1'b0;
      end else begin
        nonzero <= count != 7'd0;
      end
    end

    always_ff @(posedge clk) begin
      sum <= sum_next;
      sqerr <= sqerr_next;
      {digit_neg, digit_two, digit_one} <= BOOTH_TABLE[27*count +: 27];
    end

    // products S x R_C (33-bit signed) and E x R_C (38 bits) as sums of the digits' partial products,
    // each a multiple of 0, 1 or 2, inverted for a negative digit with the +1 in the correction word
    for (genvar j = 0; j < 9; j++) begin : g_digit
      logic [16:0] mean_multiple;
      logic [22:0] error_multiple;

      assign mean_multiple = digit_one[j] ? {sum[15], sum} : (digit_two[j] ? {sum, 1'b0} : 17'd0);
      assign error_multiple = digit_one[j] ? {1'b0, sqerr} : (digit_two[j] ? {sqerr, 1'b0} : 23'd0);
      assign mean_term[j] = 33'(({{16{mean_multiple[16]}}, mean_multiple} ^ {33{digit_neg[j]}}) << (2*j));
      assign error_term[j] = 38'(({15'd0, error_multiple} ^ {38{digit_neg[j]}}) << (2*j));
    end

    always_comb begin
      mean_correction = '0;
      error_correction = '0;
      for (int j = 0; j < 9; j++) begin
        mean_correction[2*j] = digit_neg[j];
        error_correction[2*j] = digit_neg[j];
      end
    end

    always_comb begin
      mean_product = mean_correction;
      error_product = error_correction;
      for (int j = 0; j < 9; j++) begin
        mean_product = mean_product + mean_term[j];
        error_product = error_product + error_term[j];
      end
    end

    // quotients, unclamped; the even bin's result moves on at ph = 1, keeping the enable off the
    // product's path
    always_ff @(posedge clk) begin
      if (core_held) begin
        result_nonzero <= 1'b0;
      end else begin
        result_nonzero <= nonzero;
      end
    end

    always_ff @(posedge clk) begin
      result_mean <= 20'($signed(mean_product) >>> 13);
      result_error <= 23'(error_product >> 15);
    end

    always_ff @(posedge clk) begin
      if (core_held) begin
        even_nonzero <= 1'b0;
      end else if (phase) begin
        even_nonzero <= result_nonzero;
      end
    end

    always_ff @(posedge clk) begin
      if (phase) begin
        even_mean <= result_mean;
        even_error <= result_error;
      end
    end

    assign quotient_mean[2*i] = even_mean;
    assign quotient_error[2*i] = even_error;
    assign quotient_nonzero[2*i] = even_nonzero;
    assign quotient_mean[2*i+1] = result_mean;
    assign quotient_error[2*i+1] = result_error;
    assign quotient_nonzero[2*i+1] = result_nonzero;
  end

  for (genvar b = 0; b < 16; b++) begin : g_bin
    logic signed [19:0]  quotient;
    logic signed [9:0]   batch_mean;
    logic [13:0]         batch_error;
    logic signed [10:0]  mean_diff;
    logic signed [14:0]  var_diff;
    logic [2:0]          mean_shift;
    logic [2:0]          var_shift;
    logic signed [10:0]  mean_scaled;
    logic signed [14:0]  var_scaled;
    logic signed [11:0]  mean_rounded;
    logic signed [15:0]  var_rounded;
    logic signed [10:0]  mean_delta;
    logic signed [14:0]  var_delta;
    logic                step_enable;
    logic signed [9:0]   mu;
    logic [13:0]         var_q;
    logic [9:0]          mu_next;
    logic signed [16:0]  var_sum;
    logic [13:0]         var_next;

    // clamps of the quotients
    assign quotient = quotient_mean[b];

    always_comb begin
      if (quotient > 20'sd511) begin
        batch_mean = 10'sd511;
      end else if (quotient < -20'sd512) begin
        batch_mean = -10'sd512;
      end else begin
        batch_mean = quotient[9:0];
      end
    end

    assign batch_error = (quotient_error[b] > 23'd16383) ? 14'd16383 : quotient_error[b][13:0];

    // step
    assign mean_diff = {batch_mean[9], batch_mean} - {mu[9], mu};
    assign var_diff = {1'b0, batch_error} - {1'b0, var_q};

    // for k = 1 to 8, the rounded step (x + 2^(k-1)) >>> k is formed as ((x >>> (k-1)) + 1) >>> 1,
    // an incrementer and a three-stage shifter in place of a third adder input. The step copies hold
    // k modulo 8, so k = 8 arrives as 0 and wraps to a shift of 7.
    assign mean_shift = mean_step[b] - 3'd1;
    assign var_shift = var_step[b] - 3'd1;
    assign mean_scaled = mean_diff >>> mean_shift;
    assign var_scaled = var_diff >>> var_shift;
    assign mean_rounded = {mean_scaled[10], mean_scaled} + 12'sd1;
    assign var_rounded = {var_scaled[14], var_scaled} + 16'sd1;

    // the step is formed every cycle, as only ph = 1 cycles read it
    always_ff @(posedge clk) begin
      if (core_held || load) begin
        step_enable <= 1'b0;
      end else begin
        step_enable <= quotient_nonzero[b] & step_allowed;
      end
    end

    always_ff @(posedge clk) begin
      mean_delta <= 11'(mean_rounded >>> 1);
      var_delta <= 15'(var_rounded >>> 1);
    end

    // update with clamps
    assign mu_next = 10'({mu[9], mu} + mean_delta);
    assign var_sum = {3'b000, var_q} + {{2{var_delta[14]}}, var_delta};

    always_comb begin
      if (var_sum < 17'sd1) begin
        var_next = 14'd1;
      end else if (var_sum > 17'sd16383) begin
        var_next = 14'd16383;
      end else begin
        var_next = var_sum[13:0];
      end
    end

    always_ff @(posedge clk) begin
      if (initialize) begin
        mu <= init_mean[10*b +: 10];
        var_q <= init_var[14*b +: 14];
      end else if (phase && step_enable) begin
        mu <= mu_next;
        var_q <= var_next;
      end
    end

    assign mean[10*b +: 10] = mu;
    assign variance[14*b +: 14] = var_q;
  end

  // core snapshot shadow, no reset
  clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (snapshot),
    .test_mode (test_mode),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_mean <= mean;
    shadow_var <= variance;
  end

endmodule
