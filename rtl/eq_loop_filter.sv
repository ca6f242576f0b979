// Second-order carrier loop filter, updated once per slot.
module eq_loop_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        datapath_start,
  input  logic [3:0]  cfg_kp_shift,
  input  logic [3:0]  cfg_ki_shift,
  input  logic        pe_valid,
  input  logic        pe_restore,
  input  logic [2:0]  pe_tag,
  input  logic [20:0] pe,
  output logic [23:0] loop_v,
  output logic [2:0]  loop_v_tag
);

  // ROUNDED SHIFTS
  // rnd(x, s) = (x + 2**(s-1)) >>> s is taken as (x >>> s) plus the bit just below it: the value is
  // shifted with one more bit at the bottom, which is then added, and s = 0 adds nothing.
  logic signed [20:0] phase_error;
  logic signed [21:0] phase_error_extended;
  logic signed [21:0] integral_half;
  logic signed [21:0] proportional_half;
  logic signed [20:0] integral_term;
  logic signed [20:0] proportional_term;

  assign phase_error = pe;
  assign phase_error_extended = {phase_error, 1'b0};
  assign integral_half = phase_error_extended >>> cfg_ki_shift;
  assign proportional_half = phase_error_extended >>> cfg_kp_shift;
  assign integral_term = integral_half[21:1] + 21'(integral_half[0]);
  assign proportional_term = proportional_half[21:1] + 21'(proportional_half[0]);

  // PROPORTIONAL AND INTEGRAL TERMS
  // I(m) = sat_32(I(m-1) + rnd(pe, KI_SHIFT)), v(m) = sat_24(rnd(pe, KP_SHIFT) + I(m))
  logic signed [31:0] integrator;
  logic signed [32:0] integrator_sum;
  logic signed [31:0] integrator_next;
  logic signed [32:0] correction_sum;
  logic signed [23:0] correction_next;

  assign integrator_sum = 33'(integrator) + 33'(integral_term);

  always_comb begin
    if (integrator_sum > 33'sh0_7fff_ffff) begin
      integrator_next = 32'sh7fff_ffff;
    end else if (integrator_sum < -33'sh0_8000_0000) begin
      integrator_next = 32'sh8000_0000;
    end else begin
      integrator_next = integrator_sum[31:0];
    end
  end

  assign correction_sum = 33'(integrator_next) + 33'(proportional_term);

  always_comb begin
    if (correction_sum > 33'sh0_007f_ffff) begin
      correction_next = 24'sh7f_ffff;
    end else if (correction_sum < -33'sh0_0080_0000) begin
      correction_next = 24'sh80_0000;
    end else begin
      correction_next = correction_sum[23:0];
    end
  end

  // SLOT UPDATE
  // A restore slot restarts the loop with I = 0 and v = 0.
  logic signed [23:0] correction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= 32'sd0;
      correction <= 24'sd0;
      loop_v_tag <= 3'd7;
    end else if (datapath_start) begin
      integrator <= 32'sd0;
      correction <= 24'sd0;
      loop_v_tag <= 3'd7;
    end else if (pe_valid) begin
      loop_v_tag <= pe_tag;
      if (pe_restore) begin
        integrator <= 32'sd0;
        correction <= 24'sd0;
      end else begin
        integrator <= integrator_next;
        correction <= correction_next;
      end
    end
  end

  assign loop_v = correction;

endmodule
