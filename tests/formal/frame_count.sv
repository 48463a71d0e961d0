// Read again by Yosys's own Verilog frontend for its assertions, since the RTL is read without them.
module frame_count_check (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        increment,
  input  logic [31:0] count
);

  logic [31:0] count_before;
  logic        increment_before;
  logic        counting = 1'b0;

  // Scan is off. hresetn is asserted at the start and, as the interface specifies, released on
  // hclk: it rises only while hclk is high and was high in the step before.
  (* gclk *) logic global_clock;
  logic started = 1'b0;
  logic hresetn_before = 1'b0;
  logic hclk_before = 1'b0;

  always_ff @(posedge global_clock) begin
    started <= 1'b1;
    hresetn_before <= hresetn;
    hclk_before <= hclk;
  end

  always_comb begin
    assume (!scan_en);
    if (!started) begin
      assume (!hresetn);
    end
    if (hresetn && !hresetn_before) begin
      assume (hclk && hclk_before);
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      counting <= 1'b0;
    end else begin
      counting <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    count_before <= count;
    increment_before <= increment;
  end

  // one step a reported frame done event, wrapping from 0xFFFF_FFFF to 0
  always_comb begin
    if (counting) begin
      assert (count == count_before + {31'd0, increment_before});
    end
    if (counting && increment_before && count_before == 32'hFFFF_FFFF) begin
      assert (count == 32'd0);
    end
  end

endmodule

bind ahb_regs frame_count_check u_frame_count_check (
  .hclk      (hclk),
  .hresetn   (hresetn),
  .scan_en   (scan_en),
  .increment (status_set[2]),
  .count     (frame_count_q)
);
