// Hard 1024-QAM decision and the symbol output registers.
module eq_slicer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        output_rst_n,  // asserted at once, for sym_valid alone
  input  logic        z_valid,
  input  logic        z_restore,
  input  logic [13:0] z_i,
  input  logic [13:0] z_q,
  output logic        sym_valid,
  output logic [13:0] sym_i,
  output logic [13:0] sym_q,
  output logic [4:0]  sym_dec_i,
  output logic [4:0]  sym_dec_q,
  output logic        decision_valid,
  // Kept without a reader: the A1 revision gates the detector enable with them.
  (* keep *) output logic [4:0]  decision_i,
  (* keep *) output logic [4:0]  decision_q
);

  // DECISION INDEX
  // d = clamp(floor(z / 256) + 16, 0, 31)
  function automatic logic [4:0] decide(input logic signed [5:0] coarse);
    if (coarse < -6'sd16) begin
      return 5'd0;
    end
    if (coarse > 6'sd15) begin
      return 5'd31;
    end
    return 5'(coarse + 6'sd16);
  endfunction

  logic       symbol_valid;
  logic [4:0] index_i;
  logic [4:0] index_q;

  assign symbol_valid = z_valid & ~z_restore;
  assign index_i = decide(z_i[13:8]);
  assign index_q = decide(z_q[13:8]);

  // SYMBOL PORT
  // sym_valid must drop as soon as mrst_n falls, and it feeds nothing inside the block.
  always_ff @(posedge clk or negedge output_rst_n) begin
    if (!output_rst_n) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= symbol_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_i <= 14'd0;
      sym_q <= 14'd0;
      sym_dec_i <= 5'd0;
      sym_dec_q <= 5'd0;
    end else if (symbol_valid) begin
      sym_i <= z_i;
      sym_q <= z_q;
      sym_dec_i <= index_i;
      sym_dec_q <= index_q;
    end
  end

  // DECISION REGISTER
  // Loaded in every slot, unlike the port registers, so synthesis keeps it apart from them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= symbol_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_i <= 5'd0;
      decision_q <= 5'd0;
    end else if (z_valid) begin
      decision_i <= index_i;
      decision_q <= index_q;
    end
  end

endmodule
