module weighted_sum #(
  parameter int BASIS_COUNT = 3
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [2:0]         enable,
  input  logic signed [12:0] conv [BASIS_COUNT],
  input  logic signed [7:0]  weight [BASIS_COUNT],
  output logic signed [15:0] correction
);

  localparam int WIDTH = 22;
  localparam int FIRST_ROWS = 5;

  // each product leaves 2^12 + 2^7 - 2^20 from its inverted sign terms, plus the rounding offset
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'(32 + BASIS_COUNT * (2 ** 12 + 2 ** 7 - 2 ** 20));

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++)
      count = count / 3 * 2 + count % 3;
    return count;
  endfunction

  function automatic int levels_to(int rows, int target);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > target)
      levels++;
    return levels;
  endfunction

  localparam int ROWS = 8 * BASIS_COUNT + 1;
  localparam int FIRST_LEVELS = levels_to(ROWS, FIRST_ROWS);
  localparam int LEVELS = levels_to(ROWS, 2);

  // stage clocks
  logic [2:0] stage_clock;

  for (genvar s = 0; s < 3; s++) begin : gate
    clock_gate u_gate (
      .clk    (clk),
      .enable (enable[s]),
      .scan_en(scan_en),
      .gclk   (stage_clock[s])
    );
  end

  // partial products, sign terms inverted (baugh-wooley)
  logic [WIDTH-1:0] operand [ROWS];

  for (genvar k = 0; k < BASIS_COUNT; k++) begin : basis
    for (genvar i = 0; i < 8; i++) begin : weight_bit
      logic [12:0] selected;

      assign selected = conv[k] & {13{weight[k][i]}};

      if (i == 7) begin : top
        assign operand[8 * k + i] = {{(WIDTH - 13){1'b0}}, selected ^ 13'h0fff} << i;
      end else begin : lower
        assign operand[8 * k + i] = {{(WIDTH - 13){1'b0}}, selected ^ 13'h1000} << i;
      end
    end
  end

  assign operand[ROWS - 1] = OFFSET;

  // carry-save tree, registered at edge 8 after FIRST_LEVELS levels
  for (genvar level = 0; level < LEVELS; level++) begin : compress
    localparam int IN_ROWS = rows_after(ROWS, level);
    localparam int OUT_ROWS = rows_after(ROWS, level + 1);
    localparam int ADDERS = IN_ROWS / 3;

    logic [WIDTH-1:0] source [IN_ROWS];
    logic [WIDTH-1:0] in_rows [IN_ROWS];
    logic [WIDTH-1:0] out_rows [OUT_ROWS];

    if (level == 0) begin : products
      assign source = operand;
    end else begin : chain
      assign source = compress[level - 1].out_rows;
    end

    if (level == FIRST_LEVELS) begin : stage_8
      always_ff @(posedge stage_clock[0])
        in_rows <= source;
    end else begin : direct
      assign in_rows = source;
    end

    for (genvar t = 0; t < ADDERS; t++) begin : adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a = in_rows[3 * t];
      assign b = in_rows[3 * t + 1];
      assign c = in_rows[3 * t + 2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign out_rows[2 * t] = a ^ b ^ c;
      assign out_rows[2 * t + 1] = majority << 1;
    end

    for (genvar r = 0; r < IN_ROWS % 3; r++) begin : pass
      assign out_rows[2 * ADDERS + r] = in_rows[3 * ADDERS + r];
    end
  end

  // final adder split at bit 11, the low part right after the last carry-save level
  logic [WIDTH-1:0] pair [2];
  logic [5:0]       low_part;
  logic [10:0]      high_a;
  logic [10:0]      high_b;

  assign pair = compress[LEVELS - 1].out_rows;

  always_ff @(posedge stage_clock[1]) begin
    low_part <= 6'((12'(pair[0][10:0]) + 12'(pair[1][10:0])) >> 6);
    high_a <= pair[0][WIDTH-1:11];
    high_b <= pair[1][WIDTH-1:11];
  end

  // the carry enters through an extra low bit, which keeps this a two-operand adder
  always_ff @(posedge stage_clock[2]) begin
    correction[15:5] <= 11'(({high_a, 1'b1} + {high_b, low_part[5]}) >> 1);
    correction[4:0] <= low_part[4:0];
  end

  // basis outputs within -4095 to 4095 keep the correction within -32760 to 32760
  correction_range: assert property (@(posedge clk) enable[2] |=> correction >= -16'sd32760 && correction <= 16'sd32760);

endmodule
