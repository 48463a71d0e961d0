// Units for the lost-reset proofs, each compared with a copy in which one register has lost its
// reset. The outputs are compared once each reset has been held through an edge of its clock.
// Scan is held off as in functional use.


// frame control behind its reset synchronizer
module formal_frame_control (
  input  logic             pix_clk,
  input  logic             pix_rst_n,
  input  logic             pix_in_valid,
  input  logic [11:0]      pix_in_data,
  input  logic             pix_in_frame_start,
  input  logic             pix_in_line_start,
  input  logic             active_enable,
  input  logic [10:0]      active_width,
  input  logic [9:0]       active_height,
  input  logic [5:0]       buffer_count,
  input  logic             output_valid,
  input  logic             prep_done,
  output logic [255:0]     observed
);

  logic compare;
  logic pix_rst_sync_n;
  logic [255:0] outputs;

  formal_start u_start (
    .pix_clk   (pix_clk),
    .pix_rst_n (pix_rst_n),
    .hclk      (pix_clk),
    .hresetn   (pix_rst_n),
    .compare   (compare)
  );

  reset_sync u_pix_reset (
    .clk        (pix_clk),
    .rst_n      (pix_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (pix_rst_sync_n)
  );

  frame_control u_frame_control (
    .clk               (pix_clk),
    .rst_n             (pix_rst_sync_n),
    .pix_in_valid      (pix_in_valid),
    .pix_in_data       (pix_in_data),
    .pix_in_frame_start(pix_in_frame_start),
    .pix_in_line_start (pix_in_line_start),
    .settings_load     (outputs[0]),
    .active_enable     (active_enable),
    .active_width      (active_width),
    .active_height     (active_height),
    .buffer_count      (buffer_count),
    .output_valid      (output_valid),
    .prep_done         (prep_done),
    .event_frame_error (outputs[1]),
    .event_frame_done  (outputs[2]),
    .busy              (outputs[3]),
    .read_enable       (outputs[6:4]),
    .read_address      (outputs[15:7]),
    .capture_enable    (outputs[18:16]),
    .write_enable      (outputs[27:19]),
    .write_mask        (outputs[31:28]),
    .write_address     (outputs[40:32]),
    .write_data        (outputs[52:41]),
    .column_enable     (outputs[53]),
    .column_bank       (outputs[56:54]),
    .row_select        (outputs[105:57]),
    .window_load       (outputs[106]),
    .window_restart    (outputs[107]),
    .window_replicate  (outputs[108]),
    .window_issue      (outputs[109]),
    .window_line_first (outputs[110]),
    .window_frame_first(outputs[111])
  );

  assign outputs[255:112] = '0;
  assign observed = compare ? outputs : '0;

endmodule

// frame control driving the window, which also takes free column data
module formal_window (
  input  logic             pix_clk,
  input  logic             pix_rst_n,
  input  logic             pix_in_valid,
  input  logic [11:0]      pix_in_data,
  input  logic             pix_in_frame_start,
  input  logic             pix_in_line_start,
  input  logic             active_enable,
  input  logic [10:0]      active_width,
  input  logic [9:0]       active_height,
  input  logic [5:0]       buffer_count,
  input  logic             output_valid,
  input  logic             prep_done,
  input  logic [83:0]      column_data,
  output logic [255:0]     observed,
  output logic [587:0]     observed_window
);

  logic compare;
  logic pix_rst_sync_n;
  logic [255:0] outputs;
  logic [11:0] column [7];
  logic [11:0] win [7][7];
  logic [587:0] window_bits;
  logic line_first;

  formal_start u_start (
    .pix_clk   (pix_clk),
    .pix_rst_n (pix_rst_n),
    .hclk      (pix_clk),
    .hresetn   (pix_rst_n),
    .compare   (compare)
  );

  reset_sync u_pix_reset (
    .clk        (pix_clk),
    .rst_n      (pix_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (pix_rst_sync_n)
  );

  frame_control u_frame_control (
    .clk               (pix_clk),
    .rst_n             (pix_rst_sync_n),
    .pix_in_valid      (pix_in_valid),
    .pix_in_data       (pix_in_data),
    .pix_in_frame_start(pix_in_frame_start),
    .pix_in_line_start (pix_in_line_start),
    .settings_load     (outputs[0]),
    .active_enable     (active_enable),
    .active_width      (active_width),
    .active_height     (active_height),
    .buffer_count      (buffer_count),
    .output_valid      (output_valid),
    .prep_done         (prep_done),
    .event_frame_error (outputs[1]),
    .event_frame_done  (outputs[2]),
    .busy              (outputs[3]),
    .read_enable       (outputs[6:4]),
    .read_address      (outputs[15:7]),
    .capture_enable    (outputs[18:16]),
    .write_enable      (outputs[27:19]),
    .write_mask        (outputs[31:28]),
    .write_address     (outputs[40:32]),
    .write_data        (outputs[52:41]),
    .column_enable     (outputs[53]),
    .column_bank       (outputs[56:54]),
    .row_select        (outputs[105:57]),
    .window_load       (outputs[106]),
    .window_restart    (outputs[107]),
    .window_replicate  (outputs[108]),
    .window_issue      (outputs[109]),
    .window_line_first (outputs[110]),
    .window_frame_first(outputs[111])
  );

  for (genvar row = 0; row < 7; row++) begin : gen_rows
    assign column[row] = column_data[12 * row +: 12];
    for (genvar position = 0; position < 7; position++) begin : gen_positions
      assign window_bits[12 * (7 * row + position) +: 12] = win[row][position];
    end
  end

  window u_window (
    .clk             (pix_clk),
    .rst_n           (pix_rst_sync_n),
    .scan_en         (1'b0),
    .column          (column),
    .load            (outputs[106]),
    .restart         (outputs[107]),
    .replicate       (outputs[108]),
    .issue           (outputs[109]),
    .line_first      (outputs[110]),
    .frame_first     (outputs[111]),
    .win             (win),
    .win_valid       (outputs[112]),
    .win_frame_first (outputs[113]),
    .win_line_first  (line_first)
  );

  // Every reader takes win_line_first only with win_valid, in its logic or its clock gate's enable.
  assign outputs[114] = outputs[112] & line_first;
  assign outputs[255:115] = '0;
  assign observed = compare ? outputs : '0;
  assign observed_window = compare ? window_bits : '0;

endmodule

// register file and frame control with the three reset synchronizers of the block
module formal_settings (
  input  logic             pix_clk,
  input  logic             pix_rst_n,
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             hsel,
  input  logic [11:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  input  logic [31:0]      coef_read_data,
  input  logic             event_overflow,
  input  logic             pix_in_valid,
  input  logic [11:0]      pix_in_data,
  input  logic             pix_in_frame_start,
  input  logic             pix_in_line_start,
  input  logic [5:0]       buffer_count,
  input  logic             output_valid,
  input  logic             prep_done,
  output logic [255:0]     observed,
  output logic [255:0]     observed_settings
);

  logic compare;
  logic pix_rst_sync_n;
  logic pix_rst_in_hclk_n;
  logic hresetn_in_pix_n;
  logic [255:0] outputs;
  logic [255:0] settings;
  logic active_enable;
  logic [10:0] active_width;
  logic [9:0] active_height;
  logic [7:0] active_gain [16];
  logic settings_load;
  logic event_frame_error;
  logic event_frame_done;
  logic busy;

  formal_start u_start (
    .pix_clk   (pix_clk),
    .pix_rst_n (pix_rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .compare   (compare)
  );

  reset_sync u_pix_reset (
    .clk        (pix_clk),
    .rst_n      (pix_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (pix_rst_sync_n)
  );

  reset_sync u_pix_reset_hclk (
    .clk        (hclk),
    .rst_n      (pix_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (pix_rst_in_hclk_n)
  );

  reset_sync u_hresetn_pix (
    .clk        (pix_clk),
    .rst_n      (hresetn),
    .test_mode  (1'b0),
    .rst_sync_n (hresetn_in_pix_n)
  );

  ahb_regs u_ahb_regs (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .pix_rst_in_hclk_n (pix_rst_in_hclk_n),
    .scan_en           (1'b0),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (settings[0]),
    .hresp             (settings[1]),
    .hrdata            (settings[33:2]),
    .irq               (settings[34]),
    .coef_select       (settings[35]),
    .coef_write        (settings[36]),
    .coef_mask         (settings[40:37]),
    .coef_address      (settings[48:41]),
    .coef_write_data   (settings[80:49]),
    .coef_read_data    (coef_read_data),
    .pix_clk           (pix_clk),
    .pix_rst_sync_n    (pix_rst_sync_n),
    .hresetn_in_pix_n  (hresetn_in_pix_n),
    .settings_load     (settings_load),
    .active_enable     (active_enable),
    .active_map_bank   (settings[81]),
    .active_width      (active_width),
    .active_height     (active_height),
    .active_tile       (settings[89:82]),
    .active_noise_shift(settings[93:90]),
    .active_gain       (active_gain),
    .proc_tile         (settings[101:94]),
    .proc_map_bank     (settings[102]),
    .settings_settled  (settings[103]),
    .event_overflow    (event_overflow),
    .event_frame_error (event_frame_error),
    .event_frame_done  (event_frame_done),
    .busy              (busy)
  );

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
    .output_valid      (output_valid),
    .prep_done         (prep_done),
    .event_frame_error (event_frame_error),
    .event_frame_done  (event_frame_done),
    .busy              (busy),
    .read_enable       (outputs[6:4]),
    .read_address      (outputs[15:7]),
    .capture_enable    (outputs[18:16]),
    .write_enable      (outputs[27:19]),
    .write_mask        (outputs[31:28]),
    .write_address     (outputs[40:32]),
    .write_data        (outputs[52:41]),
    .column_enable     (outputs[53]),
    .column_bank       (outputs[56:54]),
    .row_select        (outputs[105:57]),
    .window_load       (outputs[106]),
    .window_restart    (outputs[107]),
    .window_replicate  (outputs[108]),
    .window_issue      (outputs[109]),
    .window_line_first (outputs[110]),
    .window_frame_first(outputs[111])
  );

  for (genvar index = 0; index < 16; index++) begin : gen_gain
    assign settings[104 + 8 * index +: 8] = active_gain[index];
  end

  assign settings[255:232] = {3'd0, active_width, active_height};
  assign outputs[3:0] = {busy, event_frame_done, event_frame_error, settings_load};
  assign outputs[255:112] = '0;
  assign observed = compare ? outputs : '0;
  assign observed_settings = compare ? settings : '0;

endmodule

// coefficient interpolator behind its reset synchronizer, with free window and settings inputs
// The macro is cut out: its inputs are compared as outputs, and both copies read the same data.
module formal_interp (
  input  logic             pix_clk,
  input  logic             pix_rst_n,
  input  logic             hclk,
  input  logic [7:0]       proc_tile,
  input  logic             proc_map_bank,
  input  logic             settings_settled,
  input  logic             win_valid,
  input  logic             win_line_first,
  input  logic             coef_select,
  input  logic             coef_write,
  input  logic [3:0]       coef_mask,
  input  logic [7:0]       coef_address,
  input  logic [31:0]      coef_write_data,
  output logic [63:0]      observed
);

  logic compare;
  logic pix_rst_sync_n;
  logic [63:0] outputs;
  logic signed [7:0] weight [3];

  formal_start u_start (
    .pix_clk   (pix_clk),
    .pix_rst_n (pix_rst_n),
    .hclk      (pix_clk),
    .hresetn   (pix_rst_n),
    .compare   (compare)
  );

  reset_sync u_pix_reset (
    .clk        (pix_clk),
    .rst_n      (pix_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (pix_rst_sync_n)
  );

  coef_interp u_coef_interp (
    .pix_clk          (pix_clk),
    .pix_rst_sync_n   (pix_rst_sync_n),
    .scan_en          (1'b0),
    .proc_tile        (proc_tile),
    .proc_map_bank    (proc_map_bank),
    .settings_settled (settings_settled),
    .win_valid        (win_valid),
    .win_line_first   (win_line_first),
    .weight           (weight),
    .prep_done        (outputs[24]),
    .hclk             (hclk),
    .coef_select      (coef_select),
    .coef_write       (coef_write),
    .coef_mask        (coef_mask),
    .coef_address     (coef_address),
    .coef_write_data  (coef_write_data),
    .coef_read_data   (outputs[56:25])
  );

  assign outputs[23:0] = {weight[2], weight[1], weight[0]};
  assign outputs[63:57] = '0;
  assign observed = compare ? outputs : '0;

endmodule
