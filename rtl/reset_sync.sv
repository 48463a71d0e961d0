module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  // keep holds the stage names through flattening, where the crossing and scan checks look for them
  (* keep *) logic stage1_q;
  (* keep *) logic stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // scan shift drives the reset straight from the port
  assign rst_sync_n = test_mode ? rst_n : stage2_q;

endmodule
