// Pilot-aided frequency-locked loop that sets the NCO frequency word.
module eq_fll (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        memory_enable,
  input  logic        test_enable,
  input  logic        datapath_start,
  input  logic        cfg_fll,
  input  logic [3:0]  cfg_fll_shift,
  input  logic [8:0]  cfg_pilot_len,
  input  logic        y_valid,
  input  logic        y_restore,
  input  logic        y_step,
  input  logic        y_sof,
  input  logic        y_gap,
  input  logic [23:0] loop_v,
  input  logic        z_valid,
  input  logic [13:0] z_i,
  input  logic [13:0] z_q,
  input  logic        win_req,
  input  logic        win_write,
  input  logic [2:0]  win_target,
  input  logic [7:0]  win_addr,
  input  logic [31:0] win_wdata,
  output logic        win_done_pilot,
  output logic [31:0] win_rdata_pilot,
  output logic [23:0] freq,
  output logic [23:0] freq_next,
  output logic        pulling_in
);

  // SUPERFRAME
  // Slots are counted on the filter output; the pilots of a superframe are its first P slots.
  // The estimate is spoiled by a pilot slot without a symbol, or by a pair that the own staging dropped
  // after the sof sample, which the last pilot slot reports through y_gap.
  localparam logic [15:0] LENGTH_LIMIT = 16'hffff;

  logic        sof_seen;
  logic [15:0] frame_slot;
  logic [8:0]  frame_pilot_length;
  logic        fill_buffer;
  logic        pilot_fault;
  logic        frame_start;
  logic [15:0] slot_index;
  logic [8:0]  slot_pilot_length;
  logic        slot_pilot;
  logic        slot_last_pilot;
  logic        slot_buffer;
  logic [8:0]  pilot_length;
  logic        frame_long_enough;

  always_comb begin
    if (cfg_pilot_len < 9'd2) begin
      pilot_length = 9'd2;
    end else if (cfg_pilot_len > 9'd256) begin
      pilot_length = 9'd256;
    end else begin
      pilot_length = cfg_pilot_len;
    end
  end

  assign frame_start = y_valid & y_sof;
  assign slot_index = frame_start ? 16'd0 : frame_slot;
  assign slot_pilot_length = frame_start ? pilot_length : frame_pilot_length;
  assign slot_pilot = y_valid & (frame_start | sof_seen) & (slot_index < 16'(slot_pilot_length));
  assign slot_last_pilot = slot_pilot & (slot_index == 16'(slot_pilot_length - 9'd1));
  assign slot_buffer = frame_start ? (sof_seen & ~fill_buffer) : fill_buffer;
  assign frame_long_enough = (frame_slot >= 16'(frame_pilot_length) + 16'd48) & (frame_slot != LENGTH_LIMIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_seen <= 1'b0;
      frame_slot <= 16'd0;
      frame_pilot_length <= 9'd0;
      fill_buffer <= 1'b0;
      pilot_fault <= 1'b0;
    end else if (datapath_start) begin
      sof_seen <= 1'b0;
      frame_slot <= 16'd0;
      pilot_fault <= 1'b0;
    end else if (frame_start) begin
      sof_seen <= 1'b1;
      frame_slot <= 16'd1;
      frame_pilot_length <= pilot_length;
      fill_buffer <= slot_buffer;
      pilot_fault <= slot_pilot & y_restore;
    end else if (y_valid && sof_seen) begin
      if (frame_slot != LENGTH_LIMIT) begin
        frame_slot <= frame_slot + 16'd1;
      end
      if ((slot_pilot && y_restore) || (slot_last_pilot && y_gap)) begin
        pilot_fault <= 1'b1;
      end
    end
  end

  // CORRECTION SUMS
  // t(m) is the loop's correction that the NCO subtracts in the advance of slot m: v(m-1), none in a
  // restore slot. The NCO asserts that loop_v holds v(m-1) when slot m steps. A search step needs no
  // term, since a superframe with a step slot is neither compared nor compared with.
  // C sums t over every slot of the superframe, V over pilot slots 0 to i-1, and W sums V over pilots
  // 1 to P-1. The sums take t and the slot's flags from a register, one cycle after the slot, so that
  // the loop output's wire from the loop filter ends in a register. W adds V in the cycle after that.
  // C is kept in two halves: the low 21 bits carry into the high 20 one cycle later. Slots are at
  // least TAPS_PER_LANE cycles apart, so every sum has settled two cycles after its last slot, long
  // before the next superframe start reads C and W, or the correlation reads W after the last pilot.
  logic signed [24:0] correction_term;
  logic               correction_step;
  logic signed [24:0] term_staged;
  logic               sum_staged;
  logic               restart_staged;
  logic               step_staged;
  logic [20:0]        correction_low;
  logic               correction_carry;
  logic signed [19:0] correction_high;
  logic signed [40:0] correction_total;   // C, once settled
  logic signed [33:0] pilot_correction;   // V
  logic signed [41:0] pilot_weighted;     // W
  logic               weighted_pending;

  assign correction_term = y_restore ? 25'sd0 : 25'(signed'(loop_v));
  assign correction_step = slot_pilot & ~slot_last_pilot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_staged <= 25'sd0;
      sum_staged <= 1'b0;
      restart_staged <= 1'b0;
      step_staged <= 1'b0;
    end else begin
      term_staged <= correction_term;
      sum_staged <= y_valid & (frame_start | sof_seen) & ~datapath_start;
      restart_staged <= frame_start & ~datapath_start;
      step_staged <= correction_step & ~datapath_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_low <= 21'd0;
      correction_carry <= 1'b0;
      correction_high <= 20'sd0;
    end else if (datapath_start) begin
      correction_low <= 21'd0;
      correction_carry <= 1'b0;
      correction_high <= 20'sd0;
    end else if (restart_staged) begin
      correction_low <= term_staged[20:0];
      correction_carry <= 1'b0;
      correction_high <= 20'(signed'(term_staged[24:21]));
    end else if (sum_staged) begin
      {correction_carry, correction_low} <= 22'(correction_low) + 22'(term_staged[20:0]);
      correction_high <= correction_high + 20'(signed'(term_staged[24:21])) + 20'(correction_carry);
    end else begin
      correction_carry <= 1'b0;
      correction_high <= correction_high + 20'(correction_carry);
    end
  end

  assign correction_total = {correction_high, correction_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_correction <= 34'sd0;
      pilot_weighted <= 42'sd0;
      weighted_pending <= 1'b0;
    end else if (datapath_start) begin
      pilot_correction <= 34'sd0;
      pilot_weighted <= 42'sd0;
      weighted_pending <= 1'b0;
    end else begin
      weighted_pending <= step_staged;
      if (restart_staged) begin
        pilot_correction <= 34'(term_staged);
        pilot_weighted <= 42'sd0;
      end else begin
        if (step_staged) begin
          pilot_correction <= pilot_correction + 34'(term_staged);
        end
        if (weighted_pending) begin
          pilot_weighted <= pilot_weighted + 42'(pilot_correction);
        end
      end
    end
  end

  // SEARCH STEPS
  // D follows a search step of up to 45 degrees with its sine, not linearly as the correction sums add
  // it, so a superframe with a step slot before its last pilot is neither compared nor compared with.
  logic frame_stepped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_stepped <= 1'b0;
    end else if (datapath_start) begin
      frame_stepped <= 1'b0;
    end else if (frame_start) begin
      frame_stepped <= y_step;
    end else if (y_valid && y_step) begin
      frame_stepped <= 1'b1;
    end
  end

  // PREVIOUS SUPERFRAME
  // A sof keeps 24 * C and 24 * W of the closing superframe and the bit length L of its length N.
  // The new superframe is compared with it only if it was usable, its pilots coherent, had the same P,
  // had no step slot, and F keeps its value.
  logic [4:0]         length_bits;
  logic [4:0]         previous_length_bits;
  logic signed [45:0] previous_correction_scaled;
  logic signed [46:0] previous_weighted_scaled;
  logic               frame_comparable;
  logic               frame_coherent;     // this superframe's pilots, below (COHERENCE)
  logic [4:0]         estimate_shift;

  always_comb begin
    length_bits = 5'd0;
    for (int position = 0; position < 16; position++) begin
      if (frame_slot[position]) begin
        length_bits = 5'(position + 1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_length_bits <= 5'd0;
      previous_correction_scaled <= 46'sd0;
      previous_weighted_scaled <= 47'sd0;
      frame_comparable <= 1'b0;
    end else if (datapath_start) begin
      frame_comparable <= 1'b0;
    end else if (frame_start) begin
      previous_length_bits <= length_bits;
      previous_correction_scaled <= (46'(correction_total) <<< 4) + (46'(correction_total) <<< 3);
      previous_weighted_scaled <= (47'(pilot_weighted) <<< 4) + (47'(pilot_weighted) <<< 3);
      frame_comparable <= sof_seen & ~pilot_fault & frame_long_enough & frame_coherent
                          & (pilot_length == frame_pilot_length)
                          & ~frame_stepped & (freq_next == freq);
    end
  end

  // The shift takes FLL_SHIFT as it stands at the last pilot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_shift <= 5'd0;
    end else if (slot_last_pilot) begin
      estimate_shift <= 5'(cfg_fll_shift) + previous_length_bits;
    end
  end

  // PILOT CAPTURE
  // The rotated symbol leaves the rotator two cycles after the filter output. A pilot slot without a
  // symbol writes nothing, and a spoiled superframe, or one that the previous cannot be compared with,
  // is not correlated.
  logic       capture_valid;
  logic       capture_last;
  logic       capture_buffer;
  logic [7:0] capture_address;
  logic       write_valid;
  logic       write_last;
  logic       write_buffer;
  logic [7:0] write_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_last <= 1'b0;
      capture_buffer <= 1'b0;
      capture_address <= 8'd0;
      write_valid <= 1'b0;
      write_last <= 1'b0;
      write_buffer <= 1'b0;
      write_address <= 8'd0;
    end else begin
      capture_valid <= slot_pilot & ~y_restore & ~datapath_start;
      capture_last <= slot_last_pilot & ~pilot_fault & ~y_gap & frame_comparable & ~frame_stepped & ~y_step;
      capture_buffer <= slot_buffer;
      capture_address <= slot_index[7:0];
      write_valid <= capture_valid;
      write_last <= capture_last;
      write_buffer <= capture_buffer;
      write_address <= capture_address;
    end
  end

  logic [31:0] pilot_word;

  assign pilot_word = {{2{z_i[13]}}, z_i, {2{z_q[13]}}, z_q};

  // COHERENCE
  // Random samples in the pilot slots are valid symbols, so each superframe's pilots are tested before
  // the FLL may use them: with r_i = (z_i >>> 6) * conj(c_i), A the sum of r_i and M the sum of
  // |Re r_i| + |Im r_i| over the pilots, they are coherent when 4 * (|Re A| + |Im A|) >= 3 * M. Pilots
  // that share one phase within a quadrant give |Re A| + |Im A| = M; random samples give about
  // M / sqrt(P). The code of pilot i comes from an LFSR of its own that steps at every pilot slot, the
  // sums take r in the edge that writes the pilot's word, and the flag is set in the cycle after the
  // last pilot's sum, all within the TAPS_PER_LANE cycles before the next slot.
  logic [8:0]         coherence_lfsr;
  logic [1:0]         slot_code;
  logic [1:0]         capture_code;
  logic               capture_pilot_last;
  logic [1:0]         write_code;
  logic               write_pilot_last;
  logic signed [7:0]  coarse_i;
  logic signed [7:0]  coarse_q;
  logic signed [9:0]  coherence_r_i_next;
  logic signed [9:0]  coherence_r_q_next;
  logic               coherence_last;
  logic signed [17:0] coherence_sum_i;
  logic signed [17:0] coherence_sum_q;
  logic [17:0]        coherence_magnitude;
  logic [8:0]         r_i_abs;
  logic [8:0]         r_q_abs;
  logic [17:0]        sum_i_abs;
  logic [17:0]        sum_q_abs;
  logic [20:0]        coherence_norm_scaled;
  logic [19:0]        coherence_magnitude_scaled;

  assign slot_code = frame_start ? 2'b11 : coherence_lfsr[8:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coherence_lfsr <= 9'h1ff;
    end else if (slot_pilot) begin
      // from all ones, two shifts give 9'h1fc
      coherence_lfsr <= frame_start ? 9'h1fc
                                    : {coherence_lfsr[6:0], coherence_lfsr[8] ^ coherence_lfsr[4],
                                       coherence_lfsr[7] ^ coherence_lfsr[3]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_code <= 2'd0;
      capture_pilot_last <= 1'b0;
      write_code <= 2'd0;
      write_pilot_last <= 1'b0;
    end else begin
      capture_code <= slot_code;
      capture_pilot_last <= slot_last_pilot & ~datapath_start;
      write_code <= capture_code;
      write_pilot_last <= capture_pilot_last;
    end
  end

  assign coarse_i = 8'(signed'(z_i) >>> 6);
  assign coarse_q = 8'(signed'(z_q) >>> 6);

  // r = p * conj(c) on the coarse symbol, as derotate below does on the full one
  always_comb begin
    logic signed [8:0]  term_i;
    logic signed [8:0]  term_q;
    term_i = write_code[1] ? -9'(coarse_i) : 9'(coarse_i);
    term_q = write_code[1] ? -9'(coarse_q) : 9'(coarse_q);
    if (write_code[0]) begin
      coherence_r_i_next = 10'(term_i) - 10'(coarse_q);
      coherence_r_q_next = 10'(term_q) + 10'(coarse_i);
    end else begin
      coherence_r_i_next = 10'(term_i) + 10'(coarse_q);
      coherence_r_q_next = 10'(term_q) - 10'(coarse_i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coherence_last <= 1'b0;
    end else begin
      coherence_last <= write_pilot_last & ~datapath_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coherence_sum_i <= 18'sd0;
      coherence_sum_q <= 18'sd0;
      coherence_magnitude <= 18'd0;
    end else if (frame_start || datapath_start) begin
      coherence_sum_i <= 18'sd0;
      coherence_sum_q <= 18'sd0;
      coherence_magnitude <= 18'd0;
    end else if (write_valid) begin
      coherence_sum_i <= coherence_sum_i + 18'(coherence_r_i_next);
      coherence_sum_q <= coherence_sum_q + 18'(coherence_r_q_next);
      coherence_magnitude <= coherence_magnitude + 18'(r_i_abs) + 18'(r_q_abs);
    end
  end

  assign r_i_abs = coherence_r_i_next[9] ? 9'(-coherence_r_i_next) : 9'(coherence_r_i_next);
  assign r_q_abs = coherence_r_q_next[9] ? 9'(-coherence_r_q_next) : 9'(coherence_r_q_next);
  assign sum_i_abs = coherence_sum_i[17] ? 18'(-coherence_sum_i) : 18'(coherence_sum_i);
  assign sum_q_abs = coherence_sum_q[17] ? 18'(-coherence_sum_q) : 18'(coherence_sum_q);
  assign coherence_norm_scaled = (21'(sum_i_abs) + 21'(sum_q_abs)) << 2;
  assign coherence_magnitude_scaled = (20'(coherence_magnitude) << 1) + 20'(coherence_magnitude);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_coherent <= 1'b0;
    end else if (frame_start || datapath_start) begin
      frame_coherent <= 1'b0;
    end else if (coherence_last) begin
      frame_coherent <= coherence_norm_scaled >= 21'(coherence_magnitude_scaled);
    end
  end

  // CORRELATION CONTROL
  // Word i of both buffers is read in one cycle, back to back after the last pilot, so window accesses
  // wait for them.
  logic       correlation_start;
  logic       correlation_abort;
  logic       correlation_active;
  logic       correlation_buffer;
  logic [7:0] correlation_index;
  logic       correlation_last;

  assign correlation_start = write_valid & write_last;
  assign correlation_abort = frame_start | datapath_start;
  assign correlation_last = {1'b0, correlation_index} == frame_pilot_length - 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlation_active <= 1'b0;
      correlation_buffer <= 1'b0;
      correlation_index <= 8'd0;
    end else if (correlation_abort) begin
      correlation_active <= 1'b0;
    end else if (correlation_start) begin
      correlation_active <= 1'b1;
      correlation_buffer <= write_buffer;
      correlation_index <= 8'd0;
    end else if (correlation_active) begin
      correlation_index <= correlation_index + 8'd1;
      if (correlation_last) begin
        correlation_active <= 1'b0;
      end
    end
  end

  // READ PIPELINE
  // Address at the edge after the read, data in the wrapper flops one edge later.
  logic read_valid;
  logic read_last;
  logic data_valid;
  logic data_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_last <= 1'b0;
      data_valid <= 1'b0;
      data_last <= 1'b0;
    end else if (correlation_abort) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= correlation_active;
      read_last <= correlation_last;
      data_valid <= read_valid;
      data_last <= read_last;
    end
  end

  // CORRELATION CLOCK
  logic correlation_clock;
  logic code_valid;
  logic code_last;
  logic product_valid;
  logic product_last;
  logic term_valid;
  logic term_last;
  logic accumulate_done;
  logic correlation_clock_enable;

  assign correlation_clock_enable = correlation_start | data_valid | code_valid | product_valid | term_valid
                                    | accumulate_done;

  eq_clock_gate correlation_gate (
    .clk         (clk),
    .enable      (correlation_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (correlation_clock)
  );

  // PILOT CODE
  // LFSR x^9 + x^5 + 1 from all ones; pilot i takes output bits b0 and b1, two shifts.
  logic [8:0]  pilot_lfsr;
  logic [31:0] buffer_read_data [2];
  logic [31:0] pilot_code_next;
  logic [31:0] earlier_code_next;

  // q = p * conj(c) with c = (b0 ? -1 : 1) + j * (b1 ? -1 : 1), returned as {q_i, q_q}.
  // A pilot at the negative corner gives q = 16384, so q needs 16 bits.
  function automatic logic [31:0] derotate(input logic signed [13:0] p_i, input logic signed [13:0] p_q,
                                           input logic [1:0] code);
    logic signed [14:0] term_i;
    logic signed [14:0] term_q;
    logic signed [15:0] q_i;
    logic signed [15:0] q_q;

    term_i = code[1] ? -15'(p_i) : 15'(p_i);
    term_q = code[1] ? -15'(p_q) : 15'(p_q);
    if (code[0]) begin
      q_i = 16'(term_i) - 16'(p_q);
      q_q = 16'(term_q) + 16'(p_i);
    end else begin
      q_i = 16'(term_i) + 16'(p_q);
      q_q = 16'(term_q) - 16'(p_i);
    end
    return {q_i, q_q};
  endfunction

  assign pilot_code_next = derotate(buffer_read_data[correlation_buffer][29:16],
                                    buffer_read_data[correlation_buffer][13:0], pilot_lfsr[8:7]);
  assign earlier_code_next = derotate(buffer_read_data[~correlation_buffer][29:16],
                                      buffer_read_data[~correlation_buffer][13:0], pilot_lfsr[8:7]);

  always_ff @(posedge correlation_clock or negedge rst_n) begin
    if (!rst_n) begin
      pilot_lfsr <= 9'h1ff;
    end else if (correlation_start) begin
      pilot_lfsr <= 9'h1ff;
    end else if (data_valid) begin
      pilot_lfsr <= {pilot_lfsr[6:0], pilot_lfsr[8] ^ pilot_lfsr[4], pilot_lfsr[7] ^ pilot_lfsr[3]};
    end
  end

  // CODE STAGE
  // code is q_i of this superframe, previous is q'_i of the superframe before.
  logic signed [15:0] code_i;
  logic signed [15:0] code_q;
  logic signed [15:0] previous_i;
  logic signed [15:0] previous_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      code_last <= 1'b0;
    end else if (correlation_abort) begin
      code_valid <= 1'b0;
      code_last <= 1'b0;
    end else begin
      code_valid <= data_valid;
      code_last <= data_valid & data_last;
    end
  end

  always_ff @(posedge correlation_clock or negedge rst_n) begin
    if (!rst_n) begin
      code_i <= 16'sd0;
      code_q <= 16'sd0;
      previous_i <= 16'sd0;
      previous_q <= 16'sd0;
    end else if (data_valid) begin
      code_i <= pilot_code_next[31:16];
      code_q <= pilot_code_next[15:0];
      previous_i <= earlier_code_next[31:16];
      previous_q <= earlier_code_next[15:0];
    end
  end

  // PRODUCT STAGE
  // Im(q_i * conj(q'_i)) = q_q * q'_r - q_r * q'_q, split at bit 8 of q'
  logic signed [7:0]  previous_i_high;
  logic signed [7:0]  previous_q_high;
  logic signed [8:0]  previous_i_low;
  logic signed [8:0]  previous_q_low;
  logic signed [23:0] q_by_i_high;
  logic signed [23:0] i_by_q_high;
  logic signed [24:0] q_by_i_low;
  logic signed [24:0] i_by_q_low;
  logic signed [24:0] product_high;
  logic signed [25:0] product_low;

  assign previous_i_high = previous_i[15:8];
  assign previous_q_high = previous_q[15:8];
  assign previous_i_low = {1'b0, previous_i[7:0]};
  assign previous_q_low = {1'b0, previous_q[7:0]};
  assign q_by_i_high = code_q * previous_i_high;
  assign i_by_q_high = code_i * previous_q_high;
  assign q_by_i_low = code_q * previous_i_low;
  assign i_by_q_low = code_i * previous_q_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_last <= 1'b0;
    end else if (correlation_abort) begin
      product_valid <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= code_valid;
      product_last <= code_last;
    end
  end

  always_ff @(posedge correlation_clock or negedge rst_n) begin
    if (!rst_n) begin
      product_high <= 25'sd0;
      product_low <= 26'sd0;
    end else begin
      product_high <= 25'(q_by_i_high) - 25'(i_by_q_high);
      product_low <= 26'(q_by_i_low) - 26'(i_by_q_low);
    end
  end

  // TERM STAGE
  // Each pilot's term carries 24 * C of the superframe before, so the P terms add P * 24 * C.
  logic signed [46:0] pilot_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_last <= 1'b0;
    end else if (correlation_abort) begin
      term_valid <= 1'b0;
      term_last <= 1'b0;
    end else begin
      term_valid <= product_valid;
      term_last <= product_valid & product_last;
    end
  end

  always_ff @(posedge correlation_clock or negedge rst_n) begin
    if (!rst_n) begin
      pilot_term <= 47'sd0;
    end else begin
      pilot_term <= (47'(product_high) <<< 8) + 47'(product_low) + 47'(previous_correction_scaled);
    end
  end

  // ACCUMULATE
  // D' = D + 24 * (P * C' + W - W') starts from 24 * (W - W'), complete since pilot P-2. The correction
  // part 24 * (P * C' + W - W') is also summed alone, for the consistency test below.
  logic signed [47:0] weighted_scaled;
  logic signed [55:0] accumulator;
  logic signed [55:0] correction_accumulator;

  assign weighted_scaled = (48'(pilot_weighted) <<< 4) + (48'(pilot_weighted) <<< 3);

  always_ff @(posedge correlation_clock or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= 56'sd0;
      correction_accumulator <= 56'sd0;
    end else if (correlation_start) begin
      accumulator <= 56'(weighted_scaled) - 56'(previous_weighted_scaled);
      correction_accumulator <= 56'(weighted_scaled) - 56'(previous_weighted_scaled);
    end else if (term_valid) begin
      accumulator <= accumulator + 56'(pilot_term);
      correction_accumulator <= correction_accumulator + 56'(previous_correction_scaled);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_done <= 1'b0;
    end else if (correlation_abort) begin
      accumulate_done <= 1'b0;
    end else begin
      accumulate_done <= term_last;
    end
  end

  // ROUNDED ESTIMATE
  // rnd(D', FLL_SHIFT + L) is kept as the shifted value and the bit below it, which F - rnd subtracts
  // as a borrow. The shifted value is clamped to 26 bits, beyond which F saturates alike.
  // CONSISTENCY: the estimate is consistent when 2 * |D'| >= |24 * (P * C' + W - W')|. A loop running at
  // a false frequency turns the pilots by its own correction, which D then takes back, so D' is the
  // small remainder of two large terms (D follows the turn with its sine, and an adapting equalizer
  // turns too); a loop that carries up to twice a real residual offset leaves D' at least half its part.
  logic signed [56:0] accumulator_extended;
  logic signed [56:0] accumulator_half;
  logic signed [55:0] accumulator_term;
  logic [55:0]        accumulator_magnitude;
  logic [55:0]        correction_magnitude;
  logic signed [25:0] estimate_term;
  logic               estimate_round;
  logic               estimate_consistent;
  logic               estimate_done;

  assign accumulator_extended = {accumulator, 1'b0};
  assign accumulator_half = accumulator_extended >>> estimate_shift;
  assign accumulator_term = accumulator_half[56:1];
  assign accumulator_magnitude = accumulator[55] ? 56'(-accumulator) : 56'(accumulator);
  assign correction_magnitude = correction_accumulator[55] ? 56'(-correction_accumulator)
                                                           : 56'(correction_accumulator);

  always_ff @(posedge correlation_clock or negedge rst_n) begin
    if (!rst_n) begin
      estimate_consistent <= 1'b0;
    end else if (accumulate_done) begin
      estimate_consistent <= {accumulator_magnitude, 1'b0} >= 57'(correction_magnitude);
    end
  end

  always_ff @(posedge correlation_clock or negedge rst_n) begin
    if (!rst_n) begin
      estimate_term <= 26'sd0;
      estimate_round <= 1'b0;
    end else if (accumulate_done) begin
      if (accumulator_term > 56'sh1ff_ffff) begin
        estimate_term <= 26'sh1ff_ffff;
      end else if (accumulator_term < -56'sh200_0000) begin
        estimate_term <= -26'sh200_0000;
      end else begin
        estimate_term <= accumulator_term[25:0];
      end
      estimate_round <= accumulator_half[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_done <= 1'b0;
    end else if (correlation_abort) begin
      estimate_done <= 1'b0;
    end else if (accumulate_done) begin
      estimate_done <= 1'b1;
    end
  end

  // FREQUENCY WORD
  // F takes the estimate at the next superframe start if that superframe held PILOT_LEN + 48 slots and
  // fewer than 65535, its pilots were coherent, and the estimate is consistent or moves F by SETTLED_MOVE
  // or less; the NCO also rotates that start with it.
  localparam logic signed [24:0] SETTLED_MOVE = 25'sd64;

  logic               estimate_ready;
  logic signed [26:0] estimate_rounded;
  logic               estimate_small;
  logic signed [27:0] frequency_difference;
  logic [23:0]        frequency_candidate;

  assign estimate_rounded = 27'(estimate_term) + 27'(estimate_round);
  assign estimate_small = (estimate_rounded <= 27'(SETTLED_MOVE)) & (estimate_rounded >= -27'(SETTLED_MOVE));
  assign estimate_ready = estimate_done & frame_long_enough & frame_coherent
                          & (estimate_consistent | estimate_small);
  assign frequency_difference = 28'(signed'(freq)) - 28'(estimate_term) - 28'(estimate_round);

  always_comb begin
    if (frequency_difference > 28'sh07f_ffff) begin
      frequency_candidate = 24'h7f_ffff;
    end else if (frequency_difference < -28'sh080_0000) begin
      frequency_candidate = 24'h80_0000;
    end else begin
      frequency_candidate = frequency_difference[23:0];
    end
  end

  logic               freq_next_applied;
  logic signed [24:0] frequency_move;

  assign frequency_move = 25'(signed'(freq_next)) - 25'(signed'(freq));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= 24'd0;
      freq_next <= 24'd0;
      freq_next_applied <= 1'b0;
    end else begin
      if (frame_start) begin
        freq <= freq_next;
      end
      freq_next <= (cfg_fll & estimate_ready) ? frequency_candidate : freq;
      freq_next_applied <= cfg_fll & estimate_ready;
    end
  end

  // PULL-IN
  // From reset or enable until an applied estimate moves F by SETTLED_MOVE or less, the FLL pulls in:
  // with the FLL on, the lock monitor then counts misses up to 15 but starts no carrier search, because
  // the search would stop the FLL's estimates while it steps, and holds only the 16th miss in a row and
  // later ones.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulling_in <= 1'b1;
    end else if (datapath_start) begin
      pulling_in <= 1'b1;
    end else if (frame_start && freq_next_applied) begin
      pulling_in <= (frequency_move > SETTLED_MOVE) | (frequency_move < -SETTLED_MOVE);
    end
  end

  // WINDOW REQUEST
  logic        window_request;
  logic        window_pending;
  logic        window_buffer;
  logic        window_clock;
  logic        window_write;
  logic [7:0]  window_address;
  logic [31:0] window_data;

  assign window_request = win_req & (win_target[2:1] == 2'b10);

  eq_clock_gate window_gate (
    .clk         (clk),
    .enable      (window_request),
    .test_enable (test_enable),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      window_write <= 1'b0;
      window_buffer <= 1'b0;
      window_address <= 8'd0;
      window_data <= 32'd0;
    end else begin
      window_write <= win_write;
      window_buffer <= win_target[0];
      window_address <= win_addr;
      window_data <= win_wdata;
    end
  end

  // BUFFER PORTS
  // Pilot writes and correlation reads come first; the window takes a cycle that neither uses.
  logic [1:0]  pilot_access;
  logic [1:0]  read_access;
  logic [1:0]  window_access;
  logic [1:0]  buffer_enable;
  logic [1:0]  buffer_write;
  logic [7:0]  buffer_address [2];
  logic [31:0] buffer_write_data [2];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : buffers
    assign pilot_access[buffer] = write_valid & (write_buffer == 1'(buffer));
    assign read_access[buffer] = correlation_active;
    assign window_access[buffer] = window_pending & (window_buffer == 1'(buffer))
                                   & ~pilot_access[buffer] & ~read_access[buffer];
    assign buffer_enable[buffer] = pilot_access[buffer] | read_access[buffer] | window_access[buffer];
    assign buffer_write[buffer] = pilot_access[buffer] | (window_access[buffer] & window_write);

    always_comb begin
      if (pilot_access[buffer]) begin
        buffer_address[buffer] = write_address;
      end else if (read_access[buffer]) begin
        buffer_address[buffer] = correlation_index;
      end else begin
        buffer_address[buffer] = window_address;
      end
    end

    assign buffer_write_data[buffer] = pilot_access[buffer] ? pilot_word : window_data;

    eq_pilot_buffer pilot_buffer (
      .clk           (clk),
      .rst_n         (rst_n),
      .memory_enable (memory_enable),
      .enable     (buffer_enable[buffer]),
      .write      (buffer_write[buffer]),
      .address    (buffer_address[buffer]),
      .write_data (buffer_write_data[buffer]),
      .read_data  (buffer_read_data[buffer])
    );
  end

  // WINDOW ANSWER
  logic window_served;
  logic served_valid;
  logic served_buffer;
  logic answer_buffer;

  assign window_served = |window_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      served_valid <= 1'b0;
      served_buffer <= 1'b0;
      win_done_pilot <= 1'b0;
      answer_buffer <= 1'b0;
    end else begin
      if (window_request) begin
        window_pending <= 1'b1;
      end else if (window_served) begin
        window_pending <= 1'b0;
      end
      served_valid <= window_served;
      served_buffer <= window_buffer;
      win_done_pilot <= served_valid;
      answer_buffer <= served_buffer;
    end
  end

  assign win_rdata_pilot = buffer_read_data[answer_buffer];

  // CHECKS
  // Assertions take the reset through a net of their own, so rst_n stays a pure asynchronous reset for lint.
  logic checks_off;

  assign checks_off = ~rst_n;

  // PORT AND ESTIMATE CHECKS
  pilot_with_symbol: assert property (@(posedge clk) disable iff (checks_off)
    write_valid |-> z_valid);

  one_buffer_user: assert property (@(posedge clk) disable iff (checks_off)
    (pilot_access & read_access) == 2'b00);

  weighted_before_frame: assert property (@(posedge clk) disable iff (checks_off)
    weighted_pending |-> !frame_start);

  length_bits_in_range: assert property (@(posedge clk) disable iff (checks_off)
    correlation_start |-> previous_length_bits >= 5'd6 && previous_length_bits <= 5'd16);

  estimate_before_frame: assert property (@(posedge clk) disable iff (checks_off)
    frame_start && sof_seen && frame_comparable && !frame_stepped && !pilot_fault && frame_long_enough
    |-> estimate_done);

  // F keeps its value from an estimate that was not applied, and a superframe whose start moved F
  // is not compared.
  frequency_only_from_estimate: assert property (@(posedge clk) disable iff (checks_off)
    frame_start && freq_next != freq |-> cfg_fll && estimate_ready);

  no_comparison_after_change: assert property (@(posedge clk) disable iff (checks_off)
    frame_start && freq_next != freq |=> !frame_comparable);

  // The coherence sums of a superframe's last pilot and its flag are done before the next slot.
  coherence_before_frame: assert property (@(posedge clk) disable iff (checks_off)
    coherence_last |-> !y_valid);

  estimate_only_when_coherent: assert property (@(posedge clk) disable iff (checks_off)
    frame_start && freq_next != freq |-> frame_coherent);

  estimate_only_when_consistent_or_small: assert property (@(posedge clk) disable iff (checks_off)
    frame_start && freq_next != freq |-> estimate_consistent || estimate_small);

endmodule
