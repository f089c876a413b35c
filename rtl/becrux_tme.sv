module becrux_tme
  import tme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // probe, from the receive parser
  input  logic         probe_valid,
  output logic         probe_ready,
  input  logic [95:0]  probe_header,

  // result
  output logic         result_valid,
  input  logic         result_ready,
  output logic [95:0]  result_data,

  // post
  input  logic         post_valid,
  output logic         post_ready,
  input  logic [191:0] post_data,

  // host AXI4 master
  output logic [3:0]   m_axi_awid,
  output logic [63:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [3:0]   m_axi_arid,
  output logic [63:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // AXI4-Lite slave, on the forwarded half-rate clock
  output logic         s_axil_aclk,
  input  logic         s_axil_aresetn,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready
);

  // clocks and resets
  logic clk_lite;
  logic core_reset;
  logic lite_reset;
  logic lite_reset_early;
  logic lite_reset_on_core;

  tme_reset_sync core_reset_sync (
    .clk         (clk),
    .raw_reset_n (rst_n),
    .reset       (core_reset),
    .reset_early ()
  );

  // s_axil_aclk stands while both resets are held, so the AXI4-Lite outputs
  // are held low by lite_reset_early, which rises with the input itself.
  tme_reset_sync #(
    .EARLY_CLEAR (1'b1)
  ) lite_reset_sync (
    .clk         (clk_lite),
    .raw_reset_n (s_axil_aresetn),
    .reset       (lite_reset),
    .reset_early (lite_reset_early)
  );

  // The divider sees the AXI4-Lite reset through its own synchronizer on clk,
  // because lite_reset cannot change while clk_lite is stopped.
  tme_reset_sync lite_reset_core_sync (
    .clk         (clk),
    .raw_reset_n (s_axil_aresetn),
    .reset       (lite_reset_on_core),
    .reset_early ()
  );

  tme_clock_divider clock_divider (
    .clk                (clk),
    .scan_en            (scan_en),
    .core_reset         (core_reset),
    .lite_reset_on_core (lite_reset_on_core),
    .clk_lite           (clk_lite),
    .s_axil_aclk        (s_axil_aclk)
  );

  assign scan_out = '0;

  // registers
  logic         cfg_spill_en;
  logic [5:0]   cfg_segment_limit;
  logic [63:11] cfg_ring_base;
  logic [63:16] ring_base_step;
  logic [3:0]   cfg_axi_cache;
  logic [2:0]   cfg_axi_prot;
  logic         resume_valid;
  logic         resume_ready;
  logic [63:0]  resume_match_bits;
  logic [29:0]  resume_tag;
  logic [31:0]  resume_cursor;
  logic         stat_write_error;
  logic         stat_refill_error;
  logic         stat_stream_error;
  logic [31:0]  count_match;
  logic [31:0]  count_no_match;
  logic [31:0]  count_defer;

  // post ingress
  logic         window_open;
  logic         window_full;
  logic         window_post;
  key_t         window_key;
  logic [63:0]  window_handle;
  logic         spill_valid;
  logic         spill_ready;
  entry_t       spill_entry;
  logic         spill_open;
  logic         spill_hold;
  logic         spill_stuck;
  logic [31:0]  next_seq;

  // outside list
  logic                      outside_any;
  logic [31:0]               outside_first_seq;
  logic [11:0]               outside_count;
  logic [SLOT_BITS-1:0]      head_slot;
  logic [5:0]                head_offset;
  logic [SLOT_BITS-1:0]      tail_slot;
  logic [6:0]                tail_count;
  logic [1:0]                staging_valid;
  logic [1:0][SLOT_BITS-1:0] staging_slot;
  logic                      reader_claim;
  logic [1:0]                reader_hold;
  logic                      stage_read_valid;
  logic                      stage_read_memory;
  logic [5:0]                stage_read_address;
  logic                      stage_read_grant;
  logic [255:0]              stage_read_data;
  logic [SEGMENT_SLOTS-1:0]  live_query_select;
  logic [5:0]                live_query_offset;
  logic                      live_query_bit;
  logic                      live_clear_valid;
  logic [SLOT_BITS-1:0]      live_clear_slot;
  logic [5:0]                live_clear_offset;

  // refill and stream
  logic                 refill_req;
  logic                 refill_beat_valid;
  entry_t               refill_beat;
  logic                 refill_beat_live;
  logic                 refill_restart;
  logic                 refill_done;
  logic [LANE_BITS:0]   refill_count;
  logic                 refill_abort;
  logic                 refill_commit;
  logic                 refill_cancel;
  logic                 stream_wanted;
  logic                 stream_req;
  logic [63:0]          stream_match_bits;
  logic [31:0]          stream_bound;
  logic [31:0]          stream_cursor;
  logic [5:0]           stream_limit;
  logic                 stream_use_cursor;
  logic                 stream_done;
  logic [1:0]           stream_status;
  logic [63:0]          stream_handle;
  logic [31:0]          stream_next_seq;
  logic                 stream_busy;

  // host bursts
  logic         write_start_valid;
  logic         write_start_ready;
  logic [63:0]  write_start_address;
  logic         write_start_memory;
  logic         write_beat_valid;
  logic [255:0] write_beat_data;
  logic         write_beat_last;
  logic [1:0]   write_room;
  logic         write_response_valid;
  logic         write_response_memory;
  logic         write_response_error;
  logic         read_start_valid;
  logic         read_start_ready;
  logic [63:0]  read_start_address;
  logic [7:0]   read_start_length;
  logic         read_start_stream;
  logic         read_beat_valid;
  logic [255:0] read_beat_data;
  logic         read_beat_error;
  logic         read_beat_last;
  logic         axi_awvalid;
  logic         axi_wvalid;
  logic         axi_bready;
  logic         axi_arvalid;
  logic         axi_rready;

  // window list and scan pipeline
  logic [ROW_BITS-1:0]     head;
  logic [ROW_BITS-1:0]     head_next;
  logic [ROW_BITS-1:0]     tail;
  logic [FILL_BITS-1:0]    tail_fill;
  logic [ROW_BITS-1:0]     fill_row;
  row_select_t             lookup_select [2];
  logic [ROW_BITS-1:0]     lookup_next [2];
  logic [1:0]              lookup_next_appended;
  logic [1:0]              head_appended;
  logic                    flush_urgent;
  logic                    commit_wait;
  logic                    refill_active;
  logic                    result_room;
  logic                    issue_valid;
  logic [ROW_BITS-1:0]     issue_row;
  logic                    compare_valid;
  logic                    compare_context;
  logic                    compare_generation;
  logic [ROW_BITS-1:0]     compare_row;
  logic [LANES-1:0]        compare_visible;
  logic                    compare_non_tail;
  logic                    compare_fill;
  logic [1:0]              key_load;
  logic [63:0]             key_match;
  logic [1:0]              context_active;
  logic [1:0]              context_generation;
  logic [1:0]              context_accept;
  logic                    leader;
  logic                    leader_start;
  logic                    request_accept;
  logic                    bank_enable;
  logic                    bank_write;
  logic [ROW_BITS-1:0]     bank_address;
  logic [LANES-1:0]        fill_write;
  key_t                    fill_key;
  logic [LANES-1:0]        valid_word;
  logic [LANES-1:0]        qualify;
  logic [LANES-1:0]        lane_hits;
  logic                    valid_set;
  logic [ROW_BITS-1:0]     valid_set_row;
  logic [LANES-1:0]        valid_set_lanes;
  logic                    select_valid;
  logic                    select_context;
  logic                    select_generation;
  logic                    select_win;
  logic [ROW_BITS-1:0]     select_row;
  logic [LANE_BITS-1:0]    select_lane;
  logic [1:0]              context_paused;
  logic                    winner_valid;
  logic [ROW_BITS-1:0]     winner_row;
  logic [LANES-1:0]        winner_lanes;
  logic                    winner_context;
  logic [29:0]             winner_tag;
  logic                    outcome_valid;
  logic                    outcome_context;
  logic                    outcome_leader;
  logic [ROW_BITS-1:0]     outcome_row;
  logic                    outcome_empty;
  logic                    outcome_tail;
  logic                    tail_reopen;

  // payload and results
  logic [LANES-1:0]        copy_write;
  logic [63:0]             copy_handle;
  logic [PAYLOAD_MEMS-1:0] payload_request;
  logic [ROW_BITS-1:0]     payload_row;
  logic                    payload_idle;
  logic                    match_valid;
  logic [63:0]             match_handle;
  logic                    note_valid;
  logic [1:0]              note_status;
  logic [29:0]             note_tag;
  logic [63:0]             note_data;

  tme_csr csr (
    .clk               (clk),
    .clk_lite          (clk_lite),
    .core_reset        (core_reset),
    .lite_reset        (lite_reset),
    .lite_reset_early  (lite_reset_early),
    .lite_reset_on_core (lite_reset_on_core),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .cfg_spill_en      (cfg_spill_en),
    .cfg_segment_limit (cfg_segment_limit),
    .cfg_ring_base     (cfg_ring_base),
    .cfg_axi_cache     (cfg_axi_cache),
    .cfg_axi_prot      (cfg_axi_prot),
    .resume_valid      (resume_valid),
    .resume_ready      (resume_ready),
    .resume_match_bits (resume_match_bits),
    .resume_tag        (resume_tag),
    .resume_cursor     (resume_cursor),
    .stat_write_error  (stat_write_error),
    .stat_refill_error (stat_refill_error),
    .stat_stream_error (stat_stream_error),
    .outside_any       (outside_any),
    .count_post        (next_seq),
    .count_match       (count_match),
    .count_no_match    (count_no_match),
    .count_defer       (count_defer),
    .outside_count     ({20'd0, outside_count})
  );

  tme_post_ingress post_ingress (
    .clk           (clk),
    .core_reset    (core_reset),
    .post_valid    (post_valid),
    .post_ready    (post_ready),
    .post_data     (post_data),
    .window_open   (window_open),
    .window_full   (window_full),
    .window_post   (window_post),
    .window_key    (window_key),
    .window_handle (window_handle),
    .spill_valid   (spill_valid),
    .spill_ready   (spill_ready),
    .spill_entry   (spill_entry),
    .spill_open    (spill_open),
    .outside_any   (outside_any),
    .spill_hold    (spill_hold),
    .reader_claim  (reader_claim),
    .spill_stuck   (spill_stuck),
    .next_seq      (next_seq)
  );

  tme_probe_ctrl probe_ctrl (
    .clk                (clk),
    .core_reset         (core_reset),
    .probe_valid        (probe_valid),
    .probe_ready        (probe_ready),
    .probe_header       (probe_header),
    .resume_valid       (resume_valid),
    .resume_ready       (resume_ready),
    .resume_match_bits  (resume_match_bits),
    .resume_tag         (resume_tag),
    .resume_cursor      (resume_cursor),
    .cfg_segment_limit  (cfg_segment_limit),
    .next_seq           (next_seq),
    .head_next          (head_next),
    .tail               (tail),
    .tail_fill          (tail_fill),
    .fill_row           (fill_row),
    .tail_reopen        (tail_reopen),
    .lookup_select      (lookup_select),
    .lookup_next        (lookup_next),
    .lookup_next_appended (lookup_next_appended),
    .head_appended      (head_appended),
    .flush_urgent       (flush_urgent),
    .commit_wait        (commit_wait),
    .refill_active      (refill_active),
    .result_room        (result_room),
    .spill_stuck        (spill_stuck),
    .issue_valid        (issue_valid),
    .issue_row          (issue_row),
    .compare_valid      (compare_valid),
    .compare_context    (compare_context),
    .compare_generation (compare_generation),
    .compare_row        (compare_row),
    .compare_visible    (compare_visible),
    .compare_non_tail   (compare_non_tail),
    .compare_fill       (compare_fill),
    .key_load           (key_load),
    .key_match          (key_match),
    .select_valid       (select_valid),
    .select_context     (select_context),
    .select_generation  (select_generation),
    .select_win         (select_win),
    .context_paused     (context_paused),
    .winner_context     (winner_context),
    .winner_tag         (winner_tag),
    .context_active     (context_active),
    .context_generation (context_generation),
    .context_accept     (context_accept),
    .leader             (leader),
    .leader_start       (leader_start),
    .request_accept     (request_accept),
    .outside_any        (outside_any),
    .outside_first_seq  (outside_first_seq),
    .stream_wanted      (stream_wanted),
    .stream_req         (stream_req),
    .stream_match_bits  (stream_match_bits),
    .stream_bound       (stream_bound),
    .stream_cursor      (stream_cursor),
    .stream_limit       (stream_limit),
    .stream_use_cursor  (stream_use_cursor),
    .stream_done        (stream_done),
    .stream_status      (stream_status),
    .stream_handle      (stream_handle),
    .stream_next_seq    (stream_next_seq),
    .stream_busy        (stream_busy),
    .note_valid         (note_valid),
    .note_status        (note_status),
    .note_tag           (note_tag),
    .note_data          (note_data)
  );

  tme_window_ctrl window_ctrl (
    .clk               (clk),
    .core_reset        (core_reset),
    .post_accept       (window_post),
    .post_key          (window_key),
    .post_handle       (window_handle),
    .window_open       (window_open),
    .window_full       (window_full),
    .head              (head),
    .head_next         (head_next),
    .tail              (tail),
    .tail_fill         (tail_fill),
    .fill_row          (fill_row),
    .lookup_select     (lookup_select),
    .lookup_next       (lookup_next),
    .lookup_next_appended (lookup_next_appended),
    .head_appended     (head_appended),
    .flush_urgent      (flush_urgent),
    .commit_wait       (commit_wait),
    .refill_active     (refill_active),
    .issue_valid       (issue_valid),
    .issue_row         (issue_row),
    .context_active    (context_active),
    .context_accept    (context_accept),
    .leader            (leader),
    .leader_start      (leader_start),
    .stream_wanted     (stream_wanted),
    .stream_req        (stream_req),
    .stream_busy       (stream_busy),
    .compare_row       (compare_row),
    .select_row        (select_row),
    .outcome_valid     (outcome_valid),
    .outcome_context   (outcome_context),
    .outcome_leader    (outcome_leader),
    .outcome_row       (outcome_row),
    .outcome_empty     (outcome_empty),
    .outcome_tail      (outcome_tail),
    .tail_reopen       (tail_reopen),
    .bank_enable       (bank_enable),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .fill_write        (fill_write),
    .fill_key          (fill_key),
    .valid_set         (valid_set),
    .valid_set_row     (valid_set_row),
    .valid_set_lanes   (valid_set_lanes),
    .copy_write        (copy_write),
    .copy_handle       (copy_handle),
    .payload_request   (payload_request),
    .payload_row       (payload_row),
    .payload_idle      (payload_idle),
    .outside_any       (outside_any),
    .refill_req        (refill_req),
    .refill_beat_valid (refill_beat_valid),
    .refill_beat       (refill_beat),
    .refill_beat_live  (refill_beat_live),
    .refill_restart    (refill_restart),
    .refill_done       (refill_done),
    .refill_count      (refill_count),
    .refill_abort      (refill_abort),
    .refill_commit     (refill_commit),
    .refill_cancel     (refill_cancel)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    tme_lane lane_unit (
      .clk             (clk),
      .core_reset      (core_reset),
      .scan_en         (scan_en),
      .bank_enable     (bank_enable),
      .bank_write      (bank_write),
      .bank_address    (bank_address),
      .fill_write      (fill_write[lane]),
      .fill_key        (fill_key),
      .key_load        (key_load),
      .key_match       (key_match),
      .compare_context (compare_context),
      .compare_fill    (compare_fill),
      .qualify         (qualify[lane]),
      .hit             (lane_hits[lane])
    );
  end

  tme_valid_array valid_array (
    .clk          (clk),
    .core_reset   (core_reset),
    .issue_row    (issue_row),
    .read_word    (valid_word),
    .set_enable   (valid_set),
    .set_row      (valid_set_row),
    .set_lanes    (valid_set_lanes),
    .clear_enable (winner_valid),
    .clear_row    (winner_row),
    .clear_lanes  (winner_lanes)
  );

  tme_select select (
    .clk                (clk),
    .core_reset         (core_reset),
    .compare_valid      (compare_valid),
    .compare_context    (compare_context),
    .compare_generation (compare_generation),
    .compare_row        (compare_row),
    .compare_visible    (compare_visible),
    .compare_non_tail   (compare_non_tail),
    .valid_word         (valid_word),
    .qualify            (qualify),
    .context_active     (context_active),
    .context_generation (context_generation),
    .leader             (leader),
    .lane_hits          (lane_hits),
    .select_valid       (select_valid),
    .select_context     (select_context),
    .select_generation  (select_generation),
    .select_win         (select_win),
    .select_row         (select_row),
    .select_lane        (select_lane),
    .context_paused     (context_paused),
    .winner_valid       (winner_valid),
    .winner_row         (winner_row),
    .winner_lanes       (winner_lanes),
    .winner_context     (winner_context),
    .outcome_valid      (outcome_valid),
    .outcome_context    (outcome_context),
    .outcome_leader     (outcome_leader),
    .outcome_row        (outcome_row),
    .outcome_empty      (outcome_empty),
    .outcome_tail       (outcome_tail)
  );

  tme_payload payload (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .copy_write    (copy_write),
    .copy_handle   (copy_handle),
    .write_request (payload_request),
    .write_row     (payload_row),
    .write_idle    (payload_idle),
    .read_valid    (select_win),
    .read_row      (select_row),
    .read_lane     (select_lane),
    .match_valid   (match_valid),
    .match_handle  (match_handle)
  );

  tme_result result (
    .clk            (clk),
    .core_reset     (core_reset),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .request_accept (request_accept),
    .result_room    (result_room),
    .match_valid    (match_valid),
    .match_tag      (winner_tag),
    .match_handle   (match_handle),
    .note_valid     (note_valid),
    .note_status    (note_status),
    .note_tag       (note_tag),
    .note_data      (note_data),
    .count_match    (count_match),
    .count_no_match (count_no_match),
    .count_defer    (count_defer)
  );

  tme_spill spill (
    .clk                   (clk),
    .core_reset            (core_reset),
    .scan_en               (scan_en),
    .cfg_spill_en          (cfg_spill_en),
    .cfg_ring_base         (cfg_ring_base),
    .ring_base_step        (ring_base_step),
    .stat_write_error      (stat_write_error),
    .spill_valid           (spill_valid),
    .spill_ready           (spill_ready),
    .spill_entry           (spill_entry),
    .spill_open            (spill_open),
    .outside_any           (outside_any),
    .outside_first_seq     (outside_first_seq),
    .outside_count         (outside_count),
    .spill_hold            (spill_hold),
    .refill_commit         (refill_commit),
    .refill_cancel         (refill_cancel),
    .refill_abort          (refill_abort),
    .refill_count          (refill_count),
    .reader_claim          (reader_claim),
    .head_slot             (head_slot),
    .head_offset           (head_offset),
    .tail_slot             (tail_slot),
    .tail_count            (tail_count),
    .staging_valid         (staging_valid),
    .staging_slot          (staging_slot),
    .reader_hold           (reader_hold),
    .stage_read_valid      (stage_read_valid),
    .stage_read_memory     (stage_read_memory),
    .stage_read_address    (stage_read_address),
    .stage_read_grant      (stage_read_grant),
    .stage_read_data       (stage_read_data),
    .live_query_select     (live_query_select),
    .live_query_offset     (live_query_offset),
    .live_query_bit        (live_query_bit),
    .live_clear_valid      (live_clear_valid),
    .live_clear_slot       (live_clear_slot),
    .live_clear_offset     (live_clear_offset),
    .write_start_valid     (write_start_valid),
    .write_start_ready     (write_start_ready),
    .write_start_address   (write_start_address),
    .write_start_memory    (write_start_memory),
    .write_beat_valid      (write_beat_valid),
    .write_beat_data       (write_beat_data),
    .write_beat_last       (write_beat_last),
    .write_room            (write_room),
    .write_response_valid  (write_response_valid),
    .write_response_memory (write_response_memory),
    .write_response_error  (write_response_error)
  );

  tme_stream stream (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .cfg_ring_base      (cfg_ring_base),
    .ring_base_step     (ring_base_step),
    .stat_refill_error  (stat_refill_error),
    .stat_stream_error  (stat_stream_error),
    .refill_req         (refill_req),
    .refill_beat_valid  (refill_beat_valid),
    .refill_beat        (refill_beat),
    .refill_beat_live   (refill_beat_live),
    .refill_restart     (refill_restart),
    .refill_done        (refill_done),
    .refill_count       (refill_count),
    .refill_abort       (refill_abort),
    .refill_commit      (refill_commit),
    .refill_cancel      (refill_cancel),
    .stream_req         (stream_req),
    .stream_match_bits  (stream_match_bits),
    .stream_bound       (stream_bound),
    .stream_cursor      (stream_cursor),
    .stream_limit       (stream_limit),
    .stream_use_cursor  (stream_use_cursor),
    .stream_done        (stream_done),
    .stream_status      (stream_status),
    .stream_handle      (stream_handle),
    .stream_next_seq    (stream_next_seq),
    .stream_busy        (stream_busy),
    .outside_any        (outside_any),
    .outside_count      (outside_count),
    .outside_first_seq  (outside_first_seq),
    .head_slot          (head_slot),
    .head_offset        (head_offset),
    .tail_slot          (tail_slot),
    .tail_count         (tail_count),
    .staging_valid      (staging_valid),
    .staging_slot       (staging_slot),
    .reader_claim       (reader_claim),
    .reader_hold        (reader_hold),
    .spill_valid        (spill_valid),
    .stage_read_valid   (stage_read_valid),
    .stage_read_memory  (stage_read_memory),
    .stage_read_address (stage_read_address),
    .stage_read_grant   (stage_read_grant),
    .stage_read_data    (stage_read_data),
    .live_query_select  (live_query_select),
    .live_query_offset  (live_query_offset),
    .live_query_bit     (live_query_bit),
    .live_clear_valid   (live_clear_valid),
    .live_clear_slot    (live_clear_slot),
    .live_clear_offset  (live_clear_offset),
    .read_start_valid   (read_start_valid),
    .read_start_ready   (read_start_ready),
    .read_start_address (read_start_address),
    .read_start_length  (read_start_length),
    .read_start_stream  (read_start_stream),
    .read_beat_valid    (read_beat_valid),
    .read_beat_data     (read_beat_data),
    .read_beat_error    (read_beat_error),
    .read_beat_last     (read_beat_last)
  );

  tme_axi_master axi_master (
    .clk                   (clk),
    .core_reset            (core_reset),
    .scan_en               (scan_en),
    .cfg_axi_cache         (cfg_axi_cache),
    .cfg_axi_prot          (cfg_axi_prot),
    .write_start_valid     (write_start_valid),
    .write_start_ready     (write_start_ready),
    .write_start_address   (write_start_address),
    .write_start_memory    (write_start_memory),
    .write_beat_valid      (write_beat_valid),
    .write_beat_data       (write_beat_data),
    .write_beat_last       (write_beat_last),
    .write_room            (write_room),
    .write_response_valid  (write_response_valid),
    .write_response_memory (write_response_memory),
    .write_response_error  (write_response_error),
    .read_start_valid      (read_start_valid),
    .read_start_ready      (read_start_ready),
    .read_start_address    (read_start_address),
    .read_start_length     (read_start_length),
    .read_start_stream     (read_start_stream),
    .read_beat_valid       (read_beat_valid),
    .read_beat_data        (read_beat_data),
    .read_beat_error       (read_beat_error),
    .read_beat_last        (read_beat_last),
    .m_axi_awid            (m_axi_awid),
    .m_axi_awaddr          (m_axi_awaddr),
    .m_axi_awlen           (m_axi_awlen),
    .m_axi_awsize          (m_axi_awsize),
    .m_axi_awburst         (m_axi_awburst),
    .m_axi_awcache         (m_axi_awcache),
    .m_axi_awprot          (m_axi_awprot),
    .m_axi_awvalid         (axi_awvalid),
    .m_axi_awready         (m_axi_awready),
    .m_axi_wdata           (m_axi_wdata),
    .m_axi_wstrb           (m_axi_wstrb),
    .m_axi_wlast           (m_axi_wlast),
    .m_axi_wvalid          (axi_wvalid),
    .m_axi_wready          (m_axi_wready),
    .m_axi_bid             (m_axi_bid),
    .m_axi_bresp           (m_axi_bresp),
    .m_axi_bvalid          (m_axi_bvalid),
    .m_axi_bready          (axi_bready),
    .m_axi_arid            (m_axi_arid),
    .m_axi_araddr          (m_axi_araddr),
    .m_axi_arlen           (m_axi_arlen),
    .m_axi_arsize          (m_axi_arsize),
    .m_axi_arburst         (m_axi_arburst),
    .m_axi_arcache         (m_axi_arcache),
    .m_axi_arprot          (m_axi_arprot),
    .m_axi_arvalid         (axi_arvalid),
    .m_axi_arready         (m_axi_arready),
    .m_axi_rid             (m_axi_rid),
    .m_axi_rdata           (m_axi_rdata),
    .m_axi_rresp           (m_axi_rresp),
    .m_axi_rlast           (m_axi_rlast),
    .m_axi_rvalid          (m_axi_rvalid),
    .m_axi_rready          (axi_rready)
  );

  // The registered valid and ready outputs clear one edge into a reset, so
  // the reset itself holds them low in that cycle.
  assign m_axi_awvalid = axi_awvalid & ~core_reset;
  assign m_axi_wvalid = axi_wvalid & ~core_reset;
  assign m_axi_bready = axi_bready & ~core_reset;
  assign m_axi_arvalid = axi_arvalid & ~core_reset;
  assign m_axi_rready = axi_rready & ~core_reset;

endmodule
