module lens_deconv #(
  parameter int BASIS_COUNT = 3
) (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        pix_in_valid,
  input  logic [11:0] pix_in_data,
  input  logic        pix_in_frame_start,
  input  logic        pix_in_line_start,
  output logic        pix_out_valid,
  output logic [11:0] pix_out_data,
  output logic        pix_out_frame_start,
  output logic        pix_out_line_start,
  input  logic        pix_out_ready,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // resets
  logic pix_rst_sync_n;
  logic pix_rst_in_hclk_n;
  logic hresetn_in_pix_n;

  reset_sync u_pix_reset (
    .clk       (pix_clk),
    .rst_n     (pix_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(pix_rst_sync_n)
  );

  reset_sync u_pix_reset_hclk (
    .clk       (hclk),
    .rst_n     (pix_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(pix_rst_in_hclk_n)
  );

  reset_sync u_hresetn_pix (
    .clk       (pix_clk),
    .rst_n     (hresetn),
    .test_mode (test_mode),
    .rst_sync_n(hresetn_in_pix_n)
  );

  // settings and status
  logic        settings_load;
  logic        active_enable;
  logic        active_map_bank;
  logic [10:0] active_width;
  logic [9:0]  active_height;
  logic [7:0]  active_tile;
  logic [3:0]  active_noise_shift;
  logic [7:0]  active_gain [16];
  logic [7:0]  proc_tile;
  logic        proc_map_bank;
  logic        settings_settled;
  logic        event_overflow;
  logic        event_frame_error;
  logic        event_frame_done;
  logic        busy;

  logic        coef_select;
  logic        coef_write;
  logic [3:0]  coef_mask;
  logic [7:0]  coef_address;
  logic [31:0] coef_write_data;
  logic [31:0] coef_read_data;

  ahb_regs u_ahb_regs (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .pix_rst_in_hclk_n (pix_rst_in_hclk_n),
    .scan_en           (scan_en),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .irq               (irq),
    .coef_select       (coef_select),
    .coef_write        (coef_write),
    .coef_mask         (coef_mask),
    .coef_address      (coef_address),
    .coef_write_data   (coef_write_data),
    .coef_read_data    (coef_read_data),
    .pix_clk           (pix_clk),
    .pix_rst_sync_n    (pix_rst_sync_n),
    .hresetn_in_pix_n  (hresetn_in_pix_n),
    .settings_load     (settings_load),
    .active_enable     (active_enable),
    .active_map_bank   (active_map_bank),
    .active_width      (active_width),
    .active_height     (active_height),
    .active_tile       (active_tile),
    .active_noise_shift(active_noise_shift),
    .active_gain       (active_gain),
    .proc_tile         (proc_tile),
    .proc_map_bank     (proc_map_bank),
    .settings_settled  (settings_settled),
    .event_overflow    (event_overflow),
    .event_frame_error (event_frame_error),
    .event_frame_done  (event_frame_done),
    .busy              (busy)
  );

  // frame sequencing and line buffer
  logic [5:0]      buffer_count;
  logic            prep_done;
  logic [2:0]      read_enable;
  logic [8:0]      read_address;
  logic [2:0]      capture_enable;
  logic [2:0][2:0] write_enable;
  logic [3:0]      write_mask;
  logic [8:0]      write_address;
  logic [11:0]     write_data;
  logic            column_enable;
  logic [2:0]      column_bank;
  logic [6:0][6:0] row_select;
  logic            window_load;
  logic            window_restart;
  logic            window_replicate;
  logic            window_issue;
  logic            window_line_first;
  logic            window_frame_first;

  frame_control u_frame_control (
    .clk               (pix_clk),
    .rst_n             (pix_rst_sync_n),
    .pix_in_valid      (pix_in_valid),
    .pix_in_data       (pix_in_data),
    .pix_in_frame_start(pix_in_frame_start),
    .pix_in_line_start (pix_in_line_start),
    .settings_load     (settings_load),
    .active_enable     (active_enable),
    .active_width      (active_width),
    .active_height     (active_height),
    .buffer_count      (buffer_count),
    .output_valid      (pix_out_valid),
    .prep_done         (prep_done),
    .event_frame_error (event_frame_error),
    .event_frame_done  (event_frame_done),
    .busy              (busy),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .capture_enable    (capture_enable),
    .write_enable      (write_enable),
    .write_mask        (write_mask),
    .write_address     (write_address),
    .write_data        (write_data),
    .column_enable     (column_enable),
    .column_bank       (column_bank),
    .row_select        (row_select),
    .window_load       (window_load),
    .window_restart    (window_restart),
    .window_replicate  (window_replicate),
    .window_issue      (window_issue),
    .window_line_first (window_line_first),
    .window_frame_first(window_frame_first)
  );

  logic [11:0] column [7];

  line_buffer u_line_buffer (
    .clk           (pix_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .capture_enable(capture_enable),
    .write_enable  (write_enable),
    .write_mask    (write_mask),
    .write_address (write_address),
    .write_data    (write_data),
    .column_enable (column_enable),
    .column_bank   (column_bank),
    .row_select    (row_select),
    .column        (column)
  );

  logic [11:0] win [7][7];
  logic        win_valid;
  logic        win_frame_first;
  logic        win_line_first;

  window u_window (
    .clk            (pix_clk),
    .rst_n          (pix_rst_sync_n),
    .scan_en        (scan_en),
    .column         (column),
    .load           (window_load),
    .restart        (window_restart),
    .replicate      (window_replicate),
    .issue          (window_issue),
    .line_first     (window_line_first),
    .frame_first    (window_frame_first),
    .win            (win),
    .win_valid      (win_valid),
    .win_frame_first(win_frame_first),
    .win_line_first (win_line_first)
  );

  // weights
  logic signed [7:0] weight [BASIS_COUNT];

  coef_interp #(
    .BASIS_COUNT(BASIS_COUNT)
  ) u_coef_interp (
    .pix_clk         (pix_clk),
    .pix_rst_sync_n  (pix_rst_sync_n),
    .scan_en         (scan_en),
    .proc_tile       (proc_tile),
    .proc_map_bank   (proc_map_bank),
    .settings_settled(settings_settled),
    .win_valid       (win_valid),
    .win_line_first  (win_line_first),
    .weight          (weight),
    .prep_done       (prep_done),
    .hclk            (hclk),
    .coef_select     (coef_select),
    .coef_write      (coef_write),
    .coef_mask       (coef_mask),
    .coef_address    (coef_address),
    .coef_write_data (coef_write_data),
    .coef_read_data  (coef_read_data)
  );

  // basis convolvers, weighted sum and limiter
  logic [9:4]               stage_valid;
  logic signed [12:0]       conv [BASIS_COUNT];
  logic signed [15:0]       correction;

  for (genvar k = 0; k < BASIS_COUNT; k++) begin : basis
    basis_conv #(
      .BASIS(k)
    ) u_basis_conv (
      .clk    (pix_clk),
      .scan_en(scan_en),
      .enable ({stage_valid[6:4], win_valid}),
      .win    (win),
      .conv   (conv[k])
    );
  end

  weighted_sum #(
    .BASIS_COUNT(BASIS_COUNT)
  ) u_weighted_sum (
    .clk       (pix_clk),
    .scan_en   (scan_en),
    .enable    (stage_valid[9:7]),
    .conv      (conv),
    .weight    (weight),
    .correction(correction)
  );

  logic        limited_valid;
  logic [11:0] limited_data;
  logic        limited_frame_first;
  logic        limited_line_first;

  limiter u_limiter (
    .clk            (pix_clk),
    .rst_n          (pix_rst_sync_n),
    .scan_en        (scan_en),
    .win            (win),
    .win_valid      (win_valid),
    .win_frame_first(win_frame_first),
    .win_line_first (win_line_first),
    .correction     (correction),
    .noise_shift    (active_noise_shift),
    .gain           (active_gain),
    .stage_valid    (stage_valid),
    .out_valid      (limited_valid),
    .out_data       (limited_data),
    .out_frame_first(limited_frame_first),
    .out_line_first (limited_line_first)
  );

  // output
  output_stage u_output_stage (
    .clk                (pix_clk),
    .rst_n              (pix_rst_sync_n),
    .scan_en            (scan_en),
    .in_valid           (limited_valid),
    .in_data            (limited_data),
    .in_frame_first     (limited_frame_first),
    .in_line_first      (limited_line_first),
    .pix_out_valid      (pix_out_valid),
    .pix_out_data       (pix_out_data),
    .pix_out_frame_start(pix_out_frame_start),
    .pix_out_line_start (pix_out_line_start),
    .pix_out_ready      (pix_out_ready),
    .buffer_count       (buffer_count),
    .event_overflow     (event_overflow)
  );

endmodule
