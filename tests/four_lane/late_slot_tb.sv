`timescale 1ns/1ps
module late_slot_tb;

  // REGISTER MAP AND FIGURES
  localparam logic [13:0] ADDR_ID = 14'h000;
  localparam logic [13:0] ADDR_CTRL = 14'h004;
  localparam logic [13:0] ADDR_EQ_CFG = 14'h008;
  localparam logic [13:0] TAP_WINDOW = 14'h1000;
  localparam logic [31:0] ID_BASE = 32'h4551_0100;
  localparam int LANES = 4;
  localparam int TAPS_PER_LANE = 6;
  localparam int ACTIVE_WORDS = LANES * TAPS_PER_LANE;
  localparam int MRST_MIN_MCLK = 16;
  localparam int HRST_MIN_HCLK = 8;
  localparam int WINDOW_WAIT_LIMIT = 40;

  // BENCH LIMITS
  // These only stop a hung run.
  localparam int TRANSFER_TIMEOUT = 2000;
  localparam int COMMIT_READS = 400;
  localparam int DRAIN_CYCLES = 400;
  localparam int WATCHDOG_US = 2000;

  // CASE FILE SIZES
  localparam int PHASE_WORDS = 24;
  localparam int MAX_PHASES = 64;
  localparam int MAX_CANDIDATES = 4;
  localparam int MAX_SYMBOLS = 256;
  localparam int CONFIG_WORDS = 1 << 10;
  localparam int STIM_WORDS = 1 << 16;
  localparam int EXPECT_WORDS = 1 << 15;
  localparam int TAP_WORDS = 1 << 13;

  // PORTS
  logic mclk = 1'b0;
  logic hclk = 1'b0;
  logic mrst_n = 1'b1;
  logic hresetn = 1'b1;
  logic fe_valid = 1'b0;
  logic fe_sof = 1'b0;
  logic [11:0] fe_i = '0;
  logic [11:0] fe_q = '0;
  logic tw_valid = 1'b0;
  logic tw_sof = 1'b0;
  logic [11:0] tw_i = '0;
  logic [11:0] tw_q = '0;
  wire fwd_valid;
  wire fwd_sof;
  wire [11:0] fwd_i;
  wire [11:0] fwd_q;
  wire sym_valid;
  wire [13:0] sym_i;
  wire [13:0] sym_q;
  wire [4:0] sym_dec_i;
  wire [4:0] sym_dec_q;
  logic hsel = 1'b0;
  logic [13:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  assign hready = hreadyout;

  fyne_eq dut (
    .mclk(mclk),
    .mrst_n(mrst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fe_valid(fe_valid),
    .fe_sof(fe_sof),
    .fe_i(fe_i),
    .fe_q(fe_q),
    .tw_valid(tw_valid),
    .tw_sof(tw_sof),
    .tw_i(tw_i),
    .tw_q(tw_q),
    .fwd_valid(fwd_valid),
    .fwd_sof(fwd_sof),
    .fwd_i(fwd_i),
    .fwd_q(fwd_q),
    .sym_valid(sym_valid),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .sym_dec_i(sym_dec_i),
    .sym_dec_q(sym_dec_q),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq)
  );

  // RESULTS
  int errors = 0;
  int compares = 0;
  bit finished = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %t: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("SUMMARY late slot: %0d comparisons, %0d errors", compares, errors);
    if (errors == 0 && compares > 0)
      $display("BENCH PASS");
    else if (errors == 0)
      $display("BENCH FAIL: nothing was compared");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // CLOCKS
  // hclk starts at a phase that the seed chooses, so runs with other seeds meet the modem clock
  // at other offsets.
  real mclk_period = 7.272;
  real hclk_period = 10.0;
  int unsigned seed = 1;

  initial begin
    real hclk_phase;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("period_ns=%f", mclk_period))
      mclk_period = 7.272;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    hclk_phase = 0.5 + real'((seed * 32'd2654435761) % 32'd9000) / 1000.0;
    $display("NOTE mclk %0.3f ns, hclk %0.3f ns from %0.3f ns, seed %0d", mclk_period, hclk_period, hclk_phase,
             seed);
    fork
      forever begin
        #(mclk_period * 0.5ns);
        mclk = ~mclk;
      end
      begin
        #(hclk_phase * 1ns);
        forever begin
          #(hclk_period * 0.5ns);
          hclk = ~hclk;
        end
      end
    join_none
  end

  initial begin
    #(WATCHDOG_US * 1us);
    fail($sformatf("watchdog: run not finished after %0d us", WATCHDOG_US));
    finish_run();
  end

  // CASE FILES
  string folder = "tests/cases/late_slot_window/l4";
  logic [31:0] config_words [CONFIG_WORDS];
  logic [31:0] phase_words [1 + MAX_PHASES * PHASE_WORDS];
  logic [51:0] stim_words [STIM_WORDS];
  logic [37:0] expect_words [EXPECT_WORDS];
  logic [31:0] tap_words [TAP_WORDS];

  function automatic int count_of(input logic [63:0] word, input int limit, input string name);
    if ($isunknown(word) || word == 0 || word >= 64'(limit)) begin
      fail($sformatf("%s/%s: no usable count in its first line", folder, name));
      return 0;
    end
    return int'(word);
  endfunction

  // SAMPLE STREAM AND SYMBOLS
  // Inputs change and outputs are read at the falling mclk edge. stream_cycle numbers the stimulus
  // word on the inputs, as the case's cycles do.
  bit streaming = 1'b0;
  int stream_offset = 0;
  int stream_length = 0;
  int stream_cycle = -1;
  bit capturing = 1'b0;
  int captured = 0;
  logic [37:0] symbols [MAX_SYMBOLS];
  longint symbol_edges [MAX_SYMBOLS];
  longint mclk_edges = 0;

  always @(negedge mclk) begin : sample_side
    logic [51:0] word;
    mclk_edges++;
    if (capturing && mrst_n && sym_valid === 1'b1) begin
      if (captured < MAX_SYMBOLS) begin
        symbols[captured] = {sym_i, sym_q, sym_dec_i, sym_dec_q};
        symbol_edges[captured] = mclk_edges;
      end
      captured++;
    end
    word = '0;
    if (streaming) begin
      stream_cycle++;
      if (stream_cycle < stream_length)
        word = stim_words[1 + stream_offset + stream_cycle];
      else
        streaming = 1'b0;
    end
    {fe_valid, fe_sof, fe_i, fe_q, tw_valid, tw_sof, tw_i, tw_q} = word;
  end

  // AHB MASTER
  // One transfer at a time, driven at the falling hclk edge. The response is taken in the
  // data-phase cycle in which hreadyout is high.
  int transfer_waits = 0;
  int address_cycle = 0;

  task automatic transfer(input logic write, input logic [13:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic okay);
    int cycles;
    @(negedge hclk);
    address_cycle = stream_cycle;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = 3'd2;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? wdata : '0;
    cycles = 0;
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
      cycles++;
      if (cycles > TRANSFER_TIMEOUT) begin
        fail($sformatf("transfer to 0x%04h not finished after %0d hclk cycles", address, cycles));
        finish_run();
      end
    end
    transfer_waits = cycles;
    rdata = hrdata;
    okay = (hresp === 1'b0);
  endtask

  task automatic reg_write(input logic [13:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic okay;
    transfer(1'b1, address, value, unused, okay);
    if (!okay)
      fail($sformatf("write of 0x%08h to 0x%04h ended with ERROR", value, address));
  endtask

  task automatic reg_read(input logic [13:0] address, output logic [31:0] value);
    logic okay;
    transfer(1'b0, address, '0, value, okay);
    if (!okay)
      fail($sformatf("read of 0x%04h ended with ERROR", address));
  endtask

  task automatic commit();
    logic [31:0] value;
    int reads;
    reg_write(ADDR_CTRL, 32'h1);
    reads = 0;
    do begin
      reg_read(ADDR_CTRL, value);
      reads++;
      if (reads > COMMIT_READS) begin
        fail("CTRL.COMMIT still reads 1");
        finish_run();
      end
    end while (value[0] !== 1'b0);
  endtask

  // WINDOW WRITE OF A PHASE
  // The write is issued at the first falling hclk edge after the stream reaches its issue cycle.
  // The stream cycles at the address phase and at the end of the transfer bound where it landed.
  int issued_cycle = 0;
  int answered_cycle = 0;
  bit window_okay = 1'b0;

  task automatic window_write(input int issue, input logic [13:0] address, input logic [31:0] value);
    logic [31:0] unused;
    while (stream_cycle < issue)
      @(negedge mclk);
    transfer(1'b1, address, value, unused, window_okay);
    issued_cycle = address_cycle;
    answered_cycle = stream_cycle;
    if (!window_okay)
      fail($sformatf("window write to 0x%04h ended with ERROR", address));
    if (transfer_waits >= WINDOW_WAIT_LIMIT)
      fail($sformatf("window write to 0x%04h waited %0d hclk cycles", address, transfer_waits));
  endtask

  // PHASES
  int phase_count = 0;
  int config_count = 0;
  logic [31:0] enable_config = '0;
  int landed [2][MAX_CANDIDATES];

  function automatic logic [31:0] field(input int phase, input int index);
    return phase_words[1 + phase * PHASE_WORDS + index];
  endfunction

  // ENABLE falls and rises again, so the phase starts as from reset with a cold restore. The
  // cold-start words are written once.
  task automatic restart(input bit first);
    reg_write(ADDR_EQ_CFG, enable_config & ~32'h1);
    commit();
    for (int index = 0; index < config_count; index++) begin
      logic [13:0] address;
      address = config_words[1 + 2 * index][13:0];
      if (address == ADDR_CTRL || (!first && address >= TAP_WINDOW))
        continue;
      reg_write(address, config_words[2 + 2 * index]);
    end
    commit();
  endtask

  task automatic run_phase(input int phase, input bit first);
    int issue;
    int symbol_count;
    int expect_base;
    int tap_base;
    int candidates;
    int late_slot;
    int long_gap;
    int matched;
    int match_count;
    logic [13:0] address;
    logic [31:0] value;
    logic [31:0] data;

    issue = int'(field(phase, 2));
    address = field(phase, 3)[13:0];
    value = field(phase, 4);
    late_slot = int'(field(phase, 5));
    symbol_count = int'(field(phase, 6));
    expect_base = int'(field(phase, 7));
    tap_base = int'(field(phase, 8));
    candidates = int'(field(phase, 9));
    long_gap = int'(field(phase, 22));
    if (candidates < 1 || candidates > MAX_CANDIDATES || symbol_count < 1 || symbol_count > MAX_SYMBOLS) begin
      fail($sformatf("phase %0d: record out of range", phase));
      finish_run();
    end

    restart(first);
    repeat (40) @(negedge mclk);

    // stream with the window write
    captured = 0;
    capturing = 1'b1;
    stream_offset = int'(field(phase, 0));
    stream_length = int'(field(phase, 1));
    stream_cycle = -1;
    streaming = 1'b1;
    window_write(issue, address, value);
    wait (!streaming);
    for (int cycles = 0; cycles < DRAIN_CYCLES && captured < symbol_count; cycles++)
      @(negedge mclk);
    repeat (40) @(negedge mclk);
    capturing = 1'b0;
    if (captured != symbol_count) begin
      fail($sformatf("phase %0d: %0d symbols, the model gives %0d", phase, captured, symbol_count));
      return;
    end

    // Slot 0 restores and gives no symbol, so symbol k belongs to slot k + 1. The pipeline has a
    // fixed depth, so the symbols leave with the spacing of their slots, which repeats the pairs'.
    for (int symbol = 1; symbol < symbol_count; symbol++) begin
      int spacing;
      spacing = (symbol % 3 == 2) ? long_gap : 6;
      compares++;
      if (symbol_edges[symbol] - symbol_edges[symbol - 1] != longint'(spacing))
        fail($sformatf("phase %0d: symbol %0d follows symbol %0d after %0d cycles, its slot after %0d", phase,
                       symbol, symbol - 1, symbol_edges[symbol] - symbol_edges[symbol - 1], spacing));
    end

    // symbols against every candidate
    matched = -1;
    match_count = 0;
    for (int candidate = 0; candidate < candidates; candidate++) begin
      int differ;
      differ = 0;
      for (int symbol = 0; symbol < symbol_count; symbol++)
        if (symbols[symbol] !== expect_words[1 + expect_base + candidate * symbol_count + symbol])
          differ++;
      if (differ == 0) begin
        matched = candidate;
        match_count++;
      end
    end
    compares += symbol_count;
    if (match_count != 1) begin
      report_mismatch(phase, expect_base, symbol_count, candidates);
      return;
    end

    // the slot that first used the word lies between the write's address phase and its answer
    begin
      int first_use;
      int read_cycle;
      int read_before;
      string place;
      first_use = int'(field(phase, 10 + matched));
      read_cycle = int'(field(phase, 14 + matched));
      read_before = int'(field(phase, 18 + matched));
      if (read_cycle <= issued_cycle || read_before >= answered_cycle)
        fail({$sformatf("phase %0d: slot %0d first used the word, which port B reads in cycle %0d, ", phase,
                        first_use, read_cycle),
              $sformatf("but the write was issued in cycle %0d and answered in cycle %0d", issued_cycle,
                        answered_cycle)});
      landed[long_gap == 7 ? 0 : 1][first_use - late_slot + 1]++;
      if (first_use == late_slot + 1)
        place = "inside the late slot, after its read of the word";
      else if (first_use == late_slot)
        place = "before the late slot's read of the word";
      else
        place = "away from the late slot";
      $display("NOTE phase %0d, pairs 6, 6, %0d: write to 0x%04h issued in cycle %0d, answered in cycle %0d, %s",
               phase, long_gap, address, issued_cycle, answered_cycle, place);
      $display("NOTE phase %0d: slot %0d first used the word (late slot %0d), %0d symbols equal to the model's",
               phase, first_use, late_slot, symbol_count);
    end

    // active words of every bank against the model's taps
    for (int index = 0; index < ACTIVE_WORDS; index++) begin
      logic [31:0] expected;
      int lane;
      int tap;
      lane = index / TAPS_PER_LANE;
      tap = index % TAPS_PER_LANE;
      expected = tap_words[1 + tap_base + matched * ACTIVE_WORDS + index];
      reg_read(TAP_WINDOW + 14'(lane * 14'h400) + 14'(tap * 4), data);
      compares++;
      if (data !== expected)
        fail($sformatf("phase %0d: active word %0d of lane %0d reads 0x%08h, the model has 0x%08h", phase, tap,
                       lane, data, expected));
    end
  endtask

  // The first symbols that differ from the closest candidate.
  task automatic report_mismatch(input int phase, input int expect_base, input int symbol_count,
                                 input int candidates);
    int closest;
    int fewest;
    int shown;
    closest = 0;
    fewest = symbol_count + 1;
    for (int candidate = 0; candidate < candidates; candidate++) begin
      int differ;
      differ = 0;
      for (int symbol = 0; symbol < symbol_count; symbol++)
        if (symbols[symbol] !== expect_words[1 + expect_base + candidate * symbol_count + symbol])
          differ++;
      if (differ < fewest) begin
        fewest = differ;
        closest = candidate;
      end
    end
    fail($sformatf("phase %0d: the symbols equal the model's for no slot that could first use the window write",
                   phase));
    fail($sformatf("phase %0d: closest is the word used from slot %0d, with %0d of %0d symbols different", phase,
                   int'(field(phase, 10 + closest)), fewest, symbol_count));
    shown = 0;
    for (int symbol = 0; symbol < symbol_count && shown < 2; symbol++) begin
      logic [37:0] got;
      logic [37:0] expected;
      got = symbols[symbol];
      expected = expect_words[1 + expect_base + closest * symbol_count + symbol];
      if (got !== expected) begin
        shown++;
        fail($sformatf("phase %0d symbol %0d: got i %0d q %0d dec %0d,%0d, the model gives i %0d q %0d dec %0d,%0d",
                       phase, symbol, $signed(got[37:24]), $signed(got[23:10]), got[9:5], got[4:0],
                       $signed(expected[37:24]), $signed(expected[23:10]), expected[9:5], expected[4:0]));
      end
    end
  endtask

  // MAIN
  initial begin
    logic [31:0] id;
    void'($value$plusargs("cases=%s", folder));
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/phases.hex"}, phase_words);
    $readmemh({folder, "/stim.hex"}, stim_words);
    $readmemh({folder, "/expect.hex"}, expect_words);
    $readmemh({folder, "/taps.hex"}, tap_words);
    config_count = count_of(64'(config_words[0]), CONFIG_WORDS / 2, "config.hex");
    phase_count = count_of(64'(phase_words[0]), MAX_PHASES * PHASE_WORDS + 1, "phases.hex") / PHASE_WORDS;
    void'(count_of(64'(stim_words[0]), STIM_WORDS, "stim.hex"));
    void'(count_of(64'(expect_words[0]), EXPECT_WORDS, "expect.hex"));
    void'(count_of(64'(tap_words[0]), TAP_WORDS, "taps.hex"));
    if (errors > 0 || phase_count == 0)
      finish_run();
    for (int index = 0; index < config_count; index++)
      if (config_words[1 + 2 * index][13:0] == ADDR_EQ_CFG)
        enable_config = config_words[2 + 2 * index];
    if (enable_config[0] !== 1'b1) begin
      fail("config.hex does not set EQ_CFG.ENABLE");
      finish_run();
    end
    for (int pattern = 0; pattern < 2; pattern++)
      for (int candidate = 0; candidate < MAX_CANDIDATES; candidate++)
        landed[pattern][candidate] = 0;

    // both resets, longer than their minimum
    // The design's assertions stay off until the modem's internal reset, which asserts at the second
    // mclk edge after mrst_n falls, has cleared the unknown start state.
    $assertoff;
    #(1ns);
    mrst_n = 1'b0;
    hresetn = 1'b0;
    repeat (2) @(negedge mclk);
    $asserton;
    repeat (2 * MRST_MIN_MCLK) @(negedge mclk);
    repeat (2 * HRST_MIN_HCLK) @(negedge hclk);
    mrst_n = 1'b1;
    hresetn = 1'b1;
    repeat (10) @(negedge hclk);

    reg_read(ADDR_ID, id);
    compares++;
    if (id !== ID_BASE + LANES) begin
      fail($sformatf("ID reads 0x%08h: this bench needs the four-lane build", id));
      finish_run();
    end

    for (int phase = 0; phase < phase_count; phase++)
      run_phase(phase, phase == 0);

    // Every phase is checked above. These make sure that the sweep of issue cycles put writes both
    // inside the late slot and before its read, for both spacings.
    for (int pattern = 0; pattern < 2; pattern++) begin
      $display("NOTE pairs 6, 6, %0d: first use in slot late-1 %0d, late %0d, late+1 %0d, late+2 %0d phases",
               pattern == 0 ? 7 : 10, landed[pattern][0], landed[pattern][1], landed[pattern][2],
               landed[pattern][3]);
      if (landed[pattern][1] == 0 || landed[pattern][2] == 0)
        fail($sformatf("pairs 6, 6, %0d: no window write landed %s", pattern == 0 ? 7 : 10,
                       landed[pattern][2] == 0 ? "inside the late slot" : "just before the late slot's read"));
    end
    finish_run();
  end

endmodule
