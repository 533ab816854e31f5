// Reset synchronizers of both clocks and the hclk view of the clk domain's reset.
module top_reset_control (
  input  clk,
  input  hclk,
  input  rst_n,            // pin, asynchronous
  input  hresetn,          // pin, asynchronous
  input  test_mode,
  output clk_rst_n,        // synchronous reset of the clk domain and the partitions
  output hclk_rst_n,       // synchronous reset of the hclk domain
  output clk_domain_down   // on hclk, high while the clk domain is in reset
);

  wire clk_rst_synced_n;
  wire hclk_rst_synced_n;
  wire clk_pin_up;
  wire clk_up_synced;
  reg  clk_rst_q;
  reg  hclk_rst_q;
  reg  clk_down_q;

  // CLK DOMAIN
  reset_sync u_clk_reset (
    .clk      (clk),
    .arst_n   (rst_n),
    .test_mode(test_mode),
    .rst_n    (clk_rst_synced_n)
  );

  always @(posedge clk) begin
    clk_rst_q <= clk_rst_synced_n;
  end

  // HCLK DOMAIN
  // Every flop and gate enable of the AHB slave takes one registered copy of the reset, so all of
  // them see its assertion at the same hclk edge. That register is the synchronizer's second stage,
  // which keeps the release two hclk edges after the pin.
  reset_sync #(
    .STAGES(1)
  ) u_hclk_reset (
    .clk      (hclk),
    .arst_n   (hresetn),
    .test_mode(test_mode),
    .rst_n    (hclk_rst_synced_n)
  );

  always @(posedge hclk) begin
    hclk_rst_q <= hclk_rst_synced_n;
  end

  // CLK DOMAIN STATE SEEN FROM HCLK
  // The pin path asserts at once; the return path holds the indication until the clk domain has left reset.
  reset_sync u_clk_pin_reset (
    .clk      (hclk),
    .arst_n   (rst_n),
    .test_mode(test_mode),
    .rst_n    (clk_pin_up)
  );

  sync_cell u_clk_up_sync (
    .clk(hclk),
    .d  (clk_rst_q),
    .q  (clk_up_synced)
  );

  always @(posedge hclk) begin
    clk_down_q <= ~(clk_pin_up & clk_up_synced);
  end

  assign clk_rst_n = clk_rst_q;
  assign hclk_rst_n = hclk_rst_q;
  assign clk_domain_down = clk_down_q;

endmodule
