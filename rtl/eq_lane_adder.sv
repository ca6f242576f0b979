// Lane adder: sums the lane accumulators and rounds the filter output to 18 bits.
module eq_lane_adder #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   datapath_start,
  input  logic                   slot_start,
  input  logic [2:0]             slot_tag,
  input  logic                   slot_restore,
  input  logic                   slot_step,
  input  logic                   slot_sof,
  input  logic                   slot_gap,
  input  logic [LANES-1:0]       acc_valid,
  input  logic [LANES-1:0][32:0] acc_i,
  input  logic [LANES-1:0][32:0] acc_q,
  output logic                   y_valid,
  output logic [17:0]            y_i,
  output logic [17:0]            y_q,
  output logic [2:0]             y_tag,
  output logic                   y_restore,
  output logic                   y_step,
  output logic                   y_sof,
  output logic                   y_gap
);

  // SLOT QUEUE
  // Tag, restore, step and sof of a slot wait here from its start until the lanes
  // finish; a second slot can start meanwhile. An entry is {step, gap, sof, restore, tag}.
  logic       lanes_done;
  logic [1:0] info_count;
  logic [1:0] info_left;
  logic [6:0] info_head;
  logic [6:0] info_tail;
  logic [6:0] info_new;

  assign lanes_done = acc_valid[0];
  assign info_left = info_count - {1'b0, lanes_done};
  assign info_new = {slot_step, slot_gap, slot_sof, slot_restore, slot_tag};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_count <= 2'd0;
      info_head <= '0;
      info_tail <= '0;
    end else if (datapath_start) begin
      info_count <= 2'd0;
    end else begin
      info_count <= info_left + {1'b0, slot_start};
      if (lanes_done && info_count == 2'd2) begin
        info_head <= info_tail;
      end else if (slot_start && info_left == 2'd0) begin
        info_head <= info_new;
      end
      if (slot_start && info_left == 2'd1) begin
        info_tail <= info_new;
      end
    end
  end

  // LANE SUM
  // Twenty-four taps of 28-bit products fit 33 bits, so the sum is exact.
  logic signed [32:0] lane_total_i;
  logic signed [32:0] lane_total_q;
  logic               total_valid;
  logic signed [32:0] total_i;
  logic signed [32:0] total_q;
  logic [6:0]         total_info;

  always_comb begin
    lane_total_i = '0;
    lane_total_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_total_i = lane_total_i + signed'(acc_i[lane]);
      lane_total_q = lane_total_q + signed'(acc_q[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else if (datapath_start) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= lanes_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_i <= '0;
      total_q <= '0;
      total_info <= '0;
    end else if (lanes_done) begin
      total_i <= lane_total_i;
      total_q <= lane_total_q;
      total_info <= info_head;
    end
  end

  // ROUND AND SATURATE
  // y = sat_18((sum + 2**10) >>> 11)
  logic signed [21:0] rounded_i;
  logic signed [21:0] rounded_q;
  logic [17:0]        limited_i;
  logic [17:0]        limited_q;

  assign rounded_i = 22'((total_i + 33'sd1024) >>> 11);
  assign rounded_q = 22'((total_q + 33'sd1024) >>> 11);

  always_comb begin
    if (rounded_i[21:17] == 5'b00000 || rounded_i[21:17] == 5'b11111) begin
      limited_i = rounded_i[17:0];
    end else if (rounded_i[21]) begin
      limited_i = 18'h20000;
    end else begin
      limited_i = 18'h1ffff;
    end
  end

  always_comb begin
    if (rounded_q[21:17] == 5'b00000 || rounded_q[21:17] == 5'b11111) begin
      limited_q = rounded_q[17:0];
    end else if (rounded_q[21]) begin
      limited_q = 18'h20000;
    end else begin
      limited_q = 18'h1ffff;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
    end else if (datapath_start) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= total_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_i <= '0;
      y_q <= '0;
      y_tag <= 3'd0;
      y_restore <= 1'b0;
      y_step <= 1'b0;
      y_sof <= 1'b0;
      y_gap <= 1'b0;
    end else if (total_valid) begin
      y_i <= limited_i;
      y_q <= limited_q;
      y_tag <= total_info[2:0];
      y_restore <= total_info[3];
      y_sof <= total_info[4];
      y_gap <= total_info[5];
      y_step <= total_info[6];
    end
  end

  // ASSERTIONS
  // The checks see the reset through a net of their own, so rst_n stays a
  // purely asynchronous reset.
  logic checks_off;

  assign checks_off = ~rst_n;

  lanes_in_step : assert property (
    @(posedge clk) disable iff (checks_off)
    (acc_valid == {LANES{acc_valid[0]}})
  );

  slot_known : assert property (
    @(posedge clk) disable iff (checks_off)
    lanes_done |-> (info_count != 2'd0)
  );

endmodule
