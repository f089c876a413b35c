module tme_stream
  import tme_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      scan_en,

  input  logic [63:11]              cfg_ring_base,
  input  logic [63:16]              ring_base_step,
  output logic                      stat_refill_error,
  output logic                      stat_stream_error,

  // refill, with tme_window_ctrl
  input  logic                      refill_req,
  output logic                      refill_beat_valid,
  output entry_t                    refill_beat,
  output logic                      refill_beat_live,
  output logic                      refill_restart,
  output logic                      refill_done,
  output logic [LANE_BITS:0]        refill_count,
  output logic                      refill_abort,
  input  logic                      refill_commit,
  input  logic                      refill_cancel,

  // stream, with tme_probe_ctrl
  input  logic                      stream_req,
  input  logic [63:0]               stream_match_bits,
  input  logic [31:0]               stream_bound,
  input  logic [31:0]               stream_cursor,
  input  logic [5:0]                stream_limit,
  input  logic                      stream_use_cursor,
  output logic                      stream_done,
  output logic [1:0]                stream_status,
  output logic [63:0]               stream_handle,
  output logic [31:0]               stream_next_seq,
  output logic                      stream_busy,

  // outside list, from tme_spill
  input  logic                      outside_any,
  input  logic [11:0]               outside_count,
  input  logic [31:0]               outside_first_seq,
  input  logic [SLOT_BITS-1:0]      head_slot,
  input  logic [5:0]                head_offset,
  input  logic [SLOT_BITS-1:0]      tail_slot,
  input  logic [6:0]                tail_count,
  input  logic [1:0]                staging_valid,
  input  logic [1:0][SLOT_BITS-1:0] staging_slot,
  output logic                      reader_claim,
  output logic [1:0]                reader_hold,
  input  logic                      spill_valid,

  // staging reads
  output logic                      stage_read_valid,
  output logic                      stage_read_memory,
  output logic [5:0]                stage_read_address,
  input  logic                      stage_read_grant,
  input  logic [255:0]              stage_read_data,

  // live bits
  output logic [SEGMENT_SLOTS-1:0]  live_query_select,
  output logic [5:0]                live_query_offset,
  input  logic                      live_query_bit,
  output logic                      live_clear_valid,
  output logic [SLOT_BITS-1:0]      live_clear_slot,
  output logic [5:0]                live_clear_offset,

  // read bursts, to tme_axi_master
  output logic                      read_start_valid,
  input  logic                      read_start_ready,
  output logic [63:0]               read_start_address,
  output logic [7:0]                read_start_length,
  output logic                      read_start_stream,
  input  logic                      read_beat_valid,
  input  logic [255:0]              read_beat_data,
  input  logic                      read_beat_error,
  input  logic                      read_beat_last
);

  localparam int COUNT_BITS = LANE_BITS + 1;
  localparam int POSITION_BITS = SLOT_BITS + 6;

  typedef enum logic [3:0] {
    READER_IDLE,
    READER_CLAIM,
    READER_PLAN,
    READER_START,
    READER_PLACE,
    READER_SLOT,
    READER_STAGE,
    READER_ADDRESS,
    READER_BEATS,
    READER_SETTLE,
    READER_FAIL,
    READER_WAIT,
    READER_REST
  } reader_state_t;

  reader_state_t state;
  logic                     mode_stream;
  logic [SLOT_BITS-1:0]     part_slot;
  logic [6:0]               part_offset;
  logic                     part_memory;
  logic                     stage_active;
  logic [31:0]              part_seq;
  logic [31:0]              seq_next;
  logic [5:0]               slots_done;
  logic                     stopped;
  logic [31:0]              distance;
  logic [COUNT_BITS-1:0]    refill_total;
  logic [COUNT_BITS-1:0]    refill_left;
  logic [COUNT_BITS-1:0]    delivered;
  logic [1:0]               failures;
  logic                     burst_open;
  logic                     burst_failed;
  logic [7:0]               read_length;
  logic [63:11]             read_segment;
  logic [5:0]               segment_low;
  logic [POSITION_BITS-1:0] beat_position;
  logic [SEGMENT_SLOTS-1:0] beat_slot_select;
  logic                     stage_land;
  logic                     claim_q;
  logic                     restart_q;
  logic                     abort_q;
  logic                     refill_error_q;
  logic                     stream_error_q;
  logic                     busy_q;
  logic                     done_q;
  logic [1:0]               status_q;
  logic [63:0]              handle_q;
  logic [31:0]              next_seq_q;
  logic                     clear_q;
  logic [POSITION_BITS-1:0] clear_position;

  // beat and compare stages
  logic                     beat_refill;
  logic                     beat_stream;
  entry_t                   beat_entry;
  logic                     beat_live;
  logic                     beat_error;
  logic                     beat_done;
  logic [POSITION_BITS-1:0] beat_at;
  logic                     compare_valid;
  logic                     compare_error;
  logic                     compare_hit;
  logic                     compare_above;
  logic [63:0]              compare_handle;
  logic [POSITION_BITS-1:0] compare_at;

  // position in the current segment
  logic [6:0]  slot_limit;
  logic        at_end;
  logic [1:0]  staging_hit;
  logic [10:0] cursor_linear;
  logic [6:0]  refill_room;
  logic [7:0]  refill_burst;
  logic [11:0] claim_total;

  assign slot_limit = (part_slot == tail_slot) ? tail_count : 7'd64;
  assign at_end = part_offset == slot_limit;
  assign staging_hit[0] = staging_valid[0] & (staging_slot[0] == part_slot);
  assign staging_hit[1] = staging_valid[1] & (staging_slot[1] == part_slot);
  assign cursor_linear = {5'd0, head_offset} + distance[10:0];
  assign refill_room = 7'd64 - part_offset;
  assign refill_burst = ({1'b0, refill_room} < 8'(refill_left)) ? {1'b0, refill_room} : 8'(refill_left);
  assign claim_total = outside_count + 12'(spill_valid);

  assign stage_read_valid = (state == READER_STAGE) & ~at_end & (mode_stream ? ~stopped : (refill_left != '0));
  assign stage_read_memory = part_memory;
  assign stage_read_address = part_offset[5:0];

  // landing beats, from staging or from the read burst
  logic   landing;
  logic   landing_error;
  entry_t landing_entry;
  logic   deliver;

  assign landing = stage_land | read_beat_valid;
  assign landing_error = read_beat_valid & read_beat_error;
  assign landing_entry = stage_land ? entry_t'(stage_read_data) : entry_t'(read_beat_data);
  assign deliver = landing & ~mode_stream & ~landing_error & ~burst_failed;
  assign live_query_select = beat_slot_select;
  assign live_query_offset = beat_position[5:0];

  // stream decision on the compared entry
  logic decide;
  logic decide_error;
  logic decide_above;
  logic decide_hit;
  logic decide_any;
  logic pipeline_empty;
  logic defer_below;
  logic part_below;

  assign decide = compare_valid & ~stopped;
  assign decide_error = decide & compare_error;
  assign decide_above = decide & ~compare_error & compare_above;
  assign decide_hit = decide & ~compare_error & ~compare_above & compare_hit;
  assign decide_any = decide_error | decide_above | decide_hit;
  assign pipeline_empty = ~stage_land & ~beat_stream & ~compare_valid;
  assign defer_below = $signed(seq_next - stream_bound) < 0;
  assign part_below = $signed(part_seq - stream_bound) < 0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= READER_IDLE;
      mode_stream <= 1'b0;
      part_slot <= '0;
      part_offset <= 7'd0;
      part_memory <= 1'b0;
      stage_active <= 1'b0;
      part_seq <= 32'd0;
      seq_next <= 32'd0;
      slots_done <= 6'd0;
      stopped <= 1'b0;
      distance <= 32'd0;
      refill_total <= '0;
      refill_left <= '0;
      delivered <= '0;
      failures <= 2'd0;
      burst_open <= 1'b0;
      burst_failed <= 1'b0;
      read_length <= 8'd0;
      read_segment <= '0;
      beat_position <= '0;
      beat_slot_select <= SEGMENT_SLOTS'(1);
      claim_q <= 1'b0;
      restart_q <= 1'b0;
      abort_q <= 1'b0;
      refill_error_q <= 1'b0;
      stream_error_q <= 1'b0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
      status_q <= STATUS_NO_MATCH;
      handle_q <= 64'd0;
      next_seq_q <= 32'd0;
      clear_q <= 1'b0;
      clear_position <= '0;
    end else begin
      claim_q <= 1'b0;
      restart_q <= 1'b0;
      abort_q <= 1'b0;
      done_q <= 1'b0;
      clear_q <= 1'b0;

      // read burst in flight
      if (read_start_valid & read_start_ready) begin
        burst_open <= 1'b1;
      end else if (read_beat_valid & read_beat_last) begin
        burst_open <= 1'b0;
      end

      // Beats counted in order, and refill beats delivered. The slot of the
      // position is also kept one-hot, for the live-bit lookup.
      if (landing) begin
        beat_position <= beat_position + 1'b1;
        if (beat_position[5:0] == 6'd63) begin
          beat_slot_select <= {beat_slot_select[SEGMENT_SLOTS-2:0], beat_slot_select[SEGMENT_SLOTS-1]};
        end
      end
      if (deliver) begin
        delivered <= delivered + 1'b1;
      end
      if (landing_error & ~mode_stream) begin
        burst_failed <= 1'b1;
      end
      if (decide & ~decide_any) begin
        seq_next <= seq_next + 32'd1;
      end

      case (state)
        READER_IDLE: begin
          if (stream_req) begin
            state <= READER_START;
            mode_stream <= 1'b1;
            busy_q <= 1'b1;
            stopped <= 1'b0;
            slots_done <= 6'd0;
          end else if (refill_req & outside_any) begin
            mode_stream <= 1'b0;
            if (refill_error_q) begin
              state <= READER_REST;
              abort_q <= 1'b1;
            end else begin
              state <= READER_CLAIM;
              claim_q <= 1'b1;
            end
          end
        end

        // spill_ready is low in this cycle, so the count is stable, and a
        // post held at ingress is written to staging before it is read
        READER_CLAIM: begin
          state <= READER_PLAN;
          failures <= 2'd0;
          if (claim_total < 12'(LANES)) begin
            refill_total <= COUNT_BITS'(claim_total);
          end else begin
            refill_total <= COUNT_BITS'(LANES);
          end
        end

        READER_PLAN: begin
          state <= READER_SLOT;
          part_slot <= head_slot;
          part_offset <= {1'b0, head_offset};
          beat_position <= {head_slot, head_offset};
          beat_slot_select <= SEGMENT_SLOTS'(1) << head_slot;
          refill_left <= refill_total;
          delivered <= '0;
          burst_failed <= 1'b0;
        end

        READER_START: begin
          state <= READER_PLACE;
          distance <= stream_cursor - outside_first_seq;
        end

        READER_PLACE: begin
          state <= READER_SLOT;
          if (~outside_any) begin
            state <= READER_REST;
            done_q <= 1'b1;
            status_q <= STATUS_NO_MATCH;
            next_seq_q <= stream_bound;
          end else if (stream_use_cursor & ~distance[31]) begin
            if (distance >= 32'(outside_count)) begin
              state <= READER_REST;
              done_q <= 1'b1;
              status_q <= STATUS_NO_MATCH;
              next_seq_q <= stream_bound;
            end
            part_slot <= head_slot + cursor_linear[10:6];
            part_offset <= {1'b0, cursor_linear[5:0]};
            beat_position <= {head_slot + cursor_linear[10:6], cursor_linear[5:0]};
            beat_slot_select <= SEGMENT_SLOTS'(1) << (head_slot + cursor_linear[10:6]);
            seq_next <= stream_cursor;
          end else begin
            part_slot <= head_slot;
            part_offset <= {1'b0, head_offset};
            beat_position <= {head_slot, head_offset};
            beat_slot_select <= SEGMENT_SLOTS'(1) << head_slot;
            seq_next <= outside_first_seq;
          end
        end

        READER_SLOT: begin
          part_seq <= seq_next;
          read_segment <= {segment_low[5] ? ring_base_step : cfg_ring_base[63:16], segment_low[4:0]};
          if (mode_stream) begin
            read_length <= 8'd63 - {2'd0, part_offset[5:0]};
          end else begin
            read_length <= refill_burst - 8'd1;
          end
          if (staging_hit != 2'b00) begin
            state <= READER_STAGE;
            stage_active <= 1'b1;
            part_memory <= staging_hit[1];
          end else begin
            state <= READER_ADDRESS;
          end
        end

        READER_STAGE: begin
          if (stage_read_grant) begin
            part_offset <= part_offset + 7'd1;
            if (~mode_stream) begin
              refill_left <= refill_left - 1'b1;
            end
          end
          if (~stage_read_valid) begin
            stage_active <= 1'b0;
            if (mode_stream) begin
              state <= READER_SETTLE;
            end else if (refill_left != '0) begin
              state <= READER_SLOT;
              part_slot <= part_slot + 1'b1;
              part_offset <= 7'd0;
            end else begin
              state <= READER_WAIT;
            end
          end
        end

        READER_ADDRESS: begin
          if (read_start_ready) begin
            state <= READER_BEATS;
            if (mode_stream) begin
              part_offset <= 7'd64;
            end else begin
              part_offset <= part_offset + read_length[6:0] + 7'd1;
              refill_left <= refill_left - read_length[COUNT_BITS-1:0] - 1'b1;
            end
          end
        end

        READER_BEATS: begin
          if (read_beat_valid & read_beat_last) begin
            if (mode_stream) begin
              state <= READER_SETTLE;
            end else if (burst_failed | read_beat_error) begin
              state <= READER_FAIL;
            end else if (refill_left != '0) begin
              state <= READER_SLOT;
              part_slot <= part_slot + 1'b1;
              part_offset <= 7'd0;
            end else begin
              state <= READER_WAIT;
            end
          end
        end

        // every entry of the segment read so far has been compared
        READER_SETTLE: begin
          if (pipeline_empty) begin
            if (~at_end) begin
              state <= READER_SLOT;
            end else if (part_slot == tail_slot) begin
              state <= READER_REST;
              done_q <= 1'b1;
              status_q <= STATUS_NO_MATCH;
              next_seq_q <= seq_next;
            end else if ((stream_limit != 6'd0) & (slots_done + 6'd1 == stream_limit)) begin
              state <= READER_REST;
              done_q <= 1'b1;
              status_q <= defer_below ? STATUS_DEFERRED : STATUS_NO_MATCH;
              next_seq_q <= seq_next;
            end else begin
              state <= READER_SLOT;
              slots_done <= slots_done + 6'd1;
              part_slot <= part_slot + 1'b1;
              part_offset <= 7'd0;
            end
          end
        end

        READER_FAIL: begin
          if (failures == 2'(READ_RETRIES)) begin
            state <= READER_REST;
            abort_q <= 1'b1;
            refill_error_q <= 1'b1;
          end else begin
            state <= READER_PLAN;
            failures <= failures + 2'd1;
            restart_q <= 1'b1;
          end
        end

        // the window answers the last beat with a commit or a cancel
        READER_WAIT: begin
          if (refill_commit | refill_cancel) begin
            state <= READER_REST;
          end
        end

        // one cycle at least, so that a request dropped after its pulse is
        // not taken again, and until no beat of this search is left
        READER_REST: begin
          if (~burst_open & pipeline_empty) begin
            state <= READER_IDLE;
            busy_q <= 1'b0;
          end
        end

        default: begin
          state <= READER_IDLE;
        end
      endcase

      // stream ends at the first error, entry at the bound, or match
      if (decide_any) begin
        state <= READER_REST;
        stage_active <= 1'b0;
        stopped <= 1'b1;
        done_q <= 1'b1;
        next_seq_q <= seq_next;
        handle_q <= compare_handle;
        // a failed burst that starts at the bound leaves nothing below it unsearched
        if (decide_error) begin
          status_q <= part_below ? STATUS_DEFERRED : STATUS_NO_MATCH;
          next_seq_q <= part_seq;
          stream_error_q <= 1'b1;
        end else if (decide_above) begin
          status_q <= STATUS_NO_MATCH;
        end else begin
          status_q <= STATUS_MATCH;
          clear_q <= 1'b1;
          clear_position <= compare_at;
        end
      end
    end
  end

  // beat stage
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_land <= 1'b0;
      beat_refill <= 1'b0;
      beat_stream <= 1'b0;
      beat_done <= 1'b0;
    end else begin
      stage_land <= stage_read_grant;
      beat_refill <= deliver;
      beat_stream <= landing & mode_stream & ~stopped;
      beat_done <= deliver & (delivered + 1'b1 == refill_total);
    end
  end

  always_ff @(posedge clk) begin
    if (landing) begin
      beat_live <= live_query_bit;
      beat_error <= landing_error;
      beat_at <= beat_position;
    end
  end

  logic beat_clk;

  tme_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (landing),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_entry <= landing_entry;
  end

  // compare stage
  logic        key_match;
  logic        bound_below;
  logic        cursor_ok;

  assign key_match = ((beat_entry.match ^ stream_match_bits) & ~beat_entry.ignore) == 64'd0;
  assign bound_below = $signed(beat_entry.seq - stream_bound) < 0;
  assign cursor_ok = ~stream_use_cursor | ($signed(beat_entry.seq - stream_cursor) >= 0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= beat_stream & ~stopped;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_stream) begin
      compare_error <= beat_error;
      compare_hit <= beat_live & key_match & cursor_ok;
      compare_above <= ~bound_below;
      compare_at <= beat_at;
    end
  end

  logic compare_clk;

  tme_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (beat_stream),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_handle <= beat_entry.handle;
  end

  // outputs
  assign reader_claim = claim_q;
  assign reader_hold[0] = stage_active & ~part_memory;
  assign reader_hold[1] = stage_active & part_memory;

  assign read_start_valid = state == READER_ADDRESS;
  assign read_start_address = {read_segment, part_offset[5:0], 5'd0};

  // the slot is added to bits [15:11] of the ring base, as in tme_spill
  assign segment_low = {1'b0, cfg_ring_base[15:11]} + {1'b0, part_slot};
  assign read_start_length = read_length;
  assign read_start_stream = mode_stream;

  assign refill_beat_valid = beat_refill;
  assign refill_beat = beat_entry;
  assign refill_beat_live = beat_live;
  assign refill_done = beat_done;
  assign refill_count = refill_total;
  assign refill_restart = restart_q;
  assign refill_abort = abort_q;

  assign stream_done = done_q;
  assign stream_status = status_q;
  assign stream_handle = handle_q;
  assign stream_next_seq = next_seq_q;
  assign stream_busy = busy_q;

  assign live_clear_valid = clear_q;
  assign live_clear_slot = clear_position[POSITION_BITS-1:6];
  assign live_clear_offset = clear_position[5:0];

  assign stat_refill_error = refill_error_q;
  assign stat_stream_error = stream_error_q;

endmodule
