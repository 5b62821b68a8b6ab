// ----------------------------------------------------------------------------
// demux.sv    Downlink MAC PDU demultiplexer, top level
// ----------------------------------------------------------------------------

module demux #(
  parameter int QUEUES = 24
) (
  // clocks, resets and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // ingest lane 0
  input  logic [31:0]  in0_tdata,
  input  logic [3:0]   in0_tkeep,
  input  logic         in0_tlast,
  input  logic         in0_tvalid,
  output logic         in0_tready,
  input  logic [3:0]   in0_carrier,
  input  logic [7:0]   in0_tbtag,
  input  logic         in0_tfirst,

  // ingest lane 1
  input  logic [31:0]  in1_tdata,
  input  logic [3:0]   in1_tkeep,
  input  logic         in1_tlast,
  input  logic         in1_tvalid,
  output logic         in1_tready,
  input  logic [3:0]   in1_carrier,
  input  logic [7:0]   in1_tbtag,
  input  logic         in1_tfirst,

  // ingest lane 2
  input  logic [31:0]  in2_tdata,
  input  logic [3:0]   in2_tkeep,
  input  logic         in2_tlast,
  input  logic         in2_tvalid,
  output logic         in2_tready,
  input  logic [3:0]   in2_carrier,
  input  logic [7:0]   in2_tbtag,
  input  logic         in2_tfirst,

  // ingest lane 3
  input  logic [31:0]  in3_tdata,
  input  logic [3:0]   in3_tkeep,
  input  logic         in3_tlast,
  input  logic         in3_tvalid,
  output logic         in3_tready,
  input  logic [3:0]   in3_carrier,
  input  logic [7:0]   in3_tbtag,
  input  logic         in3_tfirst,

  // SDU descriptors toward RLC
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [63:0]  desc_data,

  // drain port
  input  logic         drain_req_valid,
  output logic         drain_req_ready,
  input  logic [11:0]  drain_req_line,
  input  logic [5:0]   drain_req_queue,
  input  logic         drain_req_release,
  output logic         drain_rsp_valid,
  output logic [127:0] drain_rsp_data,

  // AHB-Lite slave (fabric_clk)
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic       core_rst;
  logic       core_rst_next;
  logic       core_port_rst;
  logic       store_rst;
  logic       alloc_rst;
  logic [3:0] lane_rst;
  logic       fabric_rst;
  logic core_reset_in_fabric;
  logic fabric_reset_in_core;
  logic fabric_hold;
  logic core_reset_returned;
  logic core_hold;
  logic ce_flush;
  logic path_desc_valid;
  logic path_drain_req_ready;
  logic path_drain_rsp_valid;
  logic slave_hreadyout;
  logic slave_irq;

  reset_sync u_reset_sync_core (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst         (core_rst),
    .rst_next    (core_rst_next)
  );

  reset_sync u_reset_sync_fabric (
    .clk         (fabric_clk),
    .rst_n_async (fabric_rst_n),
    .test_mode   (test_mode),
    .rst         (fabric_rst),
    .rst_next    ()
  );

  // Each domain's reset is relayed into the other with asynchronous assertion,
  // so even a short reset reaches the far side of both crossings. The relay
  // has its own reset pipeline in the receiving domain.
  reset_sync u_reset_relay_core (
    .clk         (fabric_clk),
    .rst_n_async (~core_rst),
    .test_mode   (test_mode),
    .rst         (core_reset_in_fabric),
    .rst_next    ()
  );

  reset_sync u_reset_relay_fabric (
    .clk         (core_clk),
    .rst_n_async (~fabric_rst),
    .test_mode   (test_mode),
    .rst         (fabric_reset_in_core),
    .rst_next    ()
  );

  // The core reset reaches every flop of the domain through a large tree.
  // Each lane, whose tready is masked with its reset, the east ports, the
  // store path and the allocator take an identical copy from a flop of their
  // own, which keeps the tree of the whole domain out of their paths.
  for (genvar n = 0; n < 4; n++) begin : g_lane_reset
    reset_copy u_reset_copy (
      .clk         (core_clk),
      .rst_n_async (core_rst_n),
      .test_mode   (test_mode),
      .rst_next    (core_rst_next),
      .rst         (lane_rst[n])
    );
  end

  reset_copy u_reset_copy_port (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_next    (core_rst_next),
    .rst         (core_port_rst)
  );

  reset_copy u_reset_copy_store (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_next    (core_rst_next),
    .rst         (store_rst)
  );

  reset_copy u_reset_copy_alloc (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_next    (core_rst_next),
    .rst         (alloc_rst)
  );

  // The root gate enables take a reset copy of their own, with no test mode
  // bypass, since SE holds the gates open in test mode. Each enable path is
  // then a flop and one gate, two for the allocator's six terms, and stays off
  // the domain's reset tree, whose buffers cost 400 ps of setup at the gates.
  (* keep *) logic gate_rst;

  always_ff @(posedge core_clk) begin
    gate_rst <= core_rst_next;
  end

  assign fabric_hold = fabric_rst | core_reset_in_fabric;

  // The core side of the register bridge also waits until the fabric side has
  // seen the core reset end, so a request from before a reset is never seen.
  sync_2ff #(
    .WIDTH (1)
  ) u_sync_core_reset_return (
    .clk (core_clk),
    .rst (1'b0),
    .d   (core_reset_in_fabric),
    .q   (core_reset_returned)
  );

  // A core reset of two core cycles can end before its relay has reached the
  // fabric side, which then still holds an old request. The hold is kept from
  // the core reset until the relay has come back, and then follows the relay.
  logic core_reset_relayed_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_reset_relayed_q <= 1'b0;
    end else if (core_reset_returned) begin
      core_reset_relayed_q <= 1'b1;
    end
  end

  assign core_hold = core_rst | ~core_reset_relayed_q | fabric_reset_in_core | core_reset_returned;
  assign ce_flush  = core_rst | fabric_reset_in_core;

  // ==========================================================================
  // Root clock gates
  // ==========================================================================

  logic [3:0] lane_clk;
  logic [3:0] lane_wake;
  logic       alloc_clk;
  logic       alloc_wake;
  logic       regs_wake;
  logic       bridge_wake;
  logic [3:0] channel_clk;
  logic [3:0] channel_wake;
  logic       path_clk;
  logic       path_wake;
  logic       ce_clk;
  logic       ce_wake;
  logic       fabric_gated_clk;
  logic       fabric_wake;

  for (genvar n = 0; n < 4; n++) begin : g_lane_gate
    clock_gate u_clock_gate (
      .clk       (core_clk),
      .enable    (lane_wake[n] | gate_rst),
      .test_mode (test_mode),
      .gated_clk (lane_clk[n])
    );
  end

  // The allocator gate also serves the acknowledge side of the register
  // bridge, which the fabric reset relay clears.
  clock_gate u_gate_alloc (
    .clk       (core_clk),
    .enable    (alloc_wake | regs_wake | bridge_wake | gate_rst | fabric_reset_in_core |
                core_reset_returned),
    .test_mode (test_mode),
    .gated_clk (alloc_clk)
  );

  for (genvar c = 0; c < 4; c++) begin : g_channel_gate
    clock_gate u_clock_gate (
      .clk       (core_clk),
      .enable    (channel_wake[c] | gate_rst),
      .test_mode (test_mode),
      .gated_clk (channel_clk[c])
    );
  end

  clock_gate u_gate_path (
    .clk       (core_clk),
    .enable    (path_wake | gate_rst),
    .test_mode (test_mode),
    .gated_clk (path_clk)
  );

  clock_gate u_gate_ce (
    .clk       (core_clk),
    .enable    (ce_wake | gate_rst | fabric_reset_in_core),
    .test_mode (test_mode),
    .gated_clk (ce_clk)
  );

  clock_gate u_gate_fabric (
    .clk       (fabric_clk),
    .enable    (fabric_wake | fabric_hold),
    .test_mode (test_mode),
    .gated_clk (fabric_gated_clk)
  );

  // ==========================================================================
  // Ingest lanes
  // ==========================================================================

  logic [3:0][31:0]       lane_tdata;
  logic [3:0][3:0]        lane_tkeep;
  logic [3:0]             lane_tlast;
  logic [3:0]             lane_tvalid;
  logic [3:0]             lane_tready;
  logic [3:0][3:0]        lane_carrier;
  logic [3:0][7:0]        lane_tbtag;
  logic [3:0]             lane_tfirst;

  logic [7:0]             res_valid;
  logic [7:0][5:0]        res_channel;
  logic [7:0]             res_mapped;
  logic [7:0][12:0]       res_lines;
  logic [7:0]             grant_valid;
  logic [7:0]             grant_ok;
  logic [7:0][5:0]        grant_queue;
  logic [7:0][11:0]       grant_start;
  logic [7:0][11:0]       grant_base;
  logic [7:0][11:0]       grant_last;

  logic [3:0]             line_valid;
  logic [3:0]             line_write;
  logic [3:0][3:0]        line_bank;
  logic [3:0][7:0]        line_row;
  logic [3:0][127:0]      line_data;
  logic [3:0]             line_desc_valid;
  logic [3:0][63:0]       line_desc;
  logic [3:0]             line_grant;

  logic [3:0]             ce_valid;
  logic [3:0][63:0]       ce_entry;
  logic [3:0]             ce_pop;
  logic [3:0]             tb_error;

  assign lane_tdata   = {in3_tdata, in2_tdata, in1_tdata, in0_tdata};
  assign lane_tkeep   = {in3_tkeep, in2_tkeep, in1_tkeep, in0_tkeep};
  assign lane_tlast   = {in3_tlast, in2_tlast, in1_tlast, in0_tlast};
  assign lane_tvalid  = {in3_tvalid, in2_tvalid, in1_tvalid, in0_tvalid};
  assign lane_carrier = {in3_carrier, in2_carrier, in1_carrier, in0_carrier};
  assign lane_tbtag   = {in3_tbtag, in2_tbtag, in1_tbtag, in0_tbtag};
  assign lane_tfirst  = {in3_tfirst, in2_tfirst, in1_tfirst, in0_tfirst};

  assign in0_tready = lane_tready[0];
  assign in1_tready = lane_tready[1];
  assign in2_tready = lane_tready[2];
  assign in3_tready = lane_tready[3];

  for (genvar n = 0; n < 4; n++) begin : g_lane
    lane #(
      .LANE (2'(n))
    ) u_lane (
      .clk             (core_clk),
      .gated_clk       (lane_clk[n]),
      .rst             (lane_rst[n]),
      .tdata           (lane_tdata[n]),
      .tkeep           (lane_tkeep[n]),
      .tlast           (lane_tlast[n]),
      .tvalid          (lane_tvalid[n]),
      .tready          (lane_tready[n]),
      .carrier         (lane_carrier[n]),
      .tbtag           (lane_tbtag[n]),
      .tfirst          (lane_tfirst[n]),
      .res_valid       (res_valid[2*n +: 2]),
      .res_channel     (res_channel[2*n +: 2]),
      .res_mapped      (res_mapped[2*n +: 2]),
      .res_lines       (res_lines[2*n +: 2]),
      .grant_valid     (grant_valid[2*n +: 2]),
      .grant_ok        (grant_ok[2*n +: 2]),
      .grant_queue     (grant_queue[2*n +: 2]),
      .grant_start     (grant_start[2*n +: 2]),
      .grant_base      (grant_base[2*n +: 2]),
      .grant_last      (grant_last[2*n +: 2]),
      .line_valid      (line_valid[n]),
      .line_write      (line_write[n]),
      .line_bank       (line_bank[n]),
      .line_row        (line_row[n]),
      .line_data       (line_data[n]),
      .line_desc_valid (line_desc_valid[n]),
      .line_desc       (line_desc[n]),
      .line_grant      (line_grant[n]),
      .ce_valid        (ce_valid[n]),
      .ce_entry        (ce_entry[n]),
      .ce_pop          (ce_pop[n]),
      .tb_error        (tb_error[n]),
      .wake            (lane_wake[n])
    );
  end

  // ==========================================================================
  // Queue allocator and core registers
  // ==========================================================================

  logic        release_valid;
  logic [5:0]  release_queue;
  logic [11:0] release_line;
  logic        release_coming;
  logic        release_error;
  logic [3:0]  sdu_dropped;
  logic [3:0]  sdu_unmapped;
  logic        desc_sent;
  logic        ce_dropped;
  logic [4:0]  core_errors;

  logic        access_valid;
  logic        access_write;
  logic [5:0]  access_select;
  logic [5:0]  access_index;
  logic [12:0] access_wdata;
  logic [31:0] access_rdata;

  logic        reg_req;
  logic        reg_write;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  queue_alloc #(
    .QUEUES (QUEUES)
  ) u_queue_alloc (
    .clk           (core_clk),
    .gated_clk     (alloc_clk),
    .rst           (alloc_rst),
    .wake          (alloc_wake),
    .lane_wake     (lane_wake),
    .drain_wake    (release_coming),
    .res_valid     (res_valid),
    .res_channel   (res_channel),
    .res_mapped    (res_mapped),
    .res_lines     (res_lines),
    .grant_valid   (grant_valid),
    .grant_ok      (grant_ok),
    .grant_queue   (grant_queue),
    .grant_start   (grant_start),
    .grant_base    (grant_base),
    .grant_last    (grant_last),
    .release_valid (release_valid),
    .release_queue (release_queue),
    .release_line  (release_line),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_select (access_select),
    .access_index  (access_index),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata),
    .sdu_dropped   (sdu_dropped),
    .sdu_unmapped  (sdu_unmapped),
    .release_error (release_error)
  );

  core_regs u_core_regs (
    .clk           (core_clk),
    .gated_clk     (alloc_clk),
    .rst           (core_rst),
    .wake          (regs_wake),
    .lane_wake     (lane_wake),
    .drain_wake    (path_wake),
    .ce_wake       (ce_wake),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_select (access_select),
    .access_index  (access_index),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata),
    .sdu_dropped   (sdu_dropped),
    .sdu_unmapped  (sdu_unmapped),
    .tb_error      (tb_error),
    .release_error (release_error),
    .ce_dropped    (ce_dropped),
    .desc_sent     (desc_sent),
    .errors        (core_errors)
  );

  // ==========================================================================
  // Line store, drain and descriptors
  // ==========================================================================

  store_path u_store_path (
    .clk               (core_clk),
    .rst               (store_rst),
    .path_clk          (path_clk),
    .channel_clk       (channel_clk),
    .lane_wake         (lane_wake),
    .line_valid        (line_valid),
    .line_write        (line_write),
    .line_bank         (line_bank),
    .line_row          (line_row),
    .line_data         (line_data),
    .line_desc_valid   (line_desc_valid),
    .line_desc         (line_desc),
    .line_grant        (line_grant),
    .desc_valid        (path_desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .drain_req_valid   (drain_req_valid),
    .drain_req_ready   (path_drain_req_ready),
    .drain_req_line    (drain_req_line),
    .drain_req_queue   (drain_req_queue),
    .drain_req_release (drain_req_release),
    .drain_rsp_valid   (path_drain_rsp_valid),
    .drain_rsp_data    (drain_rsp_data),
    .release_valid     (release_valid),
    .release_queue     (release_queue),
    .release_line      (release_line),
    .release_coming    (release_coming),
    .desc_sent         (desc_sent),
    .path_wake         (path_wake),
    .channel_wake      (channel_wake)
  );

  // ==========================================================================
  // CE writer and CE FIFO
  // ==========================================================================

  logic        fifo_write;
  logic [63:0] fifo_data;
  logic [6:0]  fifo_free;
  logic        fifo_ready;
  logic        ce_read_valid;
  logic [63:0] ce_read_data;
  logic [6:0]  ce_level;
  logic        ce_busy;
  logic        ce_read_pop;

  ce_writer u_ce_writer (
    .clk        (core_clk),
    .gated_clk  (ce_clk),
    .rst        (core_rst),
    .ce_valid   (ce_valid),
    .ce_entry   (ce_entry),
    .ce_pop     (ce_pop),
    .fifo_write (fifo_write),
    .fifo_data  (fifo_data),
    .fifo_free  (fifo_free),
    .fifo_ready (fifo_ready),
    .fifo_flush (ce_flush),
    .ce_dropped (ce_dropped),
    .wake       (ce_wake)
  );

  ce_fifo u_ce_fifo (
    .write_clk       (core_clk),
    .write_gated_clk (ce_clk),
    .write_flush     (ce_flush),
    .write_valid     (fifo_write),
    .write_data      (fifo_data),
    .write_free      (fifo_free),
    .write_ready     (fifo_ready),
    .read_clk        (fabric_clk),
    .read_gated_clk  (fabric_gated_clk),
    .read_flush      (fabric_hold),
    .read_pop        (ce_read_pop),
    .read_valid      (ce_read_valid),
    .read_data       (ce_read_data),
    .read_level      (ce_level),
    .read_busy       (ce_busy)
  );

  // ==========================================================================
  // AHB slave and register bridge
  // ==========================================================================

  logic        bridge_start;
  logic        bridge_write;
  logic [11:2] bridge_address;
  logic [31:0] bridge_wdata;
  logic        bridge_done;
  logic        request_toggle;
  logic        request_write;
  logic [11:2] request_address;
  logic [31:0] request_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;

  ahb_slave #(
    .QUEUES (QUEUES)
  ) u_ahb_slave (
    .clk            (fabric_clk),
    .gated_clk      (fabric_gated_clk),
    .rst            (fabric_rst),
    .core_reset     (core_reset_in_fabric),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr[11:2]),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (slave_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .irq            (slave_irq),
    .bridge_start   (bridge_start),
    .bridge_write   (bridge_write),
    .bridge_address (bridge_address),
    .bridge_wdata   (bridge_wdata),
    .bridge_done    (bridge_done),
    .bridge_rdata   (ack_rdata),
    .ce_valid       (ce_read_valid),
    .ce_data        (ce_read_data),
    .ce_level       (ce_level),
    .ce_busy        (ce_busy),
    .ce_pop         (ce_read_pop),
    .errors         (core_errors),
    .wake           (fabric_wake)
  );

  reg_bridge_fabric u_reg_bridge_fabric (
    .clk             (fabric_clk),
    .gated_clk       (fabric_gated_clk),
    .hold            (fabric_hold),
    .start           (bridge_start),
    .start_write     (bridge_write),
    .start_address   (bridge_address),
    .write_data      (bridge_wdata),
    .done            (bridge_done),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .ack_toggle      (ack_toggle)
  );

  reg_bridge_core u_reg_bridge_core (
    .clk             (core_clk),
    .gated_clk       (alloc_clk),
    .hold            (core_hold),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .ack_toggle      (ack_toggle),
    .ack_rdata       (ack_rdata),
    .wake            (bridge_wake)
  );

  // ==========================================================================
  // Handshake outputs in reset
  // ==========================================================================

  // The flops behind these outputs clear one edge after the domain enters
  // reset. The mask drops them at that edge, so no port offers or takes a
  // transfer while the logic behind it is in reset. The lanes mask tready
  // the same way with their own copy of the reset.
  assign desc_valid      = path_desc_valid & ~core_port_rst;
  assign drain_req_ready = path_drain_req_ready & ~core_port_rst;
  assign drain_rsp_valid = path_drain_rsp_valid & ~core_port_rst;
  assign ahb_hreadyout   = slave_hreadyout & ~fabric_rst;
  assign irq             = slave_irq & ~fabric_rst;

  // ==========================================================================
  // Scan and unused inputs
  // ==========================================================================

  // Scan chains are stitched into the netlist, so the RTL leaves them open
  assign scan_out = '0;

  logic unused_inputs;

  assign unused_inputs = ^{scan_en, scan_in, ahb_hsize, ahb_haddr[1:0]};

endmodule
