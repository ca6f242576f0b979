// Unit testbench with random operands at the NCO, loop filter, rotator and error unit, logged for the model check.
module tb_units;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // NCO
  logic        nco_valid = 1'b0;
  logic        nco_restore = 1'b0;
  logic        nco_step = 1'b0;
  logic signed [6:0] nco_search_step = 7'sd1;
  logic        nco_sof = 1'b0;
  logic [2:0]  nco_tag = 3'd0;
  logic [23:0] nco_freq = 24'd0;
  logic [23:0] nco_freq_next = 24'd0;
  logic [23:0] nco_v = 24'd0;
  logic [2:0]  nco_v_tag = 3'd7;
  logic [15:0] nco_cos;
  logic [15:0] nco_sin;

  eq_nco nco (
    .clk, .rst_n, .datapath_start (1'b0), .y_valid (nco_valid), .y_restore (nco_restore), .y_step (nco_step),
    .search_step (nco_search_step), .y_sof (nco_sof), .y_tag (nco_tag), .freq (nco_freq), .freq_next (nco_freq_next), .loop_v (nco_v),
    .loop_v_tag (nco_v_tag), .cos (nco_cos), .sin (nco_sin)
  );

  // LOOP FILTER
  logic        filter_valid = 1'b0;
  logic        filter_restore = 1'b0;
  logic        filter_step = 1'b0;
  logic        filter_hold = 1'b0;
  logic        filter_restart = 1'b0;
  logic        filter_fll = 1'b0;
  logic [20:0] filter_pe = 21'd0;
  logic [3:0]  filter_kp = 4'd0;
  logic [3:0]  filter_ki = 4'd0;
  logic [23:0] filter_v;
  logic [2:0]  filter_v_tag;

  eq_loop_filter loop_filter (
    .clk, .rst_n, .datapath_start (1'b0), .cfg_kp_shift (filter_kp), .cfg_ki_shift (filter_ki),
    .cfg_fll (filter_fll), .hold_integrator (filter_hold),
    .restart_integrator (filter_restart), .pe_valid (filter_valid), .pe_restore (filter_restore),
    .pe_step (filter_step), .pe_tag (3'd0), .pe (filter_pe), .loop_v (filter_v), .loop_v_tag (filter_v_tag)
  );

  // ROTATOR AND ERROR
  logic        rotate_valid = 1'b0;
  logic [17:0] rotate_i = 18'd0;
  logic [17:0] rotate_q = 18'd0;
  logic [15:0] rotate_cos = 16'd0;
  logic [15:0] rotate_sin = 16'd0;
  logic        rotate_restore = 1'b0;
  logic        rotate_step = 1'b0;
  logic [2:0]  rotate_tag = 3'd0;
  logic [3:0]  mu_shift = 4'd0;
  logic        error_searching = 1'b0;
  logic        z_valid;
  logic [13:0] z_i;
  logic [13:0] z_q;
  logic [2:0]  z_tag;
  logic        z_restore;
  logic        z_step;
  logic        z_sof;
  logic [15:0] z_cos;
  logic [15:0] z_sin;
  logic        step_valid;
  logic [2:0]  step_tag;
  logic [15:0] step_i;
  logic [15:0] step_q;
  logic        err_valid;
  logic        err_restore;
  logic        err_step;
  logic [2:0]  err_tag;
  logic [14:0] err_magnitude;

  eq_rotator rotator (
    .clk, .rst_n, .test_enable (1'b0), .y_valid (rotate_valid), .y_i (rotate_i), .y_q (rotate_q),
    .y_tag (rotate_tag), .y_restore (rotate_restore), .y_step (rotate_step), .y_sof (1'b0), .cos (rotate_cos),
    .sin (rotate_sin), .z_valid, .z_i, .z_q, .z_tag, .z_restore, .z_step, .z_sof, .z_cos, .z_sin
  );

  eq_error error (
    .clk, .rst_n, .test_enable (1'b0), .cfg_adapt (1'b1), .cfg_mu_shift (mu_shift), .adapt_hold (error_searching),
    .z_valid, .z_restore,
    .z_step, .z_tag, .z_i, .z_q, .z_cos, .z_sin, .step_valid, .step_tag, .step_i, .step_q, .err_valid,
    .err_restore, .err_step, .err_tag, .err_magnitude
  );

  // LOCK MONITOR
  logic        monitor_start = 1'b0;
  logic        monitor_reacq = 1'b0;
  logic        monitor_carrier = 1'b1;
  logic        monitor_step = 1'b0;
  logic        step_pending = 1'b0;
  logic        search_pending = 1'b0;
  logic [2:0]  step_target = 3'd0;
  logic [7:0]  monitor_threshold = 8'd0;
  logic [3:0]  monitor_window = 4'd4;
  logic [10:0] monitor_lock = 11'd0;
  logic [10:0] monitor_unlock = 11'd0;
  logic        monitor_valid = 1'b0;
  logic        monitor_restore = 1'b0;
  logic [2:0]  monitor_tag = 3'd0;
  logic [14:0] monitor_magnitude = 15'd0;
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
  logic        restart_integrator;
  logic [15:0] lock_loss_count;
  logic [15:0] snapshot_count;
  logic [31:0] symbol_count;
  logic        lock_loss_event;
  logic        snapshot_event;
  logic        monitor_done = 1'b0;

  eq_lock_monitor lock_monitor (
    .clk, .rst_n, .datapath_start (monitor_start), .cfg_carrier (monitor_carrier), .cfg_fll (1'b0),
    .fll_pulling_in (1'b0), .cfg_reacq (monitor_reacq),
    .cfg_lock_threshold (monitor_threshold), .cfg_lock_window (monitor_window), .cfg_lock_level (monitor_lock),
    .cfg_unlock_level (monitor_unlock), .err_valid (monitor_valid), .err_restore (monitor_restore),
    .err_step (monitor_step), .err_tag (monitor_tag), .err_magnitude (monitor_magnitude), .cmd_valid, .cmd_restore,
    .cmd_snapshot, .cmd_cold, .cmd_step, .cmd_tag, .locked, .reacquiring, .searching, .adapt_hold (), .search_step, .hold_integrator,
    .restart_integrator, .lock_loss_count, .snapshot_count, .symbol_count, .lock_loss_event, .snapshot_event
  );

  integer log_file;
  string  log_name;
  logic   filter_update = 1'b0;

  always @(posedge clk) filter_update <= filter_valid;

  function automatic logic [17:0] extreme_18();
    case ($urandom_range(0, 5))
      0: return 18'h1ffff;
      1: return 18'h20000;
      2: return 18'(int'($urandom_range(0, 4000)) - 2000);
      default: return 18'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] extreme_16();
    case ($urandom_range(0, 5))
      0: return 16'h7fff;
      1: return 16'h8000;
      2: return 16'h8001;
      default: return 16'($urandom);
    endcase
  endfunction

  // Inputs change on the falling edge; outputs are logged on the rising edge.
  initial begin
    if (!$value$plusargs("log=%s", log_name)) log_name = "units.log";
    log_file = $fopen(log_name, "w");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // sine table sweep: F = 2**14 steps one table entry per slot
    nco_freq = 24'h004000;
    nco_freq_next = 24'h004000;
    for (int k = 0; k < 1100; k++) begin
      nco_valid = 1'b1;
      @(negedge clk);
      nco_valid = 1'b0;
      nco_tag = nco_tag + 3'd1;
      nco_v_tag = nco_v_tag + 3'd1;
      repeat (5) @(negedge clk);
    end

    // random frequency words and corrections
    for (int k = 0; k < 6000; k++) begin
      nco_freq = 24'($urandom);
      nco_freq_next = 24'($urandom);
      nco_v = 24'($urandom);
      nco_sof = ($urandom_range(0, 3) == 0);
      nco_restore = ($urandom_range(0, 5) == 0);
      // search steps of both signs up to 32, some of them in a restore slot as at a search start
      nco_step = ($urandom_range(0, 4) == 0);
      nco_search_step = 7'(int'($urandom_range(1, 32)) * (($urandom_range(0, 1) == 0) ? 1 : -1));
      nco_valid = 1'b1;
      @(negedge clk);
      nco_valid = 1'b0;
      nco_tag = nco_tag + 3'd1;
      nco_v_tag = nco_v_tag + 3'd1;
      repeat (5 + $urandom_range(0, 3)) @(negedge clk);
    end
    // the other loops end first
    while (!monitor_done) @(negedge clk);
    repeat (20) @(negedge clk);
    $fclose(log_file);
    $finish;
  end

  // loop filter runs of one sign reach both saturations
  initial begin
    automatic integer sign_run = 0;
    automatic logic negative = 1'b0;
    repeat (6) @(negedge clk);
    for (int k = 0; k < 20000; k++) begin
      if (sign_run == 0) begin
        sign_run = $urandom_range(100, 8000);
        negative = $urandom_range(0, 1);
        filter_kp = 4'($urandom);
        filter_ki = 4'($urandom_range(0, 1));
        filter_fll = ($urandom_range(0, 2) == 0);
      end
      sign_run--;
      filter_pe = negative ? 21'(-int'($urandom_range(524288, 1048576))) : 21'($urandom_range(524288, 1048575));
      if (k % 5 == 0) filter_pe = 21'($urandom);
      filter_restore = (k % 7000 == 6999);
      // a step slot now and then, and a held integrator from windows that end LOCKED
      filter_step = !filter_restore && ($urandom_range(0, 1500) == 0);
      filter_hold = !filter_restore && !filter_step && ($urandom_range(0, 40) == 0);
      filter_valid = 1'b1;
      @(negedge clk);
      filter_valid = 1'b0;
      filter_hold = 1'b0;
      @(negedge clk);
    end

    // restarts from small held values, with the FLL on and off
    for (int k = 0; k < 3000; k++) begin
      filter_kp = 4'($urandom_range(4, 15));
      filter_ki = 4'($urandom_range(8, 15));
      filter_pe = 21'($urandom);
      filter_fll = ($urandom_range(0, 1) == 0);
      filter_restore = ($urandom_range(0, 30) == 0);
      filter_step = !filter_restore && ($urandom_range(0, 30) == 0);
      filter_hold = !filter_restore && !filter_step && ($urandom_range(0, 10) == 0);
      filter_restart = filter_fll && !filter_restore && !filter_step && !filter_hold && (k % 23 == 11);
      filter_valid = 1'b1;
      @(negedge clk);
      filter_valid = 1'b0;
      filter_hold = 1'b0;
      filter_restart = 1'b0;
      @(negedge clk);
    end

    // every integral shift, rounded where floor and round differ
    for (int k = 0; k < 3000; k++) begin
      filter_kp = 4'($urandom);
      filter_ki = 4'($urandom_range(1, 15));
      filter_pe = 21'($urandom);
      filter_restore = 1'b0;
      filter_step = 1'b0;
      filter_valid = 1'b1;
      @(negedge clk);
      filter_valid = 1'b0;
      @(negedge clk);
    end
  end

  // rotator and error with extreme operands
  initial begin
    repeat (6) @(negedge clk);
    for (int k = 0; k < 6000; k++) begin
      rotate_i = extreme_18();
      rotate_q = extreme_18();
      rotate_cos = extreme_16();
      rotate_sin = extreme_16();
      rotate_restore = ($urandom_range(0, 7) == 0);
      rotate_step = ($urandom_range(0, 5) == 0);
      // held for the whole slot, so the error unit takes it with this slot
      error_searching = ($urandom_range(0, 3) == 0);
      rotate_tag = 3'(k);
      mu_shift = 4'($urandom);
      rotate_valid = 1'b1;
      @(negedge clk);
      rotate_valid = 1'b0;
      repeat (5) @(negedge clk);
    end
  end

  // lock monitor: segments of random settings, each begun by a datapath start
  initial begin
    automatic integer good_share = 50;
    repeat (6) @(negedge clk);
    for (int segment = 0; segment < 16; segment++) begin
      monitor_reacq = $urandom_range(0, 3) != 0;
      monitor_threshold = 8'($urandom_range(20, 200));
      monitor_window = 4'($urandom_range(2, 12));
      monitor_lock = 11'($urandom_range(8, 1000));
      monitor_unlock = 11'($urandom_range(4, 900));
      if (segment % 4 == 0) begin
        monitor_window = 4'd4;
        monitor_lock = 11'($urandom_range(10, 16));
        monitor_unlock = 11'($urandom_range(6, 12));
      end
      if (segment % 3 == 1) begin
        monitor_reacq = 1'b0;
        monitor_window = 4'd5;
        monitor_lock = 11'd24;
        monitor_unlock = 11'd16;
      end
      // short windows with long runs of misses, so that the search starts, steps and ends
      if (segment % 4 == 2) begin
        monitor_window = 4'($urandom_range(0, 4));
        monitor_lock = 11'd14;
        monitor_unlock = 11'd10;
      end
      // misses only, with REACQ 0: a whole round of search positions, then a new search
      if (segment == 2) begin
        monitor_reacq = 1'b0;
        monitor_window = 4'd4;
      end
      monitor_carrier = (segment % 8 != 6);
      $fwrite(log_file, "G %0d %0d %0d %0d %0d %0d\n", monitor_reacq, monitor_threshold, monitor_window, monitor_lock,
              monitor_unlock, monitor_carrier);
      monitor_start = 1'b1;
      step_pending = 1'b0;
      @(negedge clk);
      monitor_start = 1'b0;
      for (int k = 0; k < ((segment == 2) ? 3400 : 2500); k++) begin
        if (k % 200 == 0) good_share = $urandom_range(0, 100);
        if (segment % 3 == 1 && k < 1250) good_share = 100;
        if (segment % 3 == 1 && k >= 1300 && k < 1500) good_share = 0;
        if (segment % 4 == 2 && k % 800 < 400) good_share = 0;
        if (segment % 4 == 2 && k % 800 >= 400 && k % 800 < 480) good_share = 70;
        if (segment == 2) good_share = 0;
        // lock gained without a snapshot, then lost with commands on: a cold restore
        if (segment % 3 == 1 && k == 0) monitor_reacq = 1'b0;
        if (segment % 3 == 1 && k == 1250) begin
          monitor_reacq = 1'b1;
          $fwrite(log_file, "A 1\n");
        end
        monitor_tag = 3'(k);
        monitor_restore = ($urandom_range(0, 250) == 0);
        // The slot that a step command names four slots on is a step slot. The search start makes it a
        // restore slot as well, which gives no symbol, so the monitor sees a restore there.
        monitor_step = 1'b0;
        if (step_pending && step_target == monitor_tag) begin
          monitor_restore = search_pending;
          monitor_step = !search_pending;
          step_pending = 1'b0;
        end
        monitor_valid = !monitor_restore;
        monitor_magnitude = ($urandom_range(0, 99) < good_share) ? 15'($urandom_range(0, int'(monitor_threshold)))
                                                                  : 15'($urandom_range(int'(monitor_threshold), 4224));
        @(negedge clk);
        monitor_valid = 1'b0;
        monitor_restore = 1'b0;
        monitor_step = 1'b0;
        if (cmd_valid && cmd_step) begin
          step_pending = 1'b1;
          search_pending = cmd_restore;
          step_target = cmd_tag + 3'd4;
        end
        @(negedge clk);
      end
      repeat (4) @(negedge clk);
      $fwrite(log_file, "H %0d %0d %0d %0d %0d %0d\n", lock_loss_count, snapshot_count, symbol_count, locked,
              reacquiring, searching);
    end
    monitor_done = 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (monitor_valid | monitor_restore) begin
        $fwrite(log_file, "M %0d %0d %0d %0d %0d\n", monitor_valid, monitor_restore, monitor_tag, monitor_magnitude,
                monitor_step);
      end
      if (cmd_valid) begin
        $fwrite(log_file, "Q %0d %0d %0d %0d %0d %0d\n", cmd_restore, cmd_snapshot, cmd_cold, cmd_step, cmd_tag,
                cmd_step ? search_step : 7'sd0);
      end
      if (hold_integrator) begin
        $fwrite(log_file, "O %0d\n", monitor_tag);
      end
      if (lock_loss_event | snapshot_event) begin
        $fwrite(log_file, "J %0d %0d\n", lock_loss_event, snapshot_event);
      end
      if (nco_valid) begin
        $fwrite(log_file, "N %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", nco_freq, nco_freq_next, nco_v, nco_sof,
                nco_restore, nco_step, nco.theta, $signed(nco_cos), $signed(nco_sin), nco_search_step);
      end
      if (filter_valid) begin
        $fwrite(log_file, "P %0d %0d %0d %0d %0d %0d %0d %0d\n", $signed(filter_pe), filter_kp, filter_ki,
                filter_restore, filter_step, filter_hold, filter_fll, filter_restart);
      end
      if (filter_update) begin
        $fwrite(log_file, "V %0d %0d %0d\n", $signed(filter_v), $signed(loop_filter.integrator),
                $signed(loop_filter.held));
      end
      if (rotate_valid) begin
        $fwrite(log_file, "R %0d %0d %0d %0d %0d %0d %0d %0d\n", $signed(rotate_i), $signed(rotate_q),
                $signed(rotate_cos), $signed(rotate_sin), rotate_restore, mu_shift, rotate_step, error_searching);
      end
      if (z_valid) begin
        $fwrite(log_file, "Z %0d %0d\n", $signed(z_i), $signed(z_q));
      end
      if (err_valid | err_restore) begin
        $fwrite(log_file, "E %0d %0d %0d %0d\n", err_valid, err_restore, err_magnitude, err_step);
      end
      if (step_valid) begin
        $fwrite(log_file, "U %0d %0d %0d\n", step_tag, $signed(step_i), $signed(step_q));
      end
    end
  end

endmodule
