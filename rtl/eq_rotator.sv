// Carrier rotation of the filter output by the phase of its own slot.
module eq_rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        y_valid,
  input  logic [17:0] y_i,
  input  logic [17:0] y_q,
  input  logic [2:0]  y_tag,
  input  logic        y_restore,
  input  logic        y_step,
  input  logic        y_sof,
  input  logic [15:0] cos,
  input  logic [15:0] sin,
  output logic        z_valid,
  output logic [13:0] z_i,
  output logic [13:0] z_q,
  output logic [2:0]  z_tag,
  output logic        z_restore,
  output logic        z_step,
  output logic        z_sof,
  output logic [15:0] z_cos,
  output logic [15:0] z_sin
);

  // OPERAND HALVES
  // Each 18 x 16 product is split at bit 8 of the rotation, so stage 1 adds two 18 x 8 products
  // per half and stage 2 joins the halves.
  logic signed [17:0] sample_i;
  logic signed [17:0] sample_q;
  logic signed [7:0]  cos_high;
  logic signed [7:0]  sin_high;
  logic signed [8:0]  cos_low;
  logic signed [8:0]  sin_low;

  assign sample_i = y_i;
  assign sample_q = y_q;
  assign cos_high = cos[15:8];
  assign sin_high = sin[15:8];
  assign cos_low = {1'b0, cos[7:0]};
  assign sin_low = {1'b0, sin[7:0]};

  logic signed [25:0] i_cos_high;
  logic signed [25:0] q_sin_high;
  logic signed [25:0] i_sin_high;
  logic signed [25:0] q_cos_high;
  logic signed [26:0] i_cos_low;
  logic signed [26:0] q_sin_low;
  logic signed [26:0] i_sin_low;
  logic signed [26:0] q_cos_low;

  assign i_cos_high = sample_i * cos_high;
  assign q_sin_high = sample_q * sin_high;
  assign i_sin_high = sample_i * sin_high;
  assign q_cos_high = sample_q * cos_high;
  assign i_cos_low = sample_i * cos_low;
  assign q_sin_low = sample_q * sin_low;
  assign i_sin_low = sample_i * sin_low;
  assign q_cos_low = sample_q * cos_low;

  // STAGE 1
  logic               product_clock;
  logic               product_valid;
  logic signed [26:0] sum_i_high;
  logic signed [27:0] sum_i_low;
  logic signed [26:0] sum_q_high;
  logic signed [27:0] sum_q_low;
  logic [2:0]         product_tag;
  logic               product_restore;
  logic               product_step;
  logic               product_sof;
  logic [15:0]        product_cos;
  logic [15:0]        product_sin;

  eq_clock_gate product_gate (
    .clk         (clk),
    .enable      (y_valid),
    .test_enable (test_enable),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= y_valid;
    end
  end

  always_ff @(posedge product_clock or negedge rst_n) begin
    if (!rst_n) begin
      sum_i_high <= 27'sd0;
      sum_i_low <= 28'sd0;
      sum_q_high <= 27'sd0;
      sum_q_low <= 28'sd0;
      product_tag <= 3'd0;
      product_restore <= 1'b0;
      product_step <= 1'b0;
      product_sof <= 1'b0;
      product_cos <= 16'd0;
      product_sin <= 16'd0;
    end else begin
      sum_i_high <= 27'(i_cos_high) - 27'(q_sin_high);
      sum_i_low <= 28'(i_cos_low) - 28'(q_sin_low);
      sum_q_high <= 27'(i_sin_high) + 27'(q_cos_high);
      sum_q_low <= 28'(i_sin_low) + 28'(q_cos_low);
      product_tag <= y_tag;
      product_restore <= y_restore;
      product_step <= y_step;
      product_sof <= y_sof;
      product_cos <= cos;
      product_sin <= sin;
    end
  end

  // STAGE 2
  // z = sat_14((y * r + 2**16) >>> 17) with both halves joined
  function automatic logic [13:0] saturate_14(input logic signed [18:0] value);
    if (value > 19'sd8191) begin
      return 14'h1fff;
    end
    if (value < -19'sd8192) begin
      return 14'h2000;
    end
    return value[13:0];
  endfunction

  logic signed [35:0] total_i;
  logic signed [35:0] total_q;
  logic signed [18:0] rounded_i;
  logic signed [18:0] rounded_q;

  assign total_i = (36'(sum_i_high) <<< 8) + 36'(sum_i_low) + 36'sd65536;
  assign total_q = (36'(sum_q_high) <<< 8) + 36'(sum_q_low) + 36'sd65536;
  assign rounded_i = 19'(total_i >>> 17);
  assign rounded_q = 19'(total_q >>> 17);

  logic symbol_clock;

  eq_clock_gate symbol_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (test_enable),
    .gated_clk   (symbol_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
    end else begin
      z_valid <= product_valid;
    end
  end

  always_ff @(posedge symbol_clock or negedge rst_n) begin
    if (!rst_n) begin
      z_i <= 14'd0;
      z_q <= 14'd0;
      z_tag <= 3'd0;
      z_restore <= 1'b0;
      z_step <= 1'b0;
      z_sof <= 1'b0;
      z_cos <= 16'd0;
      z_sin <= 16'd0;
    end else begin
      z_i <= saturate_14(rounded_i);
      z_q <= saturate_14(rounded_q);
      z_tag <= product_tag;
      z_restore <= product_restore;
      z_step <= product_step;
      z_sof <= product_sof;
      z_cos <= product_cos;
      z_sin <= product_sin;
    end
  end

  // CHECKS
  // Assertions take the reset through a net of their own, so rst_n stays a pure asynchronous reset for lint.
  logic checks_off;

  assign checks_off = ~rst_n;

  // SLOT SPACING
  // The carrier loop closes in six cycles, the shortest slot.
  slot_spacing: assert property (@(posedge clk) disable iff (checks_off)
    y_valid |-> !($past(y_valid, 1) || $past(y_valid, 2) || $past(y_valid, 3) || $past(y_valid, 4)
                  || $past(y_valid, 5)));

endmodule
