// ----------------------------------------------------------------------------
// demux_tb_if.sv    Port signals of demux for the testbench
// ----------------------------------------------------------------------------

interface demux_tb_if;
  logic          core_clk     = 1'b0;
  logic          fabric_clk   = 1'b0;
  // Resets start high and fall at 1 ps in power_up, so that the assertion
  // edges count from a fall. A two-state simulator sees no edge on an input
  // that starts low, and the synchronizers then clear only at a clock edge.
  logic          core_rst_n   = 1'b1;
  logic          fabric_rst_n = 1'b1;
  logic          test_mode    = 1'b0;
  logic          scan_en      = 1'b0;
  logic [15:0]   scan_in      = '0;
  wire  [15:0]   scan_out;

  logic [3:0][31:0] tdata   = '0;
  logic [3:0][3:0]  tkeep   = '0;
  logic [3:0]    tlast   = '0;
  logic [3:0]    tvalid  = '0;
  logic [3:0]    tready;
  logic [3:0][3:0]  carrier = '0;
  logic [3:0][7:0]  tbtag   = '0;
  logic [3:0]    tfirst  = '0;

  logic          desc_valid;
  logic          desc_ready = 1'b0;
  logic [63:0]   desc_data;

  logic          drain_req_valid   = 1'b0;
  logic          drain_req_ready;
  logic [11:0]   drain_req_line    = '0;
  logic [5:0]    drain_req_queue   = '0;
  logic          drain_req_release = 1'b0;
  logic          drain_rsp_valid;
  logic [127:0]  drain_rsp_data;

  logic          ahb_hsel     = 1'b0;
  logic [11:0]   ahb_haddr    = '0;
  logic [1:0]    ahb_htrans   = 2'b00;
  logic          ahb_hwrite   = 1'b0;
  logic [2:0]    ahb_hsize    = 3'b010;
  logic [31:0]   ahb_hwdata   = '0;
  wire           ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic          irq;
  logic          ahb_foreign       = 1'b1;
  logic          ahb_foreign_ready = 1'b1;

  // hready is this slave's hreadyout, except in the data phase of another
  // slave and while the bus itself is in reset, where ahb_foreign_ready
  // stands for the other source. It follows one delta later, as it would
  // through the bus multiplexer, so that it never races the edge that
  // changed hreadyout.
  logic          hready_bus = 1'b1;

  assign ahb_hready = hready_bus;

  always @(ahb_hreadyout or ahb_foreign or ahb_foreign_ready)
    hready_bus <= ahb_foreign ? ahb_foreign_ready : ahb_hreadyout;
endinterface
