// Unit testbench of the register file and the clock-domain bridge with a stub modem domain.
module eq_fabric_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int LANES = 4;

  localparam real HCLK_HALF = 5.0;
  localparam real MCLK_HALF = 3.636;

  // CLOCKS AND RESETS
  logic hclk = 1'b0;
  logic mclk = 1'b0;
  logic hresetn = 1'b1;
  logic mrst_n = 1'b1;
  logic fabric_rst_n;
  logic modem_rst_n;

  initial begin
    real offset;
    int  seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    offset = real'($urandom_range(0, 7000)) / 1000.0;
    #(offset);
    forever #(MCLK_HALF) mclk = ~mclk;
  end

  always #(HCLK_HALF) hclk = ~hclk;

  eq_reset_sync #(.CLOCKED_ASSERTION(1'b0)) fabric_reset (
    .clk                 (hclk),
    .reset_n_in          (hresetn),
    .scan_mode           (1'b0),
    .reset_n_out         (fabric_rst_n),
    .reset_n_clocked_out (),
    .memory_enable_out   ()
  );

  // The bridge's modem side takes the reset asserted at mclk edges, as in the block.
  eq_reset_sync modem_reset (
    .clk                 (mclk),
    .reset_n_in          (mrst_n),
    .scan_mode           (1'b0),
    .reset_n_out         (),
    .reset_n_clocked_out (modem_rst_n),
    .memory_enable_out   ()
  );

  // AHB
  logic        hsel = 1'b0;
  logic [13:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;

  // INTERNAL WIRES
  logic        shadow_enable;
  logic        shadow_adapt;
  logic        shadow_carrier;
  logic        shadow_fll;
  logic        shadow_reacq;
  logic [3:0]  shadow_mu_shift;
  logic [3:0]  shadow_kp_shift;
  logic [3:0]  shadow_ki_shift;
  logic [3:0]  shadow_fll_shift;
  logic [8:0]  shadow_pilot_len;
  logic [7:0]  shadow_lock_threshold;
  logic [3:0]  shadow_lock_window;
  logic [10:0] shadow_lock_level;
  logic [10:0] shadow_unlock_level;
  logic        commit_start;
  logic        shadow_write;
  logic        commit_pending;
  logic        modem_reset_flag;
  logic        window_launch;
  logic        window_write;
  logic [2:0]  window_target;
  logic [7:0]  window_addr;
  logic [31:0] window_wdata;
  logic        window_done;
  logic        window_error;
  logic [31:0] window_rdata;
  logic [23:0] status_freq;
  logic [15:0] status_drop_count;
  logic [15:0] status_misalign_count;
  logic [15:0] status_twin_miss_count;
  logic [15:0] status_twin_drop_count;
  logic [15:0] status_lock_loss_count;
  logic [15:0] status_snapshot_count;
  logic [31:0] status_symbol_count;
  logic [3:0]  status_events;
  logic        status_locked;
  logic        status_reacquiring;

  // MODEM SIDE
  logic                   cfg_enable;
  logic                   cfg_adapt;
  logic                   cfg_carrier;
  logic                   cfg_fll;
  logic                   cfg_reacq;
  logic [3:0]             cfg_mu_shift;
  logic [3:0]             cfg_kp_shift;
  logic [3:0]             cfg_ki_shift;
  logic [3:0]             cfg_fll_shift;
  logic [8:0]             cfg_pilot_len;
  logic [7:0]             cfg_lock_threshold;
  logic [3:0]             cfg_lock_window;
  logic [10:0]            cfg_lock_level;
  logic [10:0]            cfg_unlock_level;
  logic                   win_req;
  logic                   win_write;
  logic [2:0]             win_target;
  logic [7:0]             win_addr;
  logic [31:0]            win_wdata;
  logic [LANES-1:0]       win_done_lane;
  logic [LANES-1:0][31:0] win_rdata_lane;
  logic                   win_done_pilot;
  logic [31:0]            win_rdata_pilot;
  logic [15:0]            drop_count = '0;
  logic [15:0]            misalign_count = '0;
  logic [15:0]            twin_miss_count = '0;
  logic [15:0]            twin_drop_count = '0;
  logic [15:0]            lock_loss_count = '0;
  logic [15:0]            snapshot_count = '0;
  logic [31:0]            symbol_count = '0;
  logic                   drop_event = 1'b0;
  logic                   lock_loss_event = 1'b0;
  logic                   snapshot_event = 1'b0;
  logic                   twin_miss_event = 1'b0;
  logic [23:0]            freq = '0;
  logic                   locked = 1'b0;
  logic                   reacquiring = 1'b0;

  eq_ahb_regs #(.LANES(LANES)) regs (
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .fabric_rst_n          (fabric_rst_n),
    .hsel                  (hsel),
    .haddr                 (haddr),
    .htrans                (htrans),
    .hwrite                (hwrite),
    .hsize                 (hsize),
    .hwdata                (hwdata),
    .hready                (hreadyout),
    .hreadyout             (hreadyout),
    .hresp                 (hresp),
    .hrdata                (hrdata),
    .irq                   (irq),
    .shadow_enable         (shadow_enable),
    .shadow_adapt          (shadow_adapt),
    .shadow_carrier        (shadow_carrier),
    .shadow_fll            (shadow_fll),
    .shadow_reacq          (shadow_reacq),
    .shadow_mu_shift       (shadow_mu_shift),
    .shadow_kp_shift       (shadow_kp_shift),
    .shadow_ki_shift       (shadow_ki_shift),
    .shadow_fll_shift      (shadow_fll_shift),
    .shadow_pilot_len      (shadow_pilot_len),
    .shadow_lock_threshold (shadow_lock_threshold),
    .shadow_lock_window    (shadow_lock_window),
    .shadow_lock_level     (shadow_lock_level),
    .shadow_unlock_level   (shadow_unlock_level),
    .commit_start          (commit_start),
    .shadow_write          (shadow_write),
    .commit_pending        (commit_pending),
    .modem_reset           (modem_reset_flag),
    .window_launch         (window_launch),
    .window_write          (window_write),
    .window_target         (window_target),
    .window_addr           (window_addr),
    .window_wdata          (window_wdata),
    .window_done           (window_done),
    .window_error          (window_error),
    .window_rdata          (window_rdata),
    .status_freq           (status_freq),
    .status_drop_count     (status_drop_count),
    .status_misalign_count (status_misalign_count),
    .status_twin_miss_count(status_twin_miss_count),
    .status_twin_drop_count(status_twin_drop_count),
    .status_lock_loss_count(status_lock_loss_count),
    .status_snapshot_count (status_snapshot_count),
    .status_symbol_count   (status_symbol_count),
    .status_events         (status_events),
    .status_locked         (status_locked),
    .status_reacquiring    (status_reacquiring)
  );

  eq_cdc_bridge #(.LANES(LANES)) bridge (
    .hclk                  (hclk),
    .fabric_rst_n          (fabric_rst_n),
    .commit_start          (commit_start),
    .shadow_write          (shadow_write),
    .commit_pending        (commit_pending),
    .modem_reset           (modem_reset_flag),
    .shadow_enable         (shadow_enable),
    .shadow_adapt          (shadow_adapt),
    .shadow_carrier        (shadow_carrier),
    .shadow_fll            (shadow_fll),
    .shadow_reacq          (shadow_reacq),
    .shadow_mu_shift       (shadow_mu_shift),
    .shadow_kp_shift       (shadow_kp_shift),
    .shadow_ki_shift       (shadow_ki_shift),
    .shadow_fll_shift      (shadow_fll_shift),
    .shadow_pilot_len      (shadow_pilot_len),
    .shadow_lock_threshold (shadow_lock_threshold),
    .shadow_lock_window    (shadow_lock_window),
    .shadow_lock_level     (shadow_lock_level),
    .shadow_unlock_level   (shadow_unlock_level),
    .window_launch         (window_launch),
    .window_write          (window_write),
    .window_target         (window_target),
    .window_addr           (window_addr),
    .window_wdata          (window_wdata),
    .window_done           (window_done),
    .window_error          (window_error),
    .window_rdata          (window_rdata),
    .status_freq           (status_freq),
    .status_drop_count     (status_drop_count),
    .status_misalign_count (status_misalign_count),
    .status_twin_miss_count(status_twin_miss_count),
    .status_twin_drop_count(status_twin_drop_count),
    .status_lock_loss_count(status_lock_loss_count),
    .status_snapshot_count (status_snapshot_count),
    .status_symbol_count   (status_symbol_count),
    .status_events         (status_events),
    .status_locked         (status_locked),
    .status_reacquiring    (status_reacquiring),
    .mclk                  (mclk),
    .modem_rst_n           (modem_rst_n),
    .cfg_enable            (cfg_enable),
    .cfg_adapt             (cfg_adapt),
    .cfg_carrier           (cfg_carrier),
    .cfg_fll               (cfg_fll),
    .cfg_reacq             (cfg_reacq),
    .cfg_mu_shift          (cfg_mu_shift),
    .cfg_kp_shift          (cfg_kp_shift),
    .cfg_ki_shift          (cfg_ki_shift),
    .cfg_fll_shift         (cfg_fll_shift),
    .cfg_pilot_len         (cfg_pilot_len),
    .cfg_lock_threshold    (cfg_lock_threshold),
    .cfg_lock_window       (cfg_lock_window),
    .cfg_lock_level        (cfg_lock_level),
    .cfg_unlock_level      (cfg_unlock_level),
    .win_req               (win_req),
    .win_write             (win_write),
    .win_target            (win_target),
    .win_addr              (win_addr),
    .win_wdata             (win_wdata),
    .win_done_lane         (win_done_lane),
    .win_rdata_lane        (win_rdata_lane),
    .win_done_pilot        (win_done_pilot),
    .win_rdata_pilot       (win_rdata_pilot),
    .drop_count            (drop_count),
    .misalign_count        (misalign_count),
    .twin_miss_count       (twin_miss_count),
    .twin_drop_count       (twin_drop_count),
    .lock_loss_count       (lock_loss_count),
    .snapshot_count        (snapshot_count),
    .symbol_count          (symbol_count),
    .drop_event            (drop_event),
    .lock_loss_event       (lock_loss_event),
    .snapshot_event        (snapshot_event),
    .twin_miss_event       (twin_miss_event),
    .freq                  (freq),
    .locked                (locked),
    .reacquiring           (reacquiring)
  );

  // RESULT COUNTS
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at %0t ns: %s", $time, what);
    end
  endtask

  // STUB MODEM UNITS
  // Each target answers after a delay with a one-cycle done and its word, and forgets a pending
  // access on the modem reset.
  logic [31:0] memory [6][256];
  int          answer_delay = 3;
  int          busy_count = 0;
  logic [2:0]  busy_target;
  logic [7:0]  busy_addr;
  logic [31:0] busy_wdata;
  logic        busy_write;
  int          stub_requests = 0;

  initial begin
    for (int target = 0; target < 6; target++) begin
      for (int word = 0; word < 256; word++) begin
        memory[target][word] = {8'(target), 8'(word), 16'hA5C3 ^ 16'(word * 97)};
      end
    end
  end

  always @(posedge mclk or negedge modem_rst_n) begin
    if (!modem_rst_n) begin
      busy_count <= 0;
      win_done_lane <= '0;
      win_done_pilot <= 1'b0;
      win_rdata_lane <= '0;
      win_rdata_pilot <= '0;
    end else begin
      win_done_lane <= '0;
      win_done_pilot <= 1'b0;
      if (win_req) begin
        check(busy_count == 0, "window request while a stub access is pending");
        stub_requests <= stub_requests + 1;
        busy_count <= answer_delay;
        busy_target <= win_target;
        busy_addr <= win_addr;
        busy_wdata <= win_wdata;
        busy_write <= win_write;
      end else if (busy_count == 1) begin
        busy_count <= 0;
        if (busy_write) begin
          memory[busy_target][busy_addr] <= busy_wdata;
        end
        if (busy_target >= 4) begin
          win_done_pilot <= 1'b1;
          win_rdata_pilot <= memory[busy_target][busy_addr];
        end else begin
          win_done_lane[busy_target[1:0]] <= 1'b1;
          win_rdata_lane[busy_target[1:0]] <= memory[busy_target][busy_addr];
        end
      end else if (busy_count > 1) begin
        busy_count <= busy_count - 1;
      end
    end
  end

  // STUB STATUS SOURCES
  bit   events_running = 1'b0;
  int   event_rate = 8;
  int   event_cause = -1;
  int   events_sent [4];

  initial begin
    for (int cause = 0; cause < 4; cause++) begin
      events_sent[cause] = 0;
    end
  end

  // one extra event on demand, on top of the random ones
  bit   force_drop = 1'b0;

  function automatic logic [15:0] saturate_increment(input logic [15:0] value);
    return (value == 16'hFFFF) ? value : value + 16'd1;
  endfunction

  always @(posedge mclk or negedge modem_rst_n) begin
    if (!modem_rst_n) begin
      drop_count <= '0;
      misalign_count <= '0;
      twin_miss_count <= '0;
      twin_drop_count <= '0;
      lock_loss_count <= '0;
      snapshot_count <= '0;
      symbol_count <= '0;
      drop_event <= 1'b0;
      lock_loss_event <= 1'b0;
      snapshot_event <= 1'b0;
      twin_miss_event <= 1'b0;
    end else begin
      symbol_count <= symbol_count + 32'd1;
      drop_event <= 1'b0;
      lock_loss_event <= 1'b0;
      snapshot_event <= 1'b0;
      twin_miss_event <= 1'b0;
      if (force_drop) begin
        drop_event <= 1'b1;
        drop_count <= saturate_increment(drop_count);
        events_sent[0]++;
        force_drop = 1'b0;
      end else if (events_running && $urandom_range(0, event_rate) == 0) begin
        case ((event_cause < 0) ? $urandom_range(0, 3) : event_cause)
          0: begin
            drop_event <= 1'b1;
            drop_count <= saturate_increment(drop_count);
            misalign_count <= saturate_increment(misalign_count);
            events_sent[0]++;
          end
          1: begin
            lock_loss_event <= 1'b1;
            lock_loss_count <= saturate_increment(lock_loss_count);
            events_sent[1]++;
          end
          2: begin
            snapshot_event <= 1'b1;
            snapshot_count <= saturate_increment(snapshot_count);
            events_sent[2]++;
          end
          default: begin
            twin_miss_event <= 1'b1;
            twin_miss_count <= saturate_increment(twin_miss_count);
            twin_drop_count <= saturate_increment(twin_drop_count);
            events_sent[3]++;
          end
        endcase
      end
    end
  end

  // AHB MASTER
  // Transfers run back to back as the pipelined bus allows; each records its data-phase length.
  typedef struct {
    bit          idle;
    bit          write;
    logic [13:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
    bit          error_first;
    int          waits;
    bit          done;
  } transfer_t;

  transfer_t bus [$];
  int        bus_timeout = 2000;
  bit        bus_hung = 1'b0;

  function automatic transfer_t make_transfer(input bit write, input logic [13:0] addr,
                                              input logic [31:0] wdata, input logic [2:0] size = 3'b010);
    transfer_t transfer;
    transfer.idle = 1'b0;
    transfer.write = write;
    transfer.addr = addr;
    transfer.size = size;
    transfer.wdata = wdata;
    transfer.rdata = 'x;
    transfer.error = 1'b0;
    transfer.error_first = 1'b0;
    transfer.waits = -1;
    transfer.done = 1'b0;
    return transfer;
  endfunction

  function automatic transfer_t make_idle();
    transfer_t transfer;
    transfer = make_transfer(1'b0, 14'd0, 32'd0);
    transfer.idle = 1'b1;
    return transfer;
  endfunction

  task automatic drive_address(input int index);
    if (index < 0 || index >= bus.size() || bus[index].idle) begin
      hsel <= 1'b0;
      htrans <= 2'b00;
      haddr <= 14'h3FFC;
      hwrite <= 1'b0;
    end else begin
      hsel <= 1'b1;
      htrans <= 2'b10;
      haddr <= bus[index].addr;
      hwrite <= bus[index].write;
      hsize <= bus[index].size;
    end
  endtask

  // Runs every transfer in bus; the address phase of the first starts at the next rising edge.
  task automatic run_bus();
    int address_index = 0;
    int data_index = -1;
    int data_cycles = 0;
    int cycles = 0;
    bit ready;
    @(posedge hclk);
    #1;
    drive_address(address_index);
    while (data_index >= 0 || address_index < bus.size()) begin
      @(negedge hclk);
      ready = hreadyout;
      if (data_index >= 0) begin
        data_cycles++;
        if (data_cycles == 1) begin
          bus[data_index].error_first = hresp;
        end
        if (ready) begin
          bus[data_index].rdata = hrdata;
          bus[data_index].error = hresp;
          bus[data_index].waits = data_cycles - 1;
          bus[data_index].done = 1'b1;
        end
      end
      @(posedge hclk);
      #1;
      cycles++;
      if (cycles > bus_timeout) begin
        bus_hung = 1'b1;
        check(1'b0, "bus transfer did not complete");
        break;
      end
      if (ready) begin
        data_index = -1;
        data_cycles = 0;
        if (address_index < bus.size()) begin
          if (bus[address_index].idle) begin
            bus[address_index].done = 1'b1;
          end else begin
            data_index = address_index;
          end
          address_index++;
        end
        drive_address(address_index);
        if (data_index >= 0 && bus[data_index].write) begin
          hwdata <= bus[data_index].wdata;
        end else begin
          hwdata <= 32'hDEAD_BEEF;
        end
      end
    end
    hsel <= 1'b0;
    htrans <= 2'b00;
  endtask

  task automatic single_read(input logic [13:0] addr, output logic [31:0] data, output bit error, output int waits);
    bus.delete();
    bus.push_back(make_transfer(1'b0, addr, 32'd0));
    run_bus();
    data = bus[0].rdata;
    error = bus[0].error;
    waits = bus[0].waits;
  endtask

  task automatic single_write(input logic [13:0] addr, input logic [31:0] data, output bit error, output int waits);
    bus.delete();
    bus.push_back(make_transfer(1'b1, addr, data));
    run_bus();
    error = bus[0].error;
    waits = bus[0].waits;
  endtask

  task automatic read_register(input logic [13:0] addr, output logic [31:0] data);
    bit error;
    int waits;
    single_read(addr, data, error, waits);
    check(!error, $sformatf("read of 0x%04h gave ERROR", addr));
  endtask

  task automatic write_register(input logic [13:0] addr, input logic [31:0] data);
    bit error;
    int waits;
    single_write(addr, data, error, waits);
    check(!error, $sformatf("write of 0x%04h gave ERROR", addr));
  endtask

  // Polls CTRL until the commit has ended and returns the polls taken.
  task automatic wait_commit(output int polls);
    logic [31:0] value;
    polls = 0;
    do begin
      read_register(14'h004, value);
      polls++;
    end while (value[0] && polls < 200 && !bus_hung);
    check(!value[0], "commit did not end");
  endtask

  // REGISTER OFFSETS
  localparam logic [13:0] ID = 14'h000;
  localparam logic [13:0] CTRL = 14'h004;
  localparam logic [13:0] EQ_CFG = 14'h008;
  localparam logic [13:0] LOOP_CFG = 14'h00C;
  localparam logic [13:0] SF_CFG = 14'h010;
  localparam logic [13:0] LOCK_CFG = 14'h014;
  localparam logic [13:0] LOCK_LEVEL = 14'h018;
  localparam logic [13:0] STATUS = 14'h020;
  localparam logic [13:0] IRQ_EN = 14'h024;
  localparam logic [13:0] FREQ = 14'h028;
  localparam logic [13:0] DROPS = 14'h02C;
  localparam logic [13:0] TWIN = 14'h030;
  localparam logic [13:0] LOCKS = 14'h034;
  localparam logic [13:0] SYMBOLS = 14'h038;

  // CONFIGURATION IMAGES
  typedef struct {
    logic [31:0] eq_cfg;
    logic [31:0] loop_cfg;
    logic [31:0] sf_cfg;
    logic [31:0] lock_cfg;
    logic [31:0] lock_level;
  } image_t;

  function automatic image_t default_image();
    image_t image;
    image.eq_cfg = 32'h00000500;
    image.loop_cfg = 32'h000C0C06;
    image.sf_cfg = 32'h00000040;
    image.lock_cfg = 32'h00000640;
    image.lock_level = 32'h00200038;
    return image;
  endfunction

  function automatic image_t random_image();
    image_t image;
    image.eq_cfg = $urandom() & 32'h00000F1F;
    image.loop_cfg = $urandom() & 32'h000F0F0F;
    image.sf_cfg = $urandom() & 32'h000001FF;
    image.lock_cfg = $urandom() & 32'h00000FFF;
    image.lock_level = $urandom() & 32'h07FF07FF;
    return image;
  endfunction

  function automatic image_t modem_image();
    image_t image;
    image.eq_cfg = {20'd0, cfg_mu_shift, 3'd0, cfg_reacq, cfg_fll, cfg_carrier, cfg_adapt, cfg_enable};
    image.loop_cfg = {12'd0, cfg_fll_shift, 4'd0, cfg_ki_shift, 4'd0, cfg_kp_shift};
    image.sf_cfg = {23'd0, cfg_pilot_len};
    image.lock_cfg = {20'd0, cfg_lock_window, cfg_lock_threshold};
    image.lock_level = {5'd0, cfg_unlock_level, 5'd0, cfg_lock_level};
    return image;
  endfunction

  function automatic image_t shadow_image();
    image_t image;
    image.eq_cfg = {20'd0, shadow_mu_shift, 3'd0, shadow_reacq, shadow_fll, shadow_carrier, shadow_adapt, shadow_enable};
    image.loop_cfg = {12'd0, shadow_fll_shift, 4'd0, shadow_ki_shift, 4'd0, shadow_kp_shift};
    image.sf_cfg = {23'd0, shadow_pilot_len};
    image.lock_cfg = {20'd0, shadow_lock_window, shadow_lock_threshold};
    image.lock_level = {5'd0, shadow_unlock_level, 5'd0, shadow_lock_level};
    return image;
  endfunction

  function automatic bit same_image(input image_t first, input image_t second);
    return first.eq_cfg == second.eq_cfg && first.loop_cfg == second.loop_cfg && first.sf_cfg == second.sf_cfg &&
           first.lock_cfg == second.lock_cfg && first.lock_level == second.lock_level;
  endfunction

  task automatic write_image(input image_t image);
    write_register(EQ_CFG, image.eq_cfg);
    write_register(LOOP_CFG, image.loop_cfg);
    write_register(SF_CFG, image.sf_cfg);
    write_register(LOCK_CFG, image.lock_cfg);
    write_register(LOCK_LEVEL, image.lock_level);
  endtask

  task automatic read_image(output image_t image);
    read_register(EQ_CFG, image.eq_cfg);
    read_register(LOOP_CFG, image.loop_cfg);
    read_register(SF_CFG, image.sf_cfg);
    read_register(LOCK_CFG, image.lock_cfg);
    read_register(LOCK_LEVEL, image.lock_level);
  endtask

  // Every change of the modem's configuration must be a whole image from the allowed list.
  image_t allowed_images [$];
  bit     watch_images = 1'b0;
  int     image_changes = 0;

  always @(posedge mclk) begin
    image_t now;
    bit     found;
    if (watch_images && modem_rst_n) begin
      now = modem_image();
      found = 1'b0;
      foreach (allowed_images[index]) begin
        if (same_image(now, allowed_images[index])) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        check(1'b0, $sformatf("modem configuration %08h %08h %08h %08h %08h is no allowed image",
                              now.eq_cfg, now.loop_cfg, now.sf_cfg, now.lock_cfg, now.lock_level));
        watch_images = 1'b0;
      end
    end
  end

  // The status handshake must run again after any reset: FREQ follows a new value.
  task automatic check_status_alive(input string where);
    logic [31:0] frequency;
    freq = 24'($urandom());
    settle(30);
    read_register(FREQ, frequency);
    check(frequency == {{8{freq[23]}}, freq}, $sformatf("status capture stopped after %s", where));
  endtask

  // COMMIT DURATION
  int commit_cycles = 0;
  int commit_shortest = 1000;
  int commit_longest = 0;

  always @(posedge hclk) begin
    if (!fabric_rst_n) begin
      commit_cycles = 0;
    end else if (commit_pending) begin
      commit_cycles++;
    end else if (commit_cycles > 0) begin
      if (!modem_reset_flag && commit_cycles < commit_shortest) begin
        commit_shortest = commit_cycles;
      end
      if (commit_cycles > commit_longest) begin
        commit_longest = commit_cycles;
      end
      commit_cycles = 0;
    end
  end

  // RESET HELPERS
  // Lengths are the specification's minimums: 16 mclk and 8 hclk cycles for either reset.
  task automatic pulse_modem_reset();
    mrst_n <= 1'b0;
    repeat (16) @(posedge mclk);
    #1;
    mrst_n <= 1'b1;
  endtask

  task automatic pulse_fabric_reset();
    hresetn <= 1'b0;
    repeat (12) @(posedge hclk);
    #1;
    hresetn <= 1'b1;
  endtask

  task automatic settle(input int cycles = 40);
    repeat (cycles) @(posedge hclk);
  endtask

  // WATCHDOG
  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // TESTS
  logic [31:0] value;
  bit          error;
  int          waits;
  int          polls;
  image_t      image_a;
  image_t      image_b;
  image_t      image_read;

  task automatic test_registers();
    $display("-- registers");
    read_register(ID, value);
    check(value == 32'h45510100 + LANES, $sformatf("ID reads %08h", value));
    read_image(image_read);
    check(same_image(image_read, default_image()), "shadow registers not at their reset values");
    check(same_image(modem_image(), default_image()), "modem configuration not at its reset values");
    read_register(CTRL, value);
    check(value == 0, "CTRL not 0 after reset");
    read_register(IRQ_EN, value);
    check(value == 0, "IRQ_EN not 0 after reset");
    read_register(STATUS, value);
    check(value == 0, $sformatf("STATUS reads %08h after reset", value));

    // back-to-back reads have no wait state
    bus.delete();
    bus.push_back(make_transfer(1'b0, ID, 0));
    bus.push_back(make_transfer(1'b0, EQ_CFG, 0));
    bus.push_back(make_transfer(1'b0, LOOP_CFG, 0));
    bus.push_back(make_transfer(1'b0, ID, 0));
    run_bus();
    foreach (bus[index]) begin
      check(bus[index].waits == 0 && !bus[index].error, $sformatf("read %0d of a burst waited %0d", index, bus[index].waits));
    end
    check(bus[1].rdata == 32'h500 && bus[2].rdata == 32'h000C0C06 && bus[3].rdata == 32'h45510100 + LANES,
          "burst read data");

    // write then read on consecutive transfers
    bus.delete();
    bus.push_back(make_transfer(1'b1, LOCK_CFG, 32'hFFFF_FABC));
    bus.push_back(make_transfer(1'b0, LOCK_CFG, 0));
    bus.push_back(make_transfer(1'b0, LOCK_CFG, 0));
    bus.push_back(make_transfer(1'b1, IRQ_EN, 32'hFFFF_FFFF));
    bus.push_back(make_transfer(1'b1, IRQ_EN, 32'h0000_0085));
    bus.push_back(make_transfer(1'b0, IRQ_EN, 0));
    bus.push_back(make_idle());
    bus.push_back(make_transfer(1'b1, ID, 32'h1234_5678));
    bus.push_back(make_transfer(1'b0, ID, 0));
    run_bus();
    check(bus[0].waits == 0, "register write waited");
    check(bus[1].waits == 1, $sformatf("read after write waited %0d", bus[1].waits));
    check(bus[1].rdata == 32'h0000_0ABC, $sformatf("read after write returned %08h", bus[1].rdata));
    check(bus[2].waits == 0 && bus[2].rdata == 32'h0000_0ABC, "second read after write");
    check(bus[3].waits == 0 && bus[4].waits == 1, "write after write wait states");
    check(bus[5].waits == 1 && bus[5].rdata == 32'h0000_0085, $sformatf("IRQ_EN read back %08h", bus[5].rdata));
    check(!bus[7].error && bus[7].waits == 0, "write to ID must complete OKAY");
    check(bus[8].rdata == 32'h45510100 + LANES, "write to ID changed it");
    write_register(LOCK_CFG, 32'h620);
    write_register(IRQ_EN, 0);

    // shadow fields and unused bits
    image_a = random_image();
    bus.delete();
    bus.push_back(make_transfer(1'b1, EQ_CFG, image_a.eq_cfg | 32'hFFFF_F0E0));
    bus.push_back(make_transfer(1'b1, LOOP_CFG, image_a.loop_cfg | 32'hFFF0_F0F0));
    bus.push_back(make_transfer(1'b1, SF_CFG, image_a.sf_cfg | 32'hFFFF_FE00));
    bus.push_back(make_transfer(1'b1, LOCK_CFG, image_a.lock_cfg | 32'hFFFF_F000));
    bus.push_back(make_transfer(1'b1, LOCK_LEVEL, image_a.lock_level | 32'hF800_F800));
    run_bus();
    read_image(image_read);
    check(same_image(image_read, image_a), "shadow registers do not read back what was written");
    check(same_image(modem_image(), default_image()), "shadow writes reached the modem without a commit");
  endtask

  task automatic test_errors();
    logic [13:0] unmapped [$];
    image_t      original_image;
    $display("-- errors");
    unmapped = '{14'h01C, 14'h03C, 14'h040, 14'h0FFC, 14'h2800, 14'h2C00, 14'h3FFC};
    if (LANES == 3) begin
      unmapped.push_back(14'h1C00);
      unmapped.push_back(14'h1FFC);
    end
    read_image(original_image);
    foreach (unmapped[index]) begin
      bus.delete();
      bus.push_back(make_transfer(1'b0, unmapped[index], 0));
      bus.push_back(make_transfer(1'b1, unmapped[index], 32'hFFFF_FFFF));
      bus.push_back(make_transfer(1'b0, ID, 0));
      run_bus();
      check(bus[0].error && bus[0].error_first && bus[0].waits == 1,
            $sformatf("read of unmapped 0x%04h: error %0d first %0d waits %0d", unmapped[index],
                      bus[0].error, bus[0].error_first, bus[0].waits));
      check(bus[1].error && bus[1].error_first && bus[1].waits == 1,
            $sformatf("write of unmapped 0x%04h", unmapped[index]));
      check(!bus[2].error && bus[2].waits == 1 && bus[2].rdata == 32'h45510100 + LANES, "read after an ERROR write");
    end

    // illegal sizes and misaligned addresses, read and write, also right after a write
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        bus.delete();
        bus.push_back(make_transfer(1'b1, EQ_CFG, 32'hFFFF_FFFF, 3'(size)));
        bus.push_back(make_transfer(1'b0, EQ_CFG, 0, 3'(size)));
        bus.push_back(make_transfer(1'b1, IRQ_EN, 32'h1, 3'b010));
        bus.push_back(make_transfer(1'b1, IRQ_EN, 32'h3, 3'(size)));
        run_bus();
        foreach (bus[index]) begin
          if (index != 2) begin
            check(bus[index].error && bus[index].error_first && bus[index].waits == 1,
                  $sformatf("size %0d transfer %0d not a two-cycle ERROR at once", size, index));
          end
        end
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      bus.delete();
      bus.push_back(make_transfer(1'b1, 14'(EQ_CFG + offset), 32'hFFFF_FFFF));
      bus.push_back(make_transfer(1'b0, 14'(ID + offset), 0));
      bus.push_back(make_transfer(1'b1, 14'(14'h1000 + offset), 0));
      run_bus();
      foreach (bus[index]) begin
        check(bus[index].error && bus[index].error_first && bus[index].waits == 1,
              $sformatf("misaligned offset %0d transfer %0d", offset, index));
      end
    end
    read_image(image_read);
    check(same_image(image_read, original_image), "an ERROR transfer changed a shadow register");
    read_register(IRQ_EN, value);
    check(value == 32'h1, "an ERROR write changed IRQ_EN");
    write_register(IRQ_EN, 0);
  endtask

  task automatic test_commit();
    int start_time;
    $display("-- commit");
    image_a = random_image();
    image_a.eq_cfg[0] = 1'b1;
    write_image(image_a);

    // COMMIT, then CTRL polled at once must read 1
    bus.delete();
    bus.push_back(make_transfer(1'b1, CTRL, 32'h1));
    bus.push_back(make_transfer(1'b0, CTRL, 0));
    run_bus();
    check(bus[1].rdata[0] == 1'b1 && bus[1].waits == 1, "CTRL right after COMMIT does not read 1");
    start_time = $time;
    wait_commit(polls);
    $display("   commit ended after %0d polls, %0d ns", polls, ($time - start_time));
    check(same_image(modem_image(), image_a), "modem configuration differs from the committed shadows");

    // COMMIT then a shadow write: the write waits and is not captured
    image_b = random_image();
    bus.delete();
    bus.push_back(make_transfer(1'b1, CTRL, 32'h1));
    bus.push_back(make_transfer(1'b1, EQ_CFG, image_b.eq_cfg));
    bus.push_back(make_transfer(1'b0, EQ_CFG, 0));
    bus.push_back(make_transfer(1'b0, CTRL, 0));
    run_bus();
    $display("   shadow write after COMMIT held %0d cycles", bus[1].waits);
    check(bus[1].waits >= 6, "shadow write after COMMIT was not held");
    check(bus[2].rdata == image_b.eq_cfg, "held shadow write lost");
    check(bus[3].rdata[0] == 1'b0, "CTRL reads 1 after the held write completed");
    check(same_image(modem_image(), image_a), "shadow write after COMMIT reached the modem");

    // two COMMIT writes back to back: the second waits and starts a new commit
    image_a.eq_cfg = image_b.eq_cfg;
    bus.delete();
    bus.push_back(make_transfer(1'b1, CTRL, 32'h1));
    bus.push_back(make_transfer(1'b1, CTRL, 32'h1));
    bus.push_back(make_transfer(1'b0, CTRL, 0));
    run_bus();
    $display("   second COMMIT held %0d cycles", bus[1].waits);
    check(bus[1].waits >= 6, "second COMMIT was not held");
    check(bus[2].rdata[0] == 1'b1, "second COMMIT started no commit");
    wait_commit(polls);
    check(same_image(modem_image(), image_a), "modem configuration after two commits");

    // a write of 0 to CTRL starts nothing
    write_register(EQ_CFG, 32'h0);
    bus.delete();
    bus.push_back(make_transfer(1'b1, CTRL, 32'h0));
    bus.push_back(make_transfer(1'b0, CTRL, 0));
    run_bus();
    check(bus[1].rdata == 0, "CTRL write of 0 started a commit");
    settle(60);
    check(same_image(modem_image(), image_a), "CTRL write of 0 changed the modem configuration");
    write_register(EQ_CFG, image_a.eq_cfg);

    $display("   commit pending for %0d to %0d hclk cycles without resets", commit_shortest, commit_longest);

    // ERROR at once while a commit is pending
    bus.delete();
    bus.push_back(make_transfer(1'b1, CTRL, 32'h1));
    bus.push_back(make_transfer(1'b1, EQ_CFG, 32'h0, 3'b001));
    bus.push_back(make_transfer(1'b0, 14'h01C, 0));
    bus.push_back(make_transfer(1'b0, CTRL, 0));
    run_bus();
    check(bus[1].error && bus[1].error_first && bus[1].waits == 1, "illegal size during a commit not ERROR at once");
    check(bus[2].error && bus[2].error_first && bus[2].waits == 1, "unmapped read during a commit not ERROR at once");
    check(bus[3].rdata[0] == 1'b1, "commit ended too early");
    wait_commit(polls);
  endtask

  task automatic test_window();
    logic [13:0] base;
    logic [31:0] word;
    int          targets [$];
    $display("-- window");
    for (int lane = 0; lane < LANES; lane++) begin
      targets.push_back(lane);
    end
    targets.push_back(4);
    targets.push_back(5);
    foreach (targets[index]) begin
      int target = targets[index];
      base = (target < 4) ? 14'(14'h1000 + 14'h400 * target) : 14'(14'h2000 + 14'h400 * (target - 4));
      for (int delay = 1; delay <= 9; delay += 4) begin
        int start_time;
        answer_delay = delay;
        word = $urandom();
        start_time = $time;
        single_write(14'(base + 4 * (delay + 3)), word, error, waits);
        check(!error, "window write gave ERROR");
        check(memory[target][delay + 3] == word, $sformatf("window write to target %0d not done", target));
        if (index == 0) begin
          $display("   window write, answer after %0d mclk: %0d wait states", delay, waits);
        end
        single_read(14'(base + 4 * (delay + 3)), value, error, waits);
        check(!error && value == word, $sformatf("window read back target %0d: %08h, expected %08h", target, value, word));
        if (index == 0) begin
          $display("   window read, answer after %0d mclk: %0d wait states", delay, waits);
        end
      end
    end
    answer_delay = 3;

    // consecutive window reads, then a register read
    bus.delete();
    for (int word_index = 0; word_index < 6; word_index++) begin
      bus.push_back(make_transfer(1'b0, 14'(14'h1000 + 4 * (word_index + 100)), 0));
    end
    bus.push_back(make_transfer(1'b0, 14'h2400 + 14'd40, 0));
    bus.push_back(make_transfer(1'b0, ID, 0));
    run_bus();
    for (int word_index = 0; word_index < 6; word_index++) begin
      check(!bus[word_index].error && bus[word_index].rdata == memory[0][word_index + 100], "window burst read data");
    end
    check(bus[6].rdata == memory[5][10], "pilot buffer 1 read data");
    check(bus[7].waits == 0 && bus[7].rdata == 32'h45510100 + LANES, "register read after window reads");
  endtask

  task automatic test_status();
    logic [31:0] status_value;
    int          samples;
    int          previous_symbols;
    int          gaps;
    $display("-- status");
    freq = 24'h876543;
    locked = 1'b1;
    settle(30);
    read_register(FREQ, value);
    check(value == 32'hFF876543, $sformatf("FREQ reads %08h", value));
    read_register(STATUS, value);
    check(value[8] && !value[9], "STATUS.LOCKED not seen");
    locked = 1'b0;
    reacquiring = 1'b1;
    settle(10);
    read_register(STATUS, value);
    check(!value[8] && value[9], "STATUS.REACQUIRING not seen");
    reacquiring = 1'b0;

    // capture rate
    gaps = 0;
    samples = 0;
    fork
      begin
        int last = 0;
        int count = 0;
        for (int cycle = 0; cycle < 400; cycle++) begin
          @(posedge hclk);
          if (bridge.status_take) begin
            if (last != 0) begin
              gaps += cycle - last;
              count++;
            end
            last = cycle;
          end
        end
        samples = count;
      end
    join
    $display("   status capture every %0.1f hclk cycles", real'(gaps) / real'(samples));
    check(samples > 20 && gaps < 14 * samples, "status captures too rare");

    // events set sticky bits; counters follow
    events_running = 1'b1;
    settle(300);
    events_running = 1'b0;
    settle(30);
    read_register(STATUS, value);
    for (int cause = 0; cause < 4; cause++) begin
      check(value[cause] == (events_sent[cause] > 0), $sformatf("sticky bit %0d is %0d after %0d events", cause, value[cause], events_sent[cause]));
    end
    read_register(DROPS, value);
    check(value == {misalign_count, drop_count}, "DROPS differs from the counters");
    read_register(TWIN, value);
    check(value == {twin_drop_count, twin_miss_count}, "TWIN differs from the counters");
    read_register(LOCKS, value);
    check(value == {snapshot_count, lock_loss_count}, "LOCKS differs from the counters");
    read_register(SYMBOLS, value);
    check(value != 0, "SYMBOLS does not count");

    // irq follows sticky and enable
    check(!irq, "irq high with no enable");
    write_register(IRQ_EN, 32'h2);
    read_register(STATUS, status_value);
    settle(2);
    check(irq == status_value[1], "irq does not follow LOCK_LOST and its enable");
    write_register(STATUS, 32'h0000_0002);
    settle(2);
    read_register(STATUS, status_value);
    check(status_value[1] == 1'b0, "W1C of LOCK_LOST");
    check(!irq, "irq stays high after W1C");
    write_register(STATUS, 32'hFFFF_FFFF);
    read_register(STATUS, status_value);
    check(status_value[3:0] == 0 && status_value[7] == 0, "W1C of all sticky bits");
    write_register(IRQ_EN, 32'hFFFF_FFFF);
    read_register(IRQ_EN, value);
    check(value == 32'h8F, $sformatf("IRQ_EN reads %08h", value));

    // a saturated counter still reports events; clearing races with new events
    drop_count = 16'hFFFF;
    settle(30);
    write_register(STATUS, 32'hF);
    events_running = 1'b1;
    event_rate = 1;
    for (int round = 0; round < 60; round++) begin
      write_register(STATUS, 32'hF);
    end
    event_cause = 0;
    settle(40);
    events_running = 1'b0;
    event_cause = -1;
    event_rate = 8;
    settle(30);
    read_register(STATUS, status_value);
    check(status_value[0] == 1'b1, "drop event with a saturated counter not flagged");
    check(irq == 1'b1, "irq low with enabled sticky bits");
    read_register(DROPS, value);
    check(value[15:0] == 16'hFFFF, "DROP_COUNT not saturated");
    write_register(STATUS, 32'hF);
    write_register(IRQ_EN, 0);
    settle(30);
    read_register(STATUS, status_value);
    check(status_value[3:0] == 0, "sticky bit set with no event");
  endtask

  // MODEM RESET ALONE
  task automatic test_modem_reset();
    $display("-- modem reset");
    image_a = random_image();
    image_a.eq_cfg[0] = 1'b1;
    write_image(image_a);
    write_register(CTRL, 1);
    wait_commit(polls);
    check(same_image(modem_image(), image_a), "commit before the modem reset");

    // COMMIT and shadow writes while the modem is in reset
    events_running = 1'b1;
    settle(40);
    events_running = 1'b0;
    settle(20);
    write_register(STATUS, 32'hF);
    mrst_n <= 1'b0;
    settle(6);
    read_register(STATUS, value);
    check(value[10] == 1'b1, "STATUS.MODEM_RESET not set");
    image_b = random_image();
    image_b.eq_cfg[0] = 1'b1;
    bus.delete();
    bus.push_back(make_transfer(1'b1, CTRL, 32'h1));
    bus.push_back(make_transfer(1'b0, CTRL, 0));
    bus.push_back(make_transfer(1'b1, EQ_CFG, image_b.eq_cfg));
    bus.push_back(make_transfer(1'b1, LOOP_CFG, image_b.loop_cfg));
    bus.push_back(make_transfer(1'b1, SF_CFG, image_b.sf_cfg));
    bus.push_back(make_transfer(1'b1, LOCK_CFG, image_b.lock_cfg));
    bus.push_back(make_transfer(1'b1, LOCK_LEVEL, image_b.lock_level));
    bus.push_back(make_transfer(1'b1, CTRL, 32'h1));
    bus.push_back(make_transfer(1'b0, CTRL, 0));
    bus.push_back(make_transfer(1'b0, 14'h1010, 0));
    run_bus();
    check(bus[1].rdata == 0, "COMMIT in modem reset reads 1");
    for (int index = 2; index < 8; index++) begin
      check(bus[index].waits <= 1, "shadow write held during modem reset");
    end
    check(bus[8].rdata == 0, "second COMMIT in modem reset reads 1");
    check(bus[9].error, "window read in modem reset not ERROR");
    check(same_image(modem_image(), default_image()), "modem configuration not reset by the modem reset");
    repeat (16) @(posedge mclk);
    #1;
    mrst_n <= 1'b1;

    // the automatic commit carries the last values
    settle(3);
    read_register(CTRL, value);
    polls = 0;
    while (!value[0] && polls < 20) begin
      read_register(CTRL, value);
      polls++;
    end
    check(value[0] == 1'b1, "no automatic commit after the modem reset");
    wait_commit(polls);
    check(same_image(modem_image(), image_b), "automatic commit did not restore the last written values");
    read_register(STATUS, value);
    check(value[3:0] == 0 && value[10] == 0, $sformatf("STATUS %08h after the modem reset", value));
    read_register(DROPS, value);
    check(value == 0, "DROPS not cleared by the modem reset");

    // software commit afterwards
    image_a = random_image();
    write_image(image_a);
    write_register(CTRL, 1);
    wait_commit(polls);
    check(same_image(modem_image(), image_a), "software commit after the modem reset");
  endtask

  // FABRIC RESET ALONE
  task automatic test_fabric_reset();
    int hold_cycles;
    $display("-- fabric reset");
    image_a = random_image();
    image_a.eq_cfg[0] = 1'b1;
    write_image(image_a);
    write_register(CTRL, 1);
    wait_commit(polls);
    write_register(IRQ_EN, 32'h3);

    // odd number of commits, then the fabric reset: the modem keeps its configuration
    allowed_images.delete();
    allowed_images.push_back(image_a);
    watch_images = 1'b1;
    hresetn <= 1'b0;
    #1;
    check(hreadyout == 1'b1, "hreadyout low while hresetn is low");
    hold_cycles = 0;
    for (int cycle = 1; cycle <= 6; cycle++) begin
      @(posedge hclk);
      #1;
      if (hold_cycles == 0 && !same_image(shadow_image(), image_a)) begin
        hold_cycles = cycle;
        check(same_image(shadow_image(), default_image()), "shadow registers did not clear to their reset values");
      end
      check(hreadyout == 1'b1, "hreadyout low while hresetn is low");
    end
    check(hold_cycles == 4, $sformatf("shadow registers cleared %0d edges after hresetn fell", hold_cycles));
    force_drop = 1'b1;
    repeat (6) @(posedge hclk);
    #1;

    // a read accepted in the first cycle after hresetn rises waits for the synchronized reset
    fork
      begin
        bus.delete();
        bus.push_back(make_transfer(1'b1, EQ_CFG, 32'h0000_0913));
        bus.push_back(make_transfer(1'b0, EQ_CFG, 0));
        bus.push_back(make_transfer(1'b0, ID, 0));
        run_bus();
      end
      begin
        hresetn <= 1'b1;
      end
    join
    $display("   first transfer after hresetn waited %0d cycles", bus[0].waits);
    // hresetn rises one cycle before the address phase, so the synchronized reset releases at the
    // accepting edge and the data phase completes at the third edge after it
    check(bus[0].waits == 2 && !bus[0].error, $sformatf("first transfer after hresetn waited %0d", bus[0].waits));
    check(bus[1].rdata == 32'h0000_0913, "first write after hresetn lost");
    check(bus[2].rdata == 32'h45510100 + LANES && bus[2].waits == 0, "read after hresetn");
    read_register(IRQ_EN, value);
    check(value == 0, "IRQ_EN not reset by hresetn");
    write_register(EQ_CFG, 32'h500);
    settle(100);
    check(same_image(modem_image(), image_a), "fabric reset changed the modem configuration");
    watch_images = 1'b0;
    read_image(image_read);
    check(same_image(image_read, default_image()), "shadow registers not reset by hresetn");
    read_register(STATUS, value);
    check(value[3:0] == 4'b0001, $sformatf("STATUS %08h: a drop during hresetn must be flagged after it", value));
    write_register(STATUS, 32'hF);
  endtask

  // RESETS IN EACH PHASE OF A COMMIT
  task automatic test_commit_resets();
    image_t previous;
    $display("-- resets during a commit");
    for (int offset = 0; offset < 40; offset++) begin
      // fabric reset: the modem ends with the old or the new image, never the defaults
      previous = modem_image();
      image_a = random_image();
      write_image(image_a);
      allowed_images.delete();
      allowed_images.push_back(previous);
      allowed_images.push_back(image_a);
      watch_images = 1'b1;
      fork
        write_register(CTRL, 1);
        begin
          @(posedge regs.ctrl_write);
          repeat (offset / 2) @(posedge hclk);
          if (offset % 2) begin
            #3;
          end
          pulse_fabric_reset();
        end
      join
      settle(60);
      watch_images = 1'b0;
      check(same_image(modem_image(), previous) || same_image(modem_image(), image_a),
            $sformatf("fabric reset at %0d: modem image neither old nor new", offset));
      read_image(image_read);
      check(same_image(image_read, default_image()), "shadow registers after hresetn");
      check_status_alive($sformatf("a fabric reset at %0d in a commit", offset));
      image_b = random_image();
      write_image(image_b);
      write_register(CTRL, 1);
      wait_commit(polls);
      check(same_image(modem_image(), image_b), $sformatf("commit after fabric reset at %0d", offset));

      // modem reset: no hang, the automatic commit restores the shadows, a software commit works
      image_a = random_image();
      write_image(image_a);
      fork
        write_register(CTRL, 1);
        begin
          @(posedge regs.ctrl_write);
          repeat (offset / 2) @(posedge mclk);
          if (offset % 2) begin
            #2;
          end
          pulse_modem_reset();
        end
      join
      settle(30);
      wait_commit(polls);
      check(!bus_hung, "bus hung in a commit with a modem reset");
      check(same_image(modem_image(), image_a), $sformatf("modem reset at %0d: configuration not restored", offset));
      image_b = random_image();
      write_image(image_b);
      write_register(CTRL, 1);
      wait_commit(polls);
      check(same_image(modem_image(), image_b), $sformatf("commit after a modem reset at %0d", offset));
      if (bus_hung) begin
        break;
      end
    end
  endtask

  // RESETS IN EACH PHASE OF A WINDOW ACCESS
  task automatic test_window_resets();
    int ok_count = 0;
    int error_count = 0;
    logic [31:0] old_word;
    logic [31:0] new_word;
    $display("-- resets during a window access");
    answer_delay = 5;
    for (int offset = 0; offset < 44; offset++) begin
      // modem reset during a read: ERROR or the right word
      fork
        single_read(14'h1000 + 14'(4 * offset), value, error, waits);
        begin
          @(posedge regs.window_launch);
          repeat (offset / 2) @(posedge mclk);
          if (offset % 2) begin
            #2;
          end
          pulse_modem_reset();
        end
      join
      check(!bus_hung, "window read hung in a modem reset");
      if (error) begin
        error_count++;
      end else begin
        ok_count++;
        check(value == memory[0][offset], $sformatf("modem reset at %0d: OKAY read with false data %08h", offset, value));
      end
      settle(40);
      wait_commit(polls);

      // modem reset during a write: OKAY means written
      old_word = memory[1][offset];
      new_word = ~old_word;
      fork
        single_write(14'h1400 + 14'(4 * offset), new_word, error, waits);
        begin
          @(posedge regs.window_launch);
          repeat (offset / 2) @(posedge mclk);
          if (offset % 2) begin
            #2;
          end
          pulse_modem_reset();
        end
      join
      if (!error) begin
        check(memory[1][offset] == new_word, $sformatf("modem reset at %0d: OKAY write not done", offset));
      end
      settle(40);
      wait_commit(polls);

      // fabric reset during a read, then reads must return the right words
      fork
        single_read(14'h2000 + 14'(4 * offset), value, error, waits);
        begin
          @(posedge regs.window_launch);
          repeat (offset / 2) @(posedge hclk);
          if (offset % 2) begin
            #3;
          end
          pulse_fabric_reset();
        end
      join
      settle(4);
      single_read(14'h2000 + 14'(4 * (offset + 1)), value, error, waits);
      check(!error && value == memory[4][offset + 1], $sformatf("fabric reset at %0d: next window read %08h", offset, value));
      single_read(14'h2400 + 14'(4 * (offset + 2)), value, error, waits);
      check(!error && value == memory[5][offset + 2], "fabric reset: second window read");
      check_status_alive($sformatf("a fabric reset at %0d in a window access", offset));
      if (bus_hung) begin
        break;
      end
    end
    $display("   modem resets during reads: %0d OKAY with right data, %0d ERROR", ok_count, error_count);
    check(ok_count > 0 && error_count > 0, "reset sweep did not reach both outcomes");
    answer_delay = 3;
  endtask

  // A capture abandoned by a fabric reset keeps its events pending for the next capture.
  task automatic test_abandoned_capture();
    $display("-- events of an abandoned status capture");
    write_register(STATUS, 32'hF);
    force_drop = 1'b1;
    @(posedge mclk iff (bridge.publish_load && bridge.event_pending[0]));
    @(posedge mclk);
    hresetn <= 1'b0;
    repeat (12) @(posedge hclk);
    #1;
    hresetn <= 1'b1;
    settle(40);
    read_register(STATUS, value);
    check(value[0] == 1'b1, "drop event of an abandoned capture lost");
    write_register(STATUS, 32'hF);
  endtask

  // A pilot buffer access can wait for the correlation. A fabric reset in that time must not let
  // the old answer complete the next access.
  task automatic test_long_access();
    $display("-- fabric reset during a long access");
    for (int offset = 2; offset < 200; offset += 23) begin
      answer_delay = 150;
      fork
        single_read(14'h2000 + 14'(4 * offset), value, error, waits);
        begin
          @(posedge regs.window_launch);
          repeat (offset) @(posedge mclk);
          pulse_fabric_reset();
        end
      join
      settle(3);
      answer_delay = 160;
      single_read(14'h2400 + 14'(4 * (offset + 1)), value, error, waits);
      check(!error && value == memory[5][offset + 1],
            $sformatf("access after a fabric reset %0d mclk into a long access returned %08h", offset, value));
    end
    answer_delay = 3;
  endtask

  // BOTH RESETS TOGETHER
  task automatic test_both_resets();
    $display("-- both resets");
    image_a = random_image();
    write_image(image_a);
    write_register(CTRL, 1);
    wait_commit(polls);
    fork
      pulse_fabric_reset();
      pulse_modem_reset();
    join
    settle(40);
    read_image(image_read);
    check(same_image(image_read, default_image()), "shadows after both resets");
    check(same_image(modem_image(), default_image()), "modem configuration after both resets");
    read_register(CTRL, value);
    check(value == 0, "CTRL after both resets");
    single_read(14'h1000, value, error, waits);
    check(!error && value == memory[0][0], "window read after both resets");
  endtask

  initial begin
    string only;
    if (!$value$plusargs("only=%s", only)) begin
      only = "";
    end
    // both resets fall at once from a random start state; assertions start once reset has acted
    $assertoff;
    #0.5;
    hresetn = 1'b0;
    mrst_n = 1'b0;
    repeat (2) @(posedge hclk);
    $asserton;
    repeat (18) @(posedge hclk);
    #1;
    hresetn <= 1'b1;
    mrst_n <= 1'b1;
    settle(40);

    test_registers();
    test_errors();
    test_commit();
    test_window();
    test_status();
    test_modem_reset();
    test_fabric_reset();
    test_abandoned_capture();
    test_commit_resets();
    test_window_resets();
    test_long_access();
    test_both_resets();

    $display("%0d checks, %0d failed, %0d window requests served", checks, errors, stub_requests);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
