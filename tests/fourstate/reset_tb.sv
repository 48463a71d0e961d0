`timescale 1ns / 1ps

module reset_tb;

  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] FRAME_SIZE = 12'h010;

  logic        pix_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        hresetn = 1'b0;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;

  wire         pix_out_valid;
  wire  [11:0] pix_out_data;
  wire         pix_out_frame_start;
  wire         pix_out_line_start;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         irq;
  wire  [7:0]  scan_out;

  lens_deconv dut (
    .pix_clk            (pix_clk),
    .pix_rst_n          (pix_rst_n),
    .pix_in_valid       (1'b0),
    .pix_in_data        (12'd0),
    .pix_in_frame_start (1'b0),
    .pix_in_line_start  (1'b0),
    .pix_out_valid      (pix_out_valid),
    .pix_out_data       (pix_out_data),
    .pix_out_frame_start(pix_out_frame_start),
    .pix_out_line_start (pix_out_line_start),
    .pix_out_ready      (1'b1),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (3'd2),
    .hwdata             (32'd0),
    .hready             (1'b1),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .irq                (irq),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out)
  );

  // functional clocks, with an offset so that their edges drift against each other
  always #6.25 pix_clk = !pix_clk;

  initial begin
    #3.3;
    forever #10 hclk = !hclk;
  end

  // output checks, armed once both resets have been held for their minimum length
  logic checking = 1'b0;
  logic read_data_phase = 1'b0;
  int   unknowns = 0;
  int   nonzero = 0;

  task automatic known(input string name, input logic [31:0] value);
    if ($isunknown(value)) begin
      if (unknowns < 10)
        $display("%t: %s is unknown (%h)", $realtime, name, value);
      unknowns++;
    end
  endtask

  task automatic zero(input string name, input logic [31:0] value);
    if (value !== 32'd0) begin
      if (nonzero < 10)
        $display("%t: %s is %h, not 0", $realtime, name, value);
      nonzero++;
    end
  endtask

  always @(negedge pix_clk)
    if (checking) begin
      known("pix_out_valid", pix_out_valid);
      known("pix_out_frame_start", pix_out_frame_start);
      known("pix_out_line_start", pix_out_line_start);
      zero("pix_out_data", pix_out_data);
    end

  always @(negedge hclk)
    if (checking) begin
      known("hreadyout", hreadyout);
      known("hresp", hresp);
      known("irq", irq);
      known("scan_out", scan_out);
      if (read_data_phase)
        known("hrdata", hrdata);
      else
        zero("hrdata", hrdata);
    end

  // resets
  string order;

  task automatic release_pixel_reset;
    // released between clock edges, since it reaches the pixel domain through its synchronizer
    #2.1;
    pix_rst_n = 1'b1;
    $display("%t: pix_rst_n released", $realtime);
  endtask

  task automatic release_bus_reset;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    $display("%t: hresetn released", $realtime);
  endtask

  // one register read, zero wait states expected
  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    read_data_phase = 1'b1;
    do
      @(posedge hclk);
    while (hreadyout !== 1'b1);
    data = hrdata;
    #1;
    read_data_phase = 1'b0;
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] frame_size;

    $timeformat(-9, 1, " ns", 10);
    if (!$value$plusargs("order=%s", order))
      order = "pixel_first";

    // both resets from time 0, held past four cycles of either clock
    repeat (8)
      @(posedge hclk);
    checking = 1'b1;
    $display("%t: checks armed with both resets asserted", $realtime);

    if (order == "pixel_first") begin
      release_pixel_reset();
      repeat (4)
        @(posedge hclk);
      release_bus_reset();
    end else if (order == "bus_first") begin
      release_bus_reset();
      repeat (4)
        @(posedge hclk);
      release_pixel_reset();
    end else begin
      $fatal(1, "unknown order %s", order);
    end

    // idle, then one read of STATUS once the pixel reset's own load has been acknowledged
    repeat (40)
      @(posedge hclk);
    read_register(STATUS, status);
    $display("%t: STATUS reads %h", $realtime, status);
    known("STATUS", status);
    zero("STATUS", status);

    // a register with a nonzero reset value, to show that the read path works
    read_register(FRAME_SIZE, frame_size);
    $display("%t: FRAME_SIZE reads %h", $realtime, frame_size);
    if (frame_size !== 32'h0320_0500) begin
      $display("%t: FRAME_SIZE is not its reset value 03200500", $realtime);
      nonzero++;
    end
    repeat (10)
      @(posedge hclk);

    if (unknowns > 0 || nonzero > 0)
      $fatal(1, "FOURSTATE FAIL (%s): %0d unknown and %0d nonzero samples", order, unknowns, nonzero);
    $display("FOURSTATE PASS (%s): no unknown output after reset", order);
    $finish;
  end

endmodule
