`timescale 1ns / 1ps

module differential_tb;

  // clocks
  logic pix_clk = 0;
  logic hclk = 0;
  int seed = 1;
  longint pix_cycles = 200000;
  int verbose = 0;
  int clean = 0;        // legal input, no resets
  int short_drops = 0;  // with clean, ready drops of 1 to 32 clocks

  initial forever #6.25 pix_clk = ~pix_clk;

  // hclk at 50 MHz, now and then a longer low phase, so its phase walks against pix_clk
  initial begin
    #3.1;
    forever begin
      #10.0 hclk = 1;
      #10.0 hclk = 0;
      if ($urandom % 40 == 0) #(real'($urandom % 12500) / 1000.0);
    end
  end

  longint pc = 0;
  longint hc = 0;
  always @(posedge pix_clk) pc <= pc + 1;
  always @(posedge hclk) hc <= hc + 1;

  // shared inputs
  logic pix_rst_n = 0;
  logic hresetn = 0;
  logic pix_in_valid = 0;
  logic [11:0] pix_in_data = 0;
  logic pix_in_frame_start = 0;
  logic pix_in_line_start = 0;
  logic pix_out_ready = 1;
  logic hsel = 0;
  logic [11:0] haddr = 0;
  logic [1:0] htrans = 0;
  logic hwrite = 0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = 0;
  logic hready;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = 0;

  // outputs
  logic o_valid, n_valid, o_fs, n_fs, o_ls, n_ls;
  logic [11:0] o_data, n_data;
  logic o_hreadyout, n_hreadyout, o_hresp, n_hresp, o_irq, n_irq;
  logic [31:0] o_hrdata, n_hrdata;
  logic [7:0] o_scan_out, n_scan_out;

  // one slave, so hready is the old design's hreadyout
  assign hready = o_hreadyout;

  old_lens_deconv dut_old (
    .*,
    .pix_out_valid(o_valid), .pix_out_data(o_data), .pix_out_frame_start(o_fs), .pix_out_line_start(o_ls),
    .hreadyout(o_hreadyout), .hresp(o_hresp), .hrdata(o_hrdata), .irq(o_irq), .scan_out(o_scan_out));

  lens_deconv dut_new (
    .*,
    .pix_out_valid(n_valid), .pix_out_data(n_data), .pix_out_frame_start(n_fs), .pix_out_line_start(n_ls),
    .hreadyout(n_hreadyout), .hresp(n_hresp), .hrdata(n_hrdata), .irq(n_irq), .scan_out(n_scan_out));

  bit pix_reset_held = 0;

  // context for the log
  string episode = "start";
  bit loose = 0;          // blanking that leaves pixels undefined
  longint last_pix_reset_release = -1000;
  longint last_h_reset_release = -1000;
  longint last_ready_low = -1000;
  longint last_commit_end_pc = -1000;

  function automatic void note(string text);
    $display("EV t=%0.3f pc=%0d hc=%0d %s", $realtime, pc, hc, text);
  endfunction

  // output line of each design, for the log
  // An output frame takes its height from the latest load at least 200 clocks before its first pixel.
  longint start_pc[2][$];
  int start_height[2][$];
  int out_height[2] = '{0, 0};
  int out_line[2] = '{-1, -1};

  always @(negedge pix_clk) begin
    if (dut_old.pix_rst_sync_n && dut_old.u_frame_control.settings_load) begin
      start_pc[0].push_back(pc);
      start_height[0].push_back(dut_old.active_height);
    end
    if (dut_new.pix_rst_sync_n && dut_new.u_frame_control.settings_load) begin
      start_pc[1].push_back(pc);
      start_height[1].push_back(dut_new.active_height);
    end
  end

  function automatic void track(int which, logic valid, logic fs, logic ls, logic taken);
    if (!(valid && taken)) return;
    if (fs) begin
      out_line[which] = 0;
      out_height[which] = 0;
      for (int i = 0; i < start_pc[which].size(); i++)
        if (start_pc[which][i] <= pc - 200) out_height[which] = start_height[which][i];
      while (start_pc[which].size() > 4) begin
        void'(start_pc[which].pop_front());
        void'(start_height[which].pop_front());
      end
    end else if (ls) begin
      out_line[which]++;
    end
  endfunction

  // line of the output pixel
  function automatic string line_text(int which, logic valid, logic fs, logic ls);
    int y;
    if (!valid) return "-";
    y = fs ? 0 : (ls ? out_line[which] + 1 : out_line[which]);
    return $sformatf("%0d/%0d:%s", y, out_height[which], (out_height[which] > 0 && y >= out_height[which] - 3) ? "eof" : "body");
  endfunction

  always @(posedge pix_clk) begin
    track(0, o_valid, o_fs, o_ls, pix_out_ready);
    track(1, n_valid, n_fs, n_ls, pix_out_ready);
  end

  // comparison
  int pix_diffs = 0;
  int bus_diffs = 0;
  int state_diffs = 0;
  int event_diffs = 0;
  int shown = 0;
  int show_limit = 400;

  function automatic string context_text();
    return $sformatf("episode=%s loose=%0d since_pix_rst=%0d since_h_rst=%0d since_ready_low=%0d since_commit=%0d",
                     episode, loose, pc - last_pix_reset_release, hc - last_h_reset_release,
                     pc - last_ready_low, pc - last_commit_end_pc);
  endfunction

  // A pixel difference in which the old stream runs one clock behind the new one has old(pc) equal to
  // new(pc-1) at each of its clocks and at the clock after it. Any other is a shift violation.
  logic [14:0] new_previous = 0;
  bit diff_previous = 0;
  int shift_violations = 0;

  always @(negedge pix_clk) begin
    bit diff_now;
    diff_now = {o_valid, o_fs, o_ls, o_data} !== {n_valid, n_fs, n_ls, n_data};
    if ((diff_now || diff_previous) && {o_valid, o_fs, o_ls, o_data} !== new_previous) begin
      shift_violations++;
      if (shown++ < show_limit)
        $display("SHIFT VIOLATION pc=%0d old v=%b d=%0d new(pc-1) v=%b d=%0d line=%s %s", pc, o_valid, o_data,
                 new_previous[14], new_previous[11:0], line_text(0, o_valid, o_fs, o_ls), context_text());
    end
    new_previous = {n_valid, n_fs, n_ls, n_data};
    diff_previous = diff_now;
  end

  always @(negedge pix_clk) begin
    if ({o_valid, o_fs, o_ls, o_data} !== {n_valid, n_fs, n_ls, n_data}) begin
      pix_diffs++;
      if (shown++ < show_limit)
        $display("DIFF PIX t=%0.3f pc=%0d old v=%b fs=%b ls=%b d=%0d line=%s new v=%b fs=%b ls=%b d=%0d line=%s ready=%b level=%0d eof_active(old,new)=%b%b %s",
                 $realtime, pc, o_valid, o_fs, o_ls, o_data, line_text(0, o_valid, o_fs, o_ls), n_valid, n_fs, n_ls,
                 n_data, line_text(1, n_valid, n_fs, n_ls), pix_out_ready, dut_old.buffer_count,
                 dut_old.u_frame_control.eof_active, dut_new.u_frame_control.eof_active, context_text());
    end
  end

  int bus_busy_only = 0;
  int bus_pending_only = 0;
  int bus_busy_pending = 0;
  int bus_other = 0;

  always @(negedge hclk) begin
    if ({o_hreadyout, o_hresp, o_irq, o_hrdata} !== {n_hreadyout, n_hresp, n_irq, n_hrdata}) begin
      string kind;
      logic [31:0] bits;
      bits = o_hrdata ^ n_hrdata;
      kind = "OTHER";
      if ({o_hreadyout, o_hresp, o_irq} === {n_hreadyout, n_hresp, n_irq} && data_phase && !in_data.write) begin
        if (in_data.addr == 12'h008 && bits == 32'h100) kind = "BUSY";
        else if (in_data.addr == 12'h008 && bits == 32'h200) kind = "PENDING";
        else if (in_data.addr == 12'h004 && bits == 32'h1) kind = "PENDING";
        else if (in_data.addr == 12'h008 && bits == 32'h300) kind = "BUSY+PENDING";
      end
      bus_diffs++;
      case (kind)
        "BUSY": bus_busy_only++;
        "PENDING": bus_pending_only++;
        "BUSY+PENDING": bus_busy_pending++;
        default: bus_other++;
      endcase
      if (shown++ < show_limit)
        $display("DIFF BUS %s t=%0.3f hc=%0d addr=%03x old rdy=%b resp=%b irq=%b rdata=%08x new rdy=%b resp=%b irq=%b rdata=%08x %s",
                 kind, $realtime, hc, in_data.addr, o_hreadyout, o_hresp, o_irq, o_hrdata, n_hreadyout, n_hresp, n_irq,
                 n_hrdata, context_text());
    end
  end

  // sticky bits, frame count and pending
  int state_pending_only = 0;

  always @(negedge hclk) begin
    if ({dut_old.u_ahb_regs.sticky_q, dut_old.u_ahb_regs.frame_count_q, dut_old.u_ahb_regs.pending}
        !== {dut_new.u_ahb_regs.sticky_q, dut_new.u_ahb_regs.frame_count_q, dut_new.u_ahb_regs.pending}) begin
      state_diffs++;
      if ({dut_old.u_ahb_regs.sticky_q, dut_old.u_ahb_regs.frame_count_q} === {dut_new.u_ahb_regs.sticky_q, dut_new.u_ahb_regs.frame_count_q})
        state_pending_only++;
      if (shown++ < show_limit)
        $display("DIFF STATE t=%0.3f hc=%0d old sticky=%b count=%0d pending=%b new sticky=%b count=%0d pending=%b %s",
                 $realtime, hc, dut_old.u_ahb_regs.sticky_q, dut_old.u_ahb_regs.frame_count_q,
                 dut_old.u_ahb_regs.pending, dut_new.u_ahb_regs.sticky_q, dut_new.u_ahb_regs.frame_count_q,
                 dut_new.u_ahb_regs.pending, context_text());
    end
  end

  // pixel side of the status crossing
  logic [2:0] o_flags, n_flags;
  assign o_flags = {dut_old.u_ahb_regs.gen_status[2].event_flag_q, dut_old.u_ahb_regs.gen_status[1].event_flag_q,
                    dut_old.u_ahb_regs.gen_status[0].event_flag_q};
  assign n_flags = {dut_new.u_ahb_regs.gen_status[2].event_flag_q, dut_new.u_ahb_regs.gen_status[1].event_flag_q,
                    dut_new.u_ahb_regs.gen_status[0].event_flag_q};

  always @(negedge pix_clk) begin
    if (o_flags !== n_flags) begin
      event_diffs++;
      if (shown++ < show_limit)
        $display("DIFF EVENT t=%0.3f pc=%0d old flags(done,error,overflow)=%b new=%b eof_active(old,new)=%b%b level=%0d %s",
                 $realtime, pc, o_flags, n_flags, dut_old.u_frame_control.eof_active, dut_new.u_frame_control.eof_active,
                 dut_old.buffer_count, context_text());
    end
  end

  // scan outputs
  int scan_diffs = 0;

  always @(negedge pix_clk) begin
    if (o_scan_out !== n_scan_out) begin
      scan_diffs++;
      if (shown++ < show_limit)
        $display("DIFF SCAN t=%0.3f pc=%0d old=%b new=%b", $realtime, pc, o_scan_out, n_scan_out);
    end
  end

  // activity
  int transfers_old = 0;
  int frames_started = 0;
  int overflow_old = 0;
  always @(posedge pix_clk) begin
    if (o_valid && pix_out_ready) transfers_old++;
    if (dut_old.event_overflow) overflow_old++;
  end

  // stage records, old against new in order
  // The window, the weights with the basis outputs, and the gain with the correction are compared pixel by
  // pixel in issue order, not by time, since the two pipelines differ in depth.
  typedef struct {
    longint pc;
    logic [63:0] value;
  } record_t;

  record_t old_records[3][$];
  record_t new_records[3][$];
  longint record_count[3];
  int record_diffs[3];
  string record_name[3] = '{"window", "weights and basis", "gain and correction"};

  function automatic logic [63:0] window_hash(input logic [11:0] win [7][7]);
    logic [63:0] h;
    h = 64'hcbf29ce484222325;
    for (int r = 0; r < 7; r++)
      for (int c = 0; c < 7; c++)
        h = (h ^ 64'(win[r][c])) * 64'h100000001b3;
    return h;
  endfunction

  function automatic void push_record(bit is_new, int kind, logic [63:0] value);
    record_t r;
    r.pc = pc;
    r.value = value;
    if (is_new) new_records[kind].push_back(r);
    else old_records[kind].push_back(r);
    while (old_records[kind].size() > 0 && new_records[kind].size() > 0) begin
      record_t a;
      record_t b;
      a = old_records[kind].pop_front();
      b = new_records[kind].pop_front();
      record_count[kind]++;
      if (a.value !== b.value) begin
        record_diffs[kind]++;
        if (shown++ < show_limit)
          $display("DIFF RECORD %s #%0d old pc=%0d %016x new pc=%0d %016x %s", record_name[kind], record_count[kind],
                   a.pc, a.value, b.pc, b.value, context_text());
      end
    end
  endfunction

  // stage registers at the negedge
  always @(negedge pix_clk) begin
    if (dut_old.pix_rst_sync_n && dut_old.win_valid) push_record(0, 0, window_hash(dut_old.win));
    if (dut_new.pix_rst_sync_n && dut_new.win_valid) push_record(1, 0, window_hash(dut_new.win));
    if (dut_old.pix_rst_sync_n && dut_old.u_limiter.valid[7])
      push_record(0, 1, {dut_old.weight[0], dut_old.weight[1], dut_old.weight[2], 1'b0, dut_old.conv[0], dut_old.conv[1], dut_old.conv[2]});
    if (dut_new.pix_rst_sync_n && dut_new.u_limiter.valid[7])
      push_record(1, 1, {dut_new.weight[0], dut_new.weight[1], dut_new.weight[2], 1'b0, dut_new.conv[0], dut_new.conv[1], dut_new.conv[2]});
    if (dut_old.pix_rst_sync_n && dut_old.u_limiter.valid[10])
      push_record(0, 2, {dut_old.correction, dut_old.u_limiter.gain_10, dut_old.u_limiter.centre_10, dut_old.u_limiter.bounds_10});
    if (dut_new.pix_rst_sync_n && dut_new.u_limiter.valid[10])
      push_record(1, 2, {dut_new.correction, dut_new.u_limiter.gain_10, dut_new.u_limiter.centre_10, dut_new.u_limiter.bounds_10});
  end

  // a pixel reset empties both pipelines
  always @(negedge pix_rst_n) begin
    for (int k = 0; k < 3; k++) begin
      old_records[k].delete();
      new_records[k].delete();
    end
  end

  // COMMIT against frame start
  // For a frame start sampled within 200 ns of an accepted COMMIT, both designs must load the snapshot or
  // neither.
  realtime commit_end_time = -1.0e9;
  int commit_fs_cases = 0;
  int commit_fs_mismatch = 0;

  always @(posedge hclk) begin
    if (dut_old.u_ahb_regs.commit_accept) commit_end_time = $realtime;
  end

  task automatic check_commit_frame_start();
    realtime edge_time;
    realtime delta;
    bit old_loaded;
    bit new_loaded;
    @(posedge pix_clk);
    edge_time = $realtime;
    delta = edge_time - commit_end_time;
    old_loaded = 0;
    new_loaded = 0;
    repeat (4) begin
      @(negedge pix_clk);
      if (dut_old.u_ahb_regs.settings_load && dut_old.u_ahb_regs.armed_q) old_loaded = 1;
      if (dut_new.u_ahb_regs.settings_load && dut_new.u_ahb_regs.armed_q) new_loaded = 1;
    end
    if (delta < 200.0) begin
      commit_fs_cases++;
      if (old_loaded != new_loaded) commit_fs_mismatch++;
      $display("COMMITFS delta_ns=%0.3f cycles=%0.2f old_loaded=%0d new_loaded=%0d %s", delta, delta / 12.5,
               old_loaded, new_loaded, (old_loaded != new_loaded) ? "MISMATCH" : "");
    end
  endtask

  // PENDING fall of the new design against the old, in hclk cycles
  longint old_pending_fall = 0;
  longint new_pending_fall = 0;
  longint last_counted = 0;
  bit old_pending_seen = 0;
  bit new_pending_seen = 0;
  int pending_later[-1:3];
  int pending_later_beyond = 0;
  initial for (int i = -1; i <= 3; i++) pending_later[i] = 0;

  always @(negedge hclk) begin
    if (hresetn && dut_old.pix_rst_in_hclk_n) begin
      if (old_pending_seen && !dut_old.u_ahb_regs.pending) old_pending_fall = hc;
      if (new_pending_seen && !dut_new.u_ahb_regs.pending) new_pending_fall = hc;
    end
    old_pending_seen = dut_old.u_ahb_regs.pending;
    new_pending_seen = dut_new.u_ahb_regs.pending;
    if (old_pending_fall > last_counted && new_pending_fall > last_counted
        && !dut_old.u_ahb_regs.pending && !dut_new.u_ahb_regs.pending) begin
      longint later;
      later = new_pending_fall - old_pending_fall;
      if (later >= -1 && later <= 3) pending_later[later]++;
      else pending_later_beyond++;
      last_counted = hc;
    end
  end

  // AHB master
  typedef struct {
    logic [1:0] trans;
    logic write;
    logic [2:0] size;
    logic [11:0] addr;
    logic [31:0] data;
    string what;
  } transfer_t;

  transfer_t queue[$];
  bit commit_wanted = 0;

  // geometry the software last wrote
  int sw_width = 32;
  int sw_height = 10;
  bit sw_enable = 1;

  function automatic transfer_t make(logic write, logic [11:0] addr, logic [31:0] data, string what);
    transfer_t t;
    t.trans = 2'b10;
    t.write = write;
    t.size = 3'd2;
    t.addr = addr;
    t.data = data;
    t.what = what;
    return t;
  endfunction

  function automatic void push_setup(bit with_commit);
    int width;
    int height;
    int tile;
    width = 16 + int'($urandom % 25);
    height = 8 + int'($urandom % 7);
    tile = 16 + int'($urandom % 113);
    sw_width = width;
    sw_height = height;
    sw_enable = ($urandom % 10) != 0;
    queue.push_back(make(1, 12'h010, {6'd0, 10'(height), 5'd0, 11'(width)}, "FRAME_SIZE"));
    queue.push_back(make(1, 12'h014, 32'(tile), "TILE"));
    queue.push_back(make(1, 12'h018, 32'($urandom % 16), "LIMIT"));
    for (int g = 0; g < 4; g++) queue.push_back(make(1, 12'h020 + 12'(4 * g), $urandom, "GAIN"));
    queue.push_back(make(1, 12'h000, {30'd0, 1'($urandom % 2), sw_enable}, "CTRL"));
    if (with_commit) queue.push_back(make(1, 12'h004, 32'd1, "COMMIT"));
  endfunction

  // a word that no frame reads now or at the next frame start
  function automatic int idle_word();
    bit busy_bank [2];
    busy_bank[0] = 0;
    busy_bank[1] = 0;
    busy_bank[dut_old.proc_map_bank] = 1;
    busy_bank[dut_old.active_map_bank] = 1;
    busy_bank[dut_old.u_ahb_regs.snapshot_map_bank] = 1;
    busy_bank[dut_old.u_ahb_regs.map_bank_q] = 1;
    busy_bank[dut_new.proc_map_bank] = 1;
    busy_bank[dut_new.active_map_bank] = 1;
    if (!busy_bank[0] && $urandom % 2 == 0) return int'($urandom % 88);
    if (!busy_bank[1] && $urandom % 2 == 0) return 128 + int'($urandom % 88);
    return ($urandom % 2 == 0) ? 88 + int'($urandom % 40) : 216 + int'($urandom % 40);
  endfunction

  function automatic transfer_t random_transfer();
    int pick;
    transfer_t t;
    pick = int'($urandom % 100);
    if (pick < 40) begin
      t = make(0, 12'h0, 0, "IDLE");
      t.trans = 2'b00;
      if ($urandom % 4 == 0) t.trans = 2'b01;
      return t;
    end
    if (pick < 52) return make(0, 12'(4 * ($urandom % 13)), 0, "read register");
    if (pick < 60) return make(0, 12'h008, 0, "read STATUS");
    if (pick < 64) return make(1, 12'h008, $urandom, "write STATUS");
    if (pick < 67) return make(0, 12'h004, 0, "read COMMIT");
    if (pick < 70) return make(1, 12'h00C, $urandom, "IRQ_ENABLE");
    if (pick < 78) return make(1, 12'h400 + 12'(4 * idle_word()), $urandom, "COEF write");
    if (pick < 84) return make(0, 12'h400 + 12'(4 * ($urandom % 256)), 0, "COEF read");
    if (pick < 86) begin
      if ($urandom % 16 == 0) return make(1, 12'h004, 32'd1, "COMMIT");
      return make(0, 12'h004, 0, "read COMMIT");
    end
    if (pick < 87) begin
      push_setup($urandom % 8 == 0);
      return make(0, 12'h008, 0, "read STATUS");
    end
    if (pick < 93) return make(1, 12'h000, {30'd0, 1'($urandom % 2), sw_enable}, "CTRL");
    // size, alignment and unmapped errors
    t = make($urandom % 2, 12'(4 * ($urandom % 1024)), $urandom, "error access");
    case ($urandom % 3)
      0: t.size = 3'($urandom % 2);
      1: t.addr = t.addr | 12'd2;
      default: t.addr = (($urandom % 2) != 0) ? 12'h01C : 12'h800 + 12'(4 * ($urandom % 512));
    endcase
    return t;
  endfunction

  // pipelined master, driven at the negedge
  bit prev_ready = 1;
  bit data_phase = 0;
  transfer_t in_data;
  transfer_t on_bus;
  int commits = 0;
  int commits_masked = 0;

  initial begin
    on_bus = make(0, 0, 0, "IDLE");
    on_bus.trans = 2'b00;
    forever begin
      @(negedge hclk);
      if (!hresetn) begin
        hsel = 0;
        htrans = 2'b00;
        hwrite = 0;
        prev_ready = 1;
        data_phase = 0;
        on_bus.trans = 2'b00;
        continue;
      end
      if (prev_ready) begin
        if (on_bus.trans[1]) begin
          data_phase = 1;
          in_data = on_bus;
          if (on_bus.what == "COMMIT") begin
            commits++;
          end
        end else begin
          data_phase = 0;
        end
        if (data_phase && in_data.write) hwdata = in_data.data;
        else hwdata = $urandom;
        // A COMMIT that only one design would take, because PENDING differs, is written as 0 to both so
        // that their settings stay the same. Each one is counted.
        if (data_phase && in_data.write && in_data.addr == 12'h004 && hwdata[0]
            && dut_old.u_ahb_regs.pending !== dut_new.u_ahb_regs.pending) begin
          commits_masked++;
          hwdata[0] = 1'b0;
          if (verbose) note($sformatf("COMMIT masked: pending old=%b new=%b", dut_old.u_ahb_regs.pending, dut_new.u_ahb_regs.pending));
        end
        if (commit_wanted) begin
          commit_wanted = 0;
          queue.push_front(make(1, 12'h004, 32'd1, "COMMIT near frame start"));
        end
        if (queue.size() > 0) on_bus = queue.pop_front();
        else on_bus = random_transfer();
        hsel = on_bus.trans != 2'b00 || ($urandom % 8 == 0);
        htrans = on_bus.trans;
        hwrite = on_bus.write;
        hsize = on_bus.size;
        haddr = on_bus.addr;
      end
      prev_ready = hready;
    end
  end

  // end of each COMMIT data phase
  always @(posedge hclk) begin
    if (hresetn && hready && data_phase && in_data.write && in_data.addr == 12'h004) begin
      last_commit_end_pc = pc;
      if (verbose) note($sformatf("COMMIT data phase ends (%s), pending before=%b", in_data.what, dut_old.u_ahb_regs.pending));
    end
  end

  // resets
  task automatic bus_reset(int cycles);
    note($sformatf("hresetn asserted for %0d hclk cycles", cycles));
    #(real'($urandom % 19000) / 1000.0);
    hresetn = 0;
    repeat (cycles) @(posedge hclk);
    #1.0 hresetn = 1;
    last_h_reset_release = hc;
    note("hresetn released");
    queue.delete();
    push_setup(1);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", pix_cycles)) pix_cycles = 200000;
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    if (!$value$plusargs("clean=%d", clean)) clean = 0;
    if (!$value$plusargs("short_drops=%d", short_drops)) short_drops = 0;
    void'($urandom(seed));
    // both map banks first
    for (int word = 0; word < 256; word++) queue.push_back(make(1, 12'h400 + 12'(4 * word), $urandom, "COEF init"));
    push_setup(1);
    #100 hresetn = 1;
    last_h_reset_release = hc;
    #37 pix_rst_n = 1;
    last_pix_reset_release = pc;
    forever begin
      #(real'(20000 + $urandom % 200000));
      if (clean) continue;
      case ($urandom % 3)
        0: bus_reset(4 + int'($urandom % 8));
        1: begin
          // both resets
          wait (!pix_reset_held);
          pix_reset_held = 1;
          note("both resets");
          hresetn = 0;
          #(real'($urandom % 20000) / 1000.0);
          pix_rst_n = 0;
          repeat (4 + $urandom % 6) @(posedge hclk);
          #(real'($urandom % 12500) / 1000.0);
          pix_rst_n = 1;
          pix_reset_held = 0;
          last_pix_reset_release = pc;
          @(posedge hclk);
          #1.0 hresetn = 1;
          last_h_reset_release = hc;
          queue.delete();
          push_setup(1);
        end
        default: ;
      endcase
    end
  end

  // pixel output ready
  initial begin
    forever begin
      @(negedge pix_clk);
      if (clean && !short_drops) continue;
      if (clean) begin
        if ($urandom % 120 == 0) begin
          // at most 32 clocks low, then at least 100 high, so no line sees more than 32
          pix_out_ready = 0;
          repeat (1 + $urandom % 32) @(negedge pix_clk);
          pix_out_ready = 1;
          last_ready_low = pc;
          repeat (100) @(negedge pix_clk);
        end
        continue;
      end
      if ($urandom % 1500 == 0) begin
        int length;
        case ($urandom % 4)
          0: length = 30 + int'($urandom % 8);
          1: length = 100 + int'($urandom % 400);
          default: length = 1 + int'($urandom % 32);
        endcase
        pix_out_ready = 0;
        repeat (length) @(negedge pix_clk);
        pix_out_ready = 1;
        last_ready_low = pc;
      end else if ($urandom % 200 == 0) begin
        pix_out_ready = 0;
        @(negedge pix_clk);
        pix_out_ready = 1;
        last_ready_low = pc;
      end
    end
  end

  // pixel input
  bit beat_now = 0;   // drive the next beat at once, without waiting for a negedge

  task automatic beat(bit valid, bit frame_start, bit line_start, logic [11:0] data);
    if (beat_now) beat_now = 0;
    else @(negedge pix_clk);
    pix_in_valid = valid;
    if (valid && frame_start) fork check_commit_frame_start(); join_none
    pix_in_frame_start = frame_start;
    pix_in_line_start = line_start;
    pix_in_data = data;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      // flags without valid
      if ($urandom % 16 == 0) beat(0, $urandom % 2, $urandom % 2, 12'($urandom));
      else beat(0, 0, 0, 12'($urandom));
    end
  endtask

  // pixel reset, released later at a negedge so that e1 is the next posedge
  task automatic pixel_reset(int cycles);
    wait (!pix_reset_held);
    pix_reset_held = 1;
    @(negedge pix_clk);
    #(real'($urandom % 6000) / 1000.0);
    pix_rst_n = 0;
    note($sformatf("pix_rst_n asserted for %0d cycles", cycles));
    repeat (cycles) @(negedge pix_clk);
  endtask

  task automatic send_frame(int width, int height, int line_blank, int fault);
    int fault_line;
    int fault_column;
    fault_line = int'($urandom % height);
    fault_column = 1 + int'($urandom % (width - 1));
    frames_started++;
    for (int y = 0; y < height + ((fault == 3) ? 2 : 0); y++) begin
      int length;
      length = width;
      if (fault == 1 && y == fault_line) length = fault_column;
      if (fault == 2 && y == fault_line) length = width + 1 + int'($urandom % 4);
      for (int x = 0; x < length; x++) begin
        bit line_start;
        line_start = (x == 0 && y != 0) || (fault == 4 && y == fault_line && x == fault_column);
        beat(1, x == 0 && y == 0, line_start, 12'($urandom));
      end
      idle(line_blank);
    end
  endtask

  initial begin
    int width;
    int height;
    int line_blank;
    int frame_blank;
    int fault;
    int commit_lead;
    int previous_width;
    previous_width = 40;
    wait (pix_rst_n);
    idle(3000);
    while (pc < pix_cycles) begin
      if (dut_old.u_ahb_regs.pending) begin
        width = dut_old.u_ahb_regs.snapshot_width;
        height = dut_old.u_ahb_regs.snapshot_height;
      end else begin
        width = dut_old.u_ahb_regs.active_width;
        height = dut_old.u_ahb_regs.active_height;
      end
      if (width > 40 || height > 14 || width < 16 || height < 8) begin
        width = sw_width;
        height = sw_height;
      end
      if (!clean && $urandom % 10 == 0) begin
        width = 16 + int'($urandom % 25);
        height = 8 + int'($urandom % 7);
      end
      line_blank = 64 + int'($urandom % 20);
      fault = 0;
      loose = 0;
      episode = "frame";
      if (!clean && $urandom % 8 == 0) begin
        fault = 1 + int'($urandom % 4);
        episode = $sformatf("fault%0d", fault);
      end
      if (!clean && $urandom % 25 == 0) begin
        line_blank = 40 + int'($urandom % 24);
        loose = 1;
        episode = "short line blanking";
      end
      // frame blanking after the wider of the two frames
      frame_blank = 3 * (((previous_width > width) ? previous_width : width) + 64) + int'($urandom % 200);
      if (!clean && $urandom % 12 == 0) begin
        frame_blank = int'($urandom % (3 * (((previous_width > width) ? previous_width : width) + 64)));
        loose = 1;
        episode = "short frame blanking";
      end
      if (verbose) note($sformatf("EPISODE %s width=%0d height=%0d line_blank=%0d frame_blank=%0d previous_width=%0d",
                                  episode, width, height, line_blank, frame_blank, previous_width));
      // a COMMIT near the frame start
      commit_lead = -1;
      if ($urandom % 2 == 0) commit_lead = int'($urandom % 12);
      if (frame_blank > commit_lead + 1 && commit_lead >= 0) begin
        idle(frame_blank - commit_lead - 1);
        commit_wanted = 1;
        idle(commit_lead + 1);
      end else begin
        idle(frame_blank);
      end
      // pixel reset episodes
      case (clean ? 99 : $urandom % 30)
        0: begin
          int k;
          k = 1 + int'($urandom % 6);
          episode = $sformatf("pixel reset, frame start at e%0d", k);
          pixel_reset(4 + int'($urandom % 6));
          repeat (2) @(posedge hclk);
          // the beat driven at n(j) is sampled at e(j+1)
          @(negedge pix_clk);
          pix_rst_n = 1;
          last_pix_reset_release = pc;
          pix_reset_held = 0;
          note($sformatf("pix_rst_n released, frame start at e%0d", k));
          if (k == 1) begin
            beat_now = 1;
          end else begin
            pix_in_valid = 0;
            for (int e = 2; e < k; e++) beat(0, 0, 0, 12'($urandom));
          end
          send_frame(width, height, line_blank, 0);
          previous_width = width;
          continue;
        end
        1: begin
          episode = "pixel reset in a frame";
          fork
            send_frame(width, height, line_blank, fault);
            begin
              #(real'($urandom % (height * (width + line_blank) * 12)));
              pixel_reset(4 + int'($urandom % 40));
              repeat (2) @(posedge hclk);
              #(real'($urandom % 12500) / 1000.0);
              pix_rst_n = 1;
              pix_reset_held = 0;
              last_pix_reset_release = pc;
              note("pix_rst_n released");
            end
          join
          previous_width = width;
          continue;
        end
        default: ;
      endcase
      send_frame(width, height, line_blank, fault);
      previous_width = width;
    end
    idle(3000);
    $display("STATS seed=%0d cycles=%0d frames=%0d transfers=%0d overflows=%0d commits=%0d masked=%0d frame_count=%0d/%0d",
             seed, pc, frames_started, transfers_old, overflow_old, commits, commits_masked,
             dut_old.u_ahb_regs.frame_count_q, dut_new.u_ahb_regs.frame_count_q);
    $display("STATS records window %0d/%0d weights %0d/%0d gain %0d/%0d (differing/compared)", record_diffs[0],
             record_count[0], record_diffs[1], record_count[1], record_diffs[2], record_count[2]);
    $display("STATS commit_frame_starts=%0d mismatched=%0d shift_violations=%0d", commit_fs_cases, commit_fs_mismatch,
             shift_violations);
    $display("STATS pending_later -1:%0d 0:%0d 1:%0d 2:%0d 3:%0d beyond:%0d", pending_later[-1], pending_later[0],
             pending_later[1], pending_later[2], pending_later[3], pending_later_beyond);
    $display("RESULT seed=%0d pixel=%0d event=%0d other=%0d busy=%0d pending=%0d busy_and_pending=%0d pending_state=%0d",
             seed, pix_diffs, event_diffs,
             bus_other + (state_diffs - state_pending_only) + record_diffs[0] + record_diffs[1] + record_diffs[2]
               + commit_fs_mismatch + scan_diffs,
             bus_busy_only, bus_pending_only, bus_busy_pending, state_pending_only);
    $finish;
  end

endmodule
