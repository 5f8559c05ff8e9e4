module tile_slicer (
  input  logic              clk,
  input  logic              reset,
  input  logic              sample_valid,
  input  logic [31:0]       sample_data,
  input  logic signed [9:0] threshold [4][3],
  output logic              map_valid,
  output logic [7:0]        map_data,
  output logic signed [7:0] sliced_sample [4],
  output logic [3:0][1:0]   symbol_map [4]
);

  logic              sample_valid_q;
  logic signed [7:0] sample_q [4];
  logic signed [9:0] scaled [4];
  logic [2:0]        reached [4][4];
  logic [3:0][1:0]   level [4];
  logic [3:0][1:0]   low_pair;
  logic [3:0][1:0]   high_pair;
  logic [3:0][1:0]   tile_map;
  logic              map_valid_q;
  logic [3:0][1:0]   map_q;
  logic signed [7:0] sliced_sample_q [4];
  logic [3:0][1:0]   symbol_map_q [4];

  // sample capture
  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid_q <= 1'b0;
    end else begin
      sample_valid_q <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      sample_q[i] <= sample_data[8*i +: 8];
    end
  end

  // decision of every symbol for every state
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      scaled[i] = {sample_q[i], 2'b00};
      for (int s = 0; s < 4; s++) begin
        for (int j = 0; j < 3; j++) begin
          reached[i][s][j] = scaled[i] >= threshold[s][j];
        end
        level[i][s] = {1'b0, reached[i][s][0]} + {1'b0, reached[i][s][1]} + {1'b0, reached[i][s][2]};
      end
    end
  end

  // tile map, composed as a tree of two levels
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      low_pair[s] = level[1][level[0][s]];
      high_pair[s] = level[3][level[2][s]];
    end
    for (int s = 0; s < 4; s++) begin
      tile_map[s] = high_pair[low_pair[s]];
    end
  end

  // map registers
  always_ff @(posedge clk) begin
    if (reset) begin
      map_valid_q <= 1'b0;
    end else begin
      map_valid_q <= sample_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    map_q <= tile_map;
    for (int i = 0; i < 4; i++) begin
      symbol_map_q[i] <= level[i];
      sliced_sample_q[i] <= sample_q[i];
    end
  end

  assign map_valid = map_valid_q;
  assign map_data = map_q;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sliced_sample[i] = sliced_sample_q[i];
      symbol_map[i] = symbol_map_q[i];
    end
  end

endmodule
