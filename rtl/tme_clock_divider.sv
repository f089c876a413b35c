module tme_clock_divider (
  input  logic clk,
  input  logic scan_en,
  input  logic core_reset,
  input  logic lite_reset_on_core,
  input  logic lite_reset,
  output logic clk_lite,
  output logic s_axil_aclk
);

  logic both_reset;
  logic both_reset_seen;
  logic hold;
  logic toggle;

  // The clock stops only once lite_reset itself is asserted, because only
  // lite_reset holds the AXI4-Lite outputs low while clk_lite stands, and the
  // clk copies of the resets can come up or assert ahead of it. The hold lasts
  // one edge past the end of either reset, which also gives the toggle flop a
  // known value in a four-state simulation, where lite_reset is still unknown.
  assign both_reset = core_reset & lite_reset_on_core;

  always_ff @(posedge clk) begin
    both_reset_seen <= both_reset;
  end

  assign hold = both_reset_seen & (lite_reset | ~both_reset);

  always_ff @(posedge clk) begin
    if (hold) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  tme_clock_gate gate (
    .clk         (clk),
    .enable      (toggle),
    .test_enable (scan_en),
    .gated_clk   (clk_lite)
  );

  assign s_axil_aclk = clk_lite;

endmodule
