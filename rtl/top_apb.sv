module top_apb (
  input  logic          pclk,
  input  logic          presetn,
  input  logic          test_mode,

  input  logic [11:0]   apb_paddr,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // from the core domain
  input  logic          copy_ack,
  input  logic          command_ack,
  input  logic          core_reset,
  input  logic          core_held,
  input  logic [159:0]  shadow_mean,
  input  logic [223:0]  shadow_var,

  // to the core domain
  output logic          copy_request,
  output logic          command_request,
  output logic [1:0]    command_code,
  output logic          control_freeze,
  output logic [3:0]    control_mean_step,
  output logic [3:0]    control_var_step,
  output logic [7:0]    control_llr_scale,
  output logic [159:0]  control_init_mean,
  output logic [223:0]  control_init_var
);

  localparam logic [159:0] DEFAULT_INIT_MEAN = {4{10'sd384, 10'sd128, -10'sd128, -10'sd384}};
  localparam logic [13:0] DEFAULT_INIT_VAR = 14'd1024;

  logic          presetn_sync;
  logic          reset_delay_n;
  logic          apb_reset_n;
  logic          apb_reset;
  logic          copy_ack_sync;
  logic          command_ack_sync;
  logic          core_reset_sync;
  logic          core_held_sync;

  logic          access;
  logic          address_control;
  logic          address_scale;
  logic          address_command;
  logic          address_status;
  logic          address_init;
  logic          address_snap;
  logic          address_mapped;
  logic [3:0]    address_bin;
  logic          data_refused;
  logic          data_command_valid;
  logic          decode_enable;
  logic          select_control;
  logic          select_scale;
  logic          select_command;
  logic          select_status;
  logic          select_init;
  logic          select_snap;
  logic          mapped;
  logic [3:0]    bin;
  logic          transfer_write;
  logic          control_write;
  logic          command_write;
  logic          mean_step_valid;
  logic          var_step_valid;
  logic          value_refused;
  logic          control_accept;
  logic          control_wait;
  logic          command_valid;
  logic          command_refused;
  logic          command_finish;
  logic          command_issue;
  logic          command_wait;
  logic          command_error;
  logic          copy_pending;
  logic          copy_done;
  logic          command_done;
  logic          copy_start;
  logic          copy_busy;
  logic          transfer_error;
  logic [31:0]   read_data;
  logic [31:0]   read_hold;

  logic          control_enable;
  logic          control_clk;
  logic          scale_enable;
  logic          scale_clk;
  logic          shadow_enable;
  logic          shadow_clk;
  logic [159:0]  snap_mean;
  logic [223:0]  snap_var;

  // APB reset
  reset_sync u_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (presetn_sync)
  );

  always_ff @(posedge pclk) begin
    reset_delay_n <= presetn_sync;
    apb_reset_n <= reset_delay_n;
  end

  assign apb_reset = ~apb_reset_n;

  // status synchronizers
  sync_2ff u_copy_ack_sync (
    .clk (pclk),
    .d   (copy_ack),
    .q   (copy_ack_sync)
  );

  sync_2ff u_command_ack_sync (
    .clk (pclk),
    .d   (command_ack),
    .q   (command_ack_sync)
  );

  sync_2ff u_core_reset_sync (
    .clk (pclk),
    .d   (core_reset),
    .q   (core_reset_sync)
  );

  sync_2ff u_core_held_sync (
    .clk (pclk),
    .d   (core_held),
    .q   (core_held_sync)
  );

  // address decode
  assign access = apb_psel & apb_penable;
  assign address_control = apb_paddr == 12'h000;
  assign address_scale = apb_paddr == 12'h004;
  assign address_command = apb_paddr == 12'h008;
  assign address_status = apb_paddr == 12'h00C;
  assign address_init = (apb_paddr[11:6] == 6'h01) & (apb_paddr[1:0] == 2'b00);
  assign address_snap = (apb_paddr[11:6] == 6'h02) & (apb_paddr[1:0] == 2'b00);
  assign address_mapped = address_control | address_scale | address_command | address_status | address_init | address_snap;
  assign address_bin = apb_paddr[5:2];

  // refused values: steps outside 1 to 8, an initial variance of 0
  assign mean_step_valid = (apb_pwdata[7:4] != 4'd0) & (apb_pwdata[7:4] <= 4'd8);
  assign var_step_valid = (apb_pwdata[11:8] != 4'd0) & (apb_pwdata[11:8] <= 4'd8);
  assign data_refused = (address_control & ~(mean_step_valid & var_step_valid)) | (address_init & (apb_pwdata[29:16] == 14'd0));
  assign data_command_valid = (apb_pwdata[1:0] == 2'b01) | (apb_pwdata[1:0] == 2'b10);

  // the decode is taken at the end of the setup phase, and in every cycle of the APB reset for an access
  // that waits across its end, so that only apb_psel and apb_penable reach apb_pready and apb_pslverr
  assign decode_enable = (apb_psel & ~apb_penable) | apb_reset;

  always_ff @(posedge pclk) begin
    if (decode_enable) begin
      select_control <= address_control;
      select_scale <= address_scale;
      select_command <= address_command;
      select_status <= address_status;
      select_init <= address_init;
      select_snap <= address_snap;
      mapped <= address_mapped;
      bin <= address_bin;
      transfer_write <= apb_pwrite;
      value_refused <= data_refused;
      command_valid <= data_command_valid;
    end
  end

  // control writes wait while a copy is in its request state
  assign control_write = access & transfer_write & (select_control | select_scale | select_init);
  assign control_wait = control_write & copy_request;

  assign control_accept = control_write & ~copy_request & ~value_refused & ~apb_reset;

  // copy handshake
  assign copy_start = ~copy_request & ~copy_done & (copy_pending | core_held_sync) & ~copy_ack_sync & ~core_reset_sync;
  assign copy_busy = copy_pending | copy_request | copy_done;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      copy_request <= 1'b0;
    end else if (copy_start) begin
      copy_request <= 1'b1;
    end else if (copy_ack_sync || core_reset_sync) begin
      copy_request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      copy_done <= 1'b0;
    end else if (copy_request && copy_ack_sync) begin
      copy_done <= 1'b1;
    end else if (!copy_ack_sync) begin
      copy_done <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      copy_pending <= 1'b1;
    end else if (control_accept || (copy_request && !copy_ack_sync && core_reset_sync)) begin
      copy_pending <= 1'b1;
    end else if (copy_start) begin
      copy_pending <= 1'b0;
    end
  end

  // command handshake
  assign command_write = access & transfer_write & select_command;
  assign command_refused = ~command_valid | core_held_sync;
  assign command_finish = command_request & (command_ack_sync | core_held_sync);
  assign command_issue = command_write & ~command_request & ~command_done & ~command_refused & ~copy_busy & ~apb_reset;
  assign command_wait = command_write & (command_request ? ~command_finish : ~command_refused);
  assign command_error = command_request ? ~command_ack_sync : command_refused;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      command_request <= 1'b0;
    end else if (command_issue) begin
      command_request <= 1'b1;
    end else if (command_finish) begin
      command_request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      command_done <= 1'b0;
    end else if (command_finish) begin
      command_done <= 1'b1;
    end else if (!command_ack_sync) begin
      command_done <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (command_issue) begin
      command_code <= apb_pwdata[1:0];
    end
  end

  // transfer response
  assign transfer_error = ~mapped | (transfer_write & (select_status | select_snap)) | (control_write & value_refused) | (command_write & command_error);
  assign apb_pready = ~apb_reset & ~control_wait & ~command_wait;
  assign apb_pslverr = access & apb_pready & transfer_error;

  always_comb begin
    read_data = 32'd0;
    if (address_control) begin
      read_data = {20'd0, control_var_step, control_mean_step, 3'd0, control_freeze};
    end else if (address_scale) begin
      read_data = {24'd0, control_llr_scale};
    end else if (address_status) begin
      read_data = {30'd0, copy_busy, core_held_sync};
    end else if (address_init) begin
      read_data = {2'd0, control_init_var[14*address_bin +: 14], 6'd0, control_init_mean[10*address_bin +: 10]};
    end else if (address_snap) begin
      read_data = {2'd0, snap_var[14*address_bin +: 14], 6'd0, snap_mean[10*address_bin +: 10]};
    end
  end

  // read data is taken in the cycle before the read completes (its setup phase, or a wait in reset), so that
  // no path runs from an APB input to apb_prdata
  always_ff @(posedge pclk) begin
    if (apb_psel && !apb_pwrite && (!apb_penable || apb_reset)) begin
      read_hold <= read_data;
    end else begin
      read_hold <= 32'd0;
    end
  end

  assign apb_prdata = apb_reset ? 32'd0 : read_hold;

  // CONTROL
  assign control_enable = (control_accept & select_control) | apb_reset;

  clock_gate u_control_gate (
    .clk       (pclk),
    .enable    (control_enable),
    .test_mode (test_mode),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (apb_reset) begin
      control_freeze <= 1'b0;
      control_mean_step <= 4'd4;
      control_var_step <= 4'd4;
    end else begin
      control_freeze <= apb_pwdata[0];
      control_mean_step <= apb_pwdata[7:4];
      control_var_step <= apb_pwdata[11:8];
    end
  end

  // LLR_SCALE
  assign scale_enable = (control_accept & select_scale) | apb_reset;

  clock_gate u_scale_gate (
    .clk       (pclk),
    .enable    (scale_enable),
    .test_mode (test_mode),
    .gated_clk (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (apb_reset) begin
      control_llr_scale <= 8'd16;
    end else begin
      control_llr_scale <= apb_pwdata[7:0];
    end
  end

  // INIT_b
  for (genvar b = 0; b < 16; b++) begin : g_init
    logic        init_enable;
    logic        init_clk;
    logic [9:0]  init_mean;
    logic [13:0] init_var;

    assign init_enable = (control_accept & select_init & (bin == 4'(b))) | apb_reset;

    clock_gate u_init_gate (
      .clk       (pclk),
      .enable    (init_enable),
      .test_mode (test_mode),
      .gated_clk (init_clk)
    );

    always_ff @(posedge init_clk) begin
      if (apb_reset) begin
        init_mean <= DEFAULT_INIT_MEAN[10*b +: 10];
        init_var <= DEFAULT_INIT_VAR;
      end else begin
        init_mean <= apb_pwdata[9:0];
        init_var <= apb_pwdata[29:16];
      end
    end

    assign control_init_mean[10*b +: 10] = init_mean;
    assign control_init_var[14*b +: 14] = init_var;
  end

  // APB snapshot shadow, copied when a snapshot's acknowledge is seen; no reset
  assign shadow_enable = command_request & command_ack_sync & command_code[1];

  clock_gate u_shadow_gate (
    .clk       (pclk),
    .enable    (shadow_enable),
    .test_mode (test_mode),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    snap_mean <= shadow_mean;
    snap_var <= shadow_var;
  end

endmodule
