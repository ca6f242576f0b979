// AHB-Lite slave and register file of the fabric clock domain.
module eq_ahb_regs #(
  parameter int LANES = 4
) (
  input  logic        hclk,
  input  logic        hresetn,                // raw port, holds the accepting flops
  input  logic        fabric_rst_n,           // synchronized fabric reset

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
  output logic        irq,

  // SHADOW REGISTERS
  output logic        shadow_enable,
  output logic        shadow_adapt,
  output logic        shadow_carrier,
  output logic        shadow_fll,
  output logic        shadow_reacq,
  output logic [3:0]  shadow_mu_shift,
  output logic [3:0]  shadow_kp_shift,
  output logic [3:0]  shadow_ki_shift,
  output logic [3:0]  shadow_fll_shift,
  output logic [8:0]  shadow_pilot_len,
  output logic [7:0]  shadow_lock_threshold,
  output logic [3:0]  shadow_lock_window,
  output logic [10:0] shadow_lock_level,
  output logic [10:0] shadow_unlock_level,

  // COMMIT
  output logic        commit_start,
  output logic        shadow_write,
  input  logic        commit_pending,
  input  logic        modem_reset,

  // WINDOW
  output logic        window_launch,
  output logic        window_write,
  output logic [2:0]  window_target,
  output logic [7:0]  window_addr,
  output logic [31:0] window_wdata,
  input  logic        window_done,
  input  logic        window_error,
  input  logic [31:0] window_rdata,

  // STATUS
  input  logic [23:0] status_freq,
  input  logic [15:0] status_drop_count,
  input  logic [15:0] status_misalign_count,
  input  logic [15:0] status_twin_miss_count,
  input  logic [15:0] status_twin_drop_count,
  input  logic [15:0] status_lock_loss_count,
  input  logic [15:0] status_snapshot_count,
  input  logic [31:0] status_symbol_count,
  input  logic [3:0]  status_events,
  input  logic        status_locked,
  input  logic        status_reacquiring
);

  // REGISTER INDEXES
  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_CTRL = 4'd1;
  localparam logic [3:0] INDEX_EQ_CFG = 4'd2;
  localparam logic [3:0] INDEX_LOOP_CFG = 4'd3;
  localparam logic [3:0] INDEX_SF_CFG = 4'd4;
  localparam logic [3:0] INDEX_LOCK_CFG = 4'd5;
  localparam logic [3:0] INDEX_LOCK_LEVEL = 4'd6;
  localparam logic [3:0] INDEX_STATUS = 4'd8;
  localparam logic [3:0] INDEX_IRQ_EN = 4'd9;
  localparam logic [3:0] INDEX_FREQ = 4'd10;
  localparam logic [3:0] INDEX_DROPS = 4'd11;
  localparam logic [3:0] INDEX_TWIN = 4'd12;
  localparam logic [3:0] INDEX_LOCKS = 4'd13;
  localparam logic [3:0] INDEX_SYMBOLS = 4'd14;

  localparam logic [31:0] IDENTIFIER = 32'h45510100 + 32'(LANES);

  // BUS STATES
  localparam logic [2:0] STATE_READY = 3'd0;
  localparam logic [2:0] STATE_WAIT = 3'd1;
  localparam logic [2:0] STATE_ERROR_FIRST = 3'd2;
  localparam logic [2:0] STATE_ERROR_SECOND = 3'd3;
  localparam logic [2:0] STATE_HOLD = 3'd4;
  localparam logic [2:0] STATE_WINDOW = 3'd5;

  logic [2:0]  state;
  logic [2:0]  next_state;
  logic        slave_ready;

  // accepting flops
  logic        phase_valid;
  logic        phase_write;
  logic [13:0] phase_addr;
  logic [2:0]  phase_size;

  // registered write strobes
  logic        ctrl_write;
  logic        eq_cfg_write;
  logic        loop_cfg_write;
  logic        sf_cfg_write;
  logic        lock_cfg_write;
  logic        lock_level_write;
  logic        status_write;
  logic        irq_enable_write;

  // register file
  logic [3:0]  sticky;
  logic        status_slip;
  logic [3:0]  irq_enable;
  logic        irq_enable_slip;
  logic [2:0]  clear_chain;
  logic        shadow_clear;

  // SLAVE READY
  // Rises one edge after the synchronized reset releases; a transfer accepted earlier is decided at
  // the next edge and completes at the one after.
  always_ff @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      slave_ready <= 1'b0;
    end else begin
      slave_ready <= 1'b1;
    end
  end

  // ADDRESS PHASE
  logic accept;
  logic phase_load;
  logic use_pins;

  assign accept = hsel & hready & htrans[1];
  assign phase_load = accept & (hreadyout | ~phase_valid);

  // A decision is taken from the pins unless an accepted transfer still waits in its data phase.
  assign use_pins = hreadyout | ~phase_valid;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase_valid <= 1'b0;
      phase_write <= 1'b0;
      phase_addr <= '0;
      phase_size <= '0;
    end else if (phase_load) begin
      phase_valid <= 1'b1;
      phase_write <= hwrite;
      phase_addr <= haddr;
      phase_size <= hsize;
    end else if (hreadyout) begin
      phase_valid <= 1'b0;
    end
  end

  // DECODE
  logic [13:0] decide_addr;
  logic        decide_write;
  logic [2:0]  decide_size;
  logic [3:0]  register_index;
  logic        register_mapped;
  logic        register_held;
  logic [1:0]  bank;
  logic        bank_mapped;
  logic        pilot_mapped;
  logic        window_mapped;
  logic        decide_error;

  assign decide_addr = use_pins ? haddr : phase_addr;
  assign decide_write = use_pins ? hwrite : phase_write;
  assign decide_size = use_pins ? hsize : phase_size;

  assign register_index = decide_addr[5:2];
  assign register_mapped = (decide_addr[13:6] == 8'd0) && (register_index != 4'd7) && (register_index != 4'd15);
  assign register_held = (register_index >= INDEX_CTRL) && (register_index <= INDEX_LOCK_LEVEL);
  assign bank = decide_addr[11:10];
  assign bank_mapped = (decide_addr[13:12] == 2'b01) && (32'(bank) < LANES);
  assign pilot_mapped = decide_addr[13:11] == 3'b100;
  assign window_mapped = bank_mapped | pilot_mapped;
  assign decide_error = (decide_size != 3'b010) || (decide_addr[1:0] != 2'b00) || !(register_mapped || window_mapped);

  // READ MUX
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (register_index)
      INDEX_ID: read_data = IDENTIFIER;
      INDEX_CTRL: read_data[0] = commit_pending;
      INDEX_EQ_CFG: begin
        read_data[0] = shadow_enable;
        read_data[1] = shadow_adapt;
        read_data[2] = shadow_carrier;
        read_data[3] = shadow_fll;
        read_data[4] = shadow_reacq;
        read_data[11:8] = shadow_mu_shift;
      end
      INDEX_LOOP_CFG: begin
        read_data[3:0] = shadow_kp_shift;
        read_data[11:8] = shadow_ki_shift;
        read_data[19:16] = shadow_fll_shift;
      end
      INDEX_SF_CFG: read_data[8:0] = shadow_pilot_len;
      INDEX_LOCK_CFG: begin
        read_data[7:0] = shadow_lock_threshold;
        read_data[11:8] = shadow_lock_window;
      end
      INDEX_LOCK_LEVEL: begin
        read_data[10:0] = shadow_lock_level;
        read_data[26:16] = shadow_unlock_level;
      end
      INDEX_STATUS: begin
        read_data[3:0] = sticky;
        read_data[7] = status_slip;
        read_data[8] = status_locked;
        read_data[9] = status_reacquiring;
        read_data[10] = modem_reset;
      end
      INDEX_IRQ_EN: begin
        read_data[3:0] = irq_enable;
        read_data[7] = irq_enable_slip;
      end
      INDEX_FREQ: read_data = {{8{status_freq[23]}}, status_freq};
      INDEX_DROPS: read_data = {status_misalign_count, status_drop_count};
      INDEX_TWIN: read_data = {status_twin_drop_count, status_twin_miss_count};
      INDEX_LOCKS: read_data = {status_snapshot_count, status_lock_loss_count};
      INDEX_SYMBOLS: read_data = status_symbol_count;
      default: read_data = '0;
    endcase
  end

  // DECISION
  logic [2:0] decide_state;

  always_comb begin
    if (decide_error) begin
      decide_state = STATE_ERROR_FIRST;
    end else if (window_mapped) begin
      decide_state = modem_reset ? STATE_ERROR_FIRST : STATE_WINDOW;
    end else if (decide_write && register_held && commit_pending) begin
      decide_state = STATE_HOLD;
    end else begin
      decide_state = STATE_READY;
    end
  end

  // BUS STATE MACHINE
  // A legal transfer right after a write waits one cycle, so that its read data and its hold
  // decision see the written register. Errors need no register and answer at once.
  logic take_decision;

  always_comb begin
    next_state = state;
    take_decision = 1'b0;
    case (state)
      STATE_READY, STATE_ERROR_SECOND: begin
        if (!accept) begin
          next_state = STATE_READY;
        end else if (!slave_ready) begin
          next_state = STATE_WAIT;
        end else if (phase_valid && phase_write && !decide_error) begin
          next_state = STATE_WAIT;
        end else begin
          take_decision = 1'b1;
        end
      end
      STATE_WAIT: begin
        if (slave_ready) begin
          take_decision = 1'b1;
        end
      end
      STATE_ERROR_FIRST: next_state = STATE_ERROR_SECOND;
      STATE_HOLD: begin
        if (!commit_pending) begin
          next_state = STATE_READY;
        end
      end
      STATE_WINDOW: begin
        if (window_done) begin
          next_state = window_error ? STATE_ERROR_FIRST : STATE_READY;
        end
      end
      default: next_state = STATE_READY;
    endcase
    if (take_decision) begin
      next_state = decide_state;
    end
  end

  // REGISTER WRITE SELECT
  logic register_write;

  assign register_write = (take_decision && decide_write && decide_state == STATE_READY) ||
                          (state == STATE_HOLD && !commit_pending);

  // RESPONSE FLOPS
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= STATE_READY;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      window_launch <= 1'b0;
      ctrl_write <= 1'b0;
      eq_cfg_write <= 1'b0;
      loop_cfg_write <= 1'b0;
      sf_cfg_write <= 1'b0;
      lock_cfg_write <= 1'b0;
      lock_level_write <= 1'b0;
      status_write <= 1'b0;
      irq_enable_write <= 1'b0;
    end else begin
      state <= next_state;
      hreadyout <= (next_state == STATE_READY) || (next_state == STATE_ERROR_SECOND);
      hresp <= (next_state == STATE_ERROR_FIRST) || (next_state == STATE_ERROR_SECOND);
      // loaded on every decision, since hrdata matters only when a read completes OKAY
      if (take_decision) begin
        hrdata <= read_data;
      end else if (state == STATE_WINDOW && window_done && !window_error && !phase_write) begin
        hrdata <= window_rdata;
      end
      window_launch <= take_decision && (decide_state == STATE_WINDOW);
      ctrl_write <= register_write && (register_index == INDEX_CTRL);
      eq_cfg_write <= register_write && (register_index == INDEX_EQ_CFG);
      loop_cfg_write <= register_write && (register_index == INDEX_LOOP_CFG);
      sf_cfg_write <= register_write && (register_index == INDEX_SF_CFG);
      lock_cfg_write <= register_write && (register_index == INDEX_LOCK_CFG);
      lock_level_write <= register_write && (register_index == INDEX_LOCK_LEVEL);
      status_write <= register_write && (register_index == INDEX_STATUS);
      irq_enable_write <= register_write && (register_index == INDEX_IRQ_EN);
    end
  end

  // WINDOW REQUEST
  assign window_write = phase_write;
  assign window_target = phase_addr[13] ? {2'b10, phase_addr[10]} : {1'b0, phase_addr[11:10]};
  assign window_addr = phase_addr[9:2];
  assign window_wdata = hwdata;

  // COMMIT REQUEST
  assign commit_start = ctrl_write & hwdata[0];
  assign shadow_write = eq_cfg_write | loop_cfg_write | sf_cfg_write | lock_cfg_write | lock_level_write;

  // SHADOW CLEAR
  // The shadow registers have no reset. They clear four edges after the reset asserts, by when the
  // commit request has fallen and no modem capture can still be reading them.
  always_ff @(posedge hclk) begin
    clear_chain <= {clear_chain[1:0], ~slave_ready};
  end

  assign shadow_clear = clear_chain[2] & ~slave_ready;

  // SHADOW REGISTERS
  always_ff @(posedge hclk) begin
    if (shadow_clear) begin
      shadow_enable <= 1'b0;
      shadow_adapt <= 1'b0;
      shadow_carrier <= 1'b0;
      shadow_fll <= 1'b0;
      shadow_reacq <= 1'b0;
      shadow_mu_shift <= 4'd5;
    end else if (eq_cfg_write) begin
      shadow_enable <= hwdata[0];
      shadow_adapt <= hwdata[1];
      shadow_carrier <= hwdata[2];
      shadow_fll <= hwdata[3];
      shadow_reacq <= hwdata[4];
      shadow_mu_shift <= hwdata[11:8];
    end
  end

  always_ff @(posedge hclk) begin
    if (shadow_clear) begin
      shadow_kp_shift <= 4'd6;
      shadow_ki_shift <= 4'd12;
      shadow_fll_shift <= 4'd12;
    end else if (loop_cfg_write) begin
      shadow_kp_shift <= hwdata[3:0];
      shadow_ki_shift <= hwdata[11:8];
      shadow_fll_shift <= hwdata[19:16];
    end
  end

  always_ff @(posedge hclk) begin
    if (shadow_clear) begin
      shadow_pilot_len <= 9'd64;
    end else if (sf_cfg_write) begin
      shadow_pilot_len <= hwdata[8:0];
    end
  end

  always_ff @(posedge hclk) begin
    if (shadow_clear) begin
      shadow_lock_threshold <= 8'h40;
      shadow_lock_window <= 4'd6;
    end else if (lock_cfg_write) begin
      shadow_lock_threshold <= hwdata[7:0];
      shadow_lock_window <= hwdata[11:8];
    end
  end

  always_ff @(posedge hclk) begin
    if (shadow_clear) begin
      shadow_lock_level <= 11'h038;
      shadow_unlock_level <= 11'h020;
    end else if (lock_level_write) begin
      shadow_lock_level <= hwdata[10:0];
      shadow_unlock_level <= hwdata[26:16];
    end
  end

  // STATUS AND INTERRUPT
  // Sticky bits are write-one-to-clear, and a new event in the same cycle wins.
  logic [3:0] sticky_clear;

  assign sticky_clear = status_write ? hwdata[3:0] : 4'd0;

  always_ff @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      sticky <= '0;
      status_slip <= 1'b0;
      irq_enable <= '0;
      irq_enable_slip <= 1'b0;
      irq <= 1'b0;
    end else begin
      sticky <= status_events | (sticky & ~sticky_clear);
      status_slip <= status_slip & ~(status_write & hwdata[7]);
      if (irq_enable_write) begin
        irq_enable <= hwdata[3:0];
        irq_enable_slip <= hwdata[7];
      end
      irq <= (|(sticky & irq_enable)) | (status_slip & irq_enable_slip);
    end
  end

  // ASSERTIONS
  wait_holds_transfer: assert property (@(posedge hclk)
    (state == STATE_WAIT) |-> phase_valid);

  no_completion_before_ready: assert property (@(posedge hclk)
    (phase_valid && !slave_ready) |-> !hreadyout);

  error_two_cycles: assert property (@(posedge hclk) disable iff (!slave_ready)
    (hresp && !hreadyout) |=> (hresp && hreadyout));

  sticky_set_wins: assert property (@(posedge hclk) disable iff (!slave_ready)
    (|status_events) |=> ((sticky & $past(status_events)) == $past(status_events)));

  one_write_strobe: assert property (@(posedge hclk) disable iff (!slave_ready)
    $onehot0({ctrl_write, eq_cfg_write, loop_cfg_write, sf_cfg_write, lock_cfg_write,
              lock_level_write, status_write, irq_enable_write}));

  write_strobe_completes: assert property (@(posedge hclk) disable iff (!slave_ready)
    (ctrl_write || shadow_write || status_write || irq_enable_write) |-> (hreadyout && !hresp && phase_valid && phase_write));

endmodule
