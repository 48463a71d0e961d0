module ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        pix_rst_in_hclk_n,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  output logic        coef_select,
  output logic        coef_write,
  output logic [3:0]  coef_mask,
  output logic [7:0]  coef_address,
  output logic [31:0] coef_write_data,
  input  logic [31:0] coef_read_data,

  input  logic        pix_clk,
  input  logic        pix_rst_sync_n,
  input  logic        hresetn_in_pix_n,
  input  logic        settings_load,
  output logic        active_enable,
  output logic        active_map_bank,
  output logic [10:0] active_width,
  output logic [9:0]  active_height,
  output logic [7:0]  active_tile,
  output logic [3:0]  active_noise_shift,
  output logic [7:0]  active_gain [16],
  output logic [7:0]  proc_tile,
  output logic        proc_map_bank,
  output logic        settings_settled,
  input  logic        event_overflow,
  input  logic        event_frame_error,
  input  logic        event_frame_done,
  input  logic        busy
);

  localparam logic [3:0] INDEX_CTRL = 4'd0;
  localparam logic [3:0] INDEX_COMMIT = 4'd1;
  localparam logic [3:0] INDEX_STATUS = 4'd2;
  localparam logic [3:0] INDEX_IRQ_ENABLE = 4'd3;
  localparam logic [3:0] INDEX_FRAME_SIZE = 4'd4;
  localparam logic [3:0] INDEX_TILE = 4'd5;
  localparam logic [3:0] INDEX_LIMIT = 4'd6;
  localparam logic [3:0] INDEX_UNMAPPED = 4'd7;
  localparam logic [3:0] INDEX_GAIN = 4'd8;
  localparam logic [3:0] INDEX_FRAME_COUNT = 4'd12;

  localparam logic [10:0] RESET_WIDTH = 11'd1280;
  localparam logic [9:0] RESET_HEIGHT = 10'd800;
  localparam logic [7:0] RESET_TILE = 8'd128;
  localparam logic [31:0] RESET_GAIN = 32'h8080_8080;

  // hclk cycles from a pixel event to its sticky bit, worst case over both clocks
  localparam int STATUS_LATENCY = 40;

  logic        transfer;
  logic [3:0]  address_index;
  logic        register_space;
  logic        coef_space;
  logic        register_mapped;
  logic        access_error;
  logic        register_access;
  logic        coef_access;

  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        hreadyout_d;
  logic        hresp_d;
  logic [31:0] hrdata_d;
  logic        register_write_q;
  logic        register_read_wait_q;
  logic [3:0]  data_index_q;
  logic        coef_read_wait_q;
  logic        coef_write_q;
  logic        coef_read_deferred_q;
  logic [7:0]  coef_address_q;
  logic [3:0]  read_index;
  logic [31:0] read_value;

  logic        write_ctrl;
  logic        write_commit;
  logic        write_status;
  logic        write_irq_enable;
  logic        write_frame_size;
  logic        write_tile;
  logic        write_limit;
  logic [3:0]  write_gain;

  logic        enable_q;
  logic        map_bank_q;
  logic [10:0] width_q;
  logic [9:0]  height_q;
  logic [7:0]  tile_q;
  logic [3:0]  noise_shift_q;
  logic [31:0] gain_q [4];
  logic [2:0]  irq_enable_q;
  logic [2:0]  sticky_q;
  logic        irq_q;
  logic [31:0] frame_count_q;
  logic        busy_seen;

  logic        frame_size_clk;
  logic        tile_clk;
  logic        limit_clk;
  logic [3:0]  gain_clk;
  logic        frame_count_clk;

  logic        hresetn_seen_n;
  logic        bus_clear;
  logic        pix_reset_seen_q;
  logic        both_resets_q;
  logic        commit_request_q;
  logic        commit_ack_seen;
  logic        pending;
  logic        commit_accept;
  logic        snapshot_clear;
  logic        snapshot_clk;
  logic        snapshot_enable;
  logic        snapshot_map_bank;
  logic [10:0] snapshot_width;
  logic [9:0]  snapshot_height;
  logic [7:0]  snapshot_tile;
  logic [3:0]  snapshot_noise_shift;
  logic [31:0] snapshot_gain [4];

  logic        commit_request_sync;
  logic        commit_request_seen;
  logic        reset_load_q;
  logic        armed_q;
  logic        processing_pending_q;
  logic        commit_ack_q;
  logic        delay_active_q;
  logic [3:0]  delay_count_q;
  logic        settled_q;
  logic        frame_load;
  logic        delay_end;
  logic        processing_load;
  logic        frame_clk;
  logic        processing_clk;

  logic [2:0]  pixel_event;
  logic [2:0]  pixel_event_q;
  logic [2:0]  status_set;

  // hresetn as the registers behind a commit see it
  // Every register that feeds the commit request or the snapshot (the write decode, the staged
  // settings, coefficient port 0 and the snapshot clear) takes hresetn as a synchronous clear from
  // this two-stage sample, so an asynchronous assertion changes none of them between hclk edges and
  // all of them take it at the same edge. The release passes at once, so the address phase at h1 is
  // still taken.
  bit_sync u_hresetn_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (hresetn),
    .q     (hresetn_seen_n)
  );

  assign bus_clear = !hresetn_seen_n & !hresetn;

  // address phase decode
  assign transfer = hsel & hready & htrans[1];
  assign address_index = haddr[5:2];
  assign register_space = (haddr[11:6] == 6'd0);
  assign coef_space = (haddr[11:10] == 2'b01);
  assign register_mapped = register_space & (address_index <= INDEX_FRAME_COUNT) & (address_index != INDEX_UNMAPPED);
  assign access_error = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | !(register_mapped | coef_space);
  assign register_access = transfer & !access_error & register_space;
  assign coef_access = transfer & !access_error & coef_space;

  // register read data
  assign read_index = register_read_wait_q ? data_index_q : address_index;

  always_comb begin
    read_value = '0;
    case (read_index)
      INDEX_CTRL: read_value[1:0] = {map_bank_q, enable_q};
      INDEX_COMMIT: read_value[0] = pending;
      INDEX_STATUS: read_value[9:0] = {pending, busy_seen, 5'd0, sticky_q};
      INDEX_IRQ_ENABLE: read_value[2:0] = irq_enable_q;
      INDEX_FRAME_SIZE: read_value = {6'd0, height_q, 5'd0, width_q};
      INDEX_TILE: read_value[7:0] = tile_q;
      INDEX_LIMIT: read_value[3:0] = noise_shift_q;
      INDEX_GAIN: read_value = gain_q[0];
      INDEX_GAIN + 4'd1: read_value = gain_q[1];
      INDEX_GAIN + 4'd2: read_value = gain_q[2];
      INDEX_GAIN + 4'd3: read_value = gain_q[3];
      INDEX_FRAME_COUNT: read_value = frame_count_q;
      default: read_value = '0;
    endcase
  end

  // bus response
  always_comb begin
    hreadyout_d = 1'b1;
    hresp_d = 1'b0;
    hrdata_d = '0;

    if (hresp_q & !hreadyout_q) begin
      hresp_d = 1'b1;
    end

    if (register_read_wait_q) begin
      hrdata_d = read_value;
    end

    if (coef_read_wait_q) begin
      hrdata_d = coef_read_data;
    end

    if (coef_read_deferred_q) begin
      hreadyout_d = 1'b0;
    end

    if (transfer & access_error) begin
      hreadyout_d = 1'b0;
      hresp_d = 1'b1;
    end

    if (register_access & !hwrite) begin
      if (register_write_q) begin
        hreadyout_d = 1'b0;
      end else begin
        hrdata_d = read_value;
      end
    end

    if (coef_access & !hwrite) begin
      hreadyout_d = 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
      register_read_wait_q <= 1'b0;
      coef_read_wait_q <= 1'b0;
    end else begin
      hreadyout_q <= hreadyout_d;
      hresp_q <= hresp_d;
      hrdata_q <= hrdata_d;
      register_read_wait_q <= register_access & !hwrite & register_write_q;
      coef_read_wait_q <= (coef_access & !hwrite & !coef_write_q) | coef_read_deferred_q;
    end
  end

  // the write decode, cleared through the bus-reset sample
  always_ff @(posedge hclk) begin
    if (bus_clear) begin
      register_write_q <= 1'b0;
      data_index_q <= '0;
    end else begin
      register_write_q <= register_access & hwrite;
      if (register_access) begin
        data_index_q <= address_index;
      end
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;
  assign hrdata = hrdata_q;

  // coefficient port 0
  // These flops take the bus-reset sample as a synchronous clear, so an assertion in a write's
  // data phase leaves address and enables stable through the edge that writes.
  always_ff @(posedge hclk) begin
    if (bus_clear) begin
      coef_write_q <= 1'b0;
      coef_read_deferred_q <= 1'b0;
      coef_address_q <= '0;
    end else begin
      coef_write_q <= coef_access & hwrite;
      coef_read_deferred_q <= coef_access & !hwrite & coef_write_q;
      if (coef_access) begin
        coef_address_q <= haddr[9:2];
      end
    end
  end

  // a read goes to the macro in its own address phase unless a write holds the port
  assign coef_select = coef_write_q | coef_read_deferred_q | (coef_access & !hwrite);
  assign coef_write = coef_write_q;
  assign coef_address = (coef_write_q | coef_read_deferred_q) ? coef_address_q : haddr[9:2];
  assign coef_mask = 4'b1111;
  assign coef_write_data = hwdata;

  // register writes
  assign write_ctrl = register_write_q & (data_index_q == INDEX_CTRL);
  assign write_commit = register_write_q & (data_index_q == INDEX_COMMIT);
  assign write_status = register_write_q & (data_index_q == INDEX_STATUS);
  assign write_irq_enable = register_write_q & (data_index_q == INDEX_IRQ_ENABLE);
  assign write_frame_size = register_write_q & (data_index_q == INDEX_FRAME_SIZE);
  assign write_tile = register_write_q & (data_index_q == INDEX_TILE);
  assign write_limit = register_write_q & (data_index_q == INDEX_LIMIT);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_enable_q <= '0;
    end else if (write_irq_enable) begin
      irq_enable_q <= hwdata[2:0];
    end
  end

  // staged settings, read by the snapshot: cleared through the bus-reset sample
  always_ff @(posedge hclk) begin
    if (bus_clear) begin
      enable_q <= 1'b0;
      map_bank_q <= 1'b0;
    end else if (write_ctrl) begin
      enable_q <= hwdata[0];
      map_bank_q <= hwdata[1];
    end
  end

  // The gates also open while the bus-reset sample clears, so their flops see a clock edge in reset.
  clock_gate u_frame_size_gate (
    .clk     (hclk),
    .enable  (write_frame_size | bus_clear),
    .scan_en (scan_en),
    .gclk    (frame_size_clk)
  );

  always_ff @(posedge frame_size_clk) begin
    if (bus_clear) begin
      width_q <= RESET_WIDTH;
      height_q <= RESET_HEIGHT;
    end else begin
      width_q <= hwdata[10:0];
      height_q <= hwdata[25:16];
    end
  end

  clock_gate u_tile_gate (
    .clk     (hclk),
    .enable  (write_tile | bus_clear),
    .scan_en (scan_en),
    .gclk    (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    if (bus_clear) begin
      tile_q <= RESET_TILE;
    end else begin
      tile_q <= hwdata[7:0];
    end
  end

  clock_gate u_limit_gate (
    .clk     (hclk),
    .enable  (write_limit | bus_clear),
    .scan_en (scan_en),
    .gclk    (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    if (bus_clear) begin
      noise_shift_q <= '0;
    end else begin
      noise_shift_q <= hwdata[3:0];
    end
  end

  for (genvar word = 0; word < 4; word++) begin : gen_gain
    assign write_gain[word] = register_write_q & (data_index_q == INDEX_GAIN + 4'(word));

    clock_gate u_gain_gate (
      .clk     (hclk),
      .enable  (write_gain[word] | bus_clear),
      .scan_en (scan_en),
      .gclk    (gain_clk[word])
    );

    logic [31:0] gain_word_q;

    always_ff @(posedge gain_clk[word]) begin
      if (bus_clear) begin
        gain_word_q <= RESET_GAIN;
      end else begin
        gain_word_q <= hwdata;
      end
    end

    assign gain_q[word] = gain_word_q;
  end

  // status, interrupt and frame count
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      sticky_q <= '0;
      irq_q <= 1'b0;
    end else begin
      sticky_q <= status_set | (sticky_q & ~({3{write_status}} & hwdata[2:0]));
      irq_q <= |(sticky_q & irq_enable_q);
    end
  end

  assign irq = irq_q;

  clock_gate u_frame_count_gate (
    .clk     (hclk),
    .enable  (status_set[2] | !hresetn),
    .scan_en (scan_en),
    .gclk    (frame_count_clk)
  );

  always_ff @(posedge frame_count_clk or negedge hresetn) begin
    if (!hresetn) begin
      frame_count_q <= '0;
    end else begin
      frame_count_q <= frame_count_q + 32'd1;
    end
  end

  bit_sync u_busy_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (busy),
    .q     (busy_seen)
  );

  // commit request, hclk half
  // A pixel reset sets the request, so the load at e3 runs as an ordinary commit. The request
  // takes the pixel reset from a register that samples its hclk copy, and the acknowledge's
  // synchronizer has no reset, so pending, the request and the snapshot change only at hclk edges:
  // a COMMIT that ends as either reset is asserted is taken whole or refused.
  always_ff @(posedge hclk) begin
    pix_reset_seen_q <= !pix_rst_in_hclk_n;
  end

  assign pending = commit_request_q | commit_ack_seen | pix_reset_seen_q;
  assign commit_accept = write_commit & hwdata[0] & !pending & !bus_clear;

  always_ff @(posedge hclk) begin
    if (pix_reset_seen_q) begin
      commit_request_q <= 1'b1;
    end else if (commit_accept) begin
      commit_request_q <= 1'b1;
    end else if (commit_ack_seen) begin
      commit_request_q <= 1'b0;
    end
  end

  bit_sync u_commit_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (commit_ack_q),
    .q     (commit_ack_seen)
  );

  // snapshot
  // hresetn clears the snapshot only while no load can read it: no commit pending, or both resets
  // held together (the pixel domain's load at e3 then takes the reset values). Both count as held
  // only when the bus-reset sample and the pixel reset's hclk copy were asserted at the last hclk
  // edge and still are. An hresetn asserted after the pixel reset's release is sampled no earlier
  // than the second edge after it, when the copy, released from the second or third edge, has at
  // most one edge left; the both-resets row asserts hresetn 4 hclk cycles before the release, so
  // the snapshot is cleared at the fourth edge, before the release. Once set, both_resets_q can
  // fall only at an edge or with hresetn's synchronous release.
  always_ff @(posedge hclk) begin
    both_resets_q <= bus_clear & !pix_rst_in_hclk_n;
  end

  assign snapshot_clear = bus_clear & (!pending | (both_resets_q & !pix_rst_in_hclk_n));

  clock_gate u_snapshot_gate (
    .clk     (hclk),
    .enable  (commit_accept | snapshot_clear),
    .scan_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (snapshot_clear) begin
      snapshot_enable <= 1'b0;
      snapshot_map_bank <= 1'b0;
      snapshot_width <= RESET_WIDTH;
      snapshot_height <= RESET_HEIGHT;
      snapshot_tile <= RESET_TILE;
      snapshot_noise_shift <= '0;
      for (int word = 0; word < 4; word++) begin
        snapshot_gain[word] <= RESET_GAIN;
      end
    end else begin
      snapshot_enable <= enable_q;
      snapshot_map_bank <= map_bank_q;
      snapshot_width <= width_q;
      snapshot_height <= height_q;
      snapshot_tile <= tile_q;
      snapshot_noise_shift <= noise_shift_q;
      for (int word = 0; word < 4; word++) begin
        snapshot_gain[word] <= gain_q[word];
      end
    end
  end

  // commit request, pixel half
  bit_sync u_commit_request_sync (
    .clk   (pix_clk),
    .rst_n (pix_rst_sync_n),
    .d     (commit_request_q),
    .q     (commit_request_sync)
  );

  // The pixel inputs reach frame_control one clock after the pins (the pin stage), so the request
  // is taken one clock later too: a COMMIT then loads at the same frame start, counted at the pins,
  // as without the stage.
  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      commit_request_seen <= 1'b0;
    end else begin
      commit_request_seen <= commit_request_sync;
    end
  end

  assign frame_load = reset_load_q | (settings_load & armed_q);
  assign delay_end = delay_active_q & (delay_count_q == 4'd15);
  assign processing_load = delay_end & processing_pending_q;

  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      reset_load_q <= 1'b1;
      armed_q <= 1'b0;
      processing_pending_q <= 1'b1;
      commit_ack_q <= 1'b0;
      delay_active_q <= 1'b0;
      delay_count_q <= '0;
      settled_q <= 1'b0;
    end else begin
      reset_load_q <= 1'b0;

      if (frame_load) begin
        armed_q <= 1'b0;
      end else if (commit_request_seen & !commit_ack_q & !processing_pending_q) begin
        armed_q <= 1'b1;
      end

      if (frame_load) begin
        processing_pending_q <= 1'b1;
      end else if (processing_load) begin
        processing_pending_q <= 1'b0;
      end

      commit_ack_q <= (processing_load | commit_ack_q) & commit_request_seen;

      if (reset_load_q | settings_load) begin
        delay_active_q <= 1'b1;
        delay_count_q <= '0;
      end else if (delay_active_q) begin
        delay_count_q <= delay_count_q + 4'd1;
        if (delay_end) begin
          delay_active_q <= 1'b0;
        end
      end

      settled_q <= delay_end;
    end
  end

  assign settings_settled = settled_q;

  // frame group
  clock_gate u_frame_gate (
    .clk     (pix_clk),
    .enable  (frame_load),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      active_enable <= 1'b0;
      active_map_bank <= 1'b0;
      active_width <= RESET_WIDTH;
      active_height <= RESET_HEIGHT;
      active_tile <= RESET_TILE;
    end else begin
      active_enable <= snapshot_enable;
      active_map_bank <= snapshot_map_bank;
      active_width <= snapshot_width;
      active_height <= snapshot_height;
      active_tile <= snapshot_tile;
    end
  end

  // processing group, 16 clocks after the frame group
  clock_gate u_processing_gate (
    .clk     (pix_clk),
    .enable  (processing_load),
    .scan_en (scan_en),
    .gclk    (processing_clk)
  );

  always_ff @(posedge processing_clk) begin
    proc_tile <= active_tile;
    proc_map_bank <= active_map_bank;
    active_noise_shift <= snapshot_noise_shift;
    for (int index = 0; index < 16; index++) begin
      active_gain[index] <= snapshot_gain[index / 4][8 * (index % 4) +: 8];
    end
  end

  // status events
  // The events are decoded from registers that the pixel reset clears asynchronously. They pass a
  // register cleared by the same reset before the flags, which hresetn alone resets, so an
  // assertion of the pixel reset can only withdraw an event, never raise one. The register takes
  // no event while the flags are held by hresetn, so the same events as at the flags are discarded
  // after its release.
  assign pixel_event = {event_frame_done, event_frame_error, event_overflow};

  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      pixel_event_q <= '0;
    end else begin
      pixel_event_q <= pixel_event & {3{hresetn_in_pix_n}};
    end
  end

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : gen_status
    logic event_flag_q;
    logic request_q;
    logic ack_seen;
    logic request_seen;
    logic ack_q;
    logic [5:0] wait_q;

    always_ff @(posedge pix_clk or negedge hresetn_in_pix_n) begin
      if (!hresetn_in_pix_n) begin
        event_flag_q <= 1'b0;
        request_q <= 1'b0;
      end else begin
        if (pixel_event_q[bit_index]) begin
          event_flag_q <= 1'b1;
        end else if (!request_q & !ack_seen) begin
          event_flag_q <= 1'b0;
        end

        if (event_flag_q & !request_q & !ack_seen) begin
          request_q <= 1'b1;
        end else if (ack_seen) begin
          request_q <= 1'b0;
        end
      end
    end

    bit_sync u_request_sync (
      .clk   (hclk),
      .rst_n (hresetn),
      .d     (request_q),
      .q     (request_seen)
    );

    always_ff @(posedge hclk or negedge hresetn) begin
      if (!hresetn) begin
        ack_q <= 1'b0;
      end else begin
        ack_q <= request_seen;
      end
    end

    assign status_set[bit_index] = request_seen & !ack_q;

    bit_sync u_ack_sync (
      .clk   (pix_clk),
      .rst_n (hresetn_in_pix_n),
      .d     (ack_q),
      .q     (ack_seen)
    );

    // status latency check
    always_ff @(posedge hclk or negedge hresetn) begin
      if (!hresetn) begin
        wait_q <= '0;
      end else if (status_set[bit_index] | !(event_flag_q | (request_q & !ack_q))) begin
        wait_q <= '0;
      end else begin
        wait_q <= wait_q + 6'd1;
      end
    end

    assert property (@(posedge hclk) disable iff (!hresetn) wait_q < 6'(STATUS_LATENCY))
      else $error("status event %0d not reported within %0d hclk cycles", bit_index, STATUS_LATENCY);
  end

  // snapshot stability check
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge hclk) !$past(pending & pix_rst_in_hclk_n)
                   || $stable({snapshot_enable, snapshot_map_bank, snapshot_width, snapshot_height, snapshot_tile,
                               snapshot_noise_shift, snapshot_gain[0], snapshot_gain[1], snapshot_gain[2], snapshot_gain[3]}))
    else $error("snapshot changed while a commit was pending");
  /* verilator lint_on SYNCASYNCNET */

endmodule
