module tme_clock_divider (
  input  logic clk,
  input  logic scan_en,
  input  logic core_reset,
  input  logic lite_reset_on_core,
  output logic clk_lite,
  output logic s_axil_aclk
);

  logic both_reset;
  logic both_reset_seen;
  logic stop;
  logic toggle;

  // The stop needs both resets at two edges in a row, so one input falling as
  // the other rises holds a single edge. It ends as soon as either reset ends.
  assign both_reset = core_reset & lite_reset_on_core;

  always_ff @(posedge clk) begin
    both_reset_seen <= both_reset;
  end

  assign stop = both_reset & both_reset_seen;

  always_ff @(posedge clk) begin
    if (stop) begin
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
