`timescale 1ps/1ps

module reset_tb;

  localparam int CLK_LOW = 451;
  localparam int CLK_HIGH = 452;
  localparam int CLK_PERIOD = CLK_LOW + CLK_HIGH;
  localparam int PCLK_HALF = 5000;
  localparam int PCLK_PERIOD = 2 * PCLK_HALF;
  localparam int SAMPLE_LEAD = 50;
  localparam int FIRST_CHECKED_EDGE = 4;
  localparam int TRANSFER_LIMIT = 40;
  localparam int DATA_HOLD = 8;

  localparam int START_UP = 0;
  localparam int CORE_RESET = 1;
  localparam int APB_RESET = 2;
  localparam int PHASES = 3;

  localparam int LLR_VALID = 0;
  localparam int APB_PREADY = 1;
  localparam int APB_PSLVERR = 2;
  localparam int LLR_DATA = 0;
  localparam int LLR_DECISION = 1;
  localparam int APB_PRDATA = 2;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] LLR_SCALE = 12'h004;
  localparam logic [11:0] COMMAND = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] INIT_BASE = 12'h040;
  localparam logic [11:0] SNAP_BASE = 12'h080;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sample_valid = 1'b0;
  logic [383:0] sample_data = '0;
  logic llr_valid;
  logic [479:0] llr_data;
  logic [95:0] llr_decision;

  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  llr_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .llr_valid    (llr_valid),
    .llr_data     (llr_data),
    .llr_decision (llr_decision),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks
  always begin
    #CLK_LOW clk = 1'b1;
    #CLK_HIGH clk = 1'b0;
  end

  always begin
    #PCLK_HALF pclk = 1'b1;
    #PCLK_HALF pclk = 1'b0;
  end

  // tallies
  int phase = START_UP;
  int core_edges;
  int apb_edges;
  int checked [PHASES][3];
  int unknown [PHASES][3];
  int first_unknown_ps [PHASES][3];
  int first_unknown_edge [PHASES][3];
  int data_unknown [PHASES][3];
  int data_checked [PHASES][3];
  int valid_cycles [PHASES];
  int transfers [PHASES];
  int completed [PHASES];
  int refused [PHASES];
  int dropped [PHASES];

  function automatic string phase_name(input int index);
    case (index)
      START_UP: return "start-up";
      CORE_RESET: return "core reset";
      default: return "APB reset";
    endcase
  endfunction

  function automatic string control_name(input int index);
    case (index)
      LLR_VALID: return "llr_valid";
      APB_PREADY: return "apb_pready";
      default: return "apb_pslverr";
    endcase
  endfunction

  function automatic string data_name(input int index);
    case (index)
      LLR_DATA: return "llr_data";
      LLR_DECISION: return "llr_decision";
      default: return "apb_prdata";
    endcase
  endfunction

  task automatic check_control(input int sample_phase, input int index, input logic value, input int edge_number);
    checked[sample_phase][index]++;
    if ($isunknown(value)) begin
      if (unknown[sample_phase][index] == 0) begin
        first_unknown_ps[sample_phase][index] = $time;
        first_unknown_edge[sample_phase][index] = edge_number;
      end
      unknown[sample_phase][index]++;
    end
  endtask

  task automatic check_data(input int sample_phase, input int index, input bit is_unknown);
    data_checked[sample_phase][index]++;
    if (is_unknown) begin
      data_unknown[sample_phase][index]++;
    end
  endtask

  // Outputs are sampled 50 ps before the following rising edge. A registered output then shows
  // what the checked edge wrote, and apb_pready and apb_pslverr show what the master samples.
  always @(posedge clk) begin : core_sample
    int edge_number;
    int sample_phase;
    core_edges++;
    edge_number = core_edges;
    sample_phase = phase;
    #(CLK_PERIOD - SAMPLE_LEAD);
    if (edge_number >= FIRST_CHECKED_EDGE) begin
      check_control(sample_phase, LLR_VALID, llr_valid, edge_number);
      check_data(sample_phase, LLR_DATA, $isunknown(llr_data));
      check_data(sample_phase, LLR_DECISION, $isunknown(llr_decision));
      if (llr_valid === 1'b1) begin
        valid_cycles[sample_phase]++;
      end
    end
  end

  always @(posedge pclk) begin : apb_sample
    int edge_number;
    int sample_phase;
    apb_edges++;
    edge_number = apb_edges;
    sample_phase = phase;
    #(PCLK_PERIOD - SAMPLE_LEAD);
    if (edge_number >= FIRST_CHECKED_EDGE) begin
      check_control(sample_phase, APB_PREADY, apb_pready, edge_number);
      check_control(sample_phase, APB_PSLVERR, apb_pslverr, edge_number);
      check_data(sample_phase, APB_PRDATA, $isunknown(apb_prdata));
    end
  end

  // Samples near the four nominal levels are renewed only every eighth cycle, because the
  // simulation time grows with the toggle rate of the 48 symbol pipelines.
  int seed = 7;
  int data_age;

  always @(negedge clk) begin
    int word;
    data_age = (data_age + 1) % DATA_HOLD;
    if (data_age == 0) begin
      for (int k = 0; k < 48; k++) begin
        word = $random(seed);
        sample_data[8*k +: 8] = 8'(64 * int'(word[1:0]) - 104 + int'(word[5:2]));
      end
    end
  end

  // APB master, driving on the falling edge of pclk
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int transfer_phase;
    int waited;
    logic ready;
    logic error;
    logic reset_seen;

    transfer_phase = phase;
    transfers[transfer_phase]++;
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? data : 32'd0;
    apb_psel = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;

    waited = 0;
    forever begin
      #(PCLK_HALF - SAMPLE_LEAD);
      ready = apb_pready;
      error = apb_pslverr;
      reset_seen = !presetn;
      @(negedge pclk);
      if (ready === 1'b1) begin
        completed[transfer_phase]++;
        if (error === 1'b1) begin
          refused[transfer_phase]++;
        end
        break;
      end
      // the master shares the APB reset, so a transfer in flight is abandoned
      if (reset_seen) begin
        dropped[transfer_phase]++;
        break;
      end
      waited++;
      if (waited == TRANSFER_LIMIT) begin
        break;
      end
    end

    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic apply_core_reset(input int cycles);
    @(negedge clk);
    #(CLK_HIGH / 3);
    rst_n = 1'b0;
    core_edges = 0;
    #(cycles * CLK_PERIOD);
    rst_n = 1'b1;
  endtask

  task automatic apply_apb_reset(input int cycles);
    @(negedge pclk);
    #(PCLK_HALF / 3);
    presetn = 1'b0;
    apb_edges = 0;
    #(cycles * PCLK_PERIOD);
    presetn = 1'b1;
  endtask

  task automatic report();
    for (int p = 0; p < PHASES; p++) begin
      for (int index = 0; index < 3; index++) begin
        if (checked[p][index] == 0) begin
          $display("FAIL %s: %s was never sampled", phase_name(p), control_name(index));
        end else if (unknown[p][index] != 0) begin
          $display("FAIL %s: %s unknown at %0d of %0d edges, first at %0d ps (edge %0d after its reset pin fell)",
                   phase_name(p), control_name(index), unknown[p][index], checked[p][index],
                   first_unknown_ps[p][index], first_unknown_edge[p][index]);
        end else begin
          $display("PASS %s: %s known at all %0d edges", phase_name(p), control_name(index), checked[p][index]);
        end
      end

      if (valid_cycles[p] > 0) begin
        $display("PASS %s: llr_valid high in %0d cycles", phase_name(p), valid_cycles[p]);
      end else begin
        $display("FAIL %s: llr_valid never high, so the core did not leave its hold", phase_name(p));
      end

      if (completed[p] > 0 && completed[p] + dropped[p] == transfers[p]) begin
        $display("PASS %s: %0d APB transfers completed (%0d with apb_pslverr), %0d dropped by the APB reset",
                 phase_name(p), completed[p], refused[p], dropped[p]);
      end else begin
        $display("FAIL %s: %0d of %0d APB transfers completed, %0d dropped by the APB reset",
                 phase_name(p), completed[p], transfers[p], dropped[p]);
      end

      for (int index = 0; index < 3; index++) begin
        $display("note: %s: %s unknown at %0d of %0d edges", phase_name(p), data_name(index),
                 data_unknown[p][index], data_checked[p][index]);
      end
    end
  endtask

  initial begin
    // start-up, both resets low
    #(10 * PCLK_PERIOD + 2300);
    presetn = 1'b1;
    #3100;
    rst_n = 1'b1;
    sample_valid = 1'b1;

    fork
      core_cycles(260);
      begin
        // the first transfer waits through the end of the APB reset
        apb_transfer(1'b0, STATUS, 32'd0);
        apb_transfer(1'b1, CONTROL, 32'h0000_0350);
        apb_transfer(1'b0, CONTROL, 32'd0);
        apb_transfer(1'b1, LLR_SCALE, 32'd20);
        apb_transfer(1'b0, INIT_BASE + 12'h00C, 32'd0);
        #(2 * PCLK_PERIOD);
        apb_transfer(1'b1, COMMAND, 32'd2);
        apb_transfer(1'b0, SNAP_BASE + 12'h004, 32'd0);
        apb_transfer(1'b0, STATUS, 32'd0);
      end
    join

    // core reset alone, with samples flowing and a snapshot command in flight
    phase = CORE_RESET;
    fork
      apb_transfer(1'b1, COMMAND, 32'd2);
      begin
        wait (apb_psel && apb_penable);
        apply_core_reset(8);
      end
    join

    fork
      core_cycles(260);
      begin
        apb_transfer(1'b0, STATUS, 32'd0);
        #(4 * PCLK_PERIOD);
        apb_transfer(1'b1, CONTROL, 32'h0000_0440);
        apb_transfer(1'b0, STATUS, 32'd0);
        #(6 * PCLK_PERIOD);
        apb_transfer(1'b1, COMMAND, 32'd1);
        apb_transfer(1'b0, SNAP_BASE, 32'd0);
      end
    join

    // APB reset alone, with samples flowing and a snapshot command in flight
    phase = APB_RESET;
    fork
      apb_transfer(1'b1, COMMAND, 32'd2);
      begin
        wait (apb_psel && apb_penable);
        apply_apb_reset(3);
      end
    join

    fork
      core_cycles(200);
      begin
        // the first transfer after the APB reset waits through its end
        apb_transfer(1'b0, CONTROL, 32'd0);
        apb_transfer(1'b1, LLR_SCALE, 32'd24);
        apb_transfer(1'b0, LLR_SCALE, 32'd0);
        apb_transfer(1'b0, STATUS, 32'd0);
      end
    join

    sample_valid = 1'b0;
    core_cycles(30);
    report();
    $display("reset_tb finished at %0d ps", $time);
    $finish;
  end

endmodule
