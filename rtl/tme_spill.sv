module tme_spill
  import tme_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     scan_en,

  input  logic                     cfg_spill_en,
  input  logic [63:11]             cfg_ring_base,
  output logic [63:16]             ring_base_step,
  output logic                     stat_write_error,

  // posts that go outside, from tme_post_ingress
  input  logic                     spill_valid,
  output logic                     spill_ready,
  input  entry_t                   spill_entry,
  output logic                     spill_open,
  output logic                     outside_any,
  output logic [31:0]              outside_first_seq,
  output logic [11:0]              outside_count,
  output logic                     spill_hold,

  // refill hand-off
  input  logic                     refill_commit,
  input  logic                     refill_cancel,
  input  logic                     refill_abort,
  input  logic [LANE_BITS:0]       refill_count,
  input  logic                     reader_claim,

  // outside list, to tme_stream
  output logic [SLOT_BITS-1:0]     head_slot,
  output logic [5:0]               head_offset,
  output logic [SLOT_BITS-1:0]     tail_slot,
  output logic [6:0]               tail_count,
  output logic [1:0]               staging_valid,
  output logic [1:0][SLOT_BITS-1:0] staging_slot,
  input  logic [1:0]               reader_hold,

  // staging reads, from tme_stream
  input  logic                     stage_read_valid,
  input  logic                     stage_read_memory,
  input  logic [5:0]               stage_read_address,
  output logic                     stage_read_grant,
  output logic [255:0]             stage_read_data,

  // live bits
  input  logic [SEGMENT_SLOTS-1:0] live_query_select,
  input  logic [5:0]               live_query_offset,
  output logic                     live_query_bit,
  input  logic                     live_clear_valid,
  input  logic [SLOT_BITS-1:0]     live_clear_slot,
  input  logic [5:0]               live_clear_offset,

  // write bursts, to tme_axi_master
  output logic                     write_start_valid,
  input  logic                     write_start_ready,
  output logic [63:0]              write_start_address,
  output logic                     write_start_memory,
  output logic                     write_beat_valid,
  output logic [255:0]             write_beat_data,
  output logic                     write_beat_last,
  input  logic [1:0]               write_room,
  input  logic                     write_response_valid,
  input  logic                     write_response_memory,
  input  logic                     write_response_error
);

  // outside list
  logic                 outside_any_q;
  logic [11:0]          outside_count_q;
  logic [31:0]          first_seq_q;
  logic [SLOT_BITS-1:0] head_slot_q;
  logic [5:0]           head_offset_q;
  logic [SLOT_BITS-1:0] tail_slot_q;
  logic [6:0]           tail_count_q;
  logic                 tail_memory_q;
  logic                 write_error_q;
  logic                 hold_q;
  logic                 room_q;
  logic                 open_q;

  // staging memories, their slots and write state
  logic [1:0]                 used_q;
  logic [1:0][SLOT_BITS-1:0]  slot_q;
  logic [1:0]                 need_write_q;
  logic [1:0]                 write_busy_q;
  logic [1:0]                 in_host_q;
  logic [1:0]                 consumed_q;
  logic [1:0][1:0]            retries_q;

  logic                 outside_any_next;
  logic [11:0]          outside_count_next;
  logic [31:0]          first_seq_next;
  logic [SLOT_BITS-1:0] head_slot_next;
  logic [5:0]           head_offset_next;
  logic [SLOT_BITS-1:0] tail_slot_next;
  logic [6:0]           tail_count_next;
  logic                 tail_memory_next;
  logic                 write_error_next;
  logic                 room_next;
  logic                 open_next;

  logic [1:0]                 used_next;
  logic [1:0][SLOT_BITS-1:0]  slot_next;
  logic [1:0]                 need_write_next;
  logic [1:0]                 write_busy_next;
  logic [1:0]                 in_host_next;
  logic [1:0]                 consumed_next;
  logic [1:0][1:0]            retries_next;

  // write engine
  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_ADDRESS,
    ENGINE_DATA
  } engine_state_t;

  engine_state_t engine_state;
  logic          engine_memory;
  logic [5:0]    engine_beat;
  logic          engine_request;
  logic          engine_grant;
  logic [1:0]    engine_pick;
  logic          land_valid_q;
  logic          land_last_q;
  logic          land_memory_q;

  // new post
  logic                 spill_fire;
  logic                 tail_room;
  logic                 new_memory;
  logic [SLOT_BITS-1:0] write_slot;
  logic [5:0]           write_address;
  logic                 write_memory;

  // refill commit
  logic [11:0]          remaining;
  logic [6:0]           offset_sum;
  logic [1:0]           free_request;

  assign tail_room = outside_any_q & ~tail_count_q[6];
  assign new_memory = used_q[0];

  // Ingress offers a post only while spilling is open, and only a post taken
  // here uses up room, so a post already accepted is taken even if spilling
  // has closed or a refill hold has begun since. It waits only in the claim
  // cycle, in which the refill counts the posts outside.
  assign spill_ready = room_q & ~reader_claim;
  assign spill_fire = spill_valid & spill_ready;

  always_comb begin
    if (tail_room) begin
      write_slot = tail_slot_q;
      write_address = tail_count_q[5:0];
      write_memory = tail_memory_q;
    end else begin
      write_slot = tail_slot_q + 1'b1;
      write_address = 6'd0;
      write_memory = new_memory;
    end
  end

  assign remaining = outside_count_q - 12'(refill_count);
  assign offset_sum = {1'b0, head_offset_q} + 7'(refill_count);

  // engine choice, alternating when both memories wait
  always_comb begin
    engine_pick = 2'b00;
    if (engine_state == ENGINE_IDLE) begin
      if (need_write_q[0] & need_write_q[1]) begin
        engine_pick[~engine_memory] = 1'b1;
      end else begin
        engine_pick = need_write_q;
      end
    end
  end

  // next state of the list and the memories
  always_comb begin
    outside_any_next = outside_any_q;
    outside_count_next = outside_count_q;
    first_seq_next = first_seq_q;
    head_slot_next = head_slot_q;
    head_offset_next = head_offset_q;
    tail_slot_next = tail_slot_q;
    tail_count_next = tail_count_q;
    tail_memory_next = tail_memory_q;
    write_error_next = write_error_q;
    used_next = used_q;
    slot_next = slot_q;
    need_write_next = need_write_q;
    write_busy_next = write_busy_q;
    in_host_next = in_host_q;
    consumed_next = consumed_q;
    retries_next = retries_q;
    free_request = 2'b00;

    // write burst taken by the engine
    for (int m = 0; m < 2; m++) begin
      if (engine_pick[m]) begin
        need_write_next[m] = 1'b0;
        write_busy_next[m] = 1'b1;
      end
    end

    // refill commit moves the head past the refilled entries
    if (refill_commit) begin
      outside_count_next = remaining;
      first_seq_next = first_seq_q + 32'(refill_count);
      if (remaining == 12'd0) begin
        outside_any_next = 1'b0;
        head_slot_next = tail_slot_q + 1'b1;
        head_offset_next = 6'd0;
        free_request = used_q & ~in_host_q;
      end else if (offset_sum[6]) begin
        head_slot_next = head_slot_q + 1'b1;
        head_offset_next = offset_sum[5:0];
        for (int m = 0; m < 2; m++) begin
          free_request[m] = used_q[m] & ~in_host_q[m] & (slot_q[m] == head_slot_q);
        end
      end else begin
        head_offset_next = offset_sum[5:0];
      end
    end

    // a refilled slot leaves staging now, or at its write response
    for (int m = 0; m < 2; m++) begin
      if (free_request[m]) begin
        if (write_busy_next[m] & ~(write_response_valid & write_response_memory == 1'(m))) begin
          consumed_next[m] = 1'b1;
        end else begin
          used_next[m] = 1'b0;
          need_write_next[m] = 1'b0;
          consumed_next[m] = 1'b0;
        end
      end
    end

    // write response
    for (int m = 0; m < 2; m++) begin
      if (write_response_valid & write_response_memory == 1'(m)) begin
        write_busy_next[m] = 1'b0;
        if (consumed_q[m] | free_request[m]) begin
          used_next[m] = 1'b0;
          consumed_next[m] = 1'b0;
        end else if (~write_response_error) begin
          in_host_next[m] = 1'b1;
        end else if (retries_q[m] == 2'(WRITE_RETRIES)) begin
          write_error_next = 1'b1;
        end else begin
          retries_next[m] = retries_q[m] + 2'd1;
          need_write_next[m] = 1'b1;
        end
      end
    end

    // staging freed once the slot is in host and the reader has left it
    for (int m = 0; m < 2; m++) begin
      if (used_q[m] & in_host_q[m] & ~reader_hold[m]) begin
        used_next[m] = 1'b0;
        in_host_next[m] = 1'b0;
      end
    end

    // new post
    if (spill_fire) begin
      outside_count_next = outside_count_next + 12'd1;
      outside_any_next = 1'b1;
      if (~outside_any_q) begin
        first_seq_next = spill_entry.seq;
        head_slot_next = write_slot;
        head_offset_next = 6'd0;
      end
      if (tail_room) begin
        tail_count_next = tail_count_q + 7'd1;
        if (tail_count_q == 7'd63) begin
          need_write_next[tail_memory_q] = 1'b1;
        end
      end else begin
        tail_slot_next = write_slot;
        tail_count_next = 7'd1;
        tail_memory_next = new_memory;
        used_next[new_memory] = 1'b1;
        slot_next[new_memory] = write_slot;
        need_write_next[new_memory] = 1'b0;
        in_host_next[new_memory] = 1'b0;
        consumed_next[new_memory] = 1'b0;
        retries_next[new_memory] = 2'd0;
      end
    end

    room_next = 1'b1;
    if (~(outside_any_next & ~tail_count_next[6])) begin
      room_next = ~(used_next[0] & used_next[1]);
      room_next = room_next & (~outside_any_next | (tail_slot_next + 1'b1 != head_slot_next));

      // A refilled slot stays in use until the response to its write, so
      // that an older segment can never land over a newer one in its place.
      for (int m = 0; m < 2; m++) begin
        room_next = room_next & ~(consumed_next[m] & (slot_next[m] == tail_slot_next + 1'b1));
      end
    end
    open_next = cfg_spill_en & ~write_error_next & room_next;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      outside_any_q <= 1'b0;
      outside_count_q <= 12'd0;
      first_seq_q <= 32'd0;
      head_slot_q <= '0;
      head_offset_q <= 6'd0;
      tail_slot_q <= '1;
      tail_count_q <= 7'd0;
      tail_memory_q <= 1'b0;
      write_error_q <= 1'b0;
      room_q <= 1'b0;
      open_q <= 1'b0;
      used_q <= 2'b00;
      slot_q <= '0;
      need_write_q <= 2'b00;
      write_busy_q <= 2'b00;
      in_host_q <= 2'b00;
      consumed_q <= 2'b00;
      retries_q <= '0;
    end else begin
      outside_any_q <= outside_any_next;
      outside_count_q <= outside_count_next;
      first_seq_q <= first_seq_next;
      head_slot_q <= head_slot_next;
      head_offset_q <= head_offset_next;
      tail_slot_q <= tail_slot_next;
      tail_count_q <= tail_count_next;
      tail_memory_q <= tail_memory_next;
      write_error_q <= write_error_next;
      room_q <= room_next;
      open_q <= open_next;
      used_q <= used_next;
      slot_q <= slot_next;
      need_write_q <= need_write_next;
      write_busy_q <= write_busy_next;
      in_host_q <= in_host_next;
      consumed_q <= consumed_next;
      retries_q <= retries_next;
    end
  end

  // A refill that takes every post outside holds the port until the window
  // commits or drops it. The count is taken in the claim cycle, in which no
  // post is accepted or goes outside. A post held at ingress then goes
  // outside in the next cycle, so the refill counts it too.
  logic [11:0] claim_total;

  assign claim_total = outside_count_q + 12'(spill_valid);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      hold_q <= 1'b0;
    end else if (refill_commit | refill_cancel | refill_abort) begin
      hold_q <= 1'b0;
    end else if (reader_claim & (claim_total <= 12'(LANES))) begin
      hold_q <= 1'b1;
    end
  end

  assign spill_open = open_q;
  assign spill_hold = hold_q;
  assign outside_any = outside_any_q;
  assign outside_count = outside_count_q;
  assign outside_first_seq = first_seq_q;
  assign stat_write_error = write_error_q;
  assign head_slot = head_slot_q;
  assign head_offset = head_offset_q;
  assign tail_slot = tail_slot_q;
  assign tail_count = tail_count_q;
  assign staging_valid = used_q & ~in_host_q;
  assign staging_slot = slot_q;

  // write engine
  always_ff @(posedge clk) begin
    if (core_reset) begin
      engine_state <= ENGINE_IDLE;
      engine_memory <= 1'b0;
      engine_beat <= 6'd0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (engine_pick != 2'b00) begin
            engine_state <= ENGINE_ADDRESS;
            engine_memory <= engine_pick[1];
          end
        end
        ENGINE_ADDRESS: begin
          if (write_start_ready) begin
            engine_state <= ENGINE_DATA;
            engine_beat <= 6'd0;
          end
        end
        ENGINE_DATA: begin
          if (engine_grant) begin
            engine_beat <= engine_beat + 6'd1;
            if (engine_beat == 6'd63) begin
              engine_state <= ENGINE_IDLE;
            end
          end
        end
        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  assign write_start_valid = engine_state == ENGINE_ADDRESS;
  assign write_start_memory = engine_memory;
  // Slot addresses add the slot to bits [15:11] of the ring base and take
  // the bits above from the base or from the base plus one. The increment is
  // registered in 16-bit parts, because synthesis builds it as one long carry
  // chain. It trails the base by a cycle, and the base changes only while
  // nothing is outside.
  logic [2:0][15:0] chunk_step;
  logic [2:0]       chunk_full;
  logic [5:0]       write_low;

  always_ff @(posedge clk) begin
    for (int chunk = 0; chunk < 3; chunk++) begin
      chunk_step[chunk] <= cfg_ring_base[16 + 16 * chunk +: 16] + 16'd1;
      chunk_full[chunk] <= &cfg_ring_base[16 + 16 * chunk +: 16];
    end
  end

  assign ring_base_step[31:16] = chunk_step[0];
  assign ring_base_step[47:32] = chunk_full[0] ? chunk_step[1] : cfg_ring_base[47:32];
  assign ring_base_step[63:48] = (chunk_full[0] & chunk_full[1]) ? chunk_step[2] : cfg_ring_base[63:48];

  assign write_low = {1'b0, cfg_ring_base[15:11]} + {1'b0, slot_q[engine_memory]};
  assign write_start_address = {write_low[5] ? ring_base_step : cfg_ring_base[63:16], write_low[4:0], 11'd0};

  // a staging read lands in the cycle after its grant, so one more beat
  // may already be on its way to the write buffer
  assign engine_request = (engine_state == ENGINE_DATA) & (write_room > {1'b0, land_valid_q});

  // Each staging port serves a post write first, then the reader, then the
  // write burst. A post is written in its handshake cycle, so it never waits
  // and ingress can offer one every cycle. Reads wait, and the burst only
  // loses bandwidth.
  logic [1:0]         post_hit;
  logic [1:0]         reader_hit;
  logic [1:0]         engine_hit;
  logic [1:0]         ram_enable;
  logic [1:0][5:0]    ram_address;
  logic [1:0][255:0]  ram_read;

  for (genvar m = 0; m < 2; m++) begin : g_staging
    assign post_hit[m] = spill_fire & (write_memory == m);
    assign reader_hit[m] = stage_read_valid & (stage_read_memory == m);
    assign engine_hit[m] = engine_request & (engine_memory == m);
    assign ram_enable[m] = post_hit[m] | reader_hit[m] | engine_hit[m];

    always_comb begin
      if (post_hit[m]) begin
        ram_address[m] = write_address;
      end else if (reader_hit[m]) begin
        ram_address[m] = stage_read_address;
      end else begin
        ram_address[m] = engine_beat;
      end
    end

    tme_sram_staging u_ram (
      .clk        (clk),
      .enable     (ram_enable[m]),
      .write      (post_hit[m]),
      .address    (ram_address[m]),
      .write_data (spill_entry),
      .read_data  (ram_read[m])
    );
  end

  assign stage_read_grant = stage_read_valid & ~post_hit[stage_read_memory];
  assign engine_grant = engine_request & ~post_hit[engine_memory] & ~reader_hit[engine_memory];

  logic reader_memory_q;

  always_ff @(posedge clk) begin
    if (stage_read_grant) begin
      reader_memory_q <= stage_read_memory;
    end
  end

  assign stage_read_data = ram_read[reader_memory_q];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      land_valid_q <= 1'b0;
      land_last_q <= 1'b0;
      land_memory_q <= 1'b0;
    end else begin
      land_valid_q <= engine_grant;
      land_last_q <= engine_beat == 6'd63;
      land_memory_q <= engine_memory;
    end
  end

  assign write_beat_valid = land_valid_q;
  assign write_beat_last = land_last_q;
  assign write_beat_data = ram_read[land_memory_q];

  // Live bits are set when a post is written and cleared by a stream match.
  // Only entries already written are ever looked up, so they need no reset.
  logic [63:0] live [SEGMENT_SLOTS];
  logic [63:0] set_mask;
  logic [63:0] clear_mask;

  assign set_mask = 64'd1 << write_address;
  assign clear_mask = 64'd1 << live_clear_offset;

  for (genvar s = 0; s < SEGMENT_SLOTS; s++) begin : g_live
    logic        row_set;
    logic        row_clear;
    logic        row_clk;
    logic [63:0] bits;

    assign row_set = spill_fire & (write_slot == SLOT_BITS'(s));
    assign row_clear = live_clear_valid & (live_clear_slot == SLOT_BITS'(s));

    tme_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_set | row_clear),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      bits <= (bits | (set_mask & {64{row_set}})) & ~(clear_mask & {64{row_clear}});
    end

    assign live[s] = bits;
  end

  // the slot is selected one-hot, which keeps its flops to 64 loads each
  logic [63:0] query_word;

  always_comb begin
    query_word = '0;
    for (int s = 0; s < SEGMENT_SLOTS; s++) begin
      query_word = query_word | (live[s] & {64{live_query_select[s]}});
    end
  end

  assign live_query_bit = query_word[live_query_offset];

endmodule
