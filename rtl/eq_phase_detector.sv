// Decision-directed phase error of each slot.
module eq_phase_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_carrier,
  input  logic        searching,
  input  logic        z_valid,
  input  logic        z_restore,
  input  logic        z_step,
  input  logic [2:0]  z_tag,
  input  logic [13:0] z_i,
  input  logic [13:0] z_q,
  input  logic        decision_valid,
  output logic        pe_valid,
  output logic        pe_restore,
  output logic        pe_step,
  output logic [2:0]  pe_tag,
  output logic [20:0] pe
);

  // DECISION LEVEL
  // l = 2 * d - 31 with d = clamp(floor(z / 256) + 16, 0, 31)
  function automatic logic signed [5:0] decision_level(input logic signed [5:0] coarse);
    if (coarse < -6'sd16) begin
      return -6'sd31;
    end
    if (coarse > 6'sd15) begin
      return 6'sd31;
    end
    return (coarse <<< 1) + 6'sd1;
  endfunction

  logic signed [13:0] symbol_i;
  logic signed [13:0] symbol_q;
  logic signed [5:0]  level_i;
  logic signed [5:0]  level_q;
  logic signed [19:0] cross_q;
  logic signed [19:0] cross_i;

  assign symbol_i = z_i;
  assign symbol_q = z_q;
  assign level_i = decision_level(z_i[13:8]);
  assign level_q = decision_level(z_q[13:8]);
  assign cross_q = symbol_q * level_i;
  assign cross_i = symbol_i * level_q;

  // PRODUCT STAGE
  logic               product_valid;
  logic               product_restore;
  logic               product_step;
  logic [2:0]         product_tag;
  logic signed [19:0] product_q;
  logic signed [19:0] product_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_restore <= 1'b0;
      product_step <= 1'b0;
      product_tag <= 3'd0;
      product_q <= 20'sd0;
      product_i <= 20'sd0;
    end else begin
      product_valid <= z_valid;
      if (z_valid) begin
        product_restore <= z_restore;
        product_step <= z_step;
        product_tag <= z_tag;
        product_q <= cross_q;
        product_i <= cross_i;
      end
    end
  end

  // DIFFERENCE STAGE
  // pe = z_q * l_i - z_i * l_q, passed on only while pd_enable is set. The carrier search holds the
  // detector: a slot's enable takes the search flag as it stands after the window ends of earlier slots.
  logic               pd_enable;
  logic signed [20:0] phase_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pd_enable <= 1'b0;
    end else begin
      pd_enable <= decision_valid & cfg_carrier & ~searching;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pe_valid <= 1'b0;
      pe_restore <= 1'b0;
      pe_step <= 1'b0;
      pe_tag <= 3'd0;
      phase_error <= 21'sd0;
    end else begin
      pe_valid <= product_valid;
      if (product_valid) begin
        pe_restore <= product_restore;
        pe_step <= product_step;
        pe_tag <= product_tag;
        phase_error <= 21'(product_q) - 21'(product_i);
      end
    end
  end

  assign pe = pd_enable ? phase_error : 21'd0;

  // CHECKS
  // Assertions take the reset through a net of their own, so rst_n stays a pure asynchronous reset for lint.
  logic checks_off;

  assign checks_off = ~rst_n;

  // ENABLE ALIGNMENT
  // The enable comes from the decision register, one stage behind the symbol that the products take.
  enable_with_symbol: assert property (@(posedge clk) disable iff (checks_off)
    decision_valid |-> product_valid && !product_restore);

endmodule
