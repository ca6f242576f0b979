module fyne_eq_tb;

  // REGISTER MAP
  localparam logic [13:0] ADDR_ID = 14'h000;
  localparam logic [13:0] ADDR_CTRL = 14'h004;
  localparam logic [13:0] ADDR_EQ_CFG = 14'h008;
  localparam logic [13:0] ADDR_LOOP_CFG = 14'h00C;
  localparam logic [13:0] ADDR_SF_CFG = 14'h010;
  localparam logic [13:0] ADDR_LOCK_CFG = 14'h014;
  localparam logic [13:0] ADDR_LOCK_LEVEL = 14'h018;
  localparam logic [13:0] ADDR_STATUS = 14'h020;
  localparam logic [13:0] ADDR_IRQ_EN = 14'h024;
  localparam logic [13:0] ADDR_FREQ = 14'h028;
  localparam logic [13:0] ADDR_DROPS = 14'h02C;
  localparam logic [13:0] ADDR_TWIN = 14'h030;
  localparam logic [13:0] ADDR_LOCKS = 14'h034;
  localparam logic [13:0] ADDR_SYMBOLS = 14'h038;

  localparam logic [31:0] ID_BASE = 32'h4551_0100;
  localparam logic [31:0] DEFAULT_EQ_CFG = 32'h0000_0500;
  localparam logic [31:0] DEFAULT_LOOP_CFG = 32'h000C_0C06;
  localparam logic [31:0] DEFAULT_SF_CFG = 32'h0000_0040;
  localparam logic [31:0] DEFAULT_LOCK_CFG = 32'h0000_0640;
  localparam logic [31:0] DEFAULT_LOCK_LEVEL = 32'h0020_0038;

  // STATUS bits
  localparam int BIT_OVERFLOW = 0;
  localparam int BIT_LOCK_LOST = 1;
  localparam int BIT_SNAPSHOT = 2;
  localparam int BIT_TWIN_MISSING = 3;
  localparam int BIT_SLIP = 7;
  localparam int BIT_LOCKED = 8;
  localparam int BIT_REACQUIRING = 9;
  localparam int BIT_MODEM_RESET = 10;

  // SPECIFICATION FIGURES
  localparam int MRST_MIN_MCLK = 16;
  localparam int MRST_MIN_HCLK = 8;
  localparam int HRST_MIN_HCLK = 8;
  localparam int HRST_MIN_MCLK = 16;
  localparam int WINDOW_WAIT_LIMIT = 40;
  localparam int PILOT_HOLD_EXTRA = 8;
  localparam int SINE_FIRST = 101;
  localparam int SINE_LAST = 32767;

  // BENCH LIMITS
  // These bound waits that the specification leaves open; they only stop a hung run.
  localparam int COMMIT_TIMEOUT = 400;
  localparam int TRANSFER_TIMEOUT = 2000;
  localparam int STATUS_AGE = 60;
  localparam int DRAIN_CYCLES = 2000;
  localparam int STIM_WORDS = 1 << 19;
  localparam int STIM_LINES = 1 << 17;
  localparam int EXPECT_WORDS = 1 << 17;
  localparam int CONFIG_WORDS = 1 << 13;
  localparam int RING = 1024;
  localparam int TWIN_TAIL = 8;

  // PORTS
  logic mclk = 1'b0;
  logic hclk = 1'b0;
  // Both resets fall just after time 0, so asynchronous resets act before the first clock edge.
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

  // One slave on the bus, so its own ready is the bus ready.
  assign hready = hreadyout;

  fyne_eq dut (
    .mclk(mclk),
    .mrst_n(mrst_n),
    .hclk(hclk),
    .hresetn(hresetn),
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
    .irq(irq),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "workload";
  string case_name = "";
  string cases_root = "tests/cases";
  real mclk_period = 7.272;
  real hclk_period = 10.0;
  int unsigned seed = 0;
  int unsigned random_state = 32'h1234_5678;
  int errors = 0;
  int checks = 0;
  int compares = 0;
  int lanes = 0;
  int taps_per_lane = 0;
  int pilot_len = 64;
  bit finished = 1'b0;

  // RESULT REPORTING
  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %t: %s", $realtime, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  function automatic void note(input string message);
    $display("NOTE %t: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("SUMMARY test %s seed %0d: %0d checks, %0d comparisons, %0d errors", test_name, seed,
             checks, compares, errors);
    if (errors == 0 && checks > 0 && compares > 0)
      $display("BENCH PASS");
    else if (errors == 0)
      $display("BENCH FAIL: nothing was compared");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
    #(1ns);
  endtask

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // CLOCKS
  longint mclk_edges = 0;
  longint hclk_edges = 0;

  initial begin
    real hclk_phase;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("period_ns=%f", mclk_period))
      mclk_period = 7.272;
    if ($value$plusargs("seed=%d", seed))
      random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    else begin
      seed = $urandom;
      random_state = seed | 32'h1;
    end
    if (random_state == 0)
      random_state = 32'h1;
    hclk_phase = 0.5 + (random_word() % 9000) / 1000.0;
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

  always @(posedge mclk)
    mclk_edges <= mclk_edges + 1;

  always @(posedge hclk)
    hclk_edges <= hclk_edges + 1;

  // Edges since each reset was released; zero while it is asserted.
  int mclk_since_reset = 0;
  int hclk_since_reset = 0;

  // Edges since each reset was asserted. A netlist started in a random state resets its flops at the
  // first clock edge, so outputs are judged from the second.
  int mclk_in_reset = 0;
  int hclk_in_reset = 0;

  always @(posedge mclk)
    mclk_in_reset <= mrst_n ? 0 : mclk_in_reset + 1;

  always @(posedge hclk)
    hclk_in_reset <= hresetn ? 0 : hclk_in_reset + 1;

  always @(posedge mclk or negedge mrst_n)
    if (!mrst_n)
      mclk_since_reset <= 0;
    else if (mclk_since_reset < 1000000)
      mclk_since_reset <= mclk_since_reset + 1;

  always @(posedge hclk or negedge hresetn)
    if (!hresetn)
      hclk_since_reset <= 0;
    else if (hclk_since_reset < 1000000)
      hclk_since_reset <= hclk_since_reset + 1;

  // WATCHDOG
  // A case file adds twice its stream time, so a long case is not cut.
  longint watchdog_us = 2000;

  initial begin
    longint waited_us;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 2000;
    waited_us = 0;
    while (waited_us < watchdog_us) begin
      #(10us);
      waited_us += 10;
    end
    fail($sformatf("watchdog: run not finished after %0d us", watchdog_us));
    finish_run();
  end

  // CASE FILES
  // A stim.hex line holds a cycle's word in bits 51:0, the idle cycles after it in bits 63:52 and
  // further repeats of both in bits 79:64.
  logic [51:0] stim_words [STIM_WORDS];
  logic [79:0] stim_lines [STIM_LINES];
  logic [37:0] expect_words [EXPECT_WORDS];
  logic [31:0] config_words [CONFIG_WORDS];
  logic [31:0] final_words [CONFIG_WORDS];
  int stim_count = 0;
  int expect_count = 0;
  int config_count = 0;
  int final_count = 0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    int errors_before;
    string folder;
    string path;
    folder = $sformatf("%s/%s/l%0d", cases_root, name, lanes);
    note($sformatf("case files from %s", folder));
    path = {folder, "/config.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("missing case file %s", path));
      finish_run();
    end
    $readmemh(path, config_words);
    path = {folder, "/stim.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("missing case file %s", path));
      finish_run();
    end
    $readmemh(path, stim_lines);
    path = {folder, "/expect.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("missing case file %s", path));
      finish_run();
    end
    $readmemh(path, expect_words);
    path = {folder, "/final.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("missing case file %s", path));
      finish_run();
    end
    $readmemh(path, final_words);
    errors_before = errors;
    config_count = int'(config_words[0]);
    stim_count = int'(stim_lines[0]);
    expect_count = int'(expect_words[0]);
    final_count = int'(final_words[0]);
    check(config_count > 0 && 2 * config_count < CONFIG_WORDS, $sformatf("config.hex holds %0d writes", config_count));
    check(stim_count > 0 && stim_count < STIM_WORDS, $sformatf("stim.hex holds %0d cycles", stim_count));
    check(expect_count > 0 && expect_count < EXPECT_WORDS, $sformatf("expect.hex holds %0d symbols", expect_count));
    check(final_count > 0 && 2 * final_count < CONFIG_WORDS, $sformatf("final.hex holds %0d words", final_count));
    if (errors > errors_before)
      finish_run();
    expand_stimulus();
    if (errors > errors_before)
      finish_run();
    watchdog_us += longint'(2.0 * stim_count * mclk_period / 1000.0);
    check(config_words[2 * config_count - 1][13:0] == ADDR_CTRL && config_words[2 * config_count][0],
          "config.hex does not end with a write of CTRL.COMMIT");
    note($sformatf("case %s: %0d writes, %0d cycles, %0d symbols", name, config_count, stim_count, expect_count));
  endtask

  task automatic expand_stimulus();
    int cycle;
    int line;
    logic [79:0] entry;
    stim_words[0] = 52'(stim_count);
    cycle = 0;
    line = 1;
    while (cycle < stim_count && line < STIM_LINES) begin
      entry = stim_lines[line];
      if ($isunknown(entry)) begin
        fail($sformatf("stim.hex ends at line %0d after %0d of %0d cycles", line, cycle, stim_count));
        return;
      end
      for (int repeat_index = 0; repeat_index <= int'(entry[79:64]) && cycle < stim_count; repeat_index++) begin
        stim_words[1 + cycle] = entry[51:0];
        cycle++;
        for (int idle = 0; idle < int'(entry[63:52]) && cycle < stim_count; idle++) begin
          stim_words[1 + cycle] = '0;
          cycle++;
        end
      end
      line++;
    end
    check(cycle == stim_count, $sformatf("stim.hex gives %0d of %0d cycles", cycle, stim_count));
  endtask

  // Last value that config.hex writes to a register, or its reset value.
  function automatic logic [31:0] config_value(input logic [13:0] address, input logic [31:0] reset_value);
    logic [31:0] value;
    value = reset_value;
    for (int index = 0; index < config_count; index++)
      if (config_words[1 + 2 * index][13:0] == address)
        value = config_words[2 + 2 * index];
    return value;
  endfunction

  // AHB MASTER
  // Every action happens at the falling hclk edge: the slave's outputs are read there and the next
  // request is driven there, so the slave samples stable values at the rising edge.
  localparam logic [1:0] KIND_TRANSFER = 2'd0;
  localparam logic [1:0] KIND_IDLE = 2'd1;
  localparam logic [1:0] KIND_OTHER_SLAVE = 2'd2;
  localparam logic [1:0] RESULT_OKAY = 2'd0;
  localparam logic [1:0] RESULT_ERROR = 2'd1;
  localparam logic [1:0] RESULT_ABORTED = 2'd2;

  typedef struct packed {
    logic [1:0] kind;
    logic write;
    logic [13:0] addr;
    logic [2:0] size;
    logic [1:0] trans;
    logic [31:0] wdata;
    logic [31:0] tag;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  ahb_request_t address_request;
  ahb_request_t data_request;
  bit address_busy = 1'b0;
  bit data_busy = 1'b0;
  bit data_error_first = 1'b0;
  int data_cycles = 0;
  int tag_next = 0;
  longint hclk_ticks = 0;
  bit result_done [RING];
  logic [1:0] result_status [RING];
  logic [31:0] result_rdata [RING];
  int result_waits [RING];
  longint result_accept [RING];
  longint result_end [RING];
  bit idle_ready_check = 1'b1;
  logic irq_history [256];

  initial
    for (int index = 0; index < RING; index++)
      result_done[index] = 1'b1;

  function automatic void finish_data(input logic [1:0] status, input logic [31:0] rdata);
    int slot;
    slot = data_request.tag % RING;
    result_status[slot] = status;
    result_rdata[slot] = rdata;
    result_waits[slot] = (status == RESULT_ERROR) ? data_cycles - 2 : data_cycles - 1;
    result_end[slot] = hclk_ticks;
    result_done[slot] = 1'b1;
    data_busy = 1'b0;
  endfunction

  always @(negedge hclk) begin : ahb_master
    logic ready;
    logic response;
    logic [31:0] rdata;
    hclk_ticks++;
    ready = hreadyout;
    response = hresp;
    rdata = hrdata;
    irq_history[hclk_ticks % 256] = irq;
    if (data_busy)
      hwdata = data_request.write ? data_request.wdata : random_word();
    if (hresetn !== 1'b1) begin
      if (data_busy)
        finish_data(RESULT_ABORTED, '0);
      if (hclk_in_reset >= 2)
        check(ready === 1'b1 && response === 1'b0, "hreadyout low or ERROR while hresetn is low");
      hsel = 1'b0;
      htrans = 2'b00;
    end else begin
      // the synchronized reset releases two edges after hresetn at the earliest
      if (data_busy && hclk_since_reset < 2)
        check(ready === 1'b0, $sformatf("transfer to 0x%04h completes %0d hclk edges after hresetn rose",
                                        data_request.addr, hclk_since_reset));
      if (data_busy) begin
        data_cycles++;
        if (data_error_first) begin
          check(ready === 1'b1 && response === 1'b1,
                $sformatf("ERROR response to 0x%04h not completed in its second cycle", data_request.addr));
          finish_data(RESULT_ERROR, rdata);
        end else if (ready === 1'b0 && response === 1'b1) begin
          data_error_first = 1'b1;
        end else if (ready === 1'b1 && response === 1'b1) begin
          fail($sformatf("one-cycle ERROR response to 0x%04h", data_request.addr));
          finish_data(RESULT_ERROR, rdata);
        end else if (ready === 1'b1 && response === 1'b0) begin
          finish_data(RESULT_OKAY, rdata);
        end else if (ready !== 1'b0 || response !== 1'b0) begin
          fail($sformatf("unknown response to 0x%04h", data_request.addr));
          finish_data(RESULT_ERROR, rdata);
        end
      end else if (hclk_since_reset > 8 && idle_ready_check) begin
        check(ready === 1'b1 && response === 1'b0, "slave not ready and OKAY with no transfer in progress");
      end
      if (!address_busy && ahb_queue.size() > 0) begin
        address_request = ahb_queue.pop_front();
        address_busy = 1'b1;
      end
      hsel = 1'b0;
      htrans = 2'b00;
      if (address_busy) begin
        haddr = address_request.addr;
        hwrite = address_request.write;
        hsize = address_request.size;
        if (address_request.kind == KIND_IDLE) begin
          result_done[address_request.tag % RING] = 1'b1;
          result_status[address_request.tag % RING] = RESULT_OKAY;
          address_busy = 1'b0;
        end else if (address_request.kind == KIND_OTHER_SLAVE) begin
          htrans = address_request.trans;
          if (ready === 1'b1) begin
            result_done[address_request.tag % RING] = 1'b1;
            result_status[address_request.tag % RING] = RESULT_OKAY;
            address_busy = 1'b0;
          end
        end else begin
          hsel = 1'b1;
          htrans = address_request.trans;
          if (ready === 1'b1) begin
            data_request = address_request;
            data_busy = 1'b1;
            data_cycles = 0;
            data_error_first = 1'b0;
            address_busy = 1'b0;
            result_accept[data_request.tag % RING] = hclk_ticks;
          end
        end
      end
    end
  end

  task automatic ahb_issue(input logic [1:0] kind, input logic write, input logic [13:0] addr,
                           input logic [31:0] wdata, input logic [2:0] size, input logic [1:0] trans,
                           output int tag);
    ahb_request_t request;
    tag = tag_next;
    tag_next++;
    request.kind = kind;
    request.write = write;
    request.addr = addr;
    request.size = size;
    request.trans = trans;
    request.wdata = wdata;
    request.tag = tag;
    result_done[tag % RING] = 1'b0;
    result_status[tag % RING] = RESULT_ABORTED;
    result_waits[tag % RING] = 0;
    result_accept[tag % RING] = -1;
    ahb_queue.push_back(request);
  endtask

  task automatic issue_read(input logic [13:0] addr, output int tag);
    ahb_issue(KIND_TRANSFER, 1'b0, addr, '0, 3'd2, 2'b10, tag);
  endtask

  task automatic issue_write(input logic [13:0] addr, input logic [31:0] wdata, output int tag);
    ahb_issue(KIND_TRANSFER, 1'b1, addr, wdata, 3'd2, 2'b10, tag);
  endtask

  task automatic issue_idle(output int tag);
    ahb_issue(KIND_IDLE, 1'b0, '0, '0, 3'd2, 2'b00, tag);
  endtask

  task automatic ahb_wait(input int tag);
    int ticks;
    ticks = 0;
    while (!result_done[tag % RING]) begin
      @(negedge hclk);
      ticks++;
      if (ticks > TRANSFER_TIMEOUT) begin
        fail($sformatf("AHB transfer %0d not finished after %0d hclk cycles", tag, ticks));
        finish_run();
      end
    end
  endtask

  task automatic wait_accepted(input int tag);
    while (result_accept[tag % RING] < 0 && !result_done[tag % RING])
      @(negedge hclk);
  endtask

  function automatic logic [1:0] status_of(input int tag);
    return result_status[tag % RING];
  endfunction

  function automatic logic [31:0] rdata_of(input int tag);
    return result_rdata[tag % RING];
  endfunction

  function automatic int waits_of(input int tag);
    return result_waits[tag % RING];
  endfunction

  task automatic reg_read(input logic [13:0] addr, output logic [31:0] data);
    int tag;
    issue_read(addr, tag);
    ahb_wait(tag);
    check(status_of(tag) == RESULT_OKAY, $sformatf("read of 0x%04h ended with response %0d", addr, status_of(tag)));
    data = rdata_of(tag);
  endtask

  task automatic reg_write(input logic [13:0] addr, input logic [31:0] data);
    int tag;
    issue_write(addr, data, tag);
    ahb_wait(tag);
    check(status_of(tag) == RESULT_OKAY, $sformatf("write of 0x%04h ended with response %0d", addr, status_of(tag)));
  endtask

  task automatic reg_expect(input logic [13:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    compares++;
    check(data === expected, $sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  task automatic hclk_wait(input int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  task automatic mclk_wait(input int cycles);
    repeat (cycles) @(negedge mclk);
  endtask

  // Wait for CTRL.COMMIT to read 0; returns the number of reads.
  task automatic wait_commit_done(output int reads);
    logic [31:0] data;
    reads = 0;
    do begin
      reg_read(ADDR_CTRL, data);
      reads++;
      if (reads > COMMIT_TIMEOUT) begin
        fail("CTRL.COMMIT still reads 1 after the bench's commit timeout");
        finish_run();
      end
    end while (data[0] !== 1'b0);
  endtask

  // SAMPLE DRIVER
  localparam int MODE_IDLE = 0;
  localparam int MODE_CASE = 1;
  localparam int MODE_SYNTHETIC = 2;

  int drive_mode = MODE_IDLE;
  int stream_position = 0;
  int stream_length = 0;
  bit stream_done = 1'b1;
  int synthetic_fe_gap = 0;
  int synthetic_tw_gap = 0;
  int synthetic_fe_phase = 0;
  int synthetic_tw_phase = 0;
  bit synthetic_random = 1'b0;
  logic [23:0] synthetic_fe_sample = '0;
  logic [23:0] synthetic_tw_sample = '0;
  logic [51:0] inject_words [$];

  function automatic logic [51:0] synthetic_word();
    logic [51:0] word;
    word = '0;
    if (synthetic_fe_gap > 0) begin
      synthetic_fe_phase++;
      if (synthetic_fe_phase >= synthetic_fe_gap) begin
        synthetic_fe_phase = 0;
        word[51] = 1'b1;
        word[49:26] = synthetic_fe_sample;
        if (synthetic_random) begin
          word[49:38] = random_word();
          word[37:26] = random_word();
        end
      end
    end
    if (synthetic_tw_gap > 0) begin
      synthetic_tw_phase++;
      if (synthetic_tw_phase >= synthetic_tw_gap) begin
        synthetic_tw_phase = 0;
        word[25] = 1'b1;
        word[23:0] = synthetic_tw_sample;
        if (synthetic_random) begin
          word[23:12] = random_word();
          word[11:0] = random_word();
        end
      end
    end
    return word;
  endfunction

  // SYMBOL CHECK
  bit compare_on = 1'b0;
  int compare_index = 0;
  int compare_limit = 0;
  int mismatches = 0;
  int symbol_cycle [EXPECT_WORDS];
  int symbols_since_reset = 0;
  int symbols_seen = 0;
  int symbol_history [256];
  logic [37:0] last_symbol = '0;
  bit last_symbol_known = 1'b0;
  bit output_checks = 1'b1;
  bit constant_on = 1'b0;
  logic [37:0] constant_symbol = '0;
  int constant_count = 0;

  always @(negedge hclk)
    symbol_history[hclk_ticks % 256] <= symbols_since_reset;

  always @(negedge mclk) begin : sample_side
    logic [37:0] symbol;
    logic [37:0] expected;
    logic [51:0] word;
    symbol = {sym_i, sym_q, sym_dec_i, sym_dec_q};

    // forwarded stream and reset behaviour
    if (mrst_n !== 1'b1) begin
      if (mclk_in_reset >= 2) begin
        check(sym_valid === 1'b0, "sym_valid high while mrst_n is low");
        check(fwd_valid === 1'b0, "fwd_valid high while mrst_n is low");
      end
      symbols_since_reset = 0;
      last_symbol_known = 1'b0;
    end else if (output_checks) begin
      if (mclk_since_reset >= 3) begin
        check(!$isunknown(sym_valid) && !$isunknown(fwd_valid), "sym_valid or fwd_valid unknown");
        check(fwd_valid === fe_valid, $sformatf("fwd_valid %b, front end gave %b one cycle earlier", fwd_valid,
                                                fe_valid));
      end
      if (fwd_valid === 1'b1 && fe_valid === 1'b1)
        check(fwd_sof === fe_sof && fwd_i === fe_i && fwd_q === fe_q, "fwd_* differ from the previous cycle's fe_*");
      if (sym_valid === 1'b0 && last_symbol_known)
        check(symbol === last_symbol, "symbol outputs changed while sym_valid is low");
    end

    // symbols
    if (mrst_n === 1'b1 && sym_valid === 1'b1) begin
      symbols_since_reset++;
      symbols_seen++;
      if (constant_on) begin
        compares++;
        constant_count++;
        check(symbol === constant_symbol, $sformatf("symbol i %0d q %0d dec %0d,%0d, expected i %0d q %0d dec %0d,%0d",
                                                    $signed(symbol[37:24]), $signed(symbol[23:10]), symbol[9:5],
                                                    symbol[4:0], $signed(constant_symbol[37:24]),
                                                    $signed(constant_symbol[23:10]), constant_symbol[9:5],
                                                    constant_symbol[4:0]));
      end
      if (compare_on) begin
        if (compare_index >= expect_count) begin
          fail($sformatf("symbol %0d beyond the %0d expected", compare_index, expect_count));
        end else begin
          expected = expect_words[1 + compare_index];
          compares++;
          symbol_cycle[compare_index] = int'(mclk_edges);
          if (symbol !== expected) begin
            mismatches++;
            fail($sformatf("symbol %0d: got i %0d q %0d dec %0d,%0d, expected i %0d q %0d dec %0d,%0d",
                           compare_index, $signed(symbol[37:24]), $signed(symbol[23:10]), symbol[9:5],
                           symbol[4:0], $signed(expected[37:24]), $signed(expected[23:10]), expected[9:5],
                           expected[4:0]));
          end
        end
        compare_index++;
      end
    end
    if (mrst_n === 1'b1 && mclk_since_reset >= 3) begin
      last_symbol = symbol;
      last_symbol_known = 1'b1;
    end

    // next inputs
    word = '0;
    if (inject_words.size() > 0) begin
      word = inject_words.pop_front();
    end else if (drive_mode == MODE_CASE && !stream_done) begin
      word = stim_words[1 + stream_position];
      stream_position++;
      if (stream_position >= stream_length)
        stream_done = 1'b1;
    end else if (drive_mode == MODE_CASE && stream_position < stream_length + TWIN_TAIL
                 && stream_position < stim_count) begin
      // a cut stream keeps its twin samples a little longer, so the last pair's twin arrives
      word = stim_words[1 + stream_position] & 52'h0_0000_03FF_FFFF;
      stream_position++;
    end else if (drive_mode == MODE_SYNTHETIC) begin
      word = synthetic_word();
    end
    fe_valid = word[51];
    fe_sof = word[50];
    fe_i = word[49:38];
    fe_q = word[37:26];
    tw_valid = word[25];
    tw_sof = word[24];
    tw_i = word[23:12];
    tw_q = word[11:0];
  end

  // STREAMS
  int stream_limit = 0;

  task automatic stream_start(input int cycles);
    traffic_start(cycles);
    compare_on = 1'b1;
  endtask

  // The case's samples as traffic only, for a modem that did not start fresh.
  task automatic traffic_start(input int cycles);
    @(negedge mclk);
    compare_index = 0;
    compare_on = 1'b0;
    stream_position = 0;
    stream_length = (cycles < stim_count) ? cycles : stim_count;
    stream_done = 1'b0;
    drive_mode = MODE_CASE;
  endtask

  // Wait for the stream to end and its symbols to leave; a full stream must give every expected symbol.
  task automatic stream_finish(input string what);
    int cycles;
    wait (stream_done);
    cycles = 0;
    while (compare_index < expect_count && cycles < DRAIN_CYCLES) begin
      @(negedge mclk);
      cycles++;
    end
    mclk_wait(200);
    compare_on = 1'b0;
    drive_mode = MODE_IDLE;
    if (stream_length == stim_count)
      check(compare_index == expect_count, $sformatf("%s: %0d symbols, expected %0d", what, compare_index,
                                                     expect_count));
    else
      check(compare_index > 0, $sformatf("%s: no symbol from %0d stream cycles", what, stream_length));
    note($sformatf("%s: %0d symbols compared", what, compare_index));
  endtask

  // WINDOW MODEL
  // Targets 0 to 3 are tap banks, 4 and 5 the pilot buffers.
  logic [31:0] word_value [6][256];
  bit word_known [6][256];

  initial
    for (int target = 0; target < 6; target++)
      for (int word = 0; word < 256; word++)
        word_known[target][word] = 1'b0;

  function automatic logic [13:0] window_address(input int target, input int word);
    if (target < 4)
      return 14'h1000 + 14'(target * 14'h400) + 14'(word * 4);
    return 14'h2000 + 14'((target - 4) * 14'h400) + 14'(word * 4);
  endfunction

  function automatic int window_target(input logic [13:0] address);
    if (address >= 14'h1000 && address < 14'h2000)
      return int'((address - 14'h1000) >> 10);
    if (address >= 14'h2000 && address < 14'h2800)
      return 4 + int'((address - 14'h2000) >> 10);
    return -1;
  endfunction

  bit modem_running = 1'b0;

  // Words that the modem writes on its own while it runs.
  function automatic bit modem_writes(input int target, input int word);
    if (target < 4)
      return word < taps_per_lane || (word >= 8 && word < 8 + taps_per_lane);
    return word < pilot_len;
  endfunction

  function automatic int free_word(input int target);
    int count;
    int pick;
    if (target >= 4)
      return pilot_len < 256 ? random_range(pilot_len, 255) : 255;
    count = (8 - taps_per_lane) + 232;
    pick = random_range(0, count - 1);
    if (pick < 8 - taps_per_lane)
      return taps_per_lane + pick;
    return 24 + pick - (8 - taps_per_lane);
  endfunction

  // Window accesses with the wait bound that the specification gives while symbols flow; a pilot
  // buffer access may also wait for the correlation.
  int window_wait_max = 0;

  function automatic int window_limit(input int target);
    if (target < 4)
      return WINDOW_WAIT_LIMIT;
    return WINDOW_WAIT_LIMIT + int'($ceil((pilot_len + PILOT_HOLD_EXTRA) * mclk_period / hclk_period));
  endfunction

  task automatic window_write(input int target, input int word, input logic [31:0] value, input string what);
    int tag;
    issue_write(window_address(target, word), value, tag);
    ahb_wait(tag);
    check(status_of(tag) == RESULT_OKAY, $sformatf("%s: window write %0d/%0d response %0d", what, target, word,
                                                   status_of(tag)));
    check(waits_of(tag) < window_limit(target), $sformatf("%s: window write %0d/%0d waited %0d hclk", what,
                                                          target, word, waits_of(tag)));
    if (waits_of(tag) > window_wait_max)
      window_wait_max = waits_of(tag);
    word_value[target][word] = value;
    word_known[target][word] = !(modem_running && modem_writes(target, word));
  endtask

  task automatic window_read(input int target, input int word, input string what);
    int tag;
    issue_read(window_address(target, word), tag);
    ahb_wait(tag);
    check(status_of(tag) == RESULT_OKAY, $sformatf("%s: window read %0d/%0d response %0d", what, target, word,
                                                   status_of(tag)));
    check(waits_of(tag) < window_limit(target), $sformatf("%s: window read %0d/%0d waited %0d hclk", what,
                                                          target, word, waits_of(tag)));
    if (waits_of(tag) > window_wait_max)
      window_wait_max = waits_of(tag);
    if (word_known[target][word]) begin
      compares++;
      check(rdata_of(tag) === word_value[target][word],
            $sformatf("%s: window word %0d/%0d reads 0x%08h, expected 0x%08h", what, target, word, rdata_of(tag),
                      word_value[target][word]));
    end
  endtask

  // FINAL WORDS
  // final.hex gives the status registers and the memory words that the model holds after the whole case.
  function automatic bit final_lookup(input logic [13:0] address, output logic [31:0] value);
    for (int index = 0; index < final_count; index++)
      if (final_words[1 + 2 * index][13:0] == address) begin
        value = final_words[2 + 2 * index];
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // Registers and memory words against the model after a whole stream. Where window traffic ran, an
  // access in place of a write-through can leave an active tap word one update old, so those words are
  // then left out.
  task automatic check_final_words(input bit active_words, input string what);
    logic [13:0] address;
    logic [31:0] value;
    logic [31:0] data;
    int target;
    int tag;
    int compared;
    compared = 0;
    for (int index = 0; index < final_count; index++) begin
      address = final_words[1 + 2 * index][13:0];
      value = final_words[2 + 2 * index];
      target = window_target(address);
      if (target >= 0 && target < 4 && int'(address[9:2]) < taps_per_lane && !active_words)
        continue;
      issue_read(address, tag);
      ahb_wait(tag);
      check(status_of(tag) == RESULT_OKAY, $sformatf("%s: read of 0x%04h ended with response %0d", what, address,
                                                     status_of(tag)));
      data = rdata_of(tag);
      compares++;
      compared++;
      check(data === value, $sformatf("%s: 0x%04h reads 0x%08h, the model ends with 0x%08h", what, address, data,
                                      value));
    end
    note($sformatf("%s: %0d registers and memory words against the model's final state", what, compared));
  endtask

  // CONFIGURATION
  int commit_reads = 0;

  task automatic read_id();
    logic [31:0] id;
    reg_read(ADDR_ID, id);
    lanes = int'(id[3:0]);
    check(id - 32'(lanes) == ID_BASE && (lanes == 3 || lanes == 4), $sformatf("ID reads 0x%08h", id));
    if (lanes != 3 && lanes != 4) begin
      fail("no valid lane count in ID");
      finish_run();
    end
    taps_per_lane = 24 / lanes;
    note($sformatf("ID 0x%08h: %0d lanes", id, lanes));
  endtask

  // Writes config.hex; with registers_only the window writes are left out.
  task automatic program_config(input bit registers_only);
    logic [13:0] address;
    logic [31:0] value;
    int target;
    for (int index = 0; index < config_count; index++) begin
      address = config_words[1 + 2 * index][13:0];
      value = config_words[2 + 2 * index];
      target = window_target(address);
      if (target >= 0 && registers_only)
        continue;
      reg_write(address, value);
      if (target >= 0) begin
        word_value[target][address[9:2]] = value;
        word_known[target][address[9:2]] = 1'b1;
      end
    end
    wait_commit_done(commit_reads);
    pilot_len = int'(config_value(ADDR_SF_CFG, DEFAULT_SF_CFG) & 32'h1FF);
    if (pilot_len < 2 || pilot_len > 256)
      pilot_len = 256;
  endtask

  // Words that the modem may change no longer have a known value once it runs.
  function automatic void forget_modem_words();
    modem_running = 1'b1;
    for (int target = 0; target < 6; target++)
      for (int word = 0; word < 256; word++)
        if (modem_writes(target, word))
          word_known[target][word] = 1'b0;
  endfunction

  task automatic expect_config_registers(input string what);
    reg_expect(ADDR_EQ_CFG, config_value(ADDR_EQ_CFG, DEFAULT_EQ_CFG) & 32'h0000_0F1F, what);
    reg_expect(ADDR_LOOP_CFG, config_value(ADDR_LOOP_CFG, DEFAULT_LOOP_CFG) & 32'h000F_0F0F, what);
    reg_expect(ADDR_SF_CFG, config_value(ADDR_SF_CFG, DEFAULT_SF_CFG) & 32'h0000_01FF, what);
    reg_expect(ADDR_LOCK_CFG, config_value(ADDR_LOCK_CFG, DEFAULT_LOCK_CFG) & 32'h0000_0FFF, what);
    reg_expect(ADDR_LOCK_LEVEL, config_value(ADDR_LOCK_LEVEL, DEFAULT_LOCK_LEVEL) & 32'h07FF_07FF, what);
  endtask

  task automatic expect_default_registers(input string what);
    reg_expect(ADDR_CTRL, 32'h0, what);
    reg_expect(ADDR_EQ_CFG, DEFAULT_EQ_CFG, what);
    reg_expect(ADDR_LOOP_CFG, DEFAULT_LOOP_CFG, what);
    reg_expect(ADDR_SF_CFG, DEFAULT_SF_CFG, what);
    reg_expect(ADDR_LOCK_CFG, DEFAULT_LOCK_CFG, what);
    reg_expect(ADDR_LOCK_LEVEL, DEFAULT_LOCK_LEVEL, what);
    reg_expect(ADDR_IRQ_EN, 32'h0, what);
  endtask

  // RESETS
  // Each reset is held for at least the given edge counts of both clocks and released between edges.
  task automatic hold_resets(input bit modem, input bit fabric, input int mclk_cycles, input int hclk_cycles);
    longint mclk_start;
    longint hclk_start;
    mclk_start = mclk_edges;
    hclk_start = hclk_edges;
    if (modem)
      mrst_n = 1'b0;
    if (fabric)
      hresetn = 1'b0;
    while (mclk_edges - mclk_start < mclk_cycles || hclk_edges - hclk_start < hclk_cycles)
      @(posedge mclk or posedge hclk);
    @(negedge mclk);
    #(1ns);
    if (modem)
      mrst_n = 1'b1;
    if (fabric)
      hresetn = 1'b1;
  endtask

  task automatic modem_reset(input int mclk_cycles, input int hclk_cycles);
    hold_resets(1'b1, 1'b0, mclk_cycles, hclk_cycles);
  endtask

  task automatic fabric_reset(input int mclk_cycles, input int hclk_cycles);
    hold_resets(1'b0, 1'b1, mclk_cycles, hclk_cycles);
  endtask

  // Power-on reset of both domains; a read of ID waits from the first cycle after the release.
  task automatic power_on_reset(input bit minimum);
    int tag;
    issue_read(ADDR_ID, tag);
    if (minimum)
      hold_resets(1'b1, 1'b1, MRST_MIN_MCLK, MRST_MIN_HCLK);
    else
      hold_resets(1'b1, 1'b1, 2 * MRST_MIN_MCLK, 2 * MRST_MIN_HCLK);
    inject_words.push_back(52'h8_0000_0000_0000 | 52'(random_word()) << 26);
    ahb_wait(tag);
    check(status_of(tag) == RESULT_OKAY && rdata_of(tag)[31:8] == ID_BASE[31:8],
          $sformatf("read of ID in the first cycle after reset: response %0d data 0x%08h", status_of(tag),
                    rdata_of(tag)));
  endtask

  // Wait for the automatic commit after a modem reset: CTRL.COMMIT reads 1, then 0.
  // MODEM_RESET must read 0 first, so a commit cut short by the reset is not taken for it.
  task automatic wait_recommit(input string what);
    logic [31:0] data;
    bit seen_pending;
    int reads;
    wait_modem_reset_flag(1'b0, what);
    seen_pending = 1'b0;
    reads = 0;
    do begin
      reg_read(ADDR_CTRL, data);
      reads++;
      if (data[0] === 1'b1)
        seen_pending = 1'b1;
      if (reads > COMMIT_TIMEOUT) begin
        fail($sformatf("%s: automatic commit not finished", what));
        finish_run();
      end
    end while (!seen_pending || data[0] !== 1'b0);
    reg_read(ADDR_STATUS, data);
    check(data[BIT_MODEM_RESET] === 1'b0, $sformatf("%s: STATUS.MODEM_RESET still 1 after the commit", what));
  endtask

  task automatic wait_modem_reset_flag(input bit level, input string what);
    logic [31:0] data;
    int reads;
    reads = 0;
    do begin
      reg_read(ADDR_STATUS, data);
      reads++;
      if (reads > 100) begin
        fail($sformatf("%s: STATUS.MODEM_RESET does not read %0d", what, level));
        return;
      end
    end while (data[BIT_MODEM_RESET] !== level);
  endtask

  // STATUS POLLING
  // While a stream runs, the status registers are read at random intervals and held to the rules
  // of the register description: counters only grow, sticky flags follow their counters, and
  // SYMBOLS lies between the symbols seen a status age ago and now.
  bit poll_on = 1'b0;
  bit poll_busy = 1'b0;
  bit poll_symbols = 1'b1;
  bit poll_counts_valid = 1'b0;
  bit seen_locked = 1'b0;
  bit seen_reacquiring = 1'b0;
  bit reacq_commands = 1'b0;
  logic [15:0] last_count [6];
  longint need_flag [4];
  longint need_count [4];

  task automatic poll_reset();
    for (int index = 0; index < 6; index++)
      last_count[index] = '0;
    for (int index = 0; index < 4; index++) begin
      need_flag[index] = -1;
      need_count[index] = -1;
    end
  endtask

  task automatic check_counters(input logic [31:0] drops, input logic [31:0] twin, input logic [31:0] locks,
                                input string what);
    logic [15:0] counts [6];
    logic [15:0] flag_counts [4];
    counts[0] = drops[15:0];
    counts[1] = drops[31:16];
    counts[2] = twin[15:0];
    counts[3] = twin[31:16];
    counts[4] = locks[15:0];
    counts[5] = locks[31:16];
    for (int index = 0; index < 6; index++) begin
      check(counts[index] >= last_count[index], $sformatf("%s: counter %0d went from %0d to %0d", what, index,
                                                          last_count[index], counts[index]));
      last_count[index] = counts[index];
    end
    // A flag and its counter come from one event but may reach the registers one capture apart.
    flag_counts[BIT_OVERFLOW] = counts[0];
    flag_counts[BIT_LOCK_LOST] = counts[4];
    flag_counts[BIT_SNAPSHOT] = counts[5];
    flag_counts[BIT_TWIN_MISSING] = counts[2];
    for (int index = 0; index < 4; index++) begin
      if (need_count[index] >= 0 && hclk_ticks >= need_count[index] + STATUS_AGE)
        check(flag_counts[index] != 0, $sformatf("%s: STATUS bit %0d set with its counter at 0", what, index));
      if (flag_counts[index] != 0 && need_flag[index] < 0)
        need_flag[index] = hclk_ticks;
    end
    if (reacq_commands)
      check(counts[5] >= counts[4] && counts[5] <= counts[4] + 1,
            $sformatf("%s: %0d snapshots against %0d lock losses", what, counts[5], counts[4]));
  endtask

  task automatic check_status_word(input logic [31:0] status, input string what);
    check(status[BIT_MODEM_RESET] === 1'b0, $sformatf("%s: STATUS.MODEM_RESET set while the modem runs", what));
    check(status[31:11] === '0 && status[6:4] === '0, $sformatf("%s: STATUS reads 0x%08h", what, status));
    for (int index = 0; index < 4; index++) begin
      if (need_flag[index] >= 0 && hclk_ticks >= need_flag[index] + STATUS_AGE)
        check(status[index] === 1'b1, $sformatf("%s: STATUS bit %0d clear after its counter moved", what, index));
      if (status[index] === 1'b1 && need_count[index] < 0)
        need_count[index] = hclk_ticks;
    end
    if (status[BIT_LOCKED] === 1'b1)
      seen_locked = 1'b1;
    if (status[BIT_REACQUIRING] === 1'b1)
      seen_reacquiring = 1'b1;
  endtask

  task automatic check_symbols_register(input int tag, input string what);
    int low;
    int high;
    longint accepted;
    accepted = result_accept[tag % RING];
    low = accepted < STATUS_AGE ? 0 : symbol_history[(accepted - STATUS_AGE) % 256];
    high = symbol_history[accepted % 256] + 2;
    check(int'(rdata_of(tag)) >= low && int'(rdata_of(tag)) <= high,
          $sformatf("%s: SYMBOLS reads %0d, port showed %0d to %0d", what, rdata_of(tag), low, high));
  endtask

  task automatic poll_once(input string what);
    logic [31:0] status;
    logic [31:0] drops;
    logic [31:0] twin;
    logic [31:0] locks;
    logic [31:0] freq;
    int tag;
    reg_read(ADDR_STATUS, status);
    check_status_word(status, what);
    reg_read(ADDR_DROPS, drops);
    reg_read(ADDR_TWIN, twin);
    reg_read(ADDR_LOCKS, locks);
    check_counters(drops, twin, locks, what);
    reg_read(ADDR_FREQ, freq);
    check(freq[31:23] == '0 || freq[31:23] == '1, $sformatf("%s: FREQ 0x%08h is not a sign-extended 24-bit word",
                                                              what, freq));
    if (poll_symbols) begin
      issue_read(ADDR_SYMBOLS, tag);
      ahb_wait(tag);
      check(status_of(tag) == RESULT_OKAY, "read of SYMBOLS failed");
      check_symbols_register(tag, what);
    end
  endtask

  task automatic poll_loop(input string what);
    poll_busy = 1'b1;
    while (poll_on) begin
      poll_once(what);
      hclk_wait(random_range(1, 12));
    end
    poll_busy = 1'b0;
  endtask

  task automatic poll_start(input string what);
    poll_on = 1'b1;
    fork
      poll_loop(what);
    join_none
  endtask

  task automatic poll_stop();
    poll_on = 1'b0;
    wait (!poll_busy);
  endtask

  // FIGURES
  task automatic print_figures();
    int first;
    int last;
    real per_symbol;
    first = expect_count / 8;
    last = compare_index - 1;
    if (last > expect_count - 1)
      last = expect_count - 1;
    if (last - first < 8) begin
      fail("too few symbols to measure cycles per symbol");
      return;
    end
    per_symbol = real'(symbol_cycle[last] - symbol_cycle[first]) / real'(last - first);
    $display("FIGURE cycles_per_symbol %0.3f", per_symbol);
    $display("FIGURE lanes %0d", lanes);
  endtask

  // CASE RUNS
  task automatic run_case(input string name);
    logic [31:0] data;
    logic [31:0] eq_cfg;
    power_on_reset(1'b0);
    read_id();
    load_case(name);
    program_config(1'b0);
    eq_cfg = config_value(ADDR_EQ_CFG, DEFAULT_EQ_CFG);
    reacq_commands = eq_cfg[4];
    poll_reset();
    poll_start(name);
    stream_start(stream_limit > 0 ? stream_limit : stim_count);
    stream_finish(name);
    poll_stop();
    hclk_wait(4 * STATUS_AGE);
    poll_once({name, " end"});
    if (stream_length == stim_count) begin
      reg_read(ADDR_SYMBOLS, data);
      check(int'(data) == symbols_since_reset, $sformatf("SYMBOLS reads %0d after %0d symbols", data,
                                                         symbols_since_reset));
      check_final_words(1'b1, name);
    end
    if (name == "workload") begin
      reg_read(ADDR_TWIN, data);
      check(data[15:0] == 0, $sformatf("workload: TWIN_MISS_COUNT %0d with the twin one cycle behind", data[15:0]));
      print_figures();
    end
    if (name == "jitter") begin
      reg_read(ADDR_DROPS, data);
      check(data[15:0] != 0, "jitter: DROP_COUNT is 0");
      reg_read(ADDR_TWIN, data);
      check(data != 0, "jitter: TWIN counters are 0");
      reg_read(ADDR_STATUS, data);
      check(data[BIT_OVERFLOW] === 1'b1, "jitter: STATUS.OVERFLOW not set");
    end
    if (name == "reacq") begin
      check(eq_cfg[4] === 1'b1, "reacq: config.hex leaves EQ_CFG.REACQ at 0");
      reg_read(ADDR_LOCKS, data);
      check(data[15:0] != 0, "reacq: LOCK_LOSS_COUNT is 0");
      check(data[31:16] != 0, "reacq: SNAPSHOT_COUNT is 0");
      reg_read(ADDR_STATUS, data);
      check(data[BIT_LOCK_LOST] === 1'b1, "reacq: STATUS.LOCK_LOST not set");
      check(data[BIT_SNAPSHOT] === 1'b1, "reacq: STATUS.SNAPSHOT not set");
      check(seen_locked, "reacq: STATUS.LOCKED never read 1");
      check(seen_reacquiring, "reacq: STATUS.REACQUIRING never read 1");
    end
  endtask

  // AHB RUN
  task automatic expect_error(input logic write, input logic [13:0] addr, input logic [2:0] size, input string what);
    int tag;
    int idle;
    issue_idle(idle);
    ahb_issue(KIND_TRANSFER, write, addr, random_word(), size, 2'b10, tag);
    ahb_wait(tag);
    check(status_of(tag) == RESULT_ERROR, $sformatf("%s: 0x%04h size %0d %s gave response %0d", what, addr, size,
                                                    write ? "write" : "read", status_of(tag)));
    check(waits_of(tag) == 0, $sformatf("%s: ERROR to 0x%04h started after %0d wait states", what, addr,
                                        waits_of(tag)));
  endtask

  task automatic count_symbols(input int cycles, output int count);
    int start;
    start = symbols_seen;
    mclk_wait(cycles);
    count = symbols_seen - start;
  endtask

  task automatic run_ahb();
    logic [31:0] data;
    int tags [8];
    int count;
    int dips;
    int steady;
    bit dipped;
    logic [31:0] misalign_before;
    logic [31:0] drops_before;
    logic [13:0] held_address;
    logic [31:0] original;

    power_on_reset(1'b0);
    read_id();
    hclk_wait(20);

    // reset values, read back to back
    for (int index = 0; index < 7; index++)
      issue_read(14'(index * 4), tags[index]);
    ahb_wait(tags[6]);
    for (int index = 0; index < 7; index++) begin
      check(status_of(tags[index]) == RESULT_OKAY && waits_of(tags[index]) == 0,
            $sformatf("back-to-back read %0d: response %0d, %0d wait states", index, status_of(tags[index]),
                      waits_of(tags[index])));
    end
    compares++;
    check(rdata_of(tags[0]) == ID_BASE + 32'(lanes), "ID value");
    check(rdata_of(tags[1]) == 32'h0, "CTRL reset value");
    check(rdata_of(tags[2]) == DEFAULT_EQ_CFG, "EQ_CFG reset value");
    check(rdata_of(tags[3]) == DEFAULT_LOOP_CFG, "LOOP_CFG reset value");
    check(rdata_of(tags[4]) == DEFAULT_SF_CFG, "SF_CFG reset value");
    check(rdata_of(tags[5]) == DEFAULT_LOCK_CFG, "LOCK_CFG reset value");
    check(rdata_of(tags[6]) == DEFAULT_LOCK_LEVEL, "LOCK_LEVEL reset value");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    reg_expect(ADDR_IRQ_EN, 32'h0, "IRQ_EN after reset");
    reg_expect(ADDR_FREQ, 32'h0, "FREQ after reset");
    reg_expect(ADDR_DROPS, 32'h0, "DROPS after reset");
    reg_expect(ADDR_TWIN, 32'h0, "TWIN after reset");
    reg_expect(ADDR_LOCKS, 32'h0, "LOCKS after reset");
    reg_expect(ADDR_SYMBOLS, 32'h0, "SYMBOLS after reset");
    check(irq === 1'b0, "irq high after reset");

    // writable bits
    reg_write(ADDR_EQ_CFG, 32'hFFFF_FFFF);
    reg_expect(ADDR_EQ_CFG, 32'h0000_0F1F, "EQ_CFG writable bits");
    reg_write(ADDR_LOOP_CFG, 32'hFFFF_FFFF);
    reg_expect(ADDR_LOOP_CFG, 32'h000F_0F0F, "LOOP_CFG writable bits");
    reg_write(ADDR_SF_CFG, 32'hFFFF_FE00 | 32'h0C5);
    reg_expect(ADDR_SF_CFG, 32'h0000_00C5, "SF_CFG writable bits");
    reg_write(ADDR_LOCK_CFG, 32'hFFFF_F000 | 32'h7A5);
    reg_expect(ADDR_LOCK_CFG, 32'h0000_07A5, "LOCK_CFG writable bits");
    reg_write(ADDR_LOCK_LEVEL, 32'hFFFF_FFFF);
    reg_expect(ADDR_LOCK_LEVEL, 32'h07FF_07FF, "LOCK_LEVEL writable bits");
    reg_write(ADDR_IRQ_EN, 32'hFFFF_FFFF);
    reg_expect(ADDR_IRQ_EN, 32'h0000_008F, "IRQ_EN writable bits");
    reg_write(ADDR_EQ_CFG, 32'h0000_0A12);
    reg_expect(ADDR_EQ_CFG, 32'h0000_0A12, "EQ_CFG pattern");
    reg_write(ADDR_LOOP_CFG, 32'h0005_0A03);
    reg_expect(ADDR_LOOP_CFG, 32'h0005_0A03, "LOOP_CFG pattern");
    reg_write(ADDR_LOCK_LEVEL, 32'h0123_0456);
    reg_expect(ADDR_LOCK_LEVEL, 32'h0123_0456, "LOCK_LEVEL pattern");
    reg_write(ADDR_SF_CFG, 32'h0000_0002);
    reg_expect(ADDR_SF_CFG, 32'h0000_0002, "SF_CFG pattern");
    reg_write(ADDR_LOCK_CFG, 32'h0000_0400);
    reg_expect(ADDR_LOCK_CFG, 32'h0000_0400, "LOCK_CFG pattern");
    reg_write(ADDR_IRQ_EN, 32'h0000_0000);
    reg_expect(ADDR_IRQ_EN, 32'h0000_0000, "IRQ_EN cleared");

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_BASE + 32'(lanes), "ID after a write");
    reg_write(ADDR_FREQ, 32'h0012_3456);
    reg_expect(ADDR_FREQ, 32'h0, "FREQ after a write");
    reg_write(ADDR_SYMBOLS, 32'h1234);
    reg_expect(ADDR_SYMBOLS, 32'h0, "SYMBOLS after a write");

    // write then read on consecutive transfers
    issue_write(ADDR_IRQ_EN, 32'h0000_0005, tags[0]);
    issue_read(ADDR_IRQ_EN, tags[1]);
    ahb_wait(tags[1]);
    check(rdata_of(tags[1]) == 32'h5 && waits_of(tags[1]) == 1 && status_of(tags[1]) == RESULT_OKAY,
          $sformatf("read after write of IRQ_EN: 0x%08h after %0d wait states", rdata_of(tags[1]),
                    waits_of(tags[1])));
    issue_write(ADDR_LOCK_LEVEL, 32'h0077_0011, tags[0]);
    issue_read(ADDR_LOCK_LEVEL, tags[1]);
    issue_write(ADDR_LOCK_LEVEL, 32'h0066_0022, tags[2]);
    issue_write(ADDR_LOCK_LEVEL, DEFAULT_LOCK_LEVEL, tags[3]);
    issue_read(ADDR_ID, tags[4]);
    issue_read(ADDR_LOCK_LEVEL, tags[5]);
    issue_idle(tags[6]);
    issue_read(ADDR_LOCK_LEVEL, tags[7]);
    ahb_wait(tags[7]);
    check(rdata_of(tags[1]) == 32'h0077_0011 && waits_of(tags[1]) == 1,
          $sformatf("read after write of LOCK_LEVEL: 0x%08h after %0d wait states", rdata_of(tags[1]),
                    waits_of(tags[1])));
    check(waits_of(tags[3]) == 1, $sformatf("write after write: %0d wait states", waits_of(tags[3])));
    check(rdata_of(tags[4]) == ID_BASE + 32'(lanes) && waits_of(tags[4]) == 1,
          $sformatf("read of ID after a write: 0x%08h after %0d wait states", rdata_of(tags[4]),
                    waits_of(tags[4])));
    check(rdata_of(tags[5]) == DEFAULT_LOCK_LEVEL && waits_of(tags[5]) == 0,
          $sformatf("second read after a write: 0x%08h after %0d wait states", rdata_of(tags[5]),
                    waits_of(tags[5])));
    check(rdata_of(tags[7]) == DEFAULT_LOCK_LEVEL && waits_of(tags[7]) == 0,
          $sformatf("read after an idle cycle: 0x%08h after %0d wait states", rdata_of(tags[7]),
                    waits_of(tags[7])));
    for (int index = 0; index < 8; index++)
      if (index != 6)
        check(status_of(tags[index]) == RESULT_OKAY, $sformatf("pipelined transfer %0d not OKAY", index));

    // transfers to another slave and sequential transfers
    ahb_issue(KIND_OTHER_SLAVE, 1'b1, ADDR_IRQ_EN, 32'h0000_000F, 3'd2, 2'b10, tags[0]);
    ahb_issue(KIND_OTHER_SLAVE, 1'b0, ADDR_STATUS, 32'h0, 3'd2, 2'b11, tags[1]);
    ahb_issue(KIND_TRANSFER, 1'b0, ADDR_IRQ_EN, 32'h0, 3'd2, 2'b11, tags[2]);
    ahb_issue(KIND_TRANSFER, 1'b0, ADDR_FREQ, 32'h0, 3'd2, 2'b11, tags[3]);
    ahb_wait(tags[3]);
    check(status_of(tags[2]) == RESULT_OKAY && rdata_of(tags[2]) == 32'h5,
          $sformatf("IRQ_EN after a transfer to another slave: 0x%08h", rdata_of(tags[2])));
    check(status_of(tags[3]) == RESULT_OKAY && waits_of(tags[3]) == 0, "sequential read");
    reg_write(ADDR_IRQ_EN, 32'h0);

    // ERROR responses
    expect_error(1'b0, ADDR_ID, 3'd0, "byte read");
    expect_error(1'b0, ADDR_ID, 3'd1, "halfword read");
    expect_error(1'b0, ADDR_ID, 3'd3, "doubleword read");
    expect_error(1'b1, ADDR_IRQ_EN, 3'd0, "byte write");
    expect_error(1'b1, ADDR_IRQ_EN, 3'd1, "halfword write");
    expect_error(1'b0, ADDR_IRQ_EN + 14'd2, 3'd2, "misaligned read");
    expect_error(1'b1, ADDR_IRQ_EN + 14'd1, 3'd2, "misaligned write");
    expect_error(1'b1, ADDR_IRQ_EN + 14'd3, 3'd2, "misaligned write");
    reg_expect(ADDR_IRQ_EN, 32'h0, "IRQ_EN after refused writes");
    expect_error(1'b0, 14'h01C, 3'd2, "unmapped read");
    expect_error(1'b1, 14'h01C, 3'd2, "unmapped write");
    expect_error(1'b0, 14'h03C, 3'd2, "unmapped read");
    expect_error(1'b0, 14'h040, 3'd2, "unmapped read");
    expect_error(1'b0, 14'h800, 3'd2, "unmapped read");
    expect_error(1'b1, 14'hFFC, 3'd2, "unmapped write");
    expect_error(1'b0, 14'h2800, 3'd2, "unmapped read above the pilot buffers");
    expect_error(1'b1, 14'h3FFC, 3'd2, "unmapped write above the pilot buffers");
    if (lanes < 4) begin
      expect_error(1'b0, window_address(lanes, 0), 3'd2, "read of the tap bank window above LANES");
      expect_error(1'b1, window_address(lanes, 30), 3'd2, "write of the tap bank window above LANES");
      expect_error(1'b0, window_address(lanes, 255), 3'd2, "read of the tap bank window above LANES");
    end
    window_write(0, 40, 32'hA5A5_0F0F, "window");
    expect_error(1'b1, window_address(0, 40), 3'd0, "byte window write");
    expect_error(1'b1, window_address(0, 40) + 14'd2, 3'd2, "misaligned window write");
    expect_error(1'b0, window_address(4, 200), 3'd1, "halfword pilot buffer read");
    window_read(0, 40, "window after refused writes");

    // an ERROR followed at once by a read
    ahb_issue(KIND_TRANSFER, 1'b0, 14'h01C, 32'h0, 3'd2, 2'b10, tags[0]);
    issue_read(ADDR_LOOP_CFG, tags[1]);
    ahb_wait(tags[1]);
    check(status_of(tags[0]) == RESULT_ERROR && status_of(tags[1]) == RESULT_OKAY
          && rdata_of(tags[1]) == 32'h0005_0A03 && waits_of(tags[1]) == 0, "read right after an ERROR");

    // window access to every bank and both pilot buffers with the modem idle
    reg_write(ADDR_LOOP_CFG, DEFAULT_LOOP_CFG);
    reg_write(ADDR_SF_CFG, DEFAULT_SF_CFG);
    reg_write(ADDR_LOCK_CFG, DEFAULT_LOCK_CFG);
    for (int target = 0; target < lanes; target++)
      for (int word = 0; word < 24; word++)
        window_write(target, word, 32'h0, "tap bank clear");
    for (int target = 0; target < 6; target++) begin
      if (target >= lanes && target < 4)
        continue;
      for (int count_words = 0; count_words < 4; count_words++)
        window_write(target, free_word(target), random_word(), "window");
    end
    for (int target = 0; target < 6; target++)
      for (int word = 0; word < 256; word++)
        if (word_known[target][word])
          window_read(target, word, "window read-back");
    issue_write(window_address(1, 50), 32'h1357_9BDF, tags[0]);
    issue_read(window_address(1, 50), tags[1]);
    issue_read(ADDR_ID, tags[2]);
    ahb_wait(tags[2]);
    check(status_of(tags[1]) == RESULT_OKAY && rdata_of(tags[1]) == 32'h1357_9BDF,
          $sformatf("window read right after a window write: 0x%08h", rdata_of(tags[1])));
    word_value[1][50] = 32'h1357_9BDF;
    word_known[1][50] = 1'b1;
    issue_write(window_address(5, 250), 32'h2468_ACE0, tags[0]);
    issue_read(ADDR_ID, tags[1]);
    ahb_wait(tags[1]);
    check(waits_of(tags[1]) == 1 && rdata_of(tags[1]) == ID_BASE + 32'(lanes),
          $sformatf("register read after a window write: %0d wait states", waits_of(tags[1])));
    word_value[5][250] = 32'h2468_ACE0;
    word_known[5][250] = 1'b1;
    window_read(5, 250, "pilot buffer read-back");

    // ENABLE at 0: samples are discarded and nothing counts
    synthetic_fe_gap = taps_per_lane / 2;
    synthetic_tw_gap = 0;
    synthetic_random = 1'b0;
    drive_mode = MODE_SYNTHETIC;
    count_symbols(300, count);
    check(count == 0, $sformatf("%0d symbols with ENABLE at 0", count));
    hclk_wait(STATUS_AGE);
    reg_expect(ADDR_TWIN, 32'h0, "TWIN with ENABLE at 0");
    reg_expect(ADDR_SYMBOLS, 32'h0, "SYMBOLS with ENABLE at 0");

    // commit, then read CTRL at once
    issue_write(ADDR_EQ_CFG, 32'h0000_0501, tags[0]);
    issue_write(ADDR_CTRL, 32'h1, tags[1]);
    issue_read(ADDR_CTRL, tags[2]);
    ahb_wait(tags[2]);
    check(status_of(tags[2]) == RESULT_OKAY && rdata_of(tags[2])[0] === 1'b1 && waits_of(tags[2]) == 1,
          $sformatf("CTRL read right after COMMIT: 0x%08h after %0d wait states", rdata_of(tags[2]),
                    waits_of(tags[2])));
    wait_commit_done(count);
    note($sformatf("commit ended after %0d reads of CTRL", count));
    count_symbols(400, count);
    check(count > 0, "no symbols after ENABLE was committed");

    // COMMIT then a shadow write: the write waits and the modem keeps the old value
    issue_write(ADDR_CTRL, 32'h1, tags[0]);
    issue_write(ADDR_EQ_CFG, 32'h0000_0500, tags[1]);
    issue_read(ADDR_CTRL, tags[2]);
    issue_read(ADDR_EQ_CFG, tags[3]);
    ahb_wait(tags[3]);
    check(waits_of(tags[1]) >= 2, $sformatf("shadow write after COMMIT waited only %0d cycles", waits_of(tags[1])));
    check(rdata_of(tags[2])[0] === 1'b0, "CTRL.COMMIT still 1 after the held shadow write completed");
    check(rdata_of(tags[3]) == 32'h0000_0500, "EQ_CFG after the held shadow write");
    count_symbols(400, count);
    check(count > 0, "modem took the shadow value written after COMMIT (symbols stopped)");
    reg_write(ADDR_CTRL, 32'h1);
    wait_commit_done(count);
    mclk_wait(200);
    count_symbols(400, count);
    check(count == 0, $sformatf("%0d symbols after ENABLE 0 was committed", count));
    issue_write(ADDR_EQ_CFG, 32'h0000_0501, tags[0]);
    issue_write(ADDR_CTRL, 32'h1, tags[1]);
    issue_write(ADDR_EQ_CFG, 32'h0000_0500, tags[2]);
    ahb_wait(tags[2]);
    check(waits_of(tags[2]) >= 2, $sformatf("shadow write after COMMIT waited only %0d cycles", waits_of(tags[2])));
    count_symbols(400, count);
    check(count > 0, "modem did not take the value committed before the shadow write");

    // each other shadow register written behind a pending commit completes only after the commit and
    // then takes its value, and the original goes back before the next commit
    reg_write(ADDR_EQ_CFG, 32'h0000_0501);
    for (int index = 0; index < 4; index++) begin
      held_address = ADDR_LOOP_CFG + 14'(4 * index);
      reg_read(held_address, original);
      issue_write(ADDR_CTRL, 32'h1, tags[0]);
      issue_write(held_address, original ^ 32'h0000_0101, tags[1]);
      issue_read(ADDR_CTRL, tags[2]);
      issue_read(held_address, tags[3]);
      ahb_wait(tags[3]);
      compares++;
      check(status_of(tags[1]) == RESULT_OKAY && waits_of(tags[1]) >= 2,
            $sformatf("write of 0x%04h after COMMIT: response %0d after %0d wait states", held_address,
                      status_of(tags[1]), waits_of(tags[1])));
      check(rdata_of(tags[2])[0] === 1'b0, $sformatf("write of 0x%04h completed while CTRL.COMMIT still reads 1",
                                                     held_address));
      check(rdata_of(tags[3]) === (original ^ 32'h0000_0101), $sformatf("0x%04h reads 0x%08h after the held write",
                                                                        held_address, rdata_of(tags[3])));
      reg_write(held_address, original);
    end
    reg_write(ADDR_EQ_CFG, 32'h0000_0500);

    // ERROR at once while a commit is pending
    issue_write(ADDR_CTRL, 32'h1, tags[0]);
    issue_idle(tags[1]);
    ahb_issue(KIND_TRANSFER, 1'b0, 14'h01C, 32'h0, 3'd2, 2'b10, tags[1]);
    ahb_issue(KIND_TRANSFER, 1'b1, ADDR_EQ_CFG, 32'h0000_0500, 3'd0, 2'b10, tags[2]);
    issue_read(ADDR_CTRL, tags[3]);
    ahb_wait(tags[3]);
    check(status_of(tags[1]) == RESULT_ERROR && waits_of(tags[1]) == 0,
          $sformatf("unmapped read during a commit: response %0d after %0d wait states", status_of(tags[1]),
                    waits_of(tags[1])));
    check(status_of(tags[2]) == RESULT_ERROR && waits_of(tags[2]) == 0,
          $sformatf("byte write of EQ_CFG during a commit: response %0d after %0d wait states", status_of(tags[2]),
                    waits_of(tags[2])));
    check(rdata_of(tags[3])[0] === 1'b1, "commit not pending after the ERROR responses; the test proves nothing");
    wait_commit_done(count);
    reg_expect(ADDR_EQ_CFG, 32'h0000_0500, "EQ_CFG after a refused byte write");

    // back-to-back commits
    issue_write(ADDR_CTRL, 32'h1, tags[0]);
    issue_write(ADDR_CTRL, 32'h1, tags[1]);
    issue_read(ADDR_CTRL, tags[2]);
    ahb_wait(tags[2]);
    check(waits_of(tags[1]) >= 2, $sformatf("second COMMIT waited only %0d cycles", waits_of(tags[1])));
    check(rdata_of(tags[2])[0] === 1'b1, "second COMMIT did not start a new commit");
    wait_commit_done(count);
    mclk_wait(200);
    count_symbols(400, count);
    check(count == 0, $sformatf("%0d symbols after ENABLE 0 was committed twice", count));
    issue_write(ADDR_CTRL, 32'h1, tags[0]);
    issue_write(ADDR_EQ_CFG, 32'h0000_0501, tags[1]);
    issue_write(ADDR_CTRL, 32'h1, tags[2]);
    issue_read(ADDR_CTRL, tags[3]);
    ahb_wait(tags[3]);
    check(rdata_of(tags[3])[0] === 1'b1, "COMMIT after a held shadow write did not start");
    wait_commit_done(count);
    count_symbols(400, count);
    check(count > 0, "second of two commits lost");

    // TWIN_MISSING and irq, with the twin stream off
    hclk_wait(2 * STATUS_AGE);
    reg_read(ADDR_TWIN, data);
    check(data[15:0] != 0, "TWIN_MISS_COUNT 0 with no twin stream");
    reg_read(ADDR_STATUS, data);
    check(data[BIT_TWIN_MISSING] === 1'b1, "STATUS.TWIN_MISSING not set");
    check(data[BIT_OVERFLOW] === 1'b0 && data[BIT_LOCK_LOST] === 1'b0 && data[BIT_SNAPSHOT] === 1'b0,
          $sformatf("STATUS 0x%08h: sticky bits set without cause", data));
    check(data[BIT_SLIP] === 1'b0, "STATUS bit 7 set in A0");
    check(data[BIT_LOCKED] === 1'b0 && data[BIT_REACQUIRING] === 1'b0 && data[BIT_MODEM_RESET] === 1'b0,
          $sformatf("STATUS 0x%08h: live bits", data));
    check(irq === 1'b0, "irq high with IRQ_EN 0");
    reg_write(ADDR_IRQ_EN, 32'h0000_0008);
    hclk_wait(3);
    check(irq === 1'b1, "irq low with TWIN_MISSING and its enable set");
    reg_write(ADDR_IRQ_EN, 32'h0000_0087);
    hclk_wait(3);
    check(irq === 1'b0, "irq high with only other enables set");
    reg_write(ADDR_IRQ_EN, 32'h0000_0008);
    reg_write(ADDR_STATUS, 32'h0000_0000);
    reg_read(ADDR_STATUS, data);
    check(data[BIT_TWIN_MISSING] === 1'b1, "writing 0 cleared STATUS.TWIN_MISSING");
    reg_write(ADDR_STATUS, 32'h0000_0700);
    reg_read(ADDR_STATUS, data);
    check(data[BIT_TWIN_MISSING] === 1'b1 && data[10:8] === 3'b000, "writing live bits changed STATUS");

    // set wins over clear: the twin miss count moves at every capture, so some clears meet a set
    // and irq then shows no gap; a clear that wins would always leave one
    dips = 0;
    steady = 0;
    for (int trial = 0; trial < 150; trial++) begin
      hclk_wait(random_range(0, 31));
      issue_write(ADDR_STATUS, 32'h0000_0008, tags[0]);
      ahb_wait(tags[0]);
      while (hclk_ticks < result_end[tags[0] % RING] + 5)
        @(negedge hclk);
      dipped = 1'b0;
      for (longint tick = result_end[tags[0] % RING] + 1; tick <= result_end[tags[0] % RING] + 4; tick++)
        if (irq_history[tick % 256] !== 1'b1)
          dipped = 1'b1;
      if (dipped)
        dips++;
      else
        steady++;
      count = 0;
      while (irq !== 1'b1 && count < STATUS_AGE) begin
        @(negedge hclk);
        count++;
      end
      check(irq === 1'b1, "TWIN_MISSING not set again while the count moves");
    end
    note($sformatf("set against clear: %0d clears left a gap, %0d met a set", dips, steady));
    check(dips > 75, $sformatf("write of 1 cleared STATUS.TWIN_MISSING only %0d times in 150", dips));
    check(steady > 0, "no clear met a set in 150 trials, or the clear won");

    // write-one-to-clear once the count stops
    drive_mode = MODE_IDLE;
    hclk_wait(2 * STATUS_AGE);
    reg_write(ADDR_STATUS, 32'h0000_0008);
    reg_read(ADDR_STATUS, data);
    check(data[BIT_TWIN_MISSING] === 1'b0, "write of 1 did not clear STATUS.TWIN_MISSING");
    hclk_wait(3);
    check(irq === 1'b0, "irq stays high after the clear");
    hclk_wait(2 * STATUS_AGE);
    reg_read(ADDR_STATUS, data);
    check(data[BIT_TWIN_MISSING] === 1'b0, "STATUS.TWIN_MISSING set again with the count still");

    // overflow
    synthetic_fe_gap = 1;
    synthetic_tw_gap = 1;
    drive_mode = MODE_SYNTHETIC;
    mclk_wait(300);
    drive_mode = MODE_IDLE;
    hclk_wait(2 * STATUS_AGE);
    reg_read(ADDR_DROPS, data);
    check(data[15:0] != 0, "DROP_COUNT 0 after a burst at one sample per cycle");
    reg_read(ADDR_TWIN, data);
    check(data[31:16] != 0, "TWIN_DROP_COUNT 0 after a twin burst at one sample per cycle");
    reg_read(ADDR_STATUS, data);
    check(data[BIT_OVERFLOW] === 1'b1, "STATUS.OVERFLOW not set after drops");
    reg_write(ADDR_IRQ_EN, 32'h0000_0001);
    hclk_wait(3);
    check(irq === 1'b1, "irq low with OVERFLOW and its enable set");
    reg_write(ADDR_STATUS, 32'h0000_0001);
    reg_read(ADDR_STATUS, data);
    check(data[BIT_OVERFLOW] === 1'b0, "write of 1 did not clear STATUS.OVERFLOW");
    hclk_wait(3);
    check(irq === 1'b0, "irq high after OVERFLOW was cleared");

    // misaligned half pairs: sof with a half pair held discards it, an aligned sof does not count
    inject_words.push_back(52'h0);
    for (int index = 0; index < 2 * taps_per_lane; index++)
      inject_words.push_back(52'h0);
    inject_words.push_back(52'hC_0000_0000_0000);
    inject_words.push_back(52'h8_0000_0000_0000);
    for (int index = 0; index < 4 * taps_per_lane; index++)
      inject_words.push_back(52'h0);
    wait (inject_words.size() == 0);
    hclk_wait(2 * STATUS_AGE);
    reg_read(ADDR_DROPS, misalign_before);
    for (int event_index = 0; event_index < 5; event_index++) begin
      inject_words.push_back(52'h8_0000_0000_0000);
      for (int index = 0; index < 2 * taps_per_lane; index++)
        inject_words.push_back(52'h0);
      inject_words.push_back(52'hC_0000_0000_0000);
      for (int index = 0; index < taps_per_lane; index++)
        inject_words.push_back(52'h0);
      inject_words.push_back(52'h8_0000_0000_0000);
      for (int index = 0; index < 4 * taps_per_lane; index++)
        inject_words.push_back(52'h0);
      inject_words.push_back(52'hC_0000_0000_0000);
      for (int index = 0; index < taps_per_lane; index++)
        inject_words.push_back(52'h0);
      inject_words.push_back(52'h8_0000_0000_0000);
      for (int index = 0; index < 4 * taps_per_lane; index++)
        inject_words.push_back(52'h0);
    end
    wait (inject_words.size() == 0);
    hclk_wait(2 * STATUS_AGE);
    reg_read(ADDR_DROPS, drops_before);
    check(drops_before[31:16] == misalign_before[31:16] + 16'd5,
          $sformatf("MISALIGN_COUNT went from %0d to %0d after 5 misaligned sof", misalign_before[31:16],
                    drops_before[31:16]));
    check(drops_before[15:0] == misalign_before[15:0], "DROP_COUNT moved with pairs spaced apart");
    reg_read(ADDR_STATUS, data);
    check(data[BIT_SLIP] === 1'b0, "STATUS bit 7 set in A0");
  endtask

  // WINDOW RUN
  // A word that no symbol can give: bits 15:14 differ from bit 13 in both halves.
  localparam logic [31:0] PILOT_MARK = 32'h4000_4000;

  // Pilot words that the model's FLL wrote are checked with the final words; every other pilot word
  // must still hold the mark written before the stream.
  task automatic check_pilot_words();
    int tag;
    int written;
    bit any_sof;
    logic [31:0] value;
    any_sof = 1'b0;
    for (int cycle = 0; cycle < stim_count; cycle++)
      if (stim_words[1 + cycle][51] && stim_words[1 + cycle][50])
        any_sof = 1'b1;
    for (int buffer = 0; buffer < 2; buffer++) begin
      written = 0;
      for (int word = 0; word < pilot_len; word++) begin
        if (final_lookup(window_address(4 + buffer, word), value)) begin
          written++;
          continue;
        end
        issue_read(window_address(4 + buffer, word), tag);
        ahb_wait(tag);
        check(status_of(tag) == RESULT_OKAY, "pilot buffer read after the stream");
        compares++;
        check(rdata_of(tag) === PILOT_MARK,
              $sformatf("pilot buffer %0d word %0d holds 0x%08h, which the FLL never wrote", buffer, word,
                        rdata_of(tag)));
      end
      note($sformatf("pilot buffer %0d: the model wrote %0d of words 0 to %0d", buffer, written, pilot_len - 1));
      if (buffer == 0 && any_sof)
        check(written > 0, "no pilot written to buffer 0 though the stream has a superframe start");
    end
  endtask

  function automatic longint saturate(input longint value, input int bits);
    longint limit;
    limit = longint'(1) << (bits - 1);
    if (value >= limit)
      return limit - 1;
    if (value < -limit)
      return -limit;
    return value;
  endfunction

  // TAPS UNDER TEST
  // Taps by number as the window run sets them. Every main sample is the same and so is every twin
  // sample, so a symbol follows from the specification's arithmetic with theta at 0.
  logic [31:0] tap_values [24];

  function automatic logic [37:0] taps_symbol(input logic [23:0] main_sample, input logic [23:0] cross_sample);
    longint sum_i;
    longint sum_q;
    longint tap_i;
    longint tap_q;
    longint sample_i;
    longint sample_q;
    longint y_i;
    longint y_q;
    longint z_i;
    longint z_q;
    longint decision_i;
    longint decision_q;
    sum_i = 0;
    sum_q = 0;
    for (int k = 0; k < 24; k++) begin
      tap_i = longint'($signed(tap_values[k][31:16]));
      tap_q = longint'($signed(tap_values[k][15:0]));
      sample_i = longint'($signed(k < 16 ? main_sample[23:12] : cross_sample[23:12]));
      sample_q = longint'($signed(k < 16 ? main_sample[11:0] : cross_sample[11:0]));
      sum_i += sample_i * tap_i - sample_q * tap_q;
      sum_q += sample_i * tap_q + sample_q * tap_i;
    end
    y_i = saturate((sum_i + 1024) >>> 11, 18);
    y_q = saturate((sum_q + 1024) >>> 11, 18);
    z_i = saturate((y_i * SINE_LAST - y_q * SINE_FIRST + 65536) >>> 17, 14);
    z_q = saturate((y_i * SINE_FIRST + y_q * SINE_LAST + 65536) >>> 17, 14);
    decision_i = (z_i >>> 8) + 16;
    decision_q = (z_q >>> 8) + 16;
    decision_i = decision_i < 0 ? 0 : (decision_i > 31 ? 31 : decision_i);
    decision_q = decision_q < 0 ? 0 : (decision_q > 31 ? 31 : decision_q);
    return {14'(z_i), 14'(z_q), 5'(decision_i), 5'(decision_q)};
  endfunction

  task automatic expect_constant(input logic [37:0] symbol, input int symbols, input string what);
    int cycles;
    constant_symbol = symbol;
    constant_count = 0;
    constant_on = 1'b1;
    cycles = 0;
    while (constant_count < symbols && cycles < 100 * taps_per_lane * symbols) begin
      @(negedge mclk);
      cycles++;
    end
    constant_on = 1'b0;
    check(constant_count >= symbols, $sformatf("%s: only %0d symbols", what, constant_count));
  endtask

  // Active taps set through the window while slots run at full rate with adaptation, carrier loop and
  // FLL off. The cold restore writes every active word, and a window write stands from the first slot
  // after its hreadyout, whichever stage of the slot it meets: it reads back as written and the filter
  // uses it.
  task automatic active_tap_writes();
    int tap_number;
    logic [31:0] data;
    logic [23:0] sample;
    logic [23:0] twin_sample;
    reg_write(ADDR_EQ_CFG, 32'h0000_0501);
    for (int k = 0; k < 24; k++) begin
      tap_values[k] = {16'(random_range(-3000, 3000)), 16'(random_range(-3000, 3000))};
      window_write(k % lanes, 16 + k / lanes, tap_values[k], "cold-start words");
    end
    modem_reset(2 * MRST_MIN_MCLK, 2 * MRST_MIN_HCLK);
    wait_recommit("before the active tap writes");
    sample = {12'(random_range(-1500, 1500)), 12'(random_range(-1500, 1500))};
    twin_sample = {12'(random_range(-1500, 1500)), 12'(random_range(-1500, 1500))};
    synthetic_fe_sample = sample;
    synthetic_tw_sample = twin_sample;
    synthetic_fe_gap = taps_per_lane / 2;
    synthetic_tw_gap = taps_per_lane / 2;
    synthetic_random = 1'b0;
    drive_mode = MODE_SYNTHETIC;
    mclk_wait(20 * taps_per_lane);
    expect_constant(taps_symbol(sample, twin_sample), 8, "cold-start taps");
    for (int k = 0; k < 24; k++) begin
      reg_read(window_address(k % lanes, k / lanes), data);
      compares++;
      check(data === tap_values[k],
            $sformatf("active word %0d of lane %0d reads 0x%08h after the cold restore of 0x%08h", k / lanes,
                      k % lanes, data, tap_values[k]));
    end
    for (int k = 0; k < 24; k++) begin
      tap_values[k] = 32'h0;
      window_write(k % lanes, k / lanes, 32'h0, "active tap");
    end
    mclk_wait(8 * taps_per_lane);
    expect_constant(taps_symbol(sample, twin_sample), 8, "all taps zero");

    // one main tap at a time, to a random value and back to zero
    for (int trial = 0; trial < 8 * lanes; trial++) begin
      tap_number = random_range(0, 15);
      tap_values[tap_number] = {16'(random_range(-16000, 16000)), 16'(random_range(-16000, 16000))};
      hclk_wait(random_range(0, 8));
      window_write(tap_number % lanes, tap_number / lanes, tap_values[tap_number], "active tap");
      reg_read(window_address(tap_number % lanes, tap_number / lanes), data);
      compares++;
      check(data === tap_values[tap_number],
            $sformatf("active word %0d of lane %0d reads 0x%08h after a write of 0x%08h with ADAPT 0",
                      tap_number / lanes, tap_number % lanes, data, tap_values[tap_number]));
      mclk_wait(8 * taps_per_lane);
      expect_constant(taps_symbol(sample, twin_sample), 4, $sformatf("tap %0d at 0x%08h", tap_number,
                                                                     tap_values[tap_number]));
      tap_values[tap_number] = 32'h0;
      hclk_wait(random_range(0, 8));
      window_write(tap_number % lanes, tap_number / lanes, 32'h0, "active tap");
      mclk_wait(8 * taps_per_lane);
      expect_constant(taps_symbol(sample, twin_sample), 3, $sformatf("tap %0d written back to zero", tap_number));
    end
    drive_mode = MODE_IDLE;
  endtask

  // Exactly the given number of pairs at full rate, each sample on both streams; returns once the
  // symbols have left.
  task automatic inject_pairs(input int pairs, input logic [23:0] sample, input int symbols, input string what);
    int start;
    int cycles;
    start = symbols_seen;
    for (int pair = 0; pair < pairs; pair++)
      for (int half = 0; half < 2; half++) begin
        inject_words.push_back({2'b10, sample, 2'b10, sample});
        for (int idle = 1; idle < taps_per_lane / 2; idle++)
          inject_words.push_back(52'h0);
      end
    wait (inject_words.size() == 0);
    cycles = 0;
    while (symbols_seen - start < symbols && cycles < 40 * taps_per_lane) begin
      @(negedge mclk);
      cycles++;
    end
    mclk_wait(8 * taps_per_lane);
    check(symbols_seen - start == symbols, $sformatf("%s: %0d symbols from %0d pairs, expected %0d", what,
                                                     symbols_seen - start, pairs, symbols));
  endtask

  task automatic commit_now();
    int reads;
    reg_write(ADDR_CTRL, 32'h1);
    wait_commit_done(reads);
  endtask

  // LOCK_CFG.WINDOW is taken at each window's first symbol, so a commit in mid-window sets the length
  // of the next window only. With zero taps every symbol is 0 with |e| = 128, under a THRESHOLD of 255,
  // so every symbol counts and the window ends alone decide the state. The samples stop for each
  // commit, so no slot is in flight.
  task automatic lock_window_start();
    logic [31:0] data;
    logic [31:0] losses_before;
    logic [23:0] sample;
    drive_mode = MODE_IDLE;
    for (int k = 0; k < 24; k++)
      window_write(k % lanes, 16 + k / lanes, 32'h0, "cold-start words");
    mclk_wait(40 * taps_per_lane);
    hclk_wait(2 * STATUS_AGE);
    reg_read(ADDR_LOCKS, losses_before);
    reg_write(ADDR_LOCK_CFG, 32'h0000_04FF);
    reg_write(ADDR_LOCK_LEVEL, 32'h0000_0011);
    reg_write(ADDR_EQ_CFG, 32'h0000_0500);
    commit_now();
    reg_write(ADDR_EQ_CFG, 32'h0000_0501);
    commit_now();
    sample = {12'(random_range(-1500, 1500)), 12'(random_range(-1500, 1500))};

    // the cold restore slot, a first window of 16 symbols, 3 symbols of the second
    inject_pairs(20, sample, 19, "first window");
    hclk_wait(4);
    reg_read(ADDR_STATUS, data);
    compares++;
    check(data[BIT_LOCKED] === 1'b0 && data[BIT_REACQUIRING] === 1'b0,
          $sformatf("STATUS 0x%08h after a window of 16 good symbols with LOCK at 17", data));

    // WINDOW 15, used as 10, and LOCK 16 in mid-window: the second window still ends at 16 symbols
    reg_write(ADDR_LOCK_CFG, 32'h0000_0FFF);
    reg_write(ADDR_LOCK_LEVEL, 32'h0000_0010);
    commit_now();
    inject_pairs(13, sample, 13, "rest of the second window");
    hclk_wait(4);
    reg_read(ADDR_STATUS, data);
    compares++;
    check(data[BIT_LOCKED] === 1'b1,
          $sformatf("STATUS 0x%08h: not LOCKED after a second window of 16 symbols, WINDOW changed inside it", data));

    // the third window holds 1024 symbols, and an UNLOCK above any count loses the lock at its end
    reg_write(ADDR_LOCK_LEVEL, 32'h07FF_0010);
    commit_now();
    inject_pairs(1023, sample, 1023, "third window");
    hclk_wait(4);
    reg_read(ADDR_STATUS, data);
    compares++;
    check(data[BIT_LOCKED] === 1'b1,
          $sformatf("STATUS 0x%08h: lock lost before the 1024th symbol of a window with WINDOW 15", data));
    inject_pairs(1, sample, 1, "end of the third window");
    hclk_wait(4);
    reg_read(ADDR_STATUS, data);
    compares++;
    check(data[BIT_LOCKED] === 1'b0 && data[BIT_REACQUIRING] === 1'b1,
          $sformatf("STATUS 0x%08h after the 1024th symbol of a window with UNLOCK 2047", data));
    hclk_wait(2 * STATUS_AGE);
    reg_read(ADDR_LOCKS, data);
    compares++;
    check(data[15:0] == losses_before[15:0] + 16'd1 && data[31:16] == losses_before[31:16],
          $sformatf("LOCKS went from 0x%08h to 0x%08h with REACQ at 0", losses_before, data));
  endtask

  task automatic run_window();
    logic [31:0] eq_cfg;
    int operations;
    int target;
    int word;
    int tags [2];
    logic [31:0] value;
    power_on_reset(1'b0);
    read_id();
    load_case(case_name == "" ? "workload" : case_name);
    program_config(1'b0);
    eq_cfg = config_value(ADDR_EQ_CFG, DEFAULT_EQ_CFG);
    check(eq_cfg[0] === 1'b1 && eq_cfg[1] === 1'b1, "window run: case config leaves ENABLE or ADAPT at 0");
    for (int buffer = 4; buffer < 6; buffer++)
      for (word = 0; word < pilot_len; word++)
        window_write(buffer, word, PILOT_MARK, "pilot marks");
    forget_modem_words();

    // window traffic to every bank and both pilot buffers while the case runs
    stream_start(stream_limit > 0 ? stream_limit : stim_count);
    operations = 0;
    while (!stream_done) begin
      target = target_of(operations);
      case (random_range(0, 3))
        0: begin
          word = free_word(target);
          window_write(target, word, random_word(), "window during stream");
        end
        1: begin
          word = free_word(target);
          value = random_word();
          issue_write(window_address(target, word), value, tags[0]);
          issue_read(window_address(target, word), tags[1]);
          ahb_wait(tags[1]);
          compares++;
          check(status_of(tags[0]) == RESULT_OKAY && status_of(tags[1]) == RESULT_OKAY
                && rdata_of(tags[1]) === value, $sformatf("window read right after write %0d/%0d: 0x%08h",
                                                         target, word, rdata_of(tags[1])));
          check(waits_of(tags[0]) < window_limit(target) && waits_of(tags[1]) < window_limit(target) + 1,
                "window access wait over the bound");
          word_value[target][word] = value;
          word_known[target][word] = 1'b1;
        end
        2: begin
          word = random_range(0, 255);
          window_read(target, word, "window during stream");
        end
        default: begin
          word = target < 4 ? random_range(0, 23) : random_range(0, 255);
          window_read(target, word, "window during stream");
        end
      endcase
      operations++;
      hclk_wait(random_range(0, 3));
    end
    stream_finish("window");
    note($sformatf("window run: %0d window accesses, longest wait %0d hclk cycles", operations, window_wait_max));
    check(operations >= 2 * (lanes + 2), $sformatf("only %0d window accesses during the stream", operations));
    for (target = 0; target < 6; target++)
      for (word = 0; word < 256; word++)
        if (word_known[target][word])
          window_read(target, word, "window after stream");
    check_pilot_words();
    check_final_words(1'b0, "window");
    active_tap_writes();
    lock_window_start();
  endtask

  // RESET SWEEPS
  int commit_cycles = 0;
  int window_cycles = 0;

  // Measure a commit and a window read on the idle block, to size the sweeps.
  task automatic measure_handshakes();
    int tags [2];
    issue_write(ADDR_CTRL, 32'h1, tags[0]);
    ahb_wait(tags[0]);
    wait_commit_done(commit_cycles);
    window_write(0, 30, random_word(), "measure");
    issue_read(window_address(0, 30), tags[1]);
    ahb_wait(tags[1]);
    window_cycles = waits_of(tags[1]) + 1;
    note($sformatf("commit about %0d hclk cycles, window read %0d", commit_cycles, window_cycles));
  endtask

  // A fresh stream from cycle 0 of the case, long enough for some symbols.
  task automatic short_stream(input string what);
    stream_start(stim_count < 600 ? stim_count : 600);
    stream_finish(what);
  endtask

  // A reset of minimum length, asserted after the given delay in picoseconds.
  task automatic reset_after(input bit modem, input int delay_ps);
    #(delay_ps * 1ps);
    if (modem)
      modem_reset(MRST_MIN_MCLK, MRST_MIN_HCLK);
    else
      fabric_reset(HRST_MIN_MCLK, HRST_MIN_HCLK);
  endtask

  // Reset and a read queued while it is asserted, so the read is presented in the first cycle after.
  task automatic fabric_reset_with_read(input int mclk_cycles, input int hclk_cycles, input logic [13:0] addr,
                                        output int tag);
    idle_ready_check = 1'b0;
    fork
      fabric_reset(mclk_cycles, hclk_cycles);
      begin
        wait (hresetn === 1'b0);
        issue_read(addr, tag);
      end
    join
    ahb_wait(tag);
    idle_ready_check = 1'b1;
  endtask

  // A known word in another target, or -1.
  function automatic int known_word(input int target);
    for (int word = 24; word < 256; word++)
      if (word_known[target][word])
        return word;
    return -1;
  endfunction

  function automatic int target_of(input int index);
    int target;
    target = index % (lanes + 2);
    return target >= lanes ? 4 + target - lanes : target;
  endfunction

  // mrst_n in each half hclk cycle of a commit: the automatic commit restores the configuration and
  // a fresh stream gives the expected symbols.
  task automatic sweep_commit_modem();
    int tag;
    for (int delay = 0; delay <= 2 * commit_cycles + 6; delay++) begin
      reg_write(ADDR_EQ_CFG, config_value(ADDR_EQ_CFG, DEFAULT_EQ_CFG));
      issue_write(ADDR_CTRL, 32'h1, tag);
      wait_accepted(tag);
      hclk_wait(delay / 2);
      reset_after(1'b1, (delay % 2) * 5000 + random_range(0, 4000));
      ahb_wait(tag);
      check(status_of(tag) == RESULT_OKAY, "COMMIT write around mrst_n not OKAY");
      wait_recommit("commit sweep");
      expect_config_registers("commit sweep");
      if (delay % 4 == 0)
        short_stream($sformatf("stream after mrst_n %0d half cycles into a commit", delay));
    end
  endtask

  task automatic program_config_shadow_only();
    reg_write(ADDR_EQ_CFG, config_value(ADDR_EQ_CFG, DEFAULT_EQ_CFG));
    reg_write(ADDR_LOOP_CFG, config_value(ADDR_LOOP_CFG, DEFAULT_LOOP_CFG));
    reg_write(ADDR_SF_CFG, config_value(ADDR_SF_CFG, DEFAULT_SF_CFG));
    reg_write(ADDR_LOCK_CFG, config_value(ADDR_LOCK_CFG, DEFAULT_LOCK_CFG));
    reg_write(ADDR_LOCK_LEVEL, config_value(ADDR_LOCK_LEVEL, DEFAULT_LOCK_LEVEL));
  endtask

  // hresetn in each half hclk cycle of a commit while the stream runs: the modem keeps the
  // configuration, which the symbol check sees, and the registers return to their reset values.
  task automatic sweep_commit_fabric();
    int tags [2];
    for (int delay = 0; delay <= 2 * commit_cycles + 6; delay++) begin
      program_config_shadow_only();
      issue_write(ADDR_CTRL, 32'h1, tags[0]);
      wait_accepted(tags[0]);
      hclk_wait(delay / 2);
      idle_ready_check = 1'b0;
      reset_after(1'b0, (delay % 2) * 5000 + random_range(0, 4000));
      issue_read(ADDR_CTRL, tags[1]);
      ahb_wait(tags[1]);
      idle_ready_check = 1'b1;
      check(status_of(tags[1]) == RESULT_OKAY && rdata_of(tags[1]) == 32'h0,
            $sformatf("first read after hresetn in a commit: response %0d CTRL 0x%08h", status_of(tags[1]),
                      rdata_of(tags[1])));
      reg_expect(ADDR_EQ_CFG, DEFAULT_EQ_CFG, "EQ_CFG after hresetn in a commit");
    end
    program_config_shadow_only();
    reg_write(ADDR_CTRL, 32'h1);
    wait_commit_done(commit_reads);
  endtask

  // A reset in each half hclk cycle of a window access: ERROR or OKAY with the right data, never
  // OKAY with wrong data; a refused write has happened or not.
  task automatic sweep_window(input bit modem);
    int tags [2];
    int target;
    int word;
    int other;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    bit write;
    int refused;
    int accesses;
    refused = 0;
    accesses = 2 * window_cycles + 4;
    for (int delay = 0; delay <= accesses; delay++) begin
      target = target_of(delay);
      word = free_word(target);
      if (!word_known[target][word])
        window_write(target, word, random_word(), "sweep setup");
      old_value = word_value[target][word];
      new_value = ~old_value;
      write = delay % 3 == 1;
      if (write)
        issue_write(window_address(target, word), new_value, tags[0]);
      else
        issue_read(window_address(target, word), tags[0]);
      wait_accepted(tags[0]);
      hclk_wait(delay / 2);
      idle_ready_check = modem;
      reset_after(modem, (delay % 2) * 5000 + random_range(0, 4000));
      ahb_wait(tags[0]);
      if (status_of(tags[0]) != RESULT_OKAY)
        refused++;
      if (modem)
        check(status_of(tags[0]) != RESULT_ABORTED, "window access ended without a response");
      if (!write && status_of(tags[0]) == RESULT_OKAY) begin
        compares++;
        check(rdata_of(tags[0]) === old_value,
              $sformatf("window read %0d/%0d around a reset: OKAY with 0x%08h, word holds 0x%08h", target, word,
                        rdata_of(tags[0]), old_value));
      end
      if (modem)
        wait_recommit("window sweep");
      issue_read(window_address(target, word), tags[1]);
      ahb_wait(tags[1]);
      idle_ready_check = 1'b1;
      data = rdata_of(tags[1]);
      check(status_of(tags[1]) == RESULT_OKAY, "window read after the reset not OKAY");
      compares++;
      if (write && status_of(tags[0]) == RESULT_OKAY)
        check(data === new_value, $sformatf("window write %0d/%0d completed OKAY but the word holds 0x%08h",
                                            target, word, data));
      else if (write)
        check(data === new_value || data === old_value,
              $sformatf("window word %0d/%0d holds 0x%08h after a refused write", target, word, data));
      else
        check(data === old_value, $sformatf("window word %0d/%0d changed by a read", target, word));
      word_value[target][word] = data;
      word_known[target][word] = 1'b1;
      other = target_of(delay + 1);
      if (known_word(other) >= 0)
        window_read(other, known_word(other), "other word after the reset");
    end
    note($sformatf("window sweep: %0d of %0d accesses refused or cut", refused, accesses + 1));
  endtask

  // MODEM RESET RUN
  task automatic run_modem_reset();
    int tags [4];
    logic [31:0] data;
    int cut;
    power_on_reset(1'b0);
    read_id();
    load_case(case_name == "" ? "midframe" : case_name);
    program_config(1'b0);
    forget_modem_words();
    measure_handshakes();
    window_write(0, 60, 32'h0BAD_CAFE, "setup");

    // mrst_n in mid-traffic; registers keep their values and COMMIT does nothing
    stream_start(stim_count);
    cut = stim_count / 3 + random_range(0, stim_count / 6);
    wait (stream_position >= cut);
    #(1ns);
    mrst_n = 1'b0;
    compare_on = 1'b0;
    note($sformatf("mrst_n at stream cycle %0d after %0d symbols", cut, compare_index));
    check(compare_index > 0, "no symbol before the modem reset");
    wait_modem_reset_flag(1'b1, "mrst_n low");
    expect_config_registers("registers during mrst_n");
    issue_idle(tags[0]);
    issue_write(ADDR_CTRL, 32'h1, tags[0]);
    issue_read(ADDR_CTRL, tags[1]);
    issue_write(ADDR_LOCK_CFG, config_value(ADDR_LOCK_CFG, DEFAULT_LOCK_CFG), tags[2]);
    issue_read(ADDR_ID, tags[3]);
    ahb_wait(tags[3]);
    check(waits_of(tags[0]) == 0 && status_of(tags[0]) == RESULT_OKAY,
          $sformatf("COMMIT write during mrst_n: response %0d after %0d wait states", status_of(tags[0]),
                    waits_of(tags[0])));
    check(rdata_of(tags[1]) == 32'h0, "CTRL.COMMIT reads 1 during mrst_n");
    check(waits_of(tags[2]) <= 1 && status_of(tags[2]) == RESULT_OKAY,
          $sformatf("shadow write during mrst_n: response %0d after %0d wait states", status_of(tags[2]),
                    waits_of(tags[2])));
    issue_read(window_address(0, 60), tags[0]);
    ahb_wait(tags[0]);
    check(status_of(tags[0]) == RESULT_ERROR, "window read during mrst_n not refused with ERROR");
    issue_write(window_address(0, 60), 32'h1234_4321, tags[0]);
    ahb_wait(tags[0]);
    check(status_of(tags[0]) == RESULT_ERROR, "window write during mrst_n not refused with ERROR");
    mclk_wait(MRST_MIN_MCLK);

    // release, with a window read and a sample in the first cycle after
    @(negedge mclk);
    #(1ns);
    issue_read(window_address(0, 60), tags[0]);
    mrst_n = 1'b1;
    inject_words.push_back(52'hC_0000_0000_0000 | 52'(random_word()) << 26);
    inject_words.push_back(52'h8_0000_0000_0000 | 52'(random_word()) << 26);
    stream_done = 1'b1;
    drive_mode = MODE_IDLE;
    ahb_wait(tags[0]);
    check(status_of(tags[0]) == RESULT_ERROR || rdata_of(tags[0]) == 32'h0BAD_CAFE,
          $sformatf("window read as mrst_n ends: OKAY with 0x%08h", rdata_of(tags[0])));
    wait_recommit("after mrst_n");
    expect_config_registers("registers after mrst_n");
    window_read(0, 60, "word written during mrst_n");
    hclk_wait(2 * STATUS_AGE);
    reg_expect(ADDR_SYMBOLS, 32'h0, "SYMBOLS after mrst_n");
    reg_expect(ADDR_DROPS, 32'h0, "DROPS after mrst_n");
    reg_expect(ADDR_TWIN, 32'h0, "TWIN after mrst_n");
    reg_expect(ADDR_LOCKS, 32'h0, "LOCKS after mrst_n");
    reg_expect(ADDR_FREQ, 32'h0, "FREQ after mrst_n");

    // a fresh stream gives the whole case
    reg_write(ADDR_STATUS, 32'h0000_008F);
    poll_reset();
    poll_start("after mrst_n");
    stream_start(stream_limit > 0 ? stream_limit : stim_count);
    stream_finish("stream after mrst_n");
    poll_stop();

    sweep_commit_modem();
    sweep_window(1'b1);
    short_stream("stream after the window sweep");

    // a modem reset that clears nonzero counters sets no sticky flag
    hclk_wait(2 * STATUS_AGE);
    reg_read(ADDR_SYMBOLS, data);
    check(data != 0, "no symbols counted before the quiet reset");
    reg_write(ADDR_STATUS, 32'h0000_008F);
    reg_read(ADDR_STATUS, data);
    check(data[3:0] === 4'h0, $sformatf("STATUS 0x%08h after clearing with no traffic", data));
    modem_reset(MRST_MIN_MCLK, MRST_MIN_HCLK);
    wait_recommit("quiet reset");
    hclk_wait(2 * STATUS_AGE);
    reg_expect(ADDR_SYMBOLS, 32'h0, "SYMBOLS after the quiet reset");
    reg_read(ADDR_STATUS, data);
    compares++;
    check((data & 32'hFFFF_FF7F) === 32'h0, $sformatf("STATUS 0x%08h after a modem reset with no events", data));
  endtask

  // FABRIC RESET RUN
  task automatic run_fabric_reset();
    int tag;
    logic [31:0] data;
    logic [31:0] counts_before [3];
    logic [31:0] counts_after [3];
    power_on_reset(1'b0);
    read_id();
    load_case(case_name == "" ? "workload" : case_name);
    program_config(1'b0);
    forget_modem_words();
    measure_handshakes();
    reg_write(ADDR_IRQ_EN, 32'h0000_008F);
    stream_start(stim_count);
    wait (stream_position >= stim_count / 5);
    reg_read(ADDR_DROPS, counts_before[0]);
    reg_read(ADDR_TWIN, counts_before[1]);
    reg_read(ADDR_LOCKS, counts_before[2]);

    // hresetn in mid-traffic; a read waits from the first cycle after it
    fabric_reset_with_read(2 * HRST_MIN_MCLK, 2 * HRST_MIN_HCLK, ADDR_EQ_CFG, tag);
    check(status_of(tag) == RESULT_OKAY && rdata_of(tag) == DEFAULT_EQ_CFG,
          $sformatf("read in the first cycle after hresetn: response %0d data 0x%08h", status_of(tag),
                    rdata_of(tag)));
    expect_default_registers("after hresetn");
    hclk_wait(3);
    check(irq === 1'b0, "irq high after hresetn");
    reg_read(ADDR_STATUS, data);
    check(data[BIT_MODEM_RESET] === 1'b0, "STATUS.MODEM_RESET set after hresetn");
    hclk_wait(2 * STATUS_AGE);
    issue_read(ADDR_SYMBOLS, tag);
    ahb_wait(tag);
    check_symbols_register(tag, "after hresetn");

    // hresetn in each cycle of a commit and of a window access, with the stream running
    sweep_commit_fabric();
    sweep_window(1'b0);
    if (stream_done)
      note("the stream ended before the hresetn sweeps did");
    stream_finish("stream through hresetn");
    hclk_wait(4 * STATUS_AGE);
    reg_read(ADDR_SYMBOLS, data);
    check(int'(data) == symbols_since_reset, $sformatf("SYMBOLS reads %0d after %0d symbols", data,
                                                       symbols_since_reset));

    // flags come from events only, so a cause whose counter did not move has its flag clear
    reg_read(ADDR_DROPS, counts_after[0]);
    reg_read(ADDR_TWIN, counts_after[1]);
    reg_read(ADDR_LOCKS, counts_after[2]);
    reg_read(ADDR_STATUS, data);
    if (counts_after[0][15:0] == counts_before[0][15:0])
      check(data[BIT_OVERFLOW] === 1'b0, "STATUS.OVERFLOW set after hresetn with no pair dropped");
    if (counts_after[1][15:0] == counts_before[1][15:0])
      check(data[BIT_TWIN_MISSING] === 1'b0, "STATUS.TWIN_MISSING set after hresetn with no twin pair missing");
    if (counts_after[2][15:0] == counts_before[2][15:0])
      check(data[BIT_LOCK_LOST] === 1'b0, "STATUS.LOCK_LOST set after hresetn with no lock lost");
    if (counts_after[2][31:16] == counts_before[2][31:16])
      check(data[BIT_SNAPSHOT] === 1'b0, "STATUS.SNAPSHOT set after hresetn with no snapshot");
  endtask

  // MINIMUM RESETS RUN
  task automatic run_minimum_resets();
    logic [31:0] data;
    logic [23:0] sample;
    int tag;
    int cut;
    int count;
    int prefix;
    power_on_reset(1'b1);
    read_id();
    load_case(case_name == "" ? "workload" : case_name);
    program_config(1'b0);
    forget_modem_words();
    prefix = stim_count < 600 ? stim_count : 600;

    // mrst_n alone, in mid-traffic, with a read and a sample in the first cycle after
    stream_start(stim_count);
    cut = random_range(prefix / 4, prefix / 2);
    wait (stream_position >= cut);
    #(random_range(0, 7000) * 1ps);
    modem_reset(MRST_MIN_MCLK, MRST_MIN_HCLK);
    issue_read(ADDR_LOOP_CFG, tag);
    compare_on = 1'b0;
    inject_words.push_back(52'hC_0000_0000_0000 | 52'(random_word()) << 26);
    stream_done = 1'b1;
    drive_mode = MODE_IDLE;
    ahb_wait(tag);
    check(status_of(tag) == RESULT_OKAY && waits_of(tag) == 0 &&
          rdata_of(tag) == (config_value(ADDR_LOOP_CFG, DEFAULT_LOOP_CFG) & 32'h000F_0F0F),
          "register read in the first cycle after mrst_n");
    wait_recommit("minimum mrst_n");
    expect_config_registers("after minimum mrst_n");

    // hresetn alone, in the middle of a fresh stream
    stream_start(prefix);
    cut = random_range(prefix / 4, prefix / 2);
    wait (stream_position >= cut);
    #(random_range(0, 9000) * 1ps);
    fabric_reset_with_read(HRST_MIN_MCLK, HRST_MIN_HCLK, ADDR_EQ_CFG, tag);
    check(status_of(tag) == RESULT_OKAY && rdata_of(tag) == DEFAULT_EQ_CFG,
          "read in the first cycle after minimum hresetn");
    expect_default_registers("after minimum hresetn");
    stream_finish("stream through minimum hresetn");

    // ENABLE 0 in traffic, then 1 at once: slots in flight finish and the datapath restarts as from
    // reset; F keeps its value, so the case applies only while FREQ reads 0
    reg_read(ADDR_FREQ, data);
    if (data == 0) begin
      program_config_shadow_only();
      traffic_start(stim_count);
      cut = random_range(prefix / 4, prefix / 2);
      wait (stream_position >= cut);
      reg_write(ADDR_EQ_CFG, config_value(ADDR_EQ_CFG, DEFAULT_EQ_CFG) & ~32'h1);
      reg_write(ADDR_CTRL, 32'h1);
      wait_commit_done(count);
      stream_done = 1'b1;
      drive_mode = MODE_IDLE;
      reg_write(ADDR_EQ_CFG, config_value(ADDR_EQ_CFG, DEFAULT_EQ_CFG));
      reg_write(ADDR_CTRL, 32'h1);
      wait_commit_done(count);
      mclk_wait(200);
      short_stream("stream after ENABLE 0 then 1");
    end else begin
      note("FREQ is not 0 after the stream, so the restart by ENABLE is left out");
    end

    // both together, released at once or apart, in traffic
    for (int round = 0; round < 3; round++) begin
      traffic_start(stim_count);
      cut = random_range(prefix / 4, prefix / 2);
      wait (stream_position >= cut);
      #(random_range(0, 9000) * 1ps);
      idle_ready_check = 1'b0;
      if (round == 0) begin
        fork
          hold_resets(1'b1, 1'b1, MRST_MIN_MCLK, MRST_MIN_HCLK);
          begin
            wait (hresetn === 1'b0);
            issue_read(ADDR_SF_CFG, tag);
          end
        join
      end else begin
        fork
          modem_reset(MRST_MIN_MCLK, MRST_MIN_HCLK);
          begin
            #(random_range(0, 30000) * 1ps);
            fabric_reset_with_read(HRST_MIN_MCLK, HRST_MIN_HCLK, ADDR_SF_CFG, tag);
          end
        join
      end
      compare_on = 1'b0;
      inject_words.push_back(52'hC_0000_0000_0000 | 52'(random_word()) << 26);
      stream_done = 1'b1;
      drive_mode = MODE_IDLE;
      ahb_wait(tag);
      idle_ready_check = 1'b1;
      check(status_of(tag) == RESULT_OKAY && rdata_of(tag) == DEFAULT_SF_CFG,
            $sformatf("read in the first cycle after both resets: response %0d data 0x%08h", status_of(tag),
                      rdata_of(tag)));
      wait_modem_reset_flag(1'b0, "after both resets");
      hclk_wait(10);
      wait_commit_done(count);
      expect_default_registers("after both resets");
      synthetic_fe_gap = taps_per_lane / 2;
      synthetic_tw_gap = taps_per_lane / 2;
      drive_mode = MODE_SYNTHETIC;
      count_symbols(300, count);
      drive_mode = MODE_IDLE;
      check(count == 0, $sformatf("%0d symbols after both resets, with ENABLE at its reset value", count));
      mclk_wait(20);
      program_config(1'b0);
      short_stream($sformatf("stream after both resets, round %0d", round));
    end

    // scan_mode bypasses the reset synchronizers, so a sample in the first cycle after mrst_n rises
    // is forwarded at once; through the synchronizer it would not be
    @(negedge mclk);
    scan_mode = 1'b1;
    modem_reset(MRST_MIN_MCLK, MRST_MIN_HCLK);
    sample = 24'(random_word());
    inject_words.push_back({2'b10, sample, 26'h0});
    repeat (2) @(negedge mclk);
    compares++;
    check(fwd_valid === 1'b1 && fwd_i === sample[23:12] && fwd_q === sample[11:0],
          $sformatf("scan_mode: fwd_valid %b in the second cycle after mrst_n rose", fwd_valid));
    @(negedge mclk);
    scan_mode = 1'b0;
    wait_recommit("after mrst_n in scan_mode");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    if (!$value$plusargs("cases=%s", cases_root))
      cases_root = "tests/cases";
    if (!$value$plusargs("cycles=%d", stream_limit))
      stream_limit = 0;
    #(1ps);
    note($sformatf("test %s, seed %0d, mclk %0.3f ns, hclk %0.3f ns", test_name, seed, mclk_period, hclk_period));
    case (test_name)
      "workload", "jitter", "reacq", "midframe", "loop":
        run_case(case_name == "" ? test_name : case_name);
      "stress":
        if (case_name != "")
          run_case(case_name);
        else begin
          run_case("stress");
          run_case("fll");
        end
      "ahb":
        run_ahb();
      "window":
        run_window();
      "mreset":
        run_modem_reset();
      "hreset":
        run_fabric_reset();
      "reset_min":
        run_minimum_resets();
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
