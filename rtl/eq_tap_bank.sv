// Two-port tap bank of one MAC lane, built on the kit's 256x32 SRAM.
module eq_tap_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        memory_enable,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;

  // MACRO
  // The delay pins must be tied high. BIST stays off and every bit is written.
  RM_IHPSG13_2P_256x32_c2_bm_bist memory (
    .A_CLK       (clk),
    .A_MEN       (a_enable & memory_enable),
    .A_WEN       (a_write),
    .A_REN       (~a_write),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_enable & memory_enable),
    .B_WEN       (b_write),
    .B_REN       (~b_write),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // READ DATA FLOPS
  // The macro's clock-to-output takes most of the period, so its outputs go
  // straight into these flops with no gate in between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_rdata <= '0;
      b_rdata <= '0;
    end else begin
      a_rdata <= a_dout;
      b_rdata <= b_dout;
    end
  end

endmodule
