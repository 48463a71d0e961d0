module window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] column [7],
  input  logic        load,
  input  logic        restart,
  input  logic        replicate,
  input  logic        issue,
  input  logic        line_first,
  input  logic        frame_first,
  output logic [11:0] win [7][7],
  output logic        win_valid,
  output logic        win_frame_first,
  output logic        win_line_first
);

  logic window_clk;

  clock_gate u_window_gate (
    .clk     (clk),
    .enable  (load | replicate),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  // a restart fills the left edge with column 0, a replicate repeats column W-1
  always_ff @(posedge window_clk) begin
    for (int row = 0; row < 7; row++) begin
      for (int position = 0; position < 6; position++) begin
        win[row][position] <= restart ? column[row] : win[row][position + 1];
      end
      win[row][6] <= load ? column[row] : win[row][6];
    end
  end

  // sideband
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_frame_first <= 1'b0;
      win_line_first <= 1'b0;
    end else begin
      win_valid <= issue;
      win_frame_first <= frame_first;
      win_line_first <= line_first;
    end
  end

endmodule
