// Read again by Yosys's own Verilog frontend for its assumptions, since the RTL is read
// without assertions.
module formal_start (
  input  logic pix_clk,
  input  logic pix_rst_n,
  input  logic hclk,
  input  logic hresetn,
  output logic compare
);

  logic pixel_reset_seen = 1'b0;
  logic bus_reset_seen = 1'b0;

  // each reset is held until its clock has had an edge in reset
  always_comb begin
    if (!pixel_reset_seen) begin
      assume (!pix_rst_n);
    end
    if (!bus_reset_seen) begin
      assume (!hresetn);
    end
  end

  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      pixel_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      bus_reset_seen <= 1'b1;
    end
  end

  assign compare = pixel_reset_seen & bus_reset_seen;

endmodule
