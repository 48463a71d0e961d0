`timescale 1ns / 1ps

package lens_deconv_model_pkg;

  import lens_pkg::*;

  localparam int BASIS_COUNT = 3;
  localparam int GRID_COLUMNS = 11;
  localparam int GRID_ROWS = 8;
  localparam int PIPELINE_EDGES = 14;
  localparam int BUFFER_DEPTH = 32;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_COMMIT = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_FRAME_SIZE = 12'h010;
  localparam logic [11:0] ADDR_TILE = 12'h014;
  localparam logic [11:0] ADDR_LIMIT = 12'h018;
  localparam logic [11:0] ADDR_GAIN = 12'h020;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h030;
  localparam logic [11:0] ADDR_COEF = 12'h400;

  localparam int KIND_NORMAL = 0;
  localparam int KIND_END_OF_LINE = 1;
  localparam int KIND_END_OF_FRAME = 2;

  // one output pixel as the block must send it
  typedef struct packed {
    logic [11:0] data;
    logic frame_start;
    logic line_start;
    logic [1:0] kind;
    logic optional;
    logic last;
    int x;
    int y;
    int frame;
    int width;
    longint issue;
    longint input_cycle;
  } lens_output_t;

  class lens_settings;
    bit enable;
    bit map_bank;
    int width;
    int height;
    int tile;
    int noise_shift;
    int gain[16];

    function new();
      set_defaults();
    endfunction

    function void set_defaults();
      enable = 0;
      map_bank = 0;
      width = 1280;
      height = 800;
      tile = 128;
      noise_shift = 0;
      foreach (gain[i]) gain[i] = 128;
    endfunction

    function lens_settings copy();
      lens_settings other = new();
      other.enable = enable;
      other.map_bank = map_bank;
      other.width = width;
      other.height = height;
      other.tile = tile;
      other.noise_shift = noise_shift;
      other.gain = gain;
      return other;
    endfunction

    function bit legal();
      return width >= 16 && width <= 1280 && height >= 8 && height <= 896 && tile >= TILE_MIN
          && tile <= TILE_MAX && width <= 10 * tile && height <= 7 * tile;
    endfunction

    // register images
    function logic [31:0] ctrl_word();
      return {30'd0, map_bank, enable};
    endfunction

    function logic [31:0] frame_size_word();
      return {6'd0, 10'(height), 5'd0, 11'(width)};
    endfunction

    function logic [31:0] tile_word();
      return {24'd0, 8'(tile)};
    endfunction

    function logic [31:0] limit_word();
      return {28'd0, 4'(noise_shift)};
    endfunction

    function logic [31:0] gain_word(int n);
      return {8'(gain[4 * n + 3]), 8'(gain[4 * n + 2]), 8'(gain[4 * n + 1]), 8'(gain[4 * n])};
    endfunction

    function string describe();
      return $sformatf("enable %0d bank %0d %0dx%0d tile %0d shift %0d", enable, map_bank, width, height,
                       tile, noise_shift);
    endfunction
  endclass

  // coefficient RAM image, 256 words
  class lens_map;
    logic [31:0] word[256];

    function new();
      foreach (word[i]) word[i] = 32'd0;
    endfunction

    function int weight(int bank, int i, int j, int basis);
      logic [31:0] value = word[bank * 128 + GRID_COLUMNS * j + i];
      return int'($signed(value[8 * basis +: 8]));
    endfunction
  endclass

  class lens_frame;
    int width;
    int height;
    int pixel[];
    longint sample_cycle[];

    function new(int frame_width, int frame_height);
      width = frame_width;
      height = frame_height;
      pixel = new[frame_width * frame_height];
      sample_cycle = new[frame_width * frame_height];
      foreach (pixel[i]) pixel[i] = 0;
      foreach (sample_cycle[i]) sample_cycle[i] = -1;
    endfunction

    function int q(int x, int y);
      int cx = x < 0 ? 0 : (x > width - 1 ? width - 1 : x);
      int cy = y < 0 ? 0 : (y > height - 1 ? height - 1 : y);
      return pixel[cy * width + cx];
    endfunction
  endclass

  function automatic int reciprocal(int tile);
    return (65536 + tile / 2) / tile;
  endfunction

  // per-pixel weight of one basis
  function automatic int interpolated_weight(lens_settings settings, lens_map map, int x, int y, int basis);
    int t = settings.tile;
    int r = int'(RECIP[t]);
    int tx = x / t;
    int fx = x % t;
    int ty = y / t;
    int fy = y % t;
    int a = (fx * r + 128) >> 8;
    int b = (fy * r + 128) >> 8;
    int v0 = map.weight(settings.map_bank, tx, ty, basis) * (256 - b)
        + map.weight(settings.map_bank, tx, ty + 1, basis) * b;
    int v1 = map.weight(settings.map_bank, tx + 1, ty, basis) * (256 - b)
        + map.weight(settings.map_bank, tx + 1, ty + 1, basis) * b;
    int w = (v0 * (256 - a) + v1 * a + 32768) >>> 16;
    if (v0 < -32768 || v0 > 32512 || v1 < -32768 || v1 > 32512)
      $error("model: line register value out of range at (%0d, %0d): %0d %0d", x, y, v0, v1);
    if (a < 0 || a > 255 || b < 0 || b > 255 || w < -128 || w > 127)
      $error("model: weight out of range at (%0d, %0d): a %0d b %0d w %0d", x, y, a, b, w);
    return w;
  endfunction

  function automatic int basis_output(lens_frame frame, int x, int y, int basis);
    int sum = 0;
    int c;
    for (int j = -3; j <= 3; j++)
      for (int i = -3; i <= 3; i++)
        sum += int'(KERNEL[basis][j + 3][i + 3]) * frame.q(x + i, y + j);
    c = (sum + 128) >>> 8;
    if (c < -4095 || c > 4095) $error("model: C_%0d out of range: %0d", basis, c);
    return c;
  endfunction

  // output pixel (x, y) of a frame
  function automatic int lens_pixel(lens_frame frame, lens_settings settings, lens_map map, int x, int y);
    int correction = 0;
    int d;
    int centre = frame.q(x, y);
    int noise = 0;
    int low = centre;
    int high = centre;
    int index;
    int e;
    int result;

    for (int k = 0; k < BASIS_COUNT; k++)
      correction += basis_output(frame, x, y, k) * interpolated_weight(settings, map, x, y, k);
    d = (correction + 32) >>> 6;
    if (d < -32768 || d > 32767) $error("model: D out of range: %0d", d);

    for (int j = -1; j <= 1; j++)
      for (int i = -1; i <= 1; i++) begin
        int n = frame.q(x + i, y + j);
        noise += n > centre ? n - centre : centre - n;
        if (n < low) low = n;
        if (n > high) high = n;
      end
    noise = noise >> 3;
    index = noise >> settings.noise_shift;
    if (index > 15) index = 15;

    e = (d * settings.gain[index] + 64) >>> 7;
    if (e < -131072 || e > 131071) $error("model: E out of range: %0d", e);
    result = centre + e;
    if (result < low) result = low;
    if (result > high) result = high;
    return result;
  endfunction

  // checks of the lens table and reciprocal table against the plan's rules
  function automatic int check_tables();
    int faults = 0;
    for (int k = 0; k < MAX_BASIS; k++) begin
      int total = 0;
      int positive = 0;
      int negative = 0;
      foreach (KERNEL[k][j, i]) begin
        int tap = int'(KERNEL[k][j][i]);
        total += tap;
        if (tap > 0) positive += tap;
        else negative -= tap;
      end
      if (total != 0 || positive > 256 || negative > 256) begin
        $display("model: kernel %0d sums to %0d (+%0d, -%0d)", k, total, positive, negative);
        faults++;
      end
    end
    for (int t = TILE_MIN; t <= TILE_MAX; t++)
      if (int'(RECIP[t]) != reciprocal(t)) begin
        $display("model: RECIP[%0d] is %0d, expected %0d", t, RECIP[t], reciprocal(t));
        faults++;
      end
    return faults;
  endfunction

  // input acceptance and output issue order, counted in pix_clk rising edges
  class lens_sequencer;
    lens_settings active;
    lens_settings snapshot;
    lens_map map;

    bit armed;
    longint armed_from;
    longint last_load;

    bit running;
    bit complete;
    bit extra_line;
    lens_frame frame;
    lens_settings frame_settings;
    int frame_id;
    int column;
    int line;
    longint last_line_end;
    int reset_edges;

    lens_output_t issued[$];
    longint known_issue[$];
    int frame_errors;
    longint last_error_edge;
    int frames_started;
    int minimum_gaps;
    bit track;
    int ambiguities;
    string ambiguity;

    function new(lens_map coefficient_map);
      map = coefficient_map;
      active = new();
      snapshot = new();
      frame_settings = new();
      armed = 0;
      armed_from = 0;
      last_load = -1;
      running = 0;
      complete = 0;
      extra_line = 0;
      frame_id = 0;
      column = 0;
      line = 0;
      last_line_end = 0;
      reset_edges = 0;
      frame_errors = 0;
      last_error_edge = -1;
      frames_started = 0;
      minimum_gaps = 0;
      track = 1;
      ambiguities = 0;
      ambiguity = "";
    endfunction

    function void note_ambiguity(string text);
      ambiguities++;
      ambiguity = text;
    endfunction

    function void raise_error(longint cycle);
      frame_errors++;
      last_error_edge = cycle;
    endfunction

    // a COMMIT accepted by the bus side; a frame start from cycle 'from' on loads it
    function void commit(lens_settings settings, longint from);
      snapshot = settings.copy();
      armed = 1;
      armed_from = from;
    endfunction

    function void push(int x, int y, int kind, longint issue);
      lens_output_t item;
      item.data = 12'(lens_pixel(frame, frame_settings, map, x, y));
      item.frame_start = x == 0 && y == 0;
      item.line_start = x == 0;
      item.kind = 2'(kind);
      item.optional = 0;
      item.last = x == frame.width - 1 && y == frame.height - 1;
      item.x = x;
      item.y = y;
      item.frame = frame_id;
      item.width = frame.width;
      item.issue = issue;
      item.input_cycle = frame.sample_cycle[y * frame.width + x];
      issued.push_back(item);
      if (issue >= 0) known_issue.push_back(issue);
    endfunction

    // the frame has ended early: end-of-frame pixels still owed may or may not have been issued
    function void end_frame(longint cycle);
      if (running && !complete) begin
        raise_error(cycle);
        foreach (issued[i])
          if (issued[i].frame == frame_id && issued[i].kind == KIND_END_OF_FRAME) issued[i].optional = 1;
      end
      running = 0;
      extra_line = 0;
    endfunction

    function void store(int data, longint cycle);
      int x = column;
      int y = line;
      frame.pixel[y * frame.width + x] = data;
      frame.sample_cycle[y * frame.width + x] = cycle;
      column++;
      if (x >= 3 && y >= 3) push(x - 3, y - 3, KIND_NORMAL, cycle);
      if (x == frame.width - 1) begin
        last_line_end = cycle;
        if (y >= 3)
          for (int i = 0; i < 3; i++) push(frame.width - 3 + i, y - 3, KIND_END_OF_LINE, cycle + 1 + i);
        if (y == frame.height - 1)
          for (int yy = frame.height - 3; yy < frame.height; yy++)
            for (int xx = 0; xx < frame.width; xx++) push(xx, yy, KIND_END_OF_FRAME, -1);
      end
    endfunction

    // the frame is complete once its end-of-frame lines can have been issued
    // Blanking is counted between sampling edges, so a frame start 3 (W + 64) edges after the last pixel is legal.
    function void settle(longint cycle);
      if (running && !complete && line == frame.height - 1 && column == frame.width
          && cycle >= last_line_end + 3 * (frame.width + 64))
        complete = 1;
    endfunction

    // an input whose outcome depends on whether the end-of-frame lines are done
    function void check_settled(longint cycle);
      if (running && !complete && line == frame.height - 1 && column == frame.width
          && cycle >= last_line_end + 3 + 3 * frame.width)
        note_ambiguity($sformatf("frame %0d end-of-frame lines may be incomplete at cycle %0d", frame_id, cycle));
    endfunction

    function void pixel_reset();
      running = 0;
      extra_line = 0;
      reset_edges = 0;
      issued.delete();
      known_issue.delete();
    endfunction

    // input sampled at one pix_clk cycle; reset_n is the synchronizer's input level at that cycle
    function void sample(longint cycle, bit reset_n, bit valid, int data, bit frame_start, bit line_start);
      if (!reset_n) begin
        pixel_reset();
        return;
      end
      if (reset_edges < 8) reset_edges++;
      if (reset_edges == 3) begin
        active = snapshot.copy();
        armed = 0;
        last_load = cycle;
      end
      if (reset_edges < 4) return;

      settle(cycle);

      if (!valid) begin
        if (running && !complete && column > 0 && column < frame.width) end_frame(cycle);
        return;
      end

      if (frame_start) begin
        check_settled(cycle);
        if (armed) begin
          if (cycle >= armed_from) begin
            active = snapshot.copy();
            armed = 0;
            last_load = cycle;
          end else note_ambiguity($sformatf("frame start at cycle %0d too close to COMMIT", cycle));
        end
        if (!track) begin
          running = 0;
          return;
        end
        if (!active.enable) begin
          if (running && !complete) note_ambiguity("disabled frame start during a frame");
          return;
        end
        if (!active.legal()) note_ambiguity({"illegal settings: ", active.describe()});
        if (running && complete && cycle - last_line_end == 3 * (frame.width + 64)) minimum_gaps++;
        end_frame(cycle);
        frame_settings = active.copy();
        frame = new(frame_settings.width, frame_settings.height);
        frame_id++;
        frames_started++;
        running = 1;
        complete = 0;
        extra_line = 0;
        line = 0;
        column = 0;
        store(data, cycle);
        return;
      end

      if (!running) return;

      if (line_start) begin
        check_settled(cycle);
        if (column < frame.width) begin
          end_frame(cycle);
          return;
        end
        if (line + 1 >= frame.height) begin
          if (!complete) begin
            raise_error(cycle);
            extra_line = 1;
          end
          return;
        end
        if (cycle - last_line_end < 64) note_ambiguity($sformatf("lines closer than 64 edges at cycle %0d", cycle));
        line++;
        column = 0;
        extra_line = 0;
        store(data, cycle);
        return;
      end

      if (complete) return;
      check_settled(cycle);
      if (extra_line || column >= frame.width) begin
        raise_error(cycle);
        return;
      end
      store(data, cycle);
    endfunction
  endclass

endpackage
