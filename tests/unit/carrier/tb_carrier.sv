// Unit testbench of the carrier group: filter outputs in, every result logged for the model check.
module tb_carrier;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // CONFIGURATION
  logic [31:0] config_words [0:17];
  logic        cfg_adapt;
  logic        cfg_carrier;
  logic        cfg_fll;
  logic        cfg_reacq;
  logic [3:0]  cfg_mu_shift;
  logic [3:0]  cfg_kp_shift;
  logic [3:0]  cfg_ki_shift;
  logic [3:0]  cfg_fll_shift;
  logic [8:0]  cfg_pilot_len;
  logic [7:0]  cfg_lock_threshold;
  logic [3:0]  cfg_lock_window;
  logic [10:0] cfg_lock_level;
  logic [10:0] cfg_unlock_level;
  integer      window_traffic;
  logic        traffic_stop = 1'b0;
  logic        traffic_busy = 1'b0;
  integer      reacq_switch;
  integer      restart_slot;
  integer      pilot_switch;
  logic [8:0]  pilot_len_next;
  integer      slot_base;

  // DUT
  logic        datapath_start = 1'b0;
  logic        y_valid = 1'b0;
  logic [17:0] y_i = '0;
  logic [17:0] y_q = '0;
  logic [2:0]  y_tag = '0;
  logic        y_restore = 1'b0;
  logic        y_step = 1'b0;
  logic        y_sof = 1'b0;
  logic        y_gap = 1'b0;
  logic        win_req = 1'b0;
  logic        win_write = 1'b0;
  logic [2:0]  win_target = '0;
  logic [7:0]  win_addr = '0;
  logic [31:0] win_wdata = '0;
  logic        win_done_pilot;
  logic [31:0] win_rdata_pilot;
  logic        sym_valid;
  logic [13:0] sym_i;
  logic [13:0] sym_q;
  logic [4:0]  sym_dec_i;
  logic [4:0]  sym_dec_q;
  logic        step_valid;
  logic [2:0]  step_tag;
  logic [15:0] step_i;
  logic [15:0] step_q;
  logic        cmd_valid;
  logic        cmd_restore;
  logic        cmd_snapshot;
  logic        cmd_cold;
  logic        cmd_step;
  logic [2:0]  cmd_tag;
  logic        locked;
  logic        reacquiring;
  logic        searching;
  logic signed [6:0] search_step;
  logic        hold_integrator;
  logic [15:0] lock_loss_count;
  logic [15:0] snapshot_count;
  logic [31:0] symbol_count;
  logic        lock_loss_event;
  logic        snapshot_event;
  logic [23:0] freq;

  carrier_harness dut (
    .clk, .rst_n, .test_enable (1'b0), .datapath_start,
    .cfg_adapt, .cfg_carrier, .cfg_fll, .cfg_reacq, .cfg_mu_shift, .cfg_kp_shift, .cfg_ki_shift,
    .cfg_fll_shift, .cfg_pilot_len, .cfg_lock_threshold, .cfg_lock_window, .cfg_lock_level,
    .cfg_unlock_level,
    .y_valid, .y_i, .y_q, .y_tag, .y_restore, .y_step, .y_sof, .y_gap,
    .win_req, .win_write, .win_target, .win_addr, .win_wdata, .win_done_pilot, .win_rdata_pilot,
    .sym_valid, .sym_i, .sym_q, .sym_dec_i, .sym_dec_q,
    .step_valid, .step_tag, .step_i, .step_q,
    .cmd_valid, .cmd_restore, .cmd_snapshot, .cmd_cold, .cmd_step, .cmd_tag,
    .locked, .reacquiring, .searching, .search_step, .hold_integrator, .lock_loss_count, .snapshot_count,
    .symbol_count, .lock_loss_event, .snapshot_event, .freq
  );

  // STIMULUS
  localparam int MAX_SLOTS = 20000;
  logic [47:0] stimulus [0:MAX_SLOTS];
  logic        restore_flag [0:MAX_SLOTS + 8];
  logic        step_flag [0:MAX_SLOTS + 8];
  integer      slot_count;
  integer      issued;
  integer      issued_total = 0;
  integer      cycle;
  integer      log_file;
  integer      failures;
  string       stimulus_name;
  string       config_name;
  string       log_name;

  initial begin
    cycle = 0;
    failures = 0;
    issued = 0;
    if (!$value$plusargs("stim=%s", stimulus_name)) stimulus_name = "stim.hex";
    if (!$value$plusargs("config=%s", config_name)) config_name = "config.hex";
    if (!$value$plusargs("log=%s", log_name)) log_name = "carrier.log";
    $readmemh(config_name, config_words);
    $readmemh(stimulus_name, stimulus);
    cfg_adapt = config_words[0][0];
    cfg_carrier = config_words[1][0];
    cfg_fll = config_words[2][0];
    cfg_reacq = config_words[3][0];
    cfg_mu_shift = config_words[4][3:0];
    cfg_kp_shift = config_words[5][3:0];
    cfg_ki_shift = config_words[6][3:0];
    cfg_fll_shift = config_words[7][3:0];
    cfg_pilot_len = config_words[8][8:0];
    cfg_lock_threshold = config_words[9][7:0];
    cfg_lock_window = config_words[10][3:0];
    cfg_lock_level = config_words[11][10:0];
    cfg_unlock_level = config_words[12][10:0];
    window_traffic = config_words[13];
    reacq_switch = config_words[14];
    restart_slot = config_words[15];
    pilot_switch = config_words[16];
    pilot_len_next = config_words[17][8:0];
    slot_base = 0;
    slot_count = stimulus[0][31:0];
    for (int k = 0; k < MAX_SLOTS + 8; k++) begin
      restore_flag[k] = 1'b0;
      step_flag[k] = 1'b0;
    end
    restore_flag[0] = 1'b1;
    log_file = $fopen(log_name, "w");
  end

  always @(posedge clk) cycle <= cycle + 1;


  // SLOT TIMER STAND-IN
  // A restore or step command for the window that ended with slot m marks slot m + 4, and the command
  // that starts the carrier search marks it as both.
  always @(posedge clk) begin
    if (rst_n && cmd_valid) begin
      automatic integer last_slot = -1;
      for (int k = 0; k < issued; k++) begin
        if (k % 8 == cmd_tag) last_slot = k;
      end
      $fwrite(log_file, "C %0d %0d %0d %0d %0d %0d %0d %0d\n", cycle, cmd_tag, cmd_restore, cmd_snapshot, cmd_cold,
              cmd_step, last_slot, cmd_step ? search_step : 7'sd0);
      if (last_slot + 4 < issued) begin
        $display("ERROR: command for slot %0d arrived after slot %0d was issued", last_slot, last_slot + 4);
        failures++;
      end
      if (cmd_restore) restore_flag[last_slot + 4] = 1'b1;
      if (cmd_step) step_flag[last_slot + 4] = 1'b1;
    end
  end

  // Inputs change on the falling edge, away from the edge that samples them.
  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    datapath_start = 1'b1;
    @(negedge clk);
    datapath_start = 1'b0;
    repeat (12) @(negedge clk);
    for (int k = 0; k < slot_count; k++) begin
      automatic logic [47:0] word = stimulus[k + 1];
      // ENABLE rising again: the carrier state restarts and slot numbers begin at 0
      if (restart_slot != 0 && k == restart_slot) begin
        repeat (30) @(negedge clk);
        datapath_start = 1'b1;
        @(negedge clk);
        datapath_start = 1'b0;
        for (int j = 0; j < MAX_SLOTS + 8; j++) begin
          restore_flag[j] = 1'b0;
          step_flag[j] = 1'b0;
        end
        restore_flag[0] = 1'b1;
        slot_base = k;
        issued = 0;
        repeat (12) @(negedge clk);
      end
      repeat (int'(word[44:37]) - 1) @(negedge clk);
      y_valid = 1'b1;
      y_i = word[35:18];
      y_q = word[17:0];
      y_sof = word[36];
      y_gap = word[45];
      y_tag = 3'(k - slot_base);
      y_restore = restore_flag[k - slot_base];
      y_step = step_flag[k - slot_base];
      if (reacq_switch != 0 && k == reacq_switch) cfg_reacq = ~cfg_reacq;
      if (pilot_switch != 0 && k == pilot_switch) cfg_pilot_len = pilot_len_next;
      issued = k - slot_base + 1;
      issued_total = k + 1;
      @(negedge clk);
      y_valid = 1'b0;
      y_step = 1'b0;
    end
    repeat (60) @(negedge clk);
    traffic_stop = 1'b1;
    while (traffic_busy) @(negedge clk);
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int address = 0; address < 256; address++) begin
        win_req = 1'b1;
        win_target = 3'(4 + buffer);
        win_write = 1'b0;
        win_addr = 8'(address);
        @(negedge clk);
        win_req = 1'b0;
        while (!win_done_pilot) @(negedge clk);
        $fwrite(log_file, "B %0d %0d %0d\n", buffer, address, win_rdata_pilot);
        @(negedge clk);
      end
    end
    $fwrite(log_file, "F %0d\n", $signed(freq));
    $fwrite(log_file, "L %0d %0d %0d %0d %0d %0d %0d\n", lock_loss_count, snapshot_count, symbol_count, locked,
            reacquiring, searching, $signed(dut.loop_filter.held));
    $fwrite(log_file, "K %0d %0d %0d %0d\n", window_behind_correlation, window_behind_pilot, lock_loss_events, snapshot_events);
    $fclose(log_file);
    if (failures != 0) $display("FAIL: %0d testbench errors", failures);
    $finish;
  end

  // COVERAGE
  integer window_behind_correlation = 0;
  integer window_behind_pilot = 0;
  integer lock_loss_events = 0;
  integer snapshot_events = 0;

  always @(posedge clk) begin
    if (lock_loss_event) lock_loss_events++;
    if (snapshot_event) snapshot_events++;
    if (lock_loss_event) $fwrite(log_file, "E %0d 0\n", cycle);
    if (snapshot_event) $fwrite(log_file, "E %0d 1\n", cycle);
    if (hold_integrator) $fwrite(log_file, "H %0d %0d\n", cycle, $signed(dut.loop_filter.integrator_next));
    if (dut.fll.correlation_active && dut.fll.window_pending && dut.fll.window_buffer == dut.fll.correlation_buffer) window_behind_correlation++;
    if (dut.fll.window_pending && (dut.fll.pilot_access[dut.fll.window_buffer])) window_behind_pilot++;
  end

  // LOGGING
  always @(posedge clk) begin
    if (rst_n) begin
      if (y_valid) begin
        $fwrite(log_file, "Y %0d %0d %0d %0d %0d %0d\n", cycle, y_tag, dut.nco.theta, $signed(dut.cos), $signed(dut.sin),
                $signed(y_sof ? dut.freq_next : freq));
      end
      if (sym_valid) begin
        $fwrite(log_file, "S %0d %0d %0d %0d %0d\n", cycle, $signed(sym_i), $signed(sym_q), sym_dec_i, sym_dec_q);
      end
      if (step_valid) begin
        $fwrite(log_file, "T %0d %0d %0d %0d\n", cycle, step_tag, step_i, step_q);
      end
      if (win_done_pilot) begin
        $fwrite(log_file, "D %0d %0d\n", cycle, win_rdata_pilot);
      end
      // FLL estimate of the closing superframe
      if (y_valid && y_sof) begin
        $fwrite(log_file, "X %0d %0d %0d %0d\n", cycle, dut.fll.sof_seen, dut.fll.estimate_done,
                $signed(dut.fll.accumulator));
      end
    end
  end

  // WINDOW TRAFFIC
  initial begin
    @(posedge rst_n);
    if (window_traffic != 0) begin
      repeat (30) @(negedge clk);
      while (!traffic_stop) begin
        automatic integer wait_cycles = $urandom_range(0, 40);
        automatic logic [2:0] target = 3'(4 + $urandom_range(0, 1));
        automatic logic write = ($urandom_range(0, 3) == 0);
        automatic logic [7:0] address = 8'($urandom_range(0, 255));
        automatic logic [31:0] data = $urandom;
        // writes stay above the pilots, so the model's correlation still holds
        if (write && cfg_pilot_len > 9'd255) write = 1'b0;
        if (write) address = 8'($urandom_range((cfg_pilot_len < 9'd2) ? 2 : int'(cfg_pilot_len), 255));
        repeat (wait_cycles) @(negedge clk);
        if (traffic_stop) break;
        traffic_busy = 1'b1;
        win_req = 1'b1;
        win_target = target;
        win_write = write;
        win_addr = address;
        win_wdata = data;
        $fwrite(log_file, "W %0d %0d %0d %0d %0d %0d\n", cycle, issued_total, target, address, write, data);
        @(negedge clk);
        win_req = 1'b0;
        win_target = 3'd0;
        win_addr = 8'd0;
        win_wdata = 32'd0;
        while (!win_done_pilot) @(negedge clk);
        @(negedge clk);
        traffic_busy = 1'b0;
      end
    end
  end

endmodule
