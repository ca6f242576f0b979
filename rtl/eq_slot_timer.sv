// Slot timer: sample port registers, pair staging of both streams and slot start.
module eq_slot_timer #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             output_rst_n,  // asserted at once, for the forwarded stream alone
  input  logic             test_enable,
  input  logic             fe_valid,
  input  logic             fe_sof,
  input  logic [11:0]      fe_i,
  input  logic [11:0]      fe_q,
  input  logic             tw_valid,
  input  logic             tw_sof,
  input  logic [11:0]      tw_i,
  input  logic [11:0]      tw_q,
  input  logic             cfg_enable,
  input  logic             cmd_valid,
  input  logic             cmd_restore,
  input  logic             cmd_snapshot,
  input  logic             cmd_cold,
  input  logic             cmd_step,
  input  logic [2:0]       cmd_tag,
  output logic             fwd_valid,
  output logic             fwd_sof,
  output logic [11:0]      fwd_i,
  output logic [11:0]      fwd_q,
  output logic             slot_start,
  output logic [2:0]       slot_tag,
  output logic             slot_sof,
  output logic             slot_gap,
  output logic             slot_restore,
  output logic             slot_cold,
  output logic             slot_snapshot,
  output logic             slot_step,
  output logic [3:0][11:0] own_pair,    // first i, first q, second i, second q
  output logic [3:0][11:0] twin_pair,
  output logic [15:0]      drop_count,
  output logic [15:0]      misalign_count,
  output logic [15:0]      twin_miss_count,
  output logic [15:0]      twin_drop_count,
  output logic             drop_event,
  output logic             twin_miss_event,
  output logic             datapath_start
);

  localparam int TAPS_PER_LANE = 24 / LANES;
  localparam int OWN = 0;
  localparam int TWIN = 1;
  localparam logic [4:0] DRAIN_CYCLES = 5'd31;

  // PORT REGISTERS
  logic [1:0]       port_valid;
  logic [1:0]       port_sof;
  logic [1:0][11:0] port_i;
  logic [1:0][11:0] port_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= '0;
      port_sof <= '0;
      port_i <= '0;
      port_q <= '0;
    end else begin
      port_valid[OWN] <= fe_valid;
      port_sof[OWN] <= fe_sof;
      port_i[OWN] <= fe_i;
      port_q[OWN] <= fe_q;
      port_valid[TWIN] <= tw_valid;
      port_sof[TWIN] <= tw_sof;
      port_i[TWIN] <= tw_i;
      port_q[TWIN] <= tw_q;
    end
  end

  // FORWARDED STREAM
  // Registers of its own, because fwd_valid must drop as soon as mrst_n falls, while the staging
  // takes the reset only at a clock edge.
  always_ff @(posedge clk or negedge output_rst_n) begin
    if (!output_rst_n) begin
      fwd_valid <= 1'b0;
      fwd_sof <= 1'b0;
      fwd_i <= '0;
      fwd_q <= '0;
    end else begin
      fwd_valid <= fe_valid;
      fwd_sof <= fe_sof;
      fwd_i <= fe_i;
      fwd_q <= fe_q;
    end
  end

  // OWN STREAM DELAY
  // Two more registers on the own stream let the twin's pair arrive up to
  // two cycles after the own pair and still meet it in the same slot.
  logic [1:0]       own_valid_delayed;
  logic [1:0]       own_sof_delayed;
  logic [1:0][11:0] own_i_delayed;
  logic [1:0][11:0] own_q_delayed;
  logic [1:0]       stage_valid;
  logic [1:0]       stage_sof;
  logic [1:0][11:0] stage_i;
  logic [1:0][11:0] stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_valid_delayed <= '0;
      own_sof_delayed <= '0;
      own_i_delayed <= '0;
      own_q_delayed <= '0;
    end else begin
      own_valid_delayed <= {own_valid_delayed[0], port_valid[OWN]};
      own_sof_delayed <= {own_sof_delayed[0], port_sof[OWN]};
      own_i_delayed <= {own_i_delayed[0], port_i[OWN]};
      own_q_delayed <= {own_q_delayed[0], port_q[OWN]};
    end
  end

  assign stage_valid = {port_valid[TWIN], own_valid_delayed[1]};
  assign stage_sof = {port_sof[TWIN], own_sof_delayed[1]};
  assign stage_i = {port_i[TWIN], own_i_delayed[1]};
  assign stage_q = {port_q[TWIN], own_q_delayed[1]};

  // ENABLE
  // A rise of ENABLE waits until the slots of an earlier enable have left
  // the pipeline, up to the step and the lock command of the last one.
  logic       running;
  logic       start_now;
  logic       take;
  logic [4:0] drain_count;

  assign start_now = cfg_enable & ~running & (drain_count == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      datapath_start <= 1'b0;
    end else begin
      running <= cfg_enable & (running | start_now);
      datapath_start <= start_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= 5'd0;
    end else if (take) begin
      drain_count <= DRAIN_CYCLES;
    end else if (drain_count != 5'd0) begin
      drain_count <= drain_count - 5'd1;
    end
  end

  // STAGING
  // Each stream holds a half pair and a queue of two pairs. An entry is
  // {sof, second q, second i, first q, first i}.
  logic [1:0]  misaligned;
  logic [1:0]  dropped;
  logic [1:0]  queue_filled;
  logic [48:0] queue_head [2];

  for (genvar stream = 0; stream < 2; stream++) begin : streams
    logic        arrives;
    logic        starts_pair;
    logic        completes_pair;
    logic        leaves;
    logic        joins;
    logic [1:0]  count;
    logic [1:0]  count_left;
    logic        half_valid;
    logic        half_clock;
    logic        half_sof;
    logic [11:0] half_i;
    logic [11:0] half_q;
    logic [48:0] new_entry;
    logic        head_load;
    logic        tail_load;
    logic        head_clock;
    logic        tail_clock;
    logic [48:0] head;
    logic [48:0] tail;

    // sof always starts a pair; a half pair it replaces is lost
    assign arrives = running & stage_valid[stream];
    assign starts_pair = arrives & (stage_sof[stream] | ~half_valid);
    assign completes_pair = arrives & ~stage_sof[stream] & half_valid;
    assign misaligned[stream] = arrives & stage_sof[stream] & half_valid;

    // A pair that completes while a full queue gives one to a slot is kept.
    assign leaves = take & (count != 2'd0);
    assign count_left = count - {1'b0, leaves};
    assign joins = completes_pair & (count_left != 2'd2);
    assign dropped[stream] = completes_pair & (count_left == 2'd2);
    assign new_entry = {half_sof, stage_q[stream], stage_i[stream], half_q, half_i};
    assign head_load = (leaves & (count == 2'd2)) | (joins & (count_left == 2'd0));
    assign tail_load = joins & (count_left == 2'd1);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half_valid <= 1'b0;
        count <= 2'd0;
      end else if (!running) begin
        half_valid <= 1'b0;
        count <= 2'd0;
      end else begin
        half_valid <= starts_pair | (half_valid & ~completes_pair);
        count <= count_left + {1'b0, joins};
      end
    end

    eq_clock_gate half_gate (
      .clk         (clk),
      .enable      (starts_pair),
      .test_enable (test_enable),
      .gated_clk   (half_clock)
    );

    always_ff @(posedge half_clock or negedge rst_n) begin
      if (!rst_n) begin
        half_sof <= 1'b0;
        half_i <= '0;
        half_q <= '0;
      end else begin
        half_sof <= stage_sof[stream];
        half_i <= stage_i[stream];
        half_q <= stage_q[stream];
      end
    end

    eq_clock_gate head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (test_enable),
      .gated_clk   (head_clock)
    );

    always_ff @(posedge head_clock or negedge rst_n) begin
      if (!rst_n) begin
        head <= '0;
      end else if (count == 2'd2) begin
        head <= tail;
      end else begin
        head <= new_entry;
      end
    end

    eq_clock_gate tail_gate (
      .clk         (clk),
      .enable      (tail_load),
      .test_enable (test_enable),
      .gated_clk   (tail_clock)
    );

    always_ff @(posedge tail_clock or negedge rst_n) begin
      if (!rst_n) begin
        tail <= '0;
      end else begin
        tail <= new_entry;
      end
    end

    assign queue_filled[stream] = (count != 2'd0);
    assign queue_head[stream] = head;
  end

  // SLOT START
  // A slot takes the oldest own pair once TAPS_PER_LANE cycles have passed
  // since the previous one; the decision sees the queue as registered.
  logic [2:0] spacing_count;
  logic       spacing_ready;
  logic [2:0] next_tag;

  assign spacing_ready = (spacing_count == 3'd0);
  assign take = running & queue_filled[OWN] & spacing_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing_count <= 3'd0;
      next_tag <= 3'd0;
    end else if (datapath_start) begin
      spacing_count <= 3'd0;
      next_tag <= 3'd0;
    end else if (take) begin
      spacing_count <= 3'(TAPS_PER_LANE - 1);
      next_tag <= next_tag + 3'd1;
    end else if (!spacing_ready) begin
      spacing_count <= spacing_count - 3'd1;
    end
  end

  // COMMANDS
  // A command from the window that ended with slot m marks slot m + 4. The
  // enable's rising edge marks slot 0 as a cold restore. The command that
  // starts the carrier search marks its slot as a restore and a step at once.
  logic       pending_valid;
  logic       pending_restore;
  logic       pending_snapshot;
  logic       pending_cold;
  logic       pending_step;
  logic [2:0] pending_target;
  logic [2:0] command_target;
  logic       command_now;
  logic       pending_now;
  logic       take_restore;
  logic       take_snapshot;
  logic       take_cold;
  logic       take_step;

  assign command_target = cmd_tag + 3'd4;
  assign command_now = cmd_valid & (command_target == next_tag);
  assign pending_now = pending_valid & (pending_target == next_tag);
  assign take_restore = (command_now & cmd_restore) | (pending_now & pending_restore);
  assign take_snapshot = (command_now & cmd_snapshot) | (pending_now & pending_snapshot);
  assign take_cold = (command_now & cmd_cold) | (pending_now & pending_cold);
  assign take_step = (command_now & cmd_step) | (pending_now & pending_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_restore <= 1'b0;
      pending_snapshot <= 1'b0;
      pending_cold <= 1'b0;
      pending_step <= 1'b0;
      pending_target <= 3'd0;
    end else if (datapath_start) begin
      pending_valid <= 1'b1;
      pending_restore <= 1'b1;
      pending_snapshot <= 1'b0;
      pending_cold <= 1'b1;
      pending_step <= 1'b0;
      pending_target <= 3'd0;
    end else if (cmd_valid && !(take && command_now)) begin
      pending_valid <= 1'b1;
      pending_restore <= cmd_restore;
      pending_snapshot <= cmd_snapshot;
      pending_cold <= cmd_cold;
      pending_step <= cmd_step;
      pending_target <= command_target;
    end else if (take && pending_now) begin
      pending_valid <= 1'b0;
    end
  end

  // DROPS SINCE SOF
  // The FLL discards a superframe whose pilots follow a dropped own pair.
  logic own_sof_arrives;
  logic drop_since_sof;

  assign own_sof_arrives = running & stage_valid[OWN] & stage_sof[OWN];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_since_sof <= 1'b0;
    end else if (!running || own_sof_arrives) begin
      drop_since_sof <= 1'b0;
    end else if (dropped[OWN]) begin
      drop_since_sof <= 1'b1;
    end
  end

  // SLOT OUTPUTS
  logic slot_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
    end else begin
      slot_start <= take;
    end
  end

  eq_clock_gate slot_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (slot_clock)
  );

  // A missing twin pair enters the line as zeros.
  always_ff @(posedge slot_clock or negedge rst_n) begin
    if (!rst_n) begin
      slot_tag <= 3'd0;
      slot_sof <= 1'b0;
      slot_gap <= 1'b0;
      slot_restore <= 1'b0;
      slot_cold <= 1'b0;
      slot_snapshot <= 1'b0;
      slot_step <= 1'b0;
      own_pair <= '0;
      twin_pair <= '0;
    end else begin
      slot_tag <= next_tag;
      slot_sof <= queue_head[OWN][48];
      slot_gap <= drop_since_sof;
      slot_restore <= take_restore;
      slot_cold <= take_cold;
      slot_snapshot <= take_snapshot;
      slot_step <= take_step;
      own_pair <= queue_head[OWN][47:0];
      twin_pair <= queue_filled[TWIN] ? queue_head[TWIN][47:0] : 48'd0;
    end
  end

  // COUNTERS
  assign drop_event = dropped[OWN];
  assign twin_miss_event = take & ~queue_filled[TWIN];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
      misalign_count <= 16'd0;
      twin_miss_count <= 16'd0;
      twin_drop_count <= 16'd0;
    end else begin
      if (dropped[OWN] && drop_count != 16'hffff) begin
        drop_count <= drop_count + 16'd1;
      end
      if (misaligned[OWN] && misalign_count != 16'hffff) begin
        misalign_count <= misalign_count + 16'd1;
      end
      if (take && !queue_filled[TWIN] && twin_miss_count != 16'hffff) begin
        twin_miss_count <= twin_miss_count + 16'd1;
      end
      if (dropped[TWIN] && twin_drop_count != 16'hffff) begin
        twin_drop_count <= twin_drop_count + 16'd1;
      end
    end
  end

  // ASSERTIONS
  // The checks see the reset through a net of their own, so rst_n stays a
  // purely asynchronous reset.
  logic checks_off;

  assign checks_off = ~rst_n;

  logic [2:0] command_age;

  assign command_age = next_tag - cmd_tag;

  command_before_its_slot : assert property (
    @(posedge clk) disable iff (checks_off)
    cmd_valid |-> (command_age >= 3'd1 && command_age <= 3'd4)
  );

  one_command_waiting : assert property (
    @(posedge clk) disable iff (checks_off)
    cmd_valid |-> (!pending_valid || (take && pending_now))
  );

  restore_or_snapshot : assert property (
    @(posedge clk) disable iff (checks_off)
    cmd_valid |-> !(cmd_snapshot && (cmd_restore || cmd_step))
  );

endmodule
