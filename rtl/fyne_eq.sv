// Adaptive equalizer and carrier recovery of one polarization.

// The lane count: 3 for the released build, 4 for the four-lane speed grade, whose design
// description defines FYNE_EQ_LANES, so that every reader of the sources without a parameter
// override (bench, coverage, mutants, gate-level runs) builds that grade.
`ifndef FYNE_EQ_LANES
`define FYNE_EQ_LANES 3
`endif

module fyne_eq #(
  parameter int LANES = `FYNE_EQ_LANES
) (
  // CLOCKS AND RESETS
  input  logic        mclk,
  input  logic        mrst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // SCAN
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // FRONT-END SAMPLES
  input  logic        fe_valid,
  input  logic        fe_sof,
  input  logic [11:0] fe_i,
  input  logic [11:0] fe_q,

  // TWIN SAMPLES
  input  logic        tw_valid,
  input  logic        tw_sof,
  input  logic [11:0] tw_i,
  input  logic [11:0] tw_q,

  // FORWARDED SAMPLES
  output logic        fwd_valid,
  output logic        fwd_sof,
  output logic [11:0] fwd_i,
  output logic [11:0] fwd_q,

  // SYMBOLS
  output logic        sym_valid,
  output logic [13:0] sym_i,
  output logic [13:0] sym_q,
  output logic [4:0]  sym_dec_i,
  output logic [4:0]  sym_dec_q,

  // AHB-LITE SLAVE
  input  logic        hsel,
  input  logic [13:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq
);

  // RESETS
  // Every modem flop takes modem_rst_n, which changes only just after an mclk edge, so that no SRAM
  // input moves between edges. The sym_valid and fwd_valid registers alone take modem_output_rst_n,
  // asserted at once with mrst_n, and they feed nothing but the ports.
  logic modem_rst_n;
  logic modem_output_rst_n;
  logic modem_memory_enable;
  logic fabric_rst_n;

  eq_reset_sync u_modem_reset (
    .clk                 (mclk),
    .reset_n_in          (mrst_n),
    .scan_mode           (scan_mode),
    .reset_n_out         (modem_output_rst_n),
    .reset_n_clocked_out (modem_rst_n),
    .memory_enable_out   (modem_memory_enable)
  );

  // The fabric domain feeds no SRAM and keeps the asynchronously asserted reset.
  eq_reset_sync #(
    .CLOCKED_ASSERTION (1'b0)
  ) u_fabric_reset (
    .clk                 (hclk),
    .reset_n_in          (hresetn),
    .scan_mode           (scan_mode),
    .reset_n_out         (fabric_rst_n),
    .reset_n_clocked_out (),
    .memory_enable_out   ()
  );

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // CONFIGURATION
  logic        cfg_enable;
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

  // FABRIC SIDE
  logic        shadow_enable;
  logic        shadow_adapt;
  logic        shadow_carrier;
  logic        shadow_fll;
  logic        shadow_reacq;
  logic [3:0]  shadow_mu_shift;
  logic [3:0]  shadow_kp_shift;
  logic [3:0]  shadow_ki_shift;
  logic [3:0]  shadow_fll_shift;
  logic [8:0]  shadow_pilot_len;
  logic [7:0]  shadow_lock_threshold;
  logic [3:0]  shadow_lock_window;
  logic [10:0] shadow_lock_level;
  logic [10:0] shadow_unlock_level;
  logic        commit_start;
  logic        shadow_write;
  logic        commit_pending;
  logic        modem_reset;
  logic        window_launch;
  logic        window_write;
  logic [2:0]  window_target;
  logic [7:0]  window_addr;
  logic [31:0] window_wdata;
  logic        window_done;
  logic        window_error;
  logic [31:0] window_rdata;
  logic [23:0] status_freq;
  logic [15:0] status_drop_count;
  logic [15:0] status_misalign_count;
  logic [15:0] status_twin_miss_count;
  logic [15:0] status_twin_drop_count;
  logic [15:0] status_lock_loss_count;
  logic [15:0] status_snapshot_count;
  logic [31:0] status_symbol_count;
  logic [3:0]  status_events;
  logic        status_locked;
  logic        status_reacquiring;

  // WINDOW IN THE MODEM DOMAIN
  logic                   win_req;
  logic                   win_write;
  logic [2:0]             win_target;
  logic [7:0]             win_addr;
  logic [31:0]            win_wdata;
  logic [LANES-1:0]       win_done_lane;
  logic [LANES-1:0][31:0] win_rdata_lane;
  logic                   win_done_pilot;
  logic [31:0]            win_rdata_pilot;

  // MODEM STATUS
  logic [15:0] drop_count;
  logic [15:0] misalign_count;
  logic [15:0] twin_miss_count;
  logic [15:0] twin_drop_count;
  logic [15:0] lock_loss_count;
  logic [15:0] snapshot_count;
  logic [31:0] symbol_count;
  logic        drop_event;
  logic        twin_miss_event;
  logic        lock_loss_event;
  logic        snapshot_event;
  logic        locked;
  logic        reacquiring;
  logic [23:0] freq;
  logic [23:0] freq_next;

  eq_ahb_regs #(
    .LANES (LANES)
  ) u_ahb_regs (
    .hclk                   (hclk),
    .hresetn                (hresetn),
    .fabric_rst_n           (fabric_rst_n),
    .hsel                   (hsel),
    .haddr                  (haddr),
    .htrans                 (htrans),
    .hwrite                 (hwrite),
    .hsize                  (hsize),
    .hwdata                 (hwdata),
    .hready                 (hready),
    .hreadyout              (hreadyout),
    .hresp                  (hresp),
    .hrdata                 (hrdata),
    .irq                    (irq),
    .shadow_enable          (shadow_enable),
    .shadow_adapt           (shadow_adapt),
    .shadow_carrier         (shadow_carrier),
    .shadow_fll             (shadow_fll),
    .shadow_reacq           (shadow_reacq),
    .shadow_mu_shift        (shadow_mu_shift),
    .shadow_kp_shift        (shadow_kp_shift),
    .shadow_ki_shift        (shadow_ki_shift),
    .shadow_fll_shift       (shadow_fll_shift),
    .shadow_pilot_len       (shadow_pilot_len),
    .shadow_lock_threshold  (shadow_lock_threshold),
    .shadow_lock_window     (shadow_lock_window),
    .shadow_lock_level      (shadow_lock_level),
    .shadow_unlock_level    (shadow_unlock_level),
    .commit_start           (commit_start),
    .shadow_write           (shadow_write),
    .commit_pending         (commit_pending),
    .modem_reset            (modem_reset),
    .window_launch          (window_launch),
    .window_write           (window_write),
    .window_target          (window_target),
    .window_addr            (window_addr),
    .window_wdata           (window_wdata),
    .window_done            (window_done),
    .window_error           (window_error),
    .window_rdata           (window_rdata),
    .status_freq            (status_freq),
    .status_drop_count      (status_drop_count),
    .status_misalign_count  (status_misalign_count),
    .status_twin_miss_count (status_twin_miss_count),
    .status_twin_drop_count (status_twin_drop_count),
    .status_lock_loss_count (status_lock_loss_count),
    .status_snapshot_count  (status_snapshot_count),
    .status_symbol_count    (status_symbol_count),
    .status_events          (status_events),
    .status_locked          (status_locked),
    .status_reacquiring     (status_reacquiring)
  );

  eq_cdc_bridge #(
    .LANES (LANES)
  ) u_cdc_bridge (
    .hclk                   (hclk),
    .fabric_rst_n           (fabric_rst_n),
    .commit_start           (commit_start),
    .shadow_write           (shadow_write),
    .commit_pending         (commit_pending),
    .modem_reset            (modem_reset),
    .shadow_enable          (shadow_enable),
    .shadow_adapt           (shadow_adapt),
    .shadow_carrier         (shadow_carrier),
    .shadow_fll             (shadow_fll),
    .shadow_reacq           (shadow_reacq),
    .shadow_mu_shift        (shadow_mu_shift),
    .shadow_kp_shift        (shadow_kp_shift),
    .shadow_ki_shift        (shadow_ki_shift),
    .shadow_fll_shift       (shadow_fll_shift),
    .shadow_pilot_len       (shadow_pilot_len),
    .shadow_lock_threshold  (shadow_lock_threshold),
    .shadow_lock_window     (shadow_lock_window),
    .shadow_lock_level      (shadow_lock_level),
    .shadow_unlock_level    (shadow_unlock_level),
    .window_launch          (window_launch),
    .window_write           (window_write),
    .window_target          (window_target),
    .window_addr            (window_addr),
    .window_wdata           (window_wdata),
    .window_done            (window_done),
    .window_error           (window_error),
    .window_rdata           (window_rdata),
    .status_freq            (status_freq),
    .status_drop_count      (status_drop_count),
    .status_misalign_count  (status_misalign_count),
    .status_twin_miss_count (status_twin_miss_count),
    .status_twin_drop_count (status_twin_drop_count),
    .status_lock_loss_count (status_lock_loss_count),
    .status_snapshot_count  (status_snapshot_count),
    .status_symbol_count    (status_symbol_count),
    .status_events          (status_events),
    .status_locked          (status_locked),
    .status_reacquiring     (status_reacquiring),
    .mclk                   (mclk),
    .modem_rst_n            (modem_rst_n),
    .cfg_enable             (cfg_enable),
    .cfg_adapt              (cfg_adapt),
    .cfg_carrier            (cfg_carrier),
    .cfg_fll                (cfg_fll),
    .cfg_reacq              (cfg_reacq),
    .cfg_mu_shift           (cfg_mu_shift),
    .cfg_kp_shift           (cfg_kp_shift),
    .cfg_ki_shift           (cfg_ki_shift),
    .cfg_fll_shift          (cfg_fll_shift),
    .cfg_pilot_len          (cfg_pilot_len),
    .cfg_lock_threshold     (cfg_lock_threshold),
    .cfg_lock_window        (cfg_lock_window),
    .cfg_lock_level         (cfg_lock_level),
    .cfg_unlock_level       (cfg_unlock_level),
    .win_req                (win_req),
    .win_write              (win_write),
    .win_target             (win_target),
    .win_addr               (win_addr),
    .win_wdata              (win_wdata),
    .win_done_lane          (win_done_lane),
    .win_rdata_lane         (win_rdata_lane),
    .win_done_pilot         (win_done_pilot),
    .win_rdata_pilot        (win_rdata_pilot),
    .drop_count             (drop_count),
    .misalign_count         (misalign_count),
    .twin_miss_count        (twin_miss_count),
    .twin_drop_count        (twin_drop_count),
    .lock_loss_count        (lock_loss_count),
    .snapshot_count         (snapshot_count),
    .symbol_count           (symbol_count),
    .drop_event             (drop_event),
    .lock_loss_event        (lock_loss_event),
    .snapshot_event         (snapshot_event),
    .twin_miss_event        (twin_miss_event),
    .freq                   (freq),
    .locked                 (locked),
    .reacquiring            (reacquiring)
  );

  // SLOTS
  logic             slot_start;
  logic [2:0]       slot_tag;
  logic             slot_sof;
  logic             slot_gap;
  logic             slot_restore;
  logic             slot_cold;
  logic             slot_snapshot;
  logic             slot_step;
  logic [3:0][11:0] own_pair;
  logic [3:0][11:0] twin_pair;
  logic             datapath_start;
  logic             cmd_valid;
  logic             cmd_restore;
  logic             cmd_snapshot;
  logic             cmd_cold;
  logic             cmd_step;
  logic [2:0]       cmd_tag;

  eq_slot_timer #(
    .LANES (LANES)
  ) u_slot_timer (
    .clk             (mclk),
    .rst_n           (modem_rst_n),
    .output_rst_n    (modem_output_rst_n),
    .test_enable     (scan_en),
    .fe_valid        (fe_valid),
    .fe_sof          (fe_sof),
    .fe_i            (fe_i),
    .fe_q            (fe_q),
    .tw_valid        (tw_valid),
    .tw_sof          (tw_sof),
    .tw_i            (tw_i),
    .tw_q            (tw_q),
    .cfg_enable      (cfg_enable),
    .cmd_valid       (cmd_valid),
    .cmd_restore     (cmd_restore),
    .cmd_snapshot    (cmd_snapshot),
    .cmd_cold        (cmd_cold),
    .cmd_step        (cmd_step),
    .cmd_tag         (cmd_tag),
    .fwd_valid       (fwd_valid),
    .fwd_sof         (fwd_sof),
    .fwd_i           (fwd_i),
    .fwd_q           (fwd_q),
    .slot_start      (slot_start),
    .slot_tag        (slot_tag),
    .slot_sof        (slot_sof),
    .slot_gap        (slot_gap),
    .slot_restore    (slot_restore),
    .slot_cold       (slot_cold),
    .slot_snapshot   (slot_snapshot),
    .slot_step       (slot_step),
    .own_pair        (own_pair),
    .twin_pair       (twin_pair),
    .drop_count      (drop_count),
    .misalign_count  (misalign_count),
    .twin_miss_count (twin_miss_count),
    .twin_drop_count (twin_drop_count),
    .drop_event      (drop_event),
    .twin_miss_event (twin_miss_event),
    .datapath_start  (datapath_start)
  );

  // DELAY LINES
  logic [LANES-1:0][23:0] main_sample;
  logic [LANES-1:0][23:0] cross_sample;

  eq_delay_line #(
    .TAPS      (16),
    .LANES     (LANES),
    .FIRST_TAP (0)
  ) u_main_line (
    .clk            (mclk),
    .rst_n          (modem_rst_n),
    .test_enable    (scan_en),
    .datapath_start (datapath_start),
    .slot_start     (slot_start),
    .pair           (own_pair),
    .lane_sample    (main_sample)
  );

  eq_delay_line #(
    .TAPS      (8),
    .LANES     (LANES),
    .FIRST_TAP (16)
  ) u_cross_line (
    .clk            (mclk),
    .rst_n          (modem_rst_n),
    .test_enable    (scan_en),
    .datapath_start (datapath_start),
    .slot_start     (slot_start),
    .pair           (twin_pair),
    .lane_sample    (cross_sample)
  );

  // MAC LANES
  logic                   step_valid;
  logic [2:0]             step_tag;
  logic [15:0]            step_i;
  logic [15:0]            step_q;
  logic [LANES-1:0]       acc_valid;
  logic [LANES-1:0][32:0] acc_i;
  logic [LANES-1:0][32:0] acc_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    eq_mac_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_lane (
      .clk            (mclk),
      .rst_n          (modem_rst_n),
      .memory_enable  (modem_memory_enable),
      .test_enable    (scan_en),
      .datapath_start (datapath_start),
      .slot_start     (slot_start),
      .slot_tag       (slot_tag),
      .slot_restore   (slot_restore),
      .slot_cold      (slot_cold),
      .slot_snapshot  (slot_snapshot),
      .main_sample    (main_sample[lane]),
      .cross_sample   (cross_sample[lane]),
      .step_valid     (step_valid),
      .step_tag       (step_tag),
      .step_i         (step_i),
      .step_q         (step_q),
      .win_req        (win_req),
      .win_write      (win_write),
      .win_target     (win_target),
      .win_addr       (win_addr),
      .win_wdata      (win_wdata),
      .win_done       (win_done_lane[lane]),
      .win_rdata      (win_rdata_lane[lane]),
      .acc_valid      (acc_valid[lane]),
      .acc_i          (acc_i[lane]),
      .acc_q          (acc_q[lane])
    );
  end

  // LANE ADDER
  logic        y_valid;
  logic [17:0] y_i;
  logic [17:0] y_q;
  logic [2:0]  y_tag;
  logic        y_restore;
  logic        y_step;
  logic        y_sof;
  logic        y_gap;

  eq_lane_adder #(
    .LANES (LANES)
  ) u_lane_adder (
    .clk            (mclk),
    .rst_n          (modem_rst_n),
    .datapath_start (datapath_start),
    .slot_start     (slot_start),
    .slot_tag       (slot_tag),
    .slot_restore   (slot_restore),
    .slot_step      (slot_step),
    .slot_sof       (slot_sof),
    .slot_gap       (slot_gap),
    .acc_valid      (acc_valid),
    .acc_i          (acc_i),
    .acc_q          (acc_q),
    .y_valid        (y_valid),
    .y_i            (y_i),
    .y_q            (y_q),
    .y_tag          (y_tag),
    .y_restore      (y_restore),
    .y_step         (y_step),
    .y_sof          (y_sof),
    .y_gap          (y_gap)
  );

  // NCO AND ROTATOR
  logic [15:0] cos;
  logic [15:0] sin;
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
  logic signed [6:0] search_step;

  eq_nco u_nco (
    .clk            (mclk),
    .rst_n          (modem_rst_n),
    .datapath_start (datapath_start),
    .y_valid        (y_valid),
    .y_restore      (y_restore),
    .y_step         (y_step),
    .search_step    (search_step),
    .y_sof          (y_sof),
    .y_tag          (y_tag),
    .freq           (freq),
    .freq_next      (freq_next),
    .loop_v         (loop_v),
    .loop_v_tag     (loop_v_tag),
    .cos            (cos),
    .sin            (sin)
  );

  eq_rotator u_rotator (
    .clk         (mclk),
    .rst_n       (modem_rst_n),
    .test_enable (scan_en),
    .y_valid     (y_valid),
    .y_i         (y_i),
    .y_q         (y_q),
    .y_tag       (y_tag),
    .y_restore   (y_restore),
    .y_step      (y_step),
    .y_sof       (y_sof),
    .cos         (cos),
    .sin         (sin),
    .z_valid     (z_valid),
    .z_i         (z_i),
    .z_q         (z_q),
    .z_tag       (z_tag),
    .z_restore   (z_restore),
    .z_step      (z_step),
    .z_sof       (z_sof),
    .z_cos       (z_cos),
    .z_sin       (z_sin)
  );

  // SLICER AND ERROR
  logic        decision_valid;
  logic [4:0]  decision_i;
  logic [4:0]  decision_q;
  logic        err_valid;
  logic        err_restore;
  logic        err_step;
  logic [2:0]  err_tag;
  logic [14:0] err_magnitude;
  logic        searching;
  logic        adapt_hold;

  eq_slicer u_slicer (
    .clk            (mclk),
    .rst_n          (modem_rst_n),
    .output_rst_n   (modem_output_rst_n),
    .z_valid        (z_valid),
    .z_restore      (z_restore),
    .z_i            (z_i),
    .z_q            (z_q),
    .sym_valid      (sym_valid),
    .sym_i          (sym_i),
    .sym_q          (sym_q),
    .sym_dec_i      (sym_dec_i),
    .sym_dec_q      (sym_dec_q),
    .decision_valid (decision_valid),
    .decision_i     (decision_i),
    .decision_q     (decision_q)
  );

  eq_error u_error (
    .clk           (mclk),
    .rst_n         (modem_rst_n),
    .test_enable   (scan_en),
    .cfg_adapt     (cfg_adapt),
    .cfg_mu_shift  (cfg_mu_shift),
    .adapt_hold  (adapt_hold),
    .z_valid       (z_valid),
    .z_restore     (z_restore),
    .z_step        (z_step),
    .z_tag         (z_tag),
    .z_i           (z_i),
    .z_q           (z_q),
    .z_cos         (z_cos),
    .z_sin         (z_sin),
    .step_valid    (step_valid),
    .step_tag      (step_tag),
    .step_i        (step_i),
    .step_q        (step_q),
    .err_valid     (err_valid),
    .err_restore   (err_restore),
    .err_step      (err_step),
    .err_tag       (err_tag),
    .err_magnitude (err_magnitude)
  );

  // CARRIER LOOP
  logic        pe_valid;
  logic        pe_restore;
  logic        pe_step;
  logic [2:0]  pe_tag;
  logic [20:0] pe;
  logic        hold_integrator;
  logic        restart_integrator;

  eq_phase_detector u_phase_detector (
    .clk            (mclk),
    .rst_n          (modem_rst_n),
    .cfg_carrier    (cfg_carrier),
    .searching      (searching),
    .z_valid        (z_valid),
    .z_restore      (z_restore),
    .z_step         (z_step),
    .z_tag          (z_tag),
    .z_i            (z_i),
    .z_q            (z_q),
    .decision_valid (decision_valid),
    .pe_valid       (pe_valid),
    .pe_restore     (pe_restore),
    .pe_step        (pe_step),
    .pe_tag         (pe_tag),
    .pe             (pe)
  );

  eq_loop_filter u_loop_filter (
    .clk            (mclk),
    .rst_n          (modem_rst_n),
    .datapath_start (datapath_start),
    .cfg_kp_shift   (cfg_kp_shift),
    .cfg_ki_shift   (cfg_ki_shift),
    .cfg_fll        (cfg_fll),
    .hold_integrator (hold_integrator),
    .restart_integrator (restart_integrator),
    .pe_valid       (pe_valid),
    .pe_restore     (pe_restore),
    .pe_step        (pe_step),
    .pe_tag         (pe_tag),
    .pe             (pe),
    .loop_v         (loop_v),
    .loop_v_tag     (loop_v_tag)
  );

  // FREQUENCY-LOCKED LOOP
  logic fll_pulling_in;

  eq_fll u_fll (
    .clk             (mclk),
    .rst_n           (modem_rst_n),
    .memory_enable   (modem_memory_enable),
    .test_enable     (scan_en),
    .datapath_start  (datapath_start),
    .cfg_fll         (cfg_fll),
    .cfg_fll_shift   (cfg_fll_shift),
    .cfg_pilot_len   (cfg_pilot_len),
    .y_valid         (y_valid),
    .y_restore       (y_restore),
    .y_step          (y_step),
    .y_sof           (y_sof),
    .y_gap           (y_gap),
    .loop_v          (loop_v),
    .z_valid         (z_valid),
    .z_i             (z_i),
    .z_q             (z_q),
    .win_req         (win_req),
    .win_write       (win_write),
    .win_target      (win_target),
    .win_addr        (win_addr),
    .win_wdata       (win_wdata),
    .win_done_pilot  (win_done_pilot),
    .win_rdata_pilot (win_rdata_pilot),
    .freq            (freq),
    .freq_next       (freq_next),
    .pulling_in      (fll_pulling_in)
  );

  // LOCK MONITOR
  eq_lock_monitor u_lock_monitor (
    .clk                (mclk),
    .rst_n              (modem_rst_n),
    .datapath_start     (datapath_start),
    .cfg_carrier        (cfg_carrier),
    .cfg_fll            (cfg_fll),
    .fll_pulling_in     (fll_pulling_in),
    .cfg_reacq          (cfg_reacq),
    .cfg_lock_threshold (cfg_lock_threshold),
    .cfg_lock_window    (cfg_lock_window),
    .cfg_lock_level     (cfg_lock_level),
    .cfg_unlock_level   (cfg_unlock_level),
    .err_valid          (err_valid),
    .err_restore        (err_restore),
    .err_step           (err_step),
    .err_tag            (err_tag),
    .err_magnitude      (err_magnitude),
    .cmd_valid          (cmd_valid),
    .cmd_restore        (cmd_restore),
    .cmd_snapshot       (cmd_snapshot),
    .cmd_cold           (cmd_cold),
    .cmd_step           (cmd_step),
    .cmd_tag            (cmd_tag),
    .locked             (locked),
    .reacquiring        (reacquiring),
    .searching          (searching),
    .adapt_hold       (adapt_hold),
    .search_step        (search_step),
    .hold_integrator    (hold_integrator),
    .restart_integrator (restart_integrator),
    .lock_loss_count    (lock_loss_count),
    .snapshot_count     (snapshot_count),
    .symbol_count       (symbol_count),
    .lock_loss_event    (lock_loss_event),
    .snapshot_event     (snapshot_event)
  );

endmodule
