module tme_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic raw_reset_n,
  output logic reset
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

  generate
    if (ASYNC_ASSERT) begin : async_assert
      // A domain whose clock can stand asserts its reset without waiting for an
      // edge, and still releases it through the whole chain.
      always_ff @(posedge clk or negedge raw_reset_n) begin
        if (!raw_reset_n) begin
          delay_n <= 1'b0;
          reset <= 1'b1;
        end else begin
          delay_n <= sync_second_n;
          reset <= ~delay_n;
        end
      end
    end else begin : sync_assert
      // Two plain flops follow, so a reset that falls just before an edge
      // reaches every flop of the domain at the same edge.
      always_ff @(posedge clk) begin
        delay_n <= sync_second_n;
        reset <= ~delay_n;
      end
    end
  endgenerate

endmodule
