// Shift testbench: random bits into every scan chain, with the lag and polarity found at each output.
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int MIN_OVERLAP = 64;
  localparam real PERIOD_NS = 40.0;

  // PORTS
  logic        mclk = 1'b0;
  logic        hclk = 1'b0;
  logic [7:0]  scan_in = '0;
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

  // Functional inputs held still, resets released, shift mode.
  fyne_eq dut (
    .mclk      (mclk),
    .mrst_n    (1'b1),
    .hclk      (hclk),
    .hresetn   (1'b1),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .fe_valid  (1'b0),
    .fe_sof    (1'b0),
    .fe_i      (12'd0),
    .fe_q      (12'd0),
    .tw_valid  (1'b0),
    .tw_sof    (1'b0),
    .tw_i      (12'd0),
    .tw_q      (12'd0),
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
    .haddr     (14'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd0),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq)
  );

  // CLOCKS
  // Both at the shift period, hclk a quarter period behind mclk, so that the sampling point of
  // each cycle (at 5 ns) lies after both previous rising edges and before both next ones.
  initial begin
    #(PERIOD_NS / 4);
    forever begin
      mclk = 1'b1;
      #(PERIOD_NS / 2);
      mclk = 1'b0;
      #(PERIOD_NS / 2);
    end
  end

  initial begin
    #(PERIOD_NS / 2);
    forever begin
      hclk = 1'b1;
      #(PERIOD_NS / 2);
      hclk = 1'b0;
      #(PERIOD_NS / 2);
    end
  end

  // SHIFT
  // Before rising edge k of each clock the output is sampled and input bit k applied, so a chain
  // of n flops gives back input bit k - n in sample k.
  bit in_bits [CHAINS][MAX_CYCLES];
  bit out_bits [CHAINS][MAX_CYCLES];
  int cycles;
  int seed;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 2048;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "cycles %0d over the limit %0d", cycles, MAX_CYCLES);
    end
    void'($urandom(seed));
    #(PERIOD_NS / 8);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        out_bits[chain][cycle] = scan_out[chain];
        in_bits[chain][cycle] = 1'($urandom);
        scan_in[chain] = in_bits[chain][cycle];
      end
      #(PERIOD_NS);
    end
    report();
    $finish;
  end

  // LAG SEARCH
  // The smallest lag at which every later sample equals the input of that many cycles before,
  // in either polarity. Random input makes a false match over 64 or more samples negligible.
  task automatic report();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found = -1;
      bit inverted = 1'b0;
      for (int lag = 1; lag <= cycles - MIN_OVERLAP && found < 0; lag++) begin
        bit same = 1'b1;
        bit opposite = 1'b1;
        for (int cycle = lag; cycle < cycles && (same || opposite); cycle++) begin
          if (out_bits[chain][cycle] != in_bits[chain][cycle - lag]) begin
            same = 1'b0;
          end else begin
            opposite = 1'b0;
          end
        end
        if (same || opposite) begin
          found = lag;
          inverted = opposite;
        end
      end
      if (found < 0) begin
        $display("CHAIN %0d LAG none", chain);
      end else begin
        $display("CHAIN %0d LAG %0d POLARITY %0s", chain, found, inverted ? "inverted" : "true");
      end
    end
  endtask

  // WATCHDOG
  initial begin
    #(PERIOD_NS * (MAX_CYCLES + 16));
    $fatal(1, "watchdog expired");
  end

endmodule
