module top_egress (
  input  logic               clk,
  input  logic               core_held,
  input  logic [11:0]        tile_llr_valid,
  input  logic [11:0][39:0]  tile_llr_data,
  input  logic [11:0][7:0]   tile_llr_decision,
  output logic               llr_valid,
  output logic [479:0]       llr_data,
  output logic [95:0]        llr_decision
);

  logic [11:0]        collect_valid;
  logic [11:0][39:0]  collect_data;
  logic [11:0][7:0]   collect_decision;
  logic               output_valid;

  // stages 17 and 18, collection near the tile and gather along the leg
  for (genvar t = 0; t < 12; t++) begin : g_tile
    logic        collection_valid;
    logic [39:0] collection_data;
    logic [7:0]  collection_decision;
    logic        gather_valid;
    logic [39:0] gather_data;
    logic [7:0]  gather_decision;

    // the tiles zero their outputs when not valid and are reset with the core, so these stages carry
    // no reset and the hold reaches only the output register at the north end
    always_ff @(posedge clk) begin
      collection_valid <= tile_llr_valid[t];
      collection_data <= tile_llr_data[t];
      collection_decision <= tile_llr_decision[t];
    end

    always_ff @(posedge clk) begin
      gather_valid <= collection_valid;
      gather_data <= collection_data;
      gather_decision <= collection_decision;
    end

    assign collect_valid[t] = gather_valid;
    assign collect_data[t] = gather_data;
    assign collect_decision[t] = gather_decision;
  end

  // stage 19, output register at the north end; data of an invalid cycle is already zero
  assign output_valid = &collect_valid & ~core_held;

  always_ff @(posedge clk) begin
    llr_valid <= output_valid;
    llr_data <= core_held ? '0 : collect_data;
    llr_decision <= core_held ? '0 : collect_decision;
  end

endmodule
