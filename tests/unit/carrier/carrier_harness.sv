// Carrier group wired as in the top level, for the unit testbench.
module carrier_harness (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        datapath_start,
  input  logic        cfg_adapt,
  input  logic        cfg_carrier,
  input  logic        cfg_fll,
  input  logic        cfg_reacq,
  input  logic [3:0]  cfg_mu_shift,
  input  logic [3:0]  cfg_kp_shift,
  input  logic [3:0]  cfg_ki_shift,
  input  logic [3:0]  cfg_fll_shift,
  input  logic [8:0]  cfg_pilot_len,
  input  logic [7:0]  cfg_lock_threshold,
  input  logic [3:0]  cfg_lock_window,
  input  logic [10:0] cfg_lock_level,
  input  logic [10:0] cfg_unlock_level,
  input  logic        y_valid,
  input  logic [17:0] y_i,
  input  logic [17:0] y_q,
  input  logic [2:0]  y_tag,
  input  logic        y_restore,
  input  logic        y_step,
  input  logic        y_sof,
  input  logic        y_gap,
  input  logic        win_req,
  input  logic        win_write,
  input  logic [2:0]  win_target,
  input  logic [7:0]  win_addr,
  input  logic [31:0] win_wdata,
  output logic        win_done_pilot,
  output logic [31:0] win_rdata_pilot,
  output logic        sym_valid,
  output logic [13:0] sym_i,
  output logic [13:0] sym_q,
  output logic [4:0]  sym_dec_i,
  output logic [4:0]  sym_dec_q,
  output logic        step_valid,
  output logic [2:0]  step_tag,
  output logic [15:0] step_i,
  output logic [15:0] step_q,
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
  output logic [15:0] lock_loss_count,
  output logic [15:0] snapshot_count,
  output logic [31:0] symbol_count,
  output logic        lock_loss_event,
  output logic        snapshot_event,
  output logic [23:0] freq
);

  logic [15:0] cos;
  logic [15:0] sin;
  logic [23:0] freq_next;
  logic [23:0] loop_v;
  logic [2:0]  loop_v_tag;
  logic        z_valid;
  logic [13:0] z_i;
  logic [13:0] z_q;
  logic [2:0]  z_tag;
  logic        z_restore;
  logic        z_step;
  logic        z_sof;
  logic [15:0] z_cos;
  logic [15:0] z_sin;
  logic        decision_valid;
  logic [4:0]  decision_i;
  logic [4:0]  decision_q;
  logic        pe_valid;
  logic        pe_restore;
  logic        pe_step;
  logic [2:0]  pe_tag;
  logic [20:0] pe;
  logic        err_valid;
  logic        err_restore;
  logic        err_step;
  logic [2:0]  err_tag;
  logic [14:0] err_magnitude;

  eq_nco nco (
    .clk, .rst_n, .datapath_start, .y_valid, .y_restore, .y_step, .search_step, .y_sof, .y_tag,
    .freq, .freq_next, .loop_v, .loop_v_tag, .cos, .sin
  );

  eq_rotator rotator (
    .clk, .rst_n, .test_enable, .y_valid, .y_i, .y_q, .y_tag, .y_restore, .y_step, .y_sof, .cos, .sin,
    .z_valid, .z_i, .z_q, .z_tag, .z_restore, .z_step, .z_sof, .z_cos, .z_sin
  );

  eq_slicer slicer (
    .clk, .rst_n, .output_rst_n (rst_n), .z_valid, .z_restore, .z_i, .z_q,
    .sym_valid, .sym_i, .sym_q, .sym_dec_i, .sym_dec_q, .decision_valid, .decision_i, .decision_q
  );

  eq_error error (
    .clk, .rst_n, .test_enable, .cfg_adapt, .cfg_mu_shift, .adapt_hold, .z_valid, .z_restore, .z_step, .z_tag, .z_i,
    .z_q, .z_cos, .z_sin, .step_valid, .step_tag, .step_i, .step_q, .err_valid, .err_restore, .err_step,
    .err_tag, .err_magnitude
  );

  eq_phase_detector phase_detector (
    .clk, .rst_n, .cfg_carrier, .searching, .z_valid, .z_restore, .z_step, .z_tag, .z_i, .z_q,
    .decision_valid, .pe_valid, .pe_restore, .pe_step, .pe_tag, .pe
  );

  eq_loop_filter loop_filter (
    .clk, .rst_n, .datapath_start, .cfg_kp_shift, .cfg_ki_shift, .cfg_fll, .hold_integrator, .restart_integrator,
    .pe_valid,
    .pe_restore, .pe_step, .pe_tag, .pe, .loop_v, .loop_v_tag
  );

  logic fll_pulling_in;
  logic restart_integrator;

  eq_fll fll (
    .clk, .rst_n, .memory_enable (1'b1), .test_enable, .datapath_start, .cfg_fll, .cfg_fll_shift, .cfg_pilot_len,
    .y_valid, .y_restore, .y_step, .y_sof, .y_gap, .loop_v, .z_valid, .z_i, .z_q,
    .win_req, .win_write, .win_target, .win_addr, .win_wdata, .win_done_pilot, .win_rdata_pilot,
    .freq, .freq_next, .pulling_in (fll_pulling_in)
  );

  eq_lock_monitor lock_monitor (
    .clk, .rst_n, .datapath_start, .cfg_carrier, .cfg_fll, .fll_pulling_in, .cfg_reacq, .cfg_lock_threshold, .cfg_lock_window,
    .cfg_lock_level, .cfg_unlock_level, .err_valid, .err_restore, .err_step, .err_tag, .err_magnitude,
    .cmd_valid, .cmd_restore, .cmd_snapshot, .cmd_cold, .cmd_step, .cmd_tag,
    .locked, .reacquiring, .searching, .adapt_hold, .search_step, .hold_integrator, .restart_integrator, .lock_loss_count,
    .snapshot_count,
    .symbol_count, .lock_loss_event, .snapshot_event
  );

endmodule
