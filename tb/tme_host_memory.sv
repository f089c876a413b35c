module tme_host_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   awid,
  input  logic [63:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  input  logic [3:0]   arid,
  input  logic [63:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);
  import becrux_tme_bench_pkg::*;

  class write_burst;
    logic [3:0] id;
    logic [63:0] address;
    logic [255:0] beats[$];
    logic [1:0] response;
    int unsigned due;
  endclass

  typedef struct {
    logic [3:0] id;
    logic [63:0] address;
  } write_address_t;

  // committed contents, one 256-bit entry per 32-byte address
  logic [255:0] memory[logic [58:0]];

  write_address_t address_queue[$];
  logic [255:0] beat_queue[$];
  write_burst response_queue[$];
  write_burst response_shown;
  write_burst failed_bursts[logic [63:0]];
  int unsigned writes_outstanding = 0;
  int unsigned beat_count = 0;

  bit read_active = 1'b0;
  logic [3:0] read_id = '0;
  logic [63:0] read_address = '0;
  int unsigned read_length = 0;
  int unsigned read_index = 0;
  bit read_failed = 1'b0;
  bit read_shown = 1'b0;

  // sampled a quarter period before each rising edge
  logic [3:0] s_awid = '0;
  logic [63:0] s_awaddr = '0;
  logic [7:0] s_awlen = '0;
  logic [2:0] s_awsize = '0;
  logic [1:0] s_awburst = '0;
  logic [3:0] s_awcache = '0;
  logic [2:0] s_awprot = '0;
  logic s_awvalid = 1'b0;
  logic s_awready = 1'b0;
  logic [255:0] s_wdata = '0;
  logic [31:0] s_wstrb = '0;
  logic s_wlast = 1'b0;
  logic s_wvalid = 1'b0;
  logic s_wready = 1'b0;
  logic s_bvalid = 1'b0;
  logic s_bready = 1'b0;
  logic [3:0] s_arid = '0;
  logic [63:0] s_araddr = '0;
  logic [7:0] s_arlen = '0;
  logic [2:0] s_arsize = '0;
  logic [1:0] s_arburst = '0;
  logic [3:0] s_arcache = '0;
  logic [2:0] s_arprot = '0;
  logic s_arvalid = 1'b0;
  logic s_arready = 1'b0;
  logic s_rvalid = 1'b0;
  logic s_rready = 1'b0;
  logic s_rst_n = 1'b0;

  // previous sample, for the stability checks
  logic p_awvalid = 1'b0;
  logic p_awready = 1'b0;
  logic [82:0] p_aw_fields = '0;
  logic p_wvalid = 1'b0;
  logic p_wready = 1'b0;
  logic [288:0] p_w_fields = '0;
  logic p_arvalid = 1'b0;
  logic p_arready = 1'b0;
  logic [82:0] p_ar_fields = '0;

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    bid = '0;
    bresp = '0;
    bvalid = 1'b0;
    arready = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    rvalid = 1'b0;
  end

  function automatic logic [255:0] junk_entry(logic [63:0] address, logic [31:0] seq);
    return {32'h0, seq, 32'hBAD0_0000 | 32'(address[31:0] >> 5), 32'hBAD0_BAD0, 64'hFFFF_FFFF_FFFF_FFFF, mix64(address)};
  endfunction

  function automatic logic [255:0] read_entry(logic [63:0] address);
    if (memory.exists(address[63:5])) return memory[address[63:5]];
    return junk_entry(address, 32'(address[31:5]));
  endfunction

  function automatic bit slot_address(logic [63:0] address, int unsigned bytes, string what);
    logic [63:0] offset;
    offset = address - ring_base;
    if (address < ring_base || offset >= 64'(SEGMENT_SLOTS * SLOT_BYTES)) begin
      fail($sformatf("%s address %h is outside the ring at %h", what, address, ring_base));
      return 1'b0;
    end
    if ((offset % SLOT_BYTES) + bytes > SLOT_BYTES) begin
      fail($sformatf("%s at %h of %0d bytes crosses a slot", what, address, bytes));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void check_entry(logic [255:0] entry, string what);
    int unsigned seq;
    seq = entry[223:192];
    if (entry[255:224] != 32'h0) fail($sformatf("%s entry %h has nonzero bits [255:224]", what, entry));
    if (seq >= model.post_count()) begin
      fail($sformatf("%s entry carries seq %0d, but only %0d posts were accepted", what, seq, model.post_count()));
      return;
    end
    if (entry[63:0] != model.post_match[seq] || entry[127:64] != model.post_ignore[seq]
        || entry[191:128] != model.post_handle[seq])
      fail($sformatf("%s entry for seq %0d is %h, expected match %h ignore %h handle %h", what, seq, entry,
                     model.post_match[seq], model.post_ignore[seq], model.post_handle[seq]));
  endfunction

  function automatic void reset_state();
    address_queue.delete();
    beat_queue.delete();
    response_queue.delete();
    response_shown = null;
    failed_bursts.delete();
    writes_outstanding = 0;
    beat_count = 0;
    read_active = 1'b0;
    read_shown = 1'b0;
  endfunction

  // a failed segment that is never retried leaves its slot free for another segment
  function automatic void forget_failed_writes();
    failed_bursts.delete();
  endfunction

  function automatic void take_write_address();
    write_address_t entry;
    if (s_awlen != 8'd63 || s_awsize != 3'd5 || s_awburst != 2'b01)
      fail($sformatf("write burst len %0d size %0d burst %0d, expected 63, 5, 1", s_awlen, s_awsize, s_awburst));
    if (s_awid > 4'd1) fail($sformatf("AWID %0d, expected a staging memory 0 or 1", s_awid));
    if (s_awcache != axi_cache || s_awprot != axi_prot)
      fail($sformatf("AWCACHE %h AWPROT %h, expected %h %h", s_awcache, s_awprot, axi_cache, axi_prot));
    if (slot_address(s_awaddr, SLOT_BYTES, "write") && ((s_awaddr - ring_base) % SLOT_BYTES) != 0)
      fail($sformatf("write address %h is not the start of a slot", s_awaddr));
    if (writes_outstanding >= 2) fail("a third write burst was started with two outstanding");
    writes_outstanding++;
    entry.id = s_awid;
    entry.address = s_awaddr;
    address_queue.push_back(entry);
  endfunction

  function automatic void take_write_beat();
    if (s_wstrb != 32'hFFFF_FFFF) fail($sformatf("write strobes %h, expected all set", s_wstrb));
    if (s_wlast != (beat_count == 63)) fail($sformatf("WLAST %0d on beat %0d of a 64-beat burst", s_wlast, beat_count));
    beat_count = (beat_count + 1) % 64;
    check_entry(s_wdata, "written");
    beat_queue.push_back(s_wdata);
  endfunction

  function automatic void assemble_bursts();
    write_burst burst;
    write_burst earlier;
    bit same;
    while (address_queue.size() > 0 && beat_queue.size() >= 64) begin
      burst = new;
      burst.id = address_queue[0].id;
      burst.address = address_queue[0].address;
      void'(address_queue.pop_front());
      for (int beat = 0; beat < 64; beat++) burst.beats.push_back(beat_queue.pop_front());
      for (int beat = 1; beat < 64; beat++)
        if (burst.beats[beat][223:192] != burst.beats[0][223:192] + 32'(beat))
          fail($sformatf("segment at %h: beat %0d has seq %0d after first seq %0d", burst.address, beat,
                         burst.beats[beat][223:192], burst.beats[0][223:192]));
      if (failed_bursts.exists(burst.address)) begin
        earlier = failed_bursts[burst.address];
        same = 1'b1;
        for (int beat = 0; beat < 64; beat++) if (earlier.beats[beat] != burst.beats[beat]) same = 1'b0;
        if (!same) fail($sformatf("the retry of the segment at %h carries other data", burst.address));
        failed_bursts.delete(burst.address);
      end
      burst.response = (write_response_plan.size() > 0) ? write_response_plan.pop_front() : RESP_OKAY;
      burst.due = cycle + host_random.between(host_write_delay_min, host_write_delay_max);
      response_queue.push_back(burst);
    end
  endfunction

  function automatic void finish_write();
    write_burst burst;
    burst = response_shown;
    response_shown = null;
    writes_outstanding--;
    if (burst.response == RESP_OKAY) begin
      for (int beat = 0; beat < 64; beat++) memory[59'((burst.address >> 5) + 64'(beat))] = burst.beats[beat];
      host_write_bursts++;
    end else begin
      failed_bursts[burst.address] = burst;
      host_write_failures++;
    end
  endfunction

  function automatic void take_read_address();
    bit failed;
    logic [255:0] first;
    if (s_arlen > 8'd63 || s_arsize != 3'd5 || s_arburst != 2'b01)
      fail($sformatf("read burst len %0d size %0d burst %0d, expected at most 63, 5, 1", s_arlen, s_arsize, s_arburst));
    if (s_arid > 4'd1) fail($sformatf("ARID %0d, expected 0 (refill) or 1 (stream)", s_arid));
    if (s_arcache != axi_cache || s_arprot != axi_prot)
      fail($sformatf("ARCACHE %h ARPROT %h, expected %h %h", s_arcache, s_arprot, axi_cache, axi_prot));
    if (s_araddr[4:0] != 5'h0) fail($sformatf("read address %h is not entry aligned", s_araddr));
    void'(slot_address(s_araddr, (int'(s_arlen) + 1) * 32, "read"));
    if (read_active) fail("a second read burst was started with one outstanding");
    failed = 1'b0;
    if (s_arid == 4'd0) begin
      host_refill_reads++;
      if (refill_error_plan.size() > 0) failed = refill_error_plan.pop_front();
    end else begin
      host_stream_reads++;
      if (stream_error_plan.size() > 0) failed = stream_error_plan.pop_front();
      first = read_entry(s_araddr);
      if (failed) stream_error_first_seq = first[223:192];
    end
    if (failed) host_read_failures++;
    read_active = 1'b1;
    read_id = s_arid;
    read_address = s_araddr;
    read_length = int'(s_arlen) + 1;
    read_index = 0;
    read_failed = failed;
  endfunction

  function automatic bit beat_failed(int unsigned index);
    if (!read_failed) return 1'b0;
    if (read_id != 4'd0 || refill_error_beat >= 64) return 1'b1;
    return index == ((refill_error_beat < read_length) ? refill_error_beat : read_length - 1);
  endfunction

  // sample
  always begin
    @(negedge clk);
    #(quarter_ns * 1ns);
    s_rst_n = rst_n;
    s_awid = awid;
    s_awaddr = awaddr;
    s_awlen = awlen;
    s_awsize = awsize;
    s_awburst = awburst;
    s_awcache = awcache;
    s_awprot = awprot;
    s_awvalid = awvalid;
    s_awready = awready;
    s_wdata = wdata;
    s_wstrb = wstrb;
    s_wlast = wlast;
    s_wvalid = wvalid;
    s_wready = wready;
    s_bvalid = bvalid;
    s_bready = bready;
    s_arid = arid;
    s_araddr = araddr;
    s_arlen = arlen;
    s_arsize = arsize;
    s_arburst = arburst;
    s_arcache = arcache;
    s_arprot = arprot;
    s_arvalid = arvalid;
    s_arready = arready;
    s_rvalid = rvalid;
    s_rready = rready;
  end

  // evaluate the edge, then drive for the next one
  logic [63:0] filler;
  logic [255:0] entry;
  bit earlier_id;

  always begin
    @(posedge clk);
    #(eighth_ns * 1ns);
    if (!s_rst_n) begin
      reset_state();
    end else begin
      // stability of master outputs
      if (p_awvalid && !p_awready && (!s_awvalid || p_aw_fields != {s_awid, s_awaddr, s_awlen, s_awcache, s_awprot}))
        fail("AWVALID dropped or AW changed before AWREADY");
      if (p_wvalid && !p_wready && (!s_wvalid || p_w_fields != {s_wdata, s_wstrb, s_wlast}))
        fail("WVALID dropped or W changed before WREADY");
      if (p_arvalid && !p_arready && (!s_arvalid || p_ar_fields != {s_arid, s_araddr, s_arlen, s_arcache, s_arprot}))
        fail("ARVALID dropped or AR changed before ARREADY");

      if (s_awvalid && s_awready) take_write_address();
      if (s_wvalid && s_wready) take_write_beat();
      assemble_bursts();
      if (s_bvalid && s_bready) finish_write();
      if (s_arvalid && s_arready) take_read_address();
      if (s_rvalid && s_rready) begin
        read_shown = 1'b0;
        read_index++;
        if (read_index == read_length) read_active = 1'b0;
      end
    end
    p_awvalid = s_awvalid && s_rst_n;
    p_awready = s_awready;
    p_aw_fields = {s_awid, s_awaddr, s_awlen, s_awcache, s_awprot};
    p_wvalid = s_wvalid && s_rst_n;
    p_wready = s_wready;
    p_w_fields = {s_wdata, s_wstrb, s_wlast};
    p_arvalid = s_arvalid && s_rst_n;
    p_arready = s_arready;
    p_ar_fields = {s_arid, s_araddr, s_arlen, s_arcache, s_arprot};
    if (address_queue.size() == 0 && beat_queue.size() == 0 && response_queue.size() == 0 && response_shown == null
        && !read_active && !s_awvalid && !s_wvalid && !s_arvalid)
      host_idle_cycles++;
    else
      host_idle_cycles = 0;

    @(negedge clk);
    if (!s_rst_n) begin
      reset_state();
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
    end else begin
      awready <= !host_awready_hold && !host_random.chance(host_awready_stall);
      wready <= !host_random.chance(host_wready_stall);
      arready <= !read_active && !host_random.chance(host_arready_stall);

      // write responses, in order unless reordering is asked for
      if (response_shown == null && !host_write_response_hold) begin
        for (int index = 0; index < response_queue.size(); index++) begin
          if (response_queue[index].due <= cycle && !host_write_id_hold[response_queue[index].id[0]]) begin
            earlier_id = 1'b0;
            for (int older = 0; older < index; older++)
              if (response_queue[older].id == response_queue[index].id) earlier_id = 1'b1;
            if (!host_write_reorder || (!earlier_id && (index == response_queue.size() - 1 || host_random.chance(50)))) begin
              response_shown = response_queue[index];
              response_queue.delete(index);
              break;
            end
          end else if (!host_write_reorder) begin
            break;
          end
        end
      end
      filler = host_random.next();
      bvalid <= response_shown != null;
      if (response_shown != null) begin
        bid <= response_shown.id;
        bresp <= response_shown.response;
      end else begin
        bid <= filler[3:0];
        bresp <= filler[5:4];
      end

      // read data
      if (read_active && !read_shown && !host_random.chance(host_rvalid_stall)) read_shown = 1'b1;
      rvalid <= read_shown;
      if (read_shown) begin
        rid <= read_id;
        rlast <= read_index == read_length - 1;
        entry = read_entry(read_address + 64'(read_index * 32));
        if (beat_failed(read_index)) begin
          rresp <= read_index[0] ? RESP_DECERR : RESP_SLVERR;
          rdata <= junk_entry(read_address + 64'(read_index * 32), entry[223:192]);
        end else begin
          rresp <= RESP_OKAY;
          rdata <= entry;
        end
      end else begin
        filler = host_random.next();
        rid <= filler[3:0];
        rlast <= filler[4];
        rresp <= filler[6:5];
        rdata <= {filler, mix64(filler), ~filler, mix64(~filler)};
      end
    end
  end

endmodule
