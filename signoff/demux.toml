# ----------------------------------------------------------------------------
# demux.toml    Sign-off configuration of the demux level
# ----------------------------------------------------------------------------

include = "signoff/demux.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/demux/1_synth.v"
odb   = "build/demux/6_final.odb"
gds   = "build/demux/6_final.gds"

# The technology LEF is the kit's with M8, M9, V7, V8 and V9 removed at build time
[platform]
lef = ["build/tech/asap7_tech_m7.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ----------------------------------------------------------------------------

# Scan ports take 40% of their chain clock's period in both modes
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# In shift the functional ports keep their functional budgets
[[timing.port]]
name      = "in*"
modes     = ["shift"]
input_ns  = [0.0, 0.465]
output_ns = [0.0, 0.465]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "desc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.58]
output_ns = [0.0, 0.58]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "drain_*"
modes     = ["shift"]
input_ns  = [0.0, 0.58]
output_ns = [0.0, 0.58]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.46]
output_ns = [0.0, 1.46]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 1.46]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Clocks, resets and test inputs: the driver alone
[[timing.port]]
name   = "*"
driver = "BUFx2_ASAP7_75t_R"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched on the placed database, and test_mode only opens clock gates and bypasses reset synchronizers for test"

# ----------------------------------------------------------------------------
# Inputs that the design does not read
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "registers are words at word addresses, so address bits 1:0 are ignored (interface datasheet, section 2.5)"

[[allow]]
what   = "unread_input"
names  = ["ahb_hsize"]
reason = "every transfer is taken as a word, so the transfer size is not read (interface datasheet, section 2.5)"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "a transfer starts on htrans[1] alone; IDLE and BUSY get the same zero-wait OKAY, and NONSEQ and SEQ the same access (interface datasheet, section 2.5)"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]",
          "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]",
          "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
          "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable bit above bit 12 (Q_SIZE, interface datasheet, section 5.2), and unused bits read as 0"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "fabric_rst_n"]
reason = "each reset input is asserted at once and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_reset_sync_core.reset_pipe_second_reg", "u_reset_sync_fabric.reset_pipe_second_reg",
          "u_reset_relay_core.reset_pipe_second_reg"]
reason = "each domain's retimed reset, and the relayed core reset, enter a reset synchronizer in the other domain"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_reg_bridge_fabric.request_toggle_reg"]
gated_by = ["core_reset_relayed_q_reg"]
reason   = "the bridge's request toggle enters a two-flop synchronizer, which is held clear until the relayed core reset has returned, so that a request left over from before a short core reset is not taken as new"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ce_fifo.write_gray_q[*]_reg", "u_ce_fifo.read_gray_q[*]_reg",
          "u_reg_bridge_core.ack_toggle_reg", "u_core_regs.errors[*]_reg"]
reason = "Gray pointers of the CE FIFO, the bridge's acknowledge toggle and the sticky error bits each enter a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge_fabric.request_write_reg", "u_reg_bridge_fabric.request_address[*]_reg",
          "u_reg_bridge_fabric.request_wdata[*]_reg", "u_reg_bridge_core.ack_rdata[*]_reg"]
reason = "address, data and read data are held from request to acknowledge and captured only once the synchronized toggle shows them"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"
