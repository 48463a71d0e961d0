module limiter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [11:0]        win [7][7],
  input  logic               win_valid,
  input  logic               win_frame_first,
  input  logic               win_line_first,
  input  logic signed [15:0] correction,
  input  logic [3:0]         noise_shift,
  input  logic [7:0]         gain [16],
  output logic [9:4]         stage_valid,
  output logic               out_valid,
  output logic [11:0]        out_data,
  output logic               out_frame_first,
  output logic               out_line_first
);

  localparam int PRODUCT_WIDTH = 25;

  // each product row leaves -2^(15+i) from its inverted sign bit, plus the rounding offset
  localparam logic [PRODUCT_WIDTH-1:0] OFFSET = PRODUCT_WIDTH'(64 + 2 ** 15 - 2 ** 23);

  typedef struct packed {
    logic        frame_first;
    logic        line_first;
    logic [11:0] lowest;
    logic [11:0] highest;
  } bounds_t;

  function automatic logic [11:0] smaller(logic [11:0] a, logic [11:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [11:0] larger(logic [11:0] a, logic [11:0] b);
    return (a < b) ? b : a;
  endfunction

  localparam int PRODUCT_ROWS = 10;
  localparam int NOISE_WIDTH = 15;
  localparam int NOISE_ROWS = 17;

  // valid pipeline, edges 4 to 12
  logic [12:4] valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[11:4], win_valid};

  assign stage_valid = valid[9:4];
  assign out_valid = valid[12];

  // stage clocks
  logic [11:3] occupied;
  logic [12:4] stage_clock;

  assign occupied = {valid[11:4], win_valid};

  for (genvar e = 4; e <= 12; e++) begin : gate
    clock_gate u_gate (
      .clk    (clk),
      .enable (occupied[e - 1]),
      .scan_en(scan_en),
      .gclk   (stage_clock[e])
    );
  end

  // neighbourhood
  logic [11:0] centre;
  logic [11:0] neighbour [8];

  assign centre = win[3][3];
  assign neighbour[0] = win[2][2];
  assign neighbour[1] = win[2][3];
  assign neighbour[2] = win[2][4];
  assign neighbour[3] = win[3][2];
  assign neighbour[4] = win[3][4];
  assign neighbour[5] = win[4][2];
  assign neighbour[6] = win[4][3];
  assign neighbour[7] = win[4][4];

  // stage 4: neighbours against the centre, neighbours ordered in pairs
  logic [11:0] neighbour_4 [8];
  logic [7:0]  above_4;
  logic [11:0] low_4 [4];
  logic [11:0] high_4 [4];
  logic [11:0] centre_4;
  logic        frame_first_4;
  logic        line_first_4;

  always_ff @(posedge stage_clock[4]) begin
    for (int n = 0; n < 8; n++) begin
      neighbour_4[n] <= neighbour[n];
      above_4[n] <= neighbour[n] >= centre;
    end
    for (int p = 0; p < 4; p++) begin
      low_4[p] <= smaller(neighbour[2 * p], neighbour[2 * p + 1]);
      high_4[p] <= larger(neighbour[2 * p], neighbour[2 * p + 1]);
    end
    centre_4 <= centre;
    frame_first_4 <= win_frame_first;
    line_first_4 <= win_line_first;
  end

  // stage 5: absolute differences as larger + ~smaller + 1, reduced to two rows
  // each inverted row also adds 4096, and the eight of them wrap out of the 15-bit sum
  logic [NOISE_WIDTH-1:0] difference_row [NOISE_ROWS];

  for (genvar n = 0; n < 8; n++) begin : difference
    assign difference_row[2 * n] = {3'd0, above_4[n] ? neighbour_4[n] : centre_4};
    assign difference_row[2 * n + 1] = {3'd0, above_4[n] ? ~centre_4 : ~neighbour_4[n]};
  end

  assign difference_row[16] = NOISE_WIDTH'(8);

  logic [NOISE_WIDTH-1:0] noise_pair [2];

  carry_save_tree #(
    .ROWS (NOISE_ROWS),
    .WIDTH(NOISE_WIDTH)
  ) u_noise_tree (
    .clk (1'b0),
    .rows(difference_row),
    .pair(noise_pair)
  );

  logic [NOISE_WIDTH-1:0] noise_5 [2];
  logic [11:0]            low_5 [2];
  logic [11:0]            high_5 [2];
  logic [11:0]            centre_5;
  logic                   frame_first_5;
  logic                   line_first_5;

  always_ff @(posedge stage_clock[5]) begin
    noise_5 <= noise_pair;
    for (int p = 0; p < 2; p++) begin
      low_5[p] <= smaller(low_4[2 * p], low_4[2 * p + 1]);
      high_5[p] <= larger(high_4[2 * p], high_4[2 * p + 1]);
    end
    centre_5 <= centre_4;
    frame_first_5 <= frame_first_4;
    line_first_5 <= line_first_4;
  end

  // stage 6: low byte of the noise sum
  logic [5:0]  noise_low_6;
  logic [6:0]  noise_high_a;
  logic [6:0]  noise_high_b;
  logic [11:0] low_6;
  logic [11:0] high_6;
  logic [11:0] centre_6;
  logic        frame_first_6;
  logic        line_first_6;

  always_ff @(posedge stage_clock[6]) begin
    noise_low_6 <= 6'((9'(noise_5[0][7:0]) + 9'(noise_5[1][7:0])) >> 3);
    noise_high_a <= noise_5[0][NOISE_WIDTH-1:8];
    noise_high_b <= noise_5[1][NOISE_WIDTH-1:8];
    low_6 <= smaller(low_5[0], low_5[1]);
    high_6 <= larger(high_5[0], high_5[1]);
    centre_6 <= centre_5;
    frame_first_6 <= frame_first_5;
    line_first_6 <= line_first_5;
  end

  // stage 7: noise and the neighbourhood bounds
  logic [11:0] noise_7;
  logic [11:0] centre_7;
  bounds_t     bounds_7;

  always_ff @(posedge stage_clock[7]) begin
    noise_7[11:5] <= 7'(({noise_high_a, 1'b1} + {noise_high_b, noise_low_6[5]}) >> 1);
    noise_7[4:0] <= noise_low_6[4:0];
    centre_7 <= centre_6;
    bounds_7.frame_first <= frame_first_6;
    bounds_7.line_first <= line_first_6;
    bounds_7.lowest <= smaller(low_6, centre_6);
    bounds_7.highest <= larger(high_6, centre_6);
  end

  // stage 8: gain index
  logic [11:0] noise_shifted;
  logic [3:0]  index_8;
  logic [11:0] centre_8;
  bounds_t     bounds_8;

  assign noise_shifted = noise_7 >> noise_shift;

  always_ff @(posedge stage_clock[8]) begin
    index_8 <= (noise_shifted > 12'd15) ? 4'd15 : noise_shifted[3:0];
    centre_8 <= centre_7;
    bounds_8 <= bounds_7;
  end

  // stage 9: wait for the correction
  logic [3:0]  index_9;
  logic [11:0] centre_9;
  bounds_t     bounds_9;

  always_ff @(posedge stage_clock[9]) begin
    index_9 <= index_8;
    centre_9 <= centre_8;
    bounds_9 <= bounds_8;
  end

  // stage 10: gain lookup, alongside the last correction stage
  logic [7:0]  gain_10;
  logic [11:0] centre_10;
  bounds_t     bounds_10;

  always_ff @(posedge stage_clock[10]) begin
    gain_10 <= gain[index_9];
    centre_10 <= centre_9;
    bounds_10 <= bounds_9;
  end

  // stage 11: correction times gain, with the centre and the rounding offset in the same tree
  logic [PRODUCT_WIDTH-1:0] operand [PRODUCT_ROWS];

  for (genvar i = 0; i < 8; i++) begin : gain_bit
    logic [15:0] selected;

    assign selected = correction & {16{gain_10[i]}};
    assign operand[i] = {{(PRODUCT_WIDTH - 16){1'b0}}, selected ^ 16'h8000} << i;
  end

  assign operand[8] = {{(PRODUCT_WIDTH - 19){1'b0}}, centre_10, 7'd0};
  assign operand[9] = OFFSET;

  logic [PRODUCT_WIDTH-1:0] sum_rows [2];

  carry_save_tree #(
    .ROWS (PRODUCT_ROWS),
    .WIDTH(PRODUCT_WIDTH)
  ) u_product_tree (
    .clk (1'b0),
    .rows(operand),
    .pair(sum_rows)
  );

  // the low seven bits only give their carry, and a + b carries exactly when a > ~b
  logic [17:0] high_a;
  logic [17:0] high_b;
  logic        low_carry;
  bounds_t     bounds_11;

  always_ff @(posedge stage_clock[11]) begin
    high_a <= sum_rows[0][PRODUCT_WIDTH-1:7];
    high_b <= sum_rows[1][PRODUCT_WIDTH-1:7];
    low_carry <= sum_rows[0][6:0] > ~sum_rows[1][6:0];
    bounds_11 <= bounds_10;
  end

  // stage 12: corrected pixel, clamped to the neighbourhood
  // The final addition and the clamp share one stage, which keeps the latency at the pins unchanged
  // behind the register stage on the pixel inputs.
  logic signed [17:0] level;
  logic signed [17:0] lowest_11;
  logic signed [17:0] highest_11;

  // the carry enters through an extra low bit, which keeps this a two-operand adder
  assign level = 18'(({high_a, 1'b1} + {high_b, low_carry}) >> 1);
  assign lowest_11 = {6'd0, bounds_11.lowest};
  assign highest_11 = {6'd0, bounds_11.highest};

  always_ff @(posedge stage_clock[12]) begin
    if (level < lowest_11)
      out_data <= bounds_11.lowest;
    else if (level > highest_11)
      out_data <= bounds_11.highest;
    else
      out_data <= level[11:0];
    out_frame_first <= bounds_11.frame_first;
    out_line_first <= bounds_11.line_first;
  end

  // the bounds hold the centre, so a clamp never inverts
  bounds_order: assert property (@(posedge clk) valid[7] |-> bounds_7.lowest <= centre_7 && centre_7 <= bounds_7.highest);

endmodule
