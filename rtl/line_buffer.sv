module line_buffer (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [2:0]       read_enable,
  input  logic [8:0]       read_address,
  input  logic [2:0]       capture_enable,
  input  logic [2:0][2:0]  write_enable,
  input  logic [3:0]       write_mask,
  input  logic [8:0]       write_address,
  input  logic [11:0]      write_data,
  input  logic             column_enable,
  input  logic [2:0]       column_bank,
  input  logic [6:0][6:0]  row_select,
  output logic [11:0]      column [7]
);

  logic [31:0] ram_write_data;
  logic [31:0] read_data [3][3];

  // each half of a word holds one slot, pixel in its low 12 bits
  assign ram_write_data = {4'b0, write_data, 4'b0, write_data};

  // bank 0
  line_ram u_bank0_slice0 (
    .clk           (clk),
    .write_enable  (write_enable[0][0]),
    .write_mask    (write_mask),
    .write_address (write_address),
    .write_data    (ram_write_data),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_data[0][0])
  );

  line_ram u_bank0_slice1 (
    .clk           (clk),
    .write_enable  (write_enable[0][1]),
    .write_mask    (write_mask),
    .write_address (write_address),
    .write_data    (ram_write_data),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_data[0][1])
  );

  line_ram u_bank0_slice2 (
    .clk           (clk),
    .write_enable  (write_enable[0][2]),
    .write_mask    (write_mask),
    .write_address (write_address),
    .write_data    (ram_write_data),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_data[0][2])
  );

  // bank 1
  line_ram u_bank1_slice0 (
    .clk           (clk),
    .write_enable  (write_enable[1][0]),
    .write_mask    (write_mask),
    .write_address (write_address),
    .write_data    (ram_write_data),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_data[1][0])
  );

  line_ram u_bank1_slice1 (
    .clk           (clk),
    .write_enable  (write_enable[1][1]),
    .write_mask    (write_mask),
    .write_address (write_address),
    .write_data    (ram_write_data),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_data[1][1])
  );

  line_ram u_bank1_slice2 (
    .clk           (clk),
    .write_enable  (write_enable[1][2]),
    .write_mask    (write_mask),
    .write_address (write_address),
    .write_data    (ram_write_data),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_data[1][2])
  );

  // bank 2
  line_ram u_bank2_slice0 (
    .clk           (clk),
    .write_enable  (write_enable[2][0]),
    .write_mask    (write_mask),
    .write_address (write_address),
    .write_data    (ram_write_data),
    .read_enable   (read_enable[2]),
    .read_address  (read_address),
    .read_data     (read_data[2][0])
  );

  line_ram u_bank2_slice1 (
    .clk           (clk),
    .write_enable  (write_enable[2][1]),
    .write_mask    (write_mask),
    .write_address (write_address),
    .write_data    (ram_write_data),
    .read_enable   (read_enable[2]),
    .read_address  (read_address),
    .read_data     (read_data[2][1])
  );

  line_ram u_bank2_slice2 (
    .clk           (clk),
    .write_enable  (write_enable[2][2]),
    .write_mask    (write_mask),
    .write_address (write_address),
    .write_data    (ram_write_data),
    .read_enable   (read_enable[2]),
    .read_address  (read_address),
    .read_data     (read_data[2][2])
  );

  // capture registers, one clock gate a bank
  logic [2:0] capture_clk;
  logic [23:0] bank0_captured [3];
  logic [23:0] bank1_captured [3];
  logic [23:0] bank2_captured [3];

  clock_gate u_capture_gate0 (
    .clk     (clk),
    .enable  (capture_enable[0]),
    .scan_en (scan_en),
    .gclk    (capture_clk[0])
  );

  clock_gate u_capture_gate1 (
    .clk     (clk),
    .enable  (capture_enable[1]),
    .scan_en (scan_en),
    .gclk    (capture_clk[1])
  );

  clock_gate u_capture_gate2 (
    .clk     (clk),
    .enable  (capture_enable[2]),
    .scan_en (scan_en),
    .gclk    (capture_clk[2])
  );

  always_ff @(posedge capture_clk[0]) begin
    for (int s = 0; s < 3; s++) begin
      bank0_captured[s] <= {read_data[0][s][27:16], read_data[0][s][11:0]};
    end
  end

  always_ff @(posedge capture_clk[1]) begin
    for (int s = 0; s < 3; s++) begin
      bank1_captured[s] <= {read_data[1][s][27:16], read_data[1][s][11:0]};
    end
  end

  always_ff @(posedge capture_clk[2]) begin
    for (int s = 0; s < 3; s++) begin
      bank2_captured[s] <= {read_data[2][s][27:16], read_data[2][s][11:0]};
    end
  end

  // bank select per slice
  logic [23:0] slice_data [3];
  logic [11:0] slot [6];

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      slice_data[s] = ({24{column_bank[0]}} & bank0_captured[s])
                    | ({24{column_bank[1]}} & bank1_captured[s])
                    | ({24{column_bank[2]}} & bank2_captured[s]);
      slot[2 * s] = slice_data[s][11:0];
      slot[2 * s + 1] = slice_data[s][23:12];
    end
  end

  // slot rotation and vertical repetition
  logic [11:0] column_next [7];

  always_comb begin
    for (int row = 0; row < 7; row++) begin
      column_next[row] = {12{row_select[row][6]}} & write_data;
      for (int source = 0; source < 6; source++) begin
        column_next[row] = column_next[row] | ({12{row_select[row][source]}} & slot[source]);
      end
    end
  end

  // column register
  logic column_clk;

  clock_gate u_column_gate (
    .clk     (clk),
    .enable  (column_enable),
    .scan_en (scan_en),
    .gclk    (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column <= column_next;
  end

endmodule
