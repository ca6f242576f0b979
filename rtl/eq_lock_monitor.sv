// Lock detection over windows of symbols, with snapshot, restore and carrier search step commands.
module eq_lock_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        datapath_start,
  input  logic        cfg_carrier,
  input  logic        cfg_fll,
  input  logic        fll_pulling_in,
  input  logic        cfg_reacq,
  input  logic [7:0]  cfg_lock_threshold,
  input  logic [3:0]  cfg_lock_window,
  input  logic [10:0] cfg_lock_level,
  input  logic [10:0] cfg_unlock_level,
  input  logic        err_valid,
  input  logic        err_restore,
  input  logic        err_step,
  input  logic [2:0]  err_tag,
  input  logic [14:0] err_magnitude,
  output logic        cmd_valid,
  output logic        cmd_restore,
  output logic        cmd_snapshot,
  output logic        cmd_cold,
  output logic        cmd_step,
  output logic [2:0]  cmd_tag,
  output logic        locked,
  output logic        reacquiring,
  output logic        searching,
  output logic        adapt_hold,
  output logic signed [6:0] search_step,
  output logic        hold_integrator,
  output logic        restart_integrator,
  output logic [15:0] lock_loss_count,
  output logic [15:0] snapshot_count,
  output logic [31:0] symbol_count,
  output logic        lock_loss_event,
  output logic        snapshot_event
);

  // WINDOW
  // A window holds 2**W valid symbols, W taken at its first symbol and clamped to 4 to 10.
  logic [3:0]  window_shift_next;
  logic [3:0]  window_shift;
  logic [9:0]  window_last;
  logic [9:0]  window_position;
  logic [10:0] good_count;
  logic [10:0] good_count_next;
  logic        window_first;
  logic        window_end;

  always_comb begin
    if (cfg_lock_window < 4'd4) begin
      window_shift_next = 4'd4;
    end else if (cfg_lock_window > 4'd10) begin
      window_shift_next = 4'd10;
    end else begin
      window_shift_next = cfg_lock_window;
    end
  end

  assign window_first = window_position == 10'd0;
  assign window_last = 10'((11'd1 << window_shift) - 11'd1);
  assign good_count_next = good_count + 11'(err_magnitude < 15'(cfg_lock_threshold));
  assign window_end = err_valid & (window_position == window_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_shift <= 4'd4;
    end else if (err_valid && window_first) begin
      window_shift <= window_shift_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_position <= 10'd0;
      good_count <= 11'd0;
    end else if (datapath_start | err_restore | err_step) begin
      // a restore slot and a search step slot restart the window; the step slot is not counted
      window_position <= 10'd0;
      good_count <= 11'd0;
    end else if (window_end) begin
      window_position <= 10'd0;
      good_count <= 11'd0;
    end else if (err_valid) begin
      window_position <= window_position + 10'd1;
      good_count <= good_count_next;
    end
  end

  // STATES
  // ACQUIRE has both flags low; LOCKED and REACQUIRE each have their own flag.
  logic lock_gained;
  logic lock_lost;
  logic snapshot_taken;

  assign lock_gained = window_end & ~locked & (good_count_next >= cfg_lock_level);
  assign lock_lost = window_end & locked & (good_count_next < cfg_unlock_level);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      reacquiring <= 1'b0;
    end else if (datapath_start) begin
      locked <= 1'b0;
      reacquiring <= 1'b0;
    end else if (lock_gained) begin
      locked <= 1'b1;
      reacquiring <= 1'b0;
    end else if (lock_lost) begin
      locked <= 1'b0;
      reacquiring <= 1'b1;
    end
  end

  // CARRIER SEARCH
  // Outside LOCKED, with the carrier loop on, a window that ends below UNLOCK is a miss. The 16th miss
  // in a row starts the search at position 1, and each further miss moves it one position on, up to
  // SEARCH_POSITIONS. A window at UNLOCK or above, a lock, or a miss at the last position ends it.
  // With the FLL on, a miss while the FLL pulls in counts up to 15 but starts no search, since the
  // search would stop the FLL's estimates; the first miss after the FLL has settled then starts it.
  // The FLL moves its flag at a superframe start, before that slot's window end.
  localparam int SEARCH_MISSES = 16;
  localparam logic [6:0] SEARCH_POSITIONS = 7'd126;

  logic       window_below_unlock;
  logic       search_miss;
  logic       search_clear;
  logic       search_start;
  logic       search_move;
  logic       search_round_end;
  logic       search_pull_in;
  logic [3:0] misses;
  logic [6:0] search_position;

  assign window_below_unlock = good_count_next < cfg_unlock_level;
  assign search_miss = window_end & ~locked & ~lock_gained & window_below_unlock & cfg_carrier;
  assign search_clear = window_end & ~locked & ~search_miss;
  assign search_pull_in = search_miss & ~searching & cfg_fll & fll_pulling_in;
  // search_pull_in only keeps the search from starting; the count saturates at 15 below
  assign search_start = search_miss & ~searching & ~search_pull_in & (misses == 4'(SEARCH_MISSES - 1));
  assign search_move = search_miss & searching & (search_position != SEARCH_POSITIONS);
  assign search_round_end = search_miss & searching & (search_position == SEARCH_POSITIONS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      misses <= 4'd0;
      searching <= 1'b0;
      search_position <= 7'd0;
    end else if (datapath_start) begin
      misses <= 4'd0;
      searching <= 1'b0;
      search_position <= 7'd0;
    end else if (search_start) begin
      misses <= 4'd0;
      searching <= 1'b1;
      search_position <= 7'd1;
    end else if (search_move) begin
      search_position <= search_position + 7'd1;
    end else if (search_clear || search_round_end) begin
      misses <= 4'd0;
      searching <= 1'b0;
      search_position <= 7'd0;
    end else if (search_miss && misses != 4'(SEARCH_MISSES - 1)) begin
      misses <= misses + 4'd1;
    end
  end

  // ADAPTATION HOLD
  // The LMS step is held while the search runs and, with the FLL on, after a held miss until the next
  // window end. A held miss is a window that ends below UNLOCK with the carrier loop on while the FLL
  // has settled, or, while it pulls in, the 16th such window in a row or a later one (misses then
  // stands at 15). Taps adapting on wrong decisions, and a loop running at a false frequency, turn the
  // pilots from one superframe to the next, which the FLL would take for a frequency; the loop gets 15
  // windows to pull in a real offset by itself first. A held miss also restarts the loop (below).
  // adapt_hold is a register that changes at the same edges as searching.
  logic window_missed;
  logic misses_full;
  logic held_miss;
  logic miss_hold;
  logic searching_next;
  logic miss_hold_next;

  assign window_missed = window_end & window_below_unlock & cfg_carrier & ~lock_gained;
  assign misses_full = misses == 4'(SEARCH_MISSES - 1);
  assign held_miss = window_missed & cfg_fll & (~fll_pulling_in | misses_full);

  always_comb begin
    searching_next = searching;
    if (datapath_start || search_clear || search_round_end) begin
      searching_next = 1'b0;
    end else if (search_start) begin
      searching_next = 1'b1;
    end
    miss_hold_next = miss_hold;
    if (datapath_start) begin
      miss_hold_next = 1'b0;
    end else if (window_end) begin
      miss_hold_next = held_miss;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_hold <= 1'b0;
      adapt_hold <= 1'b0;
    end else begin
      miss_hold <= miss_hold_next;
      adapt_hold <= searching_next | miss_hold_next;
    end
  end

  // SEARCH STEP
  // Odd position 2k + 1 holds the offset +1, -1, +2, -2, .. +32 (k / 2 + 1 steps, negative for odd k)
  // and every even position holds 0, so the move from position p to p + 1 is (p / 4 + 1) steps,
  // negative when bits 1 and 0 of p differ. The step stays until the next search command.
  logic [5:0]        move_size;
  logic signed [6:0] move_step;

  assign move_size = 6'(search_position[6:2]) + 6'd1;
  assign move_step = (search_position[1] ^ search_position[0]) ? -signed'({1'b0, move_size})
                                                                : signed'({1'b0, move_size});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_step <= 7'sd0;
    end else if (datapath_start) begin
      search_step <= 7'sd0;
    end else if (search_start || search_move) begin
      search_step <= move_step;
    end
  end

  // HELD INTEGRATOR
  // The loop filter keeps the integrator of each slot whose window ends with the monitor LOCKED.
  assign hold_integrator = lock_gained | (window_end & locked & ~lock_lost);

  // With the FLL on, F holds the frequency offset, and a loss of lock or a held miss restarts the loop
  // from 0 in the window's last slot whatever REACQ, so that an integrator caught at a false frequency
  // lets go.
  assign restart_integrator = (lock_lost & cfg_fll) | held_miss;

  // COMMANDS
  // The slot timer applies a command four slots after the slot named by its tag. Snapshot and restore
  // act only with EQ_CFG.REACQ set. The search commands act regardless, and the one that starts the
  // search is a restore and a step at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_restore <= 1'b0;
      cmd_snapshot <= 1'b0;
      cmd_cold <= 1'b0;
      cmd_step <= 1'b0;
      cmd_tag <= 3'd0;
    end else if (datapath_start) begin
      cmd_valid <= 1'b0;
      cmd_restore <= 1'b0;
      cmd_snapshot <= 1'b0;
      cmd_cold <= 1'b0;
      cmd_step <= 1'b0;
    end else begin
      cmd_valid <= (cfg_reacq & (lock_gained | lock_lost)) | search_start | search_move;
      cmd_restore <= (cfg_reacq & lock_lost) | search_start;
      cmd_snapshot <= cfg_reacq & lock_gained;
      cmd_cold <= ((cfg_reacq & lock_lost) | search_start) & ~snapshot_taken;
      cmd_step <= search_start | search_move;
      if (err_valid) begin
        cmd_tag <= err_tag;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_taken <= 1'b0;
    end else if (datapath_start) begin
      snapshot_taken <= 1'b0;
    end else if (cfg_reacq & lock_gained) begin
      snapshot_taken <= 1'b1;
    end
  end

  // SNAPSHOT SLOT
  // The snapshot is counted when slot m + 4 passes, the slot that the command turned into a snapshot slot.
  logic       snapshot_pending;
  logic [2:0] snapshot_tag;
  logic       snapshot_passing;

  assign snapshot_passing = snapshot_pending & (err_valid | err_restore) & (err_tag == snapshot_tag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_pending <= 1'b0;
      snapshot_tag <= 3'd0;
    end else if (datapath_start) begin
      snapshot_pending <= 1'b0;
    end else if (cfg_reacq & lock_gained) begin
      snapshot_pending <= 1'b1;
      snapshot_tag <= err_tag + 3'd4;
    end else if (snapshot_passing) begin
      snapshot_pending <= 1'b0;
    end
  end

  // COUNTERS AND EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_loss_count <= 16'd0;
    end else if (lock_lost && lock_loss_count != 16'hffff) begin
      lock_loss_count <= lock_loss_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_count <= 16'd0;
    end else if (snapshot_passing && snapshot_count != 16'hffff) begin
      snapshot_count <= snapshot_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= 32'd0;
    end else if (err_valid) begin
      symbol_count <= symbol_count + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_loss_event <= 1'b0;
      snapshot_event <= 1'b0;
    end else begin
      lock_loss_event <= lock_lost;
      snapshot_event <= snapshot_passing;
    end
  end

  // CHECKS
  // Assertions take the reset through a net of their own, so rst_n stays a pure asynchronous reset for lint.
  logic checks_off;

  assign checks_off = ~rst_n;

  // STATE CHECKS
  one_state: assert property (@(posedge clk) disable iff (checks_off)
    !(locked && reacquiring));

  one_command: assert property (@(posedge clk) disable iff (checks_off)
    cmd_valid |-> (cmd_restore || cmd_snapshot || cmd_step) && !(cmd_snapshot && (cmd_restore || cmd_step)));

  // SEARCH CHECKS
  search_outside_lock: assert property (@(posedge clk) disable iff (checks_off)
    searching |-> !locked);

  step_while_searching: assert property (@(posedge clk) disable iff (checks_off)
    cmd_step |-> searching);

  restore_and_step_at_start: assert property (@(posedge clk) disable iff (checks_off)
    (cmd_valid && cmd_step && cmd_restore) |-> search_position == 7'd1 && search_step == 7'sd1);

  position_while_searching: assert property (@(posedge clk) disable iff (checks_off)
    searching == (search_position != 7'd0) && search_position <= SEARCH_POSITIONS);

  step_size_range: assert property (@(posedge clk) disable iff (checks_off)
    searching |-> search_step != 7'sd0 && search_step >= -7'sd32 && search_step <= 7'sd32);

  // The error unit and the phase detector take the flag of slot n + 1 after this edge of slot n.
  search_change_after_symbol: assert property (@(posedge clk) disable iff (checks_off)
    !$stable(searching) |-> $past(err_valid || datapath_start));

  hold_change_after_symbol: assert property (@(posedge clk) disable iff (checks_off)
    !$stable(adapt_hold) |-> $past(err_valid || datapath_start));

  hold_is_search_or_miss: assert property (@(posedge clk) disable iff (checks_off)
    adapt_hold == (searching || miss_hold));

  miss_hold_outside_lock: assert property (@(posedge clk) disable iff (checks_off)
    miss_hold |-> !locked);

endmodule
