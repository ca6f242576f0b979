// Four-state reset testbench: both resets asserted from unknown, and no control output and no SRAM
// enable, strobe or address unknown after.
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real MCLK_PERIOD_NS = 7.272;
  localparam real HCLK_PERIOD_NS = 10.0;
  localparam int START_CYCLES = 4; // mclk cycles with both resets unknown
  localparam int SETTLE_CYCLES = 2; // cycles of each clock before the check starts in reset
  localparam int RUN_CYCLES = 200; // mclk cycles checked after the release
  localparam int OUTPUTS = 7;
  localparam int LANES = `FYNE_EQ_LANES;

  // PORTS
  // Control inputs idle, data inputs left unknown.
  logic        mclk = 1'b0;
  logic        hclk = 1'b0;
  logic        mrst_n = 1'bx;
  logic        hresetn = 1'bx;
  logic [7:0]  scan_out;
  logic        fwd_valid;
  logic        fwd_sof;
  logic [11:0] fwd_i;
  logic [11:0] fwd_q;
  logic        sym_valid;
  logic [13:0] sym_i;
  logic [13:0] sym_q;
  logic [4:0]  sym_dec_i;
  logic [4:0]  sym_dec_q;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;

  fyne_eq dut (
    .mclk      (mclk),
    .mrst_n    (mrst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .scan_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out),
    .fe_valid  (1'b0),
    .fe_sof    (1'b0),
    .fe_i      (12'bx),
    .fe_q      (12'bx),
    .tw_valid  (1'b0),
    .tw_sof    (1'b0),
    .tw_i      (12'bx),
    .tw_q      (12'bx),
    .fwd_valid (fwd_valid),
    .fwd_sof   (fwd_sof),
    .fwd_i     (fwd_i),
    .fwd_q     (fwd_q),
    .sym_valid (sym_valid),
    .sym_i     (sym_i),
    .sym_q     (sym_q),
    .sym_dec_i (sym_dec_i),
    .sym_dec_q (sym_dec_q),
    .hsel      (1'b0),
    .haddr     (14'bx),
    .htrans    (2'd0),
    .hwrite    (1'bx),
    .hsize     (3'bx),
    .hwdata    (32'bx),
    .hready    (1'b1),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq)
  );

  // CLOCKS
  always #(MCLK_PERIOD_NS / 2) mclk = ~mclk;
  always #(HCLK_PERIOD_NS / 2) hclk = ~hclk;

  // SRAM INPUTS
  // The enables, write and read strobes and addresses of every SRAM port, each tap bank's two ports
  // and each pilot buffer's one. An unknown address is harmless while its port is disabled, but a flop
  // behind one that becomes known only at the first slot is a reset that the design lacks.
  logic [LANES+1:0] sram_unknown;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bank
    assign sram_unknown[lane] = $isunknown({
        dut.g_lane[lane].u_lane.bank.memory.A_MEN, dut.g_lane[lane].u_lane.bank.memory.A_WEN,
        dut.g_lane[lane].u_lane.bank.memory.A_REN, dut.g_lane[lane].u_lane.bank.memory.A_ADDR,
        dut.g_lane[lane].u_lane.bank.memory.B_MEN, dut.g_lane[lane].u_lane.bank.memory.B_WEN,
        dut.g_lane[lane].u_lane.bank.memory.B_REN, dut.g_lane[lane].u_lane.bank.memory.B_ADDR});
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_pilot
    assign sram_unknown[LANES + buffer] = $isunknown({
        dut.u_fll.buffers[buffer].pilot_buffer.memory.A_MEN, dut.u_fll.buffers[buffer].pilot_buffer.memory.A_WEN,
        dut.u_fll.buffers[buffer].pilot_buffer.memory.A_REN, dut.u_fll.buffers[buffer].pilot_buffer.memory.A_ADDR});
  end

  // CHECK
  // Sampled at every falling edge of either clock while checking is on.
  string names [OUTPUTS] = '{"fwd_valid", "sym_valid", "hreadyout", "hresp", "irq", "scan_out", "SRAM inputs"};
  int unknown_count [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  bit checking = 1'b0;
  bit checked_in_reset = 1'b0;
  string phase = "";

  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    return {|sram_unknown, $isunknown(scan_out), $isunknown(irq), $isunknown(hresp), $isunknown(hreadyout),
            $isunknown(sym_valid), $isunknown(fwd_valid)};
  endfunction

  task automatic sample();
    logic [OUTPUTS-1:0] unknown = unknown_outputs();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index]) begin
        if (unknown_count[index] == 0) begin
          first_unknown[index] = $realtime;
          $display("unknown %s at %0.3f ns (%s)", names[index], $realtime, phase);
        end
        unknown_count[index]++;
      end
    end
  endtask

  always @(negedge mclk) if (checking) sample();
  always @(negedge hclk) if (checking) sample();

  // SEQUENCE
  // Both resets fall together off the clock edges and are held for the specification's minimum
  // (16 mclk and 8 hclk cycles). +reset_cycles=N holds them for N cycles of each clock instead,
  // and 0 releases them 1 ns after assertion, before either synchronizer has seen an edge.
  // +no_reset takes the resets from unknown straight to released.
  int mclk_cycles = 16;
  int hclk_cycles = 8;
  int reset_cycles;
  bit no_reset;

  // The design's assertions are disabled by its resets, which start unknown, so they stay off until
  // two cycles of each clock into the reset (and for good with +no_reset). The modem's internal
  // reset asserts only at the second mclk edge after mrst_n falls.
  initial begin
    $assertoff;
    if ($value$plusargs("reset_cycles=%d", reset_cycles)) begin
      mclk_cycles = reset_cycles;
      hclk_cycles = reset_cycles;
    end
    no_reset = $test$plusargs("no_reset");
    repeat (START_CYCLES) @(posedge mclk);
    #(MCLK_PERIOD_NS / 3);

    if (no_reset) begin
      mrst_n = 1'b1;
      hresetn = 1'b1;
      $display("resets released at %0.3f ns without assertion", $realtime);
    end else begin
      mrst_n = 1'b0;
      hresetn = 1'b0;
      $display("resets asserted at %0.3f ns", $realtime);
      if (mclk_cycles == 0 && hclk_cycles == 0) begin
        #1;
        fork
          begin
            repeat (SETTLE_CYCLES) @(posedge mclk);
            $asserton;
          end
        join_none
      end else begin
        fork
          begin
            repeat (SETTLE_CYCLES) @(posedge mclk);
          end
          begin
            repeat (SETTLE_CYCLES) @(posedge hclk);
          end
        join
        $asserton;
        phase = "in reset";
        checking = 1'b1;
        checked_in_reset = 1'b1;
        fork
          begin
            repeat (mclk_cycles - SETTLE_CYCLES) @(posedge mclk);
          end
          begin
            repeat (hclk_cycles - SETTLE_CYCLES) @(posedge hclk);
          end
        join
        #(MCLK_PERIOD_NS / 3);
      end
      mrst_n = 1'b1;
      hresetn = 1'b1;
      $display("resets released at %0.3f ns", $realtime);
    end

    phase = "after release";
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge mclk);
    checking = 1'b0;
    report();
    $finish;
  end

  // VERDICT
  task automatic report();
    string failed = "";
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] != 0) begin
        failed = {failed, " ", names[index]};
      end
    end
    if (failed == "") begin
      $display("RESET X CHECK PASS: fwd_valid sym_valid hreadyout hresp irq scan_out and the SRAM enables, strobes and addresses known %s %0d mclk cycles after release",
               checked_in_reset ? "from two cycles after assertion to" : "for", RUN_CYCLES);
    end else begin
      $display("RESET X CHECK FAIL: unknown%s", failed);
      $error("control outputs or SRAM inputs unknown after reset");
    end
  endtask

  // WATCHDOG
  initial begin
    #(MCLK_PERIOD_NS * (START_CYCLES + RUN_CYCLES + 1000));
    $fatal(1, "watchdog expired");
  end

endmodule
