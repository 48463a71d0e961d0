module frame_control (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             pix_in_valid,
  input  logic [11:0]      pix_in_data,
  input  logic             pix_in_frame_start,
  input  logic             pix_in_line_start,

  output logic             settings_load,
  input  logic             active_enable,
  input  logic [10:0]      active_width,
  input  logic [9:0]       active_height,

  input  logic [5:0]       buffer_count,
  input  logic             output_valid,
  input  logic             prep_done,

  output logic             event_frame_error,
  output logic             event_frame_done,
  output logic             busy,

  output logic [2:0]       read_enable,
  output logic [8:0]       read_address,
  output logic [2:0]       capture_enable,
  output logic [2:0][2:0]  write_enable,
  output logic [3:0]       write_mask,
  output logic [8:0]       write_address,
  output logic [11:0]      write_data,
  output logic             column_enable,
  output logic [2:0]       column_bank,
  output logic [6:0][6:0]  row_select,

  output logic             window_load,
  output logic             window_restart,
  output logic             window_replicate,
  output logic             window_issue,
  output logic             window_line_first,
  output logic             window_frame_first
);

  function automatic logic [2:0] bank_of(input logic [1:0] bank);
    bank_of = {bank == 2'd2, bank == 2'd1, bank == 2'd0};
  endfunction

  // registered state
  logic        input_open;
  logic [10:0] width_last;
  logic        width_ok;
  logic [5:0]  buffer_seen;
  logic [5:0]  buffer_level;
  logic        output_held;
  logic        prep_ready;
  logic [2:0]  swap_guard;

  logic        running;
  logic        starting;
  logic        enable_check;
  logic        error_deferred;
  logic        in_line;
  logic [10:0] expected_column;
  logic [9:0]  line_count;
  logic        input_read;

  logic        eof_active;
  logic [1:0]  eof_line;
  logic [10:0] eof_column;
  logic [1:0]  eol_left;
  logic        eol_paced;

  logic        generated_valid;
  logic        generated_load;
  logic        generated_restart;
  logic        generated_replicate;
  logic        generated_issue;
  logic        generated_line_start;
  logic        generated_last;
  logic        generated_line_first;
  logic        generated_frame_first;
  logic [10:0] generated_column;

  logic [5:0]  write_slot;
  logic [5:0]  top_rows;
  logic [6:0]  bottom_rows;
  logic [5:0]  last_slot;

  logic        token_write;
  logic        token_load;
  logic        token_restart;
  logic        token_replicate;
  logic        token_issue;
  logic        token_line_first;
  logic        token_frame_first;
  logic [10:0] token_column;
  logic [11:0] token_data;

  logic        stage1_restart;
  logic        stage1_replicate;
  logic        stage1_issue;
  logic        stage1_line_first;
  logic        stage1_frame_first;

  logic [14:0] issue_history;
  logic [3:0]  in_flight;

  // pin stage
  // The valid is gated by input_open ahead of the register, so that a frame start at e1 to e3 after
  // the pixel reset is still dropped.
  logic        pin_valid;
  logic [11:0] pin_data;
  logic        pin_frame_start;
  logic        pin_line_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_frame_start <= 1'b0;
      pin_line_start <= 1'b0;
    end else begin
      pin_valid <= pix_in_valid & input_open;
      pin_frame_start <= pix_in_frame_start;
      pin_line_start <= pix_in_line_start;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= pix_in_data;
  end

  // input classification
  logic pixel;
  logic frame_start;
  logic line_start;
  logic plain;

  assign pixel = pin_valid;
  assign frame_start = pixel & pin_frame_start;
  assign line_start = pixel & !pin_frame_start & pin_line_start;
  assign plain = pixel & !pin_frame_start & !pin_line_start;

  // the enable of a new frame is loaded at the edge after its start, so the
  // frame is taken as enabled in its first cycle and checked in the second
  logic frame_on;

  assign frame_on = running & (starting | !enable_check | active_enable);

  logic input_done;
  logic current_reads;
  logic upcoming_reads;
  logic start_completes;

  assign input_done = line_count >= active_height;
  assign current_reads = line_count >= 10'd4;
  assign upcoming_reads = line_count >= 10'd3 && !input_done;
  assign start_completes = line_count + 10'd1 >= active_height;

  logic accept_middle;
  logic accept_start;
  logic accept;

  assign accept_middle = plain & frame_on & in_line;
  assign accept_start = line_start & frame_on & !in_line & !input_done;
  assign accept = frame_start | accept_middle | accept_start;

  // early frame start, short line or early line start end the frame
  logic frame_end;
  logic error_now;
  logic kill;

  assign frame_end = frame_on & (frame_start | (in_line & (!pixel | line_start)));
  assign error_now = frame_end | (frame_on & !in_line & (plain | (line_start & input_done)));
  assign kill = frame_start | frame_end;

  // column and line progress
  logic        last;
  logic [10:0] pixel_column;
  logic        line_eol;
  logic        inputs_complete;

  assign last = accept_middle ? expected_column == width_last : width_last == 11'd0;
  assign pixel_column = accept_middle ? expected_column : 11'd0;
  assign line_eol = last & ((accept_middle & current_reads) | (accept_start & line_count >= 10'd3));
  assign inputs_complete = last & ((accept_middle & input_done) | (accept_start & start_completes));

  // end-of-frame pacing
  // prep_done still shows the old line for five clocks after a line's first pixel is issued
  logic weights_ready;

  assign weights_ready = prep_ready && swap_guard == 3'd0 && !(generated_valid && generated_line_first);

  logic room;
  logic line_issues;
  logic eol_issue;
  logic eol_go;
  logic column_issue;
  logic column_last;
  logic column_go;
  logic eof_finish;

  assign room = {1'b0, buffer_level} + {3'b0, in_flight} + {6'b0, generated_valid & generated_issue} < 7'd32;
  assign line_issues = {1'b0, active_height} + {9'b0, eof_line} >= 11'd3;
  assign eol_issue = active_width >= {9'b0, eol_left} && (!eol_paced || line_issues);
  assign eol_go = eol_left != 2'd0 && (!eol_paced || room);
  assign column_issue = eof_column >= 11'd3 && line_issues;
  assign column_last = eof_column == width_last;
  assign column_go = eof_active && eol_left == 2'd0
                     && (eof_column != 11'd0 || weights_ready || !line_issues)
                     && (!column_issue || room);
  assign eof_finish = eol_go && eol_paced && eol_left == 2'd1 && eof_line == 2'd2;

  // both counters stay at 0 outside the end-of-frame lines, where only a frame start can end the frame
  logic [10:0] eof_column_step;
  logic [1:0]  eof_line_step;

  assign eof_column_step = !column_go ? eof_column : (column_last ? 11'd0 : eof_column + 11'd1);
  assign eof_line_step = !(eol_go && eol_paced && eol_left == 2'd1) ? eof_line : (eof_finish ? 2'd0 : eof_line + 2'd1);

  // generated token for the next edge
  logic        generated_valid_next;
  logic        generated_load_next;
  logic        generated_restart_next;
  logic        generated_replicate_next;
  logic        generated_issue_next;
  logic        generated_line_start_next;
  logic        generated_last_next;
  logic        generated_line_first_next;
  logic        generated_frame_first_next;
  logic        top_line;

  // output line 0 among the end-of-frame lines, only with fewer than four lines
  assign top_line = {1'b0, active_height} + {9'b0, eof_line} == 11'd3;

  always_comb begin
    generated_valid_next = 1'b0;
    generated_load_next = 1'b0;
    generated_restart_next = 1'b0;
    generated_replicate_next = 1'b0;
    generated_issue_next = 1'b0;
    generated_line_start_next = 1'b0;
    generated_last_next = 1'b0;
    generated_line_first_next = 1'b0;
    generated_frame_first_next = 1'b0;
    if (line_eol) begin
      generated_valid_next = 1'b1;
      generated_replicate_next = 1'b1;
      generated_issue_next = active_width >= 11'd3;
      generated_line_first_next = active_width == 11'd3;
      generated_frame_first_next = active_width == 11'd3 && line_count == 10'd4;
    end else if (eol_go && !kill) begin
      generated_valid_next = 1'b1;
      generated_replicate_next = 1'b1;
      generated_issue_next = eol_issue;
      generated_last_next = eof_finish;
      generated_line_first_next = eol_issue && active_width == {9'b0, eol_left};
      generated_frame_first_next = eol_issue && active_width == {9'b0, eol_left} && (eol_paced ? top_line : line_count == 10'd4);
    end else if (column_go && !kill) begin
      generated_valid_next = 1'b1;
      generated_load_next = 1'b1;
      generated_restart_next = eof_column == 11'd0;
      generated_line_start_next = eof_column == 11'd0;
      generated_issue_next = column_issue;
      generated_line_first_next = column_issue && eof_column == 11'd3;
      generated_frame_first_next = column_issue && eof_column == 11'd3 && top_line;
    end
  end

  logic generated_take;
  logic frame_complete;
  logic line_advance;

  assign generated_take = generated_valid & !kill;
  assign frame_complete = generated_take & generated_last;
  assign line_advance = accept_start | (generated_take & generated_line_start);

  // next input column and the read issued for it; the increment stays off the input port path
  logic        running_next;
  logic        in_line_next;
  logic        stay;
  logic [10:0] column_plus_one;
  logic [10:0] expected_column_next;
  logic [2:0]  input_bank_next;
  logic        input_read_next;
  logic        generated_read;

  assign running_next = frame_start | (frame_on & !frame_end & !frame_complete);
  assign in_line_next = accept & !last;
  assign stay = accept_middle & !last;
  assign column_plus_one = expected_column + 11'd1;
  assign expected_column_next = stay ? column_plus_one : {10'd0, in_line_next};
  assign input_bank_next = stay ? bank_of(column_plus_one[10:9]) : 3'b001;
  assign input_read_next = width_ok & running_next & !frame_start & (stay ? current_reads : upcoming_reads);
  assign generated_read = generated_valid_next & generated_load_next;

  // token at edge 0
  logic token_load_next;
  logic token_line_first_next;
  logic input_issue;
  logic token_issue_next;

  assign token_load_next = ((accept_middle | accept_start) & input_read) | (generated_take & generated_load);
  assign input_issue = accept_middle & input_read & expected_column >= 11'd3;
  assign token_issue_next = input_issue | (generated_take & generated_issue);
  assign token_line_first_next = (input_issue & expected_column == 11'd3) | (generated_take & generated_line_first);

  // row sources, slots 0 to 5 and the new pixel as 6
  logic [6:0][6:0] row_select_next;
  logic [11:0]     doubled_slot;
  logic [5:0]      rotated_slot [6];

  // row k of a line reads the slot k lines after its own write slot
  assign doubled_slot = {write_slot, write_slot};

  always_comb begin
    for (int row = 0; row < 6; row++) begin
      rotated_slot[row] = 6'((doubled_slot << row) >> 6);
      if (top_rows[row]) begin
        row_select_next[row] = 7'b0000001;
      end else if (bottom_rows[row]) begin
        row_select_next[row] = {1'b0, last_slot};
      end else begin
        row_select_next[row] = {1'b0, rotated_slot[row]};
      end
    end
    row_select_next[6] = bottom_rows[6] ? {1'b0, last_slot} : 7'b1000000;
  end

  logic [2:0] write_slice;
  logic [2:0] token_bank;

  assign write_slice = {write_slot[5] | write_slot[4], write_slot[3] | write_slot[2], write_slot[1] | write_slot[0]};
  assign token_bank = bank_of(token_column[10:9]);

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_open <= 1'b0;
      width_last <= 11'd0;
      width_ok <= 1'b0;
      buffer_seen <= 6'd0;
      buffer_level <= 6'd0;
      output_held <= 1'b0;
      prep_ready <= 1'b0;
      swap_guard <= 3'd0;
      running <= 1'b0;
      starting <= 1'b0;
      enable_check <= 1'b0;
      error_deferred <= 1'b0;
      in_line <= 1'b0;
      expected_column <= 11'd0;
      line_count <= 10'd0;
      input_read <= 1'b0;
      eof_active <= 1'b0;
      eof_line <= 2'd0;
      eof_column <= 11'd0;
      eol_left <= 2'd0;
      eol_paced <= 1'b0;
      generated_valid <= 1'b0;
      generated_load <= 1'b0;
      generated_restart <= 1'b0;
      generated_replicate <= 1'b0;
      generated_issue <= 1'b0;
      generated_line_start <= 1'b0;
      generated_last <= 1'b0;
      generated_line_first <= 1'b0;
      generated_frame_first <= 1'b0;
      write_slot <= 6'b000001;
      top_rows <= 6'b111111;
      bottom_rows <= 7'd0;
      last_slot <= 6'b000001;
      token_write <= 1'b0;
      token_load <= 1'b0;
      token_restart <= 1'b0;
      token_replicate <= 1'b0;
      token_issue <= 1'b0;
      token_line_first <= 1'b0;
      token_frame_first <= 1'b0;
      stage1_restart <= 1'b0;
      stage1_replicate <= 1'b0;
      stage1_issue <= 1'b0;
      stage1_line_first <= 1'b0;
      stage1_frame_first <= 1'b0;
      issue_history <= 15'd0;
      in_flight <= 4'd0;
      settings_load <= 1'b0;
      busy <= 1'b0;
      read_enable <= 3'b000;
      capture_enable <= 3'b000;
      write_enable <= '0;
      column_enable <= 1'b0;
      window_load <= 1'b0;
      window_restart <= 1'b0;
      window_replicate <= 1'b0;
      window_issue <= 1'b0;
      window_line_first <= 1'b0;
      window_frame_first <= 1'b0;
    end else begin
      input_open <= 1'b1;

      // settings and output-side copies
      width_last <= active_width - 11'd1;
      width_ok <= active_width >= 11'd3;
      // The buffer count is taken two clocks late and the in-flight count spans 15 edges, as before
      // the pin stage, so the end-of-frame lines are paced at the same clocks, counted at the pins.
      buffer_seen <= buffer_count;
      buffer_level <= buffer_seen;
      output_held <= output_valid;
      prep_ready <= prep_done;
      if (token_line_first_next) begin
        swap_guard <= 3'd5;
      end else if (swap_guard != 3'd0) begin
        swap_guard <= swap_guard - 3'd1;
      end

      // frame state
      running <= running_next;
      starting <= frame_start;
      enable_check <= starting;
      error_deferred <= error_now & starting;
      in_line <= in_line_next;
      expected_column <= expected_column_next;
      input_read <= input_read_next;
      if (frame_start) begin
        line_count <= 10'd1;
      end else if (accept_start) begin
        line_count <= line_count + 10'd1;
      end

      // end-of-line columns and end-of-frame lines
      eof_active <= inputs_complete | (eof_active & !frame_start & !eof_finish);
      eof_line <= frame_start ? 2'd0 : eof_line_step;
      eof_column <= frame_start ? 11'd0 : eof_column_step;

      if (line_eol) begin
        eol_left <= 2'd2;
        eol_paced <= 1'b0;
      end else if (kill) begin
        eol_left <= 2'd0;
        eol_paced <= 1'b0;
      end else if (eol_go) begin
        eol_left <= eol_left - 2'd1;
      end else if (column_go && column_last) begin
        eol_left <= 2'd3;
        eol_paced <= 1'b1;
      end

      generated_valid <= generated_valid_next;
      generated_load <= generated_load_next;
      generated_restart <= generated_restart_next;
      generated_replicate <= generated_replicate_next;
      generated_issue <= generated_issue_next;
      generated_line_start <= generated_line_start_next;
      generated_last <= generated_last_next;
      generated_line_first <= generated_line_first_next;
      generated_frame_first <= generated_frame_first_next;

      // line slots and repetition
      if (frame_start) begin
        write_slot <= 6'b000001;
        top_rows <= 6'b111111;
        bottom_rows <= 7'd0;
      end else if (line_advance) begin
        write_slot <= {write_slot[4:0], write_slot[5]};
        top_rows <= {1'b0, top_rows[5:1]};
      end
      if (generated_take && generated_line_start) begin
        bottom_rows <= {1'b1, bottom_rows[6:1]};
      end
      if (generated_take && generated_line_start && bottom_rows == 7'd0) begin
        last_slot <= write_slot;
      end

      // token at edge 0
      token_write <= accept;
      token_load <= token_load_next;
      token_restart <= (accept_start & input_read) | (generated_take & generated_restart);
      token_replicate <= generated_take & generated_replicate;
      token_issue <= token_issue_next;
      token_line_first <= token_line_first_next;
      token_frame_first <= (input_issue & expected_column == 11'd3 & line_count == 10'd4) | (generated_take & generated_frame_first);
      capture_enable <= read_enable & {3{token_load_next}};

      // reads for the next edge
      read_enable <= ({3{generated_read}} & bank_of(eof_column[10:9])) | ({3{input_read_next}} & input_bank_next);

      // stage 1
      for (int bank = 0; bank < 3; bank++) begin
        write_enable[bank] <= {3{token_write & token_bank[bank]}} & write_slice;
      end
      column_enable <= token_load;
      stage1_restart <= token_restart;
      stage1_replicate <= token_replicate;
      stage1_issue <= token_issue;
      stage1_line_first <= token_line_first;
      stage1_frame_first <= token_frame_first;

      // stage 2
      window_load <= column_enable;
      window_restart <= stage1_restart;
      window_replicate <= stage1_replicate;
      window_issue <= stage1_issue;
      window_line_first <= stage1_line_first;
      window_frame_first <= stage1_frame_first;

      // pixels between issue and the output stage's count
      issue_history <= {issue_history[13:0], token_issue_next};
      in_flight <= in_flight + 4'(token_issue_next) - 4'(issue_history[14]);

      // events
      settings_load <= frame_start;
      // At a frame start busy keeps its value for the starting clock, so a frame start that ends a
      // running frame leaves it high; from idle it rises a clock later, once the enable is checked.
      busy <= (running & (starting ? busy : (!enable_check | active_enable))) | in_flight != 4'd0 | buffer_level != 6'd0
              | output_held;
    end
  end

  // datapath registers
  always_ff @(posedge clk) begin
    generated_column <= eof_column;
    token_column <= accept ? pixel_column : generated_column;
    token_data <= pin_data;
    read_address <= generated_read ? eof_column[8:0] : expected_column_next[8:0];
    write_mask <= (write_slot[1] | write_slot[3] | write_slot[5]) ? 4'b1100 : 4'b0011;
    write_address <= token_column[8:0];
    write_data <= token_data;
    column_bank <= token_bank;
    row_select <= row_select_next;
  end

  // The frame events leave unregistered; the status block registers them before its flags.
  assign event_frame_error = (error_now & !starting) | (error_deferred & active_enable);
  assign event_frame_done = frame_complete;

  // a read and a write never meet on one word
  logic [2:0] write_bank;

  assign write_bank = {|write_enable[2], |write_enable[1], |write_enable[0]};

  always_ff @(posedge clk) begin
    assert (!input_open || !(|(read_enable & write_bank) && read_address == write_address));
    assert (!input_open || (read_enable & (read_enable - 3'd1)) == 3'd0);
    assert (!input_open || 5'(in_flight) == 5'($countones(issue_history)));
    assert (!input_open || !(token_issue && !(token_load || token_replicate)));
    assert (!input_open || !(window_restart && !window_load));
    assert (!input_open || !((window_line_first || window_frame_first) && !window_issue));
  end

endmodule
