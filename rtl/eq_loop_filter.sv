// Second-order carrier loop filter, updated once per slot.
module eq_loop_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        datapath_start,
  input  logic [3:0]  cfg_kp_shift,
  input  logic [3:0]  cfg_ki_shift,
  input  logic        cfg_fll,
  input  logic        hold_integrator,
  input  logic        restart_integrator,
  input  logic        pe_valid,
  input  logic        pe_restore,
  input  logic        pe_step,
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

  // HELD INTEGRATOR
  // H keeps I(m) of each slot m whose window ends with the lock monitor LOCKED. Restores and search
  // steps restart the loop from H with the FLL off, since I then holds the frequency offset, and
  // from 0 with it on, since F holds the offset.
  logic signed [31:0] held;
  logic signed [31:0] restart;
  logic signed [23:0] restart_correction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 32'sd0;
    end else if (datapath_start) begin
      held <= 32'sd0;
    end else if (pe_valid && hold_integrator) begin
      held <= integrator_next;
    end
  end

  assign restart = cfg_fll ? 32'sd0 : held;

  always_comb begin
    if (restart > 32'sh007f_ffff) begin
      restart_correction = 24'sh7f_ffff;
    end else if (restart < -32'sh0080_0000) begin
      restart_correction = 24'sh80_0000;
    end else begin
      restart_correction = restart[23:0];
    end
  end

  // SLOT UPDATE
  // A restore or search step slot restarts the loop with I = v = the restart value (pe is 0 there), and
  // so does the last slot of a window that loses the lock with the FLL on.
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
      if (pe_restore || pe_step || restart_integrator) begin
        integrator <= restart;
        correction <= restart_correction;
      end else begin
        integrator <= integrator_next;
        correction <= correction_next;
      end
    end
  end

  assign loop_v = correction;

  // CHECKS
  // Assertions take the reset through a net of their own, so rst_n stays a pure asynchronous reset for lint.
  logic checks_off;

  assign checks_off = ~rst_n;

  // The lock monitor judges the window end of the slot whose phase error arrives in the same cycle.
  hold_with_slot: assert property (@(posedge clk) disable iff (checks_off)
    hold_integrator |-> pe_valid && !pe_restore && !pe_step);

  restart_with_slot: assert property (@(posedge clk) disable iff (checks_off)
    restart_integrator |-> pe_valid && !pe_restore && !pe_step && cfg_fll && !hold_integrator);

endmodule
