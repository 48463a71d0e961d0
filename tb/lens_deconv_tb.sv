`timescale 1ns / 1ps

module lens_deconv_tb;

  import lens_pkg::*;
  import lens_deconv_model_pkg::*;

  // clocks and resets
  real pix_period = 12.5;
  real hclk_half = 10.0;
  real hclk_nudge = 0.0;
  logic pix_clk = 0;
  logic hclk = 0;
  logic pix_rst_n = 0;
  logic hresetn = 0;

  // ports
  logic pix_in_valid = 0;
  logic [11:0] pix_in_data = 0;
  logic pix_in_frame_start = 0;
  logic pix_in_line_start = 0;
  logic pix_out_valid;
  logic [11:0] pix_out_data;
  logic pix_out_frame_start;
  logic pix_out_line_start;
  logic pix_out_ready = 1;
  logic hsel = 0;
  logic [11:0] haddr = 0;
  logic [1:0] htrans = 0;
  logic hwrite = 0;
  logic [2:0] hsize = 0;
  logic [31:0] hwdata = 0;
  logic hready = 1;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic irq;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  lens_deconv dut (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .pix_in_valid(pix_in_valid),
    .pix_in_data(pix_in_data),
    .pix_in_frame_start(pix_in_frame_start),
    .pix_in_line_start(pix_in_line_start),
    .pix_out_valid(pix_out_valid),
    .pix_out_data(pix_out_data),
    .pix_out_frame_start(pix_out_frame_start),
    .pix_out_line_start(pix_out_line_start),
    .pix_out_ready(pix_out_ready),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // error log
  int errors = 0;
  int errors_shown = 40;
  string test_name = "workload";
  string phase = "start";

  function automatic void fail(string text);
    errors++;
    if (errors <= errors_shown) $display("ERROR %0.2f ns [%s] %s", $realtime, phase, text);
  endfunction

  function automatic int range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // An armed pixel reset falls in the same step as the next rising edge, before it.
  bit pixel_reset_at_edge = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", pix_period)) pix_period = 12.5;
    forever begin
      #(pix_period / 2.0);
      if (!pix_clk && pixel_reset_at_edge) begin
        pix_rst_n = 0;
        pixel_reset_at_edge = 0;
      end
      pix_clk = ~pix_clk;
    end
  end

  // a nudge delays one hclk cycle to move its phase against pix_clk
  // An armed bus reset falls in the same step as the next rising edge, before it.
  bit bus_reset_at_edge = 0;

  initial begin
    forever begin
      #(hclk_half);
      if (bus_reset_at_edge) begin
        hresetn = 0;
        bus_reset_at_edge = 0;
      end
      hclk = 1;
      #(hclk_half);
      hclk = 0;
      if (hclk_nudge != 0.0) begin
        #(hclk_nudge);
        hclk_nudge = 0.0;
      end
    end
  end

  longint pix_edge = 0;

  always @(posedge pix_clk) pix_edge <= pix_edge + 1;

  // hclk edges, with the pix_clk edge count seen at each
  longint hclk_edge = 0;
  longint pix_edge_at_hclk = 0;

  always @(posedge hclk) begin
    hclk_edge <= hclk_edge + 1;
    pix_edge_at_hclk <= pix_edge;
  end

  // the hclk edge after which irq was first seen high
  bit irq_watch = 0;
  longint irq_rise = -1;

  always @(posedge hclk) if (irq_watch && irq_rise < 0 && irq === 1'b1) irq_rise = hclk_edge;

  // reference model state
  lens_map coef = new();
  lens_sequencer seq = new(coef);
  lens_settings staged = new();
  logic [2:0] irq_enable = 0;

  // pixel stimulus and output checker

  typedef struct packed {
    logic valid;
    logic [11:0] data;
    logic frame_start;
    logic line_start;
    logic ready;
  } beat_t;

  beat_t stim[$];
  longint stim_pushed = 0;
  longint stim_popped = 0;
  longint work_first = 0;
  longint work_base = -1;
  beat_t work[$];
  int work_line[$];
  logic idle_ready = 1;

  bit pix_checks = 0;
  int reset_negedges = 0;
  int occupancy = 0;
  bit transfer_next = 0;
  bit held = 0;
  logic [13:0] held_value = 0;
  int lost = 0;
  int lost_mark = 0;
  longint last_loss_edge = -1;
  lens_output_t lost_items[$];
  int transfers = 0;
  int frames_done = 0;
  int frames_done_mark = 0;
  int frames_done_bus = 0;
  longint last_pixel_edge = -1;
  int frame_errors_mark = 0;
  int ambiguities_seen = 0;
  int errors_seen = 0;
  longint bus_quiet_until = -1;
  logic [2:0] status_either = 0;
  longint last_ready_low = -1000;
  int line_period = 0;
  bit free_output = 0;
  bit capture_on = 0;
  logic [13:0] captured[$];

  // per output line statistics
  int line_frame = -1;
  int line_y = -1;
  int line_width = 0;
  longint line_first = 0;
  longint line_last = 0;
  int line_count = 0;
  bit line_ready_low = 0;
  bit collect_figures = 0;
  real min_pixels_per_clock = 1.0e9;
  longint max_latency_excess = -1000000;
  int figure_lines = 0;

  function automatic void finish_line();
    if (line_frame < 0) return;
    if (line_count == line_width && !line_ready_low) begin
      if (line_last - line_first + 1 != line_count)
        fail($sformatf("output line %0d of frame %0d took %0d clocks for %0d pixels with ready high", line_y,
                       line_frame, line_last - line_first + 1, line_count));
    end
    if (collect_figures) begin
      real ratio = real'(line_count) / real'(line_last - line_first + 1);
      if (ratio < min_pixels_per_clock) min_pixels_per_clock = ratio;
      figure_lines++;
    end
    line_frame = -1;
  endfunction

  function automatic void take_transfer(longint cycle);
    lens_output_t item;
    longint latency;
    if (seq.issued.size() == 0) return;
    item = seq.issued.pop_front();
    if (occupancy > 0) occupancy--;
    transfers++;

    if (item.frame != line_frame || item.y != line_y) begin
      finish_line();
      line_frame = item.frame;
      line_y = item.y;
      line_width = item.width;
      line_first = cycle;
      line_count = 0;
      line_ready_low = last_ready_low >= cycle - 48;
    end
    line_last = cycle;
    line_count++;
    if (last_ready_low >= line_first - 48) line_ready_low = 1;
    if (item.x == item.width - 1) finish_line();

    latency = cycle - item.input_cycle;
    if (collect_figures && latency - 3 * 1600 > max_latency_excess) max_latency_excess = latency - 3 * 1600;
    if (line_period > 0 && last_ready_low < item.input_cycle) begin
      if (item.kind == KIND_END_OF_FRAME && latency >= 3 * line_period)
        fail($sformatf("end-of-frame pixel (%0d, %0d) took %0d clocks, three lines are %0d", item.x, item.y,
                       latency, 3 * line_period));
      if (latency > 3 * line_period + 24)
        fail($sformatf("pixel (%0d, %0d) latency %0d over 3 L + 24", item.x, item.y, latency));
    end

    if (item.last) begin
      if (item.optional) fail($sformatf("frame %0d ended early but its last pixel was sent", item.frame));
      else begin
        frames_done++;
        last_pixel_edge = cycle;
        if (cycle - PIPELINE_EDGES - 1 <= bus_quiet_until) begin
          frames_done_mark++;
          frames_done_bus++;
        end
      end
    end
  endfunction

  function automatic void produce(longint cycle);
    int index;
    if (seq.known_issue.size() == 0) return;
    if (seq.known_issue[0] + PIPELINE_EDGES < cycle) fail("model: a pixel missed its production cycle");
    if (seq.known_issue[0] + PIPELINE_EDGES != cycle) return;
    void'(seq.known_issue.pop_front());
    index = occupancy;
    while (index < seq.issued.size() && seq.issued[index].kind == KIND_END_OF_FRAME) index++;
    if (index >= seq.issued.size() || seq.issued[index].issue + PIPELINE_EDGES != cycle) begin
      fail("model: produced pixel not found");
      return;
    end
    if (index != occupancy) begin
      for (int j = index - 1; j >= occupancy; j--) begin
        if (!seq.issued[j].optional)
          fail($sformatf("bench: pixel (%0d, %0d) produced while end-of-frame pixel (%0d, %0d) is owed",
                         seq.issued[index].x, seq.issued[index].y, seq.issued[j].x, seq.issued[j].y));
        seq.issued.delete(j);
      end
      index = occupancy;
    end
    if (occupancy >= BUFFER_DEPTH + 1) begin
      lost_items.push_back(seq.issued[index]);
      seq.issued.delete(index);
      lost++;
      last_loss_edge = cycle;
      if (cycle <= bus_quiet_until + 2) lost_mark++;
      if (cycle > bus_quiet_until && cycle <= bus_quiet_until + 2) status_either[0] = 1;
    end else occupancy++;
  endfunction

  function automatic void check_outputs(longint cycle);
    logic [13:0] value = {pix_out_data, pix_out_frame_start, pix_out_line_start};
    lens_output_t head;
    if (pix_out_valid !== 1'b1) begin
      if (pix_out_valid !== 1'b0) fail("pix_out_valid unknown");
      if (value !== 14'd0) fail($sformatf("data or flags not 0 while valid is low: %h", value));
      if (held) fail("pix_out_valid fell before the pixel transferred");
      if (occupancy > 0 && seq.issued.size() > 0) begin
        head = seq.issued[0];
        fail($sformatf("pixel (%0d, %0d) of frame %0d not presented at cycle %0d (issued %0d)", head.x, head.y,
                       head.frame, cycle, head.issue));
      end
      return;
    end
    if (held && value !== held_value) fail("data or flags changed before the pixel transferred");
    if (seq.issued.size() == 0) begin
      fail($sformatf("unexpected pixel %h", value));
      return;
    end
    head = seq.issued[0];
    if (occupancy == 0) begin
      if (head.kind != KIND_END_OF_FRAME)
        fail($sformatf("pixel presented before (%0d, %0d) of frame %0d was produced (issue cycle %0d, now %0d)",
                       head.x, head.y, head.frame, head.issue, cycle));
      occupancy = 1;
    end
    if (value !== {head.data, head.frame_start, head.line_start})
      fail($sformatf("pixel (%0d, %0d) of frame %0d: data %0d flags %b, expected %0d flags %b", head.x, head.y,
                     head.frame, pix_out_data, value[1:0], head.data, {head.frame_start, head.line_start}));
  endfunction

  always @(negedge pix_clk) begin
    beat_t beat;
    longint cycle;
    cycle = pix_edge;

    if (!pix_rst_n) begin
      seq.pixel_reset();
      occupancy = 0;
      held = 0;
      reset_negedges++;
      if (pix_checks && pix_out_valid !== 1'b0) fail("pix_out_valid high during pixel reset");
      if (pix_checks && reset_negedges > 1 && {pix_out_data, pix_out_frame_start, pix_out_line_start} !== 14'd0)
        fail("pixel outputs not 0 during pixel reset");
    end else begin
      reset_negedges = 0;
      if (free_output) begin
        occupancy = 0;
        if (pix_out_valid !== 1'b1 && {pix_out_data, pix_out_frame_start, pix_out_line_start} !== 14'd0)
          fail("data or flags not 0 while valid is low");
        if (held && (pix_out_valid !== 1'b1 || {pix_out_data, pix_out_frame_start, pix_out_line_start} !== held_value))
          fail("output changed before the pixel transferred");
      end else begin
        if (transfer_next) take_transfer(cycle);
        produce(cycle);
        if (pix_checks) check_outputs(cycle);
      end
    end

    if (stim.size() > 0) begin
      beat = stim.pop_front();
      if (stim_popped == work_first) work_base = cycle + 1;
      stim_popped++;
    end else beat = '{valid: 1'b0, data: 12'd0, frame_start: 1'b0, line_start: 1'b0, ready: idle_ready};
    pix_in_valid <= beat.valid;
    pix_in_data <= beat.valid ? beat.data : 12'(range(0, 4095));
    pix_in_frame_start <= beat.valid ? beat.frame_start : 1'(range(0, 1));
    pix_in_line_start <= beat.valid ? beat.line_start : 1'(range(0, 1));
    pix_out_ready <= beat.ready;
    if (!beat.ready) last_ready_low = cycle + 1;
    transfer_next = pix_rst_n && pix_out_valid === 1'b1 && beat.ready;
    if (capture_on && transfer_next) captured.push_back({pix_out_data, pix_out_frame_start, pix_out_line_start});
    held = pix_rst_n && pix_out_valid === 1'b1 && !beat.ready;
    held_value = {pix_out_data, pix_out_frame_start, pix_out_line_start};

    seq.sample(cycle + 1, pix_rst_n, beat.valid, int'(beat.data), beat.frame_start, beat.line_start);
    // status events from before a bus reset and up to 3 cycles after its release are discarded
    if (seq.frame_errors != errors_seen) begin
      if (cycle + 1 <= bus_quiet_until) frame_errors_mark += seq.frame_errors - errors_seen;
      else if (cycle + 1 <= bus_quiet_until + 2) begin
        frame_errors_mark += seq.frame_errors - errors_seen;
        status_either[1] = 1;
      end
      errors_seen = seq.frame_errors;
    end
    if (seq.ambiguities != ambiguities_seen) begin
      ambiguities_seen = seq.ambiguities;
      fail({"bench stimulus left the outcome open: ", seq.ambiguity});
    end
  end

  // AHB-Lite master

  localparam int KIND_NONE = 0;
  localparam int KIND_REG_WRITE = 1;
  localparam int KIND_COEF_WRITE = 2;

  typedef struct packed {
    logic sel;
    logic [1:0] trans;
    logic write;
    logic [2:0] size;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [7:0] other_waits;
    int id;
  } ahb_item_t;

  typedef struct packed {
    logic [31:0] rdata;
    logic resp;
    int waits;
    logic aborted;
  } ahb_result_t;

  ahb_item_t ahb_q[$];
  ahb_result_t ahb_result[int];
  // hclk edge that ended a transfer's data phase, and the pix_clk edges counted by then
  longint ahb_end_edge[int];
  longint ahb_end_pix[int];
  int ahb_next_id = 1;

  bit ap_valid = 0;
  ahb_item_t ap;
  bit dp_valid = 0;
  bit dp_own = 0;
  ahb_item_t dp;
  int dp_waits = 0;
  int dp_expected_waits = 0;
  bit dp_error = 0;
  bit dp_error_first = 0;
  int dp_other_left = 0;
  logic [31:0] dp_rdata = 0;
  logic dp_resp = 0;
  int previous_kind = KIND_NONE;
  bit last_hready = 1;
  bit bus_checks = 0;

  // irq model, used while no pixel event can arrive
  bit status_known = 0;
  logic [2:0] status_model = 0;
  logic irq_expected = 0;
  logic [2:0] irq_enable_before = 0;
  bit irq_expected_valid = 0;

  function automatic bit is_register(logic [11:0] addr);
    case (addr)
      ADDR_CTRL, ADDR_COMMIT, ADDR_STATUS, ADDR_IRQ_ENABLE, ADDR_FRAME_SIZE, ADDR_TILE, ADDR_LIMIT,
      12'h020, 12'h024, 12'h028, 12'h02C, ADDR_FRAME_COUNT: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic bit is_coef(logic [11:0] addr);
    return addr >= 12'h400 && addr <= 12'h7FC && addr[1:0] == 2'd0;
  endfunction

  function automatic bit is_error(ahb_item_t item);
    return item.size != 3'd2 || item.addr[1:0] != 2'd0 || !(is_register(item.addr) || is_coef(item.addr));
  endfunction

  function automatic int expected_waits(ahb_item_t item, int previous);
    if (is_error(item)) return 1;
    if (!item.write && is_coef(item.addr)) return previous == KIND_COEF_WRITE ? 2 : 1;
    if (!item.write) return previous == KIND_REG_WRITE ? 1 : 0;
    return 0;
  endfunction

  function automatic void note_write(logic [11:0] addr, logic [31:0] data);
    case (addr)
      ADDR_CTRL: begin
        staged.enable = data[0];
        staged.map_bank = data[1];
      end
      ADDR_IRQ_ENABLE: irq_enable = data[2:0];
      ADDR_FRAME_SIZE: begin
        staged.width = int'(data[10:0]);
        staged.height = int'(data[25:16]);
      end
      ADDR_TILE: staged.tile = int'(data[7:0]);
      ADDR_LIMIT: staged.noise_shift = int'(data[3:0]);
      12'h020, 12'h024, 12'h028, 12'h02C:
        for (int i = 0; i < 4; i++) staged.gain[4 * int'(addr[3:2]) + i] = int'(data[8 * i +: 8]);
      ADDR_STATUS: status_model = status_model & ~data[2:0];
      default: if (is_coef(addr)) coef.word[(addr - 12'h400) >> 2] = data;
    endcase
  endfunction

  always @(negedge hclk) begin
    if (!hresetn) begin
      if (dp_valid && dp_own) ahb_result[dp.id] = '{rdata: 32'd0, resp: 1'b0, waits: dp_waits, aborted: 1'b1};
      if (ap_valid) ahb_result[ap.id] = '{rdata: 32'd0, resp: 1'b0, waits: 0, aborted: 1'b1};
      dp_valid = 0;
      ap_valid = 0;
      last_hready = 1;
      previous_kind = KIND_NONE;
      hsel <= 0;
      htrans <= 0;
      hwrite <= 0;
      hready <= 1;
    end else begin
      if (last_hready) begin
        previous_kind = KIND_NONE;
        if (dp_valid && dp_own) begin
          ahb_result[dp.id] = '{rdata: dp_rdata, resp: dp_resp, waits: dp_waits, aborted: 1'b0};
          ahb_end_edge[dp.id] = hclk_edge;
          ahb_end_pix[dp.id] = pix_edge_at_hclk;
          if (dp_waits != dp_expected_waits)
            fail($sformatf("%s of %h took %0d wait states, expected %0d", dp.write ? "write" : "read", dp.addr,
                           dp_waits, dp_expected_waits));
          if (dp_resp != dp_error) fail($sformatf("access to %h: hresp %0d, expected %0d", dp.addr, dp_resp, dp_error));
          if (dp.write && !dp_error) begin
            previous_kind = is_coef(dp.addr) ? KIND_COEF_WRITE : KIND_REG_WRITE;
            note_write(dp.addr, dp.wdata);
          end
        end
        dp_valid = ap_valid && ap.trans[1];
        dp_own = ap_valid && ap.sel;
        if (ap_valid && !dp_valid && ap.sel) ahb_result[ap.id] = '{rdata: 32'd0, resp: 1'b0, waits: 0, aborted: 1'b0};
        if (ap_valid && !ap.sel && !ap.trans[1]) ahb_result[ap.id] = '{rdata: 32'd0, resp: 1'b0, waits: 0, aborted: 1'b0};
        dp = ap;
        dp_waits = 0;
        dp_error_first = 0;
        dp_error = dp_valid && dp_own && is_error(ap);
        dp_expected_waits = expected_waits(ap, previous_kind);
        dp_other_left = ap.other_waits;
        if (dp_valid && !dp_own) ahb_result[ap.id] = '{rdata: 32'd0, resp: 1'b0, waits: 0, aborted: 1'b0};
        if (dp_valid) hwdata <= ap.wdata;
        else hwdata <= 32'(range(0, 32'h7fffffff));
        if (ahb_q.size() > 0) begin
          ap = ahb_q.pop_front();
          ap_valid = 1;
          hsel <= ap.sel;
          htrans <= ap.trans;
          hwrite <= ap.write;
          hsize <= ap.size;
          haddr <= ap.addr;
        end else begin
          ap_valid = 0;
          ap = '0;
          hsel <= 1'(range(0, 1));
          htrans <= 2'd0;
          hwrite <= 1'(range(0, 1));
          hsize <= 3'd2;
          haddr <= 12'(range(0, 4095));
        end
      end

      if (dp_valid && dp_own) begin
        if (hreadyout === 1'b0) begin
          dp_waits++;
          if (dp_error) begin
            if (hresp !== 1'b1) fail($sformatf("first ERROR cycle of %h without hresp", dp.addr));
            dp_error_first = 1;
          end else if (hresp !== 1'b0) fail($sformatf("hresp during wait state of %h", dp.addr));
          if (dp_waits > 4) fail($sformatf("access to %h stalls", dp.addr));
          if (hrdata !== 32'd0) fail("hrdata not 0 during a wait state");
        end else begin
          if (hreadyout !== 1'b1) fail("hreadyout unknown");
          dp_rdata = hrdata;
          dp_resp = hresp;
          if (dp_error && !dp_error_first) fail($sformatf("ERROR response to %h is not two cycles", dp.addr));
          if ((dp.write || dp_error) && hrdata !== 32'd0 && !dp_error) fail("hrdata not 0 in a write data phase");
        end
        hready <= hreadyout;
        last_hready = hreadyout === 1'b1;
      end else begin
        if (bus_checks) begin
          if (hreadyout !== 1'b1) fail("hreadyout low without a transfer");
          if (hresp !== 1'b0) fail("hresp high without a transfer");
          if (hrdata !== 32'd0) fail($sformatf("hrdata %h without a read", hrdata));
        end
        if (dp_valid && dp_other_left > 0) begin
          dp_other_left--;
          hready <= 0;
          last_hready = 0;
        end else begin
          hready <= 1;
          last_hready = 1;
        end
      end
    end

    // irq is a flop of the enabled status bits, so it is low whenever nothing is enabled
    if (hresetn && bus_checks && irq_enable_before == 3'd0 && irq_enable == 3'd0 && irq !== 1'b0)
      fail("irq high with no source enabled");
    irq_enable_before = irq_enable;
    if (hresetn && bus_checks && status_known && irq_expected_valid && irq !== irq_expected)
      fail($sformatf("irq %b, expected %b (status %b, enable %b)", irq, irq_expected, status_model, irq_enable));
    irq_expected = |(status_model & irq_enable);
    irq_expected_valid = hresetn && status_known;
  end

  function automatic int ahb_push(bit write, logic [11:0] addr, logic [31:0] data, logic [2:0] size = 3'd2,
                                  logic [1:0] trans = 2'd2, bit sel = 1, int other_waits = 0);
    ahb_item_t item;
    item.sel = sel;
    item.trans = trans;
    item.write = write;
    item.size = size;
    item.addr = addr;
    item.wdata = data;
    item.other_waits = 8'(other_waits);
    item.id = ahb_next_id++;
    ahb_q.push_back(item);
    return item.id;
  endfunction

  task automatic ahb_wait(int id, output ahb_result_t result);
    int guard = 0;
    while (!ahb_result.exists(id)) begin
      @(negedge hclk);
      if (++guard > 200) begin
        fail($sformatf("AHB transfer %0d never completed", id));
        result = '0;
        return;
      end
    end
    result = ahb_result[id];
    ahb_result.delete(id);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    ahb_result_t result;
    int id = ahb_push(1, addr, data);
    ahb_wait(id, result);
    if (result.resp) fail($sformatf("write to %h answered ERROR", addr));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    ahb_result_t result;
    int id = ahb_push(0, addr, 0);
    ahb_wait(id, result);
    if (result.resp) fail($sformatf("read of %h answered ERROR", addr));
    data = result.rdata;
  endtask

  task automatic reg_check(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("%s: %h reads %h, expected %h", what, addr, data, expected));
  endtask

  function automatic logic [31:0] staged_word(logic [11:0] addr);
    case (addr)
      ADDR_CTRL: return staged.ctrl_word();
      ADDR_FRAME_SIZE: return staged.frame_size_word();
      ADDR_TILE: return staged.tile_word();
      ADDR_LIMIT: return staged.limit_word();
      12'h020, 12'h024, 12'h028, 12'h02C: return staged.gain_word(int'(addr[3:2]));
      ADDR_IRQ_ENABLE: return {29'd0, irq_enable};
      default: return 32'd0;
    endcase
  endfunction

  task automatic write_settings(lens_settings settings);
    reg_write(ADDR_FRAME_SIZE, settings.frame_size_word());
    reg_write(ADDR_TILE, settings.tile_word());
    reg_write(ADDR_LIMIT, settings.limit_word());
    for (int n = 0; n < 4; n++) reg_write(ADDR_GAIN + 12'(4 * n), settings.gain_word(n));
    reg_write(ADDR_CTRL, settings.ctrl_word());
  endtask

  task automatic wait_not_pending(string what);
    logic [31:0] data;
    for (int i = 0; i < 400; i++) begin
      reg_read(ADDR_COMMIT, data);
      if (data[0] == 1'b0) return;
      repeat (4) @(negedge hclk);
    end
    fail({"PENDING stuck: ", what});
  endtask

  // copy the staged registers into the snapshot and arm a load at the next frame start
  task automatic commit_settings();
    wait_not_pending("before COMMIT");
    reg_write(ADDR_COMMIT, 32'd1);
    seq.commit(staged, pix_edge + 6);
    repeat (8) @(negedge pix_clk);
  endtask

  task automatic write_map_bank(int bank, logic [31:0] words[88]);
    for (int i = 0; i < 88; i++) reg_write(ADDR_COEF + 12'(4 * (bank * 128 + i)), words[i]);
  endtask

  // sticky STATUS bits and FRAME_COUNT against the model, then clear; the deltas check the test's intent
  task automatic check_status(string what, bit busy_expected = 0, int errors_expected = -1, int done_expected = -1,
                              int lost_expected = -1);
    logic [31:0] status;
    logic [31:0] count;
    logic [2:0] expected;
    repeat (60) @(negedge hclk);
    if (errors_expected >= 0 && (seq.frame_errors != frame_errors_mark) != (errors_expected != 0))
      fail($sformatf("%s: model saw %0d frame errors, the test intends %0d", what, seq.frame_errors - frame_errors_mark,
                     errors_expected));
    if (done_expected >= 0 && frames_done - frames_done_mark != done_expected)
      fail($sformatf("%s: %0d frames done, expected %0d", what, frames_done - frames_done_mark, done_expected));
    if (lost_expected >= 0 && lost - lost_mark != lost_expected)
      fail($sformatf("%s: %0d pixels lost, expected %0d", what, lost - lost_mark, lost_expected));
    expected = {frames_done != frames_done_mark, seq.frame_errors != frame_errors_mark, lost != lost_mark};
    reg_read(ADDR_STATUS, status);
    expected = (expected & ~status_either) | (status[2:0] & status_either);
    status_either = 0;
    if (status[2:0] !== expected || status[8] !== busy_expected || status[9] !== 1'b0 || status[31:10] !== 0
        || status[7:3] !== 0)
      fail($sformatf("%s: STATUS %h, expected sticky %b busy %b (lost %0d, errors %0d, done %0d)", what, status,
                     expected, busy_expected, lost - lost_mark, seq.frame_errors - frame_errors_mark,
                     frames_done - frames_done_mark));
    reg_read(ADDR_FRAME_COUNT, count);
    if (count !== 32'(frames_done - frames_done_bus))
      fail($sformatf("%s: FRAME_COUNT %0d, expected %0d", what, count, frames_done - frames_done_bus));
    status_model = status[2:0];
    status_known = !busy_expected;
    repeat (2) @(negedge hclk);
    reg_write(ADDR_STATUS, 32'h7);
    lost_mark = lost;
    frame_errors_mark = seq.frame_errors;
    frames_done_mark = frames_done;
  endtask

  // after a reset that may have caught a frame done event in flight: accept one less or up to 'extra' more
  task automatic resync_status(string what, int extra = 1);
    logic [31:0] count;
    int expected;
    repeat (60) @(negedge hclk);
    expected = frames_done - frames_done_bus;
    reg_read(ADDR_FRAME_COUNT, count);
    if (int'(count) < expected - 1 || int'(count) > expected + extra)
      fail($sformatf("%s: FRAME_COUNT %0d, expected %0d to %0d", what, count, expected - 1, expected + extra));
    frames_done_bus = frames_done - int'(count);
    reg_write(ADDR_STATUS, 32'h7);
    status_known = 0;
    lost_mark = lost;
    frame_errors_mark = seq.frame_errors;
    frames_done_mark = frames_done;
  endtask

  // resets

  task automatic pixel_reset_pulse(int hclk_cycles = 4);
    @(posedge pix_clk);
    #1;
    pix_rst_n = 0;
    flush_stim();
    status_known = 0;
    repeat (hclk_cycles) @(posedge hclk);
    @(posedge pix_clk);
    #2;
    pix_rst_n = 1;
  endtask

  task automatic bus_reset_start(real offset = 1.0);
    @(posedge hclk);
    #(offset);
    hresetn = 0;
    bus_quiet_until = 64'h3FFF_FFFF_FFFF_FFFF;
  endtask

  function automatic void bus_reset_model(bit snapshot_clears);
    staged.set_defaults();
    irq_enable = 0;
    status_model = 0;
    lost_mark = lost;
    frame_errors_mark = seq.frame_errors;
    frames_done_mark = frames_done;
    frames_done_bus = frames_done;
    if (snapshot_clears) seq.snapshot.set_defaults();
  endfunction

  task automatic bus_reset_end();
    @(posedge hclk);
    #1;
    hresetn = 1;
    bus_quiet_until = pix_edge + 2;
  endtask

  task automatic bus_reset_pulse(bit snapshot_clears, int hclk_cycles = 4, real offset = 1.0);
    bus_reset_start(offset);
    bus_reset_model(snapshot_clears);
    repeat (hclk_cycles - 1) @(posedge hclk);
    bus_reset_end();
  endtask

  // both resets at once, as at power-up
  task automatic full_reset();
    @(posedge hclk);
    #1;
    hresetn = 0;
    pix_rst_n = 0;
    bus_quiet_until = 64'h3FFF_FFFF_FFFF_FFFF;
    flush_stim();
    status_known = 0;
    bus_reset_model(1);
    repeat (4) @(posedge hclk);
    #1;
    hresetn = 1;
    bus_quiet_until = pix_edge + 2;
    @(posedge pix_clk);
    #2;
    pix_rst_n = 1;
  endtask

  // frames

  function automatic void build_frame(lens_frame frame, int line_blank, int frame_blank, bit append = 0);
    if (!append) work.delete();
    work_line.delete();
    for (int y = 0; y < frame.height; y++) begin
      work_line.push_back(work.size());
      for (int x = 0; x < frame.width; x++)
        work.push_back('{valid: 1'b1, data: 12'(frame.pixel[y * frame.width + x]), frame_start: x == 0 && y == 0,
                         line_start: x == 0 && y > 0, ready: 1'b1});
      if (y < frame.height - 1) repeat (line_blank) work.push_back('{default: 1'b0, ready: 1'b1});
    end
    repeat (frame_blank) work.push_back('{default: 1'b0, ready: 1'b1});
  endfunction

  // ready low at 'count' edges from beat 'start' on
  function automatic void ready_low(int start, int count);
    while (work.size() < start + count) work.push_back('{default: 1'b0, ready: 1'b1});
    for (int i = start; i < start + count; i++) work[i].ready = 1'b0;
  endfunction

  // beat at which output line y starts to be produced
  function automatic int production_start(int y);
    return work_line[y + 3] + 3 + PIPELINE_EDGES;
  endfunction

  function automatic void push_work();
    work_first = stim_pushed;
    work_base = -1;
    foreach (work[i]) stim.push_back(work[i]);
    stim_pushed += work.size();
    status_known = 0;
  endfunction

  function automatic void flush_stim();
    stim_popped += stim.size();
    stim.delete();
  endfunction

  // cycle at which beat 'index' of the latest work is sampled
  task automatic wait_beat(int index);
    while (work_base < 0 || pix_edge < work_base + index) @(negedge pix_clk);
  endtask

  task automatic wait_stim(int left = 0);
    while (stim.size() > left) @(negedge pix_clk);
  endtask

  task automatic wait_drained(string what, int limit = 50000);
    int guard = 0;
    while (stim.size() > 0 || seq.issued.size() > 0) begin
      @(negedge pix_clk);
      if (++guard > limit) begin
        fail($sformatf("%s: %0d pixels still owed", what, seq.issued.size()));
        seq.issued.delete();
        occupancy = 0;
        return;
      end
    end
    repeat (20) @(negedge pix_clk);
  endtask

  function automatic void send_frame(lens_frame frame, int line_blank, int frame_blank);
    build_frame(frame, line_blank, frame_blank);
    push_work();
  endfunction

  // images, maps and settings

  function automatic int clamp12(int value);
    return value < 0 ? 0 : (value > 4095 ? 4095 : value);
  endfunction

  function automatic lens_frame random_image(int width, int height, int style);
    lens_frame frame = new(width, height);
    int base = range(0, 4095);
    int slope_x = range(-40, 40);
    int slope_y = range(-60, 60);
    int noise = range(0, 400);
    int edge_x = range(0, width - 1);
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) begin
        int value;
        case (style)
          0: value = range(0, 4095);
          1: value = base + slope_x * x + slope_y * y + range(-noise, noise);
          2: value = ((x + y) / 3) % 2 == 0 ? range(0, 300) : range(3800, 4095);
          3: value = base;
          4: value = (x < edge_x ? 300 : 3600) + range(-noise / 4, noise / 4);
          default: value = (x % 7 < 2 || y % 5 == 0) ? range(200, 600) : range(2800, 3400);
        endcase
        frame.pixel[y * width + x] = clamp12(value);
      end
    return frame;
  endfunction

  // a machine-vision scene: lit gradient, blurred object edges, text strokes and sensor noise
  function automatic lens_frame scene_image(int width, int height);
    lens_frame frame = new(width, height);
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) begin
        int value = 900 + (x * 1400) / width + y * 25;
        int ramp;
        ramp = x - 300;
        if (ramp > 6) value += 1200;
        else if (ramp > -6) value += (ramp + 6) * 100;
        ramp = 820 - x;
        if (ramp > 4) value -= 600;
        else if (ramp > -4) value -= (ramp + 4) * 75;
        if (x >= 480 && x < 760 && y >= 1 && y < height - 1) begin
          int column = (x - 480) % 14;
          int character = (x - 480) / 14;
          bit stroke = column < 2 || (column < 10 && (y == 1 + character % 3 || y == height - 2)) ||
                       (column >= 8 && column < 10 && character % 2 == 0);
          if (stroke) value = 350;
        end
        if (x >= 1000 && x < 1200) value = 2200 + ((x / 32) % 2) * 900 - ((y / 2) % 2) * 300;
        value += range(-24, 24);
        frame.pixel[y * width + x] = clamp12(value);
      end
    return frame;
  endfunction

  function automatic logic [31:0] pack_weights(int w0, int w1, int w2, int w3);
    return {8'(w3), 8'(w2), 8'(w1), 8'(w0)};
  endfunction

  logic [31:0] map_words[88];

  function automatic void random_map(int magnitude);
    foreach (map_words[i]) map_words[i] = pack_weights(range(-magnitude, magnitude - 1),
        range(-magnitude, magnitude - 1), range(-magnitude, magnitude - 1), range(-128, 127));
  endfunction

  // defocus grows toward the corners, astigmatism toward the side and top edges
  function automatic void field_map();
    for (int j = 0; j < GRID_ROWS; j++)
      for (int i = 0; i < GRID_COLUMNS; i++) begin
        int dx = i - 5;
        int dy = j - 4;
        int radius = dx * dx + dy * dy;
        map_words[GRID_COLUMNS * j + i] = pack_weights(24 + radius * 2, dx * dx * 3 - 10, dy * dy * 4 - 10,
                                                       dx * dy);
      end
  endfunction

  // adjacent grid rows of opposite sign
  function automatic void striped_map();
    for (int j = 0; j < GRID_ROWS; j++)
      for (int i = 0; i < GRID_COLUMNS; i++)
        map_words[GRID_COLUMNS * j + i] = j % 2 == 0 ? pack_weights(127, -128, 120, 0) :
            pack_weights(-128, 127, -120, 0);
  endfunction

  function automatic void random_gains(lens_settings settings);
    int style = range(0, 2);
    for (int i = 0; i < 16; i++)
      settings.gain[i] = style == 0 ? range(0, 255) : (style == 1 ? 255 - i * 15 : 128);
    settings.noise_shift = range(0, 15) < 8 ? range(0, 3) : range(0, 15);
  endfunction

  function automatic lens_settings make_settings(int width, int height, int tile, int bank);
    lens_settings settings = new();
    settings.enable = 1;
    settings.map_bank = 1'(bank);
    settings.width = width;
    settings.height = height;
    settings.tile = tile;
    return settings;
  endfunction

  // write settings and a map for the coming frame, map into the bank that the current frame does not use
  task automatic configure(lens_settings settings);
    write_map_bank(settings.map_bank, map_words);
    write_settings(settings);
    commit_settings();
  endtask

  task automatic run_frame(lens_frame frame, int line_blank, int frame_blank, string what);
    send_frame(frame, line_blank, frame_blank);
    wait_drained(what);
  endtask

  // tests

  task automatic test_workload();
    lens_settings settings = make_settings(1280, 10, 128, 0);
    lens_frame frame;
    phase = "workload";
    field_map();
    for (int i = 0; i < 16; i++) settings.gain[i] = 176 - i * 10;
    settings.noise_shift = 2;
    configure(settings);
    frame = scene_image(1280, 10);
    repeat (20) @(negedge pix_clk);
    collect_figures = 1;
    line_period = 1600;
    send_frame(frame, 320, 3 * (1280 + 64));
    wait_drained("workload");
    collect_figures = 0;
    check_status("workload");
    if (figure_lines < 10) fail($sformatf("workload measured %0d output lines", figure_lines));
    $display("FIGURE pixels_per_clock %0.4f", min_pixels_per_clock);
    $display("FIGURE latency_excess_cycles %0d", max_latency_excess);
    if (min_pixels_per_clock < 1.0) fail($sformatf("pixels per clock %0.4f under 1.0", min_pixels_per_clock));
    if (max_latency_excess > 24) fail($sformatf("latency excess %0d over 24", max_latency_excess));
  endtask

  // random frames, settings, maps and ready drops within the rules
  task automatic test_random(int frames);
    int tiles[5] = '{16, 17, 96, 127, 128};
    int bank = 0;
    lens_settings settings;
    lens_frame frame;
    int line_blank;
    int frame_blank;
    settings = random_settings(0, bank);
    configure(settings);
    for (int n = 0; n < frames; n++) begin
      bit drops = range(0, 1);
      phase = $sformatf("random frame %0d: %0dx%0d tile %0d", n, settings.width, settings.height, settings.tile);
      frame = random_image(settings.width, settings.height, range(0, 5));
      line_blank = range(0, 1) ? 64 : range(64, 120);
      frame_blank = 3 * (settings.width + 64) + (range(0, 2) > 0 ? 0 : range(1, 200));
      build_frame(frame, line_blank, frame_blank);
      // drops stay clear of the last normal line, so the end-of-frame lines are not delayed
      if (drops)
        for (int y = 0; y + 4 < settings.height; y++) begin
          int budget = range(0, 32);
          int start = production_start(y) + range(-10, settings.width);
          while (budget > 0) begin
            int length = range(1, budget);
            ready_low(start, length);
            budget -= length;
            start += length + range(1, 6);
          end
        end
      // the next frame follows at exactly the blanking above, so its settings go in while this one runs
      wait_stim(2);
      push_work();
      wait_beat(1);
      if (n + 1 < frames) begin
        bank = 1 - bank;
        settings = random_settings(n + 1, bank);
        configure(settings);
      end
    end
    wait_drained("random frames");
    check_status("random frames");
    $display("%0d of %0d frames followed their predecessor at the minimum frame blanking", seq.minimum_gaps, frames);
  endtask

  function automatic lens_settings random_settings(int n, int bank);
    int tiles[5] = '{16, 17, 96, 127, 128};
    int tile = tiles[n % 5];
    int width;
    int height;
    lens_settings settings;
    if (tile == 96) begin
      width = range(193, 220);
      height = 8;
    end else if (tile >= 127) begin
      width = range(16, 290);
      height = range(8, 10);
    end else begin
      width = range(16, 120);
      height = range(8, tile == 16 ? 40 : 20);
    end
    if (n % 3 == 0) width = range(16, 24);
    settings = make_settings(width, height, tile, bank);
    random_gains(settings);
    random_map(range(0, 1) ? 128 : 40);
    return settings;
  endfunction

  function automatic void idle_beats(int count);
    repeat (count) work.push_back('{default: 1'b0, ready: 1'b1});
  endfunction

  function automatic void truncate_work(int length);
    while (work.size() > length) void'(work.pop_back());
  endfunction

  // ready drops against the 32-entry buffer
  task automatic test_ready();
    lens_settings settings = make_settings(64, 16, 16, 0);
    lens_frame frame;
    int start;
    int expected_lost[13] = '{0, 0, 1, 0, 0, 1, 0, 0, 1, 0, 4, 0, 0};
    phase = "ready setup";
    random_gains(settings);
    random_map(128);
    configure(settings);
    frame = random_image(64, 16, 0);
    build_frame(frame, 400, 3 * (64 + 64));
    // one drop pattern for each output line
    ready_low(production_start(0) + 20, 31);
    ready_low(production_start(1) + 20, 32);
    ready_low(production_start(2) + 20, 33);
    ready_low(production_start(3) + 64 - 16, 32);
    start = production_start(4) + 5;
    ready_low(start, 10);
    ready_low(start + 14, 12);
    ready_low(start + 30, 10);
    start = production_start(5) + 2;
    ready_low(start, 11);
    ready_low(start + 15, 11);
    ready_low(start + 40, 11);
    ready_low(production_start(6) + 32, 32);
    ready_low(production_start(7) + 63, 33);
    ready_low(production_start(8) + 1, 33);
    ready_low(production_start(9) - 1, 32);
    ready_low(production_start(10) + 10, 36);
    ready_low(production_start(11) + 64 - 1, 32);
    ready_low(production_start(12) - 31, 32);
    push_work();
    for (int y = 0; y < 13; y++) begin
      phase = $sformatf("ready drop on output line %0d", y);
      wait_beat(production_start(y) + 100);
      check_status(phase, 1, 0, 0, expected_lost[y]);
    end
    wait_drained("ready drops");
    check_status("ready drops", 0, 0, 1, 0);

    // ready low across a line end at minimum blanking loses pixels of both lines
    phase = "ready low across a line end";
    frame = random_image(64, 16, 2);
    build_frame(frame, 64, 3 * (64 + 64));
    ready_low(production_start(5) + 40, 400);
    push_work();
    wait_drained(phase);
    if (lost - lost_mark < 100) fail($sformatf("%s lost only %0d pixels", phase, lost - lost_mark));
    check_status(phase, 0, 0, 1, -1);

    // ready low across the end of a frame: the last normal line loses pixels, the end-of-frame lines wait
    phase = "ready low across a frame end";
    frame = random_image(64, 16, 1);
    build_frame(frame, 64, 3 * (64 + 64) + 800);
    ready_low(production_start(12) + 30, 400);
    push_work();
    wait_drained(phase);
    check_status(phase, 0, 0, 1, -1);
    if (lost_items.size() == 0 || lost_items[lost_items.size() - 1].kind == KIND_END_OF_FRAME)
      fail("ready low across a frame end lost no normal pixel");
    lost_items.delete();

    // a full buffer, then single ready clocks, stall the end-of-frame lines at every column
    phase = "ready pulsed through the end-of-frame lines";
    frame = random_image(64, 16, 0);
    build_frame(frame, 64, 3 * (64 + 64) + 1200);
    start = production_start(12) + 64 + 4;
    ready_low(start, 40);
    start += 41;
    for (int i = 0; i < 300; i++) begin
      ready_low(start, 1 + i % 4);
      start += 2 + i % 4;
    end
    push_work();
    wait_drained(phase);
    check_status(phase, 0, 0, 1, 0);
  endtask

  // departures from the input rules, each followed by a correct frame
  task automatic test_errors();
    lens_settings settings = make_settings(32, 8, 16, 0);
    lens_frame first;
    lens_frame second;
    int index;
    phase = "errors setup";
    random_gains(settings);
    random_map(100);
    configure(settings);
    line_period = 0;

    phase = "early frame start mid-line";
    first = random_image(32, 8, 1);
    second = random_image(32, 8, 0);
    build_frame(first, 64, 0);
    truncate_work(work_line[5] + 10);
    build_frame(second, 64, 3 * (32 + 64), 1);
    push_work();
    wait_drained(phase);
    check_status(phase, 0, 1, 1, 0);

    phase = "early frame start during end-of-frame lines";
    first = random_image(32, 8, 4);
    second = random_image(32, 8, 1);
    build_frame(first, 64, 32 + 40);
    build_frame(second, 64, 3 * (32 + 64), 1);
    push_work();
    wait_drained(phase);
    check_status(phase, 0, 1, 1, 0);

    phase = "short line";
    first = random_image(32, 8, 0);
    second = random_image(32, 8, 2);
    build_frame(first, 64, 3 * (32 + 64));
    for (int x = 20; x < 32; x++) work[work_line[4] + x].valid = 1'b0;
    build_frame(second, 64, 3 * (32 + 64), 1);
    push_work();
    wait_drained(phase);
    check_status(phase, 0, 1, 1, 0);

    // BUSY stays high from the frame until its last two pixels have left, read on every hclk cycle
    phase = "BUSY after a frame that ends with two pixels issued";
    begin
      int ids[48];
      ahb_result_t result;
      bit fallen = 0;
      first = random_image(32, 8, 1);
      build_frame(first, 64, 3 * (32 + 64));
      for (int x = 5; x < 32; x++) work[work_line[3] + x].valid = 1'b0;
      push_work();
      wait_beat(work_line[3] - 8);
      foreach (ids[i]) ids[i] = ahb_push(0, ADDR_STATUS, 0);
      foreach (ids[i]) begin
        ahb_wait(ids[i], result);
        if (i == 0 && !result.rdata[8]) fail("BUSY low within a frame");
        if (fallen && result.rdata[8]) fail($sformatf("BUSY rose again at read %0d after it fell", i));
        if (!result.rdata[8]) fallen = 1;
      end
      if (!fallen) fail("BUSY never fell");
    end
    wait_drained(phase);
    check_status(phase, 0, 1, 0, 0);

    // the frame start pixel is the whole first line
    phase = "valid low right after the frame start";
    first = random_image(32, 8, 0);
    build_frame(first, 64, 3 * (32 + 64));
    for (int x = 1; x < 32; x++) work[x].valid = 1'b0;
    build_frame(second, 64, 3 * (32 + 64), 1);
    push_work();
    wait_drained(phase);
    check_status(phase, 0, 1, 1, 0);

    phase = "line start right after the frame start";
    build_frame(first, 64, 3 * (32 + 64));
    for (int i = 1; i < work_line[1]; i++) work.delete(1);
    build_frame(second, 64, 3 * (32 + 64), 1);
    push_work();
    wait_drained(phase);
    check_status(phase, 0, 1, 1, 0);

    phase = "early line start";
    first = random_image(32, 8, 0);
    build_frame(first, 64, 3 * (32 + 64));
    index = work_line[4] + 20;
    for (int i = index; i < work_line[5]; i++) work.delete(index);
    build_frame(second, 64, 3 * (32 + 64), 1);
    push_work();
    wait_drained(phase);
    check_status(phase, 0, 1, 1, 0);

    phase = "long line";
    first = random_image(32, 8, 1);
    build_frame(first, 64, 3 * (32 + 64));
    for (int i = 0; i < 5; i++)
      work.insert(work_line[3] + 32, '{valid: 1'b1, data: 12'(range(0, 4095)), frame_start: 1'b0, line_start: 1'b0,
                                       ready: 1'b1});
    push_work();
    wait_drained(phase);
    check_status(phase, 0, 1, 1, 0);

    phase = "lines after the last line";
    first = random_image(32, 8, 2);
    build_frame(first, 64, 0);
    for (int extra = 0; extra < 1; extra++) begin
      idle_beats(64);
      for (int x = 0; x < 32; x++)
        work.push_back('{valid: 1'b1, data: 12'(range(0, 4095)), frame_start: 1'b0, line_start: x == 0,
                         ready: 1'b1});
    end
    idle_beats(3 * (32 + 64));
    push_work();
    wait_drained(phase);
    check_status(phase, 0, 1, 1, 0);

    phase = "stray input between frames";
    work.delete();
    for (int i = 0; i < 40; i++)
      work.push_back('{valid: 1'b1, data: 12'(range(0, 4095)), frame_start: 1'b0, line_start: i % 13 == 0,
                       ready: 1'b1});
    idle_beats(100);
    push_work();
    wait_drained(phase);
    check_status(phase, 0, 0, 0, 0);

    phase = "disabled block";
    settings.enable = 0;
    write_settings(settings);
    commit_settings();
    first = random_image(32, 8, 1);
    build_frame(first, 64, 3 * (32 + 64));
    for (int x = 1; x < 32; x++) work[x].valid = 1'b0;
    build_frame(second, 64, 3 * (32 + 64), 1);
    push_work();
    wait_drained(phase);
    wait_not_pending(phase);
    check_status(phase, 0, 0, 0, 0);
    settings.enable = 1;
    write_settings(settings);
    commit_settings();
    run_frame(second, 64, 3 * (32 + 64), "enabled again");
    check_status("enabled again", 0, 0, 1, 0);

    test_illegal_settings();
  endtask


  // settings outside their ranges give undefined pixels, but the block must not lock up
  task automatic test_illegal_settings();
    int widths[7] = '{8, 32, 32, 200, 3, 3, 32};
    int heights[7] = '{8, 2, 8, 8, 3, 3, 8};
    int tiles[7] = '{16, 16, 200, 16, 16, 8, 8};
    lens_settings settings;
    for (int n = 0; n < 7; n++) begin
      phase = $sformatf("illegal settings %0dx%0d tile %0d", widths[n], heights[n], tiles[n]);
      settings = make_settings(widths[n], heights[n], tiles[n], 0);
      write_settings(settings);
      commit_settings();
      free_output = 1;
      seq.track = 0;
      run_frame(random_image(widths[n], heights[n], 0), 64, 3 * (widths[n] + 64) + 400, phase);
      repeat (400) @(negedge pix_clk);

      // the frame after may end the illegal one; only the one after that is judged
      settings = make_settings(32, 8, 16, 0);
      random_gains(settings);
      write_settings(settings);
      commit_settings();
      run_frame(random_image(32, 8, 2), 64, 3 * (32 + 64), phase);
      repeat (100) @(negedge pix_clk);
      seq.track = 1;
      free_output = 0;
      resync_status(phase, 2);
      run_frame(random_image(32, 8, 1), 64, 3 * (32 + 64), phase);
      check_status(phase, 0, 0, 1, 0);
    end
  endtask

  // a 16 x 8 frame cut by a pixel reset 'offset' edges after its beat 'anchor'
  task automatic cut_frame(int anchor, int offset);
    lens_frame frame = random_image(16, 8, offset % 6);
    build_frame(frame, 64, 3 * (16 + 64));
    push_work();
    wait_beat(anchor + offset - 1);
    pixel_reset_pulse();
    wait_not_pending(phase);
  endtask

  // pixel resets in each phase of the generated columns and lines and of the interpolator fills
  // No pixel of a cut frame may leave after the reset, and each following frame must be exact.
  task automatic pixel_reset_sweeps();
    lens_settings settings = make_settings(16, 8, 16, 0);
    lens_frame frame;
    int first_beat;
    int last_beat;
    int span;

    phase = "pixel reset sweeps setup";
    random_gains(settings);
    striped_map();
    configure(settings);

    // the last pixel of an uncut frame bounds the end-of-frame sweep, which must not reach its issue
    frame = random_image(16, 8, 1);
    run_frame(frame, 64, 3 * (16 + 64), phase);
    last_beat = work_line[7] + 15;
    span = int'(last_pixel_edge - work_base - last_beat) - PIPELINE_EDGES - 1;
    check_status(phase, 0, 0, 1, 0);
    if (span < 3 * 16 || span > 3 * (16 + 64)) fail($sformatf("end-of-frame lines took %0d clocks", span));

    // end-of-line columns of input line 4, from their issue to their transfer
    for (int offset = 0; offset <= PIPELINE_EDGES + 5; offset++) begin
      phase = $sformatf("pixel reset %0d edges after the last pixel of a line", offset);
      cut_frame(work_line[4] + 15, offset);
    end

    // the fill at a frame start, and the one that starts with the first pixel of output line 1
    for (int offset = 0; offset <= 56; offset += 2) begin
      phase = $sformatf("pixel reset %0d edges after a frame start", offset);
      cut_frame(0, offset);
    end
    first_beat = work_line[4] + 3;
    for (int offset = 0; offset <= 40; offset += 2) begin
      phase = $sformatf("pixel reset %0d edges into the fill for output line 2", offset);
      cut_frame(first_beat, offset + 1);
    end

    // end-of-frame lines, up to the edge before the last pixel is issued
    for (int offset = 1; offset < span; offset += 2) begin
      phase = $sformatf("pixel reset %0d edges into the end-of-frame lines", offset);
      cut_frame(last_beat, offset);
    end
    phase = "pixel reset sweeps";
    check_status(phase, 0, 0, 0, 0);
    run_frame(random_image(16, 8, 2), 64, 3 * (16 + 64), phase);
    check_status(phase, 0, 0, 1, 0);
  endtask

  // pixel reset, bus reset and both, at their minimum lengths and swept across the handshakes
  task automatic test_resets();
    lens_settings settings = make_settings(32, 8, 16, 0);
    lens_settings other;
    lens_frame frame;
    int cut;
    logic [31:0] data;
    ahb_result_t result;
    int id;

    phase = "resets setup";
    random_gains(settings);
    random_map(100);
    configure(settings);

    // frame start at e1 to e4 after the pixel reset
    for (int k = 1; k <= 4; k++) begin
      phase = $sformatf("frame start at e%0d", k);
      wait_drained(phase);
      pixel_reset_pulse();
      frame = random_image(32, 8, 1);
      work.delete();
      idle_beats(k - 1);
      build_frame(frame, 64, 3 * (32 + 64), 1);
      push_work();
      wait_drained(phase);
      wait_not_pending(phase);
      check_status(phase, 0, 0, k == 4 ? 1 : 0, 0);
    end

    // pixel reset alone in mid-frame, at random places
    for (int n = 0; n < 3; n++) begin
      phase = $sformatf("pixel reset mid-frame %0d", n);
      frame = random_image(32, 8, 0);
      build_frame(frame, 64, 3 * (32 + 64));
      cut = range(20, work_line[7] + 40);
      push_work();
      wait_beat(cut);
      pixel_reset_pulse();
      wait_not_pending(phase);
      check_status(phase, 0, 0, 0, 0);
      run_frame(random_image(32, 8, 1), 64, 3 * (32 + 64), phase);
      check_status(phase, 0, 0, 1, 0);
    end

    // bus reset alone in mid-frame: the pixel side goes on, an access at h1 is taken
    phase = "bus reset mid-frame";
    frame = random_image(32, 8, 2);
    build_frame(frame, 64, 3 * (32 + 64));
    push_work();
    wait_beat(work_line[2] + 5);
    bus_reset_start(range(1, 18));
    bus_reset_model(1);
    repeat (3) @(posedge hclk);
    id = ahb_push(1, ADDR_IRQ_ENABLE, 32'h5);
    bus_reset_end();
    ahb_wait(id, result);
    reg_check(ADDR_IRQ_ENABLE, 32'h5, "write at h1");
    reg_check(ADDR_CTRL, 32'h0, phase);
    reg_check(ADDR_FRAME_SIZE, 32'h0320_0500, phase);
    reg_check(ADDR_TILE, 32'h80, phase);
    reg_check(ADDR_LIMIT, 32'h0, phase);
    for (int n = 0; n < 4; n++) reg_check(ADDR_GAIN + 12'(4 * n), 32'h8080_8080, phase);
    reg_check(ADDR_FRAME_COUNT, 32'h0, phase);
    reg_check(ADDR_STATUS, 32'h100, phase);
    wait_drained(phase);
    reg_write(ADDR_IRQ_ENABLE, 0);
    check_status(phase, 0, 0, 1, 0);

    // the snapshot took the reset values, so a pixel reset now loads a disabled block
    phase = "pixel reset after bus reset";
    pixel_reset_pulse();
    wait_not_pending(phase);
    run_frame(random_image(32, 8, 1), 64, 3 * (32 + 64), phase);
    check_status(phase, 0, 0, 0, 0);

    // both resets: reset values become active
    phase = "both resets mid-frame";
    configure(settings);
    frame = random_image(32, 8, 0);
    build_frame(frame, 64, 3 * (32 + 64));
    push_work();
    wait_beat(work_line[4] + 11);
    full_reset();
    wait_not_pending(phase);
    reg_check(ADDR_CTRL, 32'h0, phase);
    run_frame(random_image(32, 8, 1), 64, 3 * (32 + 64), phase);
    check_status(phase, 0, 0, 0, 0);

    // COMMIT in the first hclk cycles after a pixel reset is refused
    phase = "COMMIT right after pixel reset";
    configure(settings);
    run_frame(random_image(32, 8, 1), 64, 3 * (32 + 64), phase);
    other = make_settings(24, 8, 16, 0);
    other.gain = settings.gain;
    write_settings(other);
    pixel_reset_pulse();
    id = ahb_push(1, ADDR_COMMIT, 32'h1);
    ahb_wait(id, result);
    id = ahb_push(1, ADDR_COMMIT, 32'h1);
    ahb_wait(id, result);
    reg_check(ADDR_COMMIT, 32'h1, phase);
    wait_not_pending(phase);
    run_frame(random_image(32, 8, 3), 64, 3 * (32 + 64), phase);
    check_status(phase, 0, 0, 2, 0);
    commit_settings();
    run_frame(random_image(24, 8, 0), 64, 3 * (24 + 64), phase);
    check_status(phase, 0, 0, 1, 0);

    // pixel reset swept across the commit handshake that a frame start completes
    for (int k = 0; k < 12; k++) begin
      phase = $sformatf("pixel reset %0d cycles after a loading frame start", 2 * k);
      settings = make_settings(16 + k, 8, 16, 0);
      random_gains(settings);
      write_settings(settings);
      commit_settings();
      frame = random_image(16 + k, 8, 1);
      build_frame(frame, 64, 3 * (16 + k + 64));
      push_work();
      wait_beat(2 * k);
      pixel_reset_pulse();
      wait_not_pending(phase);
      run_frame(random_image(16 + k, 8, 0), 64, 3 * (16 + k + 64), phase);
      check_status(phase, 0, 0, 1, 0);
    end

    // bus reset swept across a pending commit and its handshake
    for (int k = 0; k < 12; k++) begin
      phase = $sformatf("bus reset %0d hclk cycles from a loading frame start", 2 * k - 8);
      settings = make_settings(20 + k, 8, 16, 0);
      random_gains(settings);
      write_settings(settings);
      commit_settings();
      frame = random_image(20 + k, 8, 2);
      work.delete();
      idle_beats(26);
      build_frame(frame, 64, 3 * (20 + k + 64), 1);
      push_work();
      repeat (2 * k + 8) @(posedge hclk);
      bus_reset_pulse(0, 4, range(1, 18));
      wait_not_pending(phase);
      wait_drained(phase);
      check_status(phase, 0, 0, 1, 0);
    end

    // resets swept across the status handshake of a frame done event
    settings = make_settings(16, 8, 16, 0);
    write_settings(settings);
    commit_settings();
    for (int k = 0; k < 12; k++) begin
      phase = $sformatf("%0s reset %0d hclk cycles into the frame done handshake", k % 2 ? "pixel" : "bus", k);
      frame = random_image(16, 8, 1);
      build_frame(frame, 64, 3 * (16 + 64));
      push_work();
      wait_beat(work_line[7] + 16 + 3 + 16 + 40);
      repeat (k) @(posedge hclk);
      if (k % 2) pixel_reset_pulse();
      else bus_reset_pulse(1);
      wait_drained(phase);
      resync_status(phase);
      if (k % 2 == 0) begin
        write_settings(settings);
        commit_settings();
      end
      run_frame(random_image(16, 8, 0), 64, 3 * (16 + 64), phase);
      check_status(phase, 0, 0, 1, 0);
    end

    // a bus reset discards every status event from before it, including one whose handshake is under way
    settings = make_settings(32, 8, 16, 0);
    random_gains(settings);
    write_settings(settings);
    commit_settings();
    for (int k = 0; k < 14; k++) begin
      int error_beat;
      phase = $sformatf("bus reset %0d hclk cycles from a frame error", k - 2);
      frame = random_image(32, 8, 0);
      build_frame(frame, 64, 3 * (32 + 64));
      error_beat = work_line[2] + 10;
      for (int x = 10; x < 32; x++) work[work_line[2] + x].valid = 1'b0;
      push_work();
      wait_beat(error_beat - 4);
      repeat (k) @(posedge hclk);
      bus_reset_pulse(1, 4, range(1, 18));
      wait_drained(phase);
      check_status(phase, 0, 0, 0, 0);
      run_frame(random_image(32, 8, 1), 64, 3 * (32 + 64), phase);
      check_status(phase, 0, 0, 1, 0);
    end

    // events in the first pix_clk cycles after a bus reset are discarded, later ones are kept
    for (int j = 0; j < 8; j++) begin
      int error_beat;
      phase = $sformatf("frame error about %0d cycles after a bus reset", j);
      frame = random_image(32, 8, 0);
      build_frame(frame, 64, 3 * (32 + 64));
      error_beat = work_line[2] + 10;
      for (int x = 10; x < 32; x++) work[work_line[2] + x].valid = 1'b0;
      push_work();
      wait_beat(error_beat - 30);
      bus_reset_start(range(1, 18));
      bus_reset_model(1);
      wait_beat(error_beat - j - 1);
      bus_reset_end();
      wait_drained(phase);
      check_status(phase, 0, -1, 0, 0);
      run_frame(random_image(32, 8, 1), 64, 3 * (32 + 64), phase);
      check_status(phase, 0, 0, 1, 0);
    end

    // bus reset during a COEF write changes no other word
    phase = "bus reset during a COEF write";
    for (int i = 0; i < 256; i++) reg_write(ADDR_COEF + 12'(4 * i), $urandom);
    for (int n = 0; n < 3; n++) begin
      int word = range(0, 255);
      logic [31:0] old_value = coef.word[word];
      logic [31:0] new_value = ~old_value;
      id = ahb_push(1, ADDR_COEF + 12'(4 * word), new_value);
      while (!(dp_valid && dp.id == id)) @(negedge hclk);
      #(1.0 + 4.0 * n);
      hresetn = 0;
      bus_quiet_until = 64'h3FFF_FFFF_FFFF_FFFF;
      bus_reset_model(1);
      repeat (4) @(posedge hclk);
      #1;
      hresetn = 1;
      bus_quiet_until = pix_edge + 2;
      for (int i = 0; i < 256; i++) begin
        reg_read(ADDR_COEF + 12'(4 * i), data);
        if (i == word) begin
          if (data !== old_value && data !== new_value)
            fail($sformatf("%s: word %0d reads %h, neither %h nor %h", phase, i, data, old_value, new_value));
          coef.word[i] = data;
        end else if (data !== coef.word[i])
          fail($sformatf("%s to word %0d changed word %0d: %h, expected %h", phase, word, i, data, coef.word[i]));
      end
    end

    // bus reset in the wait states of a read, then accesses from h1 on
    phase = "bus reset during wait states";
    for (int scenario = 0; scenario < 4; scenario++)
      for (int stall = 0; stall < (scenario == 0 ? 2 : 1); stall++) begin
        int word = range(0, 255);
        logic [31:0] old_value = coef.word[word];
        logic [31:0] new_value = ~old_value;
        int target;
        int ids[2];
        case (scenario)
          0: begin
            void'(ahb_push(1, ADDR_COEF + 12'(4 * word), new_value));
            target = ahb_push(0, ADDR_COEF + 12'(4 * word), 0);
          end
          1: begin
            void'(ahb_push(1, ADDR_GAIN, 32'h0102_0304));
            target = ahb_push(0, ADDR_GAIN, 0);
          end
          2: target = ahb_push(0, ADDR_COEF + 12'(4 * word), 0);
          default: target = ahb_push(1, 12'h01C, 32'h1);
        endcase
        while (!(dp_valid && dp.id == target && dp_waits >= stall)) @(negedge hclk);
        #(2.0 + 3.0 * scenario);
        hresetn = 0;
        bus_quiet_until = 64'h3FFF_FFFF_FFFF_FFFF;
        bus_reset_model(1);
        repeat (3) @(posedge hclk);
        ids[0] = ahb_push(0, ADDR_COEF + 12'(4 * word), 0);
        ids[1] = ahb_push(0, ADDR_GAIN, 0);
        @(posedge hclk);
        #1;
        hresetn = 1;
        bus_quiet_until = pix_edge + 2;
        ahb_wait(ids[0], result);
        if (result.rdata !== old_value && result.rdata !== new_value)
          fail($sformatf("%s %0d: COEF word %0d reads %h", phase, scenario, word, result.rdata));
        coef.word[word] = result.rdata;
        ahb_wait(ids[1], result);
        if (result.rdata !== 32'h8080_8080) fail($sformatf("%s %0d: GAIN0 reads %h", phase, scenario, result.rdata));
        reg_check(ADDR_STATUS, 32'h0, phase);
      end

    pixel_reset_sweeps();
  endtask

  // register file, responses and wait states
  task automatic test_ahb();
    logic [11:0] addresses[9] = '{ADDR_CTRL, ADDR_IRQ_ENABLE, ADDR_FRAME_SIZE, ADDR_TILE, ADDR_LIMIT, 12'h020,
                                  12'h024, 12'h028, 12'h02C};
    logic [31:0] masks[9] = '{32'h3, 32'h7, 32'h03FF_07FF, 32'hFF, 32'hF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                              32'hFFFF_FFFF, 32'hFFFF_FFFF};
    logic [11:0] bad[15] = '{12'h01C, 12'h034, 12'h038, 12'h100, 12'h200, 12'h3FC, 12'h001, 12'h002, 12'h003,
                             12'h011, 12'h402, 12'h7FF, 12'h800, 12'hA04, 12'hFFC};
    logic [31:0] data;
    ahb_result_t result;
    lens_settings settings;
    int id;
    int ids[4];
    int word;

    phase = "reset values";
    status_known = 1;
    status_model = 0;
    reg_check(ADDR_CTRL, 32'h0, phase);
    reg_check(ADDR_COMMIT, 32'h0, phase);
    reg_check(ADDR_STATUS, 32'h0, phase);
    reg_check(ADDR_IRQ_ENABLE, 32'h0, phase);
    reg_check(ADDR_FRAME_SIZE, 32'h0320_0500, phase);
    reg_check(ADDR_TILE, 32'h80, phase);
    reg_check(ADDR_LIMIT, 32'h0, phase);
    for (int n = 0; n < 4; n++) reg_check(ADDR_GAIN + 12'(4 * n), 32'h8080_8080, phase);
    reg_check(ADDR_FRAME_COUNT, 32'h0, phase);

    phase = "register read and write";
    for (int round = 0; round < 6; round++)
      foreach (addresses[i]) begin
        data = round == 0 ? 32'hFFFF_FFFF : (round == 1 ? 32'h0 : $urandom);
        reg_write(addresses[i], data);
        reg_check(addresses[i], data & masks[i], phase);
      end
    reg_write(ADDR_IRQ_ENABLE, 0);
    reg_write(ADDR_FRAME_COUNT, 32'hFFFF_FFFF);
    reg_check(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT is read-only");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_check(ADDR_STATUS, 32'h0, "STATUS after write 1 to clear");
    reg_write(ADDR_COMMIT, 32'hFFFF_FFFE);
    reg_check(ADDR_COMMIT, 32'h0, "COMMIT written with bit 0 low");
    foreach (addresses[i]) reg_check(addresses[i], staged_word(addresses[i]), "staged registers");

    phase = "COEF read and write";
    for (int i = 0; i < 256; i++) reg_write(ADDR_COEF + 12'(4 * i), $urandom);
    for (int i = 0; i < 256; i++) reg_check(ADDR_COEF + 12'(4 * i), coef.word[i], phase);

    phase = "ERROR responses";
    foreach (bad[i]) begin
      id = ahb_push(1, bad[i], $urandom);
      ahb_wait(id, result);
      if (!result.resp) fail($sformatf("write to %h not answered ERROR", bad[i]));
      id = ahb_push(0, bad[i], 0);
      ahb_wait(id, result);
      if (!result.resp) fail($sformatf("read of %h not answered ERROR", bad[i]));
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      id = ahb_push(1, ADDR_CTRL, 32'h3, 3'(size));
      ahb_wait(id, result);
      if (!result.resp) fail($sformatf("write of size %0d not answered ERROR", size));
      id = ahb_push(1, ADDR_COEF + 12'h10, $urandom, 3'(size));
      ahb_wait(id, result);
      if (!result.resp) fail($sformatf("COEF write of size %0d not answered ERROR", size));
      id = ahb_push(0, ADDR_GAIN, 0, 3'(size));
      ahb_wait(id, result);
      if (!result.resp) fail($sformatf("read of size %0d not answered ERROR", size));
    end
    // back to back: an ERROR then a good access
    ids[0] = ahb_push(1, 12'h01C, 32'h1);
    ids[1] = ahb_push(1, ADDR_LIMIT, 32'h9);
    ids[2] = ahb_push(0, 12'h035, 0);
    ids[3] = ahb_push(0, ADDR_TILE, 0);
    ahb_wait(ids[0], result);
    ahb_wait(ids[1], result);
    ahb_wait(ids[2], result);
    ahb_wait(ids[3], result);
    if (result.rdata !== staged_word(ADDR_TILE)) fail("read after an ERROR returned the wrong data");
    foreach (addresses[i]) reg_check(addresses[i], staged_word(addresses[i]), "after ERROR accesses");
    for (int i = 0; i < 256; i++) reg_check(ADDR_COEF + 12'(4 * i), coef.word[i], "COEF after ERROR accesses");

    phase = "IDLE, BUSY and unselected transfers";
    data = staged_word(ADDR_CTRL);
    id = ahb_push(1, ADDR_CTRL, ~data, 3'd2, 2'd0);
    ahb_wait(id, result);
    id = ahb_push(1, ADDR_CTRL, ~data, 3'd2, 2'd1);
    ahb_wait(id, result);
    id = ahb_push(1, ADDR_CTRL, ~data, 3'd2, 2'd2, 0);
    ahb_wait(id, result);
    id = ahb_push(1, ADDR_CTRL, ~data, 3'd2, 2'd3, 0, 3);
    ahb_wait(id, result);
    reg_check(ADDR_CTRL, data, phase);
    // another slave's wait states hold back a selected address phase
    ids[0] = ahb_push(0, ADDR_FRAME_SIZE, 0, 3'd2, 2'd2, 0, 4);
    ids[1] = ahb_push(1, ADDR_LIMIT, 32'h6);
    ids[2] = ahb_push(0, ADDR_LIMIT, 0);
    ahb_wait(ids[0], result);
    ahb_wait(ids[1], result);
    ahb_wait(ids[2], result);
    if (result.rdata !== 32'h6) fail($sformatf("LIMIT after a held address phase reads %h", result.rdata));

    phase = "wait states";
    // register write then read
    ids[0] = ahb_push(1, ADDR_GAIN + 12'h4, 32'h1234_5678);
    ids[1] = ahb_push(0, ADDR_GAIN + 12'h4, 0);
    ahb_wait(ids[0], result);
    ahb_wait(ids[1], result);
    if (result.rdata !== 32'h1234_5678) fail($sformatf("register read after write returned %h", result.rdata));
    // write, write, read
    ids[0] = ahb_push(1, ADDR_TILE, 32'h55);
    ids[1] = ahb_push(1, ADDR_LIMIT, 32'h3);
    ids[2] = ahb_push(0, ADDR_TILE, 0);
    ahb_wait(ids[0], result);
    ahb_wait(ids[1], result);
    ahb_wait(ids[2], result);
    if (result.rdata !== 32'h55) fail($sformatf("write-write-read returned %h", result.rdata));
    // COEF write then read of the same word and of another word
    for (int n = 0; n < 8; n++) begin
      word = range(0, 255);
      data = $urandom;
      ids[0] = ahb_push(1, ADDR_COEF + 12'(4 * word), data);
      ids[1] = ahb_push(0, ADDR_COEF + 12'(4 * (n % 2 ? (word + 37) % 256 : word)), 0);
      ahb_wait(ids[0], result);
      ahb_wait(ids[1], result);
      if (result.rdata !== coef.word[n % 2 ? (word + 37) % 256 : word])
        fail($sformatf("COEF read after write returned %h, expected %h", result.rdata,
                       coef.word[n % 2 ? (word + 37) % 256 : word]));
    end
    // write, read, write on COEF, then register and mixed pairs
    word = range(0, 250);
    ids[0] = ahb_push(1, ADDR_COEF + 12'(4 * word), 32'hA5A5_0001);
    ids[1] = ahb_push(0, ADDR_COEF + 12'(4 * word), 0);
    ids[2] = ahb_push(1, ADDR_COEF + 12'(4 * (word + 1)), 32'h5A5A_0002);
    ids[3] = ahb_push(0, ADDR_COEF + 12'(4 * (word + 1)), 0);
    ahb_wait(ids[0], result);
    ahb_wait(ids[1], result);
    if (result.rdata !== 32'hA5A5_0001) fail("write-read-write: first read");
    ahb_wait(ids[2], result);
    ahb_wait(ids[3], result);
    if (result.rdata !== 32'h5A5A_0002) fail("write-read-write: second read");
    ids[0] = ahb_push(1, ADDR_COEF + 12'(4 * word), 32'h0F0F_0003);
    ids[1] = ahb_push(1, ADDR_COEF + 12'(4 * (word + 2)), 32'hF0F0_0004);
    ids[2] = ahb_push(0, ADDR_COEF + 12'(4 * word), 0);
    ids[3] = ahb_push(0, ADDR_LIMIT, 0);
    for (int i = 0; i < 4; i++) ahb_wait(ids[i], result);
    ids[0] = ahb_push(1, ADDR_LIMIT, 32'h7);
    ids[1] = ahb_push(0, ADDR_COEF + 12'(4 * word), 0);
    ids[2] = ahb_push(1, ADDR_COEF + 12'(4 * word), 32'h0000_0005);
    ids[3] = ahb_push(0, ADDR_LIMIT, 0);
    ahb_wait(ids[0], result);
    ahb_wait(ids[1], result);
    if (result.rdata !== 32'h0F0F_0003) fail("COEF read after register write");
    ahb_wait(ids[2], result);
    ahb_wait(ids[3], result);
    if (result.rdata !== 32'h7) fail("register read after COEF write");
    for (int i = 0; i < 256; i++) reg_check(ADDR_COEF + 12'(4 * i), coef.word[i], "COEF after the pairs");

    // COMMIT while a commit is pending is ignored
    phase = "COMMIT while pending";
    settings = make_settings(40, 8, 16, 1);
    random_gains(settings);
    random_map(90);
    write_map_bank(1, map_words);
    write_settings(settings);
    commit_settings();
    reg_check(ADDR_COMMIT, 32'h1, phase);
    reg_check(ADDR_STATUS, 32'h200, phase);
    write_settings(make_settings(48, 8, 16, 1));
    reg_write(ADDR_COMMIT, 32'h1);
    reg_check(ADDR_COMMIT, 32'h1, phase);
    run_frame(random_image(40, 8, 1), 64, 3 * (40 + 64), phase);
    wait_not_pending(phase);
    check_status(phase, 0, 0, 1, 0);
    commit_settings();
    run_frame(random_image(48, 8, 1), 64, 3 * (48 + 64), phase);
    check_status(phase, 0, 0, 1, 0);

    // irq follows each enabled STATUS bit
    phase = "irq";
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      lens_frame frame = random_image(48, 8, 0);
      build_frame(frame, 64, 3 * (48 + 64));
      if (bit_index == 0) ready_low(production_start(1), 40);
      if (bit_index == 1) for (int x = 30; x < 48; x++) work[work_line[5] + x].valid = 1'b0;
      push_work();
      wait_drained(phase);
      repeat (60) @(negedge hclk);
      reg_read(ADDR_STATUS, data);
      status_model = data[2:0];
      status_known = 1;
      if (data[2:0] !== (bit_index == 0 ? 3'b101 : (bit_index == 1 ? 3'b010 : 3'b100)))
        fail($sformatf("irq source %0d: STATUS %h", bit_index, data));
      for (int enable = 0; enable < 8; enable++) begin
        reg_write(ADDR_IRQ_ENABLE, enable);
        repeat (3) @(negedge hclk);
        if (irq !== |(data[2:0] & 3'(enable))) fail($sformatf("irq %b with STATUS %b and enable %b", irq, data[2:0], enable));
      end
      reg_write(ADDR_IRQ_ENABLE, 32'h7);
      reg_write(ADDR_STATUS, 32'(1 << bit_index));
      repeat (3) @(negedge hclk);
      reg_write(ADDR_STATUS, 32'h7);
      repeat (3) @(negedge hclk);
      if (irq !== 1'b0) fail("irq stays high after STATUS is cleared");
      reg_write(ADDR_IRQ_ENABLE, 32'h0);
      lost_mark = lost;
      frame_errors_mark = seq.frame_errors;
      frames_done_mark = frames_done;
    end

    commit_window_sweep();
  endtask

  function automatic void expected_frame(lens_frame frame, lens_settings settings, ref logic [13:0] image[$]);
    image.delete();
    for (int y = 0; y < frame.height; y++)
      for (int x = 0; x < frame.width; x++)
        image.push_back({12'(lens_pixel(frame, settings, coef, x, y)), x == 0 && y == 0, x == 0});
  endfunction

  // COMMIT swept across a frame start, from before the data phase ends to well after it
  // A frame start sampled at the fourth pix_clk edge after the data phase or later must load the new
  // settings. An earlier one may load them or not, but the frame must then be exact with one of the
  // two, and PENDING must say which.
  task automatic commit_window_sweep();
    lens_settings current = make_settings(24, 8, 16, 1);
    lens_settings next = make_settings(24, 8, 16, 1);
    lens_settings other;
    lens_frame frame;
    logic [13:0] image_current[$];
    logic [13:0] image_next[$];
    logic [31:0] data;
    ahb_result_t result;
    int differ;
    int id;
    longint offset;
    bit loaded;
    bit match_current;
    bit match_next;
    int loads[int];
    int stays[int];

    phase = "COMMIT window setup";
    foreach (current.gain[i]) current.gain[i] = 40;
    foreach (next.gain[i]) next.gain[i] = 230;
    next.noise_shift = 3;
    write_settings(current);
    commit_settings();
    run_frame(random_image(24, 8, 1), 64, 3 * (24 + 64), phase);
    check_status(phase, 0, 0, 1, 0);

    // each round aims at the first offset from -1 to 8 not yet seen
    for (int n = 0; n < 30; n++) begin
      int aim = -2;
      int lead = 36 + n % 3;
      for (int k = -1; k <= 8 && aim < -1; k++) if (!loads.exists(k) && !stays.exists(k)) aim = k;
      if (aim < -1) break;
      phase = $sformatf("COMMIT aimed %0d pix_clk edges before a frame start", aim);
      write_settings(next);
      frame = random_image(24, 8, 1);
      expected_frame(frame, current, image_current);
      expected_frame(frame, next, image_next);
      differ = 0;
      foreach (image_current[i]) if (image_current[i] !== image_next[i]) differ++;
      if (differ < 20) fail($sformatf("bench: the two settings differ in only %0d pixels", differ));

      // the model stands aside for this frame, which is judged against both images
      seq.armed = 0;
      seq.track = 0;
      free_output = 1;
      captured.delete();
      capture_on = 1;
      work.delete();
      idle_beats(lead);
      build_frame(frame, 64, 3 * (24 + 64), 1);
      push_work();
      wait_beat(lead - aim - 3);
      id = ahb_push(1, ADDR_COMMIT, 32'h1);
      ahb_wait(id, result);
      offset = work_base + lead - ahb_end_pix[id];
      ahb_end_edge.delete(id);
      ahb_end_pix.delete(id);
      wait_stim();
      repeat (100) @(negedge pix_clk);
      capture_on = 0;
      free_output = 0;
      seq.track = 1;

      match_current = captured.size() == image_current.size();
      match_next = match_current;
      foreach (captured[i]) begin
        if (i < image_current.size() && captured[i] !== image_current[i]) match_current = 0;
        if (i < image_next.size() && captured[i] !== image_next[i]) match_next = 0;
      end
      loaded = match_next;
      if (!match_current && !match_next)
        fail($sformatf("frame start %0d edges after COMMIT: %0d pixels sent, matching neither settings", offset,
                       captured.size()));
      if (offset >= 4 && !loaded) fail($sformatf("frame start %0d edges after COMMIT did not load", offset));
      if (loaded) loads[int'(offset)] = 1;
      else stays[int'(offset)] = 1;
      reg_read(ADDR_COMMIT, data);
      if (data[0] !== !loaded)
        fail($sformatf("frame start %0d edges after COMMIT: %s, but PENDING reads %b", offset,
                       loaded ? "loaded" : "not loaded", data[0]));
      frames_done++;

      // an unloaded commit loads at the next frame start
      seq.active = loaded ? next.copy() : current.copy();
      seq.snapshot = next.copy();
      seq.armed = !loaded;
      seq.armed_from = pix_edge;
      if (!loaded) run_frame(random_image(24, 8, 2), 64, 3 * (24 + 64), phase);
      check_status(phase, 0, 0, loaded ? 1 : 2, 0);
      other = current;
      current = next;
      next = other;
    end

    phase = "COMMIT window";
    for (int k = -1; k <= 8; k++)
      $display("frame start %0d pix_clk edges after the COMMIT data phase: %s", k,
               loads.exists(k) ? (stays.exists(k) ? "loaded or not" : "loaded") : (stays.exists(k) ? "not loaded" : "not run"));
    for (int k = -1; k <= 8; k++)
      if (!loads.exists(k) && !stays.exists(k)) fail($sformatf("the sweep missed a frame start %0d edges after COMMIT", k));
  endtask

  // weights that change strongly from one grid row to the next, at minimum blanking
  task automatic test_map();
    lens_settings settings;
    phase = "striped map, tile 16";
    striped_map();
    settings = make_settings(48, 40, 16, 0);
    random_gains(settings);
    configure(settings);
    run_frame(random_image(48, 40, 0), 64, 3 * (48 + 64), phase);
    check_status(phase, 0, 0, 1, 0);

    phase = "striped map, tile 128, bank swap";
    for (int j = 0; j < GRID_ROWS; j++)
      for (int i = 0; i < GRID_COLUMNS; i++)
        map_words[GRID_COLUMNS * j + i] = j % 2 == 0 ? pack_weights(-128, 127, -128, 0) : pack_weights(127, -128, 127, 0);
    settings = make_settings(140, 12, 128, 1);
    random_gains(settings);
    configure(settings);
    run_frame(random_image(140, 12, 0), 64, 3 * (140 + 64), phase);
    check_status(phase, 0, 0, 1, 0);

    phase = "narrow frame, tile 16";
    random_map(128);
    settings = make_settings(16, 8, 16, 0);
    random_gains(settings);
    configure(settings);
    run_frame(random_image(16, 8, 0), 64, 3 * (16 + 64), phase);
    check_status(phase, 0, 0, 1, 0);

    phase = "back to bank 1 at a frame start";
    settings = make_settings(128, 10, 128, 1);
    random_gains(settings);
    write_settings(settings);
    commit_settings();
    run_frame(random_image(128, 10, 1), 64, 3 * (128 + 64), phase);
    check_status(phase, 0, 0, 1, 0);

    phase = "tile 16, full width of the grid";
    random_map(128);
    settings = make_settings(160, 8, 16, 1);
    random_gains(settings);
    configure(settings);
    run_frame(random_image(160, 8, 0), 64, 3 * (160 + 64), phase);
    check_status(phase, 0, 0, 1, 0);

    phase = "tile 16, full height of the grid";
    striped_map();
    settings = make_settings(24, 112, 16, 0);
    random_gains(settings);
    configure(settings);
    run_frame(random_image(24, 112, 1), 64, 3 * (24 + 64), phase);
    check_status(phase, 0, 0, 1, 0);
  endtask

  // overflow events at many phases between the clocks, and events close together
  task automatic test_crossing();
    lens_settings settings = make_settings(72, 30, 16, 0);
    lens_frame frame;
    phase = "crossing setup";
    random_gains(settings);
    random_map(64);
    configure(settings);
    frame = random_image(72, 30, 0);
    build_frame(frame, 200, 3 * (72 + 64));
    for (int y = 0; y + 3 < 30; y++) ready_low(production_start(y) + 5 + y % 7, 33 + y % 4);
    push_work();
    for (int y = 0; y + 3 < 30; y++) begin
      phase = $sformatf("overflow on output line %0d", y);
      wait_beat(production_start(y) - 20);
      hclk_nudge = 0.37 * real'((y * 7) % 19);
      wait_beat(production_start(y) + 80);
      check_status(phase, 1, 0, 0, 1 + y % 4);
    end
    wait_drained("crossing frame");
    check_status("crossing frame", 0, 0, 1, 0);

    phase = "events close together";
    settings.height = 8;
    write_settings(settings);
    commit_settings();
    frame = random_image(72, 8, 1);
    build_frame(frame, 64, 0);
    ready_low(production_start(4) + 30, 40);
    idle_beats(64);
    for (int x = 0; x < 72; x++)
      work.push_back('{valid: 1'b1, data: 12'(range(0, 4095)), frame_start: 1'b0, line_start: x == 0, ready: 1'b1});
    idle_beats(3 * (72 + 64));
    push_work();
    wait_drained(phase);
    check_status(phase, 0, 1, 1, 8);

    status_clear_sweep();
  endtask

  // a STATUS write of 1 to clear swept across the hclk edge at which an overflow event sets the bit
  // irq rises one edge after the bit is set, which shows that edge. The bit must read 1 when the
  // write's data phase ends at or before it, and 0 when the write ends later.
  task automatic status_clear_sweep();
    lens_settings settings = make_settings(72, 26, 16, 0);
    lens_frame frame;
    logic [31:0] data;
    ahb_result_t result;
    longint delay = -1;
    longint base;
    longint target;
    longint write_edge;
    longint set_edge;
    int id;
    int start;
    int met = 0;
    int later = 0;

    phase = "STATUS clear setup";
    random_gains(settings);
    write_settings(settings);
    commit_settings();
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    status_known = 0;
    frame = random_image(72, 26, 0);
    build_frame(frame, 200, 3 * (72 + 64));
    for (int y = 0; y + 3 < 26; y++) ready_low(production_start(y) + 5, 33);
    push_work();
    for (int y = 0; y + 3 < 26; y++) begin
      phase = $sformatf("STATUS clear on output line %0d", y);
      start = production_start(y) + 5;
      wait_beat(start);
      irq_rise = -1;
      irq_watch = 1;
      base = hclk_edge;
      target = base + delay + (y % 5) - 2;
      write_edge = -1;
      if (delay >= 0) begin
        @(negedge hclk);
        while (hclk_edge < target - 3) @(negedge hclk);
        #1;
        id = ahb_push(1, ADDR_STATUS, 32'h1);
        ahb_wait(id, result);
        write_edge = ahb_end_edge[id];
        ahb_end_edge.delete(id);
        ahb_end_pix.delete(id);
      end
      for (int i = 0; i < 200 && irq_rise < 0; i++) @(negedge hclk);
      irq_watch = 0;
      if (irq_rise < 0) fail("overflow event never raised irq");
      set_edge = irq_rise - 1;
      if (delay < 0) delay = set_edge - base;
      repeat (4) @(negedge hclk);
      reg_read(ADDR_STATUS, data);
      if (write_edge >= 0) begin
        if (write_edge == set_edge) met++;
        if (write_edge > set_edge) later++;
        if (data[0] !== (write_edge <= set_edge))
          fail($sformatf("write 1 to clear %0d edges after the overflow bit was set: STATUS %h", write_edge - set_edge,
                         data));
      end else if (data[0] !== 1'b1) fail($sformatf("STATUS %h after an overflow", data));
      if (lost - lost_mark != 1) fail($sformatf("%0d pixels lost, expected 1", lost - lost_mark));
      reg_write(ADDR_STATUS, 32'h7);
      lost_mark = lost;
      repeat (4) @(negedge hclk);
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    wait_drained("STATUS clear frame");
    check_status("STATUS clear frame", 0, 0, 1, 0);
    $display("STATUS clear met the overflow event at its own edge %0d times and came after it %0d times", met, later);
    if (met == 0 || later == 0) fail("the STATUS clear sweep missed the edge at which the bit is set");
  endtask

  // STATUS read at every hclk cycle across a frame start that ends a running frame
  // BUSY may drop for a single pix_clk cycle, which a read sees only at some phases of hclk, so each
  // case is run at five phases. Reads are skipped only for the rise from idle and for the fall.
  task automatic test_busy();
    lens_settings settings = make_settings(24, 8, 16, 0);
    lens_frame first;
    lens_frame second;
    ahb_result_t result;
    int ids[$];
    bit busy[$];
    longint read_edge[$];
    longint start_edge;
    longint drained_edge;
    int lead = 16;
    int reads;
    int low_reads;
    bit fallen;

    phase = "BUSY setup";
    random_gains(settings);
    random_map(100);
    configure(settings);

    for (int restart = 0; restart < 2; restart++)
      for (int round = 0; round < 5; round++) begin
        string place = restart == 0 ? "after pixel 9 of line 0" : "in the blanking after line 4";
        phase = $sformatf("BUSY across a frame start %s, hclk phase %0d", place, round);
        hclk_nudge = 4.1;
        repeat (4) @(negedge hclk);
        first = random_image(24, 8, 1);
        second = random_image(24, 8, 0);
        work.delete();
        idle_beats(lead);
        build_frame(first, 64, 0, 1);
        truncate_work(restart == 0 ? lead + 10 : work_line[4] + 24 + 40);
        build_frame(second, 64, 3 * (24 + 64), 1);
        reads = (work.size() + 60) * 5 / 8;
        push_work();
        ids.delete();
        busy.delete();
        read_edge.delete();
        for (int i = 0; i < reads; i++) ids.push_back(ahb_push(0, ADDR_STATUS, 0));
        foreach (ids[i]) begin
          ahb_wait(ids[i], result);
          busy.push_back(result.rdata[8]);
          read_edge.push_back(ahb_end_pix[ids[i]]);
          ahb_end_edge.delete(ids[i]);
          ahb_end_pix.delete(ids[i]);
        end
        drained_edge = last_pixel_edge;
        wait_drained(phase);
        if (last_pixel_edge != drained_edge) fail("the second frame was not sent within the reads");

        // rise from idle: pin stage, busy register a clock later, bit_sync and the read register
        start_edge = work_base + lead;
        low_reads = 0;
        fallen = 0;
        foreach (busy[i]) begin
          if (read_edge[i] >= start_edge + 12 && read_edge[i] <= drained_edge && !busy[i]) begin
            low_reads++;
            if (low_reads <= 2)
              fail($sformatf("BUSY reads 0 at pix_clk edge %0d, %0d edges after the first frame start", read_edge[i],
                             read_edge[i] - start_edge));
          end
          if (read_edge[i] > drained_edge && !busy[i]) fallen = 1;
          if (read_edge[i] >= drained_edge + 12 && busy[i])
            fail($sformatf("BUSY reads 1 %0d edges after the last pixel left", read_edge[i] - drained_edge));
          if (fallen && busy[i]) fail("BUSY rose again after it fell");
        end
        if (!fallen) fail("BUSY never fell");
        check_status(phase, 0, 1, 1, 0);
      end
  endtask

  // a bus reset and a pixel reset that end 'bus_delay' ns apart (negative when hresetn falls first)
  task automatic staggered_resets(real bus_delay, bit snapshot_clears);
    @(posedge pix_clk);
    #1;
    pix_rst_n = 0;
    flush_stim();
    status_known = 0;
    fork
      begin
        #(200.0);
        pix_rst_n = 1;
      end
      begin
        #(200.0 + bus_delay);
        hresetn = 0;
        bus_quiet_until = 64'h3FFF_FFFF_FFFF_FFFF;
        bus_reset_model(snapshot_clears);
        repeat (5) @(posedge hclk);
        bus_reset_end();
      end
    join
  endtask

  // hresetn alone, asserted in the first hclk cycles after a pixel reset is released
  // The pixel reset's own load is a pending commit, so the snapshot must keep the committed settings
  // through the bus reset, gains included. Asserted 4 hclk cycles before the release it is both resets.
  task automatic test_reset_release();
    lens_settings settings = make_settings(64, 16, 32, 0);
    real bus_delays[$];

    phase = "reset release setup";
    settings.noise_shift = 7;
    for (int i = 0; i < 4; i++) settings.gain[i] = 'h44 - 'h11 * i;
    random_map(100);
    for (int d = 0; d <= 80; d++) bus_delays.push_back(real'(d));
    bus_delays.push_back(-81.0);
    bus_delays.push_back(-100.0);

    foreach (bus_delays[n]) begin
      bit both = bus_delays[n] < 0.0;
      phase = "reload after both resets";
      if (n == 0 || bus_delays[n - 1] < 0.0) begin
        configure(settings);
        run_frame(random_image(64, 16, 1), 64, 3 * (64 + 64), phase);
        check_status(phase, 0, 0, 1, 0);
      end
      phase = $sformatf("hresetn %0.0f ns after the pixel reset is released", bus_delays[n]);
      reg_check(ADDR_COMMIT, 32'h0, phase);
      staggered_resets(bus_delays[n], both);
      wait_not_pending(phase);
      reg_check(ADDR_CTRL, 32'h0, phase);
      reg_check(ADDR_GAIN, 32'h8080_8080, phase);
      run_frame(random_image(64, 16, 1), 64, 3 * (64 + 64), phase);
      check_status(phase, 0, 0, both ? 0 : 1, 0);
    end
  endtask

  // hresetn asserted on the hclk edges of a COMMIT write, in the same step as the edge or just before it
  // Zero-delay simulation of an earlier assertion clears the bus flops before the edge, so only the
  // same-step case lets flops that hresetn does not reset see the bus flops' values from before the
  // reset. The commit must then be taken with the settings staged before the reset or refused.
  task automatic test_commit_reset();
    lens_settings current = make_settings(32, 8, 16, 0);
    lens_settings next = make_settings(24, 8, 16, 0);
    real leads[3] = '{0.0, 0.001, 0.3};
    ahb_result_t result;
    logic [31:0] data;
    int id;
    int taken = 0;
    int refused = 0;

    phase = "COMMIT under hresetn setup";
    random_map(100);
    for (int i = 0; i < 16; i++) begin
      current.gain[i] = 60 + 4 * i;
      next.gain[i] = 250 - 9 * i;
    end
    next.noise_shift = 2;
    next.map_bank = 1;
    write_map_bank(0, map_words);
    random_map(120);
    write_map_bank(1, map_words);
    write_settings(current);
    commit_settings();
    run_frame(random_image(32, 8, 1), 64, 3 * (32 + 64), phase);
    check_status(phase, 0, 0, 1, 0);

    for (int target = -1; target <= 1; target++)
      foreach (leads[n]) begin
        string edge_name = target < 0 ? "COMMIT address phase edge" : "COMMIT data phase edge";
        if (target > 0) edge_name = "edge after the COMMIT";
        phase = $sformatf("hresetn %0.3f ns before the %s", leads[n], edge_name);
        write_settings(next);
        id = ahb_push(1, ADDR_COMMIT, 32'h1);
        // the master may already have taken the item at this negedge
        #0.5;
        while (!(ap_valid && ap.id == id)) begin
          @(negedge hclk);
          #0.5;
        end
        if (target >= 0) begin
          @(negedge hclk);
          #0.5;
        end
        if (target > 0) begin
          @(negedge hclk);
          #0.5;
        end
        if (leads[n] == 0.0) begin
          bus_reset_at_edge = 1;
          @(posedge hclk);
        end else begin
          #(hclk_half - 0.5 - leads[n]);
          hresetn = 0;
        end
        bus_quiet_until = 64'h3FFF_FFFF_FFFF_FFFF;
        repeat (5) @(posedge hclk);
        bus_reset_end();
        ahb_wait(id, result);
        repeat (2) @(negedge hclk);
        reg_read(ADDR_COMMIT, data);

        // a taken commit loads the next frame start, a refused one leaves the snapshot at reset values
        if (data[0]) begin
          taken++;
          bus_reset_model(0);
          seq.commit(next, pix_edge);
          run_frame(random_image(24, 8, 1), 64, 3 * (24 + 64), {phase, ", taken"});
          wait_not_pending(phase);
          check_status({phase, ", taken"}, 0, 0, 1, 0);
          write_settings(current);
          commit_settings();
          run_frame(random_image(32, 8, 1), 64, 3 * (32 + 64), phase);
          check_status(phase, 0, 0, 1, 0);
        end else begin
          refused++;
          bus_reset_model(1);
          run_frame(random_image(32, 8, 1), 64, 3 * (32 + 64), {phase, ", refused"});
          check_status({phase, ", refused"}, 0, 0, 1, 0);
          pixel_reset_pulse();
          wait_not_pending(phase);
          run_frame(random_image(32, 8, 2), 64, 3 * (32 + 64), {phase, ", refused, after a pixel reset"});
          check_status({phase, ", refused, after a pixel reset"}, 0, 0, 0, 0);
          write_settings(current);
          commit_settings();
          run_frame(random_image(32, 8, 1), 64, 3 * (32 + 64), phase);
          check_status(phase, 0, 0, 1, 0);
        end
      end
    $display("COMMIT under hresetn: %0d taken, %0d refused", taken, refused);
  endtask

  // pixel reset 1 ps before (placement -1), in the same step as (0) or 1 ps after (1) edge 'target'
  task automatic pixel_reset_near(longint target, int placement);
    while (pix_edge < target - 1) @(negedge pix_clk);
    if (pix_edge != target - 1)
      fail($sformatf("bench: pixel reset for edge %0d placed at edge %0d", target, pix_edge + 1));
    if (placement < 0) begin
      #(pix_period / 2.0 - 0.001);
      pix_rst_n = 0;
    end else if (placement == 0) begin
      pixel_reset_at_edge = 1;
      @(posedge pix_clk);
    end else begin
      @(posedge pix_clk);
      #0.001;
      pix_rst_n = 0;
    end
    flush_stim();
    status_known = 0;
    repeat (4) @(posedge hclk);
    @(posedge pix_clk);
    #2;
    pix_rst_n = 1;
  endtask

  // sticky bits that must and may be set, and FRAME_COUNT one up exactly when FRAME_DONE is set
  task automatic check_events(logic [2:0] must, logic [2:0] may);
    logic [31:0] status;
    logic [31:0] count;
    int counted;
    repeat (60) @(negedge hclk);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_FRAME_COUNT, count);
    counted = int'(count) - (frames_done - frames_done_bus);
    if ((status[2:0] & must) != must || (status[2:0] & ~(must | may)) != 3'd0)
      fail($sformatf("STATUS %h, sticky bits %b required and %b allowed", status, must, must | may));
    if (counted != int'(status[2]))
      fail($sformatf("FRAME_COUNT moved by %0d with FRAME_DONE %b", counted, status[2]));
    frames_done_bus = frames_done - int'(count);
    reg_write(ADDR_STATUS, 32'h7);
    lost_mark = lost;
    frame_errors_mark = seq.frame_errors;
    frames_done_mark = frames_done;
  endtask

  // stimulus for one event kind: 0 frame done, 1 frame error by an early frame start, 2 overflow
  function automatic void event_frame(int kind);
    lens_frame first = random_image(64, 8, 1);
    lens_frame second = random_image(64, 8, 2);
    if (kind == 1) begin
      build_frame(first, 64, 0);
      truncate_work(work_line[4] + 64 + 20);
      build_frame(second, 64, 3 * (64 + 64), 1);
    end else begin
      build_frame(first, 64, 3 * (64 + 64));
      if (kind == 2) ready_low(production_start(1) + 5, 33);
    end
  endfunction

  // pixel resets swept across the edge at which each frame event is taken
  // An event taken at edge E is discarded by a pixel reset asserted before edge E + 1 and reported
  // for one asserted after it; in the same step as E + 1 either may happen. The reset itself raises
  // no event, so every other bit and FRAME_COUNT must stay as the frames left them.
  task automatic test_event_reset();
    lens_settings settings = make_settings(64, 8, 16, 0);
    string kind_names[3] = '{"frame done", "frame error", "overflow"};
    string placement_names[3] = '{"1 ps before", "in the same step as", "1 ps after"};
    longint event_edge[3];
    logic [2:0] event_bit;
    logic [2:0] must;
    logic [2:0] may;
    longint target;
    int reported = 0;
    int discarded = 0;
    int either = 0;

    phase = "event reset setup";
    random_gains(settings);
    random_map(100);
    configure(settings);

    // uncut frames give the edge at which each event is taken
    // The frame done is taken at the issue of the frame's last pixel, PIPELINE_EDGES edges before that
    // pixel transfers with ready high. A frame error or an overflow is taken one edge after the edge at
    // which the model raises it.
    for (int kind = 0; kind < 3; kind++) begin
      phase = $sformatf("event reset, uncut %s frame", kind_names[kind]);
      event_frame(kind);
      push_work();
      wait_drained(phase);
      case (kind)
        0: event_edge[kind] = last_pixel_edge - PIPELINE_EDGES - work_base;
        1: event_edge[kind] = seq.last_error_edge + 1 - work_base;
        default: event_edge[kind] = last_loss_edge + 1 - work_base;
      endcase
      check_status(phase, 0, kind == 1, 1, kind == 2);
    end

    for (int kind = 0; kind < 3; kind++)
      for (int offset = -3; offset <= 3; offset++)
        for (int placement = -1; placement <= 1; placement++) begin
          phase = $sformatf("%s taken at edge E, pixel reset %s edge E", kind_names[kind],
                            placement_names[placement + 1]);
          if (offset != 0) phase = $sformatf("%s %s %0d", phase, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
          event_frame(kind);
          push_work();
          wait_beat(0);
          target = work_base + event_edge[kind] + offset;
          pixel_reset_near(target, placement);
          wait_not_pending(phase);
          event_bit = 3'b100 >> kind;
          must = 3'd0;
          may = 3'd0;
          if (offset > 1 || (offset == 1 && placement > 0)) must = event_bit;
          else if (offset == 1 && placement == 0) may = event_bit;
          check_events(must, may);
          if (must != 3'd0) reported++;
          else if (may != 3'd0) either++;
          else discarded++;
        end

    phase = "event reset, after the sweeps";
    run_frame(random_image(64, 8, 0), 64, 3 * (64 + 64), phase);
    check_status(phase, 0, 0, 1, 0);
    $display("pixel resets at frame events: %0d reported, %0d discarded, %0d either", reported, discarded, either);
  endtask

  // hclk edge times, keyed by the edge count that the AHB master records
  bit hclk_times_on = 0;
  realtime hclk_time[longint];

  always @(posedge hclk) if (hclk_times_on) hclk_time[hclk_edge + 1] = $realtime;

  // pixel reset under test: assertion time and the hclk edges counted by then
  realtime pixel_reset_time = 0;
  longint pixel_reset_hclk = 0;

  function automatic void busy_pixel_reset();
    pix_rst_n = 0;
    pixel_reset_time = $realtime;
    pixel_reset_hclk = hclk_edge;
    flush_stim();
    status_known = 0;
  endfunction

  function automatic void busy_bus_reset();
    hresetn = 0;
    bus_quiet_until = 64'h3FFF_FFFF_FFFF_FFFF;
    bus_reset_model(1);
  endfunction

  // BUSY in STATUS reads around a pixel reset
  // 'first' is the earliest reset assertion, 'h1' the first hclk edge after an hresetn release (0 for none).
  // A read without wait states samples STATUS one hclk edge before its data phase ends.
  task automatic check_busy_reads(int ids[$], realtime first, longint h1);
    realtime limit = pixel_reset_time + 3.0 * pix_period + 6.0 * hclk_half;
    ahb_result_t result;
    longint sample_edge;
    realtime sampled;
    int reads_before = 0;
    int high_before = 0;
    int reads_after = 0;

    foreach (ids[i]) begin
      ahb_wait(ids[i], result);
      if (result.aborted) continue;
      sample_edge = ahb_end_edge[ids[i]] - 1;
      if (result.waits > 0) sample_edge = sample_edge - result.waits + 1;
      ahb_end_edge.delete(ids[i]);
      ahb_end_pix.delete(ids[i]);
      if (!hclk_time.exists(sample_edge)) begin
        fail($sformatf("bench: no time recorded for hclk edge %0d", sample_edge));
        continue;
      end
      sampled = hclk_time[sample_edge];

      if (sampled < first && sampled >= first - 6.0 * hclk_half) begin
        reads_before++;
        if (result.rdata[8]) high_before++;
      end
      if (h1 > 0 && sample_edge >= h1 && sample_edge <= h1 + 1 && result.rdata[8])
        fail($sformatf("BUSY reads 1 at h%0d after the hresetn release", sample_edge - h1 + 1));
      if (sampled > limit) begin
        reads_after++;
        if (result.rdata[8])
          fail($sformatf("BUSY reads 1 at hclk edge %0d after pix_rst_n fell, %0.1f ns after it (due 0 from %0.1f)",
                         sample_edge - pixel_reset_hclk, sampled - pixel_reset_time, limit - pixel_reset_time));
      end
    end

    if (high_before == 0)
      fail($sformatf("none of the %0d reads in the 3 hclk cycles before the reset saw BUSY 1", reads_before));
    if (reads_after < 20) fail($sformatf("only %0d reads sampled after BUSY is due to fall", reads_after));
    hclk_time.delete();
  endtask

  // BUSY across a pixel reset mid-frame, alone and with hresetn
  // The frame's input is cut with the reset and no frame start follows, so BUSY must stay 0 from three
  // pix_clk and three hclk cycles after the assertion until the reads stop.
  task automatic test_busy_reset();
    lens_settings settings = make_settings(24, 8, 16, 0);
    string place_names[3] = '{"mid-line", "early in the end-of-frame lines", "late in the end-of-frame lines"};
    string order_names[3] = '{"asserted together", "hresetn first", "pix_rst_n first"};
    real offsets[3] = '{1.3, 5.9, 10.7};
    int lengths[2] = '{4, 20};
    int lead = 20;
    int beats[3];
    int last_beat;
    int span;
    int ids[$];
    realtime first;
    longint h1;

    phase = "BUSY reset setup";
    random_gains(settings);
    random_map(100);
    configure(settings);
    hclk_times_on = 1;

    // an uncut frame gives the span of the end-of-frame lines
    run_frame(random_image(24, 8, 1), 64, 3 * (24 + 64), phase);
    last_beat = work_line[7] + 23;
    span = int'(last_pixel_edge - work_base - last_beat) - PIPELINE_EDGES - 1;
    check_status(phase, 0, 0, 1, 0);
    if (span < 3 * 24 || span > 3 * (24 + 64)) fail($sformatf("end-of-frame lines took %0d clocks", span));
    beats = '{work_line[2] + 11, last_beat + span / 3, last_beat + span - 4};

    // pixel reset alone, at the minimum length and held longer
    foreach (lengths[l])
      foreach (beats[p])
        for (int round = 0; round < 2; round++) begin
          phase = $sformatf("BUSY reset: pixel reset of %0d hclk cycles %s, hclk phase %0d", lengths[l],
                            place_names[p], round);
          hclk_nudge = 4.1 + 3.7 * round;
          repeat (4) @(negedge hclk);
          build_frame(random_image(24, 8, round), 64, 3 * (24 + 64));
          push_work();
          wait_beat(beats[p] - lead);
          ids.delete();
          for (int i = 0; i < lengths[l] + 40; i++) ids.push_back(ahb_push(0, ADDR_STATUS, 0));
          wait_beat(beats[p] - 1);
          @(posedge pix_clk);
          #(offsets[(l + p + round) % 3]);
          busy_pixel_reset();
          repeat (lengths[l] + 1) @(posedge hclk);
          @(posedge pix_clk);
          #2;
          pix_rst_n = 1;
          check_busy_reads(ids, pixel_reset_time, 0);
          wait_not_pending(phase);
          check_status(phase, 0, 0, 0, 0);
        end

    // both resets, hresetn released first while pix_rst_n is held
    for (int order = 0; order < 3; order++) begin
      int p = order % 2;
      phase = $sformatf("BUSY reset: both resets %s, %s", order_names[order], place_names[p]);
      hclk_nudge = 2.9;
      repeat (4) @(negedge hclk);
      build_frame(random_image(24, 8, order), 64, 3 * (24 + 64));
      push_work();
      wait_beat(beats[p] - lead);
      ids.delete();
      for (int i = 0; i < 50; i++) ids.push_back(ahb_push(0, ADDR_STATUS, 0));
      wait_beat(beats[p] - 1);
      @(posedge pix_clk);
      #(offsets[order]);
      first = $realtime;
      if (order != 2) busy_bus_reset();
      if (order != 1) busy_pixel_reset();
      if (order != 0) begin
        repeat (2) @(posedge hclk);
        #3.73;
        if (order == 1) busy_pixel_reset();
        else busy_bus_reset();
      end
      repeat (5) @(posedge hclk);
      bus_reset_end();
      h1 = hclk_edge + 1;
      repeat (10) @(posedge hclk);
      @(posedge pix_clk);
      #2;
      pix_rst_n = 1;
      check_busy_reads(ids, first, h1);
      wait_not_pending(phase);
      reg_check(ADDR_CTRL, 32'h0, phase);
      check_status(phase, 0, 0, 0, 0);
      configure(settings);
    end

    phase = "BUSY reset, a frame after the resets";
    hclk_times_on = 0;
    run_frame(random_image(24, 8, 2), 64, 3 * (24 + 64), phase);
    check_status(phase, 0, 0, 1, 0);
  endtask

  task automatic start_run();
    full_reset();
    repeat (3) @(negedge pix_clk);
    pix_checks = 1;
    bus_checks = 1;
    wait_not_pending("after power-up reset");
  endtask

  function automatic void finish_run();
    if (seq.ambiguities != ambiguities_seen) fail(seq.ambiguity);
    $display("%0d pixels transferred, %0d lost, %0d frames done, %0d frame errors", transfers, lost, frames_done,
             seq.frame_errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  initial begin
    #(8_000_000);
    fail("watchdog expired");
    finish_run();
  end

  initial begin
    int seed;
    string tests[$];
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("errors_shown=%d", errors_shown)) errors_shown = 40;
    void'($urandom(seed));
    #1;
    if (check_tables() != 0) fail("lens tables disagree with the plan");
    // a run may take several tests, separated by commas, each after a fresh reset of both domains
    split_tests(test_name, tests);
    foreach (tests[n]) begin
      test_name = tests[n];
      start_run();
      run_test(test_name);
    end
    finish_run();
  end

  function automatic void split_tests(string list, ref string names[$]);
    int from = 0;
    names.delete();
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "random": test_random(12);
      "ready": test_ready();
      "errors": test_errors();
      "resets": test_resets();
      "ahb": test_ahb();
      "map": test_map();
      "crossing": test_crossing();
      "busy": test_busy();
      "reset_release": test_reset_release();
      "commit_reset": test_commit_reset();
      "event_reset": test_event_reset();
      "busy_reset": test_busy_reset();
      default: fail({"unknown test ", name});
    endcase
  endtask

endmodule
