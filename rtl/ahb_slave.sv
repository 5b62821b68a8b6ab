// ----------------------------------------------------------------------------
// ahb_slave.sv    AHB-Lite slave, fabric registers and interrupt
// ----------------------------------------------------------------------------

module ahb_slave #(
  parameter int QUEUES = 32
) (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst,
  input  logic        core_reset,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:2] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  // core register bridge
  output logic        bridge_start,
  output logic        bridge_write,
  output logic [11:2] bridge_address,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_done,
  input  logic [31:0] bridge_rdata,

  // CE FIFO read side
  input  logic        ce_valid,
  input  logic [63:0] ce_data,
  input  logic [6:0]  ce_level,
  input  logic        ce_busy,
  output logic        ce_pop,

  // core status
  input  logic [4:0]  errors,

  output logic        wake
);

  localparam logic [2:0] INDEX_ID         = 3'd0;
  localparam logic [2:0] INDEX_STATUS     = 3'd1;
  localparam logic [2:0] INDEX_IRQ_STATUS = 3'd2;
  localparam logic [2:0] INDEX_IRQ_ENABLE = 3'd3;
  localparam logic [2:0] INDEX_CE_DATA_LO = 3'd4;
  localparam logic [2:0] INDEX_CE_DATA_HI = 3'd5;
  localparam logic [2:0] INDEX_CE_LEVEL   = 3'd6;

  localparam logic [31:0] ID_VALUE = {16'h444D, 8'h01, 8'(QUEUES)};

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  // --------------------------------------------------------------------------
  // Address phase decode
  // --------------------------------------------------------------------------

  logic       start;
  logic       core_region;
  logic       fabric_region;
  logic       fabric_listed;
  logic [2:0] index;
  logic       error_start;
  logic       core_start;
  logic       fabric_read;
  logic       fabric_write;

  assign start         = ahb_hsel & ahb_hready & (ahb_htrans == HTRANS_NONSEQ | ahb_htrans == HTRANS_SEQ) & ~rst;
  assign core_region   = ahb_haddr[11:10] != 2'd0;
  assign fabric_region = ~core_region;
  assign fabric_listed = fabric_region & ahb_haddr[9:5] == 5'd0;
  assign index         = ahb_haddr[4:2];

  // Core accesses while the core is in reset are answered with ERROR and not
  // performed.
  assign error_start  = start & core_region & core_reset;
  assign core_start   = start & core_region & ~core_reset;
  assign fabric_read  = start & fabric_region & ~ahb_hwrite;
  assign fabric_write = start & fabric_listed & ahb_hwrite;

  // --------------------------------------------------------------------------
  // Fabric registers
  // --------------------------------------------------------------------------

  logic        fabric_write_q;
  logic [2:0]  index_q;
  logic [6:0]  irq_enable_q;
  logic [6:0]  irq_enable_next;
  logic        core_reset_flag_q;
  logic        core_reset_flag_next;
  logic [4:0]  errors_sync;
  logic [6:0]  irq_status;
  logic [31:0] read_value;

  sync_2ff #(
    .WIDTH (5)
  ) u_sync_errors (
    .clk (clk),
    .rst (rst),
    .d   (errors),
    .q   (errors_sync)
  );

  // Register values after this edge, so a read right behind a write sees it
  always_comb begin
    irq_enable_next      = irq_enable_q;
    core_reset_flag_next = core_reset_flag_q | core_reset;
    if (fabric_write_q && index_q == INDEX_IRQ_ENABLE) begin
      irq_enable_next = ahb_hwdata[6:0];
    end
    if (fabric_write_q && index_q == INDEX_STATUS && ahb_hwdata[0] && !core_reset) begin
      core_reset_flag_next = 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      irq_enable_q      <= '0;
      core_reset_flag_q <= 1'b1;
    end else begin
      irq_enable_q      <= irq_enable_next;
      core_reset_flag_q <= core_reset_flag_next;
    end
  end

  assign irq_status = {core_reset_flag_next, errors_sync, ce_valid};

  always_comb begin
    read_value = '0;
    case (index)
      INDEX_ID:         read_value = ID_VALUE;
      INDEX_STATUS:     read_value = {29'd0, ce_valid, ~core_reset, core_reset_flag_next};
      INDEX_IRQ_STATUS: read_value = {25'd0, irq_status};
      INDEX_IRQ_ENABLE: read_value = {25'd0, irq_enable_next};
      INDEX_CE_DATA_LO: read_value = ce_valid ? ce_data[31:0] : 32'd0;
      INDEX_CE_DATA_HI: read_value = ce_valid ? ce_data[63:32] : 32'd0;
      INDEX_CE_LEVEL:   read_value = {25'd0, ce_level};
      default:          read_value = '0;
    endcase
  end

  // The oldest entry leaves at the end of the address phase that reads its
  // upper half, since its data is registered then.
  assign ce_pop = fabric_read & fabric_listed & index == INDEX_CE_DATA_HI & ce_valid;

  // --------------------------------------------------------------------------
  // Data phase and response
  // --------------------------------------------------------------------------

  // The data-phase flag has no reset and follows the bus through a reset of
  // this domain, so a transfer that was left in its data phase is known at
  // the release. It gets a two-cycle ERROR then, and is not performed.
  logic        data_phase_q;
  logic        reset_seen_q;
  logic        stale;
  logic        err_first_q;
  logic        core_wait_q;
  logic        core_read_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        core_finish;
  logic        err_first_next;
  logic        err_second_next;
  logic        core_wait_next;

  always_ff @(posedge clk) begin
    reset_seen_q <= rst;
    if (ahb_hready) begin
      data_phase_q <= ahb_hsel & (ahb_htrans == HTRANS_NONSEQ | ahb_htrans == HTRANS_SEQ);
    end
  end

  assign stale       = reset_seen_q & ~rst & data_phase_q;
  assign core_finish = core_wait_q & bridge_done;

  // A core reset ends a waiting core access with ERROR
  always_comb begin
    if (stale) begin
      err_first_next  = 1'b1;
      err_second_next = 1'b0;
      core_wait_next  = 1'b0;
    end else begin
      err_first_next  = ahb_hready ? error_start : core_wait_q & core_reset;
      err_second_next = ~ahb_hready & err_first_q;
      core_wait_next  = ~core_reset & (ahb_hready ? core_start : core_wait_q & ~bridge_done);
    end
  end

  // Response flops stay on the free clock, since a transfer can start while
  // the fabric gate is closed.
  always_ff @(posedge clk) begin
    if (rst) begin
      err_first_q    <= 1'b0;
      core_wait_q    <= 1'b0;
      hreadyout_q    <= 1'b0;
      hresp_q        <= 1'b0;
      fabric_write_q <= 1'b0;
    end else begin
      err_first_q    <= err_first_next;
      core_wait_q    <= core_wait_next;
      hreadyout_q    <= ~(err_first_next | core_wait_next);
      hresp_q        <= err_first_next | err_second_next;
      fabric_write_q <= fabric_write;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      index_q     <= index;
      core_read_q <= ~ahb_hwrite;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hrdata_q <= '0;
    end else if (fabric_read) begin
      hrdata_q <= fabric_listed ? read_value : '0;
    end else if (!ahb_hready && core_finish && core_read_q) begin
      hrdata_q <= bridge_rdata;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;
  assign ahb_hrdata    = hrdata_q;

  assign bridge_start   = core_start;
  assign bridge_write   = ahb_hwrite;
  assign bridge_address = ahb_haddr;
  assign bridge_wdata   = ahb_hwdata;

  // --------------------------------------------------------------------------
  // Interrupt and wake
  // --------------------------------------------------------------------------

  logic irq_q;
  logic wake_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(irq_status & irq_enable_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wake_q <= 1'b1;
    end else begin
      wake_q <= core_reset | ce_busy | fabric_write | (core_start & ahb_hwrite);
    end
  end

  assign irq  = irq_q;
  assign wake = wake_q;

endmodule
