// MAC lane with its tap file, delayed sign-data LMS update and tap bank.
module eq_mac_lane #(
  parameter int LANES = 4,
  parameter int LANE  = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        memory_enable,
  input  logic        test_enable,
  input  logic        datapath_start,
  input  logic        slot_start,
  input  logic [2:0]  slot_tag,
  input  logic        slot_restore,
  input  logic        slot_cold,
  input  logic        slot_snapshot,
  input  logic [23:0] main_sample,
  input  logic [23:0] cross_sample,
  input  logic        step_valid,
  input  logic [2:0]  step_tag,
  input  logic [15:0] step_i,
  input  logic [15:0] step_q,
  input  logic        win_req,
  input  logic        win_write,
  input  logic [2:0]  win_target,
  input  logic [7:0]  win_addr,
  input  logic [31:0] win_wdata,
  output logic        win_done,
  output logic [31:0] win_rdata,
  output logic        acc_valid,
  output logic [32:0] acc_i,
  output logic [32:0] acc_q
);

  localparam int TAPS_PER_LANE = 24 / LANES;
  localparam logic [2:0] LAST_INDEX = 3'(TAPS_PER_LANE - 1);

  logic        bank_a_enable;
  logic        bank_a_write;
  logic [7:0]  bank_a_addr;
  logic [31:0] bank_a_wdata;
  logic [31:0] bank_a_rdata;
  logic        bank_b_enable;
  logic [7:0]  bank_b_addr;
  logic [31:0] bank_b_rdata;

  // SLOT REGISTERS
  // Loaded at the end of a slot's first cycle; they serve cycles 1 to
  // TAPS_PER_LANE of that slot.
  logic       read_busy;
  logic [2:0] read_index;
  logic       held_restore;
  logic       held_cold;
  logic       held_snapshot;
  logic       held_apply;
  logic [2:0] held_step_tag;  // tag of slot m-3
  logic [1:0] suppress_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_index <= 3'd0;
    end else if (datapath_start) begin
      read_busy <= 1'b0;
      read_index <= 3'd0;
    end else if (slot_start) begin
      read_busy <= 1'b1;
      read_index <= 3'd1;
    end else if (read_busy) begin
      read_busy <= (read_index != LAST_INDEX);
      read_index <= read_index + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_restore <= 1'b0;
      held_cold <= 1'b0;
      held_snapshot <= 1'b0;
      held_step_tag <= 3'd0;
    end else if (slot_start) begin
      held_restore <= slot_restore;
      held_cold <= slot_cold;
      held_snapshot <= slot_snapshot;
      held_step_tag <= slot_tag - 3'd3;
    end
  end

  // RESTORE SUPPRESSION
  // A restore slot and the two slots after it add no step, so the steps of
  // slots before the restore are dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_apply <= 1'b0;
      suppress_count <= 2'd0;
    end else if (slot_start) begin
      if (slot_restore) begin
        held_apply <= 1'b0;
        suppress_count <= 2'd2;
      end else if (suppress_count != 2'd0) begin
        held_apply <= 1'b0;
        suppress_count <= suppress_count - 2'd1;
      end else begin
        held_apply <= 1'b1;
      end
    end
  end

  // PORT B READ
  logic       read_now;
  logic [2:0] read_slot_index;
  logic       read_restore;
  logic       read_cold;
  logic       read_snapshot;

  assign read_now = slot_start | read_busy;
  assign read_slot_index = slot_start ? 3'd0 : read_index;
  assign read_restore = slot_start ? slot_restore : held_restore;
  assign read_cold = slot_start ? slot_cold : held_cold;
  assign read_snapshot = slot_start ? slot_snapshot : held_snapshot;

  // active word c, snapshot word 8 + c, cold-start word 16 + c
  assign bank_b_enable = read_now;
  assign bank_b_addr = {3'b000, read_restore & read_cold, read_restore & ~read_cold, read_slot_index};

  // DATA STAGE
  // The bank word is on its way into the wrapper flops; the step for the tap
  // is formed meanwhile.
  logic       data_valid;
  logic [2:0] data_index;
  logic       data_restore;
  logic       data_snapshot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else if (datapath_start) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_index <= 3'd0;
      data_restore <= 1'b0;
      data_snapshot <= 1'b0;
    end else begin
      data_index <= read_slot_index;
      data_restore <= read_restore;
      data_snapshot <= read_snapshot;
    end
  end

  // STEP QUEUE
  // One entry per tag[1:0]. Steps of slots m, m+1 and m+2 can be waiting
  // while slot m+3 uses the step of slot m. Tag bit 2 is kept only for the
  // check below, so synthesis removes it.
  logic [31:0] step_words [4];
  logic [3:0]  step_high;

  for (genvar entry = 0; entry < 4; entry++) begin : step_entries
    logic        load;
    logic        entry_clock;
    logic [31:0] word;
    logic        high;

    assign load = step_valid & (step_tag[1:0] == 2'(entry));

    eq_clock_gate gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
        high <= 1'b0;
      end else begin
        word <= {step_i, step_q};
        high <= step_tag[2];
      end
    end

    assign step_words[entry] = word;
    assign step_high[entry] = high;
  end

  // SIGN HISTORY AND TAP FILE
  logic              select_valid;
  logic [2:0]        select_index;
  logic              select_restore;
  logic              select_snapshot;
  logic              select_cancel;
  logic [31:0]       tap_next;
  logic [23:0]       sample_next;
  logic              window_active_write;
  logic [7:0]        window_addr_held;
  logic [31:0]       file_words [8];
  logic [7:0]        file_valid;
  logic [1:0]        oldest_signs [8];

  assign sample_next = main_sample | cross_sample;

  for (genvar entry = 0; entry < TAPS_PER_LANE; entry++) begin : tap_entries
    logic        load;
    logic        entry_clock;
    logic [31:0] word;
    logic        valid;
    logic [1:0]  signs [3];  // slots m-1, m-2, m-3

    assign load = select_valid & (select_index == 3'(entry));

    eq_clock_gate gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= tap_next;
      end
    end

    // A window write to the word clears the entry, so the next slot reads
    // the written word from the bank; the clear wins over a write-back in
    // the same cycle.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else if (datapath_start) begin
        valid <= 1'b0;
      end else if (window_active_write && window_addr_held[2:0] == 3'(entry)) begin
        valid <= 1'b0;
      end else if (load && !select_cancel) begin
        valid <= 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        signs[0] <= 2'b00;
        signs[1] <= 2'b00;
        signs[2] <= 2'b00;
      end else if (load) begin
        signs[0] <= {sample_next[23], sample_next[11]};
        signs[1] <= signs[0];
        signs[2] <= signs[1];
      end
    end

    assign file_words[entry] = word;
    assign file_valid[entry] = valid;
    assign oldest_signs[entry] = signs[2];
  end

  // indexes past the last tap never occur
  for (genvar entry = TAPS_PER_LANE; entry < 8; entry++) begin : unused_entries
    assign file_words[entry] = 32'd0;
    assign file_valid[entry] = 1'b0;
    assign oldest_signs[entry] = 2'b00;
  end

  // STEP TIMES SIGNS
  logic [31:0]        step_word;
  logic               negative_i;
  logic               negative_q;
  logic signed [15:0] step_i_word;
  logic signed [15:0] step_q_word;
  logic signed [17:0] step_i_value;
  logic signed [17:0] step_q_value;
  logic signed [17:0] term_i_by_i;
  logic signed [17:0] term_q_by_q;
  logic signed [17:0] term_q_by_i;
  logic signed [17:0] term_i_by_q;
  logic signed [17:0] delta_i_next;
  logic signed [17:0] delta_q_next;
  logic signed [17:0] delta_i;
  logic signed [17:0] delta_q;

  assign step_word = step_words[held_step_tag[1:0]];
  assign negative_i = oldest_signs[data_index][1];
  assign negative_q = oldest_signs[data_index][0];
  assign step_i_word = step_word[31:16];
  assign step_q_word = step_word[15:0];
  assign step_i_value = 18'(step_i_word);
  assign step_q_value = 18'(step_q_word);

  // delta_i = u_i*p + u_q*q, delta_q = u_q*p - u_i*q
  assign term_i_by_i = negative_i ? -step_i_value : step_i_value;
  assign term_q_by_q = negative_q ? -step_q_value : step_q_value;
  assign term_q_by_i = negative_i ? -step_q_value : step_q_value;
  assign term_i_by_q = negative_q ? step_i_value : -step_i_value;
  assign delta_i_next = term_i_by_i + term_q_by_q;
  assign delta_q_next = term_q_by_i + term_i_by_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_i <= '0;
      delta_q <= '0;
    end else if (held_apply) begin
      delta_i <= delta_i_next;
      delta_q <= delta_q_next;
    end else begin
      delta_i <= '0;
      delta_q <= '0;
    end
  end

  // SELECT STAGE
  logic               window_hits_data;
  logic               window_hits_select;
  logic [31:0]        base_word;
  logic signed [15:0] base_i;
  logic signed [15:0] base_q;
  logic signed [18:0] tap_sum_i;
  logic signed [18:0] tap_sum_q;
  logic [15:0]        tap_new_i;
  logic [15:0]        tap_new_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else if (datapath_start) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= data_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_index <= 3'd0;
      select_restore <= 1'b0;
      select_snapshot <= 1'b0;
      select_cancel <= 1'b0;
    end else begin
      select_index <= data_index;
      select_restore <= data_restore;
      select_snapshot <= data_snapshot;
      select_cancel <= window_hits_data;
    end
  end

  // A restore slot replaces the tap with the word read from the bank.
  assign base_word = (select_restore || !file_valid[select_index]) ? bank_b_rdata : file_words[select_index];
  assign base_i = base_word[31:16];
  assign base_q = base_word[15:0];
  assign tap_sum_i = 19'(base_i) + 19'(delta_i);
  assign tap_sum_q = 19'(base_q) + 19'(delta_q);

  always_comb begin
    if (tap_sum_i[18:15] == 4'b0000 || tap_sum_i[18:15] == 4'b1111) begin
      tap_new_i = tap_sum_i[15:0];
    end else if (tap_sum_i[18]) begin
      tap_new_i = 16'h8000;
    end else begin
      tap_new_i = 16'h7fff;
    end
  end

  always_comb begin
    if (tap_sum_q[18:15] == 4'b0000 || tap_sum_q[18:15] == 4'b1111) begin
      tap_new_q = tap_sum_q[15:0];
    end else if (tap_sum_q[18]) begin
      tap_new_q = 16'h8000;
    end else begin
      tap_new_q = 16'h7fff;
    end
  end

  assign tap_next = {tap_new_i, tap_new_q};

  // WRITE STAGE
  // The tap in use and its sample feed the multipliers and port A.
  logic        write_valid;
  logic [2:0]  write_index;
  logic        write_restore;
  logic        write_snapshot;
  logic        write_cancel;
  logic        operand_clock;
  logic [31:0] tap_word;
  logic [23:0] lane_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (datapath_start) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= select_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 3'd0;
      write_restore <= 1'b0;
      write_snapshot <= 1'b0;
      write_cancel <= 1'b0;
    end else begin
      write_index <= select_index;
      write_restore <= select_restore;
      write_snapshot <= select_snapshot;
      write_cancel <= select_cancel | window_hits_select;
    end
  end

  eq_clock_gate operand_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (test_enable),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock or negedge rst_n) begin
    if (!rst_n) begin
      tap_word <= '0;
      lane_sample <= '0;
    end else begin
      tap_word <= tap_next;
      lane_sample <= sample_next;
    end
  end

  // MULTIPLY, FIRST STAGE
  // The tap halves split into a signed high byte and an unsigned low byte,
  // so each stage holds half the partial products.
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [7:0]  tap_i_high;
  logic signed [7:0]  tap_q_high;
  logic signed [8:0]  tap_i_low;
  logic signed [8:0]  tap_q_low;
  logic               multiply_valid;
  logic               multiply_first;
  logic               multiply_last;
  logic signed [20:0] high_i;
  logic signed [20:0] low_i;
  logic signed [20:0] high_q;
  logic signed [20:0] low_q;

  assign sample_i = lane_sample[23:12];
  assign sample_q = lane_sample[11:0];
  assign tap_i_high = tap_word[31:24];
  assign tap_q_high = tap_word[15:8];
  assign tap_i_low = {1'b0, tap_word[23:16]};
  assign tap_q_low = {1'b0, tap_word[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
    end else if (datapath_start) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= write_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_first <= 1'b0;
      multiply_last <= 1'b0;
      high_i <= '0;
      low_i <= '0;
      high_q <= '0;
      low_q <= '0;
    end else begin
      multiply_first <= (write_index == 3'd0);
      multiply_last <= (write_index == LAST_INDEX);
      high_i <= sample_i * tap_i_high - sample_q * tap_q_high;
      low_i <= sample_i * tap_i_low - sample_q * tap_q_low;
      high_q <= sample_i * tap_q_high + sample_q * tap_i_high;
      low_q <= sample_i * tap_q_low + sample_q * tap_i_low;
    end
  end

  // MULTIPLY, SECOND STAGE, AND ACCUMULATE
  logic               sum_clock;
  logic signed [32:0] high_i_wide;
  logic signed [32:0] high_q_wide;
  logic signed [32:0] low_i_wide;
  logic signed [32:0] low_q_wide;
  logic signed [32:0] sum_base_i;
  logic signed [32:0] sum_base_q;
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;

  assign high_i_wide = 33'(high_i);
  assign high_q_wide = 33'(high_q);
  assign low_i_wide = 33'(low_i);
  assign low_q_wide = 33'(low_q);
  assign sum_base_i = multiply_first ? 33'sd0 : sum_i;
  assign sum_base_q = multiply_first ? 33'sd0 : sum_q;

  eq_clock_gate sum_gate (
    .clk         (clk),
    .enable      (multiply_valid),
    .test_enable (test_enable),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= sum_base_i + (high_i_wide <<< 8) + low_i_wide;
      sum_q <= sum_base_q + (high_q_wide <<< 8) + low_q_wide;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else if (datapath_start) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= multiply_valid & multiply_last;
    end
  end

  assign acc_i = sum_i;
  assign acc_q = sum_q;

  // WINDOW REQUEST
  logic        window_accept;
  logic        window_pending;
  logic        window_write_held;
  logic [31:0] window_wdata_held;
  logic        window_clock;
  logic        window_grant;
  logic        window_issued;
  logic        slot_write_busy;
  logic        snapshot_write;
  logic        active_write;

  assign window_accept = win_req & (win_target == 3'(LANE));

  eq_clock_gate window_gate (
    .clk         (clk),
    .enable      (window_accept),
    .test_enable (test_enable),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      window_write_held <= 1'b0;
      window_addr_held <= 8'd0;
      window_wdata_held <= '0;
    end else begin
      window_write_held <= win_write;
      window_addr_held <= win_addr;
      window_wdata_held <= win_wdata;
    end
  end

  // PORT A ARBITRATION
  // Snapshot and restore writes keep port A. A window access otherwise takes
  // it in place of the write-through, which the tap file makes up for, and
  // waits a cycle when port B reads the same word.
  assign snapshot_write = write_valid & write_snapshot;
  assign active_write = write_valid & ~write_snapshot & ~write_cancel;
  assign slot_write_busy = snapshot_write | (active_write & write_restore);
  assign window_grant = window_pending & ~slot_write_busy & ~(read_now & (bank_b_addr == window_addr_held));

  // A window write to an active word cancels the write-back of that tap if
  // its bank read came before the write, so the new word reaches the next slot.
  assign window_active_write = window_grant & window_write_held & (window_addr_held < 8'(TAPS_PER_LANE));
  assign window_hits_data = window_active_write & data_valid & (data_index == window_addr_held[2:0]);
  assign window_hits_select = window_active_write & select_valid & (select_index == window_addr_held[2:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      window_issued <= 1'b0;
      win_done <= 1'b0;
    end else begin
      window_pending <= window_accept | (window_pending & ~window_grant);
      window_issued <= window_grant;
      win_done <= window_issued;
    end
  end

  assign bank_a_enable = window_grant | snapshot_write | active_write;
  assign bank_a_write = window_grant ? window_write_held : 1'b1;
  assign bank_a_addr = window_grant ? window_addr_held : {4'b0000, write_snapshot, write_index};
  assign bank_a_wdata = window_grant ? window_wdata_held : tap_word;
  assign win_rdata = bank_a_rdata;

  // TAP BANK
  eq_tap_bank bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .memory_enable (memory_enable),
    .a_enable (bank_a_enable),
    .a_write  (bank_a_write),
    .a_addr   (bank_a_addr),
    .a_wdata  (bank_a_wdata),
    .a_rdata  (bank_a_rdata),
    .b_enable (bank_b_enable),
    .b_write  (1'b0),
    .b_addr   (bank_b_addr),
    .b_wdata  (32'd0),
    .b_rdata  (bank_b_rdata)
  );

  // ASSERTIONS
  // The checks see the reset through a net of their own, so rst_n stays a
  // purely asynchronous reset.
  logic checks_off;

  assign checks_off = ~rst_n;

  // The step that slot m adds is the one of slot m-3.
  logic [2:0] applied_step_tag;

  assign applied_step_tag = {step_high[held_step_tag[1:0]], held_step_tag[1:0]};

  step_of_slot_minus_three : assert property (
    @(posedge clk) disable iff (checks_off)
    (data_valid && held_apply) |-> (applied_step_tag == held_step_tag)
  );

  ports_on_different_words : assert property (
    @(posedge clk) disable iff (checks_off)
    (bank_a_enable && bank_b_enable) |-> (bank_a_addr != bank_b_addr)
  );

  slots_spaced : assert property (
    @(posedge clk) disable iff (checks_off)
    slot_start |-> !read_busy
  );

  one_window_access : assert property (
    @(posedge clk) disable iff (checks_off)
    window_accept |-> !window_pending
  );

  restore_or_snapshot : assert property (
    @(posedge clk) disable iff (checks_off)
    slot_start |-> !(slot_restore && slot_snapshot)
  );

endmodule
