// Slicer error, its de-rotation and the scaled LMS step for every lane.
module eq_error (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        cfg_adapt,
  input  logic [3:0]  cfg_mu_shift,
  input  logic        adapt_hold,
  input  logic        z_valid,
  input  logic        z_restore,
  input  logic        z_step,
  input  logic [2:0]  z_tag,
  input  logic [13:0] z_i,
  input  logic [13:0] z_q,
  input  logic [15:0] z_cos,
  input  logic [15:0] z_sin,
  output logic        step_valid,
  output logic [2:0]  step_tag,
  output logic [15:0] step_i,
  output logic [15:0] step_q,
  output logic        err_valid,
  output logic        err_restore,
  output logic        err_step,
  output logic [2:0]  err_tag,
  output logic [14:0] err_magnitude
);

  // ERROR
  // e = (2 * d - 31) * 128 - z, where d is the decision index
  function automatic logic signed [14:0] slice_error(input logic [13:0] value);
    logic signed [5:0]  coarse;
    logic signed [14:0] level;
    coarse = value[13:8];
    if (coarse < -6'sd16) begin
      level = -15'sd3968;
    end else if (coarse > 6'sd15) begin
      level = 15'sd3968;
    end else begin
      level = (15'(coarse) <<< 8) + 15'sd128;
    end
    return level - 15'(signed'(value));
  endfunction

  logic               error_clock;
  logic               error_valid;
  logic               error_symbol;
  logic               error_step;
  logic signed [14:0] error_i;
  logic signed [14:0] error_q;
  logic [2:0]         error_tag;
  logic [15:0]        error_cos;
  logic [15:0]        error_sin;

  eq_clock_gate error_gate (
    .clk         (clk),
    .enable      (z_valid),
    .test_enable (test_enable),
    .gated_clk   (error_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= z_valid;
    end
  end

  always_ff @(posedge error_clock or negedge rst_n) begin
    if (!rst_n) begin
      error_symbol <= 1'b0;
      error_step <= 1'b0;
      error_i <= 15'sd0;
      error_q <= 15'sd0;
      error_tag <= 3'd0;
      error_cos <= 16'd0;
      error_sin <= 16'd0;
    end else begin
      error_symbol <= ~z_restore;
      error_step <= z_step;
      error_i <= slice_error(z_i);
      error_q <= slice_error(z_q);
      error_tag <= z_tag;
      error_cos <= z_cos;
      error_sin <= z_sin;
    end
  end

  // LOCK MEASURE
  // |e| = max(|e_i|, |e_q|)
  logic [14:0] magnitude_i;
  logic [14:0] magnitude_q;

  assign magnitude_i = error_i[14] ? 15'd0 - error_i : error_i;
  assign magnitude_q = error_q[14] ? 15'd0 - error_q : error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_restore <= 1'b0;
      err_step <= 1'b0;
      err_tag <= 3'd0;
      err_magnitude <= 15'd0;
    end else begin
      err_valid <= error_valid & error_symbol;
      err_restore <= error_valid & ~error_symbol;
      err_step <= error_valid & error_symbol & error_step;
      if (error_valid) begin
        err_tag <= error_tag;
        err_magnitude <= (magnitude_i > magnitude_q) ? magnitude_i : magnitude_q;
      end
    end
  end

  // DE-ROTATION STAGE 1
  // g_i = e_i * cos + e_q * sin, g_q = e_q * cos - e_i * sin, split at bit 8 of the rotation
  logic signed [7:0]  cos_high;
  logic signed [7:0]  sin_high;
  logic signed [8:0]  cos_low;
  logic signed [8:0]  sin_low;

  assign cos_high = error_cos[15:8];
  assign sin_high = error_sin[15:8];
  assign cos_low = {1'b0, error_cos[7:0]};
  assign sin_low = {1'b0, error_sin[7:0]};

  logic signed [22:0] i_cos_high;
  logic signed [22:0] q_sin_high;
  logic signed [22:0] q_cos_high;
  logic signed [22:0] i_sin_high;
  logic signed [23:0] i_cos_low;
  logic signed [23:0] q_sin_low;
  logic signed [23:0] q_cos_low;
  logic signed [23:0] i_sin_low;

  assign i_cos_high = error_i * cos_high;
  assign q_sin_high = error_q * sin_high;
  assign q_cos_high = error_q * cos_high;
  assign i_sin_high = error_i * sin_high;
  assign i_cos_low = error_i * cos_low;
  assign q_sin_low = error_q * sin_low;
  assign q_cos_low = error_q * cos_low;
  assign i_sin_low = error_i * sin_low;

  logic               product_clock;
  logic               product_valid;
  logic               product_symbol;
  logic               product_held;
  logic [2:0]         product_tag;
  logic signed [23:0] sum_i_high;
  logic signed [24:0] sum_i_low;
  logic signed [23:0] sum_q_high;
  logic signed [24:0] sum_q_low;

  eq_clock_gate product_gate (
    .clk         (clk),
    .enable      (error_valid),
    .test_enable (test_enable),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= error_valid;
    end
  end

  always_ff @(posedge product_clock or negedge rst_n) begin
    if (!rst_n) begin
      product_symbol <= 1'b0;
      product_held <= 1'b0;
      product_tag <= 3'd0;
      sum_i_high <= 24'sd0;
      sum_i_low <= 25'sd0;
      sum_q_high <= 24'sd0;
      sum_q_low <= 25'sd0;
    end else begin
      product_symbol <= error_symbol;
      product_held <= adapt_hold;
      product_tag <= error_tag;
      sum_i_high <= 24'(i_cos_high) + 24'(q_sin_high);
      sum_i_low <= 25'(i_cos_low) + 25'(q_sin_low);
      sum_q_high <= 24'(q_cos_high) - 24'(i_sin_high);
      sum_q_low <= 25'(q_cos_low) - 25'(i_sin_low);
    end
  end

  // STEP REGISTER
  // The second de-rotation stage joins both halves, rounds, scales and saturates, and its register
  // feeds the lanes directly. The lock monitor's adaptation hold (the carrier search, or with the FLL on
  // a miss while the FLL has settled) holds adaptation: product_held takes the hold flag in the same edge
  // as the phase detector's enable takes the search flag, so the window end that starts the hold still
  // adapts and the symbol after it does not.
  // u = sat_16((g + 2**(14 + MU_SHIFT)) >>> (15 + MU_SHIFT)), taken as sat_16(((g >>> (14 + MU_SHIFT)) + 1) >>> 1)
  function automatic logic [15:0] scale_step(input logic signed [31:0] value, input logic [3:0] shift);
    logic signed [31:0] coarse;
    logic signed [18:0] halved;
    coarse = (value >>> 14) >>> shift;
    halved = 19'((coarse + 32'sd1) >>> 1);
    if (halved > 19'sd32767) begin
      return 16'h7fff;
    end
    if (halved < -19'sd32768) begin
      return 16'h8000;
    end
    return halved[15:0];
  endfunction

  logic signed [31:0] rotated_i;
  logic signed [31:0] rotated_q;
  logic               step_load;

  assign rotated_i = (32'(sum_i_high) <<< 8) + 32'(sum_i_low);
  assign rotated_q = (32'(sum_q_high) <<< 8) + 32'(sum_q_low);
  assign step_load = product_valid & product_symbol & cfg_adapt & ~product_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= product_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_tag <= 3'd0;
      step_i <= 16'd0;
      step_q <= 16'd0;
    end else if (product_valid) begin
      step_tag <= product_tag;
      step_i <= step_load ? scale_step(rotated_i, cfg_mu_shift) : 16'd0;
      step_q <= step_load ? scale_step(rotated_q, cfg_mu_shift) : 16'd0;
    end
  end

  // CHECKS
  // Assertions take the reset through a net of their own, so rst_n stays a pure asynchronous reset for lint.
  logic checks_off;

  assign checks_off = ~rst_n;

  // STEP TIMING
  // One step per slot, three cycles after the symbol and five after the filter output.
  step_after_symbol: assert property (@(posedge clk) disable iff (checks_off)
    $past(z_valid, 3) |-> step_valid && step_tag == $past(z_tag, 3));

  symbol_before_step: assert property (@(posedge clk) disable iff (checks_off)
    step_valid |-> $past(z_valid, 3));

  // SEARCH HOLD TIMING
  // The hold flag changes in the edge after err_valid. The product stage must take it for the next
  // slot after that edge, not in it, or the slot would adapt on the flag of the window before.
  hold_after_window_end: assert property (@(posedge clk) disable iff (checks_off)
    error_valid |-> !err_valid);

endmodule
