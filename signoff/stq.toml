# Store queue sign-off configuration, following the implementation
include = "signoff/stq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/9_final.odb"
gds = "build/flow/9_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/stq_func.sdc", "flow/sdc/stq_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/stq_shift.sdc", "flow/sdc/stq_scan.sdc"]

# Register-file macro of the kit, with our own model
[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.sv"]

# Power from the sustained workload
# Each net is fed over all of its M9 straps, the block's supply pins: the block's 3% is its own share of the chip's
# drop, from those pins to its cells. The chip must deliver the supply at every strap.
[power]
workload = "test=workload"

# Counter test and crossing checks
# CNT_SEARCH reaches bit 18 only after 2^18 searches (about 87,600 cycles), and every run of the design's bench is
# repeated on both gate netlists from four starts, so this run is a bench of its own. The same bench binds two checks
# to the register slice: the request fields stay as launched until the acknowledge returns, and the copy of each
# reset in the other clock's half changes only at that clock's rising edges. The reset runs give them resets that
# fall between edges. The gate netlists and the mutated design have no stq_csr instance, so there each check prints
# that it was skipped.
[[extra_bench]]
top = "stq_tb"
files = [
    "model/stq_ref_pkg.sv", "tb/stq_core_pkg.sv", "tb/stq_tb.sv", "tb/stq_crossing_check.sv",
    "tb/stq_reset_copy_check.sv",
]
plusargs = [
    "+test=search_count", "+test=random +seed=1", "+test=backpressure +seed=2", "+test=parity",
    "+test=csr_reset", "+test=core_reset", "+test=axi_reset", "+test=csr_wait", "+test=reset_pulse",
    "+test=axi_pulse",
]

# Scan that the flow stitches
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches 16 chains by location after global placement"

# Crossings of the register slice
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request_toggle", "u_csr.ack_toggle", "u_csr.armed", "u_core_reset_axi.released"]
reason = "The request toggle enters clk through u_csr.u_request_sync, and the acknowledge toggle and the core half's armed level enter aclk through u_csr.u_ack_sync and u_csr.u_up_sync. The second flop of the AXI half's copy of the core reset (named released after its output) returns to clk through u_csr.u_release_sync, so that the core half arms only after the AXI half has left that reset. Each is a two-flop synchronizer without reset."

[[crossing]]
scheme = "qualified"
from = ["u_csr.cross_write", "u_csr.cross_index", "u_csr.cross_wdata", "u_csr.cross_wstrb", "u_csr.read_value"]
to = ["u_csr.fwd_disable", "u_csr.perr_inject", "u_csr.err", "u_csr.read_value", "u_csr.s_axi_rdata"]
reason = "The request fields are loaded at the edge that toggles the request and stay still until the access has been answered. The core side uses them only while the synchronized request differs from ack_toggle. The read value is loaded at the edge that toggles the acknowledge, and s_axi_rdata takes it only once the synchronized acknowledge equals request_toggle."

# Reset synchronizers
# Shift mode is not searched for crossings, and the block has no capture mode, so the reset has no test-mode entry.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "aresetn"]
to = ["u_core_reset.stage*", "u_core_reset_axi.stage*", "u_axi_reset.stage*", "u_axi_reset_core.stage*"]
reason = "Each reset port clears the first flop of its synchronizer in each clock asynchronously and is released after two edges of that clock. In its own clock the port also clears the second flop, and every flop that reads that copy is cleared by it. The copy in the other clock (u_core_reset_axi, u_axi_reset_core) takes the second flop without a clear, so it changes only at that clock's edges. Only the synchronizer outputs reach the logic, which resets synchronously."

# Structure listed on purpose
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "The slave answers only OKAY (0) and SLVERR (2), so bit 0 of each response is always 0."

[[allow]]
what = "unread_input"
names = [
    "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
    "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]",
    "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]",
    "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
    "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
    "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
    "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
]
reason = "Registers are addressed by word, so address bits 1:0 are ignored. The only writable bits are CTRL bits 1:0 and ERR bits 3:0, all in byte 0, so the upper write data and strobes 3:1 have no load."
