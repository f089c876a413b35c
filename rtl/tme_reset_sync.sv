module tme_reset_sync #(
  parameter bit EARLY_CLEAR = 1'b0
) (
  input  logic clk,
  input  logic raw_reset_n,
  output logic reset,
  output logic reset_early
);

  logic sync_first_n;
  logic sync_second_n;
  logic delay_n;

  // the only asynchronous clears in the design, kept out of scan
  always_ff @(posedge clk or negedge raw_reset_n) begin
    if (!raw_reset_n) begin
      sync_first_n <= 1'b0;
      sync_second_n <= 1'b0;
    end else begin
      sync_first_n <= 1'b1;
      sync_second_n <= sync_first_n;
    end
  end

  // A domain whose clock can stand clears its delay flop with the input as
  // well, so reset_early rises without a clock edge and the domain's reset
  // follows at its first edge, from any power-up state. Elsewhere a plain
  // flop lets a reset that falls just before an edge reach every flop of the
  // domain at the same edge.
  generate
    if (EARLY_CLEAR) begin : early_clear
      always_ff @(posedge clk or negedge raw_reset_n) begin
        if (!raw_reset_n) begin
          delay_n <= 1'b0;
        end else begin
          delay_n <= sync_second_n;
        end
      end
    end else begin : plain_delay
      always_ff @(posedge clk) begin
        delay_n <= sync_second_n;
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    reset <= ~delay_n;
  end

  assign reset_early = reset | ~delay_n;

endmodule
