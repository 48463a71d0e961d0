`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 16;
  localparam int MAX_LENGTH = 4096;

  logic       pix_clk = 1'b0;
  logic       hclk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  lens_deconv dut (
    .pix_clk            (pix_clk),
    .pix_rst_n          (1'b1),
    .pix_in_valid       (1'b0),
    .pix_in_data        (12'd0),
    .pix_in_frame_start (1'b0),
    .pix_in_line_start  (1'b0),
    .pix_out_valid      (),
    .pix_out_data       (),
    .pix_out_frame_start(),
    .pix_out_line_start (),
    .pix_out_ready      (1'b0),
    .hclk               (hclk),
    .hresetn            (1'b1),
    .hsel               (1'b0),
    .haddr              (12'd0),
    .htrans             (2'd0),
    .hwrite             (1'b0),
    .hsize              (3'd2),
    .hwdata             (32'd0),
    .hready             (1'b1),
    .hreadyout          (),
    .hresp              (),
    .hrdata             (),
    .irq                (),
    .scan_en            (1'b1),
    .test_mode          (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  chain_probes probes ();

  // shift clocks, 40 ns each; hclk is offset so that the two domains never share an edge
  always #20 pix_clk = !pix_clk;

  initial begin
    #7;
    forever #20 hclk = !hclk;
  end

  // pseudo-random pattern per chain (x^31 + x^28 + 1)
  logic pattern [CHAINS][MAX_LENGTH];
  int   misses [CHAINS];

  initial begin
    logic [30:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 31'h2545_f491 ^ (31'h0101_0101 * (chain + 1));
      for (int bit_index = 0; bit_index < MAX_LENGTH; bit_index++) begin
        pattern[chain][bit_index] = lfsr[30];
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      end
    end
  end

  task automatic shift_chain(input int chain);
    int  length;
    int  flop_misses;
    logic expected;

    length = probes.length(chain);
    for (int cycle = 0; cycle < 2 * length + EXTRA_BITS; cycle++) begin
      if (chain == 7)
        @(negedge hclk);
      else
        @(negedge pix_clk);

      // after the rising edge, bit (cycle - length) has reached scan_out
      if (cycle >= length) begin
        expected = pattern[chain][cycle - length] ^ probes.output_inverted(chain);
        if (scan_out[chain] !== expected) begin
          if (misses[chain] < 5)
            $display("chain %0d: scan_out %b at shift %0d, expected %b", chain, scan_out[chain], cycle, expected);
          misses[chain]++;
        end
      end

      // with the chain just full, flop k holds bit (length - 1 - k)
      if (cycle == length) begin
        flop_misses = 0;
        for (int position = 0; position < length; position++) begin
          expected = pattern[chain][length - 1 - position] ^ probes.inverted(chain, position);
          if (probes.state(chain, position) !== expected) begin
            if (flop_misses < 3)
              $display("chain %0d: flop %0d holds %b, expected %b", chain, position, probes.state(chain, position), expected);
            flop_misses++;
          end
        end
        if (flop_misses > 0) begin
          $display("chain %0d: %0d of %0d flops hold the wrong bit", chain, flop_misses, length);
          misses[chain]++;
        end
      end

      scan_in[chain] = cycle < length + EXTRA_BITS ? pattern[chain][cycle] : 1'b0;
    end
  endtask

  initial begin
    int failed;
    int total;

    failed = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      misses[chain] = 0;
      if (probes.length(chain) < 1 || probes.length(chain) + EXTRA_BITS > MAX_LENGTH) begin
        $display("chain %0d: no usable chain (length %0d)", chain, probes.length(chain));
        failed = 1;
      end
    end
    if (failed)
      $fatal(1, "SCAN SHIFT FAIL: chain list incomplete");

    #1;
    fork
      shift_chain(0);
      shift_chain(1);
      shift_chain(2);
      shift_chain(3);
      shift_chain(4);
      shift_chain(5);
      shift_chain(6);
      shift_chain(7);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops on %s, %0d bits shifted, %0d misses", chain, probes.length(chain),
               chain == 7 ? "hclk" : "pix_clk", probes.length(chain) + EXTRA_BITS, misses[chain]);
      total += probes.length(chain);
      if (misses[chain] > 0)
        failed = 1;
    end
    if (failed)
      $fatal(1, "SCAN SHIFT FAIL");
    $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAINS, total);
    $finish;
  end

endmodule
