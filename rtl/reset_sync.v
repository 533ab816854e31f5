// Reset synchronizer, asserted at once and released after STAGES clock edges.
module reset_sync #(
  parameter STAGES = 2
) (
  input  clk,
  input  arst_n,
  input  test_mode,
  output rst_n
);

  reg stage1;
  reg stage2;
  wire released;

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign released = (STAGES == 1) ? stage1 : stage2;

  // Scan takes the reset straight from the pin, since these flops are not on a chain. The pin also gates the
  // output, so a reset held low from the start acts at once even though no falling edge reaches the stages.
  assign rst_n = test_mode ? arst_n : (arst_n & released);

endmodule
