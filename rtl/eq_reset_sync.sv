// Reset synchronizer with asynchronous assertion and synchronous release.
module eq_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // SCAN BYPASS
  // The raw port drives the reset tree in scan mode, so the tester controls it.
  assign reset_n_out = scan_mode ? reset_n_in : stage2;

endmodule
