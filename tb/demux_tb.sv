// ----------------------------------------------------------------------------
// demux_tb.sv    Self-checking top-level testbench of demux
// ----------------------------------------------------------------------------

module demux_tb;
  import demux_model_pkg::*;

  timeunit 1ps;
  timeprecision 1fs;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  demux_tb_if tb_if ();

  wire [3:0]   dut_tready;
  wire         dut_desc_valid;
  wire [63:0]  dut_desc_data;
  wire         dut_drain_req_ready;
  wire         dut_drain_rsp_valid;
  wire [127:0] dut_drain_rsp_data;
  wire         dut_ahb_hreadyout;
  wire         dut_ahb_hresp;
  wire [31:0]  dut_ahb_hrdata;
  wire         dut_irq;

  // Outputs reach the interface only when they change. A virtual-interface
  // member that the design drives directly is written at every evaluation,
  // and Verilator's scheduler then never settles in a coverage build.
  initial forever begin
    tb_if.tready          = dut_tready;
    tb_if.desc_valid      = dut_desc_valid;
    tb_if.desc_data       = dut_desc_data;
    tb_if.drain_req_ready = dut_drain_req_ready;
    tb_if.drain_rsp_valid = dut_drain_rsp_valid;
    tb_if.drain_rsp_data  = dut_drain_rsp_data;
    tb_if.ahb_hreadyout   = dut_ahb_hreadyout;
    tb_if.ahb_hresp       = dut_ahb_hresp;
    tb_if.ahb_hrdata      = dut_ahb_hrdata;
    tb_if.irq             = dut_irq;
    @(dut_tready or dut_desc_valid or dut_desc_data or dut_drain_req_ready or dut_drain_rsp_valid or
      dut_drain_rsp_data or dut_ahb_hreadyout or dut_ahb_hresp or dut_ahb_hrdata or dut_irq);
  end

  demux dut (
    .core_clk          (tb_if.core_clk),
    .core_rst_n        (tb_if.core_rst_n),
    .fabric_clk        (tb_if.fabric_clk),
    .fabric_rst_n      (tb_if.fabric_rst_n),
    .test_mode         (tb_if.test_mode),
    .scan_en           (tb_if.scan_en),
    .scan_in           (tb_if.scan_in),
    .scan_out          (tb_if.scan_out),
    .in0_tdata         (tb_if.tdata[0]),
    .in0_tkeep         (tb_if.tkeep[0]),
    .in0_tlast         (tb_if.tlast[0]),
    .in0_tvalid        (tb_if.tvalid[0]),
    .in0_tready        (dut_tready[0]),
    .in0_carrier       (tb_if.carrier[0]),
    .in0_tbtag         (tb_if.tbtag[0]),
    .in0_tfirst        (tb_if.tfirst[0]),
    .in1_tdata         (tb_if.tdata[1]),
    .in1_tkeep         (tb_if.tkeep[1]),
    .in1_tlast         (tb_if.tlast[1]),
    .in1_tvalid        (tb_if.tvalid[1]),
    .in1_tready        (dut_tready[1]),
    .in1_carrier       (tb_if.carrier[1]),
    .in1_tbtag         (tb_if.tbtag[1]),
    .in1_tfirst        (tb_if.tfirst[1]),
    .in2_tdata         (tb_if.tdata[2]),
    .in2_tkeep         (tb_if.tkeep[2]),
    .in2_tlast         (tb_if.tlast[2]),
    .in2_tvalid        (tb_if.tvalid[2]),
    .in2_tready        (dut_tready[2]),
    .in2_carrier       (tb_if.carrier[2]),
    .in2_tbtag         (tb_if.tbtag[2]),
    .in2_tfirst        (tb_if.tfirst[2]),
    .in3_tdata         (tb_if.tdata[3]),
    .in3_tkeep         (tb_if.tkeep[3]),
    .in3_tlast         (tb_if.tlast[3]),
    .in3_tvalid        (tb_if.tvalid[3]),
    .in3_tready        (dut_tready[3]),
    .in3_carrier       (tb_if.carrier[3]),
    .in3_tbtag         (tb_if.tbtag[3]),
    .in3_tfirst        (tb_if.tfirst[3]),
    .desc_valid        (dut_desc_valid),
    .desc_ready        (tb_if.desc_ready),
    .desc_data         (dut_desc_data),
    .drain_req_valid   (tb_if.drain_req_valid),
    .drain_req_ready   (dut_drain_req_ready),
    .drain_req_line    (tb_if.drain_req_line),
    .drain_req_queue   (tb_if.drain_req_queue),
    .drain_req_release (tb_if.drain_req_release),
    .drain_rsp_valid   (dut_drain_rsp_valid),
    .drain_rsp_data    (dut_drain_rsp_data),
    .ahb_hsel          (tb_if.ahb_hsel),
    .ahb_haddr         (tb_if.ahb_haddr),
    .ahb_htrans        (tb_if.ahb_htrans),
    .ahb_hwrite        (tb_if.ahb_hwrite),
    .ahb_hsize         (tb_if.ahb_hsize),
    .ahb_hwdata        (tb_if.ahb_hwdata),
    .ahb_hready        (tb_if.ahb_hready),
    .ahb_hreadyout     (dut_ahb_hreadyout),
    .ahb_hresp         (dut_ahb_hresp),
    .ahb_hrdata        (dut_ahb_hrdata),
    .irq               (dut_irq)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real     core_period   = 1162.57;
  real     fabric_period = 3255.21;
  realtime core_rise     = 0;
  realtime fabric_rise   = 0;

  // Delays are in picoseconds, and the periods exact to the femtosecond
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period = period_ns * 1000.0;
    forever begin
      #(core_period / 2.0);
      if (!tb_if.core_clk)
        core_rise = $realtime;
      tb_if.core_clk = ~tb_if.core_clk;
    end
  end

  // The fabric clock starts at an odd phase of the core clock
  initial begin
    #(fabric_period * 0.37);
    forever begin
      #(fabric_period / 2.0);
      if (!tb_if.fabric_clk)
        fabric_rise = $realtime;
      tb_if.fabric_clk = ~tb_if.fabric_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Shared types
  // --------------------------------------------------------------------------

  class TrafficConfig;
    int len_min        = 64;
    int len_max        = 600;
    bit whole_beats    = 0;
    int sdu_min        = 1;
    int sdu_max        = 300;
    int ce_pct         = 5;
    int ce_max         = 24;
    int pad_pct        = 30;
    int unmapped_pct   = 0;
    int empty_beat_pct = 0;
    int channels[$];
    int unmapped[$];
  endclass

  class DrainRequest;
    int     line      = 0;
    int     queue     = 0;
    bit     frees     = 0;
    bit     check     = 0;
    bit     expect_ok = 0;
    longint accepted  = 0;
  endclass

  typedef struct {
    longint     at;
    int         line;
    bit [127:0] image;
    bit [15:0]  known;
  } response_t;

  class AhbOp;
    int        kind          = 0;
    bit        seq           = 0;
    int        addr          = 0;
    bit [31:0] wdata         = '0;
    int        foreign_waits = 0;
    longint    at_fabric     = 0;
    bit        done          = 0;
    bit        err           = 0;
    bit [31:0] rdata         = '0;
    int        waits         = 0;
    longint    start_fabric  = 0;
    int        start_edge_no = 0;
    longint    end_core      = 0;
    longint    end_fabric    = 0;
    bit        no_apply      = 0;
    bit        in_wait       = 0;
    bit        reset_hit     = 0;
    bit        maybe_lost    = 0;
    int        end_edge_no   = 0;
    int        start_fall_no = 0;
  endclass

  // --------------------------------------------------------------------------
  // Bench
  // --------------------------------------------------------------------------

  // State and procedures sit in a class, so that the simulator compiles each
  // procedure once instead of inlining it at every call.
  class Bench;
    virtual demux_tb_if vif;

    // Input values for the ports, applied by the module a quarter period
    // after each edge
    bit [3:0][31:0] drv_tdata             = '0;
    bit [3:0][3:0]  drv_tkeep             = '0;
    bit [3:0]       drv_tlast             = '0;
    bit [3:0]       drv_tvalid            = '0;
    bit [3:0][3:0]  drv_carrier           = '0;
    bit [3:0][7:0]  drv_tbtag             = '0;
    bit [3:0]       drv_tfirst            = '0;
    bit             drv_desc_ready        = 0;
    bit             drv_drain_req_valid   = 0;
    bit [11:0]      drv_drain_req_line    = '0;
    bit [5:0]       drv_drain_req_queue   = '0;
    bit             drv_drain_req_release = 0;
    bit             drv_ahb_hsel          = 0;
    bit [11:0]      drv_ahb_haddr         = '0;
    bit [1:0]       drv_ahb_htrans        = '0;
    bit             drv_ahb_hwrite        = 0;
    bit [2:0]       drv_ahb_hsize         = '0;
    bit [31:0]      drv_ahb_hwdata        = '0;
    bit             drv_ahb_foreign       = 0;
    bit             drv_ahb_foreign_ready = 1;
    bit             bus_in_reset          = 1;
    bit             drv_core_rst_n        = 0;
    bit             drv_fabric_rst_n      = 0;
    event           reset_change;

    function automatic void set_resets(bit core_rst_n, bit fabric_rst_n);
      drv_core_rst_n   = core_rst_n;
      drv_fabric_rst_n = fabric_rst_n;
      -> reset_change;
    endfunction

    // ------------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------------

    string test_name;
    int    seed          = 0;
    real   core_period   = 1162.57;
    real   fabric_period = 3255.21;
    int    errors        = 0;
    int    error_limit   = 30;
    real   run_limit_ns  = 0;
    Rng    rng;
    Rng    lane_rng[4];
    Rng    bus_rng;
    int    queues        = 32;

    function automatic void fail(string text);
      errors++;
      if (errors <= error_limit)
        $display("ERROR [%0.3f ns, core edge %0d] %s", $realtime / 1000.0, core_cycle, text);
    endfunction

    function automatic void note(string text);
      $display("[%0.3f ns] %s", $realtime / 1000.0, text);
    endfunction

    // ------------------------------------------------------------------------
    // Edge counters
    // ------------------------------------------------------------------------

    // Edge numbers restart at each reset release: 0 while the reset input is
    // low, 1 at the first rising edge that samples it high. Fall numbers
    // count the edges that sample the input low, from 1.
    longint  core_cycle           = 0;
    int      core_edge_no         = 0;
    int      core_fall_no         = 0;
    bit      core_in_reset        = 0;
    bit      core_short_reset     = 0;
    int      core_low_first       = 1;
    longint  fabric_cycle         = 0;
    int      fabric_edge_no       = 0;
    int      fabric_fall_no       = 0;
    bit      fabric_in_reset      = 0;
    longint  core_release_cycle   = 0;
    longint  fabric_release_cycle = 0;
    realtime fabric_edge_time     = 0;
    real     window_from_ns       = 0;
    real     window_to_ns         = 0;
    bit      quiet_inputs         = 0;

    // ------------------------------------------------------------------------
    // Model state
    // ------------------------------------------------------------------------

    QueueModel queue_state [64];
    int        map_queue [64]   = '{default: 0};
    bit        map_en [64]      = '{default: 0};

    bit [127:0] line_img [LINES];
    bit [15:0]  line_known [LINES];

    Element expected_desc [4][$];
    Element expected_ce [4][$];
    Element sdu_all [$];
    Element ce_all [$];
    int     block_seq            = 0;

    // Raw event counts since the last core reset, and the values at the last
    // clear of each counter and ERRORS bit
    longint raw_unmapped   = 0;
    longint raw_tb_errors  = 0;
    longint raw_release    = 0;
    longint raw_desc       = 0;
    longint base_dropped   = 0;
    longint base_unmapped  = 0;
    longint base_tb_errors = 0;
    longint base_release   = 0;
    longint base_ce_lo     = 0;
    longint base_ce_hi     = 0;
    longint base_desc      = 0;
    longint err_base [5]   = '{default: 0};
    longint err_base_hi_ce = 0;

    bit [6:0] irq_enable_m        = '0;
    longint   irq_enable_fabric   = 0;
    bit       status_core_reset_m = 0;
    bit       status_known        = 0;

    Engine  ce_engine;
    longint ce_drop_from    = -1;
    longint ce_drop_to      = -1;
    longint ce_lost_from    = -1;
    longint ce_lost_to      = -1;
    longint ce_entries_read = 0;

    // ------------------------------------------------------------------------
    // Traffic sources
    // ------------------------------------------------------------------------

    Block         lane_blocks [4][$];
    int           lane_beat [4]       = '{default: 0};
    bit           lane_show [4]       = '{default: 0};
    bit           lane_hold [4]       = '{default: 0};
    int           lane_valid_pct [4]  = '{default: 0};
    bit [3:0]     lane_noise_keep [4] = '{default: 0};
    bit [3:0]     lane_noise_car [4]  = '{default: 0};
    bit [7:0]     lane_noise_tag [4]  = '{default: 0};
    bit           feed_on [4]         = '{default: 0};
    TrafficConfig feed_config [4];
    longint       lane_bytes [4]      = '{default: 0};
    longint       lane_beats [4]      = '{default: 0};
    longint       lane_stall [4]      = '{default: 0};
    longint       lane_ready_low [4]  = '{default: 0};
    bit           expect_ready_high   = 0;
    longint       window_from         = -1;
    longint       window_to           = -1;
    longint       window_bytes        = 0;
    longint       window_lines        = 0;
    longint       window_drain        = 0;
    longint       window_desc         = 0;

    // ------------------------------------------------------------------------
    // Descriptor consumer and drain requester
    // ------------------------------------------------------------------------

    localparam int READY_LOW    = 0;
    localparam int READY_HIGH   = 1;
    localparam int READY_RANDOM = 2;
    localparam int READY_PULSE  = 3;



    int        ready_mode      = READY_HIGH;
    int        ready_pct       = 50;
    int        pulse_gap       = 0;
    bit        prev_valid      = 0;
    bit        prev_ready      = 0;
    bit [63:0] prev_data       = '0;
    longint    desc_count      = 0;
    longint    last_desc_cycle = 0;
    bit        latency_on      = 0;
    int        latency_limit   = 12;
    int        latency_max     = -1;
    int        latency_count   = 0;

    bit     consumer_on    = 1;
    int     release_pct    = 100;
    Element ready_sdus [$];
    Element held_sdus [$];
    int     tail_line [64] = '{default: 0};
    DrainRequest   drain_q [$];
    DrainRequest   drain_cur;
    int drain_pct = 100;
    response_t responses [$];
    longint drain_accepts   = 0;
    longint drain_responses = 0;

    // ------------------------------------------------------------------------
    // AHB master
    // ------------------------------------------------------------------------

    localparam int OP_READ    = 0;
    localparam int OP_WRITE   = 1;
    localparam int OP_IDLE    = 2;
    localparam int OP_BUSY    = 3;
    localparam int OP_FOREIGN = 4;


    AhbOp      ahb_q [$];
    AhbOp      addr_op;
    AhbOp      data_op;
    bit error_first_cycle = 0;
    bit irq_held_low      = 0;

    bit     ce_reader_on       = 0;
    bit     ce_reader_busy     = 0;
    Element ce_candidates [$];
    int     ce_lane            = 0;
    int     ce_idx             = 0;
    bit     ce_resync          = 0;
    longint ce_last_entry_core = 0;


    // ------------------------------------------------------------------------
    // Model functions
    // ------------------------------------------------------------------------

    function automatic bit sdu_mapped(Element e);
      int q;
      if (e.channel < 0 || !map_en[e.channel])
        return 0;
      q = map_queue[e.channel];
      return q < queues && queue_state[q].enabled;
    endfunction

    function automatic bit is_fabric_reg(int addr);
      return (addr & 'hFFC) <= REG_CE_LEVEL;
    endfunction

    function automatic void forget_lines();
      for (int i = 0; i < LINES; i++)
        line_known[i] = '0;
    endfunction

    function automatic int lines_of(int q, int start, int j);
      return queue_state[q].line_at((queue_state[q].off(start) + j) % queue_state[q].size);
    endfunction

    // Counts derived from the element lists once every outcome is known
    function automatic longint count_sdu_dropped();
      longint n = 0;
      foreach (sdu_all[i])
        if (sdu_all[i].skipped)
          n++;
      return n;
    endfunction

    function automatic void count_ce_dropped(output longint lo, output longint hi);
      lo = 0;
      hi = 0;
      foreach (ce_all[i]) begin
        Element e = ce_all[i];
        if (e.skipped && !e.nocount) begin
          if (e.verdict == V_LOSTOK) begin
            hi++;
          end else begin
            lo++;
            hi++;
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Traffic generator
    // ------------------------------------------------------------------------

    localparam int FIXED_CE [12] = '{47, 48, 49, 51, 52, 56, 57, 58, 59, 60, 61, 62};
    localparam int VAR_CE   [4]  = '{50, 53, 54, 55};

    function automatic Block new_block(int lane, Rng r);
      bit [3:0] car = {r.range(0, 3) & 3, 2'(lane)};
      Block     b   = new(block_seq++, lane, car, r.byte8());
      return b;
    endfunction

    // Appends one SDU on channel ch (negative: unmapped two-octet eLCID)
    function automatic void add_sdu(Block b, int ch, int length, Rng r, int f = -1, int avail = -1);
      if (ch < 0)
        b.sdu_elcid(r.range(31, 65535), length, r, f, avail);
      else if (ch <= 32)
        b.sdu(ch, length, r, f, avail);
      else
        b.sdu_elcid(ch - 33, length, r, f, avail);
    endfunction

    function automatic void add_random_ce(Block b, int room, int max_len, Rng r);
      int pick = r.range(0, 9);
      if (pick < 5) begin
        int lcid = FIXED_CE[r.range(0, 11)];
        if (fixed_ce_size(lcid) + 1 <= room) begin
          b.ce_fixed(lcid, r);
          return;
        end
      end
      begin
        int lcid = (pick < 8) ? 34 : VAR_CE[r.range(0, 3)];
        int hlen = (lcid == 34) ? 3 : 2;
        int top  = room - hlen;
        if (top < 0) begin
          b.padding(room, r);
          return;
        end
        if (top > max_len)
          top = max_len;
        if (lcid == 34)
          b.ce_elcid(r.byte8(), r.range(0, top), r, 0);
        else
          b.ce_var(lcid, r.range(0, top), r, 0);
      end
    endfunction

    function automatic Block make_block(int lane, TrafficConfig c, Rng r);
      Block b      = new_block(lane, r);
      int   target = r.range(c.len_min, c.len_max);
      int   body;
      if (c.whole_beats) begin
        target = target & ~3;
        if (target < 4)
          target = 4;
      end
      body = target;
      if (r.chance(c.pad_pct))
        body = target - r.range(1, 24);
      while (b.size() < body) begin
        int room = body - b.size();
        if (room < 3)
          break;
        if (r.chance(c.ce_pct)) begin
          add_random_ce(b, room, c.ce_max, r);
        end else begin
          int ch;
          int hlen;
          int top;
          if (c.unmapped.size() > 0 && r.chance(c.unmapped_pct))
            ch = c.unmapped[r.range(0, c.unmapped.size() - 1)];
          else
            ch = c.channels[r.range(0, c.channels.size() - 1)];
          hlen = (ch >= 0 && ch <= 32) ? 2 : 4;
          top  = room - hlen - 1;
          if (top > c.sdu_max)
            top = c.sdu_max;
          if (top < c.sdu_min)
            break;
          add_sdu(b, ch, r.range(c.sdu_min, top), r, (top > 255) ? -1 : 0);
        end
      end
      if (b.size() < target)
        b.padding(target - b.size(), r);
      b.finish(r, r.chance(c.empty_beat_pct));
      return b;
    endfunction

    function automatic void send(Block b);
      lane_blocks[b.lane].push_back(b);
    endfunction

    // ------------------------------------------------------------------------
    // Core domain at every rising edge
    // ------------------------------------------------------------------------

    function automatic void core_sample();
      bit window;
      core_cycle++;
      core_edge_no = vif.core_rst_n ? core_edge_no + 1 : 0;
      core_fall_no = vif.core_rst_n ? 0 : core_fall_no + 1;
      if (core_fall_no >= 2) begin
        core_in_reset  = 1;
        core_low_first = 1;
      end
      // An input that fell and rose since the last edge is never sampled low.
      // This edge is then edge 1 of both the assertion and the release, and
      // the outputs are low as seen at edges 3 to 5 only.
      if (core_short_reset) begin
        core_edge_no     = 1;
        core_in_reset    = 1;
        core_low_first   = 3;
        core_short_reset = 0;
      end
      if (core_edge_no == 1)
        core_release_cycle = core_cycle;
      if (core_cycle == window_from)
        window_from_ns = $realtime / 1000.0;
      if (core_cycle == window_to)
        window_to_ns = $realtime / 1000.0;
      window = (core_edge_no <= 5);
      core_checks(window);
      if (core_edge_no >= 5)
        core_in_reset = 0;
      for (int l = 0; l < 4; l++)
        lane_sample(l, window);
      desc_sample(window);
      drain_sample(window);
      evaluate_engines();
    endfunction

    function automatic void core_drive();
      for (int l = 0; l < 4; l++)
        lane_drive(l);
      desc_drive();
      drain_drive();
    endfunction

    // Outputs seen at an edge were set at the edge before, so they are low
    // from the third edge after the input falls to the fifth after it rises
    function automatic bit core_outputs_low();
      return core_fall_no >= 3 || (core_in_reset && core_edge_no >= core_low_first && core_edge_no <= 5);
    endfunction

    function automatic string core_edge_text();
      return vif.core_rst_n ? $sformatf("core edge %0d of the release", core_edge_no)
                            : $sformatf("core edge %0d of the assertion", core_fall_no);
    endfunction

    function automatic void core_checks(bit window);
      if (core_cycle <= 2)
        return;
      if ($isunknown(vif.tready) || $isunknown(vif.desc_valid) || $isunknown(vif.drain_req_ready) || $isunknown(vif.drain_rsp_valid))
        fail($sformatf("unknown core output: tready %b desc_valid %b drain_req_ready %b drain_rsp_valid %b",
                       vif.tready, vif.desc_valid, vif.drain_req_ready, vif.drain_rsp_valid));
      if (core_outputs_low()) begin
        if (vif.tready !== 4'b0000)
          fail($sformatf("in_tready %b high at %s", vif.tready, core_edge_text()));
        if (vif.drain_req_ready !== 1'b0)
          fail($sformatf("drain_req_ready high at %s", core_edge_text()));
        if (vif.desc_valid !== 1'b0)
          fail($sformatf("desc_valid high at %s", core_edge_text()));
        if (vif.drain_rsp_valid !== 1'b0)
          fail($sformatf("drain_rsp_valid high at %s", core_edge_text()));
      end else if (!window) begin
        if (vif.drain_req_ready !== 1'b1)
          fail("drain_req_ready low with the core domain out of reset");
        if (expect_ready_high && vif.tready !== 4'b1111)
          fail($sformatf("in_tready %b low under light traffic", vif.tready));
        if (vif.desc_valid === 1'b1 && $isunknown(vif.desc_data))
          fail("unknown desc_data with desc_valid high");
        if (vif.drain_rsp_valid === 1'b1 && $isunknown(vif.drain_rsp_data))
          fail("unknown drain_rsp_data with drain_rsp_valid high");
      end
    endfunction

    // ------------------------------------------------------------------------
    // Ingest lanes
    // ------------------------------------------------------------------------

    // A block cut off by a core reset goes on without model effects, also
    // where the reset may take or lose its beats
    function automatic void lane_sample(int l, bit window);
      if (lane_show[l] && vif.tready[l] === 1'b1) begin
        if (!window || lane_blocks[l][0].headless)
          accept_beat(l);
        lane_show[l] = 0;
      end
      if (!window && core_cycle > 2) begin
        if (vif.tvalid[l] && vif.tready[l] !== 1'b1)
          lane_stall[l]++;
        if (vif.tready[l] !== 1'b1)
          lane_ready_low[l]++;
      end
    endfunction

    function automatic void accept_beat(int l);
      Block b     = lane_blocks[l][0];
      int   k     = lane_beat[l];
      int   last  = b.beats() - 1;
      int   bytes = (k == last) ? $countones(b.keep_last) : 4;
      if (k == 0)
        b.first_edge = core_cycle;
      lane_bytes[l] += bytes;
      lane_beats[l]++;
      if (core_cycle >= window_from && core_cycle <= window_to)
        window_bytes += bytes;
      while (b.next_hdr < b.elems.size() && b.elems[b.next_hdr].hdr_beat <= k) begin
        header_accepted(b.elems[b.next_hdr]);
        b.next_hdr++;
      end
      while (b.next_last < b.elems.size() && b.elems[b.next_last].last_beat <= k) begin
        b.elems[b.next_last].t_last = core_cycle;
        b.next_last++;
      end
      if (k == last) begin
        if (b.tb_error())
          raw_tb_errors++;
        void'(lane_blocks[l].pop_front());
        lane_beat[l] = 0;
      end else begin
        lane_beat[l]++;
      end
    endfunction

    function automatic void header_accepted(Element e);
      e.t_hdr = core_cycle;
      if (e.is_sdu) begin
        if (e.length == 0)
          return;
        if (!sdu_mapped(e)) begin
          raw_unmapped++;
          return;
        end
        e.mapped  = 1;
        e.queue   = map_queue[e.channel];
        e.verdict = V_PENDING;
        expected_desc[e.lane].push_back(e);
        sdu_all.push_back(e);
        queue_state[e.queue].engine.add(e);
        if (core_cycle >= window_from && core_cycle <= window_to)
          window_lines += e.lines;
      end else begin
        longint t = e.t_hdr;
        if (ce_drop_from >= 0 && t >= ce_drop_from && (ce_drop_to < 0 || t <= ce_drop_to)) begin
          e.verdict = V_DROP;
        end else if (ce_lost_from >= 0 && t >= ce_lost_from && (ce_lost_to < 0 || t <= ce_lost_to)) begin
          e.verdict = V_LOSTOK;
          ce_engine.add(e);
        end else begin
          e.verdict = V_PENDING;
          ce_engine.add(e);
        end
        expected_ce[e.lane].push_back(e);
        ce_all.push_back(e);
        ce_last_hdr_core = core_cycle;
      end
    endfunction

    function automatic void lane_drive(int l);
      if (!lane_show[l]) begin
        if (feed_on[l] && lane_blocks[l].size() < 2)
          send(make_block(l, feed_config[l], lane_rng[l]));
        if (lane_blocks[l].size() > 0 && !lane_hold[l] &&
            (lane_valid_pct[l] >= 100 || lane_rng[l].chance(lane_valid_pct[l]))) begin
          lane_show[l]       = 1;
          lane_noise_keep[l] = rng.u32();
          lane_noise_car[l]  = rng.u32();
          lane_noise_tag[l]  = rng.u32();
        end
      end
      if (lane_show[l]) begin
        Block b    = lane_blocks[l][0];
        int   k    = lane_beat[l];
        bit   last = (k == b.beats() - 1);
        drv_tdata[l]   = b.words[k];
        drv_tkeep[l]   = last ? b.keep_last : lane_noise_keep[l];
        drv_tlast[l]   = last;
        drv_tfirst[l]  = (k == 0) && !b.headless;
        drv_tvalid[l]  = 1'b1;
        drv_carrier[l] = (k == 0) ? b.carrier : lane_noise_car[l];
        drv_tbtag[l]   = (k == 0) ? b.tbtag : lane_noise_tag[l];
      end else if (quiet_inputs) begin
        drv_tvalid[l]  = 1'b0;
        drv_tdata[l]   = '0;
        drv_tkeep[l]   = '0;
        drv_tlast[l]   = 1'b0;
        drv_tfirst[l]  = 1'b0;
        drv_carrier[l] = '0;
        drv_tbtag[l]   = '0;
      end else begin
        drv_tvalid[l]  = 1'b0;
        drv_tdata[l]   = rng.u32();
        drv_tkeep[l]   = rng.u32();
        drv_tlast[l]   = rng.chance(50);
        drv_tfirst[l]  = rng.chance(50);
        drv_carrier[l] = rng.u32();
        drv_tbtag[l]   = rng.u32();
      end
    endfunction

    // ------------------------------------------------------------------------
    // Verdicts
    // ------------------------------------------------------------------------

    // Outcomes go to the space verdicts as well
    function automatic void mark_skipped(Element e);
      if (e.skipped)
        return;
      e.skipped = 1;
      if (e.engine != null)
        e.engine.skipped(e);
    endfunction

    function automatic void mark_found(Element e);
      if (e.skipped && e.engine != null)
        e.engine.restored(e);
      e.skipped = 0;
      e.found   = 1;
      if (e.engine != null)
        e.engine.found(e);
    endfunction

    // A descriptor given to the wrong one of two equal SDUs moves to its twin
    function automatic bit swap_twin(Element e, bit was_found);
      foreach (e.twins[i]) begin
        Element t = e.twins[i];
        if (was_found && !t.found && t.verdict != V_DROP) begin
          mark_found(t);
          t.start   = e.start;
          t.t_found = e.t_found;
          e.found   = 0;
          mark_skipped(e);
          foreach (expected_desc[t.lane][j])
            if (expected_desc[t.lane][j] == t) begin
              expected_desc[t.lane].delete(j);
              break;
            end
          return 1;
        end
        if (!was_found && t.found && t.verdict != V_STORE) begin
          mark_found(e);
          e.start   = t.start;
          e.t_found = t.t_found;
          t.found   = 0;
          mark_skipped(t);
          return 1;
        end
      end
      return 0;
    endfunction

    function automatic void evaluate_engines();
      Element decided[$];
      for (int q = 0; q < 64; q++)
        if (!queue_state[q].engine.idle())
          queue_state[q].engine.evaluate(core_cycle, decided);
      foreach (decided[i]) begin
        Element e = decided[i];
        if (e.verdict == V_STORE && e.skipped && !swap_twin(e, 0))
          fail($sformatf("%s got no descriptor although its queue had room", e.describe()));
        if (e.verdict == V_DROP && e.found && !swap_twin(e, 1))
          fail($sformatf("%s got a descriptor although its queue had no room", e.describe()));
      end
      decided.delete();
      if (!ce_engine.idle())
        ce_engine.evaluate(core_cycle, decided);
      foreach (decided[i]) begin
        Element e = decided[i];
        if (e.verdict == V_STORE && e.skipped)
          fail($sformatf("%s missing from the CE FIFO although it had room", e.describe()));
        if (e.verdict == V_DROP && e.found)
          fail($sformatf("%s written to the CE FIFO although it had no room", e.describe()));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Descriptor port
    // ------------------------------------------------------------------------

    function automatic void desc_sample(bit window);
      if (!window && prev_valid && !prev_ready) begin
        if (vif.desc_valid !== 1'b1)
          fail($sformatf("desc_valid fell before its descriptor was taken (%s)", desc_text(prev_data)));
        else if (vif.desc_data !== prev_data)
          fail($sformatf("desc_data changed while waiting for desc_ready: %s became %s",
                         desc_text(prev_data), desc_text(vif.desc_data)));
      end
      if (!window && vif.desc_valid === 1'b1 && vif.desc_ready === 1'b1)
        desc_receive(vif.desc_data);
      prev_valid = !window && vif.desc_valid === 1'b1;
      prev_ready = vif.desc_ready;
      prev_data  = vif.desc_data;
    endfunction

    function automatic bit other_lanes_pending(Element e);
      for (int l = 0; l < 4; l++) begin
        if (l == e.lane)
          continue;
        foreach (expected_desc[l][i]) begin
          Element x = expected_desc[l][i];
          if (x.queue == e.queue && !x.found && x.verdict != V_DROP)
            return 1;
        end
      end
      return 0;
    endfunction

    function automatic void desc_receive(bit [63:0] d);
      int        lane       = d[8:7];
      int        idx        = -1;
      Element    e;
      QueueModel m;
      Element    chained[$];
      string     text;
      raw_desc++;
      desc_count++;
      last_desc_cycle = core_cycle;
      if (core_cycle >= window_from && core_cycle <= window_to)
        window_desc++;
      if (d[5:0] != 0)
        fail($sformatf("descriptor reserved bits set: %s", desc_text(d)));
      for (int i = 0; i < expected_desc[lane].size(); i++) begin
        Element x = expected_desc[lane][i];
        if ((d & ~DESC_START_MASK) == desc_pack(x, 0)) begin
          idx = i;
          break;
        end
        if (x.verdict == V_STORE)
          break;
      end
      if (idx < 0) begin
        if (expected_desc[lane].size() > 0)
          fail($sformatf("descriptor %s does not match the next SDU of lane %0d, %s (expected %s)",
                         desc_text(d), lane, expected_desc[lane][0].describe(), desc_text(desc_pack(expected_desc[lane][0], 0))));
        else
          fail($sformatf("descriptor %s with no SDU outstanding on lane %0d", desc_text(d), lane));
        return;
      end
      // SDUs with equal descriptors cannot be told apart, so the first that
      // may have been stored takes the descriptor and the rest become twins
      begin
        Element group[$];
        int     chosen;
        group.push_back(expected_desc[lane][idx]);
        for (int j = idx + 1; j < expected_desc[lane].size(); j++) begin
          Element x = expected_desc[lane][j];
          if ((d & ~DESC_START_MASK) == desc_pack(x, 0))
            group.push_back(x);
          if (x.verdict == V_STORE)
            break;
        end
        chosen = 0;
        while (chosen < group.size() - 1 && group[chosen].verdict == V_DROP)
          chosen++;
        e = group[chosen];
        for (int j = chosen + 1; j < group.size(); j++) begin
          e.twins.push_back(group[j]);
          group[j].twins.push_back(e);
        end
        while (expected_desc[lane][0] != e) begin
          Element x = expected_desc[lane].pop_front();
          mark_skipped(x);
        end
        void'(expected_desc[lane].pop_front());
      end
      mark_found(e);
      e.t_found = core_cycle;
      e.start   = d[40:29];
      if (e.verdict == V_DROP)
        fail($sformatf("%s got a descriptor although its queue had no room", e.describe()));
      if (latency_on) begin
        int latency = int'(core_cycle - e.t_last);
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency > latency_limit)
          fail($sformatf("%s: descriptor at edge %0d, %0d edges after its last byte (limit %0d)",
                         e.describe(), core_cycle, latency, latency_limit));
      end
      m = queue_state[e.queue];
      if (m.off(e.start) >= 0 && e.start != m.chain_end && !other_lanes_pending(e))
        fail($sformatf("%s starts at line %0d, but the next free line of queue %0d is %0d",
                       e.describe(), e.start, e.queue, m.chain_end));
      text = m.receive(e, chained);
      if (text != "") begin
        fail($sformatf("%s: %s", e.describe(), text));
        return;
      end
      for (int j = 0; j < e.lines; j++) begin
        bit [127:0] image;
        bit [15:0]  known;
        int         line  = lines_of(e.queue, e.start, j);
        sdu_line(e, j, image, known);
        foreach (e.twins[t]) begin
          bit [127:0] other;
          bit [15:0]  other_known;
          sdu_line(e.twins[t], j, other, other_known);
          for (int k = 0; k < 16; k++)
            if (other[8*k +: 8] != image[8*k +: 8] || !other_known[k])
              known[k] = 1'b0;
        end
        line_img[line]   = image;
        line_known[line] = known;
      end
      foreach (chained[i]) begin
        if (consumer_on)
          ready_sdus.push_back(chained[i]);
        else
          held_sdus.push_back(chained[i]);
      end
    endfunction

    function automatic void desc_drive();
      case (ready_mode)
        READY_LOW:    drv_desc_ready = 1'b0;
        READY_HIGH:   drv_desc_ready = 1'b1;
        READY_RANDOM: drv_desc_ready = rng.chance(ready_pct);
        default: begin
          if (pulse_gap > 0) begin
            drv_desc_ready = 1'b0;
            pulse_gap--;
          end else begin
            drv_desc_ready = 1'b1;
            pulse_gap      = rng.range(1, 6);
          end
        end
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Drain port
    // ------------------------------------------------------------------------

    function automatic DrainRequest drain_req(int line, int queue, bit frees);
      DrainRequest r = new;
      r.line  = line;
      r.queue = queue;
      r.frees = frees;
      return r;
    endfunction

    function automatic void drain_sample(bit window);
      bit due;
      while (responses.size() > 0 && responses[0].at + DRAIN_EDGES < core_cycle) begin
        response_t r = responses.pop_front();
        fail($sformatf("drain response for line %0d accepted at edge %0d never came", r.line, r.at));
      end
      due = responses.size() > 0 && responses[0].at + DRAIN_EDGES == core_cycle;
      if (due) begin
        response_t r = responses.pop_front();
        if (vif.drain_rsp_valid !== 1'b1) begin
          fail($sformatf("no drain response %0d edges after line %0d was accepted at edge %0d",
                         DRAIN_EDGES - 1, r.line, r.at));
        end else begin
          drain_responses++;
          for (int k = 0; k < 16; k++)
            if (r.known[k] && vif.drain_rsp_data[8*k +: 8] !== r.image[8*k +: 8]) begin
              fail($sformatf("drain line %0d byte %0d is %02h, expected %02h (line %h, expected %h known %h)",
                             r.line, k, vif.drain_rsp_data[8*k +: 8], r.image[8*k +: 8],
                             vif.drain_rsp_data, r.image, r.known));
              break;
            end
        end
      end else if (!window && vif.drain_rsp_valid === 1'b1) begin
        fail("drain_rsp_valid high with no response due");
      end
      if (drain_cur != null && vif.drain_req_ready === 1'b1) begin
        if (!window)
          accept_drain(drain_cur);
        drain_cur = null;
      end
    endfunction

    function automatic void accept_drain(DrainRequest r);
      response_t s;
      r.accepted = core_cycle;
      s.at       = core_cycle;
      s.line     = r.line;
      s.image    = line_img[r.line];
      s.known    = line_known[r.line];
      responses.push_back(s);
      drain_accepts++;
      if (core_cycle >= window_from && core_cycle <= window_to)
        window_drain++;
      if (r.frees) begin
        bit ok = (r.queue < queues) && queue_state[r.queue].release_ok(r.line);
        if (r.check && ok != r.expect_ok)
          fail($sformatf("testbench: release of line %0d on queue %0d expected %s but the model says %s",
                         r.line, r.queue, r.expect_ok ? "accepted" : "refused", ok ? "accepted" : "refused"));
        if (ok) begin
          QueueModel m     = queue_state[r.queue];
          int        first = m.off(m.rp);
          int        n     = m.release_lines(r.line);
          for (int j = 0; j < n; j++)
            line_known[m.line_at((first + j) % m.size)] = '0;
          m.engine.credit(core_cycle, n);
        end else begin
          raw_release++;
        end
      end
    endfunction

    function automatic void consumer_refill();
      Element x            = ready_sdus.pop_front();
      int     q            = x.queue;
      int     n            = x.truncated ? sdu_written_lines(x) : x.lines;
      int     last         = lines_of(q, x.start, x.lines - 1);
      bit     with_release = (release_pct >= 100) || rng.chance(release_pct);
      for (int j = 0; j < n; j++)
        drain_q.push_back(drain_req(lines_of(q, x.start, j), q, 0));
      if (with_release) begin
        if (n == x.lines)
          drain_q[drain_q.size() - 1].frees = 1;
        else
          drain_q.push_back(drain_req(last, q, 1));
        tail_line[q] = -1;
      end else begin
        tail_line[q] = last;
      end
    endfunction

    function automatic void drain_drive();
      if (drain_cur == null) begin
        if (drain_q.size() == 0 && consumer_on && ready_sdus.size() > 0)
          consumer_refill();
        if (drain_q.size() > 0 && (drain_pct >= 100 || rng.chance(drain_pct)))
          drain_cur = drain_q.pop_front();
      end
      if (drain_cur != null) begin
        drv_drain_req_valid   = 1'b1;
        drv_drain_req_line    = drain_cur.line;
        drv_drain_req_queue   = drain_cur.queue;
        drv_drain_req_release = drain_cur.frees;
      end else begin
        drv_drain_req_valid   = 1'b0;
        drv_drain_req_line    = quiet_inputs ? '0 : 12'(rng.u32());
        drv_drain_req_queue   = quiet_inputs ? '0 : 6'(rng.u32());
        drv_drain_req_release = quiet_inputs ? 1'b0 : rng.chance(50);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Fabric domain at every rising edge
    // ------------------------------------------------------------------------


    function automatic void fabric_sample();
      bit hready_sampled = vif.ahb_hready;
      fabric_cycle++;
      fabric_edge_no   = vif.fabric_rst_n ? fabric_edge_no + 1 : 0;
      fabric_fall_no   = vif.fabric_rst_n ? 0 : fabric_fall_no + 1;
      fabric_edge_time = $realtime;
      if (fabric_fall_no >= 2)
        fabric_in_reset = 1;
      if (fabric_edge_no == 1)
        fabric_release_cycle = fabric_cycle;
      ahb_checks();
      ahb_step(hready_sampled);
      if (fabric_edge_no >= 5)
        fabric_in_reset = 0;
    endfunction

    // As for the core outputs, hreadyout and irq are low as seen from the
    // third edge of the assertion to the fifth of the release
    function automatic bit fabric_outputs_low();
      return fabric_fall_no >= 3 || (fabric_in_reset && fabric_edge_no >= 1 && fabric_edge_no <= 5);
    endfunction

    // The domain is in reset from edge 2 of the assertion up to edge 4 of the release
    function automatic bit fabric_logic_in_reset();
      return fabric_fall_no >= 2 || (fabric_in_reset && fabric_edge_no >= 1 && fabric_edge_no <= 4);
    endfunction

    function automatic string fabric_edge_text();
      return vif.fabric_rst_n ? $sformatf("fabric edge %0d of the release", fabric_edge_no)
                              : $sformatf("fabric edge %0d of the assertion", fabric_fall_no);
    endfunction

    function automatic void ahb_checks();
      bit ours;
      if (fabric_cycle <= 2)
        return;
      if ($isunknown(vif.ahb_hreadyout) || $isunknown(vif.ahb_hresp) || $isunknown(vif.irq))
        fail($sformatf("unknown fabric output: hreadyout %b hresp %b irq %b", vif.ahb_hreadyout, vif.ahb_hresp, vif.irq));
      if (fabric_outputs_low()) begin
        if (vif.irq !== 1'b0)
          fail($sformatf("irq high at %s", fabric_edge_text()));
        if (vif.ahb_hreadyout !== 1'b0)
          fail($sformatf("hreadyout high at %s", fabric_edge_text()));
        error_first_cycle = 0;
        return;
      end
      if (vif.fabric_rst_n && irq_enable_m == 0 && fabric_cycle > irq_enable_fabric + 6 && vif.irq !== 1'b0)
        fail("irq high with IRQ_ENABLE clear");
      if (irq_held_low && vif.irq !== 1'b0)
        fail("irq high while nothing it is enabled for can be pending");

      // An ERROR is two cycles, hreadyout low in the first and high in the second
      if (vif.ahb_hresp === 1'b1 && vif.ahb_hreadyout === 1'b0) begin
        if (error_first_cycle)
          fail("ERROR response with a second cycle of hreadyout low");
        error_first_cycle = 1;
      end else if (vif.ahb_hresp === 1'b1) begin
        if (!error_first_cycle)
          fail("ERROR response without its first cycle (hreadyout low)");
        error_first_cycle = 0;
      end else if (error_first_cycle) begin
        fail("ERROR response not completed in its second cycle");
        error_first_cycle = 0;
      end

      // A transfer taken in reset, or still open then, ends in ERROR after
      // the release: the first cycle after edge 5, the second after edge 6
      ours = data_op != null && (data_op.kind == OP_READ || data_op.kind == OP_WRITE);
      if (ours && data_op.reset_hit && fabric_edge_no == 6 && (vif.ahb_hresp !== 1'b1 || vif.ahb_hreadyout !== 1'b0))
        fail($sformatf("transfer to %03h open in the fabric reset: hresp %b hreadyout %b in the cycle after edge 5, expected 1 and 0",
                       data_op.addr, vif.ahb_hresp, vif.ahb_hreadyout));
      if (ours && data_op.reset_hit && fabric_edge_no == 7 && (vif.ahb_hresp !== 1'b1 || vif.ahb_hreadyout !== 1'b1))
        fail($sformatf("transfer to %03h open in the fabric reset: hresp %b hreadyout %b in the cycle after edge 6, expected 1 and 1",
                       data_op.addr, vif.ahb_hresp, vif.ahb_hreadyout));
      if (!ours) begin
        if (vif.ahb_hreadyout !== 1'b1 || vif.ahb_hresp !== 1'b0)
          fail($sformatf("hreadyout %b hresp %b with no transfer of this slave in its data phase at %s",
                         vif.ahb_hreadyout, vif.ahb_hresp, fabric_edge_text()));
      end
    endfunction

    function automatic void ahb_step(bit hready_sampled);
      // In a wait the master may replace an IDLE, or nothing, with a transfer
      if (hready_sampled !== 1'b1 && ahb_q.size() > 0 && ahb_q[0].in_wait &&
          (addr_op == null || addr_op.kind == OP_IDLE)) begin
        if (addr_op != null)
          addr_op.done = 1;
        addr_op = ahb_q.pop_front();
      end
      if (hready_sampled === 1'b1) begin
        if (data_op != null)
          finish_op(data_op);
        data_op = null;
        if (addr_op != null) begin
          if (addr_op.kind == OP_IDLE || addr_op.kind == OP_BUSY) begin
            addr_op.end_fabric  = fabric_cycle;
            addr_op.end_edge_no = fabric_edge_no;
            addr_op.done        = 1;
          end else begin
            data_op               = addr_op;
            data_op.start_fabric  = fabric_cycle;
            data_op.start_edge_no = fabric_edge_no;
            data_op.start_fall_no = fabric_fall_no;
          end
          addr_op = null;
        end
        if (ahb_q.size() > 0 && (ahb_q[0].at_fabric == 0 || ahb_q[0].at_fabric <= fabric_cycle + 1)) begin
          if (ahb_q[0].at_fabric != 0 && ahb_q[0].at_fabric < fabric_cycle + 1)
            fail($sformatf("testbench: AHB transfer to %03h meant for fabric edge %0d started late",
                           ahb_q[0].addr, ahb_q[0].at_fabric));
          addr_op = ahb_q.pop_front();
        end
      end else if (data_op != null) begin
        data_op.waits++;
        if (data_op.waits == 300 && data_op.kind != OP_FOREIGN)
          fail($sformatf("AHB transfer to %03h still waiting after 300 cycles", data_op.addr));
      end
      if (data_op != null && data_op.kind != OP_FOREIGN && fabric_logic_in_reset())
        data_op.reset_hit = 1;
    endfunction

    function automatic void finish_op(AhbOp op);
      op.end_fabric  = fabric_cycle;
      op.end_core    = core_cycle;
      op.end_edge_no = fabric_edge_no;
      if (op.kind == OP_FOREIGN) begin
        op.done = 1;
        return;
      end
      op.err   = (vif.ahb_hresp === 1'b1);
      op.rdata = vif.ahb_hrdata;

      // Open in the fabric reset: ERROR at edge 7 of the release, never performed
      if (op.reset_hit) begin
        if (!op.err)
          fail($sformatf("%s of %03h open in the fabric reset ended with OKAY at %s",
                         (op.kind == OP_WRITE) ? "write" : "read", op.addr, fabric_edge_text()));
        else if (fabric_edge_no != 7)
          fail($sformatf("%s of %03h open in the fabric reset ended with ERROR at %s, expected edge 7 of the release",
                         (op.kind == OP_WRITE) ? "write" : "read", op.addr, fabric_edge_text()));
        op.done = 1;
        return;
      end

      // Completed at edge 1 or 2 of the assertion: possibly lost
      if (fabric_fall_no == 1 || fabric_fall_no == 2)
        op.maybe_lost = 1;

      // Every CE FIFO entry has a nonzero upper word, so such a read removed one
      if (op.kind == OP_READ && !op.err && (op.addr & 'hFFC) == REG_CE_DATA_HI && op.rdata != 0)
        ce_engine.credit(core_cycle, 1);
      if (op.kind == OP_READ && !op.err && $isunknown(vif.ahb_hrdata))
        fail($sformatf("unknown hrdata reading %03h", op.addr));
      if (!op.err && op.start_edge_no >= 5 && is_fabric_reg(op.addr) && op.waits != 0)
        fail($sformatf("fabric register %03h answered with %0d wait states", op.addr, op.waits));
      if (!op.err && !op.no_apply && !op.maybe_lost && op.kind == OP_WRITE)
        model_write(op.addr, op.wdata);
      op.done = 1;
    endfunction

    function automatic void ahb_drive();
      if (addr_op != null) begin
        case (addr_op.kind)
          OP_READ, OP_WRITE: begin
            drv_ahb_hsel   = 1'b1;
            drv_ahb_htrans = addr_op.seq ? 2'b11 : 2'b10;
            drv_ahb_hwrite = (addr_op.kind == OP_WRITE);
          end
          OP_IDLE: begin
            drv_ahb_hsel   = 1'b1;
            drv_ahb_htrans = 2'b00;
            drv_ahb_hwrite = bus_rng.chance(50);
          end
          OP_BUSY: begin
            drv_ahb_hsel   = 1'b1;
            drv_ahb_htrans = 2'b01;
            drv_ahb_hwrite = bus_rng.chance(50);
          end
          default: begin
            drv_ahb_hsel   = 1'b0;
            drv_ahb_htrans = 2'b10;
            drv_ahb_hwrite = bus_rng.chance(50);
          end
        endcase
        drv_ahb_haddr = addr_op.addr;
      end else if (quiet_inputs) begin
        drv_ahb_hsel   = 1'b0;
        drv_ahb_htrans = 2'b00;
        drv_ahb_haddr  = '0;
        drv_ahb_hwrite = 1'b0;
      end else begin
        drv_ahb_hsel   = bus_rng.chance(50);
        drv_ahb_htrans = drv_ahb_hsel ? 2'b00 : 2'(bus_rng.range(0, 3));
        drv_ahb_haddr  = bus_rng.u32();
        drv_ahb_hwrite = bus_rng.chance(50);
      end
      drv_ahb_hsize    = quiet_inputs ? 3'b010 : 3'(bus_rng.u32());
      if (data_op != null && data_op.kind == OP_WRITE)
        drv_ahb_hwdata = data_op.wdata;
      else
        drv_ahb_hwdata = quiet_inputs ? '0 : bus_rng.u32();
      drv_ahb_foreign       = bus_in_reset || (data_op != null && data_op.kind == OP_FOREIGN);
      drv_ahb_foreign_ready = bus_in_reset || data_op == null || data_op.waits >= data_op.foreign_waits;
    endfunction

    // ------------------------------------------------------------------------
    // Register access for the tests
    // ------------------------------------------------------------------------

    // Address bits 1:0 are not decoded, so they carry noise
    function automatic AhbOp make_op(int kind, int addr, bit [31:0] wdata = 0);
      AhbOp op = new;
      op.kind  = kind;
      op.addr  = addr | bus_rng.range(0, 3);
      op.wdata = wdata;
      return op;
    endfunction

    task automatic ahb_run(AhbOp op);
      ahb_q.push_back(op);
      while (!op.done)
        fabric_tick();
    endtask

    task automatic reg_read(int addr, output bit [31:0] data, output bit err);
      AhbOp op = make_op(OP_READ, addr);
      ahb_run(op);
      data = op.rdata;
      err  = op.err;
    endtask

    task automatic reg_write(int addr, bit [31:0] data, output bit err);
      AhbOp op = make_op(OP_WRITE, addr, data);
      ahb_run(op);
      err = op.err;
    endtask

    task automatic write_ok(int addr, bit [31:0] data);
      bit err;
      reg_write(addr, data, err);
      if (err)
        fail($sformatf("write of %08h to %03h got ERROR", data, addr));
    endtask

    task automatic expect_read(int addr, bit [31:0] expected, bit [31:0] mask, string what);
      bit [31:0] data;
      bit        err;
      reg_read(addr, data, err);
      if (err)
        fail($sformatf("read of %s (%03h) got ERROR", what, addr));
      else if ((data & mask) !== (expected & mask))
        fail($sformatf("%s (%03h) reads %08h, expected %08h under mask %08h", what, addr, data, expected, mask));
    endtask

    // Register writes as the model sees them once they completed with OKAY
    function automatic void model_write(int addr, bit [31:0] v);
      int a = addr & 'hFFC;
      int q = (a >> 2) & 63;
      if (a == REG_IRQ_ENABLE) begin
        irq_enable_m      = v[6:0];
        irq_enable_fabric = fabric_cycle;
      end else if (a == REG_STATUS) begin
        if (v[0] && vif.core_rst_n && core_edge_no > 40)
          status_core_reset_m = 0;
      end else if (a >= REG_Q_BASE && a < REG_Q_BASE + 256) begin
        if (q < queues && !queue_state[q].enabled) begin
          queue_state[q].base       = v[11:0];
        end
      end else if (a >= REG_Q_SIZE && a < REG_Q_SIZE + 256) begin
        if (q < queues && !queue_state[q].enabled) begin
          queue_state[q].size       = v[12:0];
        end
      end else if (a >= REG_Q_CTRL && a < REG_Q_CTRL + 256) begin
        if (q < queues) begin
          if (v[0] && !queue_state[q].enabled) begin
            queue_state[q].enable();
            tail_line[q] = -1;
            for (int o = 0; o < queue_state[q].size; o++)
              line_known[queue_state[q].line_at(o)] = '0;
          end else if (!v[0]) begin
            queue_state[q].enabled = 0;
          end
        end
      end else if (a >= REG_LCID_MAP && a < REG_LCID_MAP + 256) begin
        map_queue[q] = v[5:0];
        map_en[q]    = v[8];
      end else if (a == REG_SDU_DROPPED) begin
        base_dropped = count_sdu_dropped();
      end else if (a == REG_SDU_UNMAPPED) begin
        base_unmapped = raw_unmapped;
      end else if (a == REG_TB_ERRORS) begin
        base_tb_errors = raw_tb_errors;
      end else if (a == REG_RELEASE_ERRORS) begin
        base_release = raw_release;
      end else if (a == REG_CE_DROPPED) begin
        count_ce_dropped(base_ce_lo, base_ce_hi);
      end else if (a == REG_DESC_SENT) begin
        base_desc = raw_desc;
      end else if (a == REG_ERRORS) begin
        longint lo;
        longint hi;
        count_ce_dropped(lo, hi);
        if (v[0]) err_base[0] = count_sdu_dropped();
        if (v[1]) err_base[1] = raw_unmapped;
        if (v[2]) err_base[2] = raw_tb_errors;
        if (v[3]) err_base[3] = raw_release;
        if (v[4]) begin
          err_base[4]    = lo;
          err_base_hi_ce = hi;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // CE FIFO reader
    // ------------------------------------------------------------------------

    longint ce_zero_level_core = 0;
    longint last_reset_core    = -1000;
    longint ce_last_hdr_core   = 0;


    task automatic stop_ce_reader();
      ce_reader_on = 0;
      while (ce_reader_busy || ahb_q.size() > 0 || addr_op != null || data_op != null)
        fabric_tick();
    endtask

    // Reads CE_LEVEL, then that many entries back to back, each low word first
    task automatic ce_reader_pass();
      bit [31:0] level;
      bit        err;
      longint    started = core_cycle;
      AhbOp      ops[$];
      ce_reader_busy = 1;
      reg_read(REG_CE_LEVEL, level, err);
      if (err) begin
        ce_resync      = 1;
        ce_candidates.delete();
        ce_reader_busy = 0;
        return;
      end
      if (level[6:0] == 0)
        ce_zero_level_core = started;
      for (int i = 0; i < level[6:0]; i++) begin
        AhbOp lo = make_op(OP_READ, REG_CE_DATA_LO);
        AhbOp hi = make_op(OP_READ, REG_CE_DATA_HI);
        hi.seq = 1;
        ops.push_back(lo);
        ops.push_back(hi);
      end
      if (ops.size() > 0)
        run_ops(ops);
      for (int i = 0; i < ops.size(); i += 2)
        if (!ce_accept(ops[i], ops[i + 1]))
          break;
      ce_reader_busy = 0;
      if (level[6:0] == 0)
        repeat (3) @(posedge vif.fabric_clk);
    endtask

    // No CE FIFO entry is all zero, so a zero is the empty FIFO, which a
    // reset can cause between the read of CE_LEVEL and the entries
    function automatic bit ce_accept(AhbOp lo, AhbOp hi);
      bit [63:0] value = {hi.rdata, lo.rdata};
      if (lo.err || hi.err || lo.maybe_lost || hi.maybe_lost || value == 0) begin
        if (value == 0 && !(lo.err || hi.err || lo.maybe_lost || hi.maybe_lost) && core_cycle > last_reset_core + 400)
          fail("CE_DATA read zero although CE_LEVEL announced an entry");
        ce_resync = 1;
        ce_candidates.delete();
        return 0;
      end
      ce_entry_in(value);
      return 1;
    endfunction

    // Several CEs of one block can share a header, so a header opens a set of
    // candidates that the data entries narrow down.
    function automatic void ce_entry_in(bit [63:0] v);
      ce_entries_read++;
      ce_last_entry_core = core_cycle;
      if (ce_resync) begin
        if (v[63] !== 1'b1)
          return;
        ce_resync = 0;
        ce_candidates.delete();
      end
      if (ce_candidates.size() > 0 && v[63] === 1'b1) begin
        fail($sformatf("%s interrupted by header %016h after %0d of %0d entries",
                       ce_candidates[0].describe(), v, ce_idx, ce_candidates[0].ce_entry.size()));
        ce_candidates.delete();
      end
      if (ce_candidates.size() == 0) begin
        if (v[63] !== 1'b1) begin
          fail($sformatf("CE FIFO data entry %016h without a header", v));
          return;
        end
        ce_start(v);
      end else begin
        Element keep[$];
        foreach (ce_candidates[i]) begin
          Element c = ce_candidates[i];
          if (ce_idx < c.ce_entry.size() && (v & c.ce_mask[ce_idx]) === (c.ce_entry[ce_idx] & c.ce_mask[ce_idx]))
            keep.push_back(c);
        end
        if (keep.size() == 0) begin
          fail($sformatf("%s entry %0d is %016h, expected %016h", ce_candidates[0].describe(), ce_idx, v,
                         (ce_idx < ce_candidates[0].ce_entry.size()) ? ce_candidates[0].ce_entry[ce_idx] : 64'h0));
          ce_idx = ce_candidates[0].ce_entry.size();
          while (ce_candidates.size() > 1)
            void'(ce_candidates.pop_back());
          ce_complete();
          ce_resync = 1;
          return;
        end
        ce_candidates = keep;
        ce_idx++;
        if (v[63:62] == 2'b01)
          ce_complete();
      end
    endfunction

    function automatic void ce_start(bit [63:0] v);
      int lane = v[57:56];
      for (int i = 0; i < expected_ce[lane].size(); i++) begin
        Element x = expected_ce[lane][i];
        if ((v & x.ce_mask[0]) == (x.ce_entry[0] & x.ce_mask[0]))
          ce_candidates.push_back(x);
        if (x.verdict == V_STORE)
          break;
      end
      if (ce_candidates.size() == 0) begin
        if (expected_ce[lane].size() > 0)
          fail($sformatf("CE header %016h does not match the next CE of lane %0d, %s (expected %016h)",
                         v, lane, expected_ce[lane][0].describe(), expected_ce[lane][0].ce_entry[0]));
        else
          fail($sformatf("CE header %016h with no CE outstanding on lane %0d", v, lane));
        ce_resync = 1;
        return;
      end
      ce_lane = lane;
      ce_idx  = 1;
      if (v[63:62] == 2'b11)
        ce_complete();
    endfunction

    function automatic void ce_complete();
      Element e = null;
      foreach (ce_candidates[i])
        if (ce_candidates[i].ce_entry.size() == ce_idx) begin
          e = ce_candidates[i];
          break;
        end
      ce_candidates.delete();
      if (e == null) begin
        fail($sformatf("CE of lane %0d ended after %0d entries, earlier than expected", ce_lane, ce_idx));
        return;
      end
      while (expected_ce[ce_lane].size() > 0 && expected_ce[ce_lane][0] != e) begin
        Element x = expected_ce[ce_lane].pop_front();
        mark_skipped(x);
        if (x.verdict == V_STORE)
          fail($sformatf("%s missing from the CE FIFO although it had room", x.describe()));
      end
      void'(expected_ce[ce_lane].pop_front());
      mark_found(e);
      e.t_found = core_cycle;
      if (e.verdict == V_DROP)
        fail($sformatf("%s written to the CE FIFO although it had no room", e.describe()));
    endfunction

    // ------------------------------------------------------------------------
    // Synchronization for the tests
    // ------------------------------------------------------------------------

    // Tests act a tenth of a period after an edge, after the edge has been
    // sampled and before the inputs are driven.
    task automatic core_tick(int n = 1);
      repeat (n) @(posedge vif.core_clk);
      #(core_period * 0.1);
    endtask

    task automatic fabric_tick(int n = 1);
      repeat (n) @(posedge vif.fabric_clk);
      #(fabric_period * 0.1);
    endtask

    function automatic bit lanes_busy();
      for (int l = 0; l < 4; l++)
        if (lane_blocks[l].size() > 0 || lane_show[l] || feed_on[l])
          return 1;
      return 0;
    endfunction

    task automatic wait_lanes(int limit = 40000);
      int n = 0;
      while (lanes_busy() && n < limit) begin
        core_tick();
        n++;
      end
      if (lanes_busy())
        fail($sformatf("ingest lanes still busy after %0d cycles, tready %b", limit, vif.tready));
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function automatic void core_flush(bit keep_lines);
      last_reset_core = core_cycle;
      for (int l = 0; l < 4; l++) begin
        lane_blocks[l].delete();
        lane_beat[l] = 0;
        lane_show[l] = 0;
        feed_on[l]   = 0;
        expected_desc[l].delete();
        foreach (expected_ce[l][i])
          if (!expected_ce[l][i].found) begin
            expected_ce[l][i].verdict = V_LOSTOK;
            expected_ce[l][i].nocount = 1;
          end
      end
      sdu_all.delete();
      ce_all.delete();
      raw_unmapped   = 0;
      raw_tb_errors  = 0;
      raw_release    = 0;
      raw_desc       = 0;
      base_dropped   = 0;
      base_unmapped  = 0;
      base_tb_errors = 0;
      base_release   = 0;
      base_ce_lo     = 0;
      base_ce_hi     = 0;
      base_desc      = 0;
      err_base_hi_ce = 0;
      for (int k = 0; k < 5; k++)
        err_base[k] = 0;
      for (int q = 0; q < 64; q++) begin
        queue_state[q].clear();
        tail_line[q] = -1;
      end
      for (int c = 0; c < 64; c++) begin
        map_en[c]    = 0;
      end
      ready_sdus.delete();
      drain_q.delete();
      drain_cur  = null;
      responses.delete();
      prev_valid = 0;
      ce_engine.reset(CE_ENTRIES);
      ce_candidates.delete();
      ce_resync           = 1;
      ce_drop_from        = -1;
      ce_drop_to          = -1;
      ce_lost_from        = -1;
      ce_lost_to          = -1;
      status_core_reset_m = 1;
      status_known        = 1;
      if (!keep_lines)
        forget_lines();
    endfunction

    task automatic core_reset_assert(bit keep_lines);
      set_resets(1'b0, drv_fabric_rst_n);
      core_flush(keep_lines);
    endtask

    // The source goes on with the blocks it was sending, without tfirst
    task automatic core_reset_assert_midblock(bit keep_lines, output Block rest[4]);
      bit shown [4];
      for (int l = 0; l < 4; l++) begin
        rest[l]  = null;
        shown[l] = lane_show[l];
        if (lane_blocks[l].size() > 0 && (lane_beat[l] > 0 || lane_show[l]))
          rest[l] = lane_blocks[l][0].rest_from(lane_beat[l], block_seq++);
      end
      core_reset_assert(keep_lines);
      for (int l = 0; l < 4; l++)
        if (rest[l] != null) begin
          send(rest[l]);
          lane_show[l] = shown[l];
        end
    endtask

    // CEs near the edges of a fabric reset may be lost without a count. The
    // reset reaches the CE writer two fabric edges and the relay after the
    // input falls.
    function automatic void fabric_flush_assert();
      longint t = core_cycle;
      last_reset_core = core_cycle;
      irq_enable_m      = 0;
      irq_enable_fabric = fabric_cycle;
      status_core_reset_m = 1;
      status_known        = 1;
      for (int l = 0; l < 4; l++)
        foreach (expected_ce[l][i])
          if (!expected_ce[l][i].found && expected_ce[l][i].verdict != V_DROP)
            expected_ce[l][i].verdict = V_LOSTOK;
      ce_engine.reset(CE_ENTRIES);
      ce_lost_from = t;
      ce_lost_to   = t + 20;
      ce_drop_from = t + 21;
      ce_drop_to   = -1;
      ce_candidates.delete();
      ce_resync    = 1;
    endfunction

    function automatic void fabric_flush_release();
      longint t = core_cycle;
      if (ce_drop_from >= 0)
        ce_drop_to = t - 8;
      for (int l = 0; l < 4; l++)
        foreach (expected_ce[l][i]) begin
          Element x = expected_ce[l][i];
          if (!x.found && x.verdict == V_DROP && x.t_hdr > t - 8) begin
            x.verdict = V_LOSTOK;
            ce_engine.add(x);
          end
        end
      ce_lost_from = t - 7;
      ce_lost_to   = t + 64;
    endfunction

    task automatic fabric_reset_assert();
      set_resets(drv_core_rst_n, 1'b0);
      fabric_flush_assert();
    endtask

    task automatic fabric_reset_release();
      set_resets(drv_core_rst_n, 1'b1);
      fabric_flush_release();
    endtask

    // Releases come in the middle of a cycle, so edge 1 is the next edge
    task automatic core_release();
      @(posedge vif.core_clk);
      #(core_period * 0.5);
      set_resets(1'b1, drv_fabric_rst_n);
    endtask

    task automatic fabric_release();
      @(posedge vif.fabric_clk);
      #(fabric_period * 0.5);
      fabric_reset_release();
    endtask

    task automatic wait_core_ready();
      bit [31:0] v;
      bit        err;
      int        n   = 0;
      do begin
        reg_read(REG_STATUS, v, err);
        n++;
      end while ((err || !v[1]) && n < 60);
      if (err || !v[1])
        fail("STATUS.CORE_READY not set after the core reset ended");
      else if (status_known && v[0] !== status_core_reset_m)
        fail($sformatf("STATUS.CORE_RESET is %0d, expected %0d", v[0], status_core_reset_m));
    endtask

    task automatic clear_core_reset_flag();
      write_ok(REG_STATUS, 32'h0000_0001);
      status_core_reset_m = 0;
      status_known        = 1;
      expect_read(REG_STATUS, 32'h0000_0002, 32'h0000_0003, "STATUS after clearing CORE_RESET");
    endtask

    // The bus is in reset with the fabric domain and drives hready high,
    // which the slave's data-phase flag needs at power-up
    task automatic power_up();
      bit [31:0] id;
      bit        err;
      vif.core_rst_n   = 1'b0;
      set_resets(drv_core_rst_n, 1'b0);
      core_flush(0);
      irq_enable_m = 0;
      bus_in_reset = 1;
      repeat (5) @(posedge vif.fabric_clk);
      if (rng.chance(50)) begin
        fabric_release();
        bus_in_reset = 0;
        core_tick(rng.range(0, 5));
        core_release();
      end else begin
        core_release();
        core_tick(rng.range(0, 5));
        fabric_release();
        bus_in_reset = 0;
      end
      while (core_edge_no < 6 || fabric_edge_no < 6)
        core_tick();
      reg_read(REG_ID, id, err);
      if (err || id[31:8] !== 24'h444D01)
        fail($sformatf("ID reads %08h (error %0d), expected 444D01xx", id, err));
      if (!err && id[7:0] >= 24 && id[7:0] <= 48)
        queues = id[7:0];
      else
        fail($sformatf("ID gives QUEUES = %0d, outside 24 to 48", id[7:0]));
      wait_core_ready();
    endtask

    // ------------------------------------------------------------------------
    // Quiescence and end-of-phase checks
    // ------------------------------------------------------------------------

    task automatic wait_quiet(int limit = 30000);
      int n    = 0;
      bit busy;
      wait_lanes(limit);
      do begin
        busy = 0;
        for (int q = 0; q < 64; q++)
          if (!queue_state[q].engine.idle())
            busy = 1;
        for (int l = 0; l < 4; l++)
          foreach (expected_desc[l][i])
            if (expected_desc[l][i].verdict == V_PENDING || expected_desc[l][i].verdict == V_STORE)
              busy = 1;
        if (core_cycle - last_desc_cycle < 48)
          busy = 1;
        if (consumer_on && (ready_sdus.size() > 0 || drain_q.size() > 0 || drain_cur != null))
          busy = 1;
        if (responses.size() > 0)
          busy = 1;
        if (!busy && consumer_on)
          for (int q = 0; q < 64; q++)
            if (tail_line[q] >= 0) begin
              drain_q.push_back(drain_req(tail_line[q], q, 1));
              tail_line[q] = -1;
              busy         = 1;
            end
        if (busy) begin
          core_tick();
          n++;
        end
      end while (busy && n < limit);
      if (busy)
        fail($sformatf("no quiescence after %0d cycles (ready SDUs %0d, drain requests %0d, desc_valid %b)",
                       limit, ready_sdus.size(), drain_q.size(), vif.desc_valid));
      for (int l = 0; l < 4; l++)
        while (expected_desc[l].size() > 0) begin
          Element x = expected_desc[l].pop_front();
          mark_skipped(x);
          if ((x.verdict == V_STORE || x.verdict == V_PENDING) && !swap_twin(x, 0))
            fail($sformatf("%s never got its descriptor", x.describe()));
        end
    endtask

    task automatic wait_ce_quiet(int limit = 30000);
      int n    = 0;
      bit busy;
      do begin
        busy = !ce_engine.idle() || ce_candidates.size() > 0;
        for (int l = 0; l < 4; l++)
          foreach (expected_ce[l][i])
            if (!expected_ce[l][i].found && (expected_ce[l][i].verdict == V_PENDING || expected_ce[l][i].verdict == V_STORE))
              busy = 1;
        if (ce_zero_level_core <= ce_last_hdr_core + 64 || ce_zero_level_core <= ce_last_entry_core)
          busy = 1;
        if (busy) begin
          core_tick();
          n++;
        end
      end while (busy && n < limit);
      if (busy)
        fail($sformatf("CE FIFO not drained after %0d cycles", limit));
      for (int l = 0; l < 4; l++)
        while (expected_ce[l].size() > 0) begin
          Element x = expected_ce[l].pop_front();
          if (!x.found) begin
            mark_skipped(x);
            if (x.verdict == V_STORE || x.verdict == V_PENDING)
              fail($sformatf("%s never reached the CE FIFO", x.describe()));
          end
        end
    endtask

    task automatic expect_count(int addr, longint lo, longint hi, string name);
      bit [31:0] v;
      bit        err;
      longint    elo = (lo > 65535) ? 65535 : lo;
      longint    ehi = (hi > 65535) ? 65535 : hi;
      reg_read(addr, v, err);
      if (err)
        fail($sformatf("read of %s got ERROR", name));
      else if (v[31:16] != 0 || v[15:0] < elo || v[15:0] > ehi)
        fail((elo == ehi) ? $sformatf("%s reads %0d, expected %0d", name, v, elo)
                          : $sformatf("%s reads %0d, expected %0d to %0d", name, v, elo, ehi));
    endtask

    task automatic check_counters();
      longint    dropped    = count_sdu_dropped();
      longint    ce_lo;
      longint    ce_hi;
      bit [4:0]  expected;
      bit [4:0]  mask       = 5'b11111;
      bit [31:0] errors_reg;
      bit [31:0] level;
      bit [31:0] status;
      bit        err;
      count_ce_dropped(ce_lo, ce_hi);
      expect_count(REG_SDU_DROPPED,    dropped - base_dropped,         dropped - base_dropped,         "SDU_DROPPED");
      expect_count(REG_SDU_UNMAPPED,   raw_unmapped - base_unmapped,   raw_unmapped - base_unmapped,   "SDU_UNMAPPED");
      expect_count(REG_TB_ERRORS,      raw_tb_errors - base_tb_errors, raw_tb_errors - base_tb_errors, "TB_ERRORS");
      expect_count(REG_RELEASE_ERRORS, raw_release - base_release,     raw_release - base_release,     "RELEASE_ERRORS");
      expect_count(REG_CE_DROPPED,     ce_lo - base_ce_lo,             ce_hi - base_ce_hi,             "CE_DROPPED");
      expect_count(REG_DESC_SENT,      raw_desc - base_desc,           raw_desc - base_desc,           "DESC_SENT");
      expected[ERR_SDU_DROP] = dropped > err_base[0];
      expected[ERR_UNMAPPED] = raw_unmapped > err_base[1];
      expected[ERR_TB_ERROR] = raw_tb_errors > err_base[2];
      expected[ERR_RELEASE]  = raw_release > err_base[3];
      expected[ERR_CE_DROP]  = ce_lo > err_base[4];
      if (!(ce_lo > err_base[4]) && ce_hi > err_base_hi_ce)
        mask[ERR_CE_DROP] = 0;
      reg_read(REG_ERRORS, errors_reg, err);
      if (err)
        fail("read of ERRORS got ERROR");
      else if (errors_reg[31:5] != 0 || (errors_reg[4:0] & mask) !== (expected & mask))
        fail($sformatf("ERRORS reads %08h, expected %05b (mask %05b)", errors_reg, expected, mask));
      reg_read(REG_CE_LEVEL, level, err);
      reg_read(REG_IRQ_STATUS, status, err);
      if (err)
        fail("read of IRQ_STATUS got ERROR");
      else begin
        if (status[5:1] !== errors_reg[4:0] || status[0] !== (level[6:0] != 0) || status[31:7] != 0)
          fail($sformatf("IRQ_STATUS reads %08h with ERRORS %02h and CE_LEVEL %0d", status, errors_reg[4:0], level));
        if (status_known && status[6] !== status_core_reset_m)
          fail($sformatf("IRQ_STATUS.CORE_RESET is %0d, expected %0d", status[6], status_core_reset_m));
        fabric_tick(8);
        if (vif.irq !== |(status[6:0] & irq_enable_m))
          fail($sformatf("irq %b with IRQ_STATUS %02h and IRQ_ENABLE %02h", vif.irq, status[6:0], irq_enable_m));
      end
    endtask

    localparam int QUEUE_REGS [5] = '{REG_Q_BASE, REG_Q_SIZE, REG_Q_CTRL, REG_Q_PTR, REG_Q_FREE};

    localparam int COUNTERS [6] = '{REG_SDU_DROPPED, REG_SDU_UNMAPPED, REG_TB_ERRORS, REG_RELEASE_ERRORS,
                                    REG_CE_DROPPED, REG_DESC_SENT};

    task automatic clear_counters();
      foreach (COUNTERS[i])
        write_ok(COUNTERS[i], rng.u32());
      write_ok(REG_ERRORS, 32'h0000_001F);
    endtask

    task automatic check_queue(int q);
      QueueModel m = queue_state[q];
      if (!m.enabled)
        return;
      if (m.pend.size() > 0)
        fail($sformatf("queue %0d holds %0d descriptors that never joined its chain of reservations", q, m.pend.size()));
      expect_read(REG_Q_PTR + 4 * q, {4'b0, 12'(m.rp), 4'b0, 12'(m.chain_end)}, '1, $sformatf("Q_PTR[%0d]", q));
      expect_read(REG_Q_FREE + 4 * q, m.size - m.used, '1, $sformatf("Q_FREE[%0d]", q));
    endtask

    // Every field of the queue and map registers at its reset value
    task automatic check_core_registers_clear(string when, int skip_channel);
      AhbOp ops[$];
      for (int q = 0; q < queues; q++)
        foreach (QUEUE_REGS[i])
          ops.push_back(make_op(OP_READ, QUEUE_REGS[i] + 4 * q));
      for (int ch = 0; ch < 64; ch++)
        if (ch != skip_channel)
          ops.push_back(make_op(OP_READ, REG_LCID_MAP + 4 * ch));
      run_ops(ops);
      foreach (ops[i])
        check_op(ops[i], 0, '1, $sformatf("register %03h %s", ops[i].addr & 'hFFC, when));
    endtask

    task automatic check_all_queues();
      for (int q = 0; q < queues; q++)
        check_queue(q);
    endtask

    // Everything quiet, then every counter and queue against the model
    task automatic settle_and_check(int limit = 30000);
      wait_quiet(limit);
      if (ce_reader_on)
        wait_ce_quiet();
      check_counters();
      check_all_queues();
    endtask

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    task automatic program_queue(int q, int base, int size);
      if (queue_state[q].enabled)
        write_ok(REG_Q_CTRL + 4 * q, 0);
      write_ok(REG_Q_BASE + 4 * q, base);
      write_ok(REG_Q_SIZE + 4 * q, size);
      write_ok(REG_Q_CTRL + 4 * q, 1);
    endtask

    task automatic map_channel(int ch, int q, bit en = 1);
      write_ok(REG_LCID_MAP + 4 * ch, {23'b0, en, 2'b0, 6'(q)});
    endtask

    // ------------------------------------------------------------------------
    // Stimulus tasks
    // ------------------------------------------------------------------------

    // SDUs of length zero or one (two or three octets) move the next
    // subheader, and a zero-length CE (one octet) where nothing else fits
    function automatic void shift(Block b, int n, Rng r);
      if (n == 1) begin
        b.ce_fixed(r.chance(50) ? 59 : 60, r);
        return;
      end
      if (n % 2 == 1) begin
        b.sdu(r.range(0, 32), 1, r, 0);
        n -= 3;
      end
      for (; n >= 2; n -= 2)
        b.sdu(r.range(0, 32), 0, r, 0);
    endfunction

    function automatic int mod4(int v);
      return ((v % 4) + 4) % 4;
    endfunction

    // One SDU whose first byte lies at the given beat offset
    function automatic Block lone_sdu(int lane, int ch, int size, int offset, int f, bit tail, Rng r);
      Block b    = new_block(lane, r);
      bit   long = (f < 0) ? (size > 255 || r.chance(30)) : f[0];
      int   hlen = (ch <= 32) ? (long ? 3 : 2) : (long ? 5 : 4);
      shift(b, mod4(offset - hlen), r);
      add_sdu(b, ch, size, r, long);
      if (tail)
        b.padding(r.range(1, 6), r);
      b.finish(r);
      return b;
    endfunction

    // A short random SDU, then padding half of the time
    function automatic void random_tail(Block b, TrafficConfig c, Rng r);
      if (r.chance(50))
        add_sdu(b, c.channels[r.range(0, c.channels.size() - 1)], r.range(1, 20), r);
      if (r.chance(50))
        b.padding(r.range(1, 9), r);
    endfunction

    task automatic wait_desc(longint count, int limit = 400);
      int n = 0;
      while (desc_count < count && n < limit) begin
        core_tick();
        n++;
      end
      if (desc_count < count)
        fail($sformatf("descriptor %0d did not come within %0d cycles", count, limit));
    endtask

    task automatic send_lockstep(Block blocks[4]);
      wait_lanes();
      for (int l = 0; l < 4; l++) begin
        lane_hold[l] = 1;
        send(blocks[l]);
      end
      core_tick();
      for (int l = 0; l < 4; l++)
        lane_hold[l] = 0;
    endtask

    task automatic wait_irq(bit level, int limit, string what);
      int n = 0;
      while (vif.irq !== level && n < limit) begin
        fabric_tick();
        n++;
      end
      if (vif.irq !== level)
        fail($sformatf("irq not %0d within %0d fabric cycles: %s", level, limit, what));
    endtask

    function automatic TrafficConfig all_channels_config();
      TrafficConfig c = new;
      for (int ch = 0; ch < 64; ch++)
        c.channels.push_back(ch);
      return c;
    endfunction

    task automatic release_held();
      consumer_on = 1;
      foreach (held_sdus[i])
        ready_sdus.push_back(held_sdus[i]);
      held_sdus.delete();
    endtask

    // ------------------------------------------------------------------------
    // Test: workload
    // ------------------------------------------------------------------------

    task automatic test_workload();
      localparam int BURST = 4000;
      localparam int LONG  = 5000;
      localparam int IDLE  = 600;
      TrafficConfig burst   = all_channels_config();
      TrafficConfig narrow  = new;
      real          gbps;
      longint       dropped;
      longint       stalls  = 0;
      for (int q = 0; q < 16; q++)
        program_queue(q, q * 256, 256);
      for (int c = 0; c < 64; c++)
        map_channel(c, c % 16);
      burst.len_min      = 256;
      burst.len_max      = 1536;
      burst.whole_beats  = 1;
      burst.sdu_min      = 20;
      burst.sdu_max      = 1200;
      burst.ce_pct       = 4;
      burst.pad_pct      = 30;
      narrow.len_min     = 128;
      narrow.len_max     = 512;
      narrow.whole_beats = 1;
      narrow.sdu_min     = 17;
      narrow.sdu_max     = 24;
      narrow.ce_pct      = 2;
      narrow.pad_pct     = 20;
      for (int c = 0; c < 64; c++)
        if (c % 16 < 4)
          narrow.channels.push_back(c);
      ce_reader_on = 1;
      consumer_on  = 1;
      ready_mode   = READY_HIGH;

      // Burst window, all lanes at full rate
      for (int l = 0; l < 4; l++) begin
        lane_hold[l]   = 1;
        feed_config[l] = burst;
        feed_on[l]     = 1;
      end
      core_tick(3);
      window_from  = core_cycle + 1;
      window_to    = core_cycle + BURST;
      window_bytes = 0;
      window_lines = 0;
      window_drain = 0;
      window_desc  = 0;
      for (int l = 0; l < 4; l++) begin
        stalls -= lane_stall[l];
        lane_hold[l] = 0;
      end
      core_tick(BURST);
      for (int l = 0; l < 4; l++) begin
        stalls += lane_stall[l];
        feed_on[l] = 0;
      end
      gbps = window_bytes * 8000.0 / (BURST * core_period);
      note($sformatf("burst window: %0d cycles, %0d bytes, %0d lane-cycles with tready low under tvalid, %0d lines reserved, %0d lines drained",
                     BURST, window_bytes, stalls, window_lines, window_drain));
      $display("FIGURE ingest_gbps %0.2f", gbps);
      $display("FIGURE load_start_ns %0.3f", window_from_ns);
      $display("FIGURE load_end_ns %0.3f", window_to_ns);
      settle_and_check();
      dropped = count_sdu_dropped();
      if (dropped != 0)
        fail($sformatf("%0d SDUs dropped in the burst window", dropped));

      // Sustained window over four queues, more lines than the drain can take
      for (int l = 0; l < 4; l++) begin
        feed_config[l] = narrow;
        feed_on[l]     = 1;
      end
      core_tick();
      window_from  = core_cycle + 1;
      window_to    = core_cycle + LONG;
      window_bytes = 0;
      window_lines = 0;
      window_drain = 0;
      window_desc  = 0;
      core_tick(LONG);
      for (int l = 0; l < 4; l++)
        feed_on[l] = 0;
      settle_and_check();
      note($sformatf("sustained window: %0d cycles at %0.1f Gb/s offered %0.3f lines and %0.3f descriptors per cycle, drained %0.3f lines per cycle, limit 1 line and 1 descriptor per cycle, SDUs dropped %0d",
                     LONG, window_bytes * 8000.0 / (LONG * core_period), real'(window_lines) / LONG,
                     real'(window_desc) / LONG, real'(window_drain) / LONG, count_sdu_dropped() - dropped));
      if (window_lines > 1.05 * LONG && window_drain < 0.95 * LONG)
        fail($sformatf("drain gave %0.3f lines per cycle with a backlog, below one line per cycle", real'(window_drain) / LONG));

      // Idle window, clock running and no traffic
      ce_reader_on = 0;
      fabric_tick(20);
      quiet_inputs      = 1;
      expect_ready_high = 1;
      core_tick(20);
      $display("FIGURE idle_start_ns %0.3f", $realtime / 1000.0);
      core_tick(IDLE);
      $display("FIGURE idle_end_ns %0.3f", $realtime / 1000.0);
      expect_ready_high = 0;
      quiet_inputs      = 0;
    endtask

    // ------------------------------------------------------------------------
    // Test: latency
    // ------------------------------------------------------------------------

    task automatic test_latency();
      int sizes_a [] = '{1, 2, 3, 4, 5, 7, 8, 11, 12, 13, 15, 16, 17, 19, 28, 31, 32, 33, 47, 48,
                         49, 64, 100, 128, 129, 255, 256, 300};
      int sizes_b []  = '{10, 40, 100, 250, 600};
      int k           = 0;
      int worst_eight;
      for (int l = 0; l < 4; l++) begin
        program_queue(l, l * 1024 + 4 * l, 1000);
        map_channel(1 + l, l);
        map_channel(33 + l, l);
      end
      map_channel(9, 0);
      consumer_on       = 0;
      ready_mode        = READY_HIGH;
      ce_reader_on      = 1;
      expect_ready_high = 1;
      latency_on        = 1;

      // Lone SDUs, one lane at a time
      foreach (sizes_a[i])
        for (int offset = 0; offset < 4; offset++) begin
          int     lane = k % 4;
          longint n0   = desc_count;
          Block   b    = lone_sdu(lane, (k % 3 == 0) ? 33 + lane : 1 + lane, sizes_a[i], offset, -1, rng.chance(50), rng);
          k++;
          send(b);
          wait_desc(n0 + 1);
          core_tick(rng.range(2, 5));
        end
      for (int offset = 0; offset < 4; offset++) begin
        longint n0   = desc_count;
        int     lane = offset;
        Block   b    = new_block(lane, rng);
        shift(b, mod4(offset - 2), rng);
        b.sdu(1 + lane, 50, rng, 0, 5 + 3 * offset);
        b.finish(rng);
        send(b);
        wait_desc(n0 + 1);
        core_tick(3);
      end
      latency_on = 0;
      release_held();
      wait_quiet();
      consumer_on = 0;

      // Four lanes ending SDUs at the same edge on different banks
      for (int l = 0; l < 4; l++)
        program_queue(l, l * 1024 + 4 * l, 1000);
      latency_on = 1;
      foreach (sizes_b[i])
        for (int offset = 0; offset < 4; offset++) begin
          Block   blocks[4];
          Block   lead      = lone_sdu((i + offset) % 4, 1 + (i + offset) % 4, 5, offset, 0, 0, rng);
          longint n0        = desc_count;

          // A lone SDU first moves the staging round robin on to the lane after its own
          send(lead);
          wait_desc(n0 + 1);
          core_tick(3);
          n0 = desc_count;
          for (int l = 0; l < 4; l++)
            blocks[l] = lone_sdu(l, 1 + l, sizes_b[i], offset, sizes_b[i] > 255, 0, rng);
          send_lockstep(blocks);
          wait_desc(n0 + 4);
          core_tick(4);
        end

      // Eight one-byte SDUs ending at one edge, each beyond four may add a cycle
      latency_on = 0;
      worst_eight = 0;
      for (int round = 0; round < 4; round++) begin
        Block   blocks[4];
        longint n0        = desc_count;
        int     worst     = 0;
        for (int l = 0; l < 4; l++) begin
          blocks[l] = new_block(l, rng);
          shift(blocks[l], 2, rng);
          blocks[l].sdu(1 + l, 1, rng, 0);
          blocks[l].sdu(1 + l, 1, rng, 0);
          blocks[l].finish(rng);
        end
        send_lockstep(blocks);
        wait_desc(n0 + 8);
        for (int l = 0; l < 4; l++)
          foreach (blocks[l].elems[i])
            if (blocks[l].elems[i].is_sdu && blocks[l].elems[i].t_found - blocks[l].elems[i].t_last > worst)
              worst = blocks[l].elems[i].t_found - blocks[l].elems[i].t_last;
        if (worst > latency_limit + 4)
          fail($sformatf("eight one-byte SDUs ending together: last descriptor %0d edges after its byte, limit %0d",
                         worst, latency_limit + 4));
        if (worst > worst_eight)
          worst_eight = worst;
        core_tick(4);
      end
      note($sformatf("eight one-byte SDUs ending together: last descriptor after %0d edges", worst_eight));
      latency_on = 1;

      // Four lanes on one channel, consecutive lines of one queue
      for (int offset = 0; offset < 4; offset++) begin
        Block   blocks[4];
        longint n0        = desc_count;
        for (int l = 0; l < 4; l++)
          blocks[l] = lone_sdu(l, 9, 8, offset, 0, 0, rng);
        send_lockstep(blocks);
        wait_desc(n0 + 4);
        core_tick(4);
      end
      latency_on = 0;
      $display("FIGURE desc_latency_cycles %0d", latency_max);
      note($sformatf("%0d descriptors measured, largest latency %0d edges", latency_count, latency_max));
      if (latency_count == 0)
        fail("no descriptor latency was measured");
      expect_ready_high = 0;
      release_held();
      settle_and_check();
    endtask

    // ------------------------------------------------------------------------
    // Test: subheaders
    // ------------------------------------------------------------------------

    task automatic test_subheaders();
      TrafficConfig c       = all_channels_config();
      Block         list[$];
      for (int q = 0; q < queues; q++)
        program_queue(q, q * (LINES / queues), LINES / queues);
      for (int ch = 0; ch < 64; ch++)
        map_channel(ch, ch % queues, ch != 20);
      c.ce_max = 40;
      c.unmapped.push_back(-1);
      c.unmapped.push_back(20);
      consumer_on  = 1;
      ready_mode   = READY_RANDOM;
      ready_pct    = 80;
      ce_reader_on = 1;
      for (int l = 0; l < 4; l++)
        lane_valid_pct[l] = 40 + 5 * l;

      // Every subheader kind at every start position of the first and a later
      // beat, on every lane
      for (int copy = 0; copy < 8; copy++) begin
        for (int pos = 0; pos < 4; pos++) begin
          int first = list.size();
          for (int lcid = 0; lcid <= 32; lcid++) begin
            Block b = new_block(0, rng);
            shift(b, pos + ((copy < 4) ? 0 : 4 * rng.range(1, 2)), rng);
            b.sdu(lcid, rng.range(1, 40), rng, (lcid + copy / 4) % 2);
            random_tail(b, c, rng);
            list.push_back(b);
          end
          foreach (c.channels[i]) begin
            if (c.channels[i] % 8 == pos && copy < 4) begin
              int   lengths[4] = '{1, 200, 256, 300};
              Block b          = new_block(0, rng);
              shift(b, pos + ((copy < 4) ? 0 : 4 * rng.range(1, 2)), rng);
              add_sdu(b, c.channels[i], lengths[i % 4], rng, 1);
              random_tail(b, c, rng);
              list.push_back(b);
            end
          end
          for (int e = 0; e <= 34; e++) begin
            int   elcid_values[4] = '{31, 64, 1000, 65535};
            Block b               = new_block(0, rng);
            shift(b, pos + ((copy < 4) ? 0 : 4 * rng.range(1, 2)), rng);
            b.sdu_elcid((e <= 30) ? e : elcid_values[e - 31], rng.range(1, 40), rng, e % 2);
            random_tail(b, c, rng);
            list.push_back(b);
          end
          foreach (FIXED_CE[i]) begin
            Block b = new_block(0, rng);
            shift(b, pos + ((copy < 4) ? 0 : 4 * rng.range(1, 2)), rng);
            b.ce_fixed(FIXED_CE[i], rng);
            random_tail(b, c, rng);
            list.push_back(b);
          end
          foreach (VAR_CE[i])
            for (int f = 0; f < 2; f++) begin
              Block b = new_block(0, rng);
              shift(b, pos + ((copy < 4) ? 0 : 4 * rng.range(1, 2)), rng);
              b.ce_var(VAR_CE[i], rng.range(0, 12), rng, f);
              random_tail(b, c, rng);
              list.push_back(b);
            end
          for (int f = 0; f < 2; f++)
            for (int n = 0; n < 4; n++) begin
              int   lengths[4] = '{0, 1, 5, 17};
              Block b          = new_block(0, rng);
              shift(b, pos + ((copy < 4) ? 0 : 4 * rng.range(1, 2)), rng);
              b.ce_elcid(rng.byte8(), lengths[n], rng, f);
              random_tail(b, c, rng);
              list.push_back(b);
            end
          begin
            Block b = new_block(0, rng);
            shift(b, pos + ((copy < 4) ? 0 : 4 * rng.range(1, 2)), rng);
            b.padding(rng.range(1, 9), rng);
            list.push_back(b);
          end
          for (int i = first; i < list.size(); i++)
            list[i].lane = copy % 4;
        end
      end

      // Runs of one-byte SDUs on every channel at every start position, so
      // that each subheader is also the second of two ending in one beat
      for (int l = 0; l < 4; l++)
        for (int copy = 0; copy < 8; copy++) begin
          Block b = new_block(l, rng);
          shift(b, copy % 4, rng);
          for (int lcid = 0; lcid <= 32; lcid++)
            b.sdu(lcid, 1, rng, copy / 4);
          for (int e = 0; e <= 30; e += 5)
            b.sdu_elcid(e, 1, rng, copy / 4);
          list.push_back(b);
        end

      // Shuffled, so that CEs never come faster than the FIFO is read
      for (int i = list.size() - 1; i > 0; i--) begin
        int   j = rng.range(0, i);
        Block t = list[i];
        list[i] = list[j];
        list[j] = t;
      end

      // Random blocks in between
      c.ce_pct         = 10;
      c.len_min        = 8;
      c.len_max        = 300;
      c.unmapped_pct   = 10;
      c.empty_beat_pct = 20;
      foreach (list[i]) begin
        Block b = list[i];
        b.carrier = {b.carrier[3:2], 2'(b.lane)};
        b.finish(rng, rng.chance(15));
        send(b);
        if (i % 10 == 0)
          send(make_block(b.lane, c, lane_rng[b.lane]));
      end
      settle_and_check(60000);
      begin
        int firm = 0;
        foreach (ce_all[i])
          if (ce_all[i].verdict == V_STORE)
            firm++;
        note($sformatf("%0d of %0d CEs had room for certain and were checked as stored", firm, ce_all.size()));
      end
      zero_length_sdus();
    endtask

    // An SDU with L = 0 at each byte of the first and a later beat, with 8-
    // and 16-bit L, then a normal SDU of the same queue. Zero-length CEs, one
    // octet each, put the subheader in place.
    task automatic zero_length_sdus();
      localparam int CH = 3;
      int     q      = CH % queues;
      int     base   = q * (LINES / queues);
      int     size   = LINES / queues;
      int     lines  = 0;
      int     normal = 0;
      longint desc0;
      Block   list[$];
      program_queue(q, base, size);
      consumer_on = 0;
      desc0       = desc_count;
      for (int later = 0; later < 2; later++)
        for (int f = 0; f < 2; f++)
          for (int pos = 0; pos < 4; pos++) begin
            Block b = new_block((pos + f + later) % 4, rng);
            repeat (pos + 4 * later) b.ce_fixed(59 + rng.range(0, 1), rng);
            b.sdu(CH, 0, rng, f);
            b.sdu(CH, rng.range(1, 40), rng, rng.range(0, 1));
            b.finish(rng);
            foreach (b.elems[i])
              if (b.elems[i].is_sdu && b.elems[i].length == 0 && b.elems[i].hdr_start != pos + 4 * later)
                fail("testbench: zero-length SDU not at its byte position");
            lines += b.elems[b.elems.size() - 1].lines;
            normal++;
            list.push_back(b);
            send(b);
          end
      wait_quiet();
      if (desc_count - desc0 != normal)
        fail($sformatf("%0d descriptors for %0d SDUs with L > 0 behind SDUs with L = 0", desc_count - desc0, normal));
      expect_read(REG_Q_PTR + 4 * q, {4'b0, 12'(base), 4'b0, 12'(base + lines)}, '1,
                  "Q_PTR after SDUs with L = 0, moved by the others' lines alone");
      expect_read(REG_Q_FREE + 4 * q, size - lines, '1, "Q_FREE after SDUs with L = 0");
      release_held();
      ce_reader_on = 1;
      settle_and_check();
      expect_read(REG_Q_PTR + 4 * q, {4'b0, 12'(base + lines), 4'b0, 12'(base + lines)}, '1,
                  "Q_PTR after the SDUs behind those with L = 0 were released");
      expect_read(REG_Q_FREE + 4 * q, size, '1, "Q_FREE after the SDUs behind those with L = 0 were released");
      foreach (list[i])
        foreach (list[i].elems[j])
          if (list[i].elems[j].is_sdu && list[i].elems[j].length > 0 && !list[i].elems[j].found)
            fail($sformatf("%s behind an SDU with L = 0 was not delivered", list[i].elems[j].describe()));
    endtask

    // ------------------------------------------------------------------------
    // Test: malformed
    // ------------------------------------------------------------------------

    // Appends the first cut bytes of a subheader, then ends the block
    function automatic Block cut_header(int lane, int kind, int f, int cut, int pos, Rng r);
      Block b       = new_block(lane, r);
      Block scratch = new_block(lane, r);
      shift(b, pos, r);
      case (kind)
        0: scratch.sdu(5, 20, r, f, 0);
        1: scratch.sdu_elcid(3, 20, r, f, 0);
        2: scratch.ce_elcid(9, 20, r, f, 0);
        default: scratch.ce_var(50, 20, r, f, 0);
      endcase
      for (int i = 0; i < cut; i++)
        b.raw(scratch.data[i]);
      return b;
    endfunction

    task automatic test_malformed();
      TrafficConfig c       = all_channels_config();
      Block         list[$];
      int           lane    = 0;
      for (int q = 0; q < 4; q++)
        program_queue(q, q * 1024, 1024);
      for (int ch = 0; ch < 64; ch++)
        map_channel(ch, ch % 4);
      consumer_on  = 1;
      ready_mode   = READY_HIGH;
      ce_reader_on = 1;

      // Reserved LCIDs after a good SDU
      for (int lcid = 35; lcid <= 46; lcid++)
        for (int pos = 0; pos < 4; pos++) begin
          Block b = new_block(0, rng);
          b.sdu(lcid - 30, rng.range(1, 30), rng);
          shift(b, mod4(pos - b.size()), rng);
          b.first_octet(lcid, -1, rng);
          b.payload(rng.range(0, 10), rng);
          list.push_back(b);
        end

      // Blocks ending inside a subheader
      for (int pos = 0; pos < 4; pos++)
        for (int kind = 0; kind < 4; kind++)
          for (int f = 0; f < 2; f++) begin
            int full = (kind == 0) ? 2 + f : (kind == 1) ? 4 + f : (kind == 2) ? 3 + f : 2 + f;
            for (int cut = 1; cut < full; cut++)
              list.push_back(cut_header(0, kind, f, cut, pos, rng));
          end

      // Blocks ending inside an SDU
      for (int offset = 0; offset < 4; offset++) begin
        int lengths[3] = '{20, 100, 1000};
        foreach (lengths[i]) begin
          int avails[4] = '{0, 1, lengths[i] / 2, lengths[i] - 1};
          foreach (avails[j]) begin
            Block b = new_block(0, rng);
            int   f = lengths[i] > 255;
            shift(b, mod4(offset - 2 - f), rng);
            b.sdu(1 + i, lengths[i], rng, f, avails[j]);
            list.push_back(b);
          end
        end
      end

      // Blocks ending inside a CE, with and without an empty last beat
      for (int pos = 0; pos < 4; pos++)
        for (int empty = 0; empty < 2; empty++) begin
          int fixed[4] = '{62, 57, 49, 47};
          foreach (fixed[i])
            for (int avail = 0; avail < fixed_ce_size(fixed[i]); avail++) begin
              Block b = new_block(0, rng);
              shift(b, pos, rng);
              b.ce_fixed(fixed[i], rng, avail);
              b.empty_beat = empty;
              list.push_back(b);
            end
          for (int avail = 0; avail < 10; avail += 3) begin
            Block b = new_block(0, rng);
            shift(b, pos, rng);
            b.ce_elcid(rng.byte8(), 10, rng, pos % 2, avail);
            b.empty_beat = empty;
            list.push_back(b);
          end
          for (int avail = 0; avail < 7; avail += 4) begin
            Block b = new_block(0, rng);
            shift(b, pos, rng);
            b.ce_var(53, 7, rng, 1, avail);
            b.empty_beat = empty;
            list.push_back(b);
          end
        end

      // Zero lengths
      for (int pos = 0; pos < 4; pos++) begin
        Block b = new_block(0, rng);
        shift(b, pos, rng);
        b.sdu(3, 0, rng, 0);
        b.sdu(4, 9, rng, 0);
        b.sdu(5, 0, rng, 1);
        b.sdu_elcid(2, 0, rng, pos % 2);
        b.ce_elcid(7, 0, rng, 0);
        b.ce_var(50, 0, rng, 0);
        b.ce_var(55, 0, rng, 1);
        b.sdu(6, 5, rng, 0);
        list.push_back(b);
      end

      // Every last-beat tkeep, complete and truncated, with and without an empty last beat
      for (int n = 0; n < 8; n++) begin
        Block b = new_block(0, rng);
        b.sdu(7, 9 + n, rng, 0);
        list.push_back(b);
        b = new_block(0, rng);
        b.sdu(8, 30, rng, 0, 9 + n);
        list.push_back(b);
        b = new_block(0, rng);
        b.sdu(9, 12, rng, 0);
        b.ce_elcid(3, 20, rng, 0, n);
        list.push_back(b);
      end
      list.push_back(new_block(0, rng));
      begin
        Block b = new_block(0, rng);
        b.padding(7, rng);
        list.push_back(b);
        b = new_block(0, rng);
        b.sdu(10, 4, rng, 0);
        b.padding(1, rng);
        b.raw(38);
        b.raw(5);
        list.push_back(b);
      end

      foreach (list[i]) begin
        Block b = list[i];
        b.lane    = lane;
        b.carrier = {b.carrier[3:2], 2'(lane)};
        b.finish(rng, (b.empty_beat < 0) ? rng.chance(30) : b.empty_beat[0]);
        send(b);
        lane = (lane + 1) % 4;
      end
      settle_and_check();
      note($sformatf("%0d blocks counted as malformed or truncated", raw_tb_errors));

      // ERRORS bits clear alone and come back with the next event
      write_ok(REG_ERRORS, 32'h0000_0004);
      check_counters();
      write_ok(REG_IRQ_ENABLE, 32'h0000_0008);
      wait_irq(0, 20, "TB_ERROR cleared");
      begin
        Block b = new_block(2, rng);
        b.first_octet(40, -1, rng);
        b.finish(rng);
        send(b);
      end
      wait_irq(1, 60, "TB_ERROR after a reserved LCID");
      settle_and_check();
      write_ok(REG_ERRORS, 32'h0000_001F);
      wait_irq(0, 20, "ERRORS cleared");
      write_ok(REG_IRQ_ENABLE, 0);
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Test: queue_full
    // ------------------------------------------------------------------------

    function automatic int count_verdicts(int q, int verdict);
      int n = 0;
      foreach (sdu_all[i])
        if (sdu_all[i].queue == q && sdu_all[i].verdict == verdict)
          n++;
      return n;
    endfunction

    task automatic push_release(int line, int queue, bit expect_ok);
      DrainRequest r = drain_req(line, queue, 1);
      r.check     = 1;
      r.expect_ok = expect_ok;
      drain_q.push_back(r);
    endtask

    // Events for every counter, CEs beyond the FIFO's room among them
    task automatic counter_events();
      Block b  = new_block(0, rng);
      Block ce = new_block(2, rng);
      b.sdu(10, 5, rng);
      b.sdu(9, 20, rng);
      b.sdu(8, 3, rng);
      b.first_octet(36, -1, rng);
      b.finish(rng);
      repeat (30) ce.ce_fixed(62, rng);
      ce.finish(rng);
      stop_ce_reader();
      send(b);
      send(ce);
      push_release(0, 9, 0);
      wait_quiet();
      ce_reader_on = 1;
      wait_ce_quiet();
    endtask

    task automatic test_queue_full();
      int           sizes[12] = '{40, 16, 100, 1, 60, 33, 20, 5, 200, 2, 14, 47};
      Block         blocks[4];
      TrafficConfig saturate  = new;
      int           stored;
      consumer_on  = 0;
      ready_mode   = READY_HIGH;
      ce_reader_on = 1;

      // Single lane filling a queue that wraps past line 4095
      program_queue(5, 4090, 20);
      map_channel(7, 5);
      foreach (sizes[i])
        send(lone_sdu(0, 7, sizes[i], i % 4, -1, rng.chance(30), rng));
      settle_and_check();
      note($sformatf("queue 5: %0d SDUs stored, %0d refused", count_verdicts(5, V_STORE), count_verdicts(5, V_DROP)));
      if (count_verdicts(5, V_STORE) == 0 || count_verdicts(5, V_DROP) == 0)
        fail("testbench: the fill of queue 5 did not both store and refuse");
      release_held();
      wait_quiet();
      send(lone_sdu(1, 7, 150, 2, -1, 0, rng));
      send(lone_sdu(1, 7, 100, 1, -1, 0, rng));
      settle_and_check();

      // Queue of size zero
      program_queue(6, 0, 0);
      map_channel(8, 6);
      repeat (3)
        send(lone_sdu(1, 8, 5, rng.range(0, 3), -1, 0, rng));
      settle_and_check();

      // L = 65535 against a queue of 4096 lines: offsets 0 and 1 fit, 2 and 3 need 4097 lines
      write_ok(REG_Q_CTRL + 4 * 5, 0);
      write_ok(REG_Q_CTRL + 4 * 6, 0);
      program_queue(7, 100, 4096);
      map_channel(9, 7);
      consumer_on = 1;
      begin
        Element longest[4];
        for (int offset = 0; offset < 4; offset++) begin
          Block b = new_block(2, rng);
          shift(b, mod4(offset - 3), rng);
          b.sdu(9, 65535, rng, 1, 20);
          b.finish(rng);
          longest[offset] = b.elems[b.elems.size() - 1];
          send(b);
          settle_and_check();
        end

        // The one-byte SDU that shift() may put in front can land on this queue too
        if (longest[0].verdict != V_STORE || longest[1].verdict != V_STORE ||
            longest[2].verdict != V_DROP || longest[3].verdict != V_DROP)
          fail("testbench: L = 65535 cases not decided as two stored and two refused");
      end

      // Unmapped: disabled entry, queue at or above QUEUES, disabled queue, eLCID above 30
      map_channel(10, 5, 0);
      map_channel(11, 63);
      map_channel(12, 9);
      map_channel(14, queues);
      begin
        Block b = new_block(3, rng);
        b.sdu(10, 5, rng);
        b.sdu(11, 5, rng);
        b.sdu(12, 5, rng);
        b.sdu(14, 5, rng);
        b.sdu(7, 5, rng);
        b.sdu_elcid(31, 5, rng);
        b.sdu_elcid(300, 5, rng);
        b.sdu(10, 0, rng);
        b.sdu_elcid(40, 0, rng);
        b.finish(rng);
        send(b);
      end
      settle_and_check();
      refused_flood();

      // Four lanes on a nearly full queue, two subheaders per beat on each
      program_queue(3, 2000, 10);
      map_channel(15, 3);
      consumer_on = 0;
      send(lone_sdu(0, 15, 100, 0, 0, 0, rng));
      wait_quiet();
      for (int l = 0; l < 4; l++) begin
        blocks[l] = new_block(l, rng);
        repeat (4) blocks[l].sdu(15, 1, rng, 0);
        blocks[l].finish(rng);
      end
      send_lockstep(blocks);
      settle_and_check();
      stored = 0;
      for (int l = 0; l < 4; l++)
        foreach (blocks[l].elems[i])
          if (blocks[l].elems[i].found)
            stored++;
      note($sformatf("four lanes on queue 3 with 3 lines free: %0d of 16 SDUs stored", stored));

      // Refused and accepted releases
      send(lone_sdu(0, 9, 40, 0, 0, 0, rng));
      wait_quiet();
      push_release(queue_state[7].chain_end, 7, 0);
      push_release(lines_of(7, queue_state[7].chain_end, 5), 7, 0);
      push_release(2010, 3, 0);
      push_release(1500, 3, 0);
      if (queue_state[3].used < queue_state[3].size)
        push_release(queue_state[3].chain_end, 3, 0);
      push_release(0, 9, 0);
      push_release(queue_state[3].rp, 63, 0);
      push_release(queue_state[3].rp, queues, 0);
      push_release(queue_state[3].rp, 3, 1);
      wait_quiet();
      check_counters();
      check_queue(3);
      release_held();
      settle_and_check();

      // Four lanes reserving in one cycle, running sums past 64 and 256 lines,
      // then beyond the room left
      program_queue(3, 2000, 600);
      consumer_on = 0;
      for (int round = 0; round < 3; round++) begin
        for (int l = 0; l < 4; l++) begin
          blocks[l] = new_block(l, rng);
          blocks[l].sdu(15, (round == 1) ? 300 : 1100, rng, 1);
          blocks[l].sdu(15, 1, rng, 0);
          blocks[l].finish(rng);
        end
        send_lockstep(blocks);
        wait_quiet();
      end
      release_held();
      settle_and_check();

      // Queue disabled while an SDU is in flight
      program_queue(4, 3000, 200);
      map_channel(13, 4);
      begin
        Block b  = new_block(1, rng);
        Block b2 = new_block(2, rng);
        int   n  = 0;
        b.sdu(13, 300, rng, 1);
        b.finish(rng);
        b2.sdu(13, 20, rng, 0);
        b2.finish(rng);
        send(b);
        while (lane_beat[1] < 10 && n < 200) begin
          core_tick();
          n++;
        end
        lane_hold[1] = 1;
        core_tick(20);
        write_ok(REG_Q_CTRL + 4 * 4, 0);
        send(b2);
        while (lane_blocks[2].size() > 0)
          core_tick();
        lane_hold[1] = 0;
      end
      settle_and_check();

      // Unlisted addresses beside the counters with every counter nonzero
      program_queue(6, 0, 0);
      counter_events();
      for (int a = REG_SDU_DROPPED + 'h18; a < REG_SDU_DROPPED + 'h80; a += 4)
        if (a != REG_ERRORS) begin
          write_ok(a, 32'hFFFF_FFFF);
          expect_read(a, 0, '1, "unlisted address beside the counters");
        end
      check_counters();

      // Each counter and each ERRORS bit clears alone, in both orders
      for (int pass = 0; pass < 2; pass++) begin
        if (pass > 0)
          counter_events();
        for (int i = 0; i < 6; i++) begin
          write_ok(COUNTERS[(pass == 0) ? i : 5 - i], rng.u32());
          check_counters();
        end
        counter_events();
        for (int k = 0; k < 5; k++) begin
          write_ok(REG_ERRORS, 32'h1 << ((pass == 0) ? k : 4 - k));
          check_counters();
        end
      end

      // Counter saturation and clear
      clear_counters();
      saturate.len_min     = 12;
      saturate.len_max     = 12;
      saturate.whole_beats = 1;
      saturate.sdu_min     = 1;
      saturate.sdu_max     = 1;
      saturate.ce_pct      = 0;
      saturate.pad_pct     = 0;
      saturate.channels.push_back(10);
      for (int l = 0; l < 4; l++) begin
        feed_config[l] = saturate;
        feed_on[l]     = 1;
      end
      while (raw_unmapped - base_unmapped < 65600)
        core_tick(64);
      for (int l = 0; l < 4; l++)
        feed_on[l] = 0;
      settle_and_check();
      write_ok(REG_SDU_UNMAPPED, 0);
      send(lone_sdu(0, 10, 3, 0, 0, 0, rng));
      settle_and_check();

      // Reservations one line above and at the free space, then one line more,
      // for free counts on both sides of 256 and 512. Offset 2 is left out, as
      // it needs a one-byte SDU in front, which could land on these queues.
      write_ok(REG_Q_CTRL + 4 * 7, 0);
      for (int round = 0; round < 2; round++) begin
        int     sizes[2][4] = '{'{255, 256, 257, 511}, '{512, 383, 384, 385}};
        int     bases[4]    = '{0, 600, 1300, 2700};
        Element tries[4][3];
        consumer_on = 0;
        for (int l = 0; l < 4; l++) begin
          int size   = sizes[round][l];
          int offset = ((l + round) % 3 == 2) ? 3 : (l + round) % 3;
          int lengths[3];
          lengths = '{16 * (size + 1) - offset, 16 * size - offset, 1};
          program_queue(16 + l, bases[l], size);
          map_channel(16 + l, 16 + l);
          for (int i = 0; i < 3; i++) begin
            Block b = lone_sdu(l, 16 + l, lengths[i], (i < 2) ? offset : 0, 1, 0, rng);
            tries[l][i] = b.elems[b.elems.size() - 1];
            send(b);
          end
        end
        wait_quiet();
        for (int l = 0; l < 4; l++)
          if (tries[l][0].verdict != V_DROP || tries[l][1].verdict != V_STORE || tries[l][2].verdict != V_DROP)
            fail($sformatf("testbench: queue %0d of %0d lines decided %0d, %0d and %0d", 16 + l, sizes[round][l],
                           tries[l][0].verdict, tries[l][1].verdict, tries[l][2].verdict));
        release_held();
        settle_and_check();
      end
      wrap_every_queue();
    endtask

    // Short SDUs back to back on every lane, each unmapped (channel 7, map
    // entry disabled) or refused (channel 1, on queue 6 of size 0). As
    // nothing is stored, every lane must take a beat in every cycle. Line
    // 3500, the base of queue 6, holds a stored line that must not change.
    // A quarter of the SDUs carry two bytes, which moves the beats with two
    // subheaders against the edges that drop two lines. With one-byte SDUs
    // alone the two keep a fixed phase and never meet.
    task automatic refused_flood();
      localparam int BLOCKS = 5;
      localparam int SKIP   = 40;
      localparam int WINDOW = 360;
      int     unmapped = 0;
      int     refused  = 0;
      longint desc0;
      longint low [4];
      real    gbps;

      // A known line at the base of queue 6
      program_queue(6, 3500, 1);
      map_channel(1, 6);
      map_channel(7, 5, 0);
      consumer_on = 0;
      begin
        Block b = new_block(0, rng);
        b.sdu(1, 14, rng, 0);
        b.finish(rng);
        send(b);
      end
      wait_quiet();
      if (line_known[3500] != 16'hFFFF)
        fail("testbench: line 3500 not stored before the flood of refused SDUs");
      held_sdus.delete();
      consumer_on = 1;
      program_queue(6, 3500, 0);

      // Flood, all lanes starting together
      stop_ce_reader();
      write_ok(REG_SDU_UNMAPPED, 0);
      write_ok(REG_SDU_DROPPED, 0);
      desc0 = desc_count;
      for (int l = 0; l < 4; l++) begin
        lane_hold[l] = 1;
        repeat (BLOCKS) begin
          Block b = new_block(l, rng);
          // Whole beats only, since a short last beat would count against the window
          for (int i = 0; i < 120 || b.size() % 4 != 0; i++) begin
            int length = (i < 120 && rng.chance(25)) ? 2 : 1;
            if (rng.chance(50)) begin
              b.sdu(7, length, rng, 0);
              unmapped++;
            end else begin
              b.sdu(1, length, rng, 0);
              refused++;
            end
          end
          b.finish(rng);
          send(b);
        end
      end
      core_tick();
      for (int l = 0; l < 4; l++)
        lane_hold[l] = 0;
      core_tick(SKIP);
      window_from  = core_cycle + 1;
      window_to    = core_cycle + WINDOW;
      window_bytes = 0;
      for (int l = 0; l < 4; l++)
        low[l] = -lane_ready_low[l];
      core_tick(WINDOW);
      for (int l = 0; l < 4; l++)
        low[l] += lane_ready_low[l];
      gbps = window_bytes * 8000.0 / (WINDOW * core_period);
      note($sformatf("refused short SDUs: %0.1f Gb/s over %0d cycles, tready low in %0d, %0d, %0d and %0d cycles",
                     gbps, WINDOW, low[0], low[1], low[2], low[3]));
      if (gbps < 110.0)
        fail($sformatf("short SDUs that are unmapped or refused taken at %0.1f Gb/s, expected at least 110.0 (tready low in %0d, %0d, %0d and %0d of %0d cycles on lanes 0 to 3)",
                       gbps, low[0], low[1], low[2], low[3], WINDOW));

      // Nothing stored, every SDU counted
      wait_quiet();
      expect_count(REG_SDU_UNMAPPED, unmapped, unmapped, "SDU_UNMAPPED after the flood of short SDUs");
      expect_count(REG_SDU_DROPPED, refused, refused, "SDU_DROPPED after the flood of short SDUs");
      if (desc_count != desc0)
        fail($sformatf("%0d descriptors for unmapped or refused SDUs", desc_count - desc0));
      expect_read(REG_CE_LEVEL, 0, '1, "CE_LEVEL after the flood of short SDUs");
      drain_q.push_back(drain_req(3500, 6, 0));
      ce_reader_on = 1;
      settle_and_check();
      write_ok(REG_Q_CTRL + 4 * 6, 0);
      map_channel(1, 0, 0);
    endtask

    // Every queue is offered four times its size, with releases that cover
    // one or several SDUs, so that each context's pointers and its release
    // checks wrap. Sizes of 31 to 127 lines set bits 0 to 4, and bits 5 and 6
    // in turn.
    task automatic wrap_every_queue();
      int base  = 0;
      int first = sdu_all.size();
      int sizes [64];
      int lines [64];
      for (int ch = 0; ch < 64; ch++)
        map_channel(ch, 0, 0);
      for (int q = 0; q < queues; q++) begin
        sizes[q] = 31 + 32 * (q % 4);
        lines[q] = 0;
        program_queue(q, base, sizes[q]);
        map_channel(1 + q, q);
        base += sizes[q];
      end
      consumer_on = 1;
      release_pct = 60;
      for (int q = 0; q < queues; q++)
        while (lines[q] < 4 * sizes[q]) begin
          Block b = new_block(q % 4, rng);
          repeat (rng.range(1, 3)) begin
            int size = rng.range(1, 3 * sizes[q]);
            add_sdu(b, 1 + q, size, rng);
            lines[q] += (size + 18) / 16;
          end
          b.finish(rng);
          send(b);
        end
      settle_and_check();
      release_pct = 100;
      for (int q = 0; q < queues; q++)
        lines[q] = 0;
      for (int i = first; i < sdu_all.size(); i++)
        if (sdu_all[i].found)
          lines[sdu_all[i].queue] += sdu_all[i].lines;
      for (int q = 0; q < queues; q++)
        if (lines[q] <= sizes[q])
          fail($sformatf("testbench: queue %0d of %0d lines stored only %0d lines in the wrap run", q, sizes[q], lines[q]));
    endtask

    // ------------------------------------------------------------------------
    // Test: ce_fifo
    // ------------------------------------------------------------------------

    function automatic int ce_level_model();
      int n = 0;
      foreach (ce_all[i])
        if (!ce_all[i].found && ce_all[i].verdict == V_STORE)
          n += ce_all[i].cost();
      return n;
    endfunction

    task automatic test_ce_fifo();
      Block blocks[4];
      int   drops     = 0;
      program_queue(0, 0, 1024);
      for (int ch = 1; ch <= 4; ch++)
        map_channel(ch, 0);
      consumer_on  = 1;
      ready_mode   = READY_HIGH;
      ce_reader_on = 0;
      write_ok(REG_IRQ_ENABLE, 32'h0000_0021);
      fabric_tick(10);
      if (vif.irq !== 1'b0)
        fail("irq high with an empty CE FIFO and no errors");

      // One CE raises CE_AVAILABLE
      begin
        Block b = new_block(0, rng);
        b.ce_fixed(62, rng);
        b.finish(rng);
        send(b);
      end
      wait_irq(1, 100, "CE_AVAILABLE after one CE");
      core_tick(300);
      expect_read(REG_CE_LEVEL, ce_level_model(), '1, "CE_LEVEL after one CE");
      expect_read(REG_STATUS, 32'h0000_0004, 32'h0000_0004, "STATUS.CE_NOT_EMPTY");

      // One lane fills the FIFO with nothing read, so every drop is exact
      repeat (30) begin
        Block b = new_block(0, rng);
        repeat (3) add_random_ce(b, 60, 40, rng);
        b.finish(rng);
        send(b);
      end
      wait_lanes();
      core_tick(300);
      foreach (ce_all[i])
        if (ce_all[i].verdict == V_DROP)
          drops++;
      note($sformatf("CE FIFO fill: %0d entries held, %0d CEs refused", ce_level_model(), drops));
      if (drops == 0)
        fail("testbench: the CE FIFO fill refused no CE");
      expect_read(REG_CE_LEVEL, ce_level_model(), '1, "CE_LEVEL with the FIFO full");
      ce_reader_on = 1;
      wait_ce_quiet();
      check_counters();
      wait_irq(1, 20, "CE_DROP error enabled");
      write_ok(REG_ERRORS, 32'h0000_0010);
      wait_irq(0, 30, "CE_DROP error cleared");

      // Reads of an empty FIFO return zero and remove nothing
      ce_reader_on = 0;
      fabric_tick(10);
      expect_read(REG_CE_DATA_LO, 0, '1, "CE_DATA_LO with the FIFO empty");
      expect_read(REG_CE_DATA_HI, 0, '1, "CE_DATA_HI with the FIFO empty");
      expect_read(REG_CE_LEVEL, 0, '1, "CE_LEVEL with the FIFO empty");
      expect_read(REG_STATUS, 0, 32'h0000_0004, "STATUS.CE_NOT_EMPTY with the FIFO empty");
      expect_read(REG_IRQ_STATUS, 0, 32'h0000_0001, "IRQ_STATUS.CE_AVAILABLE with the FIFO empty");

      // One-byte CEs back to back on three lanes, SDUs on the fourth
      begin
        TrafficConfig sdus = new;
        sdus.len_min = 32;
        sdus.len_max = 128;
        sdus.sdu_min = 1;
        sdus.sdu_max = 20;
        sdus.ce_pct  = 0;
        for (int ch = 1; ch <= 4; ch++)
          sdus.channels.push_back(ch);
        for (int l = 0; l < 3; l++)
          repeat (6) begin
            Block b      = new_block(l, rng);
            int   one[3] = '{56, 58, 61};
            repeat (32) b.ce_fixed(one[rng.range(0, 2)], rng);
            b.finish(rng);
            send(b);
          end
        feed_config[3] = sdus;
        feed_on[3]     = 1;
        ce_reader_on   = 1;
        while (lane_blocks[0].size() > 0 || lane_blocks[1].size() > 0 || lane_blocks[2].size() > 0)
          core_tick();
        feed_on[3] = 0;
      end
      settle_and_check();

      // Multi-beat CEs from four lanes at once
      repeat (8) begin
        for (int l = 0; l < 4; l++) begin
          blocks[l] = new_block(l, rng);
          blocks[l].ce_elcid(rng.byte8(), 30, rng, 0);
          blocks[l].ce_fixed(62, rng);
          blocks[l].ce_var(50, 9, rng, 1);
          blocks[l].finish(rng);
        end
        send_lockstep(blocks);
      end
      settle_and_check();

      // CEs with every interrupt masked
      write_ok(REG_IRQ_ENABLE, 0);
      ce_reader_on = 0;
      repeat (4) begin
        Block b = new_block(1, rng);
        b.ce_fixed(57, rng);
        b.finish(rng);
        send(b);
      end
      fabric_tick(60);
      ce_reader_on = 1;
      settle_and_check();
      ce_level_in_core_reset();
    endtask

    // Ten one-byte CEs make 20 entries, of which 1 to 12 are read. CE_LEVEL
    // is then read in every fabric cycle across a core reset of 3 to 40
    // cycles at a random phase, and may only give the old level or 0.
    task automatic ce_level_in_core_reset();
      int bad = 0;
      stop_ce_reader();
      for (int trial = 0; trial < 12; trial++) begin
        int        taken  = trial + 1;
        int        cycles = rng.range(3, 40);
        int        reads  = 16 + int'(cycles * core_period / fabric_period);
        Block      b      = new_block(0, rng);
        AhbOp      ops[$];
        bit [31:0] level;
        bit        err;
        repeat (10) b.ce_fixed(61, rng);
        b.finish(rng);
        send(b);
        wait_lanes();
        core_tick(40);
        repeat (taken) reg_read(REG_CE_DATA_HI, level, err);
        reg_read(REG_CE_LEVEL, level, err);
        if (err || level != 20 - taken)
          fail($sformatf("testbench: CE_LEVEL reads %0d before the core reset, expected %0d", level, 20 - taken));

        // Reads back to back, the reset asserted a few reads in
        for (int i = 0; i < reads; i++) begin
          AhbOp op = make_op(OP_READ, REG_CE_LEVEL);
          op.seq = (i > 0);
          ops.push_back(op);
          ahb_q.push_back(op);
        end
        fabric_tick(3);
        #(rng.range(0, int'(fabric_period)));
        @(posedge vif.core_clk);
        #(core_period * (0.1 + 0.8 * rng.range(0, 1000) / 1000.0));
        core_reset_assert(1);
        core_tick(cycles - 1);
        core_release();
        while (!ops[reads - 1].done)
          fabric_tick();

        // Old level or 0 in every read, 0 at the end
        foreach (ops[i]) begin
          if (ops[i].err) begin
            fail("read of CE_LEVEL during a core reset got ERROR");
            break;
          end
          if (ops[i].rdata != level && ops[i].rdata != 0) begin
            bad++;
            fail($sformatf("CE_LEVEL reads %0d (%08h) in a core reset of %0d cycles, read %0d of %0d, with %0d entries held and %0d read; expected %0d or 0",
                           ops[i].rdata, ops[i].rdata, cycles, i + 1, reads, level, taken, level));
            break;
          end
        end
        if (ops[reads - 1].rdata != 0)
          fail($sformatf("CE_LEVEL still reads %0d after a core reset of %0d cycles", ops[reads - 1].rdata, cycles));
        core_tick(8);
        wait_core_ready();
      end
      if (bad > 0)
        note($sformatf("CE_LEVEL outside the old level and 0 in %0d of 12 core resets", bad));
      clear_core_reset_flag();
      ce_fifo_left_empty("core resets with CE_LEVEL read in every cycle");
      ce_reader_on = 1;
      settle_and_check();
    endtask

    // ------------------------------------------------------------------------
    // Test: contention
    // ------------------------------------------------------------------------

    function automatic longint ready_low_total();
      longint n = 0;
      for (int l = 0; l < 4; l++)
        n += lane_ready_low[l];
      return n;
    endfunction

    task automatic test_contention();
      Block         blocks[4];
      TrafficConfig one       = new;
      TrafficConfig two       = new;
      TrafficConfig rest      = new;
      longint       low0;
      for (int l = 0; l < 4; l++) begin
        program_queue(l, l * 1024, 800);
        map_channel(l + 1, l);
      end
      program_queue(4, 800, 224);
      map_channel(5, 4);
      consumer_on  = 1;
      ready_mode   = READY_HIGH;
      ce_reader_on = 1;

      // Four lanes writing the same bank in the same cycle, drain reading beside them
      repeat (30) begin
        int n        = rng.range(1, 3);
        int sizes[3];
        foreach (sizes[k])
          sizes[k] = rng.range(1, 200);
        for (int l = 0; l < 4; l++) begin
          blocks[l] = new_block(l, rng);
          for (int k = 0; k < n; k++)
            blocks[l].sdu(l + 1, sizes[k], rng, 0);
          blocks[l].finish(rng);
        end
        send_lockstep(blocks);
      end
      settle_and_check();

      // Back-to-back one-byte SDUs until the lanes stall
      one.len_min     = 96;
      one.len_max     = 96;
      one.whole_beats = 1;
      one.sdu_min     = 1;
      one.sdu_max     = 1;
      one.ce_pct      = 0;
      one.pad_pct     = 0;
      for (int ch = 1; ch <= 4; ch++)
        one.channels.push_back(ch);
      low0       = ready_low_total();
      ready_mode = READY_RANDOM;
      ready_pct  = 70;
      for (int l = 0; l < 4; l++) begin
        feed_config[l] = one;
        feed_on[l]     = 1;
      end
      core_tick(1200);
      for (int l = 0; l < 4; l++)
        feed_on[l] = 0;
      settle_and_check();
      if (ready_low_total() == low0)
        fail("in_tready never fell with one-byte SDUs on four lanes");
      ready_mode = READY_HIGH;

      // Two lanes on one queue, two on their own
      two.len_min = 16;
      two.len_max = 300;
      two.sdu_max = 100;
      two.ce_pct  = 5;
      two.channels.push_back(5);
      rest.len_min = 16;
      rest.len_max = 300;
      rest.sdu_max = 100;
      rest.channels.push_back(3);
      rest.channels.push_back(4);
      feed_config[0] = two;
      feed_config[1] = two;
      feed_config[2] = rest;
      feed_config[3] = rest;
      for (int l = 0; l < 4; l++)
        feed_on[l] = 1;
      core_tick(1500);
      for (int l = 0; l < 4; l++)
        feed_on[l] = 0;
      settle_and_check();

      // One-byte CEs beside SDUs on the same banks
      repeat (4) begin
        Block b = new_block(0, rng);
        repeat (40) b.ce_fixed(61, rng);
        b.finish(rng);
        send(b);
      end
      repeat (10) begin
        int size = rng.range(1, 64);
        for (int l = 1; l < 4; l++) begin
          Block b = new_block(l, rng);
          repeat (3) b.sdu(l + 1, size, rng, 0);
          b.finish(rng);
          send(b);
        end
      end
      settle_and_check();

      // Lanes whose lines all fall on one bank, in lockstep
      for (int q = 0; q < 24; q++)
        program_queue(q, 128 * q + 9, 64);
      bank_turns(4'b1111);
      bank_turns(4'b1110);
      bank_turns(4'b1001);
      bank_turns(4'b0110);
      bank_turns(4'b1111);
    endtask

    // Each lane writes one-line SDUs in turn to queues whose bases share a
    // bank, so a round of its lines falls on one bank, and all lanes are held
    // back by it. As each of n lanes is granted the bank once in every n
    // cycles, the k-th SDUs of the lanes complete a few cycles apart, where a
    // fixed priority would let one lane finish its round first.
    task automatic bank_turns(bit [3:0] lanes);
      localparam int ROUNDS = 4;
      int     count  = $countones(lanes);
      int     share  = 24 / count;
      int     slot   = 0;
      int     worst  = 0;
      int     limit  = 2 * count + 4;
      Block   blocks[4];
      for (int l = 0; l < 4; l++) begin
        blocks[l] = new_block(l, rng);
        if (lanes[l]) begin
          for (int j = 0; j < share; j++)
            map_channel(1 + slot * share + j, slot * share + j);
          for (int k = 0; k < share * ROUNDS; k++)
            blocks[l].sdu(1 + slot * share + k % share, 2, rng, 0);
          slot++;
        end else begin
          blocks[l].padding(4, rng);
        end
        blocks[l].finish(rng);
      end
      consumer_on = 0;
      ready_mode  = READY_HIGH;
      send_lockstep(blocks);
      wait_quiet();
      for (int k = 0; k < share * ROUNDS; k++) begin
        longint first = -1;
        longint last  = -1;
        for (int l = 0; l < 4; l++)
          if (lanes[l]) begin
            Element e = blocks[l].elems[k];
            if (!e.found) begin
              fail($sformatf("%s not stored in the bank round-robin run", e.describe()));
              continue;
            end
            if (first < 0 || e.t_found < first)
              first = e.t_found;
            if (last < 0 || e.t_found > last)
              last = e.t_found;
          end
        if (last - first > worst)
          worst = last - first;
      end
      note($sformatf("%0d lanes on one bank: k-th SDUs of the lanes completed at most %0d cycles apart", count, worst));
      if (worst > limit)
        fail($sformatf("%0d lanes meeting on one bank: their k-th SDUs completed up to %0d cycles apart, more than %0d with round robin",
                       count, worst, limit));
      release_held();
      settle_and_check();
    endtask

    // ------------------------------------------------------------------------
    // Test: ahb
    // ------------------------------------------------------------------------

    // Transfers issued back to back, then checked in order
    task automatic run_ops(AhbOp ops[$]);
      foreach (ops[i])
        ahb_q.push_back(ops[i]);
      while (!ops[ops.size() - 1].done)
        fabric_tick();
    endtask

    function automatic void check_op(AhbOp op, bit [31:0] expected, bit [31:0] mask, string what);
      if (op.err)
        fail($sformatf("%s (%03h) got ERROR", what, op.addr));
      else if (op.kind == OP_READ && (op.rdata & mask) !== (expected & mask))
        fail($sformatf("%s (%03h) reads %08h, expected %08h under mask %08h", what, op.addr, op.rdata, expected, mask));
    endfunction

    task automatic test_ahb();
      AhbOp      ops[$];
      int        unlisted[10] = '{'h01C, 'h020, 'h0FC, 'h100, 'h3FC, 'hA18, 'hA1C, 'hA24, 'hB00, 'hFFC};
      int        min_waits    = 1000;
      int        max_waits    = 0;
      bit [31:0] v;
      bit        err;

      // Reset values, read back to back
      ops.push_back(make_op(OP_READ, REG_ID));
      for (int a = REG_STATUS; a <= REG_CE_LEVEL; a += 4) begin
        AhbOp op = make_op(OP_READ, a);
        op.seq = 1;
        ops.push_back(op);
      end
      run_ops(ops);
      check_op(ops[0], {16'h444D, 8'h01, 8'(queues)}, '1, "ID");
      check_op(ops[1], 32'h0000_0003, '1, "STATUS after reset");
      check_op(ops[2], 32'h0000_0040, '1, "IRQ_STATUS after reset");
      check_op(ops[3], 0, '1, "IRQ_ENABLE after reset");
      check_op(ops[4], 0, '1, "CE_DATA_LO after reset");
      check_op(ops[5], 0, '1, "CE_DATA_HI after reset");
      check_op(ops[6], 0, '1, "CE_LEVEL after reset");
      for (int q = 0; q < 64; q++) begin
        ops.delete();
        ops.push_back(make_op(OP_READ, REG_Q_BASE + 4 * q));
        ops.push_back(make_op(OP_READ, REG_Q_SIZE + 4 * q));
        ops.push_back(make_op(OP_READ, REG_Q_CTRL + 4 * q));
        ops.push_back(make_op(OP_READ, REG_Q_PTR + 4 * q));
        ops.push_back(make_op(OP_READ, REG_Q_FREE + 4 * q));
        ops.push_back(make_op(OP_READ, REG_LCID_MAP + 4 * q));
        run_ops(ops);
        foreach (ops[i]) begin
          if (ops[i].waits < min_waits)
            min_waits = ops[i].waits;
          if (ops[i].waits > max_waits)
            max_waits = ops[i].waits;
        end
        if (q < queues) begin
          check_op(ops[0], 0, '1, $sformatf("Q_BASE[%0d] after reset", q));
          check_op(ops[1], 0, '1, $sformatf("Q_SIZE[%0d] after reset", q));
          check_op(ops[2], 0, '1, $sformatf("Q_CTRL[%0d] after reset", q));
          check_op(ops[3], 0, '1, $sformatf("Q_PTR[%0d] after reset", q));
          check_op(ops[4], 0, '1, $sformatf("Q_FREE[%0d] after reset", q));
        end else begin
          for (int i = 0; i < 5; i++)
            check_op(ops[i], 0, '1, $sformatf("register of queue %0d above QUEUES", q));
        end
        check_op(ops[5], 0, '1, $sformatf("LCID_MAP[%0d] after reset", q));
      end
      note($sformatf("core registers answered with %0d to %0d wait states", min_waits, max_waits));
      check_counters();
      foreach (unlisted[i]) begin
        write_ok(unlisted[i], 32'hFFFF_FFFF);
        expect_read(unlisted[i], 0, '1, "unlisted address");
      end
      unlisted_after_id();

      // Read-only and write-one-to-clear fabric registers
      write_ok(REG_ID, 32'hFFFF_FFFF);
      expect_read(REG_ID, {16'h444D, 8'h01, 8'(queues)}, '1, "ID after a write");
      write_ok(REG_STATUS, 32'hFFFF_FFFE);
      expect_read(REG_STATUS, 32'h0000_0003, '1, "STATUS after writing 0 to CORE_RESET");
      write_ok(REG_IRQ_ENABLE, 32'h0000_0040);
      wait_irq(1, 20, "IRQ_STATUS.CORE_RESET enabled");
      clear_core_reset_flag();
      wait_irq(0, 20, "CORE_RESET cleared");
      write_ok(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      expect_read(REG_IRQ_ENABLE, 32'h0000_007F, '1, "IRQ_ENABLE after writing ones");
      fabric_tick(10);
      if (vif.irq !== 1'b0)
        fail("irq high with every enable set and nothing pending");
      write_ok(REG_IRQ_ENABLE, 32'h0000_0055);
      expect_read(REG_IRQ_ENABLE, 32'h0000_0055, '1, "IRQ_ENABLE");
      write_ok(REG_IRQ_ENABLE, 0);
      for (int a = REG_IRQ_STATUS; a <= REG_CE_LEVEL; a += 4)
        if (a != REG_IRQ_ENABLE) begin
          write_ok(a, 32'hFFFF_FFFF);
          expect_read(a, 0, '1, "read-only register after a write");
        end

      // Queue registers
      write_ok(REG_Q_BASE + 8, 32'hFFFF_FFFF);
      expect_read(REG_Q_BASE + 8, 32'h0000_0FFF, '1, "Q_BASE[2] after writing ones");
      write_ok(REG_Q_BASE + 8, 32'hABCD_E123);
      expect_read(REG_Q_BASE + 8, 32'h0000_0123, '1, "Q_BASE[2]");
      write_ok(REG_Q_SIZE + 8, 32'h0000_1000);
      expect_read(REG_Q_SIZE + 8, 32'h0000_1000, '1, "Q_SIZE[2] of 4096");
      write_ok(REG_Q_SIZE + 8, 32'hFFFF_EFFF);
      expect_read(REG_Q_SIZE + 8, 32'h0000_0FFF, '1, "Q_SIZE[2] unused bits");
      write_ok(REG_Q_SIZE + 8, 32'h0000_0040);
      write_ok(REG_Q_CTRL + 8, 32'hFFFF_FFFE);
      expect_read(REG_Q_CTRL + 8, 0, '1, "Q_CTRL[2] after writing 0 to ENABLE");
      write_ok(REG_Q_CTRL + 8, 32'h0000_0001);
      expect_read(REG_Q_CTRL + 8, 1, '1, "Q_CTRL[2] enabled");
      expect_read(REG_Q_PTR + 8, 32'h0123_0123, '1, "Q_PTR[2] after enable");
      expect_read(REG_Q_FREE + 8, 32'h0000_0040, '1, "Q_FREE[2] after enable");
      write_ok(REG_Q_BASE + 8, 32'h0000_0555);
      write_ok(REG_Q_SIZE + 8, 32'h0000_0010);
      write_ok(REG_Q_PTR + 8, 32'h0FFF_0FFF);
      write_ok(REG_Q_FREE + 8, 32'h0000_0001);
      expect_read(REG_Q_BASE + 8, 32'h0000_0123, '1, "Q_BASE[2] written while enabled");
      expect_read(REG_Q_SIZE + 8, 32'h0000_0040, '1, "Q_SIZE[2] written while enabled");
      expect_read(REG_Q_PTR + 8, 32'h0123_0123, '1, "Q_PTR[2] after a write");
      expect_read(REG_Q_FREE + 8, 32'h0000_0040, '1, "Q_FREE[2] after a write");
      write_ok(REG_Q_CTRL + 8, 0);
      write_ok(REG_Q_BASE + 8, 32'h0000_0200);
      expect_read(REG_Q_BASE + 8, 32'h0000_0200, '1, "Q_BASE[2] after disable");
      for (int q = queues; q < 64; q += 7) begin
        write_ok(REG_Q_BASE + 4 * q, 32'h0000_0123);
        write_ok(REG_Q_SIZE + 4 * q, 32'h0000_0040);
        write_ok(REG_Q_CTRL + 4 * q, 32'h0000_0001);
        expect_read(REG_Q_BASE + 4 * q, 0, '1, "Q_BASE above QUEUES after a write");
        expect_read(REG_Q_SIZE + 4 * q, 0, '1, "Q_SIZE above QUEUES after a write");
        expect_read(REG_Q_CTRL + 4 * q, 0, '1, "Q_CTRL above QUEUES after a write");
        expect_read(REG_Q_PTR + 4 * q, 0, '1, "Q_PTR above QUEUES after a write");
      end
      write_ok(REG_LCID_MAP + 4 * 63, 32'hFFFF_FFFF);
      expect_read(REG_LCID_MAP + 4 * 63, 32'h0000_013F, '1, "LCID_MAP[63] after writing ones");
      write_ok(REG_LCID_MAP + 4 * 63, 0);

      // Counters clear on any write, ERRORS bits on a write of one
      begin
        Block b = new_block(0, rng);
        b.sdu(10, 4, rng);
        b.sdu(11, 4, rng);
        b.finish(rng);
        send(b);
      end
      settle_and_check();
      write_ok(REG_ERRORS, 0);
      check_counters();
      write_ok(REG_ERRORS, 32'h0000_0002);
      check_counters();
      write_ok(REG_SDU_UNMAPPED, 32'h0000_0001);
      check_counters();

      // Back-to-back transfers, write then read of the same register
      ops.delete();
      ops.push_back(make_op(OP_WRITE, REG_IRQ_ENABLE, 32'h0000_0015));
      ops.push_back(make_op(OP_READ, REG_IRQ_ENABLE));
      ops.push_back(make_op(OP_WRITE, REG_LCID_MAP + 12, 32'h0000_0105));
      ops.push_back(make_op(OP_READ, REG_LCID_MAP + 12));
      ops.push_back(make_op(OP_WRITE, REG_Q_BASE + 16, 32'h0000_0ABC));
      ops.push_back(make_op(OP_READ, REG_Q_BASE + 16));
      ops.push_back(make_op(OP_READ, REG_IRQ_ENABLE));
      ops.push_back(make_op(OP_WRITE, REG_IRQ_ENABLE, 0));
      run_ops(ops);
      check_op(ops[1], 32'h0000_0015, '1, "IRQ_ENABLE read right after its write");
      check_op(ops[3], 32'h0000_0105, '1, "LCID_MAP[3] read right after its write");
      check_op(ops[5], 32'h0000_0ABC, '1, "Q_BASE[4] read right after its write");
      check_op(ops[6], 32'h0000_0015, '1, "IRQ_ENABLE after core-register transfers");

      // IDLE and BUSY with hsel high, and another slave's wait states
      ops.delete();
      ops.push_back(make_op(OP_READ, REG_ID));
      ops.push_back(make_op(OP_IDLE, REG_CE_DATA_HI));
      ops.push_back(make_op(OP_READ, REG_STATUS));
      ops.push_back(make_op(OP_BUSY, REG_CE_DATA_HI));
      ops.push_back(make_op(OP_READ, REG_IRQ_STATUS));
      ops[4].seq = 1;
      ops.push_back(make_op(OP_IDLE, REG_IRQ_ENABLE));
      ops.push_back(make_op(OP_READ, REG_LCID_MAP + 12));
      ops.push_back(make_op(OP_IDLE, REG_LCID_MAP + 12));
      ops.push_back(make_op(OP_BUSY, REG_LCID_MAP + 12));
      ops.push_back(make_op(OP_READ, REG_ID));
      run_ops(ops);
      check_op(ops[0], {16'h444D, 8'h01, 8'(queues)}, '1, "ID before IDLE");
      check_op(ops[2], 32'h0000_0002, 32'h0000_0003, "STATUS between IDLE and BUSY");
      check_op(ops[6], 32'h0000_0105, '1, "LCID_MAP[3] before IDLE");
      check_op(ops[9], {16'h444D, 8'h01, 8'(queues)}, '1, "ID after BUSY");

      // CE_DATA_HI removes exactly one entry per transfer
      ce_reader_on = 0;
      repeat (4) begin
        Block b = new_block(0, rng);
        b.ce_fixed(61, rng);
        b.finish(rng);
        send(b);
      end
      core_tick(300);
      expect_read(REG_CE_LEVEL, 8, '1, "CE_LEVEL with four one-byte CEs");
      ops.delete();
      ops.push_back(make_op(OP_READ, REG_CE_DATA_LO));
      ops.push_back(make_op(OP_READ, REG_CE_DATA_HI));
      ops[1].seq = 1;
      for (int i = 0; i < 3; i++)
        ops.push_back(make_op(OP_IDLE, REG_CE_DATA_HI));
      ops.push_back(make_op(OP_BUSY, REG_CE_DATA_HI));
      ops.push_back(make_op(OP_READ, REG_CE_DATA_LO));
      ops.push_back(make_op(OP_FOREIGN, REG_CE_DATA_HI));
      ops[7].foreign_waits = 3;
      ops.push_back(make_op(OP_READ, REG_CE_DATA_HI));
      ops.push_back(make_op(OP_FOREIGN, REG_CE_DATA_HI));
      ops.push_back(make_op(OP_FOREIGN, REG_IRQ_ENABLE, 32'h0000_007F));
      ops.push_back(make_op(OP_READ, REG_CE_LEVEL));
      ops.push_back(make_op(OP_READ, REG_IRQ_ENABLE));
      run_ops(ops);
      ce_entry_in({ops[1].rdata, ops[0].rdata});
      ce_entry_in({ops[8].rdata, ops[6].rdata});
      check_op(ops[11], 6, '1, "CE_LEVEL after two removals among IDLE, BUSY and another slave's transfers");
      check_op(ops[12], 0, '1, "IRQ_ENABLE after a write to another slave");
      ce_reader_on = 1;
      settle_and_check();
    endtask

    // Each unlisted address is read right behind a read of ID, with no
    // transfer or only an IDLE in between, so a read that keeps the last read
    // data returns the ID value.
    task automatic unlisted_after_id();
      bit [31:0] id           = {16'h444D, 8'h01, 8'(queues)};
      int        addresses[$] = '{'h020, 'h024, 'h03C, 'h040, 'h0FC, 'h100, 'h1E0, 'h200, 'h3F8, 'h3FC};
      int        others[5]    = '{'h01C, 'hA18, 'hA24, 'hB00, 'hFFC};
      AhbOp      ops[$];
      repeat (6)
        addresses.push_back(4 * rng.range('h008, 'h0FF));
      foreach (others[i])
        addresses.push_back(others[i]);
      foreach (addresses[i]) begin
        ops.delete();
        ops.push_back(make_op(OP_READ, REG_ID));
        if (i % 3 == 2)
          ops.push_back(make_op(OP_IDLE, addresses[i]));
        ops.push_back(make_op(OP_READ, addresses[i]));
        ops[ops.size() - 1].seq = (i % 2 == 1);
        run_ops(ops);
        check_op(ops[0], id, '1, "ID");
        check_op(ops[ops.size() - 1], 0, '1, $sformatf("unlisted address %03h read right after ID", addresses[i]));
      end
    endtask

    // ------------------------------------------------------------------------
    // Test: core_reset
    // ------------------------------------------------------------------------

    function automatic TrafficConfig reset_traffic();
      TrafficConfig c = new;
      c.len_min = 32;
      c.len_max = 400;
      c.sdu_max = 150;
      c.ce_pct  = 10;
      c.ce_max  = 16;
      c.pad_pct = 20;
      for (int ch = 1; ch <= 12; ch++)
        c.channels.push_back(ch);
      return c;
    endfunction

    task automatic standard_queues();
      for (int q = 0; q < 4; q++)
        program_queue(q, q * 1024, 1024);
      for (int ch = 1; ch <= 12; ch++)
        map_channel(ch, ch % 4);
    endtask

    // The first fabric edge after a given time that the master can still reach
    function automatic longint fabric_edge_after(realtime t);
      longint n = fabric_cycle + 1;
      while (fabric_edge_time + (n - fabric_cycle) * fabric_period <= t)
        n++;
      if (n < fabric_cycle + 2)
        n = fabric_cycle + 2;
      return n;
    endfunction

    task automatic test_core_reset();
      TrafficConfig c        = reset_traffic();
      Element       held[$];
      Block         first[4];
      AhbOp      op;
      AhbOp      w;
      DrainRequest   dr;
      realtime t_edge5;
      longint  fabric_at;
      standard_queues();
      consumer_on  = 1;
      ready_mode   = READY_RANDOM;
      ready_pct    = 80;
      ce_reader_on = 1;
      for (int l = 0; l < 4; l++) begin
        feed_config[l] = c;
        feed_on[l]     = 1;
      end
      core_tick(500);
      consumer_on = 0;
      core_tick(150);
      held = held_sdus;
      if (held.size() == 0)
        fail("testbench: no descriptor held before the core reset");

      // A core-register read in progress when the core domain enters reset
      op = make_op(OP_READ, REG_Q_FREE);
      ahb_q.push_back(op);
      while (op.start_fabric == 0)
        fabric_tick();
      fabric_at = fabric_cycle;
      core_reset_assert(1);
      while (!op.done)
        fabric_tick();
      if (!op.err && op.end_fabric > fabric_at + 4)
        fail($sformatf("core-register read in progress at the core reset ended with OKAY %0d fabric cycles later",
                       op.end_fabric - fabric_at));

      // Accesses while the core domain is in reset
      fabric_tick(2);
      expect_read(REG_STATUS, 32'h0000_0001, 32'h0000_0003, "STATUS in core reset");
      begin
        bit [31:0] v;
        bit        err;
        reg_read(REG_Q_CTRL, v, err);
        if (!err)
          fail("core-register read during the core reset got OKAY");
        reg_write(REG_LCID_MAP + 4, 32'h0000_0101, err);
        if (!err)
          fail("core-register write during the core reset got OKAY");
      end
      write_ok(REG_STATUS, 32'h0000_0001);
      expect_read(REG_IRQ_STATUS, 32'h0000_0040, 32'h0000_0040, "IRQ_STATUS.CORE_RESET in core reset");

      // An ingest beat, a drain request and a core-register write in the first allowed cycle
      for (int l = 0; l < 4; l++) begin
        first[l] = new_block(l, rng);
        if (l == 0)
          first[l].ce_fixed(61, rng);
        first[l].sdu(1 + l, 10, rng);
        first[l].finish(rng);
        send(first[l]);
      end
      begin
        Element h = held[0];
        foreach (held[i])
          if (held[i].avail > 0) begin
            h = held[i];
            break;
          end
        dr = drain_req(h.start, h.queue, 0);
      end
      drain_q.push_back(dr);
      stop_ce_reader();
      core_tick(10);
      core_release();
      t_edge5     = $realtime + core_period * 4.5;
      w           = make_op(OP_WRITE, REG_LCID_MAP + 4 * 5, 32'h0000_0103);
      w.at_fabric = fabric_edge_after(t_edge5);
      ahb_q.push_back(w);
      while (!w.done)
        fabric_tick();
      for (int l = 0; l < 4; l++)
        if (first[l].first_edge != core_release_cycle + 5)
          fail($sformatf("first beat on lane %0d accepted at core edge %0d after the reset, expected edge 6",
                         l, first[l].first_edge - core_release_cycle + 1));
      if (dr.accepted != core_release_cycle + 5)
        fail($sformatf("first drain request accepted at core edge %0d after the reset, expected edge 6",
                       dr.accepted - core_release_cycle + 1));
      note($sformatf("first beat and drain request after the core reset accepted at core edges %0d and %0d",
                     first[0].first_edge - core_release_cycle + 1, dr.accepted - core_release_cycle + 1));
      if (w.err)
        note("core-register write in the first fabric cycle after core edge 5: ERROR, not performed");
      else
        note("core-register write in the first fabric cycle after core edge 5: OKAY, performed");
      wait_core_ready();
      expect_read(REG_LCID_MAP + 4 * 5, w.err ? 32'h0 : 32'h0000_0103, 32'h0000_013F,
                  "LCID_MAP[5] written in the first cycle after the core reset");
      clear_core_reset_flag();
      ce_reader_on = 1;

      // Everything in the core domain was cleared
      check_core_registers_clear("after the core reset", 5);
      settle_and_check();

      // Descriptors held across the reset release nothing
      standard_queues();
      push_release(lines_of(held[0].queue, held[0].start, held[0].lines - 1), held[0].queue, 0);
      push_release(held[held.size() - 1].start, held[held.size() - 1].queue, 0);
      held_sdus.delete();
      consumer_on = 1;
      wait_quiet();
      check_counters();
      check_all_queues();

      // Traffic again
      for (int l = 0; l < 4; l++)
        feed_on[l] = 1;
      core_tick(300);
      for (int l = 0; l < 4; l++)
        feed_on[l] = 0;
      settle_and_check();

      // Core reset during a core-register write at several phases, then a write and read-back
      stop_ce_reader();
      for (int p = 0; p < 6; p++) begin
        AhbOp      w2;
        AhbOp      r2;
        AhbOp      batch[$];
        op = make_op(OP_WRITE, REG_LCID_MAP + 4 * (20 + p), 32'h0000_0100 | p);
        ahb_q.push_back(op);
        while (op.start_fabric == 0)
          fabric_tick();
        #(core_period * 0.7 * p);
        fabric_at = fabric_cycle;
        core_reset_assert(1);
        while (!op.done)
          fabric_tick();
        if (!op.err && op.end_fabric > fabric_at + 4)
          fail($sformatf("core-register write in progress at the core reset ended with OKAY %0d fabric cycles later",
                         op.end_fabric - fabric_at));
        core_tick(8);
        core_release();
        w2           = make_op(OP_WRITE, REG_LCID_MAP + 4 * (30 + p), 32'h0000_0102);
        r2           = make_op(OP_READ, REG_LCID_MAP + 4 * (30 + p));
        w2.at_fabric = fabric_edge_after($realtime + core_period * 4.5);
        batch.push_back(w2);
        batch.push_back(r2);
        run_ops(batch);
        if (!w2.err && (r2.err || (r2.rdata & 32'h13F) != 32'h102))
          fail($sformatf("LCID_MAP[%0d] written with OKAY right after the core reset reads %08h (error %0d)",
                         30 + p, r2.rdata, r2.err));
        if (w2.err && !r2.err && (r2.rdata & 32'h13F) != 0)
          fail($sformatf("LCID_MAP[%0d] written with ERROR right after the core reset reads %08h", 30 + p, r2.rdata));
        wait_core_ready();
        expect_read(REG_LCID_MAP + 4 * (20 + p), 0, '1, "LCID_MAP written as the core reset came");
      end
      clear_core_reset_flag();
      ce_reader_on = 1;
      settle_and_check();
      core_reset_midblock();
      core_reset_short();
      short_reset_after_write();
      short_reset_during_write();
      clear_core_reset_flag();
    endtask

    // Lane 0 is cut off inside an SDU whose payload reads as timing advance
    // CEs (3D 2A) and SDUs of a mapped channel (01 05) from every beat, and
    // lanes 1 to 3 inside random blocks. The source then sends the rest of
    // each block without tfirst, and every byte of it must be discarded.
    task automatic core_reset_midblock();
      TrafficConfig c        = reset_traffic();
      bit [7:0]     look [4] = '{8'h3D, 8'h2A, 8'h01, 8'h05};
      Block         crafted;
      Block         rest [4];
      Block         next [4];
      longint       desc0;
      int           n        = 0;
      int           sdus     = 0;
      int           ces      = 0;
      standard_queues();
      consumer_on  = 1;
      ce_reader_on = 1;
      c.len_min    = 700;
      c.len_max    = 900;
      crafted = new_block(0, rng);
      crafted.first_octet(2, 1, rng);
      crafted.length_field(600, 1);
      while (crafted.size() < 603)
        crafted.raw(look[crafted.size() % 4]);
      crafted.finish(rng);
      send(crafted);
      for (int l = 1; l < 4; l++)
        send(make_block(l, c, lane_rng[l]));
      while (lane_beat[0] < 40 && n < 400) begin
        core_tick();
        n++;
      end
      #(core_period * 0.35);
      core_reset_assert_midblock(1, rest);
      for (int l = 0; l < 4; l++)
        lane_hold[l] = 1;
      if (rest[0] == null)
        fail("testbench: lane 0 was not inside its block at the core reset");
      core_tick(8);
      core_release();
      wait_core_ready();
      clear_core_reset_flag();
      standard_queues();

      // The rest of each block, with channel 1 mapped
      stop_ce_reader();
      desc0 = desc_count;
      for (int l = 0; l < 4; l++)
        lane_hold[l] = 0;
      wait_lanes();
      core_tick(100);
      expect_read(REG_CE_LEVEL, 0, '1, "CE_LEVEL after the rest of blocks cut off by a core reset");
      check_counters();
      check_all_queues();
      if (desc_count != desc0)
        fail($sformatf("%0d descriptors from the rest of blocks cut off by a core reset", desc_count - desc0));

      // The next block on each lane, with tfirst, is processed whole
      for (int l = 0; l < 4; l++) begin
        next[l] = new_block(l, rng);
        if (l == 0)
          next[l].ce_fixed(62, rng);
        next[l].sdu(1 + l, 30 + l, rng);
        next[l].ce_var(50, 5, rng);
        next[l].sdu(5 + l, 3, rng);
        next[l].finish(rng);
        send(next[l]);
      end
      ce_reader_on = 1;
      settle_and_check();
      for (int l = 0; l < 4; l++)
        foreach (next[l].elems[i]) begin
          Element e = next[l].elems[i];
          if (!e.found)
            fail($sformatf("%s of the first block after a core reset in mid-block was not delivered", e.describe()));
          else if (e.is_sdu)
            sdus++;
          else
            ces++;
        end
      if (desc_count - desc0 != sdus)
        fail($sformatf("%0d descriptors after a core reset in mid-block, expected %0d", desc_count - desc0, sdus));
      note($sformatf("core reset in mid-block: rests of %0d beats discarded, then %0d SDUs and %0d CEs delivered",
                     (rest[0] == null ? 0 : rest[0].beats()) + (rest[1] == null ? 0 : rest[1].beats()) +
                     (rest[2] == null ? 0 : rest[2].beats()) + (rest[3] == null ? 0 : rest[3].beats()), sdus, ces));
    endtask

    // A core reset input low for less than a clock period, between two edges,
    // clears the domain and the CE FIFO as a long reset does
    task automatic core_reset_short();
      Block      b = new_block(1, rng);
      bit [31:0] v;
      bit        err;

      // Counts, ERRORS bits and a CE entry
      ce_pointers_away(6);
      b.ce_fixed(62, rng);
      b.sdu(2, 12, rng);
      b.sdu(20, 7, rng);
      b.finish(rng);
      send(b);
      wait_quiet();
      core_tick(40);
      check_counters();
      reg_read(REG_CE_LEVEL, v, err);
      if (err || v[6:0] == 0)
        fail("testbench: no CE entry in the FIFO before the short core reset");
      reg_read(REG_ERRORS, v, err);
      if (err || v[4:0] == 0)
        fail("testbench: no ERRORS bit set before the short core reset");

      // Input low from 0.3 to 0.6 of a period
      @(posedge vif.core_clk);
      #(core_period * 0.3);
      core_reset_assert(1);
      held_sdus.delete();
      #(core_period * 0.3);
      core_short_reset = 1;
      set_resets(1'b1, drv_fabric_rst_n);

      // Core domain and CE FIFO cleared
      core_tick(8);
      wait_core_ready();
      expect_read(REG_CE_LEVEL, 0, '1, "CE_LEVEL after a core reset shorter than a clock period");
      check_counters();
      check_core_registers_clear("after a core reset shorter than a clock period", -1);
      clear_core_reset_flag();
      ce_fifo_left_empty("a core reset shorter than a clock period");
    endtask

    // Core reset input low for the given width in ps, placed at a random
    // phase between two core_clk edges
    task automatic core_reset_pulse(real width);
      real room = core_period * 0.9 - width;
      @(posedge vif.core_clk);
      #(core_period * 0.05 + room * rng.range(0, 1000) / 1000.0);
      core_reset_assert(1);
      held_sdus.delete();
      #(width);
      core_short_reset = 1;
      set_resets(1'b1, drv_fabric_rst_n);
    endtask

    function automatic real short_width(bit few_ps);
      return few_ps ? real'(rng.range(2, 9)) : real'(rng.range(10, int'(core_period * 0.85)));
    endfunction

    // A core-register write answered OKAY, then a short pulse, after which
    // the register must read 0. The parity of core-register accesses since
    // the last reset decides the level that the request toggle is left at,
    // so every second trial reads Q_BASE[2] before its write to cover both.
    task automatic short_reset_after_write();
      for (int trial = 0; trial < 16; trial++) begin
        bit        on_map = (trial % 4 < 2);
        int        addr   = on_map ? REG_LCID_MAP + 4 * 5 : REG_Q_CTRL + 4 * 2;
        string     name   = on_map ? "LCID_MAP[5]" : "Q_CTRL[2]";
        string     extra  = (trial % 2 == 1) ? "one read" : "no read";
        real       width  = short_width(trial % 8 < 4);
        bit [31:0] v;
        bit        err;
        if (trial % 2 == 1)
          expect_read(REG_Q_BASE + 4 * 2, 0, '1, "Q_BASE[2] before a short core reset");
        write_ok(addr, on_map ? 32'h0000_0105 : 32'h0000_0001);
        core_tick(rng.range(1, 20));
        core_reset_pulse(width);

        // Read back, then clear in any case to keep the count of accesses
        core_tick(20);
        wait_core_ready();
        reg_read(addr, v, err);
        if (err)
          fail($sformatf("read of %s after a short core reset got ERROR", name));
        else if (v != 0)
          fail($sformatf("%s reads %08h after a core reset of %0.0f ps that followed its write (trial %0d, %s before the write), expected 0",
                         name, v, width, trial, extra));
        write_ok(addr, 0);
      end
    endtask

    // A pulse within about three fabric cycles of the address phase of a
    // write to LCID_MAP, while the write waits for the core domain
    task automatic short_reset_during_write();
      int lost = 0;
      for (int trial = 0; trial < 24; trial++) begin
        int        channel = rng.range(0, 63);
        real       width   = short_width(trial % 2);
        AhbOp      op      = make_op(OP_WRITE, REG_LCID_MAP + 4 * channel, {23'b0, 1'b1, 2'b0, 6'(rng.range(0, 63))});
        longint    fabric_at;
        bit [31:0] v;
        bit        err;
        op.no_apply = 1;
        ahb_q.push_back(op);
        while (op.start_fabric == 0)
          fabric_tick();
        #(rng.range(0, int'(fabric_period * 2.6)));
        fabric_at = fabric_cycle;
        core_reset_pulse(width);
        while (!op.done)
          fabric_tick();

        // ERROR unless answered before the reset reached the fabric side, and
        // the entry cleared in either case
        if (!op.err && op.end_fabric > fabric_at + 4)
          fail($sformatf("write of LCID_MAP[%0d] in progress at a core reset of %0.0f ps ended with OKAY %0d fabric cycles later",
                         channel, width, op.end_fabric - fabric_at));
        core_tick(20);
        wait_core_ready();
        reg_read(REG_LCID_MAP + 4 * channel, v, err);
        if (err) begin
          fail($sformatf("read of LCID_MAP[%0d] after a short core reset got ERROR", channel));
        end else if (v != 0) begin
          string answer = op.err ? "ERROR" : "OKAY";
          lost++;
          fail($sformatf("LCID_MAP[%0d] reads %08h after a core reset of %0.0f ps during its write of %08h (answered %s), expected 0",
                         channel, v, width, op.wdata, answer));
          write_ok(REG_LCID_MAP + 4 * channel, 0);
        end
      end
      if (lost > 0)
        note($sformatf("%0d of 24 writes in progress at a short core reset were in effect after it", lost));
    endtask

    // ------------------------------------------------------------------------
    // Test: fabric_reset
    // ------------------------------------------------------------------------

    task automatic test_fabric_reset();
      TrafficConfig c = reset_traffic();
      c.ce_pct = 15;
      standard_queues();
      for (int it = 0; it < 4; it++)
        map_channel(40 + it, 1);
      consumer_on  = 1;
      ready_mode   = READY_HIGH;
      ce_reader_on = 1;
      write_ok(REG_IRQ_ENABLE, 32'h0000_0001);
      for (int l = 0; l < 4; l++) begin
        lane_valid_pct[l] = 60;
        feed_config[l]    = c;
        feed_on[l]        = 1;
      end
      core_tick(40);
      expect_ready_high = 1;
      core_tick(260);

      for (int it = 0; it < 4; it++) begin
        int addr = REG_LCID_MAP + 4 * (40 + it);
        AhbOp      op;
        AhbOp      during;
        bit [31:0] v;
        bit        err;

        // A core-register write or read in its wait states, then the fabric
        // reset, with the next write presented behind it
        stop_ce_reader();
        if (it % 2 == 0) begin
          op          = make_op(OP_WRITE, addr, 32'h0000_0102);
          op.no_apply = 1;
        end else begin
          op = make_op(OP_READ, addr);
        end
        ahb_q.push_back(op);
        while (op.start_fabric == 0)
          fabric_tick();
        #(fabric_period * 0.3 * it);
        fabric_reset_assert();
        during         = make_op(OP_WRITE, REG_IRQ_ENABLE, 32'h0000_0003 + it);
        during.in_wait = 1;
        ahb_q.push_back(during);
        fabric_tick(20 + 3 * it);
        if (during.done || op.done)
          fail("transfer completed while the fabric domain was in reset");

        // The open write ends in ERROR at edge 7, and the one behind it is taken then
        fabric_release();
        while (!during.done)
          fabric_tick();
        if (!op.err)
          fail("core-register access open in the fabric reset got OKAY");
        if (during.err)
          fail($sformatf("write taken at fabric edge %0d of the release got ERROR", during.start_edge_no));
        else if (during.start_edge_no != 7)
          fail($sformatf("write waiting through the fabric reset taken at edge %0d of the release, expected 7",
                         during.start_edge_no));
        expect_read(REG_IRQ_ENABLE, 32'h0000_0003 + it, '1, "IRQ_ENABLE written right after the fabric reset");

        // The core may have taken the abandoned write before the reset came,
        // so either value is right, and the next write is exact
        reg_read(addr, v, err);
        if (err || ((v & 32'h13F) != 32'h101 && ((v & 32'h13F) != 32'h102 || op.kind == OP_READ)))
          fail($sformatf("LCID_MAP[%0d] reads %08h (error %0d) after a %s abandoned by the fabric reset", 40 + it, v, err,
                         (op.kind == OP_READ) ? "read" : "write"));
        write_ok(addr, 32'h0000_0101);
        expect_read(addr, 32'h0000_0101, 32'h0000_013F, "LCID_MAP after the fabric reset");
        expect_read(REG_STATUS, 32'h0000_0003, 32'h0000_0003, "STATUS.CORE_RESET and CORE_READY after the fabric reset");
        clear_core_reset_flag();
        write_ok(REG_IRQ_ENABLE, 32'h0000_0001);
        ce_reader_on = 1;
        core_tick(150);
      end
      stop_ce_reader();
      ahb_in_fabric_reset();
      ce_reader_on = 1;
      for (int l = 0; l < 4; l++)
        feed_on[l] = 0;
      wait_lanes();
      expect_ready_high = 0;
      begin
        int held = 0;
        foreach (ce_all[i])
          if (ce_all[i].verdict == V_DROP)
            held++;
        note($sformatf("%0d CEs arrived while the CE FIFO was held by a fabric reset", held));
        if (held == 0)
          fail("testbench: no CE arrived during a fabric reset");
      end
      for (int q = 0; q < 4; q++)
        expect_read(REG_Q_CTRL + 4 * q, 1, '1, "Q_CTRL after fabric resets");
      for (int ch = 1; ch <= 12; ch++)
        expect_read(REG_LCID_MAP + 4 * ch, {23'b0, 1'b1, 2'b0, 6'(ch % 4)}, 32'h0000_013F, "LCID_MAP after fabric resets");
      settle_and_check();
      write_ok(REG_IRQ_ENABLE, 0);
    endtask

    task automatic fabric_reset_pulse(int cycles);
      fabric_reset_assert();
      fabric_tick(cycles);
      fabric_release();
    endtask

    // Transfers meeting a fabric reset in each phase of the bus
    task automatic ahb_in_fabric_reset();
      int        targets [2] = '{REG_IRQ_ENABLE, REG_LCID_MAP + 4 * 50};
      bit [31:0] fields [2]  = '{32'h0000_007F, 32'h0000_013F};

      // A core-register write taken at edge 1 or 2 of the assertion, behind
      // a zero-wait read, ends in ERROR after the release. Taken at edge 1 it
      // may reach the core before the reset does, taken at edge 2 it never can.
      for (int at = 1; at <= 2; at++) begin
        AhbOp      r     = make_op(OP_READ, REG_ID);
        AhbOp      w     = make_op(OP_WRITE, REG_LCID_MAP + 4 * 51, 32'h0000_0100 | at);
        bit [31:0] v;
        bit        err;
        write_ok(REG_LCID_MAP + 4 * 51, 32'h0000_0015);
        ahb_q.push_back(r);
        ahb_q.push_back(w);
        while (addr_op != r)
          fabric_tick();
        if (at == 1)
          fabric_tick();
        #(fabric_period * 0.3);
        fabric_reset_pulse(10);
        while (!w.done)
          fabric_tick();
        if (w.start_fall_no != at)
          fail($sformatf("testbench: core-register write taken at fabric edge %0d of the assertion, meant for edge %0d",
                         w.start_fall_no, at));
        if (!w.err)
          fail($sformatf("core-register write taken at edge %0d of the fabric reset got OKAY", at));
        reg_read(REG_LCID_MAP + 4 * 51, v, err);
        if (err || ((v & 32'h13F) != 32'h015 && ((v & 32'h13F) != (32'h100 | at) || at == 2)))
          fail($sformatf("LCID_MAP[51] reads %08h (error %0d) after a write taken at edge %0d of the fabric reset",
                         v, err, at));
        clear_core_reset_flag();
      end

      // Taken at edge 5 of the assertion, when another slave's data phase
      // ends: it waits, ends in ERROR after the release and is not performed
      foreach (targets[i]) begin
        AhbOp other = make_op(OP_FOREIGN, REG_ID);
        AhbOp w     = make_op(OP_WRITE, targets[i], 32'h0000_0136);
        write_ok(targets[i], 32'h0000_0015);
        other.foreign_waits = 7;
        ahb_q.push_back(other);
        ahb_q.push_back(w);
        while (other.start_fabric == 0)
          fabric_tick();
        fabric_tick(3);
        #(fabric_period * 0.4);
        fabric_reset_pulse(12);
        while (!w.done)
          fabric_tick();
        if (other.end_fabric - other.start_fabric != 8)
          fail("testbench: the other slave's data phase did not end at edge 5 of the assertion");
        if (!w.reset_hit || w.start_edge_no != 0)
          fail("testbench: the write was not taken inside the fabric reset");
        if (!w.err)
          fail($sformatf("write of %03h taken in the fabric reset got OKAY", targets[i] & 'hFFC));
        expect_read(targets[i], (i == 0) ? 32'h0 : 32'h0000_0015, '1,
                    "register after a write taken in the fabric reset");
        clear_core_reset_flag();
      end

      // Presented in the fifth cycle while this slave holds hready low: it
      // waits and is taken at edge 6 of the release, the first it can be
      foreach (targets[i]) begin
        AhbOp w = make_op(OP_WRITE, targets[i], 32'h0000_0127);
        write_ok(targets[i], 32'h0000_0015);
        fabric_tick(2);
        fabric_reset_assert();
        fabric_tick(3);
        w.in_wait = 1;
        ahb_q.push_back(w);
        fabric_tick(8);
        fabric_release();
        while (!w.done)
          fabric_tick();
        if (w.reset_hit || w.err || w.start_edge_no != 6)
          fail($sformatf("write of %03h presented in the fabric reset: taken at edge %0d of the release with %s, expected edge 6 and OKAY",
                         targets[i] & 'hFFC, w.start_edge_no, w.err ? "ERROR" : "OKAY"));
        expect_read(targets[i], 32'h0000_0127 & fields[i], '1, "register written at the first edge after the fabric reset");
        clear_core_reset_flag();
      end

      // An IDLE presented in reset waits and then gets a zero-wait OKAY
      begin
        AhbOp idle = make_op(OP_IDLE, REG_CE_DATA_HI);
        fabric_tick(2);
        fabric_reset_assert();
        fabric_tick(3);
        idle.in_wait = 1;
        ahb_q.push_back(idle);
        fabric_tick(6);
        fabric_release();
        while (!idle.done)
          fabric_tick();
        if (idle.end_edge_no != 6)
          fail($sformatf("IDLE presented in the fabric reset taken at edge %0d of the release, expected 6", idle.end_edge_no));
        if (vif.ahb_hreadyout !== 1'b1 || vif.ahb_hresp !== 1'b0)
          fail($sformatf("IDLE presented in the fabric reset answered with hreadyout %b hresp %b", vif.ahb_hreadyout, vif.ahb_hresp));
        clear_core_reset_flag();
      end

      // Taken at edge 5 of the release, while another slave's data phase
      // held hready through the reset: performed
      foreach (targets[i]) begin
        AhbOp other = make_op(OP_FOREIGN, REG_ID);
        AhbOp w     = make_op(OP_WRITE, targets[i], 32'h0000_0119);
        write_ok(targets[i], 32'h0000_0015);
        other.foreign_waits = 1000;
        ahb_q.push_back(other);
        ahb_q.push_back(w);
        while (other.start_fabric == 0)
          fabric_tick();
        fabric_tick(2);
        fabric_reset_pulse(9);
        while (fabric_edge_no < 4)
          fabric_tick();
        other.foreign_waits = other.waits;
        while (!w.done)
          fabric_tick();
        if (w.reset_hit || w.err || w.start_edge_no != 5)
          fail($sformatf("write of %03h taken at edge %0d of the release with %s, expected edge 5 and OKAY",
                         targets[i] & 'hFFC, w.start_edge_no, w.err ? "ERROR" : "OKAY"));
        expect_read(targets[i], 32'h0000_0119 & fields[i], '1, "register written at edge 5 of the fabric release");
        clear_core_reset_flag();
      end
      write_ok(targets[1], 32'h0000_0000);
      write_ok(REG_IRQ_ENABLE, 32'h0000_0001);
    endtask

    // ------------------------------------------------------------------------
    // Test: drain
    // ------------------------------------------------------------------------

    task automatic test_drain();
      TrafficConfig c        = reset_traffic();
      TrafficConfig tiny     = new;
      int           known[$];
      DrainRequest   reqs[$];
      longint low0;
      c.ce_pct  = 5;
      c.sdu_max = 300;
      c.len_max = 600;
      standard_queues();
      consumer_on  = 0;
      ready_mode   = READY_HIGH;
      ce_reader_on = 1;
      for (int l = 0; l < 4; l++) begin
        feed_config[l] = c;
        feed_on[l]     = 1;
      end
      core_tick(600);
      for (int l = 0; l < 4; l++)
        feed_on[l] = 0;
      wait_quiet();

      // One request in every cycle, no lane writing
      for (int i = 0; i < LINES; i++)
        if (line_known[i] != 0)
          known.push_back(i);
      if (known.size() < 100)
        fail($sformatf("testbench: only %0d known lines for the drain run", known.size()));
      for (int i = 0; i < 1500; i++) begin
        DrainRequest r = drain_req(rng.chance(90) ? known[rng.range(0, known.size() - 1)] : rng.range(0, LINES - 1),
                               rng.range(0, 63), 0);
        reqs.push_back(r);
        drain_q.push_back(r);
      end
      while (drain_q.size() > 0 || drain_cur != null || responses.size() > 0)
        core_tick();
      if (reqs[reqs.size() - 1].accepted - reqs[0].accepted != reqs.size() - 1)
        fail($sformatf("%0d back-to-back drain requests took %0d cycles", reqs.size(),
                       reqs[reqs.size() - 1].accepted - reqs[0].accepted + 1));

      // Releases that cover several SDUs at once
      release_pct = 30;
      release_held();
      wait_quiet();
      release_pct = 100;

      // desc_ready in one-cycle pulses, then random
      ready_mode = READY_PULSE;
      for (int l = 0; l < 4; l++)
        feed_on[l] = 1;
      core_tick(800);
      ready_mode = READY_RANDOM;
      ready_pct  = 50;
      core_tick(800);
      for (int l = 0; l < 4; l++)
        feed_on[l] = 0;
      settle_and_check();

      // desc_ready held low until the descriptor queue stops ingest
      tiny.len_min = 64;
      tiny.len_max = 128;
      tiny.sdu_max = 12;
      tiny.ce_pct  = 0;
      for (int ch = 1; ch <= 8; ch++)
        tiny.channels.push_back(ch);
      low0       = ready_low_total();
      ready_mode = READY_LOW;
      for (int l = 0; l < 4; l++) begin
        feed_config[l] = tiny;
        feed_on[l]     = 1;
      end
      core_tick(600);
      if (ready_low_total() == low0)
        fail("in_tready never fell with desc_ready held low");
      note($sformatf("with desc_ready low, %0d SDUs were waiting for their descriptors",
                     expected_desc[0].size() + expected_desc[1].size() + expected_desc[2].size() + expected_desc[3].size()));
      ready_mode = READY_HIGH;
      for (int l = 0; l < 4; l++)
        feed_on[l] = 0;
      settle_and_check();
    endtask

    // ------------------------------------------------------------------------
    // Test: idle
    // ------------------------------------------------------------------------

    task automatic test_idle();
      TrafficConfig c        = reset_traffic();
      int           line;
      Block         first[4];
      DrainRequest   dr;
      AhbOp      batch[$];
      standard_queues();
      consumer_on  = 0;
      ready_mode   = READY_HIGH;
      ce_reader_on = 1;
      for (int l = 0; l < 4; l++) begin
        feed_config[l] = c;
        feed_on[l]     = 1;
      end
      core_tick(300);
      for (int l = 0; l < 4; l++)
        feed_on[l] = 0;
      send(lone_sdu(1, 20, 9, 0, 0, 0, rng));
      wait_quiet();
      wait_ce_quiet();
      line = -1;
      foreach (held_sdus[i])
        if (held_sdus[i].avail > 0) begin
          line = held_sdus[i].start;
          break;
        end
      if (line < 0)
        fail("testbench: no written line held for the idle run");

      // Idle window, then every port in the same cycle
      ce_reader_on = 0;
      fabric_tick(10);
      quiet_inputs      = 1;
      expect_ready_high = 1;
      core_tick(700);
      for (int l = 0; l < 4; l++) begin
        first[l] = new_block(l, rng);
        first[l].sdu(1 + l, 20, rng);
        first[l].finish(rng);
        send(first[l]);
      end
      dr = drain_req(line, 0, 0);
      drain_q.push_back(dr);
      batch.push_back(make_op(OP_WRITE, REG_IRQ_ENABLE, 32'h0000_0001));
      batch.push_back(make_op(OP_READ, REG_IRQ_ENABLE));
      batch.push_back(make_op(OP_WRITE, REG_LCID_MAP + 4 * 11, 32'h0000_0102));
      batch.push_back(make_op(OP_READ, REG_LCID_MAP + 4 * 11));
      foreach (batch[i])
        ahb_q.push_back(batch[i]);
      core_tick();
      for (int l = 0; l < 4; l++)
        if (first[l].first_edge != core_cycle)
          fail($sformatf("first beat on lane %0d after the idle window accepted %0d cycles late", l,
                         first[l].first_edge - core_cycle));
      if (dr.accepted != core_cycle)
        fail($sformatf("first drain request after the idle window accepted %0d cycles late", dr.accepted - core_cycle));
      while (!batch[3].done)
        fabric_tick();
      if (batch[0].start_fabric != batch[0].end_fabric - 1)
        fail("first AHB write after the idle window was not answered at once");
      check_op(batch[1], 32'h0000_0001, '1, "IRQ_ENABLE read right after the idle window");
      check_op(batch[3], 32'h0000_0102, 32'h0000_013F, "LCID_MAP[11] read right after the idle window");
      quiet_inputs      = 0;
      expect_ready_high = 0;
      write_ok(REG_IRQ_ENABLE, 0);
      release_held();
      ce_reader_on = 1;
      settle_and_check();

      // After an idle window each lane takes a first beat of nothing but
      // subheaders and then pauses, so the SDU they opened is its only work
      quiet_inputs = 1;
      for (int l = 0; l < 4; l++) begin
        Block   b  = new_block(l, rng);
        longint n0 = desc_count;
        int     n  = 0;
        core_tick(300);
        b.sdu(1 + l, 0, rng, 0);
        b.sdu(1 + l, 40, rng, 0);
        b.finish(rng);
        send(b);
        while (lane_beat[l] == 0 && n < 100) begin
          core_tick();
          n++;
        end
        lane_hold[l] = 1;
        core_tick(60);
        lane_hold[l] = 0;
        wait_desc(n0 + 1);
      end
      quiet_inputs = 0;
      settle_and_check();

      // Core reset after an idle window clears the gated state
      consumer_on = 0;
      for (int l = 0; l < 4; l++)
        feed_on[l] = 1;
      core_tick(200);
      for (int l = 0; l < 4; l++)
        feed_on[l] = 0;
      send(lone_sdu(2, 20, 9, 0, 0, 0, rng));
      wait_quiet();
      wait_ce_quiet();
      line = -1;
      foreach (held_sdus[i])
        if (held_sdus[i].avail > 0) begin
          line = held_sdus[i].start;
          break;
        end
      ce_reader_on = 0;
      fabric_tick(10);
      quiet_inputs = 1;
      core_tick(600);
      @(posedge vif.core_clk);
      #(core_period * 0.5);
      core_reset_assert(1);
      held_sdus.delete();
      core_tick(6);
      core_release();
      core_tick(4);
      quiet_inputs = 0;
      if (line >= 0)
        drain_q.push_back(drain_req(line, 0, 0));
      wait_core_ready();
      clear_core_reset_flag();
      check_core_registers_clear("after a core reset that followed an idle window", -1);
      check_counters();
      begin
        Block b = new_block(0, rng);
        b.sdu(1, 30, rng);
        b.finish(rng);
        send(b);
      end
      ce_reader_on = 1;
      settle_and_check();

      // Fabric resets after idle windows of the core domain, one and then two
      // core-register reads apart, the first read after each reset unlike the
      // one before it. Twenty CE entries go through the FIFO first, so that
      // both pointers stand away from zero.
      standard_queues();
      for (int pass = 0; pass < 3; pass++) begin
        ce_pointers_away(10 + pass);
        write_ok(REG_IRQ_ENABLE, 32'h0000_0001);
        fabric_tick(10);
        quiet_inputs = 1;
        core_tick(600);
        @(posedge vif.fabric_clk);
        #(fabric_period * 0.5);
        fabric_reset_assert();
        fabric_tick(5);
        fabric_release();
        fabric_tick(4);
        quiet_inputs = 0;
        expect_read(REG_IRQ_ENABLE, 0, '1, "IRQ_ENABLE after a fabric reset");
        expect_read(REG_CE_LEVEL, 0, '1, "CE_LEVEL after a fabric reset in a core idle window");
        expect_read(REG_STATUS, 32'h0000_0003, 32'h0000_0007, "STATUS after a fabric reset");
        expect_read(REG_Q_BASE + 4 * pass, 1024 * pass, '1, "first core register read after a fabric reset");
        if (pass == 1)
          expect_read(REG_Q_CTRL, 1, '1, "Q_CTRL[0] after a fabric reset");
        clear_core_reset_flag();
        ce_fifo_left_empty("a fabric reset in a core idle window");
      end

      // Core resets while the fabric side is idle, then the register handshake
      // and an empty CE FIFO
      for (int pass = 0; pass < 2; pass++) begin
        ce_pointers_away(10 + 3 * pass);
        write_ok(REG_IRQ_ENABLE, 32'h0000_0001);
        standard_queues();
        quiet_inputs = 1;
        irq_held_low = 1;
        fabric_tick(100);
        @(posedge vif.core_clk);
        #(core_period * (0.3 + 0.4 * pass));
        core_reset_assert(1);
        held_sdus.delete();
        core_tick(6);
        core_release();
        core_tick(40 + 200 * pass);
        quiet_inputs = 0;
        wait_core_ready();
        write_ok(REG_LCID_MAP + 4 * 7, 32'h0000_0102);
        expect_read(REG_LCID_MAP + 4 * 7, 32'h0000_0102, '1, "LCID_MAP written after a core reset in a fabric idle window");
        write_ok(REG_LCID_MAP + 4 * 7, 0);
        expect_read(REG_Q_CTRL, 0, '1, "Q_CTRL[0] after a core reset in a fabric idle window");
        expect_read(REG_CE_LEVEL, 0, '1, "CE_LEVEL after a core reset in a fabric idle window");
        irq_held_low = 0;
        clear_core_reset_flag();
        ce_fifo_left_empty("a core reset in a fabric idle window");
      end
      standard_queues();
      send(lone_sdu(3, 4, 50, 1, 0, 0, rng));
      ce_reader_on = 1;
      consumer_on  = 1;
      settle_and_check();
    endtask

    // Pairs of one-byte CEs write and read two entries each
    task automatic ce_pointers_away(int count);
      Block b = new_block(2, rng);
      repeat (count) b.ce_fixed(61, rng);
      b.finish(rng);
      ce_reader_on = 1;
      send(b);
      wait_lanes();
      wait_ce_quiet();
      stop_ce_reader();
      expect_read(REG_CE_LEVEL, 0, '1, "CE_LEVEL after the CEs were read");
    endtask

    // An empty FIFO with CE_AVAILABLE enabled keeps irq low and reads zero,
    // and the next CE is the only one read
    task automatic ce_fifo_left_empty(string what);
      Block b = new_block(1, rng);
      write_ok(REG_IRQ_ENABLE, 32'h0000_0001);
      for (int i = 0; i < 30; i++) begin
        fabric_tick();
        if (vif.irq !== 1'b0) begin
          fail($sformatf("irq high with an empty CE FIFO after %s", what));
          break;
        end
      end
      expect_read(REG_CE_DATA_LO, 0, '1, $sformatf("CE_DATA_LO after %s", what));
      expect_read(REG_CE_DATA_HI, 0, '1, $sformatf("CE_DATA_HI after %s", what));
      expect_read(REG_CE_LEVEL, 0, '1, $sformatf("CE_LEVEL after %s", what));
      b.ce_fixed(62, rng);
      b.finish(rng);
      send(b);
      wait_irq(1, 200, $sformatf("CE_AVAILABLE for the first CE after %s", what));
      core_tick(40);
      expect_read(REG_CE_LEVEL, b.elems[0].ce_entry.size(), '1, $sformatf("CE_LEVEL with one CE after %s", what));
      ce_reader_on = 1;
      wait_ce_quiet();
      stop_ce_reader();
      write_ok(REG_IRQ_ENABLE, 0);
    endtask


    task automatic finish_run();
      note($sformatf("ingest: %0d beats, %0d bytes; descriptors %0d; drain requests %0d, responses %0d; CE entries read %0d",
                     lane_beats[0] + lane_beats[1] + lane_beats[2] + lane_beats[3],
                     lane_bytes[0] + lane_bytes[1] + lane_bytes[2] + lane_bytes[3],
                     desc_count, drain_accepts, drain_responses, ce_entries_read));
      $display("FIGURE cycles %0d", core_cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
        $error("test %s failed with %0d errors", test_name, errors);
      end
      $finish;
    endtask


    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    function new(virtual demux_tb_if vif);
      this.vif = vif;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      begin
        real period_ns;
        if ($value$plusargs("period_ns=%f", period_ns))
          core_period = period_ns * 1000.0;
      end
      rng     = new(64'(seed) * 7919 + 17);
      bus_rng = new(64'(seed) * 104729 + 3);
      for (int l = 0; l < 4; l++)
        lane_rng[l] = new(64'(seed) * 1000003 + 64'(l) * 31 + 5);
      ce_engine = new(64, 12, 64, 0);
      for (int q = 0; q < 64; q++)
        queue_state[q] = new(q);
      for (int i = 0; i < LINES; i++) begin
        line_img[i]   = '0;
        line_known[i] = '0;
      end
      for (int l = 0; l < 4; l++) begin
        lane_valid_pct[l] = 100;
        feed_config[l]    = new;
      end
      run_limit_ns = (test_name == "queue_full") ? 120000.0 :
                     (test_name inside {"workload", "subheaders"}) ? 80000.0 : 40000.0;
    endfunction

    task automatic ce_reader_loop();
      forever begin
        @(posedge vif.fabric_clk);
        if (ce_reader_on && vif.fabric_rst_n && fabric_edge_no > 4)
          ce_reader_pass();
      end
    endtask

    task automatic watchdog();
      #(run_limit_ns * 1000.0);
      fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, run_limit_ns));
      finish_run();
    endtask

    task automatic run();
      #1;
      note($sformatf("test %s, seed %0d, core period %0.5f ns, fabric period %0.5f ns", test_name, seed,
                     core_period / 1000.0, fabric_period / 1000.0));
      power_up();
      if (test_name != "ahb")
        clear_core_reset_flag();
      case (test_name)
        "workload":     test_workload();
        "latency":      test_latency();
        "subheaders":   test_subheaders();
        "malformed":    test_malformed();
        "queue_full":   test_queue_full();
        "ce_fifo":      test_ce_fifo();
        "contention":   test_contention();
        "ahb":          test_ahb();
        "core_reset":   test_core_reset();
        "fabric_reset": test_fabric_reset();
        "drain":        test_drain();
        "idle":         test_idle();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask
  endclass

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  Bench bench = new(tb_if);

  // Outputs are sampled at each edge, before the design updates them, and
  // inputs change a quarter period later, away from every clock edge.
  always @(posedge tb_if.core_clk) begin
    bench.core_sample();
    #(core_period * 0.25);
    bench.core_drive();
    tb_if.tdata             = bench.drv_tdata;
    tb_if.tkeep             = bench.drv_tkeep;
    tb_if.tlast             = bench.drv_tlast;
    tb_if.tvalid            = bench.drv_tvalid;
    tb_if.carrier           = bench.drv_carrier;
    tb_if.tbtag             = bench.drv_tbtag;
    tb_if.tfirst            = bench.drv_tfirst;
    tb_if.desc_ready        = bench.drv_desc_ready;
    tb_if.drain_req_valid   = bench.drv_drain_req_valid;
    tb_if.drain_req_line    = bench.drv_drain_req_line;
    tb_if.drain_req_queue   = bench.drv_drain_req_queue;
    tb_if.drain_req_release = bench.drv_drain_req_release;
  end

  always @(posedge tb_if.fabric_clk) begin
    bench.fabric_sample();
    #(fabric_period * 0.25);
    bench.ahb_drive();
    tb_if.ahb_hsel     = bench.drv_ahb_hsel;
    tb_if.ahb_haddr    = bench.drv_ahb_haddr;
    tb_if.ahb_htrans   = bench.drv_ahb_htrans;
    tb_if.ahb_hwrite   = bench.drv_ahb_hwrite;
    tb_if.ahb_hsize    = bench.drv_ahb_hsize;
    tb_if.ahb_hwdata   = bench.drv_ahb_hwdata;
    tb_if.ahb_foreign       = bench.drv_ahb_foreign;
    tb_if.ahb_foreign_ready = bench.drv_ahb_foreign_ready;
  end

  // Resets change at any time
  always @(bench.reset_change) begin
    tb_if.core_rst_n   = bench.drv_core_rst_n;
    tb_if.fabric_rst_n = bench.drv_fabric_rst_n;
  end

  // Handshake outputs change only at a rising edge of their own clock, also
  // when a reset input falls in the middle of a cycle. The time of the edge
  // is taken before the clock toggles, so it is never stale here.
  always @(tb_if.tready or tb_if.desc_valid or tb_if.drain_req_ready or tb_if.drain_rsp_valid)
    if (bench.core_cycle > 2 && $realtime - core_rise > 1.0)
      bench.fail($sformatf("core output changed %0.1f ps after the last core_clk edge: tready %b desc_valid %b drain_req_ready %b drain_rsp_valid %b",
                           $realtime - core_rise, tb_if.tready, tb_if.desc_valid, tb_if.drain_req_ready, tb_if.drain_rsp_valid));

  always @(tb_if.ahb_hreadyout or tb_if.ahb_hresp or tb_if.irq)
    if (bench.fabric_cycle > 2 && $realtime - fabric_rise > 1.0)
      bench.fail($sformatf("fabric output changed %0.1f ps after the last fabric_clk edge: hreadyout %b hresp %b irq %b",
                           $realtime - fabric_rise, tb_if.ahb_hreadyout, tb_if.ahb_hresp, tb_if.irq));

  initial bench.ce_reader_loop();
  initial bench.watchdog();
  initial bench.run();

endmodule
