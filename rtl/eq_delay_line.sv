// Sample delay line that shifts by one pair per slot and feeds every lane.
module eq_delay_line #(
  parameter int TAPS      = 16,
  parameter int LANES     = 4,
  parameter int FIRST_TAP = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   datapath_start,
  input  logic                   slot_start,
  input  logic [3:0][11:0]       pair,         // first i, first q, second i, second q
  output logic [LANES-1:0][23:0] lane_sample   // {i, q}
);

  localparam int TAPS_PER_LANE = 24 / LANES;
  localparam logic [2:0] LAST_INDEX = 3'(TAPS_PER_LANE - 1);

  // LINE
  // Shifts at the end of a slot's first cycle, so every tap of the slot sees
  // one line state.
  logic                  line_clock;
  logic [TAPS-1:0][23:0] line;

  eq_clock_gate line_gate (
    .clk         (clk),
    .enable      (slot_start | datapath_start),
    .test_enable (test_enable),
    .gated_clk   (line_clock)
  );

  always_ff @(posedge line_clock or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else if (datapath_start) begin
      line <= '0;
    end else begin
      line[0] <= {pair[2], pair[3]};
      line[1] <= {pair[0], pair[1]};
      for (int tap = 2; tap < TAPS; tap++) begin
        line[tap] <= line[tap - 2];
      end
    end
  end

  // SELECT COUNTER
  // Cycle c + 1 of the slot picks the sample of local tap c.
  logic       select_busy;
  logic [2:0] select_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_busy <= 1'b0;
      select_index <= 3'd0;
    end else if (datapath_start) begin
      select_busy <= 1'b0;
      select_index <= 3'd0;
    end else if (slot_start) begin
      select_busy <= 1'b1;
      select_index <= 3'd0;
    end else if (select_busy) begin
      select_busy <= (select_index != LAST_INDEX);
      select_index <= select_index + 3'd1;
    end
  end

  // LANE SAMPLES
  // Lane L takes tap L + LANES * c in cycle c; a tap on the other line
  // gives zero, so a lane can merge both lines with an OR.
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [23:0] candidate [8];
    logic [23:0] sample;

    for (genvar cycle = 0; cycle < 8; cycle++) begin : cycles
      localparam int TAP = lane + LANES * cycle;

      if (cycle < TAPS_PER_LANE && TAP >= FIRST_TAP && TAP < FIRST_TAP + TAPS) begin : on_line
        assign candidate[cycle] = line[TAP - FIRST_TAP];
      end else begin : off_line
        assign candidate[cycle] = 24'd0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sample <= '0;
      end else if (select_busy) begin
        sample <= candidate[select_index];
      end else begin
        sample <= '0;
      end
    end

    assign lane_sample[lane] = sample;
  end

endmodule
