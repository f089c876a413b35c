module tme_probe_ctrl
  import tme_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,

  // probe port
  input  logic                 probe_valid,
  output logic                 probe_ready,
  input  logic [95:0]          probe_header,

  // resume launch from the registers
  input  logic                 resume_valid,
  output logic                 resume_ready,
  input  logic [63:0]          resume_match_bits,
  input  logic [29:0]          resume_tag,
  input  logic [31:0]          resume_cursor,
  input  logic [5:0]           cfg_segment_limit,

  // visibility at acceptance
  input  logic [31:0]          next_seq,
  input  logic [ROW_BITS-1:0]  head_next,
  input  logic [ROW_BITS-1:0]  tail,
  input  logic [FILL_BITS-1:0] tail_fill,
  input  logic [ROW_BITS-1:0]  fill_row,
  input  logic                 tail_reopen,

  // list lookups for the row each context issues next
  output row_select_t          lookup_select [2],
  input  logic [ROW_BITS-1:0]  lookup_next [2],
  input  logic [1:0]           lookup_next_appended,
  input  logic [1:0]           head_appended,

  // window state that holds issue or acceptance
  input  logic                 flush_urgent,
  input  logic                 commit_wait,
  input  logic                 refill_active,
  input  logic                 result_room,
  input  logic                 spill_stuck,

  // row issue and the compare stage
  output logic                 issue_valid,
  output logic [ROW_BITS-1:0]  issue_row,
  output logic                 compare_valid,
  output logic                 compare_context,
  output logic                 compare_generation,
  output logic [ROW_BITS-1:0]  compare_row,
  output logic [LANES-1:0]     compare_visible,
  output logic                 compare_non_tail,
  output logic                 compare_fill,
  output logic [1:0]           key_load,
  output logic [63:0]          key_match,

  // select stage
  input  logic                 select_valid,
  input  logic                 select_context,
  input  logic                 select_generation,
  input  logic                 select_win,
  input  logic [1:0]           context_paused,
  input  logic                 winner_context,
  output logic [29:0]          winner_tag,

  // context state
  output logic [1:0]           context_active,
  output logic [1:0]           context_generation,
  output logic [1:0]           context_accept,
  output logic                 leader,
  output logic                 leader_start,
  output logic                 request_accept,

  // outside the window
  input  logic                 outside_any,
  input  logic [31:0]          outside_first_seq,
  output logic                 stream_wanted,
  output logic                 stream_req,
  output logic [63:0]          stream_match_bits,
  output logic [31:0]          stream_bound,
  output logic [31:0]          stream_cursor,
  output logic [5:0]           stream_limit,
  output logic                 stream_use_cursor,
  input  logic                 stream_done,
  input  logic [1:0]           stream_status,
  input  logic [63:0]          stream_handle,
  input  logic [31:0]          stream_next_seq,
  input  logic                 stream_busy,

  // results other than window matches
  output logic                 note_valid,
  output logic [1:0]           note_status,
  output logic [29:0]          note_tag,
  output logic [63:0]          note_data
);

  typedef enum logic [2:0] {
    IDLE,
    WALK,
    WAIT_STREAM,
    STREAM,
    DONE
  } phase_t;

  phase_t               phase [2];
  logic [1:0]           generation;
  logic [29:0]          tag [2];
  logic [63:0]          key [2];
  logic [31:0]          bound [2];
  logic [31:0]          cursor [2];
  logic [5:0]           limit [2];
  logic [1:0]           resume;
  logic [1:0]           first;
  logic [1:0]           walk_done;
  logic [ROW_BITS-1:0]  next_row [2];
  logic [1:0]           next_appended;
  logic [ROW_BITS-1:0]  last_row [2];
  logic [FILL_BITS-1:0] last_fill [2];
  logic [1:0]           result_status [2];
  logic [63:0]          result_data [2];
  logic                 last_issuer;
  logic                 stream_context;

  logic                 can_take;
  logic                 accept_probe;
  logic                 accept_resume;
  logic                 accept_context;
  logic [1:0]           capture;
  logic [1:0]           walking;
  logic [1:0]           blocked;
  logic [1:0]           eligible;
  logic                 issuer;
  logic [1:0]           issued;
  logic [1:0]           in_pipeline;
  logic [1:0]           drained;
  logic [1:0]           needs_stream;
  logic                 stream_start;
  logic                 note_context;
  logic [1:0]           won;
  logic [1:0]           released;
  logic [1:0]           row_appended;
  logic [1:0]           row_fill;
  logic [1:0]           row_last;
  logic [1:0]           row_non_tail;
  logic                 issue_fill;
  logic [ROW_BITS-1:0]  row_after [2];
  logic                 same_row;

  assign context_generation = generation;

  for (genvar index = 0; index < 2; index++) begin : state
    assign context_active[index] = phase[index] != IDLE;
    assign walking[index] = (phase[index] == WALK) & ~walk_done[index];
  end

  // A resume takes a free context ahead of the probe port.
  assign can_take = ~core_reset & ~(context_active[0] & context_active[1])
                  & ~commit_wait & ~spill_stuck & result_room;
  assign resume_ready = can_take;
  assign probe_ready = can_take & ~resume_valid;
  assign accept_probe = probe_valid & probe_ready;
  assign accept_resume = resume_valid & resume_ready;
  assign request_accept = accept_probe | accept_resume;
  assign accept_context = context_active[0];
  assign context_accept[0] = request_accept & ~accept_context;
  assign context_accept[1] = request_accept & accept_context;

  // The context that the next request would take loads the request fields in
  // every cycle, which keeps the late probe_valid off their enables. They are
  // read only while the context is busy.
  assign capture[0] = ~context_active[0];
  assign capture[1] = context_active[0] & ~context_active[1];

  // Issue. Before its first issue a context's next row follows the head, so
  // the row it issues is always a register.
  for (genvar index = 0; index < 2; index++) begin : issue_check
    assign row_appended[index] = first[index] ? head_appended[index] : next_appended[index];
    assign row_fill[index] = next_row[index] == fill_row;
    assign row_last[index] = next_row[index] == last_row[index];
    assign row_non_tail[index] = next_row[index] != tail;

    // The trailer issues a row only after the leader has, or once the leader
    // has a hit at the select. While the trailer is busy no earlier winner can
    // clear that hit, so the leader wins there and issues no further row.
    assign blocked[index] = (leader != index) & walking[leader] & same_row & ~context_paused[leader];
    assign eligible[index] = walking[index] & ~row_appended[index]
                           & ~context_paused[index] & ~blocked[index];
  end

  assign issuer = (eligible[0] & eligible[1]) ? ~last_issuer : eligible[1];
  assign issue_valid = |eligible & ~flush_urgent;
  assign issue_row = next_row[issuer];
  assign issue_fill = row_fill[issuer];
  assign issued[0] = issue_valid & ~issuer;
  assign issued[1] = issue_valid & issuer;

  // Whether both contexts are at the same row is registered from the rows
  // they will be at after this edge, to keep the compare off the issue path.
  // The row is also decoded here for the next lookup.
  for (genvar index = 0; index < 2; index++) begin : row_ahead
    always_comb begin
      if (~context_active[index] | (first[index] & ~issued[index])) begin
        row_after[index] = head_next;
      end else if (issued[index]) begin
        row_after[index] = lookup_next[index];
      end else begin
        row_after[index] = next_row[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    same_row <= row_after[0] == row_after[1];
    for (int index = 0; index < 2; index++) begin
      next_row[index] <= row_after[index];
      lookup_select[index] <= decode_row(row_after[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      compare_valid <= 1'b0;
      last_issuer <= 1'b0;
    end else begin
      compare_valid <= issue_valid;
      if (issue_valid) begin
        last_issuer <= issuer;
      end
    end
  end

  always_ff @(posedge clk) begin
    compare_context <= issuer;
    compare_generation <= generation[issuer];
    compare_row <= issue_row;
    compare_non_tail <= row_non_tail[issuer];
    compare_fill <= issue_fill;
    for (int lane = 0; lane < LANES; lane++) begin
      compare_visible[lane] <= ~row_last[issuer] | (lane < last_fill[issuer]);
    end
  end

  // completion
  for (genvar index = 0; index < 2; index++) begin : finish
    assign in_pipeline[index] =
        (compare_valid & (compare_context == index) & (compare_generation == generation[index]))
      | (select_valid & (select_context == index) & (select_generation == generation[index]));
    assign drained[index] = (phase[index] == WALK) & walk_done[index] & ~in_pipeline[index];
    assign needs_stream[index] = outside_any & $signed(outside_first_seq - bound[index]) < 0;
    assign won[index] = select_win & (select_context == index);
  end

  assign stream_wanted = phase[leader] == WAIT_STREAM;
  assign stream_start = stream_wanted & ~refill_active & ~stream_busy & ~stream_req;

  assign note_context = phase[0] != DONE;
  assign note_valid = (phase[0] == DONE) | (phase[1] == DONE);
  assign note_status = result_status[note_context];
  assign note_tag = tag[note_context];
  assign note_data = result_data[note_context];
  assign released[0] = won[0] | (note_valid & ~note_context);
  assign released[1] = won[1] | (note_valid & note_context);

  // context state
  for (genvar index = 0; index < 2; index++) begin : context_state
    always_ff @(posedge clk) begin
      if (core_reset) begin
        phase[index] <= IDLE;
        generation[index] <= 1'b0;
        first[index] <= 1'b0;
        walk_done[index] <= 1'b0;
      end else if (context_accept[index]) begin
        phase[index] <= WALK;
        generation[index] <= ~generation[index];
        first[index] <= 1'b1;
        walk_done[index] <= 1'b0;
      end else if (released[index]) begin
        phase[index] <= IDLE;
      end else begin
        if (issued[index]) begin
          first[index] <= 1'b0;
          if (row_last[index]) begin
            walk_done[index] <= 1'b1;
          end
        end
        if (walking[index] & row_appended[index]) begin
          walk_done[index] <= 1'b1;
        end
        if (drained[index] & needs_stream[index]) begin
          phase[index] <= WAIT_STREAM;
        end
        if (drained[index] & ~needs_stream[index]) begin
          phase[index] <= DONE;
        end
        if (stream_start & (leader == index)) begin
          phase[index] <= STREAM;
        end
        if (stream_done & (stream_context == index)) begin
          phase[index] <= DONE;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (capture[index]) begin
        tag[index] <= resume_valid ? resume_tag : probe_header[93:64];
        key[index] <= resume_valid ? resume_match_bits : probe_header[63:0];
        bound[index] <= next_seq;
        cursor[index] <= resume_cursor;
        limit[index] <= cfg_segment_limit;
        resume[index] <= resume_valid;
        last_row[index] <= tail;
        last_fill[index] <= tail_reopen ? '0 : tail_fill;
      end
      if (~capture[index] & tail_reopen & (last_row[index] == tail)) begin
        last_fill[index] <= '0;
      end
      if (issued[index]) begin
        next_appended[index] <= lookup_next_appended[index];
      end
      if (drained[index]) begin
        result_status[index] <= STATUS_NO_MATCH;
        result_data[index] <= {bound[index], 32'd0};
      end
      if (stream_done & (stream_context == index)) begin
        result_status[index] <= stream_status;
        case (stream_status)
          STATUS_MATCH: result_data[index] <= stream_handle;
          STATUS_DEFERRED: result_data[index] <= {bound[index], stream_next_seq};
          default: result_data[index] <= {bound[index], 32'd0};
        endcase
      end
    end
  end

  // the older busy context leads
  assign leader_start = released[leader] | (request_accept & ~context_active[leader]);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      leader <= 1'b0;
    end else if (released[leader]) begin
      leader <= ~leader;
    end else if (request_accept & ~context_active[leader]) begin
      leader <= accept_context;
    end
  end

  // lane key copies, one edge after acceptance
  always_ff @(posedge clk) begin
    if (core_reset) begin
      key_load <= '0;
    end else begin
      key_load <= context_accept;
    end
  end

  assign key_match = key_load[1] ? key[1] : key[0];
  assign winner_tag = tag[winner_context];

  // stream request
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stream_req <= 1'b0;
    end else if (stream_start) begin
      stream_req <= 1'b1;
    end else if (stream_done) begin
      stream_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_start) begin
      stream_context <= leader;
      stream_match_bits <= key[leader];
      stream_bound <= bound[leader];
      stream_cursor <= resume[leader] ? cursor[leader] : 32'd0;
      stream_limit <= resume[leader] ? 6'd0 : limit[leader];
      stream_use_cursor <= resume[leader];
    end
  end

endmodule
