module tile_branch (
  input  logic              clk,
  input  logic              reset,
  input  logic signed [7:0] sliced_sample [4],
  input  logic [3:0][1:0]   symbol_map [4],
  input  logic              entry_valid,
  input  logic [1:0]        entry_state,
  output logic              resolved_valid,
  output logic [1:0]        resolved_entry_state,
  output logic signed [7:0] resolved_sample [4],
  output logic [3:0][1:0]   resolved_map [4],
  output logic [1:0]        state [4],
  output logic [1:0]        decision [4]
);

  logic signed [7:0] wait_sample_q [4][3];
  logic [3:0][1:0]   wait_map_q [4][3];
  logic              entry_valid_q;
  logic [1:0]        entry_state_q;
  logic signed [7:0] entry_sample_q [4];
  logic [3:0][1:0]   entry_map_q [4];

  // stages 5 to 7, waiting for the entry state
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      wait_sample_q[i][0] <= sliced_sample[i];
      wait_map_q[i][0] <= symbol_map[i];
      for (int k = 1; k < 3; k++) begin
        wait_sample_q[i][k] <= wait_sample_q[i][k-1];
        wait_map_q[i][k] <= wait_map_q[i][k-1];
      end
    end
  end

  // entry capture
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_state_q <= entry_state;
    for (int i = 0; i < 4; i++) begin
      entry_sample_q[i] <= wait_sample_q[i][2];
      entry_map_q[i] <= wait_map_q[i][2];
    end
  end

  // state resolution, each decision is the next symbol's state
  assign state[0] = entry_state_q;
  assign decision[0] = entry_map_q[0][state[0]];
  assign state[1] = decision[0];
  assign decision[1] = entry_map_q[1][state[1]];
  assign state[2] = decision[1];
  assign decision[2] = entry_map_q[2][state[2]];
  assign state[3] = decision[2];
  assign decision[3] = entry_map_q[3][state[3]];

  assign resolved_valid = entry_valid_q;
  assign resolved_entry_state = entry_state_q;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      resolved_sample[i] = entry_sample_q[i];
      resolved_map[i] = entry_map_q[i];
    end
  end

endmodule
