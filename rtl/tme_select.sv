module tme_select
  import tme_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,

  // row in the compare stage
  input  logic                 compare_valid,
  input  logic                 compare_context,
  input  logic                 compare_generation,
  input  logic [ROW_BITS-1:0]  compare_row,
  input  logic [LANES-1:0]     compare_visible,
  input  logic                 compare_non_tail,
  input  logic [LANES-1:0]     valid_word,
  output logic [LANES-1:0]     qualify,

  // context state
  input  logic [1:0]           context_active,
  input  logic [1:0]           context_generation,
  input  logic                 leader,

  // registered lane hits of the row in the select stage
  input  logic [LANES-1:0]     lane_hits,
  output logic                 select_valid,
  output logic                 select_context,
  output logic                 select_generation,
  output logic                 select_win,
  output logic [ROW_BITS-1:0]  select_row,
  output logic [LANE_BITS-1:0] select_lane,
  output logic [1:0]           context_paused,

  // winner, cleared in the valid array at the next edge
  output logic                 winner_valid,
  output logic [ROW_BITS-1:0]  winner_row,
  output logic [LANES-1:0]     winner_lanes,
  output logic                 winner_context,

  // row left by the select
  output logic                 outcome_valid,
  output logic                 outcome_context,
  output logic                 outcome_leader,
  output logic [ROW_BITS-1:0]  outcome_row,
  output logic                 outcome_empty,
  output logic                 outcome_tail
);

  logic                compare_live;
  logic [LANES-1:0]    compare_masked;
  logic [LANES-1:0]    remaining;

  logic [LANES-1:0]    select_present;
  logic                select_same_row;
  logic                select_non_tail;
  logic                select_full_tail;

  logic                select_live;
  logic [LANES-1:0]    previous_winner;
  logic [LANES-1:0]    candidates;
  logic [LANES-1:0]    pick;

  // The valid word read here has not yet seen the registered winner.
  assign compare_live = compare_valid
                      & context_active[compare_context]
                      & (context_generation[compare_context] == compare_generation);
  assign compare_masked = valid_word
                        & ~(winner_lanes & {LANES{winner_valid && winner_row == compare_row}});
  assign qualify = compare_masked & compare_visible & {LANES{compare_live}};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= compare_live;
    end
  end

  // The winner computed in this cycle is registered at the same edge as the
  // next row's hits. Its row is compared now and its lane masked at the select.
  always_ff @(posedge clk) begin
    select_context <= compare_context;
    select_generation <= compare_generation;
    select_row <= compare_row;
    select_present <= compare_masked;
    select_same_row <= select_row == compare_row;
    select_non_tail <= compare_non_tail;
    select_full_tail <= ~compare_non_tail & (&compare_visible);
  end

  // lane-wide mask and priority pick
  assign select_live = select_valid
                     & context_active[select_context]
                     & (context_generation[select_context] == select_generation);
  assign previous_winner = winner_lanes & {LANES{winner_valid & select_same_row}};
  assign candidates = lane_hits & ~previous_winner & {LANES{select_live}};
  assign pick = candidates & (~candidates + 1'b1);
  assign select_win = |candidates;
  assign remaining = select_present & ~previous_winner & ~pick;

  always_comb begin
    select_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (candidates[lane]) begin
        select_lane = LANE_BITS'(lane);
      end
    end
  end

  for (genvar index = 0; index < 2; index++) begin : pause
    assign context_paused[index] = select_valid
                                 & (select_context == index)
                                 & (select_generation == context_generation[index])
                                 & |lane_hits;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      winner_valid <= 1'b0;
      winner_lanes <= '0;
      outcome_valid <= 1'b0;
      outcome_tail <= 1'b0;
    end else begin
      winner_valid <= select_win;
      winner_lanes <= pick;
      outcome_valid <= select_live & select_non_tail;
      outcome_tail <= select_live & select_full_tail;
    end
  end

  always_ff @(posedge clk) begin
    winner_row <= select_row;
    winner_context <= select_context;
    outcome_context <= select_context;
    outcome_leader <= select_context == leader;
    outcome_row <= select_row;
    outcome_empty <= ~|remaining;
  end

endmodule
