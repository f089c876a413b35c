module tme_window_ctrl
  import tme_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_reset,

  // posts into the tail row
  input  logic                     post_accept,
  input  key_t                     post_key,
  input  logic [63:0]              post_handle,
  output logic                     window_open,
  output logic                     window_full,

  // list state for the probe contexts
  output logic [ROW_BITS-1:0]      head,
  output logic [ROW_BITS-1:0]      head_next,
  output logic [ROW_BITS-1:0]      tail,
  output logic [FILL_BITS-1:0]     tail_fill,
  output logic [ROW_BITS-1:0]      fill_row,
  input  row_select_t              lookup_select [2],
  output logic [ROW_BITS-1:0]      lookup_next [2],
  output logic [1:0]               lookup_next_appended,
  output logic [1:0]               head_appended,
  output logic                     flush_urgent,
  output logic                     commit_wait,
  output logic                     refill_active,

  // probe contexts
  input  logic                     issue_valid,
  input  logic [ROW_BITS-1:0]      issue_row,
  input  logic [1:0]               context_active,
  input  logic [1:0]               context_accept,
  input  logic                     leader,
  input  logic                     leader_start,
  input  logic                     stream_wanted,
  input  logic                     stream_req,
  input  logic                     stream_busy,

  // rows in the compare and select stages
  input  logic [ROW_BITS-1:0]      compare_row,
  input  logic [ROW_BITS-1:0]      select_row,

  // select outcome, for unlinking
  input  logic                     outcome_valid,
  input  logic                     outcome_context,
  input  logic                     outcome_leader,
  input  logic [ROW_BITS-1:0]      outcome_row,
  input  logic                     outcome_empty,
  input  logic                     outcome_tail,
  output logic                     tail_reopen,

  // key banks and fill buffer
  output logic                     bank_enable,
  output logic                     bank_write,
  output logic [ROW_BITS-1:0]      bank_address,
  output logic [LANES-1:0]         fill_write,
  output key_t                     fill_key,

  // valid bits set by a post or a refill commit
  output logic                     valid_set,
  output logic [ROW_BITS-1:0]      valid_set_row,
  output logic [LANES-1:0]         valid_set_lanes,

  // payload copy and writes
  output logic [LANES-1:0]         copy_write,
  output logic [63:0]              copy_handle,
  output logic [PAYLOAD_MEMS-1:0]  payload_request,
  output logic [ROW_BITS-1:0]      payload_row,
  input  logic                     payload_idle,

  // refill, with the outside side
  input  logic                     outside_any,
  output logic                     refill_req,
  input  logic                     refill_beat_valid,
  input  entry_t                   refill_beat,
  input  logic                     refill_beat_live,
  input  logic                     refill_restart,
  input  logic                     refill_done,
  input  logic [LANE_BITS:0]       refill_count,
  input  logic                     refill_abort,
  output logic                     refill_commit,
  output logic                     refill_cancel
);

  typedef enum logic [1:0] {
    REFILL_IDLE,
    REFILL_ASSEMBLE,
    REFILL_WAIT
  } refill_phase_t;

  // row-order list
  logic [ROW_BITS-1:0]  next_pointer [ROWS];
  logic [ROWS-1:0]      pointer_column [ROW_BITS];
  logic [ROWS-1:0]      taken;
  logic [ROWS-1:0]      held [2];
  logic [ROWS-1:0]      follow [2];
  logic [ROWS-1:0]      free_rows;
  logic [ROWS-1:0]      free_kept;
  logic                 free_any;
  logic                 free_any_next;
  logic [ROW_BITS-1:0]  free_first;
  logic [15:0]          group_free;
  logic [3:0]           group_first [16];
  logic [3:0]           first_group;
  logic [ROW_BITS-1:0]  candidate;
  logic                 candidate_valid;
  logic                 candidate_mark;
  logic                 link_pending;
  logic [ROW_BITS-1:0]  link_from;
  logic [ROW_BITS-1:0]  link_to;
  logic                 kept_valid;
  logic [ROW_BITS-1:0]  kept_row;

  // lookups for the row in the select stage, registered for its outcome
  row_select_t          select_decode;
  logic [ROW_BITS-1:0]  select_next;
  logic [1:0]           select_follow;
  logic                 select_taken;
  logic [ROW_BITS-1:0]  outcome_next;
  logic [1:0]           outcome_follow;
  logic                 outcome_taken;

  // post in flight to the fill buffer
  logic                 post_pending;
  logic [ROW_BITS-1:0]  post_row;
  logic [LANE_BITS-1:0] post_lane;
  key_t                 post_key_q;
  logic [63:0]          post_handle_q;

  // fill buffer
  logic                 fill_dirty;
  logic                 flush_pending;
  logic [ROW_BITS-1:0]  flush_row;
  logic                 flush_go;

  // refill
  refill_phase_t        refill_phase;
  logic [ROW_BITS-1:0]  refill_row;
  logic [LANE_BITS:0]   refill_lane;
  logic [LANES-1:0]     refill_live;
  logic                 refill_failed;

  logic                 tail_full;
  logic                 unlink;
  logic                 unlink_head;
  logic [1:0]           hold;
  logic [1:0]           hold_late;
  logic [ROW_BITS-1:0]  hold_late_row;
  logic [ROWS-1:0]      held_late;
  logic                 keep;
  logic                 refill_ready;
  logic                 refill_start;
  logic                 refill_dropped;
  logic                 commit;
  logic                 commit_write;
  logic                 probes_idle;
  logic [LANE_BITS:0]   beat_lane;
  logic                 beat_write;

  assign tail_full = tail_fill == FILL_BITS'(LANES);
  assign probes_idle = ~|context_active;

  // Free rows, one candidate prepared ahead of use. The first free row is
  // found in two levels of 16, which keeps the encoder shallow.
  assign free_rows = ~taken & ~held[0] & ~held[1] & ~held_late;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_free[group] = |free_rows[16 * group +: 16];
      group_first[group] = '0;
      for (int row = 15; row >= 0; row--) begin
        if (free_rows[16 * group + row]) begin
          group_first[group] = 4'(row);
        end
      end
    end
    first_group = '0;
    for (int group = 15; group >= 0; group--) begin
      if (group_free[group]) begin
        first_group = 4'(group);
      end
    end
    free_first = {first_group, group_first[first_group]};
  end

  // A new row opens only after the full tail row has reached the fill
  // buffer, which keeps its flush at most one cycle behind.
  assign window_open = ~tail_full | (candidate_valid & ~(post_pending & (post_lane == LANE_BITS'(LANES - 1))));
  assign window_full = tail_full & ~candidate_valid & ~free_any;

  // Whether any row is free after this edge. It is registered to keep the
  // wide OR off post_ready. A row unlinked now is counted apart, because its
  // hold may come from a probe accepted at this edge.
  for (genvar row = 0; row < ROWS; row++) begin : free_row
    assign free_kept[row] = ~(unlink & (outcome_row == ROW_BITS'(row)))
                          & ~(held[0][row] & context_active[0])
                          & ~(held[1][row] & context_active[1])
                          & ~(candidate_mark & (candidate == ROW_BITS'(row)))
                          & ~held_late[row]
                          & (~taken[row] | (refill_dropped & (refill_row == ROW_BITS'(row))));
  end

  assign free_any_next = |free_kept | (unlink & ~|hold);

  // next pointers by bit, for the lookups
  for (genvar row = 0; row < ROWS; row++) begin : pointer_row
    for (genvar bit_index = 0; bit_index < ROW_BITS; bit_index++) begin : pointer_bit
      assign pointer_column[bit_index][row] = next_pointer[row][bit_index];
    end
  end

  // Lookups for the row after the one each context issues, and whether it
  // was appended after that context's acceptance. The context registers
  // both, which keeps them off the issue path.
  for (genvar index = 0; index < 2; index++) begin : lookup
    for (genvar bit_index = 0; bit_index < ROW_BITS; bit_index++) begin : pointer_bit
      assign lookup_next[index][bit_index] = pick_row(lookup_select[index], pointer_column[bit_index]);
    end
    assign lookup_next_appended[index] = pick_row(lookup_select[index], follow[index]);
  end

  // The list state of the row in the select stage is looked up a cycle
  // ahead of its outcome, with the writes of this edge bypassed.
  always_ff @(posedge clk) begin
    select_decode <= decode_row(compare_row);
  end

  for (genvar bit_index = 0; bit_index < ROW_BITS; bit_index++) begin : select_pointer_bit
    assign select_next[bit_index] = pick_row(select_decode, pointer_column[bit_index]);
  end

  assign select_follow[0] = pick_row(select_decode, follow[0]);
  assign select_follow[1] = pick_row(select_decode, follow[1]);
  assign select_taken = pick_row(select_decode, taken);

  always_ff @(posedge clk) begin
    if (link_pending & (link_from == select_row)) begin
      outcome_next <= link_to;
    end else if (unlink & ~unlink_head & (kept_row == select_row)) begin
      outcome_next <= outcome_next;
    end else begin
      outcome_next <= select_next;
    end

    if (candidate_mark & (candidate == select_row)) begin
      outcome_taken <= 1'b1;
    end else if (unlink & (outcome_row == select_row)) begin
      outcome_taken <= 1'b0;
    end else if (refill_dropped & (refill_row == select_row)) begin
      outcome_taken <= 1'b0;
    end else begin
      outcome_taken <= select_taken;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : outcome_lookup
    always_ff @(posedge clk) begin
      if (core_reset | ~context_active[index]) begin
        outcome_follow[index] <= 1'b0;
      end else if (link_pending & (link_from == select_row)) begin
        outcome_follow[index] <= 1'b1;
      end else if (unlink & ~unlink_head & (kept_row == select_row)) begin
        outcome_follow[index] <= outcome_follow[index];
      end else begin
        outcome_follow[index] <= select_follow[index];
      end
    end
  end

  // Empty rows that are not the tail leave the list. At the head any
  // context moves the head, because the leader has already passed that row.
  // Elsewhere only the leader unlinks, by pointing its previous kept row
  // past the row.
  assign unlink_head = outcome_row == head;
  assign unlink = outcome_valid & outcome_empty & outcome_taken
                & (unlink_head | (outcome_leader & kept_valid & (outcome_context == leader)));

  // A row that an earlier leader has already unlinked is not kept.
  assign keep = outcome_valid & outcome_leader & (outcome_context == leader)
              & outcome_taken & ~unlink;

  // A full tail row that is also the head has no row behind it to take the
  // head, so when a probe finds it empty it is reopened in place. Its lanes
  // are then masked for every probe that could still scan it.
  assign tail_reopen = outcome_tail & outcome_empty & (outcome_row == tail) & (outcome_row == head)
                     & tail_full & ~refill_active;

  // head as it stands after this edge
  assign head_next = (unlink & unlink_head) ? outcome_next : head;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head <= '0;
      tail <= '0;
      tail_fill <= '0;
      fill_row <= '0;
      candidate_valid <= 1'b0;
      candidate_mark <= 1'b0;
      free_any <= 1'b1;
      link_pending <= 1'b0;
      kept_valid <= 1'b0;
    end else begin
      link_pending <= 1'b0;
      candidate_mark <= ~candidate_valid & free_any;
      free_any <= free_any_next;

      head <= head_next;

      if (leader_start) begin
        kept_valid <= 1'b0;
      end else if (keep) begin
        kept_valid <= 1'b1;
        kept_row <= outcome_row;
      end else if (unlink & unlink_head & (kept_row == outcome_row)) begin
        kept_valid <= 1'b0;
      end

      if (~candidate_valid) begin
        candidate_valid <= free_any;
        candidate <= free_first;
      end

      if (tail_reopen) begin
        tail_fill <= '0;
        fill_row <= tail;
      end

      if (post_accept) begin
        if (tail_full & ~tail_reopen) begin
          tail <= candidate;
          tail_fill <= FILL_BITS'(1);
          fill_row <= candidate;
          candidate_valid <= 1'b0;
          link_pending <= 1'b1;
        end else if (tail_reopen) begin
          tail_fill <= FILL_BITS'(1);
        end else begin
          tail_fill <= tail_fill + 1'b1;
        end
      end

      if (refill_start) begin
        fill_row <= candidate;
        candidate_valid <= 1'b0;
        tail_fill <= FILL_BITS'(LANES);
      end

      if (commit_write) begin
        tail <= refill_row;
        tail_fill <= FILL_BITS'(refill_count);
        link_pending <= 1'b1;
      end
    end
  end

  // loaded in every cycle and used only with link_pending
  always_ff @(posedge clk) begin
    link_from <= tail;
    link_to <= commit_write ? refill_row : candidate;
  end

  // Appends are linked one edge after the tail moves.
  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (link_pending & (link_from == ROW_BITS'(row))) begin
        next_pointer[row] <= link_to;
      end else if (unlink & ~unlink_head & (kept_row == ROW_BITS'(row))) begin
        next_pointer[row] <= outcome_next;
      end
    end
  end

  // A row unlinked while the other context is busy may still be on that
  // context's path. It is held until that context completes. A candidate is
  // marked taken one edge after it is chosen, to keep the priority encoder
  // and the row decode in separate cycles. No row is chosen in between,
  // because the candidate is valid then.
  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (core_reset) begin
        taken[row] <= row == 0;
      end else if (candidate_mark & (candidate == ROW_BITS'(row))) begin
        taken[row] <= 1'b1;
      end else if (unlink & (outcome_row == ROW_BITS'(row))) begin
        taken[row] <= 1'b0;
      end else if (refill_dropped & (refill_row == ROW_BITS'(row))) begin
        taken[row] <= 1'b0;
      end
    end
  end

  // A context accepted at this edge starts at the old head, and a head row
  // unlinked at the same edge is held for it too. That hold is set one edge
  // later, which keeps the late probe_valid off the held bits, and the row
  // counts as held in between.
  for (genvar row = 0; row < ROWS; row++) begin : late_row
    assign held_late[row] = |hold_late & (hold_late_row == ROW_BITS'(row));
  end

  always_ff @(posedge clk) begin
    hold_late_row <= outcome_row;
  end

  for (genvar index = 0; index < 2; index++) begin : context_rows
    assign hold[index] = unlink & (outcome_context != index) & (context_active[index] | context_accept[index]);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        hold_late[index] <= 1'b0;
      end else begin
        hold_late[index] <= unlink & (outcome_context != index) & context_accept[index];
      end
    end

    always_ff @(posedge clk) begin
      for (int row = 0; row < ROWS; row++) begin
        if (core_reset) begin
          held[index][row] <= 1'b0;
        end else begin
          held[index][row] <= (held[index][row] & context_active[index])
                            | (unlink & (outcome_context != index) & context_active[index]
                               & (outcome_row == ROW_BITS'(row)))
                            | (hold_late[index] & (hold_late_row == ROW_BITS'(row)));
        end
      end
    end

    // Rows appended after acceptance end the walk. The mark is kept on the
    // row before, as whether its next row was appended, so that it changes
    // with the next pointer and is looked up with it. The marks are cleared
    // while the context is free, which includes the edge of its acceptance.
    always_ff @(posedge clk) begin
      for (int row = 0; row < ROWS; row++) begin
        if (core_reset | ~context_active[index]) begin
          follow[index][row] <= 1'b0;
        end else if (link_pending & (link_from == ROW_BITS'(row))) begin
          follow[index][row] <= 1'b1;
        end else if (unlink & ~unlink_head & (kept_row == ROW_BITS'(row))) begin
          follow[index][row] <= outcome_follow[index];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset | ~context_active[index]) begin
        head_appended[index] <= 1'b0;
      end else if (unlink & unlink_head) begin
        head_appended[index] <= outcome_follow[index] | (link_pending & (link_to == outcome_next));
      end else begin
        head_appended[index] <= head_appended[index] | (link_pending & (link_to == head));
      end
    end
  end

  // post register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      post_pending <= 1'b0;
    end else begin
      post_pending <= post_accept;
    end
  end

  // loaded in every cycle and used only with post_pending, which keeps the
  // late post_valid off the enables
  always_ff @(posedge clk) begin
    post_row <= (tail_full & ~tail_reopen) ? candidate : tail;
    post_lane <= tail_full ? '0 : LANE_BITS'(tail_fill);
    post_key_q <= post_key;
    post_handle_q <= post_handle;
  end

  // A full tail row is written to the key banks in a cycle without issue,
  // and takes the issue slot only when the first post of the next row is
  // about to overwrite the buffer. Posts left in the buffer when posts go
  // outside are flushed as well, to free the buffer for a refill.
  assign flush_go = flush_pending & ~issue_valid;
  assign flush_urgent = flush_pending & post_pending;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_dirty <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      if (post_pending) begin
        fill_dirty <= 1'b1;
      end else if (flush_go) begin
        fill_dirty <= 1'b0;
      end

      if (post_pending & (post_lane == LANE_BITS'(LANES - 1))) begin
        flush_pending <= 1'b1;
        flush_row <= post_row;
      end else if (flush_go) begin
        flush_pending <= 1'b0;
      end else if (outside_any & fill_dirty & ~post_pending & ~flush_pending) begin
        flush_pending <= 1'b1;
        flush_row <= fill_row;
      end
    end
  end

  // Refill. The outside side clears outside_any one edge after the commit
  // pulse, so no refill starts in the cycle of that pulse.
  assign refill_ready = outside_any & ~refill_commit & candidate_valid & ~fill_dirty & ~flush_pending
                      & ~post_pending & payload_idle & ~refill_failed
                      & ~stream_wanted & ~stream_req & ~stream_busy;
  assign refill_start = (refill_phase == REFILL_IDLE) & refill_ready;
  assign commit = (refill_phase == REFILL_WAIT) & ~stream_wanted & probes_idle;
  assign commit_write = commit & |refill_live;
  assign refill_dropped = ((refill_phase == REFILL_ASSEMBLE) & (refill_abort | (refill_done & stream_wanted)))
                        | ((refill_phase == REFILL_WAIT) & stream_wanted)
                        | (commit & ~|refill_live);
  assign refill_req = refill_phase == REFILL_ASSEMBLE;
  assign refill_active = refill_phase != REFILL_IDLE;
  assign commit_wait = refill_phase == REFILL_WAIT;

  // a restart voids the beats so far, and a beat with it is lane 0
  assign beat_lane = refill_restart ? '0 : refill_lane;
  assign beat_write = refill_beat_valid & (refill_phase == REFILL_ASSEMBLE);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      refill_phase <= REFILL_IDLE;
      refill_failed <= 1'b0;
      refill_commit <= 1'b0;
      refill_cancel <= 1'b0;
      refill_lane <= '0;
      refill_live <= '0;
    end else begin
      refill_commit <= commit;
      refill_cancel <= 1'b0;

      case (refill_phase)
        REFILL_IDLE: begin
          if (refill_start) begin
            refill_phase <= REFILL_ASSEMBLE;
            refill_row <= candidate;
            refill_lane <= '0;
            refill_live <= '0;
          end
        end
        REFILL_ASSEMBLE: begin
          if (refill_restart) begin
            refill_lane <= '0;
            refill_live <= '0;
          end
          if (beat_write) begin
            refill_lane <= beat_lane + 1'b1;
            refill_live[beat_lane[LANE_BITS-1:0]] <= refill_beat_live;
          end
          if (refill_abort) begin
            refill_phase <= REFILL_IDLE;
            refill_failed <= 1'b1;
          end else if (refill_done) begin
            if (stream_wanted) begin
              refill_phase <= REFILL_IDLE;
              refill_cancel <= 1'b1;
            end else begin
              refill_phase <= REFILL_WAIT;
            end
          end
        end
        REFILL_WAIT: begin
          if (stream_wanted) begin
            refill_phase <= REFILL_IDLE;
            refill_cancel <= 1'b1;
          end else if (probes_idle) begin
            refill_phase <= REFILL_IDLE;
          end
        end
        default: begin
          refill_phase <= REFILL_IDLE;
        end
      endcase
    end
  end

  // A scan of the fill-buffer row reads the banks too and takes its keys
  // from the buffer, which keeps the row compare off the enable path.
  assign bank_write = flush_go | commit_write;
  assign bank_enable = issue_valid | bank_write;
  assign bank_address = issue_valid ? issue_row : (flush_go ? flush_row : refill_row);

  // fill buffer and payload copy writes
  for (genvar lane = 0; lane < LANES; lane++) begin : fill_lane
    assign fill_write[lane] = (post_pending & (post_lane == LANE_BITS'(lane)))
                            | (beat_write & (beat_lane == (LANE_BITS + 1)'(lane)));
  end

  assign fill_key = post_pending ? post_key_q : key_t'({refill_beat.ignore, refill_beat.match});
  assign copy_write = fill_write;
  assign copy_handle = post_pending ? post_handle_q : refill_beat.handle;

  for (genvar memory = 0; memory < PAYLOAD_MEMS; memory++) begin : payload_memory
    assign payload_request[memory] = (post_pending & (post_lane / 4 == memory)) | commit_write;
  end

  assign payload_row = post_pending ? post_row : refill_row;

  // valid bits
  assign valid_set = post_pending | commit_write;
  assign valid_set_row = post_pending ? post_row : refill_row;
  assign valid_set_lanes = post_pending ? LANES'(1) << post_lane : refill_live;

endmodule
