// Reset synchronizer: asynchronous assertion, synchronous release, and a copy asserted at clock edges.
module eq_reset_sync #(
  parameter bit CLOCKED_ASSERTION = 1'b1    // build reset_n_clocked_out from two more flops
) (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out,
  output logic reset_n_clocked_out,
  output logic memory_enable_out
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
  // The raw port drives the reset trees in scan mode, so the tester controls them.
  assign reset_n_out = scan_mode ? reset_n_in : stage2;

  // CLOCKED ASSERTION
  // stage2 falls at any time, so stage3 can go metastable when it does; stage4 gives it a cycle
  // to resolve. reset_n_clocked_out therefore asserts one or two edges after reset_n_in falls and
  // releases two edges after stage2, and changes only just after a clock edge.
  if (CLOCKED_ASSERTION) begin : clocked
    logic stage4;
    logic stage3;

    always_ff @(posedge clk) begin
      stage3 <= stage2;
      stage4 <= stage3;
    end

    // MEMORY ENABLE
    // The reset tree clears its flops a few nanoseconds after the edge at which stage4 falls, and
    // their outputs can reach the SRAM address and data pins near the next edge. stage4 also gates
    // every SRAM memory enable as plain data, so each port is off at that edge and no access follows
    // the one already under way. In scan mode the enables stay open: the reset port then reaches
    // no memory pin, and shift and capture paths need not end at the macros.
    assign reset_n_clocked_out = scan_mode ? reset_n_in : stage4;
    assign memory_enable_out = scan_mode | stage4;
  end else begin : unclocked
    assign reset_n_clocked_out = reset_n_out;
    assign memory_enable_out = reset_n_out;
  end

endmodule
