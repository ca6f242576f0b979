// Single-port 256 x 32 pilot buffer with registered read data.
module eq_pilot_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        memory_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // MACRO
  // Clock-to-output is about 5.4 ns at the slow corner, so the read data goes straight into flops.
  logic [31:0] macro_data;

  RM_IHPSG13_1P_256x32_c2_bm_bist memory (
    .A_CLK       (clk),
    .A_MEN       (enable & memory_enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        (32'hffff_ffff),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // READ DATA FLOPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 32'd0;
    end else begin
      read_data <= macro_data;
    end
  end

endmodule
