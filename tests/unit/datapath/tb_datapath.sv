// Unit testbench of the slot timer, delay lines, MAC lanes and lane adder, driven and checked from files.
`timescale 1ns/1ps
module tb_datapath;
  parameter int LANES = 4;
  localparam int TPL = 24 / LANES;
  localparam int MAX_CYCLES = 1000000;
  localparam int MAX_SLOTS = 200000;
  localparam int MAX_OPS = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = ~clk;

  // stimulus
  logic [52:0] stim [0:MAX_CYCLES-1];
  logic [31:0] step_table [0:MAX_SLOTS-1];
  logic [3:0]  command_table [0:MAX_SLOTS-1];
  logic [95:0] op_table [0:MAX_OPS-1];
  int cycles;
  int op_count;
  int step_mode;
  int seed;

  logic        cfg_enable;
  logic        fe_valid, fe_sof, tw_valid, tw_sof;
  logic [11:0] fe_i, fe_q, tw_i, tw_q;
  logic        cmd_valid, cmd_restore, cmd_snapshot, cmd_cold, cmd_step;
  logic [2:0]  cmd_tag;
  logic        step_valid;
  logic [2:0]  step_tag;
  logic [15:0] step_i, step_q;
  logic        win_req, win_write;
  logic [2:0]  win_target;
  logic [7:0]  win_addr;
  logic [31:0] win_wdata;

  logic fwd_valid, fwd_sof;
  logic [11:0] fwd_i, fwd_q;
  logic slot_start, slot_sof, slot_gap, slot_restore, slot_cold, slot_snapshot, slot_step;
  logic [2:0] slot_tag;
  logic [3:0][11:0] own_pair, twin_pair;
  logic [15:0] drop_count, misalign_count, twin_miss_count, twin_drop_count;
  logic datapath_start;
  logic [LANES-1:0][23:0] main_samples, cross_samples;
  logic [LANES-1:0] acc_valid;
  logic [LANES-1:0][32:0] acc_i, acc_q;
  logic [LANES-1:0] win_done;
  logic [31:0] win_rdata [LANES];
  logic y_valid, y_restore, y_step, y_sof;
  logic [17:0] y_i, y_q;
  logic [2:0] y_tag;

  eq_slot_timer #(.LANES(LANES)) timer (
    .clk(clk), .rst_n(rst_n), .output_rst_n(rst_n), .test_enable(1'b0),
    .fe_valid(fe_valid), .fe_sof(fe_sof), .fe_i(fe_i), .fe_q(fe_q),
    .tw_valid(tw_valid), .tw_sof(tw_sof), .tw_i(tw_i), .tw_q(tw_q),
    .cfg_enable(cfg_enable),
    .cmd_valid(cmd_valid), .cmd_restore(cmd_restore), .cmd_snapshot(cmd_snapshot),
    .cmd_cold(cmd_cold), .cmd_step(cmd_step), .cmd_tag(cmd_tag),
    .fwd_valid(fwd_valid), .fwd_sof(fwd_sof), .fwd_i(fwd_i), .fwd_q(fwd_q),
    .slot_start(slot_start), .slot_tag(slot_tag), .slot_sof(slot_sof), .slot_gap(slot_gap),
    .slot_restore(slot_restore), .slot_cold(slot_cold), .slot_snapshot(slot_snapshot), .slot_step(slot_step),
    .own_pair(own_pair), .twin_pair(twin_pair),
    .drop_count(drop_count), .misalign_count(misalign_count),
    .twin_miss_count(twin_miss_count), .twin_drop_count(twin_drop_count),
    .datapath_start(datapath_start)
  );

  eq_delay_line #(.TAPS(16), .LANES(LANES), .FIRST_TAP(0)) main_line (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0), .datapath_start(datapath_start),
    .slot_start(slot_start), .pair(own_pair), .lane_sample(main_samples)
  );

  eq_delay_line #(.TAPS(8), .LANES(LANES), .FIRST_TAP(16)) cross_line (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0), .datapath_start(datapath_start),
    .slot_start(slot_start), .pair(twin_pair), .lane_sample(cross_samples)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    eq_mac_lane #(.LANES(LANES), .LANE(lane)) unit (
      .clk(clk), .rst_n(rst_n), .memory_enable(1'b1), .test_enable(1'b0), .datapath_start(datapath_start),
      .slot_start(slot_start), .slot_tag(slot_tag), .slot_restore(slot_restore),
      .slot_cold(slot_cold), .slot_snapshot(slot_snapshot),
      .main_sample(main_samples[lane]), .cross_sample(cross_samples[lane]),
      .step_valid(step_valid), .step_tag(step_tag), .step_i(step_i), .step_q(step_q),
      .win_req(win_req), .win_write(win_write), .win_target(win_target),
      .win_addr(win_addr), .win_wdata(win_wdata),
      .win_done(win_done[lane]), .win_rdata(win_rdata[lane]),
      .acc_valid(acc_valid[lane]), .acc_i(acc_i[lane]), .acc_q(acc_q[lane])
    );
  end

  eq_lane_adder #(.LANES(LANES)) adder (
    .clk(clk), .rst_n(rst_n), .datapath_start(datapath_start),
    .slot_start(slot_start), .slot_tag(slot_tag), .slot_restore(slot_restore), .slot_step(slot_step),
    .slot_sof(slot_sof), .slot_gap(slot_gap), .acc_valid(acc_valid), .acc_i(acc_i), .acc_q(acc_q),
    .y_valid(y_valid), .y_i(y_i), .y_q(y_q), .y_tag(y_tag), .y_restore(y_restore), .y_step(y_step), .y_sof(y_sof),
    .y_gap()
  );

  int log_file;
  int cycle = 0;

  // taps in use, from the lanes' write stage
  for (genvar lane = 0; lane < LANES; lane++) begin : probes
    always @(negedge clk) begin
      if (rst_n && lanes[lane].unit.write_valid)
        $fwrite(log_file, "T %0d %0d %0d %08h\n", cycle, lane, lanes[lane].unit.write_index,
                lanes[lane].unit.tap_word);
    end
  end

  // step queue of the bench
  logic [2:0]  pending_tag [$];
  logic [31:0] pending_value [$];
  int          pending_ready [$];
  int          y_count = 0;
  int          op_index = 0;
  logic        op_busy = 1'b0;
  int          op_lane;
  int          command_wait = -1;
  logic [3:0]  command_code;
  logic [2:0]  command_tag_held;
  int          random_delay;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000;
    if (!$value$plusargs("ops=%d", op_count)) op_count = 0;
    if (!$value$plusargs("stepmode=%d", step_mode)) step_mode = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $readmemh("stim.hex", stim, 0, cycles - 1);
    $readmemh("steps.hex", step_table);
    $readmemh("commands.hex", command_table);
    if (op_count > 0) $readmemh("ops.hex", op_table, 0, op_count - 1);
    log_file = $fopen("dut.log", "w");
    cfg_enable = 0; fe_valid = 0; fe_sof = 0; fe_i = 0; fe_q = 0;
    tw_valid = 0; tw_sof = 0; tw_i = 0; tw_q = 0;
    cmd_valid = 0; cmd_restore = 0; cmd_snapshot = 0; cmd_cold = 0; cmd_step = 0; cmd_tag = 0;
    step_valid = 0; step_tag = 0; step_i = 0; step_q = 0;
    win_req = 0; win_write = 0; win_target = 0; win_addr = 0; win_wdata = 0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Everything is sampled and driven at the falling edge, in the middle of
  // the cycle numbered by cycle.
  always @(negedge clk) begin
    // LOG
    if (slot_start)
      $fwrite(log_file, "S %0d %0d %0d %0d %0d %0d %0d %012h %012h\n", cycle, slot_tag, slot_restore,
              slot_cold, slot_snapshot, slot_step, slot_sof, own_pair, twin_pair);
    if (datapath_start) $fwrite(log_file, "D %0d\n", cycle);
    if (y_valid)
      $fwrite(log_file, "Y %0d %0d %0d %0d %0d %0d %0d\n", cycle, y_tag, y_restore, y_sof, y_step,
              $signed(y_i), $signed(y_q));
    if (acc_valid[0])
      for (int lane = 0; lane < LANES; lane++)
        $fwrite(log_file, "A %0d %0d %0d %0d\n", cycle, lane, $signed(acc_i[lane]), $signed(acc_q[lane]));
    for (int lane = 0; lane < LANES; lane++)
      if (win_done[lane]) $fwrite(log_file, "W %0d %0d %08h\n", cycle, lane, win_rdata[lane]);
    if (fwd_valid) $fwrite(log_file, "F %0d %0d %03h %03h\n", cycle, fwd_sof, fwd_i, fwd_q);

    // STIMULUS
    if (cycle < cycles) begin
      {cfg_enable, fe_valid, fe_sof, fe_i, fe_q, tw_valid, tw_sof, tw_i, tw_q} = stim[cycle];
    end else begin
      {cfg_enable, fe_valid, fe_sof, fe_i, fe_q, tw_valid, tw_sof, tw_i, tw_q} = {1'b1, 52'd0};
    end

    // STEPS
    if (y_valid) begin
      pending_tag.push_back(y_tag);
      pending_value.push_back(y_restore ? 32'd0 : step_table[y_count]);
      random_delay = $urandom_range(0, 6);
      pending_ready.push_back(cycle + random_delay);
      if (command_table[y_count] != 4'd0) begin
        command_wait = 1;
        command_code = command_table[y_count];
        command_tag_held = y_tag;
      end
      y_count++;
    end
    if (datapath_start) begin
      pending_tag.delete();
      pending_value.delete();
      pending_ready.delete();
    end
    step_valid = 1'b0;
    if (pending_tag.size() > 0) begin
      logic send;
      send = 1'b0;
      if (step_mode == 0) send = 1'b1;
      else if (step_mode == 1) send = slot_start && slot_tag == 3'(pending_tag[0] + 3'd3);
      else send = (cycle >= pending_ready[0]) || (slot_start && slot_tag == 3'(pending_tag[0] + 3'd3));
      if (send) begin
        step_valid = 1'b1;
        step_tag = pending_tag[0];
        {step_i, step_q} = pending_value[0];
        $fwrite(log_file, "P %0d %0d %04h%04h\n", cycle, step_tag, step_i, step_q);
        void'(pending_tag.pop_front());
        void'(pending_value.pop_front());
        void'(pending_ready.pop_front());
      end
    end

    // COMMANDS
    cmd_valid = 1'b0;
    if (command_wait == 0) begin
      cmd_valid = 1'b1;
      cmd_tag = command_tag_held;
      cmd_restore = command_code[0];
      cmd_snapshot = command_code[1];
      cmd_cold = command_code[2];
      cmd_step = command_code[3];
      $fwrite(log_file, "C %0d %0d %0d %0d %0d %0d\n", cycle, cmd_tag, cmd_restore, cmd_snapshot, cmd_cold,
              cmd_step);
      command_wait = -1;
    end else if (command_wait > 0) begin
      command_wait--;
    end

    // WINDOW
    win_req = 1'b0;
    if (op_busy && win_done[op_lane]) op_busy = 1'b0;
    if (!op_busy && op_index < op_count && cycle >= int'(op_table[op_index][95:64]) && rst_n) begin
      win_req = 1'b1;
      op_lane = int'(op_table[op_index][63:48]);
      win_target = op_table[op_index][50:48];
      $fwrite(log_file, "R %0d %0d\n", cycle, op_lane);
      win_write = op_table[op_index][40];
      win_addr = op_table[op_index][39:32];
      win_wdata = op_table[op_index][31:0];
      op_busy = 1'b1;
      op_index++;
    end

    if (cycle >= cycles + 60) begin
      $fwrite(log_file, "N %0d %0d %0d %0d\n", drop_count, misalign_count, twin_miss_count, twin_drop_count);
      $fclose(log_file);
      $finish;
    end
  end

endmodule
