`timescale 1ns/1ps

module llr_top_tb;

  localparam int MAX_CORE_CYCLES = 4096;
  localparam int MAX_APB_CYCLES = 512;
  localparam int SYMBOLS = 48;
  localparam int CORE_RESET_EDGES = 4;
  localparam int APB_RESET_EDGES = 3;
  localparam int LATENCY_LIMIT = 24;
  localparam int IDLE_BEFORE_LATENCY = 24;
  // +cases=FOLDER reads another set, such as the four-candidate cases of tests/four_candidates
  localparam string CASE_FOLDER = "tests/cases";

  // both resets start released, so that a case that opens in reset gives them a falling
  // edge at time 0 and the reset synchronizers clear at once from any start state
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic sample_valid = 1'b0;
  logic [383:0] sample_data = '0;
  logic llr_valid;
  logic [479:0] llr_data;
  logic [95:0] llr_decision;

  logic pclk = 1'b0;
  logic presetn = 1'b1;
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

  // case files
  logic [387:0] core_in [MAX_CORE_CYCLES];
  logic [579:0] core_out [MAX_CORE_CYCLES];
  logic [47:0] apb_in [MAX_APB_CYCLES];
  logic [35:0] apb_out [MAX_APB_CYCLES];
  logic [31:0] lengths [2];

  string test_name;
  string case_folder = CASE_FOLDER;
  real period_ns;
  int half_ps;
  int core_cycles;
  int apb_cycles;
  bit case_loaded = 1'b0;
  bit core_done = 1'b0;
  bit apb_done = 1'b0;
  bit core_ended = 1'b0;
  bit apb_ended = 1'b0;

  int core_compared = 0;
  int apb_compared = 0;
  int mismatches = 0;

  // workload figures
  int first_valid_cycle = -1;
  int last_valid_cycle = -1;
  int valid_cycles = 0;
  int latency_start = -1;
  int latency = -1;

  task automatic fail(input string message);
    mismatches++;
    $display("BENCH FAIL %s", message);
    $finish;
    // $finish ends the run only at the close of this time step, so this process stops here
    #1;
  endtask

  function automatic int hex_value(input byte character);
    if (character >= "0" && character <= "9")
      return character - "0";
    if (character >= "a" && character <= "f")
      return character - "a" + 10;
    if (character >= "A" && character <= "F")
      return character - "A" + 10;
    return -1;
  endfunction

  // every line must hold exactly the stated number of digits, because $readmemh reads
  // a short or 'x' line as zero and truncates a long one without a word
  task automatic scan_file(input string path, input int digits, input int top_digit_limit, input int capacity,
                           output int lines);
    int descriptor;
    int line_number;
    string line;
    int count;
    int value;

    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      fail($sformatf("%s is missing", path));

    lines = 0;
    line_number = 0;
    while ($fgets(line, descriptor) > 0) begin
      line_number++;
      count = 0;
      for (int position = 0; position < line.len(); position++) begin
        if (line[position] inside {" ", "\t", "\n", "\r"})
          continue;
        value = hex_value(line[position]);
        if (value < 0)
          fail($sformatf("%s line %0d: '%s' is not a hex digit", path, line_number, line.substr(position, position)));
        if (count == 0 && value > top_digit_limit)
          fail($sformatf("%s line %0d: unused top bits are set", path, line_number));
        count++;
      end
      if (count == 0)
        continue;
      if (count != digits)
        fail($sformatf("%s line %0d: %0d hex digits, not %0d", path, line_number, count, digits));
      lines++;
      if (lines > capacity)
        fail($sformatf("%s holds more than %0d lines", path, capacity));
    end
    $fclose(descriptor);
  endtask

  task automatic load_case();
    string base;
    int lines;

    base = {case_folder, "/", test_name};

    scan_file({base, ".length.hex"}, 8, 15, 2, lines);
    if (lines != 2)
      fail($sformatf("%s.length.hex holds %0d lines, not 2", base, lines));
    $readmemh({base, ".length.hex"}, lengths);
    core_cycles = int'(lengths[0]);
    apb_cycles = int'(lengths[1]);
    if (core_cycles < 1 || core_cycles > MAX_CORE_CYCLES)
      fail($sformatf("%0d core cycles, outside 1 to %0d", core_cycles, MAX_CORE_CYCLES));
    if (apb_cycles < 1 || apb_cycles > MAX_APB_CYCLES)
      fail($sformatf("%0d APB cycles, outside 1 to %0d", apb_cycles, MAX_APB_CYCLES));

    scan_file({base, ".core_in.hex"}, 97, 3, MAX_CORE_CYCLES, lines);
    if (lines < core_cycles)
      fail($sformatf("%s.core_in.hex holds %0d of %0d lines", base, lines, core_cycles));
    scan_file({base, ".core_out.hex"}, 145, 3, MAX_CORE_CYCLES, lines);
    if (lines < core_cycles)
      fail($sformatf("%s.core_out.hex holds %0d of %0d lines", base, lines, core_cycles));
    scan_file({base, ".apb_in.hex"}, 12, 15, MAX_APB_CYCLES, lines);
    if (lines < apb_cycles)
      fail($sformatf("%s.apb_in.hex holds %0d of %0d lines", base, lines, apb_cycles));
    scan_file({base, ".apb_out.hex"}, 9, 15, MAX_APB_CYCLES, lines);
    if (lines < apb_cycles)
      fail($sformatf("%s.apb_out.hex holds %0d of %0d lines", base, lines, apb_cycles));

    $readmemh({base, ".core_in.hex"}, core_in);
    $readmemh({base, ".core_out.hex"}, core_out);
    $readmemh({base, ".apb_in.hex"}, apb_in);
    $readmemh({base, ".apb_out.hex"}, apb_out);

    for (int cycle = 0; cycle < core_cycles; cycle++)
      if ($isunknown(core_in[cycle]) || $isunknown(core_out[cycle]))
        fail($sformatf("core cycle %0d of the case files is unknown", cycle));
    for (int cycle = 0; cycle < apb_cycles; cycle++)
      if ($isunknown(apb_in[cycle]) || $isunknown(apb_out[cycle]))
        fail($sformatf("APB cycle %0d of the case files is unknown", cycle));
  endtask

  task automatic report_core_mismatch(input int cycle, input logic [576:0] expected, input logic [576:0] observed);
    string detail;
    int differing;
    logic [1:0] expected_decision;
    logic [1:0] observed_decision;
    logic [9:0] expected_llr;
    logic [9:0] observed_llr;

    detail = "";
    if (expected[576] !== observed[576])
      detail = {detail, $sformatf(" llr_valid expected %b got %b;", expected[576], observed[576])};
    differing = 0;
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      expected_decision = expected[480 + 2 * symbol +: 2];
      observed_decision = observed[480 + 2 * symbol +: 2];
      expected_llr = expected[10 * symbol +: 10];
      observed_llr = observed[10 * symbol +: 10];
      if (expected_decision === observed_decision && expected_llr === observed_llr)
        continue;
      differing++;
      if (differing <= 4)
        detail = {detail, $sformatf(" symbol %0d decision expected %0d got %0d, llr b1 expected %0d got %0d, llr b0 expected %0d got %0d;",
                                    symbol, expected_decision, observed_decision,
                                    $signed(expected_llr[9:5]), $signed(observed_llr[9:5]),
                                    $signed(expected_llr[4:0]), $signed(observed_llr[4:0]))};
    end
    if (differing > 4)
      detail = {detail, $sformatf(" %0d symbols differ in all;", differing)};
    $display("expected llr_valid %b llr_decision %h llr_data %h", expected[576], expected[575:480], expected[479:0]);
    $display("observed llr_valid %b llr_decision %h llr_data %h", observed[576], observed[575:480], observed[479:0]);
    fail($sformatf("core cycle %0d at %0.3f ns: mismatch:%s", cycle, $realtime, detail));
  endtask

  // core domain
  task automatic run_core();
    bit checking;
    int reset_edges;
    int idle_cycles;
    logic [579:0] expected;

    checking = 1'b0;
    reset_edges = 0;
    idle_cycles = 0;
    for (int cycle = 0; ; cycle++) begin
      if (cycle >= core_cycles) begin
        core_done = 1'b1;
        if (apb_done)
          break;
      end

      clk = 1'b0;
      if (cycle < core_cycles)
        {rst_n, sample_valid, sample_data} = core_in[cycle][385:0];
      #(real'(half_ps - 1) / 1000.0);

      if (cycle < core_cycles) begin
        expected = core_out[cycle];
        if (expected[577]) begin
          checking = 1'b1;
          core_compared++;
          if ({llr_valid, llr_decision, llr_data} !== expected[576:0])
            report_core_mismatch(cycle, expected[576:0], {llr_valid, llr_decision, llr_data});
        end

        if (checking && $isunknown({llr_valid, llr_decision, llr_data}))
          fail($sformatf("core cycle %0d: llr outputs are unknown", cycle));
        if (checking && llr_valid === 1'b0 && (llr_data !== '0 || llr_decision !== '0))
          fail($sformatf("core cycle %0d: llr_valid is low but llr_data %h llr_decision %h", cycle, llr_data, llr_decision));
        if (reset_edges >= CORE_RESET_EDGES && llr_valid !== 1'b0)
          fail($sformatf("core cycle %0d: llr_valid is %b after %0d edges with rst_n low", cycle, llr_valid, reset_edges));

        // registers may start at any value, so outputs before the resets have acted are not counted
        if (checking && llr_valid === 1'b1) begin
          if (first_valid_cycle < 0)
            first_valid_cycle = cycle;
          last_valid_cycle = cycle;
          valid_cycles++;
          if (latency_start >= 0 && latency < 0)
            latency = cycle - latency_start;
        end
        if (sample_valid && latency_start < 0 && idle_cycles >= IDLE_BEFORE_LATENCY)
          latency_start = cycle;
        idle_cycles = sample_valid ? 0 : idle_cycles + 1;
        reset_edges = rst_n ? 0 : reset_edges + 1;
      end

      #0.001;
      clk = 1'b1;
      #(real'(half_ps) / 1000.0);
    end
  endtask

  // APB domain
  task automatic check_protocol(input int cycle, input logic [47:0] previous, input bit previous_completed);
    logic [47:0] current;
    bit setup_before;
    bit waiting_before;
    bit access;

    current = apb_in[cycle];
    access = current[46] && current[45];
    if (current[45] && !current[46])
      fail($sformatf("APB cycle %0d of the case: penable without psel", cycle));
    if (cycle == 0 || !current[47] || !previous[47])
      return;

    setup_before = previous[46] && !previous[45];
    waiting_before = previous[46] && previous[45] && !previous_completed;
    if ((setup_before || waiting_before) && !(access && current[44:0] === previous[44:0]))
      fail($sformatf("APB cycle %0d of the case: the transfer of cycle %0d does not go on to complete", cycle, cycle - 1));
    if (access && !setup_before && !waiting_before)
      fail($sformatf("APB cycle %0d of the case: access phase without a setup phase", cycle));
  endtask

  task automatic run_apb();
    bit checking;
    int reset_edges;
    logic [47:0] previous;
    bit previous_completed;
    logic [35:0] expected;
    bit completing;

    checking = 1'b0;
    reset_edges = 0;
    previous = '0;
    previous_completed = 1'b0;
    for (int cycle = 0; ; cycle++) begin
      if (cycle >= apb_cycles) begin
        apb_done = 1'b1;
        if (core_done)
          break;
      end

      pclk = 1'b0;
      if (cycle < apb_cycles) begin
        check_protocol(cycle, previous, previous_completed);
        {presetn, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = apb_in[cycle];
      end
      #4.999;

      if (cycle < apb_cycles) begin
        expected = apb_out[cycle];
        if (expected[35] || expected[34]) begin
          checking = 1'b1;
          apb_compared++;
        end
        if (expected[35] && {apb_pready, apb_pslverr} !== expected[33:32])
          fail($sformatf("APB cycle %0d at %0.3f ns: pready expected %b got %b, pslverr expected %b got %b (paddr %h, psel %b, penable %b, pwrite %b)",
                         cycle, $realtime, expected[33], apb_pready, expected[32], apb_pslverr,
                         apb_paddr, apb_psel, apb_penable, apb_pwrite));
        if (expected[34] && apb_prdata !== expected[31:0])
          fail($sformatf("APB cycle %0d at %0.3f ns: prdata expected %h got %h (paddr %h)", cycle, $realtime,
                         expected[31:0], apb_prdata, apb_paddr));

        if (reset_edges >= APB_RESET_EDGES && apb_pready !== 1'b0)
          fail($sformatf("APB cycle %0d: apb_pready is %b after %0d pclk edges with presetn low", cycle, apb_pready, reset_edges));
        completing = apb_psel && apb_penable && apb_pready === 1'b1;
        if (checking && $isunknown({apb_pready, apb_pslverr, apb_prdata}))
          fail($sformatf("APB cycle %0d: APB outputs are unknown", cycle));
        if (checking && !(completing && !apb_pwrite) && apb_prdata !== '0)
          fail($sformatf("APB cycle %0d: apb_prdata is %h outside a completing read", cycle, apb_prdata));
        if (checking && !completing && apb_pslverr !== 1'b0)
          fail($sformatf("APB cycle %0d: apb_pslverr is high outside a completing access", cycle));

        previous = apb_in[cycle];
        previous_completed = apb_psel && apb_penable && (expected[35] ? expected[33] : apb_pready === 1'b1);
        reset_edges = presetn ? 0 : reset_edges + 1;
      end

      #0.001;
      pclk = 1'b1;
      #5.0;
    end
  endtask

  task automatic report_workload();
    real symbols_per_cycle;

    if (first_valid_cycle < 0)
      fail("workload: llr_valid never rose");
    if (latency_start < 0)
      fail($sformatf("workload: no sample_valid after %0d idle cycles", IDLE_BEFORE_LATENCY));
    if (latency < 0)
      fail($sformatf("workload: no llr_valid after the sample_valid of cycle %0d", latency_start));

    symbols_per_cycle = SYMBOLS * real'(valid_cycles) / real'(last_valid_cycle - first_valid_cycle + 1);
    $display("FIGURE symbols_per_cycle %0.3f", symbols_per_cycle);
    $display("FIGURE latency_cycles %0d", latency);
    if (latency > LATENCY_LIMIT)
      fail($sformatf("workload: latency %0d cycles, above %0d", latency, LATENCY_LIMIT));
    if (valid_cycles != last_valid_cycle - first_valid_cycle + 1)
      fail($sformatf("workload: %0.3f symbols per cycle from cycle %0d to %0d, below %0d",
                     symbols_per_cycle, first_valid_cycle, last_valid_cycle, SYMBOLS));
  endtask

  // each domain and the watchdog run as a process of its own, with no fork, because a long
  // process is compiled by Verilator apart from its fork's state and the build then fails
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME");
    if (!$value$plusargs("period_ns=%f", period_ns))
      fail("no +period_ns");
    if ($value$plusargs("cases=%s", case_folder))
      $display("cases from %s", case_folder);
    half_ps = 2 * $rtoi($floor(period_ns * 250.0)) + 1;

    load_case();
    case_loaded = 1'b1;

    wait (core_ended && apb_ended);
    if (test_name == "workload")
      report_workload();
    $display("SUMMARY %s: %0d of %0d core cycles and %0d of %0d APB cycles compared, %0d mismatches",
             test_name, core_compared, core_cycles, apb_compared, apb_cycles, mismatches);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    wait (case_loaded);
    run_core();
    core_ended = 1'b1;
  end

  initial begin
    wait (case_loaded);
    run_apb();
    apb_ended = 1'b1;
  end

  // watchdog
  initial begin
    real limit_ns;

    wait (case_loaded);
    limit_ns = (core_cycles + 2) * 2.0 * half_ps / 1000.0;
    if (limit_ns < (apb_cycles + 2) * 10.0)
      limit_ns = (apb_cycles + 2) * 10.0;
    #(limit_ns + 1000.0);
    fail($sformatf("watchdog at %0.3f ns: the replay did not end", $realtime));
  end

endmodule
