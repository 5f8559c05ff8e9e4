module llr_tile #(
  parameter int CANDIDATES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sample_valid,
  input  logic [31:0]  sample_data,
  output logic         map_valid,
  output logic [7:0]   map_data,
  input  logic         entry_valid,
  input  logic [1:0]   entry_state,
  input  logic         table_load,
  input  logic [159:0] table_beat,
  output logic         llr_valid,
  output logic [39:0]  llr_data,
  output logic [7:0]   llr_decision,
  input  logic [95:0]  stat_in_count,
  input  logic [223:0] stat_in_sum,
  input  logic [319:0] stat_in_sqerr,
  output logic [95:0]  stat_out_count,
  output logic [223:0] stat_out_sum,
  output logic [319:0] stat_out_sqerr,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic              reset_q;
  logic signed [9:0] threshold [4][3];
  logic signed [9:0] mean [16];
  logic [7:0]        mantissa [16];
  logic [3:0]        exponent [16];
  logic [7:0]        llr_factor;
  logic signed [7:0] sliced_sample [4];
  logic [3:0][1:0]   symbol_map [4];
  logic              resolved_valid;
  logic [1:0]        resolved_entry_state;
  logic signed [7:0] resolved_sample [4];
  logic [3:0][1:0]   resolved_map [4];
  logic [1:0]        state [4];
  logic [1:0]        decision [4];
  logic [15:0]       square_hit [4];
  logic signed [7:0] square_sample [4];
  logic [13:0]       decided_square [4];
  logic              distance_valid;
  logic [1:0]        distance_decision [4];
  logic [21:0]       distance [4][CANDIDATES];
  logic [7:0]        distance_factor;

  // tile reset, registered at the edge
  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  tile_table u_table (
    .clk              (clk),
    .reset            (reset_q),
    .test_mode        (test_mode),
    .table_load       (table_load),
    .table_beat       (table_beat),
    .threshold        (threshold),
    .mean             (mean),
    .mantissa         (mantissa),
    .exponent         (exponent),
    .llr_factor       (llr_factor)
  );

  tile_slicer u_slicer (
    .clk           (clk),
    .reset         (reset_q),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .threshold     (threshold),
    .map_valid     (map_valid),
    .map_data      (map_data),
    .sliced_sample (sliced_sample),
    .symbol_map    (symbol_map)
  );

  tile_branch u_branch (
    .clk                  (clk),
    .reset                (reset_q),
    .sliced_sample        (sliced_sample),
    .symbol_map           (symbol_map),
    .entry_valid          (entry_valid),
    .entry_state          (entry_state),
    .resolved_valid       (resolved_valid),
    .resolved_entry_state (resolved_entry_state),
    .resolved_sample      (resolved_sample),
    .resolved_map         (resolved_map),
    .state                (state),
    .decision             (decision)
  );

  tile_distance #(
    .CANDIDATES (CANDIDATES)
  ) u_distance (
    .clk                  (clk),
    .reset                (reset_q),
    .resolved_valid       (resolved_valid),
    .resolved_entry_state (resolved_entry_state),
    .resolved_sample      (resolved_sample),
    .resolved_map         (resolved_map),
    .state                (state),
    .decision             (decision),
    .mean                 (mean),
    .mantissa             (mantissa),
    .exponent             (exponent),
    .llr_factor           (llr_factor),
    .square_hit           (square_hit),
    .square_sample        (square_sample),
    .decided_square       (decided_square),
    .distance_valid       (distance_valid),
    .distance_decision    (distance_decision),
    .distance             (distance),
    .distance_factor      (distance_factor)
  );

  tile_stats u_stats (
    .clk             (clk),
    .reset           (reset_q),
    .square_hit      (square_hit),
    .square_sample   (square_sample),
    .decided_square  (decided_square),
    .stat_in_count   (stat_in_count),
    .stat_in_sum     (stat_in_sum),
    .stat_in_sqerr   (stat_in_sqerr),
    .stat_out_count  (stat_out_count),
    .stat_out_sum    (stat_out_sum),
    .stat_out_sqerr  (stat_out_sqerr)
  );

  tile_llr #(
    .CANDIDATES (CANDIDATES)
  ) u_llr (
    .clk               (clk),
    .reset             (reset_q),
    .distance_valid    (distance_valid),
    .distance_decision (distance_decision),
    .distance          (distance),
    .distance_factor   (distance_factor),
    .llr_valid         (llr_valid),
    .llr_data          (llr_data),
    .llr_decision      (llr_decision)
  );

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
