module tme_csr (
  input  logic        clk,
  input  logic        clk_lite,
  input  logic        core_reset,
  input  logic        lite_reset,
  input  logic        lite_reset_early,
  input  logic        lite_reset_on_core,

  // AXI4-Lite slave
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // configuration
  output logic        cfg_spill_en,
  output logic [5:0]  cfg_segment_limit,
  output logic [63:11] cfg_ring_base,
  output logic [3:0]  cfg_axi_cache,
  output logic [2:0]  cfg_axi_prot,

  // resume launch
  output logic        resume_valid,
  input  logic        resume_ready,
  output logic [63:0] resume_match_bits,
  output logic [29:0] resume_tag,
  output logic [31:0] resume_cursor,

  // status and counters
  input  logic        stat_write_error,
  input  logic        stat_refill_error,
  input  logic        stat_stream_error,
  input  logic        outside_any,
  input  logic [31:0] count_post,
  input  logic [31:0] count_match,
  input  logic [31:0] count_no_match,
  input  logic [31:0] count_defer,
  input  logic [31:0] outside_count
);

  localparam logic [31:0] BLOCK_ID = 32'h544D_4501;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_SEGMENT_LIMIT = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_RING_BASE_LO = 12'h010;
  localparam logic [11:0] ADDR_RING_BASE_HI = 12'h014;
  localparam logic [11:0] ADDR_AXI_ATTR = 12'h018;
  localparam logic [11:0] ADDR_POST_COUNT = 12'h020;
  localparam logic [11:0] ADDR_MATCH_COUNT = 12'h024;
  localparam logic [11:0] ADDR_NO_MATCH_COUNT = 12'h028;
  localparam logic [11:0] ADDR_DEFER_COUNT = 12'h02C;
  localparam logic [11:0] ADDR_OUTSIDE_COUNT = 12'h030;
  localparam logic [11:0] ADDR_RESUME_MATCH_LO = 12'h040;
  localparam logic [11:0] ADDR_RESUME_MATCH_HI = 12'h044;
  localparam logic [11:0] ADDR_RESUME_TAG = 12'h048;
  localparam logic [11:0] ADDR_RESUME_CURSOR = 12'h04C;
  localparam logic [11:0] ADDR_RESUME_GO = 12'h050;

  // AXI4-Lite side, on clk_lite

  logic        core_seen;
  logic        core_down;
  logic        port_open;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [11:0] aw_addr;
  logic [31:0] w_data;
  logic [11:0] ar_addr;
  logic        pending;
  logic        pending_write;
  logic        request_toggle;
  logic        ack_seen;
  logic        b_valid;
  logic        b_error;
  logic        r_valid;
  logic        r_error;
  logic [31:0] r_data;

  logic        aw_ready;
  logic        w_ready;
  logic        ar_ready;
  logic        aw_have;
  logic        w_have;
  logic        ar_have;
  logic        ack_now;
  logic        done;
  logic        write_go;
  logic        read_go;
  logic        write_answer;
  logic        read_answer;

  logic        ack_toggle;
  logic        ack_error;
  logic [31:0] ack_data;

  // core reset as seen here
  always_ff @(posedge clk_lite) begin
    core_seen <= core_reset;
  end

  // Decisions also read core_reset itself, so that every response formed from
  // the edge at which core_seen rises is SLVERR, including one whose
  // acknowledge arrives at that edge.
  assign core_down = core_reset | core_seen;
  assign port_open = ~lite_reset & ~core_seen;

  // one access at a time
  assign aw_ready = port_open & ~aw_held & ~pending & ~b_valid;
  assign w_ready = port_open & ~w_held & ~pending & ~b_valid;
  assign ar_ready = port_open & ~ar_held & ~pending & ~r_valid;

  assign aw_have = aw_held | (s_axil_awvalid & aw_ready);
  assign w_have = w_held | (s_axil_wvalid & w_ready);
  assign ar_have = ar_held | (s_axil_arvalid & ar_ready);

  // A write goes to the core at the edge at which its address and data are
  // both taken, so one that is taken is never lost to an AXI4-Lite reset.
  assign ack_now = ack_toggle ^ ack_seen;
  assign done = pending & (ack_now | core_down);
  assign write_go = aw_have & w_have & ~pending;
  assign read_go = ar_have & ~write_go & ~pending;

  assign write_answer = (write_go & core_down) | (done & pending_write);
  assign read_answer = (read_go & core_down) | (done & ~pending_write);

  // channel capture
  always_ff @(posedge clk_lite) begin
    if (s_axil_awvalid & aw_ready) begin
      aw_addr <= s_axil_awaddr;
    end
    if (s_axil_wvalid & w_ready) begin
      w_data <= s_axil_wdata;
    end
    if (s_axil_arvalid & ar_ready) begin
      ar_addr <= s_axil_araddr;
    end
  end

  // access state
  always_ff @(posedge clk_lite) begin
    if (lite_reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      pending <= 1'b0;
      pending_write <= 1'b0;
      b_valid <= 1'b0;
      b_error <= 1'b0;
      r_valid <= 1'b0;
      r_error <= 1'b0;
    end else begin
      aw_held <= aw_have & ~write_go;
      w_held <= w_have & ~write_go;
      ar_held <= ar_have & ~read_go;
      pending <= (pending & ~done) | ((write_go | read_go) & ~core_down);
      if (write_go | read_go) begin
        pending_write <= write_go;
      end
      b_valid <= write_answer | (b_valid & ~s_axil_bready);
      r_valid <= read_answer | (r_valid & ~s_axil_rready);
      if (write_answer) begin
        b_error <= core_down | ack_error;
      end
      if (read_answer) begin
        r_error <= core_down;
      end
    end
  end

  always_ff @(posedge clk_lite) begin
    if (lite_reset) begin
      r_data <= 32'd0;
    end else if (read_answer) begin
      r_data <= core_down ? 32'd0 : ack_data;
    end
  end

  // Both ends of the handshake return to zero while either domain is in
  // reset, so a reset on one side cannot look like a request or an answer.
  always_ff @(posedge clk_lite) begin
    if (lite_reset | core_down) begin
      request_toggle <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      if (write_go | read_go) begin
        request_toggle <= ~request_toggle;
      end
      ack_seen <= ack_toggle;
    end
  end

  // Port outputs. lite_reset_early rises with s_axil_aresetn itself, so the
  // outputs are low in every cycle of that reset, also while s_axil_aclk
  // stands, and the logic above still sees its reset only at clock edges.
  assign s_axil_awready = aw_ready & ~lite_reset_early;
  assign s_axil_wready = w_ready & ~lite_reset_early;
  assign s_axil_arready = ar_ready & ~lite_reset_early;
  assign s_axil_bvalid = b_valid & ~lite_reset_early;
  assign s_axil_bresp = {b_error & ~lite_reset_early, 1'b0};
  assign s_axil_rvalid = r_valid & ~lite_reset_early;
  assign s_axil_rresp = {r_error & ~lite_reset_early, 1'b0};
  assign s_axil_rdata = r_data & {32{~lite_reset_early}};

  // Core side, in two stages: the request is detected and its address decoded,
  // then the register is read or written and the answer toggled. The request
  // fields stay in their AXI4-Lite registers, which hold while it is pending.

  localparam int REG_ID = 0;
  localparam int REG_CTRL = 1;
  localparam int REG_SEGMENT_LIMIT = 2;
  localparam int REG_STATUS = 3;
  localparam int REG_RING_BASE_LO = 4;
  localparam int REG_RING_BASE_HI = 5;
  localparam int REG_AXI_ATTR = 6;
  localparam int REG_POST_COUNT = 7;
  localparam int REG_MATCH_COUNT = 8;
  localparam int REG_NO_MATCH_COUNT = 9;
  localparam int REG_DEFER_COUNT = 10;
  localparam int REG_OUTSIDE_COUNT = 11;
  localparam int REG_RESUME_MATCH_LO = 12;
  localparam int REG_RESUME_MATCH_HI = 13;
  localparam int REG_RESUME_TAG = 14;
  localparam int REG_RESUME_CURSOR = 15;
  localparam int REG_RESUME_GO = 16;
  localparam int REGISTERS = 17;

  logic                 lite_in_reset;
  logic [3:0]           lite_hold;
  logic                 handshake_reset;
  logic                 request;
  logic                 request_seen;
  logic [11:0]          address;
  logic [REGISTERS-1:0] decode;
  logic                 access;
  logic                 access_write;
  logic [REGISTERS-1:0] select;
  logic                 limit_in_range;
  logic                 refused;
  logic                 write_enable;
  logic                 launch;
  logic [31:0]          read_value;

  logic [31:11]         ring_base_low;
  logic [31:0]          resume_match_low;
  logic [31:0]          resume_match_high;
  logic [29:0]          resume_tag_next;
  logic [31:0]          resume_cursor_next;

  // AXI4-Lite reset as seen here
  // At power-on the AXI4-Lite side may take its reset only at the restart of
  // s_axil_aclk, up to 14 cycles after the reset input rises. The handshake is
  // held for 12 cycles after the reset ends on clk, so that the core never
  // samples that side before it has been reset.
  always_ff @(posedge clk) begin
    lite_in_reset <= lite_reset;
    if (lite_reset_on_core) begin
      lite_hold <= 4'd12;
    end else if (lite_hold != 4'd0) begin
      lite_hold <= lite_hold - 4'd1;
    end
  end

  assign handshake_reset = core_reset | lite_in_reset | (lite_hold != 4'd0);
  assign request = (request_toggle ^ request_seen) & ~handshake_reset;
  assign address = pending_write ? aw_addr : ar_addr;

  // address decode
  always_comb begin
    decode = '0;
    case (address)
      ADDR_ID: decode[REG_ID] = 1'b1;
      ADDR_CTRL: decode[REG_CTRL] = 1'b1;
      ADDR_SEGMENT_LIMIT: decode[REG_SEGMENT_LIMIT] = 1'b1;
      ADDR_STATUS: decode[REG_STATUS] = 1'b1;
      ADDR_RING_BASE_LO: decode[REG_RING_BASE_LO] = 1'b1;
      ADDR_RING_BASE_HI: decode[REG_RING_BASE_HI] = 1'b1;
      ADDR_AXI_ATTR: decode[REG_AXI_ATTR] = 1'b1;
      ADDR_POST_COUNT: decode[REG_POST_COUNT] = 1'b1;
      ADDR_MATCH_COUNT: decode[REG_MATCH_COUNT] = 1'b1;
      ADDR_NO_MATCH_COUNT: decode[REG_NO_MATCH_COUNT] = 1'b1;
      ADDR_DEFER_COUNT: decode[REG_DEFER_COUNT] = 1'b1;
      ADDR_OUTSIDE_COUNT: decode[REG_OUTSIDE_COUNT] = 1'b1;
      ADDR_RESUME_MATCH_LO: decode[REG_RESUME_MATCH_LO] = 1'b1;
      ADDR_RESUME_MATCH_HI: decode[REG_RESUME_MATCH_HI] = 1'b1;
      ADDR_RESUME_TAG: decode[REG_RESUME_TAG] = 1'b1;
      ADDR_RESUME_CURSOR: decode[REG_RESUME_CURSOR] = 1'b1;
      ADDR_RESUME_GO: decode[REG_RESUME_GO] = 1'b1;
      default: ;
    endcase
  end

  // first stage
  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      request_seen <= 1'b0;
    end else if (request) begin
      request_seen <= request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      access <= 1'b0;
    end else begin
      access <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      access_write <= pending_write;
      select <= decode;
    end
  end

  // second stage
  assign limit_in_range = (w_data != 32'd0) & (w_data <= 32'd32);

  assign refused = (select[REG_SEGMENT_LIMIT] & ~limit_in_range)
                 | (select[REG_RING_BASE_HI] & (cfg_spill_en | outside_any))
                 | (select[REG_RESUME_GO] & resume_valid);

  assign write_enable = access & access_write & ~refused;
  assign launch = write_enable & select[REG_RESUME_GO];

  assign read_value = ({32{select[REG_ID]}} & BLOCK_ID)
                    | ({32{select[REG_CTRL]}} & {31'd0, cfg_spill_en})
                    | ({32{select[REG_SEGMENT_LIMIT]}} & {26'd0, cfg_segment_limit})
                    | ({32{select[REG_STATUS]}} & {27'd0, resume_valid, outside_any, stat_stream_error, stat_refill_error, stat_write_error})
                    | ({32{select[REG_RING_BASE_LO]}} & {ring_base_low, 11'd0})
                    | ({32{select[REG_RING_BASE_HI]}} & cfg_ring_base[63:32])
                    | ({32{select[REG_AXI_ATTR]}} & {25'd0, cfg_axi_prot, cfg_axi_cache})
                    | ({32{select[REG_POST_COUNT]}} & count_post)
                    | ({32{select[REG_MATCH_COUNT]}} & count_match)
                    | ({32{select[REG_NO_MATCH_COUNT]}} & count_no_match)
                    | ({32{select[REG_DEFER_COUNT]}} & count_defer)
                    | ({32{select[REG_OUTSIDE_COUNT]}} & outside_count)
                    | ({32{select[REG_RESUME_MATCH_LO]}} & resume_match_low)
                    | ({32{select[REG_RESUME_MATCH_HI]}} & resume_match_high)
                    | ({32{select[REG_RESUME_TAG]}} & {2'd0, resume_tag_next})
                    | ({32{select[REG_RESUME_CURSOR]}} & resume_cursor_next);

  // answer
  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      ack_toggle <= 1'b0;
    end else if (access) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      ack_error <= access_write & refused;
      ack_data <= read_value;
    end
  end

  // registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_spill_en <= 1'b0;
      cfg_segment_limit <= 6'd4;
      ring_base_low <= '0;
      cfg_ring_base <= '0;
      cfg_axi_cache <= 4'h3;
      cfg_axi_prot <= 3'h0;
      resume_match_low <= '0;
      resume_match_high <= '0;
      resume_tag_next <= '0;
      resume_cursor_next <= '0;
    end else if (write_enable) begin
      if (select[REG_CTRL]) begin
        cfg_spill_en <= w_data[0];
      end
      if (select[REG_SEGMENT_LIMIT]) begin
        cfg_segment_limit <= w_data[5:0];
      end
      if (select[REG_RING_BASE_LO]) begin
        ring_base_low <= w_data[31:11];
      end
      if (select[REG_RING_BASE_HI]) begin
        cfg_ring_base <= {w_data, ring_base_low};
      end
      if (select[REG_AXI_ATTR]) begin
        cfg_axi_cache <= w_data[3:0];
        cfg_axi_prot <= w_data[6:4];
      end
      if (select[REG_RESUME_MATCH_LO]) begin
        resume_match_low <= w_data;
      end
      if (select[REG_RESUME_MATCH_HI]) begin
        resume_match_high <= w_data;
      end
      if (select[REG_RESUME_TAG]) begin
        resume_tag_next <= w_data[29:0];
      end
      if (select[REG_RESUME_CURSOR]) begin
        resume_cursor_next <= w_data;
      end
    end
  end

  // resume launch
  always_ff @(posedge clk) begin
    if (core_reset) begin
      resume_valid <= 1'b0;
    end else if (launch) begin
      resume_valid <= 1'b1;
    end else if (resume_ready) begin
      resume_valid <= 1'b0;
    end
  end

  // The launch copy lets firmware set up the next resume while one waits.
  always_ff @(posedge clk) begin
    if (launch) begin
      resume_match_bits <= {resume_match_high, resume_match_low};
      resume_tag <= resume_tag_next;
      resume_cursor <= resume_cursor_next;
    end
  end

endmodule
