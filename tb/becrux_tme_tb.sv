module becrux_tme_tb;
  import becrux_tme_bench_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic probe_valid = 1'b0;
  logic probe_ready;
  logic [95:0] probe_header = '0;
  logic result_valid;
  logic result_ready = 1'b0;
  logic [95:0] result_data;
  logic post_valid = 1'b0;
  logic post_ready;
  logic [191:0] post_data = '0;

  logic [3:0] m_axi_awid;
  logic [63:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic [3:0] m_axi_awcache;
  logic [2:0] m_axi_awprot;
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [3:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [3:0] m_axi_arid;
  logic [63:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic [3:0] m_axi_arcache;
  logic [2:0] m_axi_arprot;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [3:0] m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  logic m_axi_rready;

  logic s_axil_aclk;
  logic s_axil_aresetn = 1'b1;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;

  becrux_tme dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .probe_valid    (probe_valid),
    .probe_ready    (probe_ready),
    .probe_header   (probe_header),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .post_valid     (post_valid),
    .post_ready     (post_ready),
    .post_data      (post_data),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready)
  );

  tme_host_memory host (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awcache (m_axi_awcache),
    .awprot  (m_axi_awprot),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arcache (m_axi_arcache),
    .arprot  (m_axi_arprot),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  tme_lite_master lite (
    .clk     (clk),
    .aclk    (s_axil_aclk),
    .aresetn (s_axil_aresetn),
    .awaddr  (s_axil_awaddr),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .bresp   (s_axil_bresp),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .araddr  (s_axil_araddr),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready)
  );

  // clock
  real period_ns = 1.176;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    eighth_ns = period_ns / 8.0;
    quarter_ns = period_ns / 4.0;
    forever #(period_ns * 0.5 * 1ns) clk = ~clk;
  end

  // Both resets fall just after time zero, so that the asynchronous clears
  // see an edge at power-on, as they see the level in silicon.
  initial begin
    #1ps;
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
  end

  // port drivers, set by the tests
  logic rst_n_next = 1'b0;
  logic aresetn_next = 1'b0;
  bit aresetn_unaligned = 1'b0;
  logic [191:0] post_queue[$];
  bit post_shown = 1'b0;
  bit post_hold = 1'b0;
  probe_record probe_queue[$];
  bit probe_shown = 1'b0;
  bit probe_hold = 1'b0;
  logic [1:0] probe_reserved = '0;
  bit result_hold = 1'b0;

  // what the engine saw
  int unsigned last_post_accept_cycle = 0;
  int unsigned last_probe_accept_cycle = 0;
  int unsigned lite_edges = 0;
  bit lite_edge = 1'b0;
  bit previous_lite_edge = 1'b0;
  bit earlier_lite_edge = 1'b0;
  bit aresetn_seen_high = 1'b0;
  int unsigned clock_running_for = 0;
  bit clock_restarted = 1'b0;
  bit divider_known = 1'b0;
  bit divider_held_before = 1'b0;
  bit rst_at_edge[$];
  bit aresetn_at_edge[$];
  bit lite_reset_at_edge[$];
  int core_seen_at_lite[$];
  int unsigned lite_edge_cycle[$];
  int unsigned post_count_history[64];
  bit keep_checked = 1'b0;
  int unsigned watchdog_cycles = 400000;
  int unsigned post_valid_blocked = 0;
  int unsigned longest_post_block = 0;

  // samples, a quarter period before each rising edge
  logic s_probe_valid = 1'b0;
  logic s_probe_ready = 1'b0;
  logic s_result_valid = 1'b0;
  logic s_result_ready = 1'b0;
  logic [95:0] s_result_data = '0;
  logic s_post_valid = 1'b0;
  logic s_post_ready = 1'b0;
  logic s_awvalid = 1'b0;
  logic s_wvalid = 1'b0;
  logic s_bready = 1'b0;
  logic s_arvalid = 1'b0;
  logic s_rready = 1'b0;
  logic s_aclk = 1'b0;
  logic s_lite_awready = 1'b0;
  logic s_lite_wready = 1'b0;
  logic s_lite_bvalid = 1'b0;
  logic s_lite_bready = 1'b0;
  logic [1:0] s_lite_bresp = '0;
  logic s_lite_arready = 1'b0;
  logic s_lite_rvalid = 1'b0;
  logic s_lite_rready = 1'b0;
  logic [1:0] s_lite_rresp = '0;
  logic [31:0] s_lite_rdata = '0;

  logic l_bvalid = 1'b0;
  logic l_bready = 1'b0;
  logic l_rvalid = 1'b0;
  logic l_rready = 1'b0;

  bit result_waiting = 1'b0;
  logic [95:0] result_held = '0;
  int unsigned result_first_edge = 0;

  event engine_tick;

  // edge numbers count from one
  initial begin
    rst_at_edge.push_back(1'b0);
    aresetn_at_edge.push_back(1'b0);
    lite_reset_at_edge.push_back(1'b0);
    core_seen_at_lite.push_back(-1);
    lite_edge_cycle.push_back(0);
  end

  // state of a domain in the interval after an edge of its clock: 1 in reset, 0 out, -1 unknown
  function automatic int reset_state(ref bit samples[$], input int unsigned edge_number);
    if (edge_number < RESET_RELEASE_EDGES || edge_number - (RESET_ASSERT_EDGES - 1) >= samples.size()) return -1;
    for (int unsigned sample = edge_number - (RESET_RELEASE_EDGES - 1); sample <= edge_number - (RESET_ASSERT_EDGES - 1); sample++)
      if (!samples[sample]) return 1;
    return 0;
  endfunction

  function automatic int core_reset_state(int unsigned edge_number);
    return reset_state(rst_at_edge, edge_number);
  endfunction

  function automatic int lite_reset_state(int unsigned lite_number);
    return reset_state(lite_reset_at_edge, lite_number);
  endfunction

  // the divider sees a reset input from the third clk edge after it falls through the fourth edge after it rises
  function automatic bit divider_sees(ref bit samples[$], input int unsigned edge_number);
    for (int unsigned sample = edge_number - 4; sample <= edge_number - 2; sample++)
      if (!samples[sample]) return 1'b1;
    return 1'b0;
  endfunction

  // It holds s_axil_aclk at an edge at which it has seen both resets at that edge and at the one before. Edges
  // before the sixth have no sample to judge from.
  function automatic bit divider_holds(int unsigned edge_number);
    if (edge_number < 6) return 1'b0;
    return divider_sees(rst_at_edge, edge_number) && divider_sees(aresetn_at_edge, edge_number)
           && divider_sees(rst_at_edge, edge_number - 1) && divider_sees(aresetn_at_edge, edge_number - 1);
  endfunction

  function automatic int core_seen(int unsigned lite_number);
    if (lite_number < 1 || lite_number >= core_seen_at_lite.size()) return -1;
    return core_seen_at_lite[lite_number];
  endfunction

  function automatic void sample();
    s_probe_valid = probe_valid;
    s_probe_ready = probe_ready;
    s_result_valid = result_valid;
    s_result_ready = result_ready;
    s_result_data = result_data;
    s_post_valid = post_valid;
    s_post_ready = post_ready;
    s_awvalid = m_axi_awvalid;
    s_wvalid = m_axi_wvalid;
    s_bready = m_axi_bready;
    s_arvalid = m_axi_arvalid;
    s_rready = m_axi_rready;
    s_aclk = s_axil_aclk;
    s_lite_awready = s_axil_awready;
    s_lite_wready = s_axil_wready;
    s_lite_bvalid = s_axil_bvalid;
    s_lite_bready = s_axil_bready;
    s_lite_bresp = s_axil_bresp;
    s_lite_arready = s_axil_arready;
    s_lite_rvalid = s_axil_rvalid;
    s_lite_rready = s_axil_rready;
    s_lite_rresp = s_axil_rresp;
    s_lite_rdata = s_axil_rdata;
  endfunction

  function automatic bit lite_outputs_high();
    return s_lite_awready || s_lite_wready || s_lite_bvalid || s_lite_bresp != 2'b00 || s_lite_arready || s_lite_rvalid
           || s_lite_rresp != 2'b00 || s_lite_rdata != 32'h0;
  endfunction

  function automatic void evaluate_lite(int core_state);
    int lite_state;
    int lite_before;
    int seen_state;
    bit new_write_response;
    bit new_read_response;
    lite_edges++;
    lite_edge_cycle.push_back(cycle);
    lite_reset_at_edge.push_back(s_axil_aresetn);
    core_seen_at_lite.push_back(core_state);
    lite_state = lite_reset_state(lite_edges - 1);
    lite_before = lite_reset_state(lite_edges - 2);
    seen_state = core_seen(lite_edges - 1);
    new_write_response = s_lite_bvalid && !(l_bvalid && !l_bready);
    new_read_response = s_lite_rvalid && !(l_rvalid && !l_rready);

    if (lite_state == 1) begin
      if (lite_outputs_high()) fail("an AXI4-Lite output is not low while the AXI4-Lite domain is in reset");
    end else if (lite_state == 0) begin
      if (lite_before == 1 && seen_state == 0 && !(s_lite_awready && s_lite_arready))
        fail("s_axil_awready and s_axil_arready are not high at the first s_axil_aclk edge out of reset");
      if (seen_state == 1 && (s_lite_awready || s_lite_wready || s_lite_arready))
        fail("an AXI4-Lite ready is high while the core is seen in reset");
      if (seen_state == 1 && new_write_response && s_lite_bresp != RESP_SLVERR)
        fail($sformatf("write response %0d while the core is in reset, expected SLVERR", s_lite_bresp));
      if (seen_state == 1 && new_read_response && (s_lite_rresp != RESP_SLVERR || s_lite_rdata != 32'h0))
        fail($sformatf("read response %0d data %h while the core is in reset, expected SLVERR and zero", s_lite_rresp,
                       s_lite_rdata));
    end
    l_bvalid = s_lite_bvalid;
    l_bready = s_lite_bready;
    l_rvalid = s_lite_rvalid;
    l_rready = s_lite_rready;
  endfunction

  function automatic void evaluate();
    int core_state;
    int core_before;
    bit divider_held;
    probe_record probe;
    logic [191:0] post;
    int unsigned seq;

    rst_at_edge.push_back(rst_n);
    aresetn_at_edge.push_back(s_axil_aresetn);
    lite_edge = s_axil_aclk;
    core_state = core_reset_state(cycle - 1);
    core_before = core_reset_state(cycle - 2);

    // Forwarded clock: none at the edge after a divider hold, a rise at the second, then one at every second edge.
    // One reset falling in the cycle in which the other rises gives a hold at a single edge.
    divider_held = divider_holds(cycle);
    if (divider_held) divider_known = 1'b1;
    if (divider_held) clock_running_for = 0;
    else clock_running_for++;
    if (core_state != -1) begin
      if (lite_edge && previous_lite_edge) fail("s_axil_aclk rose at two consecutive clk edges");
      if (s_aclk) fail("s_axil_aclk high in the second half of a clk cycle");
    end
    if (clock_running_for <= 1) clock_restarted = 1'b0;
    if (clock_running_for >= 1 && lite_edge) clock_restarted = 1'b1;
    if (divider_known) begin
      if (divider_held_before && lite_edge) fail("s_axil_aclk rose at the clk edge after a divider hold");
      if (clock_running_for == 2 && !clock_restarted) fail("s_axil_aclk did not rise at the second clk edge after a divider hold");
      if (clock_restarted && !lite_edge && !previous_lite_edge) fail("s_axil_aclk missed a rising edge");
    end
    divider_held_before = divider_held;

    // The clock stands for three edges only while lite_reset is asserted, so nothing may be pending then.
    if (cycle >= 5 && !lite_edge && !previous_lite_edge && !earlier_lite_edge && lite_outputs_high())
      fail("an AXI4-Lite output is not low while s_axil_aclk stands");

    // The AXI4-Lite reset asserts without a clock edge, so its outputs are low from the clk cycle in which
    // s_axil_aresetn falls. Power-on has no fall to count from.
    if (s_axil_aresetn) aresetn_seen_high = 1'b1;
    else if (aresetn_seen_high && lite_outputs_high())
      fail("an AXI4-Lite output is not low in a clk cycle in which s_axil_aresetn is low");

    // outputs while the core is in reset
    if (core_state == 1) begin
      if (s_probe_ready || s_result_valid || s_post_ready || s_awvalid || s_wvalid || s_bready || s_arvalid || s_rready)
        fail($sformatf("valid or ready high in core reset: probe_ready %0d result_valid %0d post_ready %0d awvalid %0d wvalid %0d bready %0d arvalid %0d rready %0d",
                       s_probe_ready, s_result_valid, s_post_ready, s_awvalid, s_wvalid, s_bready, s_arvalid, s_rready));
    end else if (core_state == 0 && core_before == 1) begin
      if (!s_probe_ready || !s_post_ready) fail("probe_ready and post_ready are not high in the first cycle out of core reset");
    end

    // nothing is judged before the core reset has acted
    if (core_state == -1) begin
      result_waiting = 1'b0;
    end else begin
      // probe, ahead of a post at the same edge so that its bound leaves the post out
      if (s_probe_valid && s_probe_ready) begin
        if (!probe_shown || probe_queue.size() == 0) begin
          fail("probe accepted with none offered");
        end else begin
          probe = probe_queue.pop_front();
          probe_shown = 1'b0;
          model.add_probe(probe, cycle);
          last_probe_accept_cycle = cycle;
        end
      end

      if (s_post_valid && s_post_ready) begin
        if (!post_shown || post_queue.size() == 0) begin
          fail("post accepted with none offered");
        end else begin
          post = post_queue.pop_front();
          post_shown = 1'b0;
          seq = model.add_post(post[63:0], post[127:64], post[191:128], cycle);
          last_post_accept_cycle = cycle;
        end
      end
      if (s_post_valid && !s_post_ready) post_valid_blocked++;
      else post_valid_blocked = 0;
      if (post_valid_blocked > longest_post_block) longest_post_block = post_valid_blocked;

      // result
      if (s_result_valid) begin
        if (result_waiting && s_result_data != result_held)
          fail($sformatf("result_data changed from %h to %h before result_ready", result_held, s_result_data));
        if (!result_waiting) result_first_edge = cycle - 1;
        if (s_result_ready) begin
          result_waiting = 1'b0;
          model.take_result(s_result_data, cycle, result_first_edge);
        end else begin
          result_waiting = 1'b1;
          result_held = s_result_data;
        end
      end else begin
        if (result_waiting && core_state == 0) fail("result_valid dropped before result_ready");
        result_waiting = 1'b0;
      end
    end

    // the core reset takes effect at this edge, and what was in flight is gone
    if (core_reset_state(cycle) == 1 && core_state == 0) begin
      model.clear();
      if (trace_enable) $display("TRACE reset cycle=%0d domain=core", cycle);
      result_waiting = 1'b0;
    end

    if (lite_edge) evaluate_lite(core_state);
    earlier_lite_edge = previous_lite_edge;
    previous_lite_edge = lite_edge;
    post_count_history[cycle % 64] = model.post_count();
    if (!keep_checked) model.checked_list.delete();
  endfunction

  function automatic void drive();
    logic [63:0] noise;
    rst_n = rst_n_next;
    if (lite_edge || aresetn_unaligned) s_axil_aresetn = aresetn_next;
    noise = drive_random.next();

    if (!post_shown && post_queue.size() > 0 && !post_hold && !drive_random.chance(post_gap_percent)) post_shown = 1'b1;
    post_valid = post_shown;
    post_data = post_shown ? post_queue[0] : {noise, mix64(noise), ~noise};

    if (!probe_shown && probe_queue.size() > 0 && !probe_hold && !drive_random.chance(probe_gap_percent)) begin
      probe_shown = 1'b1;
      probe_reserved = noise[1:0];
    end
    probe_valid = probe_shown;
    if (probe_shown) probe_header = {probe_reserved, probe_queue[0].tag, probe_queue[0].match};
    else probe_header = {noise[31:0], mix64(noise)};

    result_ready = !result_hold && !drive_random.chance(result_stall_percent);
  endfunction

  // cycle printout for a window of edges, +show_from=N +show_to=M
  int unsigned show_from = 0;
  int unsigned show_to = 0;

  function automatic void show_cycle();
    if (cycle < show_from || cycle > show_to) return;
    $display("edge %0d: rst_n %0d aresetn %0d lite_edge %0d | probe v%0d r%0d post v%0d r%0d result v%0d r%0d %h | aw %0d w %0d b %0d ar %0d r %0d | lite awr %0d wr %0d arr %0d bv %0d rv %0d",
             cycle, rst_n, s_axil_aresetn, s_axil_aclk, s_probe_valid, s_probe_ready, s_post_valid, s_post_ready,
             s_result_valid, s_result_ready, s_result_data, s_awvalid, s_wvalid, s_bready, s_arvalid, s_rready,
             s_lite_awready, s_lite_wready, s_lite_arready, s_lite_bvalid, s_lite_rvalid);
  endfunction

  initial begin : engine
    void'($value$plusargs("show_from=%d", show_from));
    void'($value$plusargs("show_to=%d", show_to));
    forever begin
      @(posedge clk);
      cycle++;
      #(eighth_ns * 1ns);
      show_cycle();
      evaluate();
      if (cycle >= watchdog_cycles) begin
        fail($sformatf("watchdog: the run did not finish within %0d cycles", watchdog_cycles));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
      ->engine_tick;
      @(negedge clk);
      drive();
      #(quarter_ns * 1ns);
      sample();
    end
  end

  // test routines
  string test_name = "";
  int unsigned seed = 1;
  bench_random test_random = new(64'd1);
  int unsigned key_counter = 0;
  int unsigned handle_counter = 0;
  int unsigned tag_counter = 0;

  task automatic tick(int unsigned count = 1);
    repeat (count) @(engine_tick);
  endtask

  task automatic wait_lite_edges(int unsigned count);
    int unsigned target;
    int unsigned guard;
    target = lite_edges + count;
    guard = 0;
    while (lite_edges < target) begin
      tick();
      guard++;
      if (guard > 4 * count + 20) begin
        fail("s_axil_aclk does not run");
        return;
      end
    end
  endtask

  // wait for a clk cycle whose edge was a lite edge, so that a change lands on the falling s_axil_aclk
  task automatic wait_lite_aligned();
    int unsigned guard;
    guard = 0;
    do begin
      tick();
      guard++;
    end while (!lite_edge && guard < 20);
  endtask

  function automatic logic [63:0] fresh_key();
    key_counter++;
    return mix64({16'h4B45, 16'(seed), 32'(key_counter)});
  endfunction

  function automatic logic [63:0] fresh_handle();
    handle_counter++;
    return {16'hA5C3, 16'(seed), 32'(handle_counter)};
  endfunction

  function automatic logic [29:0] fresh_tag();
    tag_counter++;
    return 30'(tag_counter * 7 + 30'h155);
  endfunction

  function automatic logic [63:0] push_post(logic [63:0] match, logic [63:0] ignore = 64'h0);
    logic [63:0] handle;
    handle = fresh_handle();
    post_queue.push_back({handle, ignore, match});
    return handle;
  endfunction

  function automatic probe_record push_probe(logic [63:0] match);
    probe_record probe;
    probe = new;
    probe.tag = fresh_tag();
    probe.match = match;
    probe_queue.push_back(probe);
    return probe;
  endfunction

  function automatic void expect_match(probe_record probe, int unsigned seq);
    probe.expect_given = 1'b1;
    probe.expect_status = RESULT_MATCH;
    probe.expect_handle = model.post_handle[seq];
  endfunction

  function automatic void expect_no_match(probe_record probe);
    probe.expect_given = 1'b1;
    probe.expect_status = RESULT_NO_MATCH;
  endfunction

  function automatic void expect_deferred(probe_record probe, int unsigned cursor);
    probe.expect_given = 1'b1;
    probe.expect_status = RESULT_DEFERRED;
    probe.expect_cursor_given = 1'b1;
    probe.expect_cursor = cursor;
  endfunction

  // a probe for the post of this seq, whose key is unique
  function automatic probe_record probe_seq(int unsigned seq);
    probe_record probe;
    probe = push_probe(model.post_match[seq]);
    expect_match(probe, seq);
    return probe;
  endfunction

  task automatic wait_posts(int unsigned limit = 20000);
    int unsigned waited;
    waited = 0;
    while (post_queue.size() > 0 || post_shown) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d posts not accepted within %0d cycles", post_queue.size(), limit));
        return;
      end
    end
  endtask

  task automatic wait_results(int unsigned limit = 40000);
    int unsigned waited;
    waited = 0;
    while (probe_queue.size() > 0 || probe_shown || model.outstanding() > 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d probes not accepted (offered %0d, probe_ready %0d) and %0d results missing after %0d cycles",
                       probe_queue.size(), probe_shown, s_probe_ready, model.outstanding(), limit));
        return;
      end
    end
  endtask

  task automatic wait_probe(probe_record probe, int unsigned limit = 40000);
    int unsigned waited;
    waited = 0;
    while (!probe.checked) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("no result for probe %h within %0d cycles", probe.tag, limit));
        return;
      end
    end
  endtask

  // settled: posts taken, results in, and the AXI4 master idle for a while after that
  task automatic wait_quiet(int unsigned settle = 64);
    int unsigned waited;
    wait_posts();
    wait_results();
    tick(settle);
    waited = 0;
    while (host_idle_cycles < settle) begin
      tick();
      waited++;
      if (waited > 20000) begin
        fail("the AXI4 master did not go idle");
        return;
      end
    end
  endtask

  // register access
  task automatic lite_wait(lite_op op, int unsigned limit = 4000);
    int unsigned waited;
    waited = 0;
    while (!op.done) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("register access to %h not answered within %0d cycles", op.address, limit));
        return;
      end
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [1:0] expected = RESP_OKAY,
                           logic [3:0] strobe = 4'hF);
    lite_op op;
    op = new;
    op.write = 1'b1;
    op.address = address;
    op.data = data;
    op.strobe = strobe;
    lite_queue.push_back(op);
    lite_wait(op);
    if (op.done && !op.dropped && op.response != expected)
      fail($sformatf("write of %h to %h: response %0d, expected %0d", data, address, op.response, expected));
  endtask

  // a read is answered within four s_axil_aclk cycles of its address, checked where the core is out of reset
  // throughout
  bit check_read_latency = 1'b0;
  bit read_latency_failed = 1'b0;

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = RESP_OKAY);
    lite_op op;
    op = new;
    op.write = 1'b0;
    op.address = address;
    lite_queue.push_back(op);
    lite_wait(op);
    data = op.read_data;
    if (check_read_latency && op.done && !op.dropped && !read_latency_failed
        && op.response_rise_cycle > op.accept_cycle + 8) begin
      fail($sformatf("read of %h: data %0d clk cycles after the address, expected at most four s_axil_aclk cycles",
                     address, op.response_rise_cycle - op.accept_cycle));
      read_latency_failed = 1'b1;
    end
    if (op.done && !op.dropped && op.response != expected)
      fail($sformatf("read of %h: response %0d, expected %0d", address, op.response, expected));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, value, mask));
  endtask

  // a counter read during traffic holds a value that the counter had at most four cycles before the response
  task automatic check_post_count_read();
    lite_op op;
    int unsigned low;
    int unsigned high;
    op = new;
    op.address = REG_POST_COUNT;
    lite_queue.push_back(op);
    lite_wait(op);
    if (op.dropped || !op.done) return;
    if (op.response != RESP_OKAY) begin
      fail($sformatf("POST_COUNT read: response %0d", op.response));
      return;
    end
    low = post_count_history[(op.response_rise_cycle - 5) % 64];
    high = post_count_history[op.response_rise_cycle % 64];
    if (op.read_data < low || op.read_data > high)
      fail($sformatf("POST_COUNT read %0d, while the count was %0d to %0d in the four cycles before the response",
                     op.read_data, low, high));
  endtask

  task automatic set_ring_base(logic [63:0] base);
    reg_write(REG_RING_BASE_LO, base[31:0]);
    reg_write(REG_RING_BASE_HI, base[63:32]);
    ring_base = {base[63:11], 11'h0};
  endtask

  task automatic set_spill(bit enable);
    reg_write(REG_CTRL, {31'h0, enable});
  endtask

  task automatic set_segment_limit(int unsigned limit);
    reg_write(REG_SEGMENT_LIMIT, limit);
    tick(8);
  endtask

  task automatic set_axi_attr(logic [3:0] cache, logic [2:0] prot);
    reg_write(REG_AXI_ATTR, {25'h0, prot, cache});
    axi_cache = cache;
    axi_prot = prot;
  endtask

  // refill has no stated latency, so the count is polled until it settles
  task automatic expect_outside(int unsigned count, int unsigned limit = 3000);
    logic [31:0] data;
    int unsigned start;
    start = cycle;
    do begin
      reg_read(REG_OUTSIDE_COUNT, data);
    end while (data != count && cycle - start < limit);
    if (data != count) fail($sformatf("OUTSIDE_COUNT reads %0d, expected %0d", data, count));
    reg_expect(REG_STATUS, (count != 0) << STATUS_SPILLING, 32'h1 << STATUS_SPILLING);
  endtask

  // result counters are compared in a quiet state only
  task automatic check_counters();
    logic [31:0] data;
    check_post_count_read();
    reg_read(REG_MATCH_COUNT, data);
    if (data != model.match_results) fail($sformatf("MATCH_COUNT reads %0d, expected %0d", data, model.match_results));
    reg_read(REG_NO_MATCH_COUNT, data);
    if (data != model.no_match_results)
      fail($sformatf("NO_MATCH_COUNT reads %0d, expected %0d", data, model.no_match_results));
    reg_read(REG_DEFER_COUNT, data);
    if (data != model.deferred_results)
      fail($sformatf("DEFER_COUNT reads %0d, expected %0d", data, model.deferred_results));
  endtask

  // the record is registered before RESUME_GO, since the result may come before the write response
  task automatic go_resume(probe_record record, logic [1:0] expected = RESP_OKAY);
    lite_op op;
    int unsigned waited;
    op = new;
    op.write = 1'b1;
    op.address = REG_RESUME_GO;
    op.data = 32'h1;
    if (expected == RESP_OKAY) model.add_resume(record);
    lite_queue.push_back(op);
    waited = 0;
    while (!op.taken && !op.done && waited < 4000) begin
      tick();
      waited++;
    end
    if (trace_enable && op.taken && expected == RESP_OKAY)
      $display("TRACE resume cycle=%0d tag=%0h match=%0h cursor=%0d", op.accept_cycle, record.tag, record.match,
               record.cursor);
    lite_wait(op);
    if (op.response != expected) fail($sformatf("RESUME_GO: response %0d, expected %0d", op.response, expected));
    if (expected == RESP_OKAY && op.response != RESP_OKAY) model.refuse_resume(record);
  endtask

  task automatic core_reset(int unsigned hold = 8);
    rst_n_next = 1'b0;
    post_queue.delete();
    post_shown = 1'b0;
    probe_queue.delete();
    probe_shown = 1'b0;
    write_response_plan.delete();
    refill_error_plan.delete();
    stream_error_plan.delete();
    tick(hold);
    rst_n_next = 1'b1;
    tick(RESET_RELEASE_EDGES + 2);
    ring_base = '0;
    axi_cache = 4'h3;
    axi_prot = 3'h0;
  endtask

  task automatic power_on();
    tick(6);
    rst_n_next = 1'b1;
    wait_lite_edges(6);
    wait_lite_aligned();
    aresetn_next = 1'b1;
    wait_lite_edges(RESET_RELEASE_EDGES + 2);
    tick(2);
  endtask

  // The other order of power-on: s_axil_aresetn rises while s_axil_aclk stands, and rst_n three cycles later.
  task automatic power_on_lite_first();
    tick(8);
    aresetn_unaligned = 1'b1;
    aresetn_next = 1'b1;
    tick(3);
    aresetn_unaligned = 1'b0;
    rst_n_next = 1'b1;
    wait_lite_edges(RESET_RELEASE_EDGES + 2);
    tick(2);
  endtask

  // fill with posts of unique keys
  task automatic fill(int unsigned count);
    for (int unsigned index = 0; index < count; index++) void'(push_post(fresh_key()));
    wait_posts(count * 40 + 4000);
  endtask

  // the oldest live posts, in order
  task automatic consume_oldest(int unsigned count, int unsigned in_flight = 3);
    int unsigned targets[$];
    int unsigned seq;
    probe_record probe;
    seq = model.first_live;
    while (targets.size() < count && seq < model.post_count()) begin
      if (model.post_live[seq]) targets.push_back(seq);
      seq++;
    end
    foreach (targets[index]) begin
      while (probe_queue.size() + model.outstanding() >= in_flight) tick();
      probe = probe_seq(targets[index]);
    end
    wait_results();
  endtask

  // the nth oldest live post
  function automatic int unsigned live_seq(int unsigned nth);
    int unsigned seq;
    int unsigned found;
    found = 0;
    for (seq = model.first_live; seq < model.post_count(); seq++) begin
      if (model.post_live[seq]) begin
        if (found == nth) return seq;
        found++;
      end
    end
    return seq;
  endfunction

  // background traffic for the reset runs
  bit traffic_on = 1'b0;

  task automatic background_traffic(int unsigned post_percent, int unsigned probe_percent);
    int unsigned span;
    int unsigned seq;
    while (traffic_on) begin
      if (post_queue.size() < 4 && test_random.chance(post_percent)) void'(push_post(fresh_key()));
      if (probe_queue.size() < 2 && test_random.chance(probe_percent)) begin
        span = model.post_count() - model.first_live;
        seq = model.first_live + test_random.below(span > 600 ? 600 : span);
        if (span > 0 && !test_random.chance(10)) void'(push_probe(model.post_match[seq]));
        else void'(push_probe(fresh_key()));
      end
      tick();
    end
  endtask

  // the expected outcome of a resume: a seq, or NONE for NO_MATCH
  localparam int NONE = -1;

  // register traffic beside the core traffic
  bit lite_traffic_on = 1'b0;
  bit lite_traffic_running = 1'b0;

  task automatic lite_traffic(int unsigned gap_low, int unsigned gap_high);
    logic [63:0] value;
    lite_traffic_running = 1'b1;
    while (lite_traffic_on) begin
      check_post_count_read();
      value = test_random.next();
      reg_write(REG_RESUME_CURSOR, value[31:0]);
      tick(test_random.between(gap_low, gap_high));
    end
    lite_traffic_running = 1'b0;
  endtask

  task automatic stop_lite_traffic();
    lite_traffic_on = 1'b0;
    while (lite_traffic_running) tick();
  endtask

  // a post and a probe offered together, so that both are taken at one edge
  task automatic same_edge(logic [63:0] post_key, logic [63:0] probe_key, output probe_record probe,
                           output int unsigned seq);
    wait_posts();
    wait_results();
    tick(2);
    void'(push_post(post_key));
    probe = push_probe(probe_key);
    expect_no_match(probe);
    wait_posts();
    wait_results();
    seq = model.post_count() - 1;
    if (probe.accept_cycle != last_post_accept_cycle)
      fail($sformatf("post and probe taken at edges %0d and %0d, not at one edge", last_post_accept_cycle,
                     probe.accept_cycle));
  endtask

  task automatic fill_to_lane(int unsigned lane);
    while ((model.post_count() + post_queue.size()) % LANES != lane) void'(push_post(fresh_key()));
    wait_posts();
  endtask

  task automatic test_basic();
    logic [63:0] keys[20];
    logic [63:0] key;
    logic [63:0] key_a;
    logic [63:0] key_c;
    logic [63:0] key_d;
    logic [63:0] key_f;
    logic [63:0] stale;
    int unsigned first;
    int unsigned seq;
    int unsigned stale_seq;
    int unsigned lanes[5];
    probe_record probe;
    probe_record other;

    // the first posts after reset, head and tail one row, with whatever the lanes held before
    same_edge(fresh_key(), 64'h0, probe, seq);
    same_edge(fresh_key(), 64'hFFFF_FFFF_FFFF_FFFF, probe, seq);
    same_edge(fresh_key(), fresh_key(), probe, seq);

    // ordinary matching
    first = model.post_count();
    foreach (keys[index]) begin
      keys[index] = fresh_key();
      void'(push_post(keys[index]));
    end
    wait_posts();
    probe = push_probe(keys[5]);
    expect_match(probe, first + 5);
    probe = push_probe(keys[0]);
    expect_match(probe, first);
    probe = push_probe(keys[19]);
    expect_match(probe, first + 19);
    probe = push_probe(keys[5]);
    expect_no_match(probe);
    probe = push_probe(fresh_key());
    expect_no_match(probe);
    wait_results();

    // wildcards
    first = model.post_count();
    key_a = fresh_key();
    key_c = fresh_key();
    key_d = fresh_key();
    key_f = fresh_key();
    void'(push_post(key_a, 64'h0000_0000_0000_FFFF));
    void'(push_post(key_c));
    void'(push_post(key_c));
    void'(push_post(key_d ^ 64'h5A5A_5A5A_0000_0000, 64'hFFFF_FFFF_0000_0000));
    void'(push_post(key_d));
    void'(push_post(key_f));
    wait_posts();
    probe = push_probe(key_a ^ 64'h1234);
    expect_match(probe, first);
    probe = push_probe(key_c);
    expect_match(probe, first + 1);
    probe = push_probe(key_c);
    expect_match(probe, first + 2);
    probe = push_probe(key_c);
    expect_no_match(probe);
    probe = push_probe(key_d);
    expect_match(probe, first + 3);
    probe = push_probe(key_d);
    expect_match(probe, first + 4);
    probe = push_probe(key_f ^ 64'h8000_0000_0000_0000);
    expect_no_match(probe);
    probe = push_probe(key_a);
    expect_no_match(probe);
    wait_results();

    first = model.post_count();
    key = fresh_key();
    void'(push_post(key));
    void'(push_post(fresh_key(), 64'hFFFF_FFFF_FFFF_FFFF));
    wait_posts();
    probe = push_probe(key);
    expect_match(probe, first);
    probe = push_probe(fresh_key());
    expect_match(probe, first + 1);
    probe = push_probe(fresh_key());
    expect_no_match(probe);
    wait_results();

    // a post and a probe at one edge, into the tail row
    lanes = '{3, 0, 7, 1, 4};
    foreach (lanes[index]) begin
      fill_to_lane(lanes[index]);
      key = fresh_key();
      same_edge(key, key, probe, seq);
      probe = push_probe(key);
      expect_match(probe, seq);
      wait_results();
    end

    // the same, with the key of a consumed post still in that lane of the row before
    lanes = '{2, 6, 0, 5, 1};
    foreach (lanes[index]) begin
      fill_to_lane(lanes[index]);
      stale = fresh_key();
      void'(push_post(stale));
      wait_posts();
      stale_seq = model.post_count() - 1;
      fill_to_lane(lanes[index]);
      probe = push_probe(stale);
      expect_match(probe, stale_seq);
      wait_results();
      key = (index < 3) ? fresh_key() : stale;
      same_edge(key, stale, probe, seq);
      probe = push_probe(key);
      expect_match(probe, seq);
      wait_results();
    end

    // two probes in flight on one post
    for (int index = 0; index < 90; index++) void'(push_post(fresh_key()));
    key = fresh_key();
    void'(push_post(key));
    for (int index = 0; index < 10; index++) void'(push_post(fresh_key()));
    wait_posts();
    seq = model.post_count() - 11;
    probe = push_probe(key);
    other = push_probe(key);
    expect_match(probe, seq);
    expect_no_match(other);
    wait_results();
    if (other.accept_cycle > probe.first_valid_cycle) fail("the two probes on one post were not in flight together");

    key = fresh_key();
    first = model.post_count();
    void'(push_post(key));
    for (int index = 0; index < 40; index++) void'(push_post(fresh_key()));
    void'(push_post(key));
    wait_posts();
    probe = push_probe(key);
    other = push_probe(key);
    expect_match(probe, first);
    expect_match(other, first + 41);
    wait_results();

    key = fresh_key();
    void'(push_post(key));
    wait_posts();
    probe = push_probe(key);
    other = push_probe(key);
    expect_match(probe, model.post_count() - 1);
    expect_no_match(other);
    wait_results();

    // results leave out of order and are told apart by tag
    for (int index = 0; index < 300; index++) void'(push_post(fresh_key()));
    key = fresh_key();
    void'(push_post(key));
    for (int index = 0; index < 20; index++) void'(push_post(fresh_key()));
    wait_posts();
    probe = push_probe(key);
    expect_match(probe, model.post_count() - 21);
    other = probe_seq(live_seq(0));
    wait_results();
    if (other.result_cycle < probe.result_cycle) note("the head probe's result left before the deep probe's");
    else note("results left in acceptance order");

    // posts arrive while a probe walks, so that full tail rows go to the key banks between its reads
    first = model.post_count();
    probe = probe_seq(live_seq(300));
    for (int index = 0; index < 3 * LANES; index++) void'(push_post(fresh_key()));
    wait_posts();
    wait_results();
    for (int unsigned seq = first; seq < first + 3 * LANES; seq++) probe = probe_seq(seq);
    wait_results();

    // rows appended while a probe walks are not searched by it, even when they hold its key
    key = fresh_key();
    first = model.post_count();
    probe = push_probe(key);
    expect_no_match(probe);
    while (!probe.accepted) tick();
    for (int index = 0; index < 3 * LANES; index++) void'(push_post(key));
    wait_posts();
    wait_results();
    for (int unsigned seq = first; seq < first + 3 * LANES; seq++) begin
      probe = push_probe(key);
      expect_match(probe, seq);
    end
    wait_results();

    // a trailer whose recorded tail row is emptied and unlinked ahead of it stops at the rows appended after it
    for (int round = 0; round < 8; round++) begin
      fill_to_lane(0);
      first = model.post_count();
      fill(LANES);
      for (int unsigned seq = first; seq < first + LANES; seq++) probe = probe_seq(seq);
      wait_results();
      key = fresh_key();
      probe = push_probe(fresh_key());
      expect_no_match(probe);
      while (!probe.accepted) tick();
      tick(6 + 2 * round);
      other = push_probe(key);
      expect_no_match(other);
      while (!other.accepted) tick();
      for (int index = 0; index < 2 * LANES; index++) void'(push_post(key));
      wait_posts();
      wait_results();
      for (int unsigned seq = first + LANES; seq < first + 3 * LANES; seq++) begin
        probe = push_probe(key);
        expect_match(probe, seq);
      end
      wait_results();
    end

    // results of probes in the head row while posts are written
    for (int offset = 0; offset < LANES; offset++) begin
      for (int index = 0; index < 10; index++) void'(push_post(fresh_key()));
      tick(offset);
      probe = probe_seq(live_seq(0));
      other = probe_seq(live_seq(1));
      wait_posts();
      wait_results();
    end

    // resumes with nothing outside the window: the whole window is searched whatever the cursor
    seq = live_seq(5);
    resume_expect(model.post_match[seq], model.post_count(), seq, probe);
    wait_results();
    seq = live_seq(0);
    resume_expect(model.post_match[seq], 0, seq, probe);
    wait_results();
    resume_expect(fresh_key(), 0, NONE, probe);
    wait_results();

    wait_quiet();
    check_counters();
    expect_outside(0);
  endtask

  task automatic test_window();
    probe_record probe;
    int unsigned middle_rows[7];
    int unsigned reused;
    int unsigned target;
    int unsigned issued;
    int unsigned stalled;
    int unsigned taken;

    // every row in turn is the tail when the next one is linked, and is walked past to reach that next row
    for (int unsigned row = 0; row < WINDOW_ENTRIES / LANES; row++) begin
      fill(LANES);
      if (row > 0) probe = probe_seq(row * LANES);
      wait_results();
    end

    // full, with spilling disabled
    void'(push_post(fresh_key()));
    for (int index = 0; index < 200; index++) begin
      tick();
      if (s_post_ready) begin
        fail("post_ready high with the window full and spilling disabled");
        break;
      end
    end
    expect_outside(0);

    // a match only in the last row
    probe = probe_seq(WINDOW_ENTRIES - 1);
    wait_probe(probe);
    $display("FIGURE full_window_scan_cycles %0d", probe.first_valid_cycle - probe.accept_cycle);
    probe = push_probe(fresh_key());
    expect_no_match(probe);
    wait_probe(probe);
    note($sformatf("a probe with no match returned %0d cycles after acceptance", probe.first_valid_cycle - probe.accept_cycle));
    probe = probe_seq(WINDOW_ENTRIES - 2);
    probe = probe_seq(WINDOW_ENTRIES - 3);
    wait_results();
    probe = push_probe(fresh_key());
    expect_no_match(probe);
    probe = push_probe(fresh_key());
    expect_no_match(probe);
    wait_results();
    if (post_queue.size() != 1) fail("a post was taken with the window full and spilling disabled");

    // Rows emptied in the middle leave the list when a probe walks over them. Row r holds seq 8r to 8r+7 here, and
    // the emptied rows are taken again lowest first, so that the list runs 81, 100 to 103, 141, 160 after row 255.
    middle_rows = '{81, 100, 101, 102, 103, 141, 160};
    foreach (middle_rows[index])
      for (int unsigned seq = middle_rows[index] * LANES; seq < (middle_rows[index] + 1) * LANES; seq++)
        if (model.post_live[seq]) void'(probe_seq(seq));
    wait_results();
    probe = probe_seq(1001);
    wait_results();
    probe = probe_seq(1801);
    wait_results();
    for (int index = 0; index < 7 * LANES - 1; index++) void'(push_post(fresh_key()));
    wait_posts(3000);
    reused = model.post_count() - 7 * LANES;
    void'(push_post(fresh_key()));
    for (int index = 0; index < 200; index++) begin
      tick();
      if (s_post_ready) begin
        fail("the window took more posts than the emptied rows hold");
        break;
      end
    end
    probe = probe_seq(799);
    probe = probe_seq(833);
    wait_results();
    for (int index = 1; index < 7; index++) probe = probe_seq(reused + LANES * index + index);
    wait_results();

    // a long-lived post at the head while everything behind it turns over
    target = 1;
    issued = 0;
    stalled = 0;
    taken = model.post_count();
    while (issued < 2300 || post_queue.size() > 0 || post_shown) begin
      while (target < model.post_count() && !model.post_live[target]) target++;
      if (probe_queue.size() + model.outstanding() < 4 && target < model.post_count()) begin
        probe = probe_seq(target);
        target++;
        issued++;
        if (issued <= 2300) void'(push_post(fresh_key()));
      end
      tick();
      if (model.post_count() != taken || !(post_queue.size() > 0 || post_shown)) stalled = 0;
      else stalled++;
      taken = model.post_count();
      if (stalled > 2000) begin
        fail("no post taken for 2,000 cycles behind a long-lived post at the head of the window");
        break;
      end
    end
    wait_quiet();
    expect_outside(0);
    probe = probe_seq(0);
    wait_results();
    check_counters();

    // with everything consumed, the window holds exactly 2,048 posts again. The tail row is filled up first,
    // because its allocated lanes come back only with the row.
    consume_oldest(100000, 4);
    fill_to_lane(0);
    consume_oldest(LANES);
    fill(LANES);
    probe = push_probe(fresh_key());
    expect_no_match(probe);
    wait_results();
    fill(WINDOW_ENTRIES - LANES);
    void'(push_post(fresh_key()));
    for (int index = 0; index < 200; index++) begin
      tick();
      if (s_post_ready) begin
        fail("the window took a post beyond 2,048");
        break;
      end
    end
    post_queue.delete();
    post_shown = 1'b0;
    expect_outside(0);

    // rows unlinked while a trailer on the first context is still behind them
    unlink_ahead_of_trailer(53, 1'b0, 1'b0);
    unlink_ahead_of_trailer(154, 1'b1, 1'b0);
    unlink_ahead_of_trailer(203, 1'b1, 1'b1);
    unlink_ahead_of_trailer(242, 1'b1, 1'b0);

    emptied_only_row();
    partly_seen_tail();
  endtask

  // After a core reset, row r holds seq 8r to 8r+7. Rows 0 to last are filled, and the last is emptied while it is
  // the tail. A probe for the head row takes the first context, a probe with no match takes the second and leads
  // once the first is done, and a trailer on the first context follows a few rows behind. The leader unlinks the
  // emptied row ahead of the trailer. Without at_tail, a row is appended before the trailer arrives, and the
  // trailer must walk past the unlinked row to its match there. With at_tail, posts of the trailer's key are
  // appended after it arrives, at its own edge if at_post_edge, and it must see none of them.
  task automatic unlink_ahead_of_trailer(int unsigned last, bit at_tail, bit at_post_edge);
    probe_record head_probe;
    probe_record leader_probe;
    probe_record trailer;
    probe_record probe;
    logic [63:0] key;
    int unsigned first;
    core_reset();
    fill((last + 1) * LANES);
    for (int unsigned seq = last * LANES; seq < (last + 1) * LANES; seq++) probe = probe_seq(seq);
    wait_results();
    if (!at_tail) fill(LANES);

    head_probe = probe_seq(0);
    leader_probe = push_probe(fresh_key());
    expect_no_match(leader_probe);
    wait_probe(head_probe);
    if (!leader_probe.accepted || leader_probe.accept_cycle > head_probe.first_valid_cycle)
      fail("the leading probe was not taken while the head probe was in flight");
    tick(6);

    if (!at_tail) begin
      trailer = probe_seq((last + 1) * LANES + 3);
      wait_results();
      return;
    end
    key = fresh_key();
    first = model.post_count();
    trailer = push_probe(key);
    expect_no_match(trailer);
    if (at_post_edge) void'(push_post(key));
    while (!trailer.accepted) tick();
    if (!at_post_edge) void'(push_post(key));
    wait_posts();
    if (at_post_edge && last_post_accept_cycle != trailer.accept_cycle)
      fail($sformatf("post and trailer taken at edges %0d and %0d, not at one edge", last_post_accept_cycle,
                     trailer.accept_cycle));
    for (int index = 1; index < LANES; index++) void'(push_post(key));
    wait_posts();
    wait_results();
    for (int unsigned seq = first; seq < first + LANES; seq++) begin
      probe = push_probe(key);
      expect_match(probe, seq);
    end
    wait_results();
  endtask

  // The only row of the list is filled and emptied while it is the tail. Posts after that must again fill the
  // whole window, the emptied row included, with no probe in between.
  task automatic emptied_only_row();
    int unsigned first;
    probe_record probe;
    core_reset();
    fill(LANES);
    consume_oldest(LANES);
    first = model.post_count();
    for (int index = 0; index <= WINDOW_ENTRIES; index++) void'(push_post(fresh_key()));
    for (int index = 0; index < 4000 && model.post_count() < first + WINDOW_ENTRIES; index++) tick();
    tick(200);
    if (model.post_count() != first + WINDOW_ENTRIES)
      fail($sformatf("the window took %0d posts after its only row was emptied, expected %0d",
                     model.post_count() - first, WINDOW_ENTRIES));
    post_queue.delete();
    post_shown = 1'b0;
    probe = probe_seq(first);
    probe = probe_seq(model.post_count() - 1);
    wait_results();
  endtask

  // After a core reset, the only row of the list has five lanes posted and consumed when a probe with no match is
  // taken, so the probe sees five of its lanes. The last three lanes are posted back to back from delay edges after
  // the probe. With a delay of 1 the row is full, and none of its lanes was set when the probe read them, in the
  // cycle in which the probe's select of the row ends; delays of 2 to 4 fill it after that cycle. A row that the
  // probe has not seen whole stays as it is: the three posts keep their lanes and are matched by the probes that
  // follow.
  task automatic partly_seen_tail();
    probe_record seen;
    probe_record probe;
    int unsigned first;
    for (int unsigned delay = 1; delay <= 4; delay++) begin
      core_reset();
      fill(LANES - 3);
      consume_oldest(LANES - 3);
      tick(4);
      first = model.post_count();
      post_hold = 1'b1;
      for (int index = 0; index < 3; index++) void'(push_post(fresh_key()));
      seen = push_probe(fresh_key());
      expect_no_match(seen);
      while (!seen.accepted) tick();
      // the posts are offered from the drive that follows this tick and taken at the edge after it
      tick(delay - 1);
      post_hold = 1'b0;
      wait_posts();
      if (last_post_accept_cycle != seen.accept_cycle + delay + 2)
        fail($sformatf("the last of three posts taken %0d edges after the probe, expected %0d",
                       last_post_accept_cycle - seen.accept_cycle, delay + 2));
      wait_results();
      for (int unsigned seq = first; seq < first + 3; seq++) probe = probe_seq(seq);
      wait_results();
    end
  endtask

  // one post outside, consumed there by a stream, so that its refill row is dropped and must stay free
  // every round's outside post has the same key, so that one consumed earlier and brought back would be matched first
  task automatic leak_rounds(int unsigned rounds);
    int unsigned outside_seq;
    int unsigned polls;
    int unsigned heads[LANES];
    logic [31:0] data;
    logic [63:0] key;
    probe_record probe;
    key = fresh_key();
    for (int unsigned round = 0; round < rounds; round++) begin
      void'(push_post(key));
      wait_posts();
      outside_seq = model.post_count() - 1;
      reg_expect(REG_OUTSIDE_COUNT, 1);
      foreach (heads[nth]) heads[nth] = live_seq(nth);
      foreach (heads[nth]) probe = probe_seq(heads[nth]);
      wait_results();
      probe = probe_seq(outside_seq);
      wait_results();
      polls = 0;
      do begin
        reg_read(REG_STATUS, data);
        polls++;
      end while (data[STATUS_SPILLING] && polls < 20);
      if (data[STATUS_SPILLING]) begin
        fail($sformatf("round %0d: spilling did not end once the only post outside was consumed", round));
        return;
      end
      for (int index = 0; index < LANES; index++) void'(push_post(fresh_key()));
      wait_posts();
    end
    expect_outside(0);
  endtask

  // a whole refill row consumed outside
  task automatic dead_rows(int unsigned rounds);
    int unsigned first;
    int unsigned heads[LANES];
    logic [63:0] key;
    probe_record probe;
    for (int unsigned round = 0; round < rounds; round++) begin
      first = model.post_count();
      key = fresh_key();
      for (int index = 0; index < 2 * LANES; index++) void'(push_post(key));
      wait_posts();
      for (int unsigned seq = first; seq < first + LANES; seq++) begin
        probe = push_probe(key);
        expect_match(probe, seq);
      end
      wait_results();
      foreach (heads[nth]) heads[nth] = live_seq(nth);
      foreach (heads[nth]) probe = probe_seq(heads[nth]);
      wait_results();
      probe = push_probe(fresh_key());
      expect_no_match(probe);
      wait_quiet();
      expect_outside(0);
      probe = push_probe(key);
      expect_match(probe, first + LANES);
      wait_results();
    end
  endtask

  // both staging memories wait for a write response (or for AWREADY): posts stop, streams and refill read staging,
  // and a refilled staging memory is freed only once its write is over
  task automatic held_write_responses(int unsigned outside, bit hold_address);
    int unsigned first;
    int unsigned room;
    probe_record probe;
    host_write_response_hold = !hold_address;
    host_awready_hold = hold_address;
    first = model.post_count();
    room = STAGING_ENTRIES - outside;
    for (int index = 0; index < room + 12; index++) void'(push_post(fresh_key()));
    for (int index = 0; index < 4000 && model.post_count() < first + room; index++) tick();
    tick(200);
    if (model.post_count() != first + room)
      fail($sformatf("%0d posts taken with both staging memories waiting for their writes, expected %0d",
                     model.post_count() - first, room));
    probe = probe_seq(first + 100);
    wait_results();
    consume_oldest(STAGING_ENTRIES);
    expect_outside(0);
    tick(200);
    if (model.post_count() != first + room) fail("a post was taken before the writes of the refilled staging memories ended");
    host_write_response_hold = 1'b0;
    host_awready_hold = 1'b0;
    wait_posts();
    probe = probe_seq(first + room + 5);
    wait_results();
    consume_oldest(2 * LANES);
    wait_quiet();
    expect_outside(0);
  endtask

  // The full segment is refilled from staging while its write waits for its response, and the partial one in the
  // other staging memory is refilled to the last post outside. Both are freed then, the full one at its write
  // response whatever that is, so an error there is not retried.
  task automatic refilled_during_write();
    int unsigned failures_before;
    int unsigned bursts_before;
    int unsigned outside;
    logic [31:0] data;
    reg_read(REG_OUTSIDE_COUNT, data);
    outside = SEGMENT_ENTRIES + 10;
    host_write_response_hold = 1'b1;
    write_response_plan = '{RESP_SLVERR};
    failures_before = host_write_failures;
    bursts_before = host_write_bursts;
    fill(outside - data);
    tick(300);
    expect_outside(outside);
    consume_oldest(outside + 2 * LANES);
    expect_outside(0);
    host_write_response_hold = 1'b0;
    wait_quiet();
    write_response_plan.delete();
    host.forget_failed_writes();
    if (host_write_failures != failures_before + 1 || host_write_bursts != bursts_before)
      fail($sformatf("%0d failed and %0d good segment writes after a refilled segment's write failed, expected 1 and 0",
                     host_write_failures - failures_before, host_write_bursts - bursts_before));
    reg_expect(REG_STATUS, 32'h0, 32'h1 << STATUS_WRITE_ERROR);
  endtask

  // posts one at a time until one goes outside
  task automatic top_up_window();
    logic [31:0] data;
    for (int index = 0; index <= WINDOW_ENTRIES; index++) begin
      void'(push_post(fresh_key()));
      wait_posts();
      tick(8);
      reg_read(REG_OUTSIDE_COUNT, data);
      if (data != 0) break;
    end
    if (data != 1) fail($sformatf("OUTSIDE_COUNT %0d after topping up the window", data));
  endtask

  // The last eight posts outside fill the end of a segment in host memory and are consumed there by streams. A
  // row empties and its refill waits for the read, while a second row empties, so that a free row is ready when
  // the refill row is dropped. No refill may start after that drop, since nothing is outside, and the nine
  // posts that follow must all go into the window and match.
  task automatic refill_after_dropped_row();
    int unsigned first;
    int unsigned last_out;
    probe_record probe;
    core_reset();
    set_ring_base(64'h0000_0012_3456_0800);
    set_segment_limit(32);
    set_spill(1'b1);
    fill(WINDOW_ENTRIES + SEGMENT_ENTRIES);
    wait_quiet();
    expect_outside(SEGMENT_ENTRIES);
    last_out = model.post_count() - LANES;
    consume_oldest(SEGMENT_ENTRIES - LANES);
    expect_outside(LANES);
    for (int unsigned seq = last_out; seq < last_out + LANES; seq++) probe = probe_seq(seq);
    wait_results();

    host_arready_stall = 100;
    consume_oldest(LANES);
    consume_oldest(LANES);
    host_arready_stall = 0;
    expect_outside(0);

    first = model.post_count();
    fill(LANES + 1);
    expect_outside(0);
    for (int unsigned seq = first; seq <= first + LANES; seq++) probe = probe_seq(seq);
    wait_results();
  endtask

  // The head row is consumed with one post outside, and twelve posts are offered a few cycles after the last probe,
  // around the claim of the refill that takes that post. The refill is the last one: every post outside is in it,
  // the posts wait for its commit, seven fill its row and five go outside.
  task automatic posts_around_final_refill();
    int unsigned heads[LANES];
    probe_record probe;
    core_reset();
    set_spill(1'b1);
    fill(WINDOW_ENTRIES + 1);
    expect_outside(1);
    for (int unsigned offset = 0; offset < 8; offset++) begin
      foreach (heads[nth]) heads[nth] = live_seq(nth);
      foreach (heads[nth]) probe = probe_seq(heads[nth]);
      while (!probe.accepted) tick();
      tick(offset);
      for (int index = 0; index < 12; index++) void'(push_post(fresh_key()));
      wait_posts();
      wait_results();
      expect_outside(5);

      // the five are refilled into a row with three free lanes, and one more post goes outside
      foreach (heads[nth]) heads[nth] = live_seq(nth);
      foreach (heads[nth]) probe = probe_seq(heads[nth]);
      wait_results();
      expect_outside(0);
      fill(4);
      expect_outside(1);
    end
    probe = probe_seq(model.post_count() - 1);
    probe = probe_seq(model.post_count() - 2);
    wait_results();
  endtask

  // Slot 0 is written from staging memory 0, and its response is held while the slot is refilled from staging.
  // The ring then comes round to slot 0 again, which must not be written anew before that response: the old
  // segment would land over the new one.
  task automatic slot_reuse_during_write();
    int unsigned first;
    probe_record probe;
    core_reset();
    set_spill(1'b1);
    set_segment_limit(SEGMENT_SLOTS);
    host_write_delay_min = 5;
    host_write_delay_max = 60;
    host_write_reorder = 1'b1;
    host_write_id_hold = 2'b01;
    fill(WINDOW_ENTRIES + SEGMENT_ENTRIES);
    tick(300);
    consume_oldest(SEGMENT_ENTRIES);
    expect_outside(0);

    first = model.post_count();
    for (int index = 0; index < SEGMENT_SLOTS * SEGMENT_ENTRIES; index++) void'(push_post(fresh_key()));
    for (int index = 0; index < 20000 && model.post_count() < first + (SEGMENT_SLOTS - 1) * SEGMENT_ENTRIES; index++)
      tick();
    tick(400);
    if (model.post_count() != first + (SEGMENT_SLOTS - 1) * SEGMENT_ENTRIES || s_post_ready)
      fail($sformatf("%0d posts taken and post_ready %0d while slot 0 waits for the response to its earlier write, expected %0d and 0",
                     model.post_count() - first, s_post_ready, (SEGMENT_SLOTS - 1) * SEGMENT_ENTRIES));
    host_write_id_hold = 2'b00;
    wait_posts();
    wait_quiet();
    probe = probe_seq(first + (SEGMENT_SLOTS - 1) * SEGMENT_ENTRIES + 5);
    probe = probe_seq(first);
    wait_results();
    wait_quiet();
    expect_outside(SEGMENT_SLOTS * SEGMENT_ENTRIES);
  endtask

  task automatic test_spill();
    probe_record probe;
    probe_record stream;
    int unsigned first_out;
    int unsigned outside;
    int unsigned base;
    logic [63:0] key;
    logic [31:0] data;

    set_ring_base(64'h0000_0012_3456_0800);
    set_segment_limit(32);
    set_spill(1'b1);
    host_write_delay_min = 5;
    host_write_delay_max = 60;
    host_write_reorder = 1'b1;
    fill(WINDOW_ENTRIES);

    leak_rounds(260);
    dead_rows(2);
    held_write_responses(0, 1'b0);
    top_up_window();
    held_write_responses(1, 1'b0);
    top_up_window();
    held_write_responses(1, 1'b1);
    top_up_window();
    refilled_during_write();
    top_up_window();
    held_write_responses(1, 1'b0);
    top_up_window();

    // slow write responses, so that reads of unanswered slots must come from staging
    host_write_delay_min = 300;
    host_write_delay_max = 900;
    first_out = model.post_count() - 1;
    fill(299);
    stream = probe_seq(first_out + 70);
    probe = probe_seq(first_out + 299);
    wait_results();
    wait_quiet();
    expect_outside(300);
    host_write_delay_min = 5;
    host_write_delay_max = 60;
    probe = probe_seq(first_out + 140);
    wait_results();

    // rows empty and are refilled in order, the last refill a partial row
    consume_oldest(40 * LANES);
    wait_quiet(100);
    expect_outside(0);
    probe = push_probe(model.post_match[first_out + 70]);
    expect_no_match(probe);
    probe = push_probe(model.post_match[first_out + 140]);
    expect_no_match(probe);
    wait_results();
    for (int index = 0; index < 12; index++) void'(push_post(fresh_key()));
    wait_posts();
    expect_outside(0);
    for (int unsigned seq = first_out + 296; seq < first_out + 299; seq++) probe = probe_seq(seq);
    for (int unsigned seq = first_out + 300; seq < first_out + 312; seq++) probe = probe_seq(seq);
    wait_results();

    // posts that arrive while a probe streams go behind the last post outside
    fill(400);
    wait_quiet();
    reg_read(REG_OUTSIDE_COUNT, data);
    outside = data;
    if (outside < 2 * SEGMENT_ENTRIES) fail($sformatf("only %0d posts went outside", outside));
    stream = probe_seq(model.post_count() - 1);
    while (!stream.accepted) tick();
    tick(300);
    if (stream.checked) fail("the probe finished its stream before the posts arrived");
    key = fresh_key();
    base = model.post_count() + post_queue.size();
    for (int index = 0; index < LANES; index++) begin
      if (index == 3) void'(push_post(fresh_key(), 64'hFFFF_FFFF_FFFF_FFFF));
      else void'(push_post(key));
    end
    wait_posts();
    wait_results();
    expect_outside(outside + LANES);
    for (int unsigned seq = base; seq < base + LANES; seq++) begin
      probe = push_probe(key);
      expect_match(probe, seq);
    end
    wait_results();
    wait_quiet();
    check_counters();

    refill_after_dropped_row();
    posts_around_final_refill();
    slot_reuse_during_write();
    check_counters();
  endtask


  task automatic resume_expect(logic [63:0] match, int unsigned cursor, int expected_seq, output probe_record record);
    lite_op op;
    record = new;
    record.tag = fresh_tag();
    record.match = match;
    record.cursor = cursor;
    record.expect_given = 1'b1;
    if (expected_seq == NONE) begin
      record.expect_status = RESULT_NO_MATCH;
    end else begin
      record.expect_status = RESULT_MATCH;
      record.expect_handle = model.post_handle[expected_seq];
    end
    reg_write(REG_RESUME_MATCH_LO, match[31:0]);
    reg_write(REG_RESUME_MATCH_HI, match[63:32]);
    reg_write(REG_RESUME_TAG, {2'b00, record.tag});
    reg_write(REG_RESUME_CURSOR, cursor);
    go_resume(record);
  endtask

  task automatic test_defer();
    logic [63:0] consumed_keys[7];
    logic [63:0] key_d;
    logic [63:0] key_e;
    logic [63:0] key_f;
    logic [63:0] key_g;
    logic [63:0] key_h;
    logic [63:0] key_j;
    logic [63:0] key_k;
    logic [63:0] key;
    probe_record probe;
    probe_record other;
    probe_record record;
    probe_record refused;
    logic [31:0] data;

    set_ring_base(64'h0000_0003_0000_0000);
    set_spill(1'b1);
    set_segment_limit(1);
    host_write_delay_min = 5;
    host_write_delay_max = 40;
    key_d = fresh_key();
    key_e = fresh_key();
    key_f = fresh_key();
    key_g = fresh_key();
    key_h = fresh_key();
    key_j = fresh_key();
    key_k = fresh_key();

    // slots 0 to 2 full, slot 3 still in staging
    for (int seq = 0; seq < 2248; seq++) begin
      case (seq)
        100, 2230: key = key_g;
        2053, 2140: key = key_f;
        2090: key = key_e;
        2198: key = key_d;
        2244: key = key_h;
        1500: key = key_k;
        default: key = fresh_key();
      endcase
      void'(push_post(key));
    end
    wait_posts();
    wait_quiet();
    expect_outside(200);
    consumed_keys = '{key_d, key_e, key_f, key_g, key_h, key_j, model.post_match[2150]};

    probe = push_probe(key_d);
    expect_deferred(probe, 2112);
    wait_results();
    probe = probe_seq(2090);
    wait_results();
    set_segment_limit(2);
    probe = push_probe(key_d);
    expect_deferred(probe, 2176);
    wait_results();
    set_segment_limit(3);
    probe = push_probe(key_d);
    expect_match(probe, 2198);
    probe = push_probe(key_h);
    expect_deferred(probe, 2240);
    wait_results();
    set_segment_limit(4);
    probe = push_probe(key_h);
    expect_match(probe, 2244);
    wait_results();

    // resumes, with no post arriving meanwhile
    resume_expect(key_f, 2112, 2140, record);
    wait_results();
    resume_expect(key_g, 2200, 100, record);
    wait_results();
    resume_expect(fresh_key(), 2112, NONE, record);
    wait_results();
    resume_expect(key_f, 2048, 2053, record);
    wait_results();
    resume_expect(key_d, 2048, NONE, record);
    wait_results();

    // a cursor inside a segment skips the older entries of that segment, and the entry at the cursor is searched
    resume_expect(model.post_match[2180], 2190, NONE, record);
    wait_results();
    resume_expect(model.post_match[2181], 2181, 2181, record);
    wait_results();

    // RESUME_GO while a resume is pending
    set_segment_limit(3);
    probe = push_probe(fresh_key());
    expect_deferred(probe, 2240);
    other = push_probe(fresh_key());
    expect_deferred(other, 2240);
    while (!other.accepted) tick();
    resume_expect(key_g, 2048, 2230, record);
    refused = new;
    refused.tag = record.tag;
    go_resume(refused, RESP_SLVERR);
    reg_read(REG_STATUS, data);
    if (!data[STATUS_RESUME_BUSY]) fail("STATUS.RESUME_BUSY clear while a resume waits for a probe context");
    wait_results();
    if (!record.checked) fail("the pending resume got no result");
    reg_expect(REG_STATUS, 32'h0, 32'h1 << STATUS_RESUME_BUSY);
    resume_expect(key_g, 2048, NONE, record);
    wait_results();

    // a resume and a probe together
    probe = probe_seq(1600);
    resume_expect(key_k, 0, 1500, record);
    wait_results();

    // a cursor past the last post outside leaves only the window to search
    resume_expect(model.post_match[2160], 2248, NONE, record);
    wait_results();
    resume_expect(model.post_match[1700], 2248, 1700, record);
    wait_results();

    // a deferral that is never resumed holds nothing up
    set_segment_limit(1);
    void'(push_post(key_j));
    wait_posts();
    probe = push_probe(key_j);
    expect_deferred(probe, 2112);
    wait_results();

    // a partly refilled oldest segment counts as one
    consume_oldest(4 * LANES);
    expect_outside(200 + 1 - 4 * LANES);
    probe = push_probe(model.post_match[2170]);
    expect_deferred(probe, 2112);
    wait_results();
    consume_oldest(4 * LANES);
    wait_quiet(100);
    set_segment_limit(32);
    probe = push_probe(key_j);
    expect_match(probe, 2248);
    probe = probe_seq(2150);
    wait_results();

    // posts consumed outside stay consumed once their rows are refilled, also after a further segment has been
    // written at the same offsets
    fill(SEGMENT_ENTRIES + LANES);
    consume_oldest(36 * LANES);
    wait_quiet(100);
    expect_outside(0);
    foreach (consumed_keys[index]) begin
      probe = push_probe(consumed_keys[index]);
      expect_no_match(probe);
    end
    wait_results();
    wait_quiet();
    check_counters();
  endtask

  task automatic test_axi_error();
    probe_record probe;
    probe_record record;
    int unsigned reads_before;
    int unsigned first;

    set_ring_base(64'h0000_0000_8000_0000);
    set_segment_limit(32);
    set_spill(1'b1);
    host_write_delay_min = 5;
    host_write_delay_max = 30;

    // write errors that the retries clear, on consecutive segments of both staging memories
    fill(WINDOW_ENTRIES);
    for (int round = 0; round < 4; round++) begin
      if (round % 2 == 1) begin
        host_write_response_hold = 1'b1;
        fill(SEGMENT_ENTRIES);
        tick(300);
      end
      write_response_plan = '{RESP_SLVERR, RESP_DECERR, RESP_SLVERR};
      fill(SEGMENT_ENTRIES);
      tick(300);
      host_write_response_hold = 1'b0;
      wait_quiet();
    end
    if (host_write_failures != 12 || host_write_bursts != 6)
      fail($sformatf("%0d failed and %0d good segment writes, expected 12 and 6", host_write_failures, host_write_bursts));
    reg_expect(REG_STATUS, 32'h1 << STATUS_SPILLING);

    // a stream read error ends the probe at the failed burst
    stream_error_plan = '{1'b0, 1'b1};
    probe = push_probe(model.post_match[2048 + 74]);
    expect_deferred(probe, 2112);
    wait_results();
    if (stream_error_first_seq != 2112) fail($sformatf("the failed stream burst began at seq %0d", stream_error_first_seq));
    reg_expect(REG_STATUS, (32'h1 << STATUS_STREAM_ERROR) | (32'h1 << STATUS_SPILLING));
    probe = probe_seq(2048 + 74);
    wait_results();

    // a resume's stream read error gives DEFERRED at the failed burst, or at its own cursor if that is later
    stream_error_plan = '{1'b1};
    record = new;
    record.tag = fresh_tag();
    record.match = model.post_match[2048 + 94];
    record.cursor = 2100;
    record.allow_deferred = 1'b1;
    expect_deferred(record, 2100);
    reg_write(REG_RESUME_MATCH_LO, record.match[31:0]);
    reg_write(REG_RESUME_MATCH_HI, record.match[63:32]);
    reg_write(REG_RESUME_TAG, {2'b00, record.tag});
    reg_write(REG_RESUME_CURSOR, record.cursor);
    go_resume(record);
    wait_results();
    if (stream_error_plan.size() != 0) fail("the resume read no stream burst");

    // refill read errors that the retries clear, no beat of a failed burst entering the window
    refill_error_beat = 3;
    refill_error_plan = '{1'b1, 1'b1, 1'b0};
    reads_before = host_refill_reads;
    consume_oldest(LANES);
    probe = probe_seq(1000);
    wait_results();
    wait_quiet(100);
    if (host_refill_reads < reads_before + 3) fail("the failed refill reads were not retried");
    expect_outside(6 * SEGMENT_ENTRIES - LANES);
    reg_expect(REG_STATUS, 32'h0, 32'h1 << STATUS_REFILL_ERROR);
    for (int unsigned seq = 2048; seq < 2048 + LANES; seq++) probe = probe_seq(seq);
    wait_results();
    probe = push_probe(fresh_key());
    expect_no_match(probe);
    wait_results();

    // refill read errors that do not clear
    refill_error_beat = 64;
    refill_error_plan = '{1'b1, 1'b1, 1'b1, 1'b1};
    consume_oldest(LANES);
    probe = probe_seq(1001);
    wait_results();
    wait_quiet(100);
    reg_expect(REG_STATUS, 32'h1 << STATUS_REFILL_ERROR, 32'h1 << STATUS_REFILL_ERROR);
    expect_outside(6 * SEGMENT_ENTRIES - LANES);
    reads_before = host_refill_reads;
    consume_oldest(LANES);
    probe = probe_seq(1002);
    wait_results();
    wait_quiet(100);
    if (host_refill_reads != reads_before) fail("refill went on after REFILL_ERROR");
    expect_outside(6 * SEGMENT_ENTRIES - LANES);
    probe = probe_seq(2048 + 100);
    wait_results();
    probe = push_probe(fresh_key());
    expect_no_match(probe);
    wait_results();

    // write errors that do not clear
    write_response_plan = '{RESP_SLVERR, RESP_DECERR, RESP_SLVERR, RESP_DECERR};
    first = model.post_count();
    fill(SEGMENT_ENTRIES);
    wait_quiet();
    reg_expect(REG_STATUS, 32'h1 << STATUS_WRITE_ERROR, 32'h1 << STATUS_WRITE_ERROR);
    void'(push_post(fresh_key()));
    for (int index = 0; index < 300; index++) begin
      tick();
      if (s_post_ready) begin
        fail("post_ready high after WRITE_ERROR with posts outside");
        break;
      end
    end
    post_queue.delete();
    post_shown = 1'b0;
    probe = probe_seq(first + 20);
    wait_results();

    // a core reset clears the error bits
    core_reset();
    reg_expect(REG_STATUS, 32'h0);
    check_counters();

    // refill given up while a leader walks, at two neighbouring rows of its walk
    refill_abort_during_walk(0);
    refill_abort_during_walk(1);
  endtask

  // After a core reset, row r holds seq 8r to 8r+7. Rows 2, 4 to 20 are emptied by trailers, so that they stay
  // linked until a leader walks over them. Refill then fails for good while a new leader walks over these rows, and
  // every post of the rows in between must still be found.
  task automatic refill_abort_during_walk(int unsigned delay);
    probe_record probe;
    int unsigned reads_before;
    int unsigned guard;
    core_reset();
    set_ring_base(64'h0000_0000_8000_0000);
    set_spill(1'b1);
    fill(WINDOW_ENTRIES);
    for (int unsigned row = 2; row <= 20; row += 2)
      for (int unsigned seq = row * LANES; seq < row * LANES + LANES - 1; seq++) probe = probe_seq(seq);
    wait_results();
    probe = push_probe(fresh_key());
    expect_no_match(probe);
    for (int unsigned row = 2; row <= 20; row += 2) probe = probe_seq(row * LANES + LANES - 1);
    wait_results();
    fill(SEGMENT_ENTRIES);
    wait_quiet();
    expect_outside(SEGMENT_ENTRIES);

    refill_error_beat = 64;
    refill_error_plan = '{1'b1, 1'b1, 1'b1, 1'b1};
    reads_before = host_refill_reads;
    for (int unsigned seq = 0; seq < LANES; seq++) probe = probe_seq(seq);
    guard = 0;
    while (host_refill_reads < reads_before + 4 && guard < 4000) begin
      tick();
      guard++;
    end
    if (host_refill_reads < reads_before + 4) fail("the refill of the emptied head row was not read four times");
    tick(delay);
    probe = push_probe(fresh_key());
    expect_no_match(probe);
    wait_results();
    wait_quiet(100);
    reg_expect(REG_STATUS, (32'h1 << STATUS_REFILL_ERROR) | (32'h1 << STATUS_SPILLING));
    consume_oldest(22 * LANES, 4);
  endtask

  function automatic void expect_stream_error_at(int unsigned seq);
    if (stream_error_plan.size() != 0)
      fail($sformatf("%0d planned stream read errors were not reached", stream_error_plan.size()));
    else if (stream_error_first_seq != seq)
      fail($sformatf("the failed stream burst began at seq %0d, expected %0d", stream_error_first_seq, seq));
    stream_error_plan.delete();
  endfunction

  // Slots 0 and 1 hold seq 2048 to 2175 in host memory. Where a slot must begin at the bound, its posts are sent
  // after the probe or resume is accepted, and they reach host memory during its window walk.
  task automatic test_stream_error();
    probe_record probe;
    probe_record record;
    int unsigned bound;
    logic [31:0] data;

    set_ring_base(64'h0000_0005_5000_0000);
    set_segment_limit(3);
    set_spill(1'b1);
    host_write_delay_min = 5;
    host_write_delay_max = 20;
    fill(WINDOW_ENTRIES + 2 * SEGMENT_ENTRIES);
    wait_quiet();
    expect_outside(2 * SEGMENT_ENTRIES);

    // error on the last segment below the bound
    stream_error_plan = '{1'b0, 1'b1};
    probe = push_probe(fresh_key());
    expect_deferred(probe, WINDOW_ENTRIES + SEGMENT_ENTRIES);
    wait_results();
    expect_stream_error_at(WINDOW_ENTRIES + SEGMENT_ENTRIES);

    // No post below the bound is left unsearched when the failed burst begins at the bound, so the probe ends
    // with NO_MATCH as it would have on reading that entry.
    bound = model.post_count();
    stream_error_plan = '{1'b0, 1'b0, 1'b1};
    probe = push_probe(fresh_key());
    expect_no_match(probe);
    while (!probe.accepted) tick();
    fill(SEGMENT_ENTRIES);
    wait_results();
    expect_stream_error_at(bound);

    // the same on a resume, which has no segment limit
    wait_quiet();
    bound = model.post_count();
    stream_error_plan = '{1'b0, 1'b0, 1'b0, 1'b1};
    resume_expect(fresh_key(), WINDOW_ENTRIES, NONE, record);
    do reg_read(REG_STATUS, data); while (data[STATUS_RESUME_BUSY]);
    fill(SEGMENT_ENTRIES);
    wait_results();
    expect_stream_error_at(bound);
    if (record.has_result && record.result[63:32] != bound)
      fail($sformatf("resume %h: bound %0d in the result, expected %0d", record.tag, record.result[63:32], bound));

    wait_quiet();
    reg_expect(REG_STATUS, (32'h1 << STATUS_STREAM_ERROR) | (32'h1 << STATUS_SPILLING));
    check_counters();
  endtask

  task automatic test_backpressure();
    int unsigned taken_before;
    post_gap_percent = 25;
    probe_gap_percent = 25;
    result_stall_percent = 35;
    host_awready_stall = 30;
    host_wready_stall = 30;
    host_arready_stall = 30;
    host_rvalid_stall = 30;
    host_write_delay_min = 0;
    host_write_delay_max = 80;
    host_write_reorder = 1'b1;
    lite_valid_delay_percent = 30;
    lite_ready_stall_percent = 40;

    set_ring_base(64'h0000_0001_2000_0000);
    set_segment_limit(8);
    set_spill(1'b1);
    lite_traffic_on = 1'b1;
    fork
      lite_traffic(100, 300);
    join_none
    fill(WINDOW_ENTRIES + 100);

    // AWREADY held low while posts spill
    host_awready_hold = 1'b1;
    taken_before = model.post_count();
    longest_post_block = 0;
    for (int index = 0; index < 300; index++) void'(push_post(fresh_key()));
    tick(3000);
    note($sformatf("%0d posts taken while AWREADY was held low", model.post_count() - taken_before));
    if (longest_post_block < 1000) fail("post_ready did not stay low while AWREADY was held low");
    host_awready_hold = 1'b0;
    wait_posts();

    // every post is still there, in order
    consume_oldest(100000, 4);
    stop_lite_traffic();
    wait_quiet();
    check_counters();
    expect_outside(0);
  endtask

  // register accesses back to back while the core is reset
  bit lite_loop_on = 1'b0;
  bit lite_loop_running = 1'b0;
  int unsigned lite_loop_slverr = 0;
  int unsigned lite_loop_dropped = 0;
  lite_op lite_loop_ops[$];

  task automatic lite_loop(int round);
    lite_op op;
    logic [63:0] value;
    lite_loop_running = 1'b1;
    while (lite_loop_on) begin
      op = new;
      value = test_random.next();
      op.write = (round == 1) || (round == 2 && value[40]);
      op.address = op.write ? REG_RESUME_CURSOR : REG_ID;
      op.data = value[31:0];
      lite_queue.push_back(op);
      lite_loop_ops.push_back(op);
      lite_wait(op, 8000);
      if (op.dropped) lite_loop_dropped++;
      else if (op.response == RESP_SLVERR) lite_loop_slverr++;
      else if (op.response != RESP_OKAY) fail($sformatf("register access response %0d", op.response));
      else if (!op.write && op.read_data != ID_VALUE) fail($sformatf("ID reads %h", op.read_data));
    end
    lite_loop_running = 1'b0;
  endtask

  // lite edge index after which the lite domain last saw the core leave reset
  function automatic int unsigned lite_edge_of_core_release();
    for (int unsigned edge_index = lite_edges; edge_index > 1; edge_index--)
      if (core_seen(edge_index) == 0 && core_seen(edge_index - 1) == 1) return edge_index;
    return 0;
  endfunction

  task automatic test_reset_core();
    int unsigned slverr_total;
    int unsigned release_edge;
    int unsigned expected_accept;
    int unsigned release_lite;
    int unsigned first_accept;
    logic [63:0] key;
    logic [63:0] old_key;
    probe_record probe;
    probe_record first_probe;
    lite_op extra;

    slverr_total = 0;
    for (int round = 0; round < 3; round++) begin
      set_ring_base(64'h0000_0040_0000_0000 + 64'(round) * 64'h10_0000);
      set_segment_limit(2);
      set_axi_attr(4'h5, 3'h3);
      set_spill(1'b1);
      host_write_delay_min = 30;
      host_write_delay_max = 150;
      old_key = fresh_key();
      void'(push_post(old_key));
      fill(WINDOW_ENTRIES + 90);
      traffic_on = 1'b1;
      fork
        background_traffic(60, 50);
      join_none
      lite_loop_on = 1'b1;
      lite_loop_slverr = 0;
      lite_loop_ops.delete();
      fork
        lite_loop(round);
      join_none
      tick(150 + round * 3);

      // core reset alone, in mid-traffic
      traffic_on = 1'b0;
      rst_n_next = 1'b0;
      post_queue.delete();
      post_shown = 1'b0;
      probe_queue.delete();
      probe_shown = 1'b0;
      tick(8);
      lite_loop_on = 1'b0;
      extra = new;
      extra.address = REG_ID;
      lite_queue.push_back(extra);
      key = fresh_key();
      void'(push_post(key));
      first_probe = push_probe(key);
      expect_no_match(first_probe);
      rst_n_next = 1'b1;
      release_edge = cycle + 1;
      wait_posts();
      wait_probe(first_probe);
      expected_accept = release_edge + RESET_RELEASE_EDGES;
      if (last_post_accept_cycle != expected_accept || first_probe.accept_cycle != expected_accept)
        fail($sformatf("first post and probe after the core reset taken at edges %0d and %0d, expected %0d",
                       last_post_accept_cycle, first_probe.accept_cycle, expected_accept));
      probe = push_probe(key);
      expect_match(probe, 0);
      wait_results();
      lite_wait(extra);
      while (lite_loop_running) tick();
      ring_base = '0;
      axi_cache = 4'h3;
      axi_prot = 3'h0;

      // the first register access after the reset is taken at the second s_axil_aclk edge
      release_lite = lite_edge_of_core_release();
      first_accept = extra.accept_cycle;
      if (release_lite > 1)
        foreach (lite_loop_ops[index])
          if (lite_loop_ops[index].accept_cycle > lite_edge_cycle[release_lite - 1] && lite_loop_ops[index].accept_cycle < first_accept)
            first_accept = lite_loop_ops[index].accept_cycle;
      if (release_lite == 0 || first_accept != lite_edge_cycle[release_lite + 1])
        fail($sformatf("first register access after the core reset taken at edge %0d, expected %0d", first_accept,
                       (release_lite == 0) ? 0 : lite_edge_cycle[release_lite + 1]));
      if (extra.response != RESP_OKAY || extra.read_data != ID_VALUE)
        fail($sformatf("ID read after the core reset: response %0d data %h", extra.response, extra.read_data));
      note($sformatf("round %0d: %0d register accesses answered with SLVERR", round, lite_loop_slverr));
      slverr_total += lite_loop_slverr;

      // state cleared
      reg_expect(REG_CTRL, 32'h0);
      reg_expect(REG_SEGMENT_LIMIT, 32'd4);
      reg_expect(REG_AXI_ATTR, 32'h3);
      reg_expect(REG_RING_BASE_LO, 32'h0);
      reg_expect(REG_RING_BASE_HI, 32'h0);
      reg_expect(REG_STATUS, 32'h0);
      reg_expect(REG_OUTSIDE_COUNT, 32'h0);
      check_counters();
      probe = push_probe(old_key);
      expect_no_match(probe);
      wait_results();
    end
    if (slverr_total == 0) fail("no register access in flight was answered with SLVERR during the core resets");

    // a write whose address is taken before a core reset and whose data is not completes after it, with OKAY
    extra = new;
    extra.write = 1'b1;
    extra.address = REG_RESUME_CURSOR;
    extra.data = 32'h1357_9BDF;
    extra.hold_data = 1'b1;
    lite_queue.push_back(extra);
    for (int index = 0; index < 200 && !extra.address_taken; index++) tick();
    if (!extra.address_taken) fail("the address of a register write was not taken");
    rst_n_next = 1'b0;
    tick(8);
    extra.hold_data = 1'b0;
    tick(16);
    if (extra.taken) fail("register write data taken while the core was in reset");
    rst_n_next = 1'b1;
    lite_wait(extra);
    if (extra.response != RESP_OKAY) fail($sformatf("register write across the core reset: response %0d, expected OKAY", extra.response));
    reg_expect(REG_RESUME_CURSOR, 32'h1357_9BDF);
  endtask

  // probes for the oldest posts, one new post for each, so that results keep coming
  task automatic head_traffic();
    int unsigned target;
    target = model.first_live;
    while (traffic_on) begin
      if (target < model.first_live) target = model.first_live;
      while (target < model.post_count() && !model.post_live[target]) target++;
      if (probe_queue.size() + model.outstanding() < 3 && target < model.post_count()) begin
        void'(probe_seq(target));
        target++;
        if (post_queue.size() < 4) void'(push_post(fresh_key()));
      end
      tick();
    end
  endtask

  task automatic test_reset_lite();
    lite_op op;
    lite_op first;
    int unsigned edges_before;
    int unsigned results_before;
    int unsigned release_lite;
    int unsigned guard;
    int unsigned fall_cycle;
    int unsigned rise_cycle;
    bit release_core;
    string rises;
    string expected;
    string first_reset;
    string second_reset;
    string released_reset;

    set_ring_base(64'h0000_0007_7700_0000);
    set_segment_limit(3);
    set_axi_attr(4'h7, 3'h2);
    set_spill(1'b1);
    host_write_delay_min = 10;
    host_write_delay_max = 80;
    fill(WINDOW_ENTRIES + 50);
    traffic_on = 1'b1;
    fork
      head_traffic();
    join_none

    for (int round = 0; round < 4; round++) begin
      tick(100);
      op = new;
      op.write = (round != 2);
      op.address = (round == 2) ? REG_POST_COUNT : REG_SEGMENT_LIMIT;
      op.data = (round == 3) ? 5 : 9 + round;
      op.address_only = (round == 0);
      op.data_only = (round == 1);
      lite_queue.push_back(op);
      guard = 0;
      if (round >= 2) begin
        while (!op.taken && guard < 200) begin
          tick();
          guard++;
        end
      end else begin
        tick(12);
      end

      // AXI4-Lite reset alone, in mid-traffic
      results_before = model.results;
      wait_lite_aligned();
      aresetn_next = 1'b0;
      wait_lite_edges(8);
      if (round < 2 && !op.dropped) fail("a register write with only its address or data taken survived the AXI4-Lite reset");
      wait_lite_aligned();
      aresetn_next = 1'b1;
      release_lite = lite_edges + 1;
      first = new;
      first.address = REG_SEGMENT_LIMIT;
      lite_queue.push_back(first);
      lite_wait(first);
      if (first.accept_cycle != lite_edge_cycle[release_lite + RESET_RELEASE_EDGES])
        fail($sformatf("first register access after the AXI4-Lite reset taken at edge %0d, expected %0d",
                       first.accept_cycle, lite_edge_cycle[release_lite + RESET_RELEASE_EDGES]));
      if (first.response != RESP_OKAY || first.read_data != ((round == 3) ? 32'd5 : 32'd3))
        fail($sformatf("SEGMENT_LIMIT after the AXI4-Lite reset: response %0d value %0d, expected %0d", first.response,
                       first.read_data, (round == 3) ? 5 : 3));
      if (model.results == results_before) fail("no result left the core during the AXI4-Lite reset");
      reg_expect(REG_CTRL, 32'h1);
      reg_expect(REG_AXI_ATTR, 32'h27);
      reg_expect(REG_RING_BASE_LO, 32'h7700_0000);
      reg_expect(REG_RING_BASE_HI, 32'h0000_0007);
    end
    traffic_on = 1'b0;
    tick(2);
    wait_quiet();
    check_counters();

    // stop and restart of s_axil_aclk in both orders and both phases
    for (int order = 0; order < 2; order++) begin
      for (int phase = 0; phase < 2; phase++) begin
        if (order == 0) begin
          first_reset = "rst_n";
          second_reset = "s_axil_aresetn";
          rst_n_next = 1'b0;
        end else begin
          first_reset = "s_axil_aresetn";
          second_reset = "rst_n";
          wait_lite_aligned();
          aresetn_next = 1'b0;
        end
        tick(12);

        // phase 0 lets the second fall follow a rise of s_axil_aclk
        guard = 0;
        do begin
          tick();
          guard++;
        end while (lite_edge != (phase == 0) && guard < 4);
        fall_cycle = cycle;
        if (order == 0) begin
          aresetn_unaligned = 1'b1;
          aresetn_next = 1'b0;
        end else begin
          rst_n_next = 1'b0;
        end
        rises = "";
        for (int index = 0; index < 24; index++) begin
          tick();
          if (lite_edge) rises = {rises, $sformatf(" %0d", cycle - fall_cycle)};
        end
        aresetn_unaligned = 1'b0;
        expected = (phase == 0) ? " 2 4" : " 1 3";
        if (rises != expected)
          fail($sformatf("s_axil_aclk rose at clk edges%s after %s fell with %s low, expected%s", rises, second_reset,
                         first_reset, expected));

        // either reset restarts it alone
        release_core = (order != phase);
        rise_cycle = cycle;
        if (release_core) begin
          released_reset = "rst_n";
          rst_n_next = 1'b1;
        end else begin
          released_reset = "s_axil_aresetn";
          aresetn_unaligned = 1'b1;
          aresetn_next = 1'b1;
        end
        rises = "";
        for (int index = 0; index < 8; index++) begin
          tick();
          if (lite_edge) rises = {rises, $sformatf(" %0d", cycle - rise_cycle)};
        end
        aresetn_unaligned = 1'b0;
        if (rises != " 6 8")
          fail($sformatf("s_axil_aclk rose at clk edges%s after %s rose, expected 6 8", rises, released_reset));

        if (release_core) begin
          wait_lite_aligned();
          aresetn_next = 1'b1;
        end else begin
          rst_n_next = 1'b1;
        end
        tick(40);
      end
    end
    ring_base = '0;
    axi_cache = 4'h3;
    axi_prot = 3'h0;

    // both resets together stop s_axil_aclk, and releasing the AXI4-Lite reset alone restarts it
    rst_n_next = 1'b0;
    wait_lite_aligned();
    aresetn_next = 1'b0;
    tick(8);
    edges_before = lite_edges;
    tick(20);
    if (lite_edges != edges_before) fail("s_axil_aclk runs with both resets asserted");
    aresetn_unaligned = 1'b1;
    aresetn_next = 1'b1;
    tick(2);
    aresetn_unaligned = 1'b0;
    wait_lite_edges(RESET_RELEASE_EDGES + 2);
    first = new;
    first.address = REG_ID;
    lite_queue.push_back(first);
    tick(40);
    if (first.taken) fail("a register read was taken while the core was in reset");
    rst_n_next = 1'b1;
    lite_wait(first);
    release_lite = lite_edge_of_core_release();
    if (release_lite == 0 || first.accept_cycle != lite_edge_cycle[release_lite + 1])
      fail($sformatf("register read taken at edge %0d, expected the second s_axil_aclk edge after the core left reset",
                     first.accept_cycle));
    if (first.response != RESP_OKAY || first.read_data != ID_VALUE)
      fail($sformatf("ID read after both resets: response %0d data %h", first.response, first.read_data));
    ring_base = '0;
    axi_cache = 4'h3;
    axi_prot = 3'h0;
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_POST_COUNT, 32'h0);
  endtask

  task automatic stop_core_traffic();
    traffic_on = 1'b0;
    post_queue.delete();
    post_shown = 1'b0;
    probe_queue.delete();
    probe_shown = 1'b0;
  endtask

  // the next drive changes s_axil_aresetn at a falling s_axil_aclk, or half a lite period later when unaligned
  task automatic align_lite_change(bit unaligned);
    wait_lite_aligned();
    if (unaligned) tick();
    aresetn_unaligned = unaligned;
  endtask

  // One reset input falls in the clk cycle in which the other rises: rst_n falls as s_axil_aresetn rises in rounds 0
  // to 3, with the core reset ending before and after the AXI4-Lite one, and the reverse in rounds 4 and 5. The
  // divider sees both resets only at the third and fourth edges, so s_axil_aclk loses its rise at edge 5 in the
  // phase that has one.
  task automatic test_reset_swap();
    lite_op held;
    lite_op first;
    probe_record probe;
    probe_record first_probe;
    logic [63:0] key;
    int unsigned core_hold;
    int unsigned results_before;
    int unsigned swap_cycle;
    int unsigned release_edge;
    int unsigned release_lite;
    int unsigned core_release;
    int unsigned expected_accept;
    bit core_first;
    bit unaligned;
    string rises;
    string expected;

    for (int round = 0; round < 6; round++) begin
      core_first = (round >= 4);
      unaligned = round[0];
      core_hold = (round < 2) ? RESET_RELEASE_EDGES : 16;
      set_segment_limit(2);
      set_spill(1'b1);
      host_write_delay_min = 20;
      host_write_delay_max = 120;
      fill(WINDOW_ENTRIES + 2 * SEGMENT_ENTRIES);
      traffic_on = 1'b1;
      fork
        head_traffic();
      join_none
      lite_loop_on = 1'b1;
      lite_loop_slverr = 0;
      lite_loop_dropped = 0;
      lite_loop_ops.delete();
      fork
        lite_loop(2);
      join_none
      tick(60 + round);

      if (!core_first) begin
        // AXI4-Lite reset alone, with a write whose data never comes
        lite_loop_on = 1'b0;
        while (lite_loop_running) tick();
        held = new;
        held.write = 1'b1;
        held.address = REG_SEGMENT_LIMIT;
        held.data = 32'd9;
        held.address_only = 1'b1;
        lite_queue.push_back(held);
        tick(8);
        results_before = model.results;
        wait_lite_aligned();
        aresetn_next = 1'b0;
        wait_lite_edges(8);
        if (!held.dropped) fail("a register write with only its address taken survived the AXI4-Lite reset");
        if (model.results == results_before) fail("no result left the core during the AXI4-Lite reset");
        first = new;
        first.address = REG_ID;
        lite_queue.push_back(first);
      end else begin
        // core reset alone
        lite_loop_on = 1'b0;
        stop_core_traffic();
        rst_n_next = 1'b0;
        tick(8);
        key = fresh_key();
        void'(push_post(key));
        first_probe = push_probe(key);
        expect_no_match(first_probe);
      end

      // both inputs change in one cycle
      align_lite_change(unaligned);
      if (!core_first) begin
        stop_core_traffic();
        rst_n_next = 1'b0;
        aresetn_next = 1'b1;
        release_lite = lite_edges + 1;
      end else begin
        rst_n_next = 1'b1;
        aresetn_next = 1'b0;
        release_edge = cycle + 1;
      end
      swap_cycle = cycle;
      rises = "";
      for (int index = 1; index <= 16; index++) begin
        tick();
        aresetn_unaligned = 1'b0;
        if (lite_edge && index <= 10) rises = {rises, $sformatf(" %0d", cycle - swap_cycle)};
        if (!core_first && index == core_hold) begin
          key = fresh_key();
          void'(push_post(key));
          first_probe = push_probe(key);
          expect_no_match(first_probe);
          rst_n_next = 1'b1;
          release_edge = cycle + 1;
        end
      end
      expected = unaligned ? " 1 3 6 8 10" : " 2 4 6 8 10";
      if (rises != expected)
        fail($sformatf("round %0d: s_axil_aclk rose at clk edges%s after the two resets changed, expected%s", round, rises,
                       expected));

      if (core_first) begin
        while (lite_loop_running) tick();
        first = new;
        first.address = REG_ID;
        lite_queue.push_back(first);
        wait_lite_aligned();
        aresetn_next = 1'b1;
        release_lite = lite_edges + 1;
      end

      // first post and probe after the core reset
      wait_posts();
      wait_probe(first_probe);
      expected_accept = release_edge + RESET_RELEASE_EDGES;
      if (last_post_accept_cycle != expected_accept || first_probe.accept_cycle != expected_accept)
        fail($sformatf("round %0d: first post and probe after the core reset taken at edges %0d and %0d, expected %0d",
                       round, last_post_accept_cycle, first_probe.accept_cycle, expected_accept));
      probe = push_probe(key);
      expect_match(probe, 0);
      wait_results();

      // First register access after the AXI4-Lite reset. It waits for the second s_axil_aclk edge after the core
      // leaves reset where that comes later.
      lite_wait(first);
      while (lite_loop_running) tick();
      core_release = lite_edge_of_core_release();
      expected_accept = lite_edge_cycle[release_lite + RESET_RELEASE_EDGES];
      if (core_release == 0) fail($sformatf("round %0d: the AXI4-Lite domain never saw the core leave reset", round));
      else if (lite_edge_cycle[core_release + 1] > expected_accept) expected_accept = lite_edge_cycle[core_release + 1];
      if (first.accept_cycle != expected_accept)
        fail($sformatf("round %0d: first register access after the resets taken at edge %0d, expected %0d", round,
                       first.accept_cycle, expected_accept));
      if (first.response != RESP_OKAY || first.read_data != ID_VALUE)
        fail($sformatf("round %0d: ID read after the resets: response %0d data %h", round, first.response,
                       first.read_data));
      note($sformatf("round %0d: resets changed at edge %0d, core released at edge %0d, first register access at edge %0d",
                     round, swap_cycle, release_edge, first.accept_cycle));

      // state after the core reset
      ring_base = '0;
      axi_cache = 4'h3;
      axi_prot = 3'h0;
      reg_expect(REG_CTRL, 32'h0);
      reg_expect(REG_SEGMENT_LIMIT, 32'd4);
      reg_expect(REG_STATUS, 32'h0);
      reg_expect(REG_OUTSIDE_COUNT, 32'h0);
      check_counters();
    end
  endtask

  task automatic test_csr();
    logic [11:0] unlisted[11];
    logic [63:0] carry_bases[2];
    logic [31:0] data;
    probe_record probe;
    int unsigned bursts_before;
    int unsigned first_out;

    // reset values
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_SEGMENT_LIMIT, 32'd4);
    reg_expect(REG_STATUS, 32'h0);
    reg_expect(REG_RING_BASE_LO, 32'h0);
    reg_expect(REG_RING_BASE_HI, 32'h0);
    reg_expect(REG_AXI_ATTR, 32'h3);
    reg_expect(REG_POST_COUNT, 32'h0);
    reg_expect(REG_MATCH_COUNT, 32'h0);
    reg_expect(REG_NO_MATCH_COUNT, 32'h0);
    reg_expect(REG_DEFER_COUNT, 32'h0);
    reg_expect(REG_OUTSIDE_COUNT, 32'h0);
    reg_expect(REG_RESUME_MATCH_LO, 32'h0);
    reg_expect(REG_RESUME_MATCH_HI, 32'h0);
    reg_expect(REG_RESUME_TAG, 32'h0);
    reg_expect(REG_RESUME_CURSOR, 32'h0);

    check_read_latency = 1'b1;

    // unlisted and unaligned addresses read zero and ignore writes
    unlisted = '{12'h01C, 12'h034, 12'h038, 12'h03C, 12'h054, 12'h100, 12'hFFC, 12'h005, 12'h00A, 12'h013, 12'h049};
    foreach (unlisted[index]) begin
      reg_write(unlisted[index], 32'hFFFF_FFFF);
      reg_expect(unlisted[index], 32'h0);
    end
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_SEGMENT_LIMIT, 32'd4);
    reg_expect(REG_RING_BASE_LO, 32'h0);
    reg_expect(REG_RESUME_TAG, 32'h0);

    // read-only registers ignore writes, and RESUME_GO reads zero
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_POST_COUNT, 32'd7);
    reg_write(REG_MATCH_COUNT, 32'd7);
    reg_write(REG_NO_MATCH_COUNT, 32'd7);
    reg_write(REG_DEFER_COUNT, 32'd7);
    reg_write(REG_OUTSIDE_COUNT, 32'd7);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h0);
    reg_expect(REG_POST_COUNT, 32'h0);
    reg_expect(REG_MATCH_COUNT, 32'h0);
    reg_expect(REG_NO_MATCH_COUNT, 32'h0);
    reg_expect(REG_DEFER_COUNT, 32'h0);
    reg_expect(REG_OUTSIDE_COUNT, 32'h0);
    reg_expect(REG_RESUME_GO, 32'h0);

    reg_write(REG_RESUME_MATCH_LO, 32'h1234_5678);
    reg_write(REG_RESUME_MATCH_HI, 32'h9ABC_DEF0);
    reg_write(REG_RESUME_TAG, 32'h2345_6789);
    reg_write(REG_RESUME_CURSOR, 32'h0BAD_F00D);
    reg_expect(REG_RESUME_MATCH_LO, 32'h1234_5678);
    reg_expect(REG_RESUME_MATCH_HI, 32'h9ABC_DEF0);
    reg_expect(REG_RESUME_TAG, 32'h2345_6789, 32'h3FFF_FFFF);
    reg_expect(REG_RESUME_CURSOR, 32'h0BAD_F00D);

    // SEGMENT_LIMIT range, strobes ignored
    reg_write(REG_SEGMENT_LIMIT, 32'd0, RESP_SLVERR);
    reg_expect(REG_SEGMENT_LIMIT, 32'd4);
    reg_write(REG_SEGMENT_LIMIT, 32'd33, RESP_SLVERR);
    reg_expect(REG_SEGMENT_LIMIT, 32'd4);
    reg_write(REG_SEGMENT_LIMIT, 32'd32);
    reg_expect(REG_SEGMENT_LIMIT, 32'd32);
    reg_write(REG_SEGMENT_LIMIT, 32'd1);
    reg_expect(REG_SEGMENT_LIMIT, 32'd1);
    reg_write(REG_SEGMENT_LIMIT, 32'd17, RESP_OKAY, 4'h0);
    reg_expect(REG_SEGMENT_LIMIT, 32'd17);
    reg_write(REG_SEGMENT_LIMIT, 32'h41, RESP_SLVERR);
    reg_expect(REG_SEGMENT_LIMIT, 32'd17);

    // cache and protection attributes
    reg_write(REG_AXI_ATTR, 32'h5A);
    reg_expect(REG_AXI_ATTR, 32'h5A);
    axi_cache = 4'hA;
    axi_prot = 3'h5;

    // ring base, staged in the low half and committed by the high half
    reg_write(REG_RING_BASE_LO, 32'h8765_4FFF);
    reg_expect(REG_RING_BASE_LO, 32'h8765_4800);
    reg_expect(REG_RING_BASE_HI, 32'h0);
    reg_write(REG_RING_BASE_HI, 32'h0000_00AB);
    ring_base = 64'h0000_00AB_8765_4800;
    reg_expect(REG_RING_BASE_LO, 32'h8765_4800);
    reg_expect(REG_RING_BASE_HI, 32'h0000_00AB);
    set_spill(1'b1);
    reg_write(REG_RING_BASE_HI, 32'h0000_0001, RESP_SLVERR);
    reg_expect(REG_RING_BASE_HI, 32'h0000_00AB);

    // spill to that base
    set_segment_limit(1);
    fill(WINDOW_ENTRIES + 130);
    wait_quiet();
    expect_outside(130);
    probe = push_probe(model.post_match[WINDOW_ENTRIES + 100]);
    expect_deferred(probe, WINDOW_ENTRIES + SEGMENT_ENTRIES);
    wait_results();
    probe = probe_seq(WINDOW_ENTRIES + 10);
    probe = probe_seq(5);
    wait_results();
    set_segment_limit(32);
    probe = push_probe(fresh_key());
    expect_no_match(probe);
    wait_results();

    // the base cannot move while posts are outside, and no post is taken with spilling disabled
    set_spill(1'b0);
    reg_write(REG_RING_BASE_HI, 32'h0000_0001, RESP_SLVERR);
    reg_expect(REG_RING_BASE_HI, 32'h0000_00AB);
    reg_expect(REG_STATUS, 32'h1 << STATUS_SPILLING);
    void'(push_post(fresh_key()));
    for (int index = 0; index < 150; index++) begin
      tick();
      if (s_post_ready) begin
        fail("post_ready high with spilling disabled and posts outside");
        break;
      end
    end
    consume_oldest(17 * LANES);
    wait_quiet(100);
    expect_outside(0);

    // a new base once nothing is outside
    reg_write(REG_RING_BASE_LO, 32'h0002_0000);
    reg_write(REG_RING_BASE_HI, 32'h0000_0001);
    ring_base = 64'h0000_0001_0002_0000;
    reg_expect(REG_RING_BASE_LO, 32'h0002_0000);
    reg_expect(REG_RING_BASE_HI, 32'h0000_0001);
    set_axi_attr(4'h7, 3'h2);
    set_spill(1'b1);
    bursts_before = host_write_bursts;
    fill(80);
    wait_quiet();
    if (host_write_bursts == bursts_before) fail("no segment was written after the base changed");
    probe = probe_seq(model.post_count() - 1);
    wait_results();
    wait_quiet();
    check_counters();

    // bases whose slot addresses carry out of bits [15:11], through the high half
    carry_bases = '{64'hA5A5_FFFF_FFFF_F800, 64'h5A5A_C3C3_1234_F000};
    foreach (carry_bases[index]) begin
      set_spill(1'b0);
      reg_read(REG_OUTSIDE_COUNT, data);
      consume_oldest(data + 2 * LANES);
      wait_quiet(100);
      expect_outside(0);
      set_ring_base(carry_bases[index]);
      reg_expect(REG_RING_BASE_LO, carry_bases[index][31:0]);
      reg_expect(REG_RING_BASE_HI, carry_bases[index][63:32]);
      set_spill(1'b1);
      bursts_before = host_write_bursts;
      fill(3 * SEGMENT_ENTRIES);
      wait_quiet();
      if (host_write_bursts < bursts_before + 2)
        fail($sformatf("%0d segments written at base %h, expected two at least", host_write_bursts - bursts_before,
                       carry_bases[index]));
      reg_read(REG_OUTSIDE_COUNT, data);
      first_out = model.post_count() - data;
      probe = probe_seq(first_out + 3);
      probe = probe_seq(first_out + SEGMENT_ENTRIES + 7);
      wait_results();
    end
    wait_quiet();
    check_counters();
    check_read_latency = 1'b0;
  endtask

  // sustained workload: one post per match, matches in the first resident row
  bit workload_targeted[int unsigned];

  function automatic void push_workload_post();
    logic [63:0] value;
    logic [63:0] ignore;
    value = test_random.next();
    ignore = value[63:62] == 2'b00 ? {48'h0, value[47:32]} : 64'h0;
    void'(push_post({mix64(64'(handle_counter) ^ 64'h5157)[63:32], value[31:0]}, ignore));
  endfunction

  function automatic probe_record workload_probe(int unsigned seq, bit first_row);
    probe_record probe;
    logic [63:0] noise;
    noise = test_random.next();
    probe = push_probe((model.post_match[seq] & ~model.post_ignore[seq]) | (noise & model.post_ignore[seq]));
    expect_match(probe, seq);
    probe.first_row = first_row;
    workload_targeted[seq] = 1'b1;
    return probe;
  endfunction

  task automatic test_workload();
    int unsigned next_head;
    int unsigned since_deep;
    int unsigned seq;
    int unsigned measure_start;
    int unsigned measure_end;
    int unsigned matches_in_window;
    int unsigned worst;
    int unsigned latency;
    int unsigned first_row_probes;
    int unsigned rate;
    probe_record probe;

    set_ring_base(64'h0000_0010_0000_0000);
    set_spill(1'b1);
    lite_traffic_on = 1'b1;
    fork
      lite_traffic(1500, 2500);
    join_none

    for (int index = 0; index < 80 * LANES; index++) push_workload_post();
    wait_posts();
    keep_checked = 1'b1;
    model.checked_list.delete();
    workload_targeted.delete();
    next_head = model.first_live;
    since_deep = 0;
    measure_start = cycle + 1000;
    measure_end = cycle + 19000;
    matches_in_window = 0;
    worst = 0;
    first_row_probes = 0;
    while (cycle < measure_end) begin
      while (model.checked_list.size() > 0) begin
        probe = model.checked_list.pop_front();
        if (probe.result[95:94] == RESULT_MATCH) begin
          push_workload_post();
          if (probe.result_cycle >= measure_start) matches_in_window++;
        end
        if (probe.first_row && probe.accept_cycle >= measure_start) begin
          latency = probe.first_valid_cycle - probe.accept_cycle;
          if (latency > worst) begin
            worst = latency;
            note($sformatf("first-row probe %h taken at edge %0d, result_valid high from edge %0d", probe.tag,
                           probe.accept_cycle, probe.first_valid_cycle));
          end
          first_row_probes++;
        end
      end
      while (probe_queue.size() < 2) begin
        if (since_deep >= 150) begin
          seq = next_head + 40 * LANES;
          while (seq >= model.post_count() || workload_targeted.exists(seq) || !model.post_live[seq]) seq--;
          probe = workload_probe(seq, 1'b0);
          since_deep = 0;
        end else begin
          while (workload_targeted.exists(next_head)) next_head++;
          probe = workload_probe(next_head, 1'b1);
          next_head++;
          since_deep++;
        end
      end
      tick();
    end
    probe_hold = 1'b1;
    wait_until_idle_ports();
    while (model.checked_list.size() > 0) begin
      probe = model.checked_list.pop_front();
      if (probe.first_row && probe.accept_cycle >= measure_start && probe.accept_cycle < measure_end) begin
        latency = probe.first_valid_cycle - probe.accept_cycle;
        if (latency > worst) worst = latency;
        first_row_probes++;
      end
    end
    probe_queue.delete();
    probe_hold = 1'b0;
    keep_checked = 1'b0;
    stop_lite_traffic();
    rate = matches_in_window * 1000 / (measure_end - measure_start);
    $display("FIGURE matches_per_kcycle %0d", rate);
    $display("FIGURE first_row_latency_cycles %0d", worst);
    note($sformatf("%0d matches in %0d cycles, %0d first-row probes", matches_in_window, measure_end - measure_start,
                   first_row_probes));
    if (first_row_probes == 0) fail("no first-row probe was measured");
    if (rate < 333) fail($sformatf("%0d matches per 1,000 cycles, below 333", rate));
    if (worst > 8) fail($sformatf("a first-row probe took %0d cycles, above 8", worst));
    wait_quiet();
    check_counters();
  endtask

  // the probe in the port's register is let go and every accepted one finishes
  task automatic wait_until_idle_ports();
    int unsigned waited;
    waited = 0;
    while (probe_shown || model.outstanding() > 0) begin
      tick();
      waited++;
      if (waited > 40000) begin
        fail("probes did not finish");
        return;
      end
    end
  endtask

  // random mix with the scoreboard
  logic [63:0] random_classes[24];
  bit resume_running = 1'b0;
  int unsigned stream_errors_planned = 0;

  // sixteen common classes, and eight rare ones posted only once the window is full, so that a probe for a rare
  // class finds its post outside or none
  bit random_filling = 1'b1;

  function automatic void push_random_post();
    int unsigned kind;
    int unsigned class_index;
    kind = test_random.below(100);
    class_index = (random_filling || test_random.chance(93)) ? test_random.below(16) : 16 + test_random.below(8);
    if (kind < 92) void'(push_post(random_classes[class_index]));
    else if (kind < 98) void'(push_post(random_classes[class_index] ^ 64'(test_random.below(256)), 64'hFF));
    else void'(push_post(fresh_key(), 64'hFFFF_FFFF_FFFF_FFFF));
  endfunction

  function automatic void push_random_probe();
    probe_record probe;
    int unsigned kind;
    kind = test_random.below(100);
    if (kind < 80) probe = push_probe(random_classes[test_random.below(16)]);
    else if (kind < 96) probe = push_probe(random_classes[16 + test_random.below(8)]);
    else probe = push_probe(fresh_key());
  endfunction

  task automatic random_registers();
    logic [31:0] data;
    int unsigned kind;
    lite_traffic_running = 1'b1;
    while (lite_traffic_on) begin
      tick(test_random.between(200, 900));
      kind = test_random.below(10);
      case (kind)
        0, 1, 2: check_post_count_read();
        3, 4: begin
          reg_read(REG_STATUS, data);
          if (data[STATUS_WRITE_ERROR] || data[STATUS_REFILL_ERROR]) fail($sformatf("STATUS %h shows an error", data));
        end
        5, 6: reg_write(REG_SEGMENT_LIMIT, test_random.between(1, 6));
        7: reg_write(REG_SEGMENT_LIMIT, test_random.chance(50) ? 32'd0 : test_random.between(33, 63), RESP_SLVERR);
        8: reg_read(REG_OUTSIDE_COUNT, data);
        default: reg_expect(REG_ID, ID_VALUE);
      endcase
    end
    lite_traffic_running = 1'b0;
  endtask

  task automatic test_random_mix();
    int unsigned end_cycle;
    int unsigned live_target;
    int unsigned live;
    int unsigned resumes_done;
    int unsigned total;
    int unsigned hits;
    logic [63:0] value;
    logic [31:0] data;
    probe_record probe;
    probe_record record;
    probe_record deferred[$];

    post_gap_percent = test_random.below(30);
    probe_gap_percent = test_random.below(30);
    result_stall_percent = test_random.below(40);
    host_awready_stall = test_random.below(30);
    host_wready_stall = test_random.below(30);
    host_arready_stall = test_random.below(30);
    host_rvalid_stall = test_random.below(30);
    host_write_delay_max = test_random.below(200);
    host_write_reorder = test_random.chance(50);
    lite_valid_delay_percent = test_random.below(30);
    lite_ready_stall_percent = test_random.below(30);
    value = test_random.next();
    set_ring_base({16'h0, value[36:0], 11'h0});
    set_segment_limit(test_random.between(1, 4));
    value = test_random.next();
    set_axi_attr(value[3:0], value[6:4]);
    set_spill(1'b1);
    foreach (random_classes[index]) random_classes[index] = fresh_key();
    keep_checked = 1'b1;
    lite_traffic_on = 1'b1;
    fork
      random_registers();
    join_none

    total = WINDOW_ENTRIES + test_random.below(160);
    random_filling = 1'b1;
    for (int unsigned index = 0; index < total; index++) push_random_post();
    random_filling = 1'b0;
    while (post_queue.size() > 0 || post_shown) begin
      if (model.post_count() > 1500 && probe_queue.size() == 0 && test_random.chance(15)) push_random_probe();
      tick();
    end

    end_cycle = cycle + 11000;
    live_target = 2300 + test_random.below(300);
    resumes_done = 0;
    while (cycle < end_cycle) begin
      live = model.post_count() + post_queue.size() - model.match_results;
      if (post_queue.size() < 3 && live < live_target && test_random.chance(70)) push_random_post();
      if (probe_queue.size() < 2 && test_random.chance(60)) push_random_probe();
      while (model.checked_list.size() > 0) begin
        probe = model.checked_list.pop_front();
        if (!probe.resume && probe.result[95:94] == RESULT_DEFERRED && test_random.chance(50)) deferred.push_back(probe);
      end
      if (deferred.size() > 0 && resumes_done < 12 && test_random.chance(5)) begin
        probe = deferred.pop_front();
        post_hold = 1'b1;
        probe_hold = 1'b1;
        while (post_shown || probe_shown || model.outstanding() > 0) tick();
        resume_running = 1'b1;
        stream_error_plan.delete();
        resume_expect_none(probe.match, probe.result[31:0], record);
        wait_probe(record);
        resume_running = 1'b0;
        post_hold = 1'b0;
        probe_hold = 1'b0;
        resumes_done++;
      end
      if (!resume_running && stream_errors_planned < 3 && test_random.below(3000) == 0) begin
        stream_error_plan.push_back(1'b1);
        stream_errors_planned++;
      end
      tick();
    end
    stop_lite_traffic();
    keep_checked = 1'b0;
    wait_quiet();
    hits = host_read_failures;
    stream_error_plan.delete();
    note($sformatf("%0d results (%0d MATCH, %0d NO_MATCH, %0d DEFERRED), %0d resumes, %0d stream read errors", model.results,
                   model.match_results, model.no_match_results, model.deferred_results, resumes_done, hits));
    check_counters();
    reg_read(REG_STATUS, data);
    if (data[STATUS_WRITE_ERROR] || data[STATUS_REFILL_ERROR] || data[STATUS_STREAM_ERROR] != (hits > 0))
      fail($sformatf("STATUS %h after %0d stream read errors", data, hits));
    reg_read(REG_OUTSIDE_COUNT, data);
    reg_expect(REG_STATUS, (data != 0) << STATUS_SPILLING, 32'h1 << STATUS_SPILLING);
  endtask

  // a resume judged by the rules alone
  task automatic resume_expect_none(logic [63:0] match, int unsigned cursor, output probe_record record);
    record = new;
    record.tag = fresh_tag();
    record.match = match;
    record.cursor = cursor;
    reg_write(REG_RESUME_MATCH_LO, match[31:0]);
    reg_write(REG_RESUME_MATCH_HI, match[63:32]);
    reg_write(REG_RESUME_TAG, {2'b00, record.tag});
    reg_write(REG_RESUME_CURSOR, cursor);
    go_resume(record);
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace_enable = $test$plusargs("trace");
    drive_random = new(64'(seed) * 3 + 1);
    host_random = new(64'(seed) * 5 + 2);
    lite_random = new(64'(seed) * 7 + 3);
    test_random = new(64'(seed) * 11 + 4);
    model.clear();
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    if (test_name == "reset_lite") power_on_lite_first();
    else power_on();
    if (test_name == "basic") test_basic();
    else if (test_name == "window") test_window();
    else if (test_name == "spill") test_spill();
    else if (test_name == "defer") test_defer();
    else if (test_name == "axi_error") begin
      test_axi_error();
      core_reset();
      test_stream_error();
    end
    else if (test_name == "stream_error") test_stream_error();
    else if (test_name == "backpressure") test_backpressure();
    else if (test_name == "reset_core") test_reset_core();
    else if (test_name == "reset_lite") begin
      test_reset_lite();
      test_reset_swap();
    end
    else if (test_name == "reset_swap") test_reset_swap();
    else if (test_name == "csr") test_csr();
    else if (test_name == "workload") test_workload();
    else if (test_name == "random") test_random_mix();
    else fail($sformatf("unknown test %s", test_name));

    // every probe and resume has its result
    wait_results();
    if (post_queue.size() > 0 || post_shown) fail($sformatf("%0d posts still waiting at the end", post_queue.size()));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
