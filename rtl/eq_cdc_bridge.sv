// Commit, window and status handshakes between the fabric and modem clock domains.
module eq_cdc_bridge #(
  parameter int LANES = 4
) (
  // FABRIC DOMAIN
  input  logic                  hclk,
  input  logic                  fabric_rst_n,        // synchronized fabric reset
  input  logic                  commit_start,
  input  logic                  shadow_write,
  output logic                  commit_pending,
  output logic                  modem_reset,
  input  logic                  shadow_enable,
  input  logic                  shadow_adapt,
  input  logic                  shadow_carrier,
  input  logic                  shadow_fll,
  input  logic                  shadow_reacq,
  input  logic [3:0]            shadow_mu_shift,
  input  logic [3:0]            shadow_kp_shift,
  input  logic [3:0]            shadow_ki_shift,
  input  logic [3:0]            shadow_fll_shift,
  input  logic [8:0]            shadow_pilot_len,
  input  logic [7:0]            shadow_lock_threshold,
  input  logic [3:0]            shadow_lock_window,
  input  logic [10:0]           shadow_lock_level,
  input  logic [10:0]           shadow_unlock_level,
  input  logic                  window_launch,
  input  logic                  window_write,
  input  logic [2:0]            window_target,
  input  logic [7:0]            window_addr,
  input  logic [31:0]           window_wdata,
  output logic                  window_done,
  output logic                  window_error,
  output logic [31:0]           window_rdata,
  output logic [23:0]           status_freq,
  output logic [15:0]           status_drop_count,
  output logic [15:0]           status_misalign_count,
  output logic [15:0]           status_twin_miss_count,
  output logic [15:0]           status_twin_drop_count,
  output logic [15:0]           status_lock_loss_count,
  output logic [15:0]           status_snapshot_count,
  output logic [31:0]           status_symbol_count,
  output logic [3:0]            status_events,       // one-cycle: overflow, lock lost, snapshot, twin missing
  output logic                  status_locked,
  output logic                  status_reacquiring,

  // MODEM DOMAIN
  input  logic                  mclk,
  input  logic                  modem_rst_n,         // synchronized modem reset
  output logic                  cfg_enable,
  output logic                  cfg_adapt,
  output logic                  cfg_carrier,
  output logic                  cfg_fll,
  output logic                  cfg_reacq,
  output logic [3:0]            cfg_mu_shift,
  output logic [3:0]            cfg_kp_shift,
  output logic [3:0]            cfg_ki_shift,
  output logic [3:0]            cfg_fll_shift,
  output logic [8:0]            cfg_pilot_len,
  output logic [7:0]            cfg_lock_threshold,
  output logic [3:0]            cfg_lock_window,
  output logic [10:0]           cfg_lock_level,
  output logic [10:0]           cfg_unlock_level,
  output logic                  win_req,
  output logic                  win_write,
  output logic [2:0]            win_target,
  output logic [7:0]            win_addr,
  output logic [31:0]           win_wdata,
  input  logic [LANES-1:0]      win_done_lane,
  input  logic [LANES-1:0][31:0] win_rdata_lane,
  input  logic                  win_done_pilot,
  input  logic [31:0]           win_rdata_pilot,
  input  logic [15:0]           drop_count,
  input  logic [15:0]           misalign_count,
  input  logic [15:0]           twin_miss_count,
  input  logic [15:0]           twin_drop_count,
  input  logic [15:0]           lock_loss_count,
  input  logic [15:0]           snapshot_count,
  input  logic [31:0]           symbol_count,
  input  logic                  drop_event,
  input  logic                  lock_loss_event,
  input  logic                  snapshot_event,
  input  logic                  twin_miss_event,
  input  logic [23:0]           freq,
  input  logic                  locked,
  input  logic                  reacquiring
);

  // HANDSHAKE LEVELS
  // Every request and acknowledge is a four-phase level whose idle state is zero.
  logic commit_request;         // fabric
  logic commit_acknowledge;     // modem
  logic window_request;         // fabric
  logic window_acknowledge;     // modem
  logic status_request;         // modem
  logic status_acknowledge;     // fabric

  // RESET FLAGS
  logic fabric_reset_flag;
  logic modem_reset_flag;

  always_ff @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      fabric_reset_flag <= 1'b1;
    end else begin
      fabric_reset_flag <= 1'b0;
    end
  end

  always_ff @(posedge mclk or negedge modem_rst_n) begin
    if (!modem_rst_n) begin
      modem_reset_flag <= 1'b1;
    end else begin
      modem_reset_flag <= 1'b0;
    end
  end

  // SYNCHRONIZERS INTO THE MODEM DOMAIN
  // Those of the fabric's levels reset to 1, so that a low level is only seen once it has really
  // been sampled after the modem reset.
  logic fabric_reset_seen;
  logic commit_request_seen;
  logic window_request_seen;
  logic status_acknowledge_seen;

  eq_sync2 #(.RESET_VALUE(1'b1)) fabric_reset_sync (
    .clk      (mclk),
    .rst_n    (modem_rst_n),
    .data_in  (fabric_reset_flag),
    .data_out (fabric_reset_seen)
  );

  eq_sync2 #(.RESET_VALUE(1'b1)) commit_request_sync (
    .clk      (mclk),
    .rst_n    (modem_rst_n),
    .data_in  (commit_request),
    .data_out (commit_request_seen)
  );

  eq_sync2 #(.RESET_VALUE(1'b1)) window_request_sync (
    .clk      (mclk),
    .rst_n    (modem_rst_n),
    .data_in  (window_request),
    .data_out (window_request_seen)
  );

  eq_sync2 #(.RESET_VALUE(1'b1)) status_acknowledge_sync (
    .clk      (mclk),
    .rst_n    (modem_rst_n),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_seen)
  );

  // SYNCHRONIZERS INTO THE FABRIC DOMAIN
  // The modem reset flag resets to 0, so a fabric reset alone never looks like the end of a modem
  // reset and triggers no automatic commit.
  logic modem_reset_seen;
  logic commit_acknowledge_seen;
  logic window_acknowledge_seen;
  logic status_request_seen;

  eq_sync2 #(.RESET_VALUE(1'b0)) modem_reset_sync (
    .clk      (hclk),
    .rst_n    (fabric_rst_n),
    .data_in  (modem_reset_flag),
    .data_out (modem_reset_seen)
  );

  eq_sync2 #(.RESET_VALUE(1'b1)) commit_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (fabric_rst_n),
    .data_in  (commit_acknowledge),
    .data_out (commit_acknowledge_seen)
  );

  eq_sync2 #(.RESET_VALUE(1'b1)) window_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (fabric_rst_n),
    .data_in  (window_acknowledge),
    .data_out (window_acknowledge_seen)
  );

  eq_sync2 #(.RESET_VALUE(1'b1)) status_request_sync (
    .clk      (hclk),
    .rst_n    (fabric_rst_n),
    .data_in  (status_request),
    .data_out (status_request_seen)
  );

  eq_sync2 #(.RESET_VALUE(1'b0)) locked_sync (
    .clk      (hclk),
    .rst_n    (fabric_rst_n),
    .data_in  (locked),
    .data_out (status_locked)
  );

  eq_sync2 #(.RESET_VALUE(1'b0)) reacquiring_sync (
    .clk      (hclk),
    .rst_n    (fabric_rst_n),
    .data_in  (reacquiring),
    .data_out (status_reacquiring)
  );

  assign modem_reset = modem_reset_seen;

  // FABRIC READY IN THE MODEM DOMAIN
  // The modem acts only while the fabric reset flag has been clear for two more cycles, so a
  // request level left over from the fabric reset has settled first.
  logic [1:0] fabric_reset_history;
  logic       fabric_ready;

  always_ff @(posedge mclk or negedge modem_rst_n) begin
    if (!modem_rst_n) begin
      fabric_reset_history <= 2'b11;
    end else begin
      fabric_reset_history <= {fabric_reset_history[0], fabric_reset_seen};
    end
  end

  assign fabric_ready = ~fabric_reset_seen & ~fabric_reset_history[0] & ~fabric_reset_history[1];

  // ARMED REQUESTS
  // A request counts only after the modem has seen it low once since its reset.
  logic commit_armed;
  logic window_armed;
  logic status_armed;

  always_ff @(posedge mclk or negedge modem_rst_n) begin
    if (!modem_rst_n) begin
      commit_armed <= 1'b0;
      window_armed <= 1'b0;
      status_armed <= 1'b0;
    end else begin
      commit_armed <= commit_armed | ~commit_request_seen;
      window_armed <= window_armed | ~window_request_seen;
      status_armed <= status_armed | ~status_acknowledge_seen;
    end
  end

  // COMMIT, FABRIC SIDE
  // A commit waits until the previous acknowledge has fallen and no shadow write completes in the
  // same cycle, so every shadow value is settled before the request rises.
  logic commit_wanted;
  logic commit_release;
  logic commit_raise;
  logic modem_reset_previous;
  logic modem_reset_end;

  assign modem_reset_end = modem_reset_previous & ~modem_reset_seen;
  assign commit_raise = commit_wanted & ~commit_request & ~commit_release & ~commit_acknowledge_seen &
                        ~modem_reset_seen & ~shadow_write;

  always_ff @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      modem_reset_previous <= 1'b0;
      commit_wanted <= 1'b0;
      commit_request <= 1'b0;
      commit_release <= 1'b0;
    end else begin
      modem_reset_previous <= modem_reset_seen;
      if (modem_reset_seen) begin
        commit_wanted <= 1'b0;
        commit_request <= 1'b0;
        commit_release <= 1'b0;
      end else begin
        commit_wanted <= (commit_wanted & ~commit_raise) | commit_start | modem_reset_end;
        if (commit_raise) begin
          commit_request <= 1'b1;
        end else if (commit_request && commit_acknowledge_seen) begin
          commit_request <= 1'b0;
          commit_release <= 1'b1;
        end else if (commit_release && !commit_acknowledge_seen) begin
          commit_release <= 1'b0;
        end
      end
    end
  end

  assign commit_pending = (commit_wanted | commit_request | commit_release) & ~modem_reset_seen;

  // COMMIT, MODEM SIDE
  // The configuration registers load in the cycle after the request is seen, and the acknowledge
  // rises with them.
  logic commit_capture;

  assign commit_capture = commit_armed & fabric_ready & commit_request_seen & ~commit_acknowledge;

  always_ff @(posedge mclk or negedge modem_rst_n) begin
    if (!modem_rst_n) begin
      commit_acknowledge <= 1'b0;
    end else if (commit_capture) begin
      commit_acknowledge <= 1'b1;
    end else if (!commit_request_seen) begin
      commit_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge mclk or negedge modem_rst_n) begin
    if (!modem_rst_n) begin
      cfg_enable <= 1'b0;
      cfg_adapt <= 1'b0;
      cfg_carrier <= 1'b0;
      cfg_fll <= 1'b0;
      cfg_reacq <= 1'b0;
      cfg_mu_shift <= 4'd5;
      cfg_kp_shift <= 4'd6;
      cfg_ki_shift <= 4'd12;
      cfg_fll_shift <= 4'd12;
      cfg_pilot_len <= 9'd64;
      cfg_lock_threshold <= 8'h40;
      cfg_lock_window <= 4'd6;
      cfg_lock_level <= 11'h038;
      cfg_unlock_level <= 11'h020;
    end else if (commit_capture) begin
      cfg_enable <= shadow_enable;
      cfg_adapt <= shadow_adapt;
      cfg_carrier <= shadow_carrier;
      cfg_fll <= shadow_fll;
      cfg_reacq <= shadow_reacq;
      cfg_mu_shift <= shadow_mu_shift;
      cfg_kp_shift <= shadow_kp_shift;
      cfg_ki_shift <= shadow_ki_shift;
      cfg_fll_shift <= shadow_fll_shift;
      cfg_pilot_len <= shadow_pilot_len;
      cfg_lock_threshold <= shadow_lock_threshold;
      cfg_lock_window <= shadow_lock_window;
      cfg_lock_level <= shadow_lock_level;
      cfg_unlock_level <= shadow_unlock_level;
    end
  end

  // WINDOW, FABRIC SIDE
  // The crossing data registers have no reset, so a fabric reset cannot change them under a modem
  // access. They load one edge before the request rises.
  logic        window_starting;
  logic        window_hold_write;
  logic [2:0]  window_hold_target;
  logic [7:0]  window_hold_addr;
  logic [31:0] window_hold_wdata;

  always_ff @(posedge hclk) begin
    if (window_launch) begin
      window_hold_write <= window_write;
      window_hold_target <= window_target;
      window_hold_addr <= window_addr;
      window_hold_wdata <= window_wdata;
    end
  end

  always_ff @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      window_starting <= 1'b0;
      window_request <= 1'b0;
    end else if (window_launch) begin
      window_starting <= 1'b1;
    end else if (window_starting) begin
      if (modem_reset_seen) begin
        window_starting <= 1'b0;
      end else if (!window_acknowledge_seen) begin
        window_starting <= 1'b0;
        window_request <= 1'b1;
      end
    end else if (window_request) begin
      if (window_acknowledge_seen || modem_reset_seen) begin
        window_request <= 1'b0;
      end
    end
  end

  // An acknowledge that has crossed wins over a modem reset seen in the same cycle, because the
  // read data was loaded before the acknowledge rose and has no reset.
  assign window_done = (window_starting & modem_reset_seen) |
                       (window_request & (window_acknowledge_seen | modem_reset_seen));
  assign window_error = ~(window_request & window_acknowledge_seen);

  // WINDOW, MODEM SIDE
  localparam logic [1:0] ACCESS_IDLE = 2'd0;
  localparam logic [1:0] ACCESS_BUSY = 2'd1;
  localparam logic [1:0] ACCESS_ANSWER = 2'd2;
  localparam logic [1:0] ACCESS_ACKNOWLEDGE = 2'd3;

  logic [1:0]  access_state;
  logic        access_start;
  logic        access_dropped;
  logic        access_done;
  logic [31:0] access_rdata;
  logic [31:0] window_read_hold;

  assign access_start = (access_state == ACCESS_IDLE) & window_armed & fabric_ready & window_request_seen;

  always_comb begin
    access_done = 1'b0;
    access_rdata = win_rdata_pilot;
    if (win_target[2]) begin
      access_done = win_done_pilot;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (win_target[1:0] == 2'(lane)) begin
          access_done = win_done_lane[lane];
          access_rdata = win_rdata_lane[lane];
        end
      end
    end
  end

  always_ff @(posedge mclk or negedge modem_rst_n) begin
    if (!modem_rst_n) begin
      access_state <= ACCESS_IDLE;
      access_dropped <= 1'b0;
      window_acknowledge <= 1'b0;
      win_req <= 1'b0;
      win_write <= 1'b0;
      win_target <= '0;
      win_addr <= '0;
      win_wdata <= '0;
    end else begin
      win_req <= access_start;
      case (access_state)
        ACCESS_IDLE: begin
          if (access_start) begin
            access_state <= ACCESS_BUSY;
            access_dropped <= 1'b0;
            win_write <= window_hold_write;
            win_target <= window_hold_target;
            win_addr <= window_hold_addr;
            win_wdata <= window_hold_wdata;
          end
        end
        ACCESS_BUSY: begin
          // A request that fell while the unit was busy is not answered.
          if (!window_request_seen) begin
            access_dropped <= 1'b1;
          end
          if (access_done) begin
            access_state <= (access_dropped || !window_request_seen) ? ACCESS_IDLE : ACCESS_ANSWER;
          end
        end
        ACCESS_ANSWER: begin
          if (window_request_seen) begin
            window_acknowledge <= 1'b1;
            access_state <= ACCESS_ACKNOWLEDGE;
          end else begin
            access_state <= ACCESS_IDLE;
          end
        end
        default: begin
          if (!window_request_seen) begin
            window_acknowledge <= 1'b0;
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge mclk) begin
    if (access_state == ACCESS_BUSY && access_done) begin
      window_read_hold <= access_rdata;
    end
  end

  assign window_rdata = window_read_hold;

  // STATUS, MODEM SIDE
  // Counters are copied into registers without reset, which then stay still until the fabric has
  // acknowledged them. Event bits collect between captures and clear only when acknowledged.
  localparam logic [1:0] PUBLISH_IDLE = 2'd0;
  localparam logic [1:0] PUBLISH_LOADED = 2'd1;
  localparam logic [1:0] PUBLISH_REQUEST = 2'd2;
  localparam logic [1:0] PUBLISH_RELEASE = 2'd3;

  logic [1:0]  publish_state;
  logic        publish_load;
  logic        publish_acknowledged;
  logic [3:0]  event_pending;
  logic [3:0]  event_arrival;
  logic [3:0]  capture_events;
  logic [23:0] capture_freq;
  logic [15:0] capture_drop_count;
  logic [15:0] capture_misalign_count;
  logic [15:0] capture_twin_miss_count;
  logic [15:0] capture_twin_drop_count;
  logic [15:0] capture_lock_loss_count;
  logic [15:0] capture_snapshot_count;
  logic [31:0] capture_symbol_count;

  assign publish_load = (publish_state == PUBLISH_IDLE) & status_armed & fabric_ready & ~status_acknowledge_seen;
  assign publish_acknowledged = (publish_state == PUBLISH_REQUEST) & status_acknowledge_seen;
  assign event_arrival = {twin_miss_event, snapshot_event, lock_loss_event, drop_event};

  always_ff @(posedge mclk or negedge modem_rst_n) begin
    if (!modem_rst_n) begin
      publish_state <= PUBLISH_IDLE;
      status_request <= 1'b0;
      event_pending <= '0;
    end else begin
      event_pending <= event_arrival | (event_pending & ~(publish_acknowledged ? capture_events : 4'd0));
      case (publish_state)
        PUBLISH_IDLE: begin
          if (publish_load) begin
            publish_state <= PUBLISH_LOADED;
          end
        end
        PUBLISH_LOADED: begin
          if (fabric_ready) begin
            status_request <= 1'b1;
            publish_state <= PUBLISH_REQUEST;
          end else begin
            publish_state <= PUBLISH_IDLE;
          end
        end
        PUBLISH_REQUEST: begin
          // A fabric reset abandons the capture, and its events stay pending for the next one.
          if (status_acknowledge_seen) begin
            status_request <= 1'b0;
            publish_state <= PUBLISH_RELEASE;
          end else if (!fabric_ready) begin
            status_request <= 1'b0;
            publish_state <= PUBLISH_IDLE;
          end
        end
        default: begin
          if (!status_acknowledge_seen) begin
            publish_state <= PUBLISH_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge mclk) begin
    if (publish_load) begin
      capture_events <= event_pending;
      capture_freq <= freq;
      capture_drop_count <= drop_count;
      capture_misalign_count <= misalign_count;
      capture_twin_miss_count <= twin_miss_count;
      capture_twin_drop_count <= twin_drop_count;
      capture_lock_loss_count <= lock_loss_count;
      capture_snapshot_count <= snapshot_count;
      capture_symbol_count <= symbol_count;
    end
  end

  // STATUS, FABRIC SIDE
  logic status_listening;
  logic status_take;

  assign status_take = status_listening & status_request_seen & ~status_acknowledge;

  always_ff @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      status_listening <= 1'b0;
      status_acknowledge <= 1'b0;
      status_events <= '0;
      status_freq <= '0;
      status_drop_count <= '0;
      status_misalign_count <= '0;
      status_twin_miss_count <= '0;
      status_twin_drop_count <= '0;
      status_lock_loss_count <= '0;
      status_snapshot_count <= '0;
      status_symbol_count <= '0;
    end else begin
      status_listening <= status_listening | ~status_request_seen;
      status_events <= status_take ? capture_events : 4'd0;
      if (status_take) begin
        status_acknowledge <= 1'b1;
        status_freq <= capture_freq;
        status_drop_count <= capture_drop_count;
        status_misalign_count <= capture_misalign_count;
        status_twin_miss_count <= capture_twin_miss_count;
        status_twin_drop_count <= capture_twin_drop_count;
        status_lock_loss_count <= capture_lock_loss_count;
        status_snapshot_count <= capture_snapshot_count;
        status_symbol_count <= capture_symbol_count;
      end else if (!status_request_seen) begin
        status_acknowledge <= 1'b0;
      end
    end
  end

  // ASSERTIONS, FABRIC DOMAIN
  commit_rises_from_idle: assert property (@(posedge hclk) disable iff (fabric_reset_flag)
    $rose(commit_request) |-> $past(!commit_acknowledge_seen));

  commit_held_until_answer: assert property (@(posedge hclk) disable iff (fabric_reset_flag)
    (commit_request && !commit_acknowledge_seen && !modem_reset_seen) |=> commit_request);

  shadow_still_under_request: assert property (@(posedge hclk) disable iff (fabric_reset_flag)
    commit_request |-> $stable({shadow_enable, shadow_adapt, shadow_carrier, shadow_fll, shadow_reacq,
                                shadow_mu_shift, shadow_kp_shift, shadow_ki_shift, shadow_fll_shift,
                                shadow_pilot_len, shadow_lock_threshold, shadow_lock_window,
                                shadow_lock_level, shadow_unlock_level}));

  window_rises_from_idle: assert property (@(posedge hclk) disable iff (fabric_reset_flag)
    $rose(window_request) |-> $past(!window_acknowledge_seen));

  window_held_until_answer: assert property (@(posedge hclk) disable iff (fabric_reset_flag)
    (window_request && !window_acknowledge_seen && !modem_reset_seen) |=> window_request);

  window_data_still_under_request: assert property (@(posedge hclk) disable iff (fabric_reset_flag)
    window_request |-> $stable({window_hold_write, window_hold_target, window_hold_addr, window_hold_wdata}));

  window_launch_when_idle: assert property (@(posedge hclk) disable iff (fabric_reset_flag)
    window_launch |-> (!window_starting && !window_request));

  status_answer_follows_request: assert property (@(posedge hclk) disable iff (fabric_reset_flag)
    $rose(status_acknowledge) |-> $past(status_request_seen));

  // ASSERTIONS, MODEM DOMAIN
  commit_answer_follows_request: assert property (@(posedge mclk) disable iff (modem_reset_flag)
    $rose(commit_acknowledge) |-> $past(commit_request_seen && fabric_ready));

  window_answer_follows_request: assert property (@(posedge mclk) disable iff (modem_reset_flag)
    $rose(window_acknowledge) |-> $past(window_request_seen));

  window_request_pulse: assert property (@(posedge mclk) disable iff (modem_reset_flag)
    win_req |=> !win_req);

  window_target_built: assert property (@(posedge mclk) disable iff (modem_reset_flag)
    win_req |-> (win_target[2] ? (win_target[1:0] <= 2'd1) : (32'(win_target[1:0]) < LANES)));

  read_data_still_under_answer: assert property (@(posedge mclk) disable iff (modem_reset_flag)
    window_acknowledge |-> $stable(window_read_hold));

  status_held_until_answer: assert property (@(posedge mclk) disable iff (modem_reset_flag)
    (status_request && !status_acknowledge_seen && fabric_ready) |=> status_request);

  capture_still_under_request: assert property (@(posedge mclk) disable iff (modem_reset_flag)
    status_request |-> $stable({capture_events, capture_freq, capture_drop_count, capture_misalign_count,
                                capture_twin_miss_count, capture_twin_drop_count, capture_lock_loss_count,
                                capture_snapshot_count, capture_symbol_count}));

endmodule
