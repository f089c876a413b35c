module tme_post_ingress
  import tme_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,

  // post port
  input  logic         post_valid,
  output logic         post_ready,
  input  logic [191:0] post_data,

  // window tail
  input  logic         window_open,
  input  logic         window_full,
  output logic         window_post,
  output key_t         window_key,
  output logic [63:0]  window_handle,

  // spill
  output logic         spill_valid,
  input  logic         spill_ready,
  output entry_t       spill_entry,
  input  logic         spill_open,
  input  logic         outside_any,
  input  logic         spill_hold,
  input  logic         reader_claim,
  output logic         spill_stuck,

  output logic [31:0]  next_seq
);

  logic        to_window;
  logic        accept;
  logic        accepted;
  logic [31:0] counted;

  // Once a post has gone outside, every later one follows it until the
  // outside list is empty again.
  assign to_window = ~outside_any & ~spill_valid & ~window_full;

  // A post goes outside only while none is held here. spill_open already
  // counts every post taken before this edge, and the one taken at the edge
  // could use up the last place in staging. None is taken while a refill
  // counts the posts outside, as it would go outside after the count.
  assign post_ready = ~core_reset & ~spill_hold
                    & (to_window ? window_open : (spill_open & ~spill_valid & ~reader_claim));
  assign accept = post_valid & post_ready;

  assign window_post = accept & to_window;
  assign window_key = key_t'(post_data[127:0]);
  assign window_handle = post_data[191:128];

  // A post held here is not yet outside. No probe may be accepted until the
  // spill side has taken it.
  assign spill_stuck = spill_valid & ~spill_ready;

  // A post is counted one edge after it is accepted, which keeps post_valid
  // out of the carry chain. The next sequence number adds it back.
  assign next_seq = counted + 32'(accepted);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      spill_valid <= 1'b0;
      accepted <= 1'b0;
      counted <= 32'd0;
    end else begin
      if (accept & ~to_window) begin
        spill_valid <= 1'b1;
      end else if (spill_ready) begin
        spill_valid <= 1'b0;
      end
      accepted <= accept;
      counted <= next_seq;
    end
  end

  // The entry register loads whenever no post is held, which keeps the late
  // post_valid off its enable. A post goes outside only from that state.
  always_ff @(posedge clk) begin
    if (~spill_valid) begin
      spill_entry.reserved <= '0;
      spill_entry.seq <= next_seq;
      spill_entry.handle <= post_data[191:128];
      spill_entry.ignore <= post_data[127:64];
      spill_entry.match <= post_data[63:0];
    end
  end

endmodule
