module top_broadcast (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          core_held,
  input  logic          test_mode,
  input  logic [119:0]  derived_threshold,
  input  logic [159:0]  derived_mean,
  input  logic [191:0]  derived_inv_var,
  input  logic [7:0]    derived_llr_factor,
  output logic          refresh,
  output logic          table_load,
  output logic [119:0]  table_threshold,
  output logic [159:0]  table_mean,
  output logic [191:0]  table_inv_var,
  output logic [7:0]    table_llr_factor
);

  logic [2:0]  refresh_count;
  logic        broadcast_seen;
  logic        broadcast_enable;
  logic        broadcast_clk;

  // refresh counter tc, with refresh high when tc = 7
  always_ff @(posedge clk) begin
    if (core_held) begin
      refresh_count <= 3'd0;
      refresh <= 1'b0;
    end else begin
      refresh_count <= refresh_count + 3'd1;
      refresh <= refresh_count == 3'd6;
    end
  end

  // the first broadcast after a hold carries a table derived before it
  always_ff @(posedge clk) begin
    if (core_held) begin
      broadcast_seen <= 1'b0;
      table_load <= 1'b0;
    end else begin
      broadcast_seen <= broadcast_seen | refresh;
      table_load <= refresh & broadcast_seen;
    end
  end

  // broadcast registers
  assign broadcast_enable = refresh | core_reset;

  clock_gate u_broadcast_gate (
    .clk       (clk),
    .enable    (broadcast_enable),
    .test_mode (test_mode),
    .gated_clk (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    table_threshold <= derived_threshold;
    table_mean <= derived_mean;
    table_inv_var <= derived_inv_var;
    table_llr_factor <= derived_llr_factor;
  end

endmodule
