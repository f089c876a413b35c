package becrux_tme_bench_pkg;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_SEGMENT_LIMIT = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_RING_BASE_LO = 12'h010;
  localparam logic [11:0] REG_RING_BASE_HI = 12'h014;
  localparam logic [11:0] REG_AXI_ATTR = 12'h018;
  localparam logic [11:0] REG_POST_COUNT = 12'h020;
  localparam logic [11:0] REG_MATCH_COUNT = 12'h024;
  localparam logic [11:0] REG_NO_MATCH_COUNT = 12'h028;
  localparam logic [11:0] REG_DEFER_COUNT = 12'h02C;
  localparam logic [11:0] REG_OUTSIDE_COUNT = 12'h030;
  localparam logic [11:0] REG_RESUME_MATCH_LO = 12'h040;
  localparam logic [11:0] REG_RESUME_MATCH_HI = 12'h044;
  localparam logic [11:0] REG_RESUME_TAG = 12'h048;
  localparam logic [11:0] REG_RESUME_CURSOR = 12'h04C;
  localparam logic [11:0] REG_RESUME_GO = 12'h050;

  localparam logic [31:0] ID_VALUE = 32'h544D_4501;

  // status register bits
  localparam int STATUS_WRITE_ERROR = 0;
  localparam int STATUS_REFILL_ERROR = 1;
  localparam int STATUS_STREAM_ERROR = 2;
  localparam int STATUS_SPILLING = 3;
  localparam int STATUS_RESUME_BUSY = 4;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [1:0] RESULT_MATCH = 2'b00;
  localparam logic [1:0] RESULT_NO_MATCH = 2'b01;
  localparam logic [1:0] RESULT_DEFERRED = 2'b10;

  localparam int LANES = 8;
  localparam int WINDOW_ENTRIES = 2048;
  localparam int SEGMENT_ENTRIES = 64;
  localparam int SEGMENT_SLOTS = 32;
  localparam int SLOT_BYTES = 2048;
  localparam int STAGING_ENTRIES = 128;

  // edges of its own clock, counted from the change of the reset input: the domain is in reset from the third
  // edge after the fall and out of reset after the fourth edge after the rise
  localparam int RESET_ASSERT_EDGES = 3;
  localparam int RESET_RELEASE_EDGES = 4;

  // shared run state
  int unsigned cycle = 0;
  real eighth_ns = 0.147;
  real quarter_ns = 0.294;
  bit trace_enable = 1'b0;
  int unsigned error_count = 0;
  int unsigned error_limit = 20;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= error_limit) $display("BENCH FAIL: cycle %0d: %s", cycle, text);
    if (error_count == error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", error_limit);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  function automatic string status_name(logic [1:0] status);
    case (status)
      RESULT_MATCH: return "MATCH";
      RESULT_NO_MATCH: return "NO_MATCH";
      RESULT_DEFERRED: return "DEFERRED";
      default: return "INVALID";
    endcase
  endfunction

  // splitmix64 finalizer, a bijection, so distinct inputs give distinct keys
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // xorshift generator, kept apart from $urandom so that gate-level runs see the same stimulus
  class bench_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = mix64(seed);
      if (state == 0) state = 64'h1;
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned bound);
      logic [63:0] value;
      if (bound == 0) return 0;
      value = next();
      return int'(value % 64'(bound));
    endfunction

    function int unsigned between(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  bench_random drive_random = new(64'd11);
  bench_random host_random = new(64'd12);
  bench_random lite_random = new(64'd13);

  // port stalls, in percent of cycles
  int unsigned post_gap_percent = 0;
  int unsigned probe_gap_percent = 0;
  int unsigned result_stall_percent = 0;
  int unsigned lite_valid_delay_percent = 0;
  int unsigned lite_ready_stall_percent = 0;
  int unsigned host_awready_stall = 0;
  int unsigned host_wready_stall = 0;
  int unsigned host_arready_stall = 0;
  int unsigned host_rvalid_stall = 0;
  int unsigned host_write_delay_min = 0;
  int unsigned host_write_delay_max = 0;
  bit host_write_reorder = 1'b0;
  bit host_awready_hold = 1'b0;
  bit host_write_response_hold = 1'b0;
  bit [1:0] host_write_id_hold = '0;

  // what the host expects of the master
  logic [63:0] ring_base = '0;
  logic [3:0] axi_cache = 4'h3;
  logic [2:0] axi_prot = 3'h0;

  // error injection
  logic [1:0] write_response_plan[$];
  bit refill_error_plan[$];
  bit stream_error_plan[$];
  int unsigned refill_error_beat = 3;

  // host statistics
  int unsigned host_write_bursts = 0;
  int unsigned host_write_failures = 0;
  int unsigned host_refill_reads = 0;
  int unsigned host_stream_reads = 0;
  int unsigned host_read_failures = 0;
  int unsigned host_idle_cycles = 0;
  int unsigned stream_error_first_seq = 0;

  // register access
  class lite_op;
    bit write;
    bit address_only;
    bit data_only;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe = 4'hF;
    bit hold_data;
    bit address_taken;
    bit taken;
    bit done;
    bit dropped;
    logic [1:0] response;
    logic [31:0] read_data;
    int unsigned accept_cycle;
    int unsigned response_rise_cycle;
    int unsigned response_cycle;
  endclass

  lite_op lite_queue[$];

  // one probe or resume and its outcome
  class probe_record;
    bit resume;
    logic [29:0] tag;
    logic [63:0] match;
    int unsigned cursor;
    int unsigned bound;
    int unsigned bound_high;
    bit accepted;
    bit refused;
    int unsigned accept_cycle;
    bit has_result;
    bit checked;
    logic [95:0] result;
    int unsigned result_cycle;
    int unsigned first_valid_cycle;
    int matched_seq = -1;
    bit expect_given;
    logic [1:0] expect_status;
    logic [63:0] expect_handle;
    bit expect_cursor_given;
    int unsigned expect_cursor;
    bit allow_deferred;
    bit first_row;
  endclass

  // reference model of the matching rules
  class tme_model;
    logic [63:0] post_match[$];
    logic [63:0] post_ignore[$];
    logic [63:0] post_handle[$];
    bit post_live[$];
    int handle_seq[logic [63:0]];
    int unsigned first_live;
    probe_record in_order[$];
    probe_record by_tag[logic [29:0]];
    probe_record refused_tags[logic [29:0]];
    probe_record checked_list[$];
    int unsigned match_results;
    int unsigned no_match_results;
    int unsigned deferred_results;
    int unsigned results;
    int unsigned probes_accepted;
    int unsigned resumes_launched;

    function int unsigned post_count();
      return post_match.size();
    endfunction

    function int unsigned outstanding();
      return by_tag.size();
    endfunction

    function void clear();
      post_match.delete();
      post_ignore.delete();
      post_handle.delete();
      post_live.delete();
      handle_seq.delete();
      first_live = 0;
      in_order.delete();
      by_tag.delete();
      refused_tags.delete();
      checked_list.delete();
      match_results = 0;
      no_match_results = 0;
      deferred_results = 0;
      results = 0;
      probes_accepted = 0;
      resumes_launched = 0;
    endfunction

    function bit post_fits(int unsigned seq, logic [63:0] key);
      return ((post_match[seq] ^ key) & ~post_ignore[seq]) == 64'h0;
    endfunction

    // oldest live post in [low, high) that matches
    function int oldest_in(logic [63:0] key, int unsigned low, int unsigned high);
      int unsigned start;
      start = (low > first_live) ? low : first_live;
      if (high > post_count()) high = post_count();
      for (int unsigned seq = start; seq < high; seq++) begin
        if (post_live[seq] && post_fits(seq, key)) return int'(seq);
      end
      return -1;
    endfunction

    function void consume(int unsigned seq);
      post_live[seq] = 1'b0;
      while (first_live < post_count() && !post_live[first_live]) first_live++;
    endfunction

    function int unsigned add_post(logic [63:0] match, logic [63:0] ignore, logic [63:0] handle, int unsigned at);
      int unsigned seq;
      seq = post_count();
      post_match.push_back(match);
      post_ignore.push_back(ignore);
      post_handle.push_back(handle);
      post_live.push_back(1'b1);
      if (handle_seq.exists(handle)) fail($sformatf("bench reused post handle %h", handle));
      handle_seq[handle] = int'(seq);
      if (trace_enable) $display("TRACE post cycle=%0d seq=%0d match=%0h ignore=%0h handle=%0h", at, seq, match, ignore, handle);
      return seq;
    endfunction

    function void add_probe(probe_record probe, int unsigned at);
      probe.bound = post_count();
      probe.bound_high = probe.bound;
      probe.accepted = 1'b1;
      probe.accept_cycle = at;
      probes_accepted++;
      if (by_tag.exists(probe.tag)) fail($sformatf("bench reused tag %h", probe.tag));
      in_order.push_back(probe);
      by_tag[probe.tag] = probe;
      if (trace_enable) $display("TRACE probe cycle=%0d tag=%0h match=%0h bound=%0d", at, probe.tag, probe.match, probe.bound);
    endfunction

    // registered before RESUME_GO is written, because the result may come before the write response
    function void add_resume(probe_record resume);
      resume.resume = 1'b1;
      resume.bound = post_count();
      resume.bound_high = resume.bound;
      resumes_launched++;
      if (by_tag.exists(resume.tag)) fail($sformatf("bench reused tag %h", resume.tag));
      by_tag[resume.tag] = resume;
    endfunction

    function void refuse_resume(probe_record resume);
      resumes_launched--;
      resume.refused = 1'b1;
      if (by_tag.exists(resume.tag)) begin
        by_tag.delete(resume.tag);
        refused_tags[resume.tag] = resume;
      end else begin
        fail($sformatf("resume %h was refused with SLVERR but already has a result", resume.tag));
      end
    endfunction

    function void take_result(logic [95:0] data, int unsigned at, int unsigned first_valid);
      logic [29:0] tag;
      probe_record probe;
      tag = data[93:64];
      if (trace_enable) $display("TRACE result cycle=%0d status=%s tag=%0h data=%0h", at, status_name(data[95:94]), tag, data[63:0]);
      if (refused_tags.exists(tag)) begin
        fail($sformatf("result %h for a resume that was refused", data));
        return;
      end
      if (!by_tag.exists(tag)) begin
        fail($sformatf("result %h with a tag that has no probe or resume waiting", data));
        return;
      end
      probe = by_tag[tag];
      by_tag.delete(tag);
      probe.has_result = 1'b1;
      probe.result = data;
      probe.result_cycle = at;
      probe.first_valid_cycle = first_valid;
      results++;
      case (data[95:94])
        RESULT_MATCH: match_results++;
        RESULT_NO_MATCH: no_match_results++;
        RESULT_DEFERRED: deferred_results++;
        default: ;
      endcase
      if (probe.resume) begin
        probe.bound_high = post_count();
        check_resume(probe);
      end
      while (in_order.size() > 0 && in_order[0].has_result) check_probe(in_order.pop_front());
    endfunction

    function void check_expectation(probe_record probe);
      string name;
      name = probe.resume ? "resume" : "probe";
      if (!probe.expect_given) return;
      if (probe.result[95:94] != probe.expect_status) begin
        fail($sformatf("%s %h: %s, expected %s (result %h)", name, probe.tag, status_name(probe.result[95:94]),
                       status_name(probe.expect_status), probe.result));
        return;
      end
      if (probe.expect_status == RESULT_MATCH && probe.result[63:0] != probe.expect_handle)
        fail($sformatf("%s %h: handle %h, expected %h", name, probe.tag, probe.result[63:0], probe.expect_handle));
      if (probe.expect_cursor_given && probe.result[31:0] != probe.expect_cursor)
        fail($sformatf("%s %h: cursor %0d, expected %0d", name, probe.tag, probe.result[31:0], probe.expect_cursor));
    endfunction

    // probes are served in acceptance order, so each is judged on the posts that earlier ones left
    function void check_probe(probe_record probe);
      logic [1:0] status;
      logic [63:0] data;
      int oldest;
      int seen;
      int unsigned cursor;
      status = probe.result[95:94];
      data = probe.result[63:0];
      oldest = oldest_in(probe.match, 0, probe.bound);
      probe.checked = 1'b1;
      case (status)
        RESULT_MATCH: begin
          if (oldest < 0) begin
            fail($sformatf("probe %h (match %h, bound %0d): MATCH %h, but no visible live post matches", probe.tag,
                           probe.match, probe.bound, data));
          end else if (data != post_handle[oldest]) begin
            fail($sformatf("probe %h (match %h, bound %0d): MATCH %h, expected seq %0d handle %h", probe.tag, probe.match,
                           probe.bound, data, oldest, post_handle[oldest]));
          end
          if (oldest >= 0 && data == post_handle[oldest]) begin
            probe.matched_seq = oldest;
            consume(oldest);
          end else if (handle_seq.exists(data)) begin
            seen = handle_seq[data];
            if (post_live[seen]) consume(seen);
          end
        end
        RESULT_NO_MATCH: begin
          if (oldest >= 0)
            fail($sformatf("probe %h (match %h, bound %0d): NO_MATCH, but seq %0d matches", probe.tag, probe.match,
                           probe.bound, oldest));
          if (data[63:32] != probe.bound || data[31:0] != 32'h0)
            fail($sformatf("probe %h: NO_MATCH data %h, expected bound %0d and zero", probe.tag, data, probe.bound));
        end
        RESULT_DEFERRED: begin
          cursor = data[31:0];
          if (data[63:32] != probe.bound)
            fail($sformatf("probe %h: DEFERRED with bound %0d, expected %0d", probe.tag, data[63:32], probe.bound));
          if (cursor >= probe.bound)
            fail($sformatf("probe %h: DEFERRED with cursor %0d not below bound %0d", probe.tag, cursor, probe.bound));
          if (oldest >= 0 && oldest < int'(cursor))
            fail($sformatf("probe %h (match %h): DEFERRED at cursor %0d, but seq %0d matches", probe.tag, probe.match,
                           cursor, oldest));
        end
        default: fail($sformatf("probe %h: result status 11 (%h)", probe.tag, probe.result));
      endcase
      check_expectation(probe);
      checked_list.push_back(probe);
    endfunction

    // a resume searches every resident post and the outside posts from its cursor on
    function void check_resume(probe_record resume);
      logic [1:0] status;
      logic [63:0] data;
      int seen;
      int older;
      int unsigned bound;
      status = resume.result[95:94];
      data = resume.result[63:0];
      resume.checked = 1'b1;
      case (status)
        RESULT_MATCH: begin
          if (!handle_seq.exists(data)) begin
            fail($sformatf("resume %h: MATCH %h is no post's handle", resume.tag, data));
          end else begin
            seen = handle_seq[data];
            if (!post_live[seen]) fail($sformatf("resume %h: MATCH seq %0d, which was already consumed", resume.tag, seen));
            else if (seen >= int'(resume.bound_high))
              fail($sformatf("resume %h: MATCH seq %0d, above its bound %0d", resume.tag, seen, resume.bound_high));
            else if (!post_fits(seen, resume.match))
              fail($sformatf("resume %h: MATCH seq %0d, which does not match %h", resume.tag, seen, resume.match));
            else begin
              if (seen < int'(resume.cursor)) older = oldest_in(resume.match, 0, seen);
              else older = oldest_in(resume.match, resume.cursor, seen);
              if (older >= 0)
                fail($sformatf("resume %h (match %h, cursor %0d): MATCH seq %0d, but seq %0d is older and searched",
                               resume.tag, resume.match, resume.cursor, seen, older));
              resume.matched_seq = seen;
              consume(seen);
            end
          end
        end
        RESULT_NO_MATCH: begin
          bound = data[63:32];
          if (bound < resume.bound || bound > resume.bound_high || data[31:0] != 32'h0)
            fail($sformatf("resume %h: NO_MATCH data %h, expected bound %0d to %0d and zero", resume.tag, data,
                           resume.bound, resume.bound_high));
          older = oldest_in(resume.match, resume.cursor, bound);
          if (older >= 0)
            fail($sformatf("resume %h (match %h, cursor %0d): NO_MATCH, but seq %0d matches", resume.tag, resume.match,
                           resume.cursor, older));
        end
        RESULT_DEFERRED: begin
          bound = data[63:32];
          if (!resume.allow_deferred) fail($sformatf("resume %h: DEFERRED (%h)", resume.tag, resume.result));
          if (bound < resume.bound || bound > resume.bound_high)
            fail($sformatf("resume %h: DEFERRED with bound %0d, expected %0d to %0d", resume.tag, bound, resume.bound,
                           resume.bound_high));
          if (data[31:0] >= bound)
            fail($sformatf("resume %h: DEFERRED with cursor %0d not below bound %0d", resume.tag, data[31:0], bound));
          if (data[31:0] < resume.cursor)
            fail($sformatf("resume %h: DEFERRED with cursor %0d below its own cursor %0d", resume.tag, data[31:0],
                           resume.cursor));
        end
        default: fail($sformatf("resume %h: result status 11 (%h)", resume.tag, resume.result));
      endcase
      check_expectation(resume);
      checked_list.push_back(resume);
    endfunction
  endclass

  tme_model model = new;

endpackage
