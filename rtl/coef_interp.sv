module coef_interp #(
  parameter int BASIS_COUNT = 3
) (
  input  logic              pix_clk,
  input  logic              pix_rst_sync_n,
  input  logic              scan_en,
  input  logic [7:0]        proc_tile,
  input  logic              proc_map_bank,
  input  logic              settings_settled,
  input  logic              win_valid,
  input  logic              win_line_first,
  output logic signed [7:0] weight [BASIS_COUNT],
  output logic              prep_done,

  input  logic              hclk,
  input  logic              coef_select,
  input  logic              coef_write,
  input  logic [3:0]        coef_mask,
  input  logic [7:0]        coef_address,
  input  logic [31:0]       coef_write_data,
  output logic [31:0]       coef_read_data
);

  localparam int GRID_COLUMNS = 11;
  localparam int READ_COUNT = 2 * GRID_COLUMNS;
  localparam logic [15:0] FRACTION_START = 16'd128;

  logic              swap;
  logic              fill_start;
  logic              current_set_q;
  logic [12:0]       recip_q;

  logic [7:0]        fy_q;
  logic [2:0]        ty_q;
  logic [15:0]       row_fraction_q;
  logic              row_wrap;

  logic              reading_q;
  logic [4:0]        read_count_q;
  logic [3:0]        read_row;
  logic [6:0]        read_offset;
  logic              port1_select_q;
  logic [7:0]        port1_address_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]       port1_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic              issue_valid_q;
  logic              issue_row_q;
  logic [3:0]        issue_column_q;
  logic              access_valid_q;
  logic              access_row_q;
  logic [3:0]        access_column_q;
  logic              capture_valid_q;
  logic              capture_row_q;
  logic [3:0]        capture_column_q;
  logic              difference_valid_q;
  logic [3:0]        difference_column_q;
  logic              product_valid_q;
  logic [3:0]        product_column_q;
  logic              prep_done_q;

  logic signed [7:0]  read_data_q [BASIS_COUNT];
  logic signed [7:0]  upper_q [BASIS_COUNT];
  logic signed [7:0]  vertical_base_q [BASIS_COUNT];
  logic signed [8:0]  vertical_difference_q [BASIS_COUNT];
  logic signed [12:0] vertical_low_q [BASIS_COUNT];
  logic signed [12:0] vertical_high_q [BASIS_COUNT];
  logic signed [16:0] vertical_sum [BASIS_COUNT];
  logic signed [15:0] line_input [BASIS_COUNT];
  logic signed [15:0] line_value [2][GRID_COLUMNS][BASIS_COUNT];

  logic              column_clk;
  logic              pair_clk;
  logic [7:0]        fx_q;
  logic [3:0]        tx_q;
  logic [15:0]       column_fraction_q;
  logic              column_wrap;
  logic              next_set;
  logic [3:0]        next_column;

  logic signed [15:0] left_q [BASIS_COUNT];
  logic signed [15:0] right_q [BASIS_COUNT];
  logic signed [16:0] difference_q [BASIS_COUNT];
  logic [7:0]         fraction_q;
  logic signed [15:0] left_base_q [BASIS_COUNT];
  logic signed [15:0] horizontal_base_q [BASIS_COUNT];
  logic signed [20:0] horizontal_low_q [BASIS_COUNT];
  logic signed [20:0] horizontal_high_q [BASIS_COUNT];
  logic signed [24:0] horizontal_sum [BASIS_COUNT];

  // coefficient map
  coef_ram u_coef_ram (
    .write_clk        (hclk),
    .port0_select     (coef_select),
    .port0_write      (coef_write),
    .port0_mask       (coef_mask),
    .port0_address    (coef_address),
    .port0_write_data (coef_write_data),
    .port0_read_data  (coef_read_data),
    .read_clk         (pix_clk),
    .port1_select     (port1_select_q),
    .port1_address    (port1_address_q),
    .port1_read_data  (port1_read_data)
  );

  assign swap = win_valid & win_line_first;
  assign fill_start = settings_settled | swap;

  always_ff @(posedge pix_clk) begin
    recip_q <= lens_pkg::RECIP[proc_tile];
  end

  // line sets: the line being issued reads current_set_q, the other one is filled
  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      current_set_q <= 1'b0;
    end else begin
      current_set_q <= current_set_q ^ swap;
    end
  end

  // vertical position of the line being filled
  assign row_wrap = ({1'b0, fy_q} + 9'd1) == {1'b0, proc_tile};

  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      fy_q <= '0;
      ty_q <= '0;
      row_fraction_q <= FRACTION_START;
    end else if (settings_settled) begin
      fy_q <= '0;
      ty_q <= '0;
      row_fraction_q <= FRACTION_START;
    end else if (swap) begin
      if (row_wrap) begin
        fy_q <= '0;
        ty_q <= ty_q + 3'd1;
        row_fraction_q <= FRACTION_START;
      end else begin
        fy_q <= fy_q + 8'd1;
        row_fraction_q <= row_fraction_q + 16'(recip_q);
      end
    end
  end

  // map reads, rows ty and ty + 1 alternating, one column after the other
  assign read_row = {1'b0, ty_q} + {3'd0, read_count_q[0]};
  assign read_offset = 7'(read_row * 4'd11) + {3'd0, read_count_q[4:1]};

  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      reading_q <= 1'b0;
      read_count_q <= '0;
      port1_select_q <= 1'b0;
    end else if (fill_start) begin
      reading_q <= 1'b1;
      read_count_q <= '0;
      port1_select_q <= 1'b0;
    end else begin
      port1_select_q <= reading_q;
      if (reading_q) begin
        read_count_q <= read_count_q + 5'd1;
        if (read_count_q == 5'(READ_COUNT - 1)) begin
          reading_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge pix_clk) begin
    if (reading_q) begin
      port1_address_q <= {proc_map_bank, read_offset};
    end
  end

  // A new fill drops every read still in flight, so no stale word reaches the idle set.
  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      issue_valid_q <= 1'b0;
      access_valid_q <= 1'b0;
      capture_valid_q <= 1'b0;
      difference_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      prep_done_q <= 1'b0;
    end else if (fill_start) begin
      issue_valid_q <= 1'b0;
      access_valid_q <= 1'b0;
      capture_valid_q <= 1'b0;
      difference_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      prep_done_q <= 1'b0;
    end else begin
      issue_valid_q <= reading_q;
      access_valid_q <= issue_valid_q;
      capture_valid_q <= access_valid_q;
      difference_valid_q <= capture_valid_q & capture_row_q;
      product_valid_q <= difference_valid_q;
      if (product_valid_q & (product_column_q == 4'(GRID_COLUMNS - 1))) begin
        prep_done_q <= 1'b1;
      end
    end
  end

  assign prep_done = prep_done_q;

  always_ff @(posedge pix_clk) begin
    issue_row_q <= read_count_q[0];
    issue_column_q <= read_count_q[4:1];
    access_row_q <= issue_row_q;
    access_column_q <= issue_column_q;
    capture_row_q <= access_row_q;
    capture_column_q <= access_column_q;
    difference_column_q <= capture_column_q;
    product_column_q <= difference_column_q;
  end

  // vertical pass, the fraction applied in two halves
  for (genvar k = 0; k < BASIS_COUNT; k++) begin : gen_vertical
    always_ff @(posedge pix_clk) begin
      if (access_valid_q) begin
        read_data_q[k] <= port1_read_data[8 * k +: 8];
      end
      if (capture_valid_q & !capture_row_q) begin
        upper_q[k] <= read_data_q[k];
      end
      if (capture_valid_q & capture_row_q) begin
        vertical_base_q[k] <= upper_q[k];
        vertical_difference_q[k] <= 9'(read_data_q[k]) - 9'(upper_q[k]);
      end
      if (difference_valid_q) begin
        vertical_low_q[k] <= vertical_difference_q[k] * $signed({1'b0, row_fraction_q[11:8]});
        vertical_high_q[k] <= vertical_difference_q[k] * $signed({1'b0, row_fraction_q[15:12]});
      end
    end

    // the sum always fits 16 bits: it is 256 times a convex mix of two 8-bit weights
    assign vertical_sum[k] = (17'(vertical_base_q[k]) <<< 8) + 17'(vertical_low_q[k]) + (17'(vertical_high_q[k]) <<< 4);
    assign line_input[k] = vertical_sum[k][15:0];
  end

  // line registers, one clock gate per set and grid column
  for (genvar set = 0; set < 2; set++) begin : gen_set
    for (genvar column = 0; column < GRID_COLUMNS; column++) begin : gen_column
      logic write_enable;
      logic value_clk;
      logic signed [15:0] value_q [BASIS_COUNT];

      assign write_enable = product_valid_q & (product_column_q == 4'(column)) & (current_set_q != 1'(set));

      clock_gate u_gate (
        .clk     (pix_clk),
        .enable  (write_enable),
        .scan_en (scan_en),
        .gclk    (value_clk)
      );

      for (genvar k = 0; k < BASIS_COUNT; k++) begin : gen_basis
        always_ff @(posedge value_clk) begin
          value_q[k] <= line_input[k];
        end

        assign line_value[set][column][k] = value_q[k];
      end
    end
  end

  // horizontal position of the pixel whose window is at edge 3
  assign column_wrap = ({1'b0, fx_q} + 9'd1) == {1'b0, proc_tile};

  clock_gate u_column_gate (
    .clk     (pix_clk),
    .enable  (win_valid),
    .scan_en (scan_en),
    .gclk    (column_clk)
  );

  always_ff @(posedge column_clk) begin
    if (win_line_first | column_wrap) begin
      fx_q <= '0;
      column_fraction_q <= FRACTION_START;
    end else begin
      fx_q <= fx_q + 8'd1;
      column_fraction_q <= column_fraction_q + 16'(recip_q);
    end
    if (win_line_first) begin
      tx_q <= '0;
    end else if (column_wrap) begin
      tx_q <= tx_q + 4'd1;
    end
  end

  // grid columns tx and tx + 1, reloaded at a line start and stepped at each tile edge
  assign next_set = win_line_first ? !current_set_q : current_set_q;
  assign next_column = win_line_first ? 4'd1 : tx_q + 4'd2;

  clock_gate u_pair_gate (
    .clk     (pix_clk),
    .enable  (win_valid & (win_line_first | column_wrap)),
    .scan_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int k = 0; k < BASIS_COUNT; k++) begin
      left_q[k] <= win_line_first ? line_value[!current_set_q][0][k] : right_q[k];
      right_q[k] <= line_value[next_set][next_column][k];
    end
  end

  // horizontal pass, the fraction applied in two halves
  always_ff @(posedge pix_clk) begin
    fraction_q <= column_fraction_q[15:8];
  end

  for (genvar k = 0; k < BASIS_COUNT; k++) begin : gen_horizontal
    assign horizontal_sum[k] = (25'(horizontal_base_q[k]) <<< 8) + 25'(horizontal_low_q[k]) + (25'(horizontal_high_q[k]) <<< 4) + 25'sd32768;

    always_ff @(posedge pix_clk) begin
      left_base_q[k] <= left_q[k];
      difference_q[k] <= 17'(right_q[k]) - 17'(left_q[k]);
      horizontal_base_q[k] <= left_base_q[k];
      horizontal_low_q[k] <= difference_q[k] * $signed({1'b0, fraction_q[3:0]});
      horizontal_high_q[k] <= difference_q[k] * $signed({1'b0, fraction_q[7:4]});
      weight[k] <= horizontal_sum[k][23:16];
    end
  end

  // each line must find its set filled
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge pix_clk) disable iff (!pix_rst_sync_n) !swap || prep_done_q)
    else $error("line started on a set that is still filling");
  /* verilator lint_on SYNCASYNCNET */

endmodule
