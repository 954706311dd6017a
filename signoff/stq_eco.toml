# Store queue after the late kit ECO, signed off against the same limits as the stock block
include = "signoff/stq.limits.toml"
name = "stq_eco"
design = "design.json"

# The ECO changes no function, so equivalence is against the stock synthesized netlist.
[files]
synth = "build/flow/1_synth.v"
odb = "build/eco/9_eco_vt.odb"
gds = "build/eco/9_eco_vt.gds"

# Corners at the late kit's extraction rules
[[corner]]
name = "SS"
role = "slow"
rcx = "build/late_kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/late_kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/late_kit/rcx_patterns.rules"

# Against the stock routed database
# Every stock cell stays where it was: the ECO changes masters in place and adds cells. A banned AOI or OAI
# cell keeps its name on the gate that drives its output, and the rest of its replacement is added.
[frozen]
start = "build/flow/9_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "The late kit ECO replaces the banned cells and repairs timing at the new capacitance by Vt changes and added buffers, with every stock cell kept in place."

# ECO targets
# The share below counts every added, removed, resized and moved standard cell against the cells placed after
# the ECO, banned-cell replacements included, and a cell both resized and moved twice. It is therefore stricter
# than scripts/eco_changes.tcl, which holds the changes besides the replacements to 6% of the stock standard
# cells and also finds no banned master left (make check-eco).
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 0.06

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
# Each net is fed over all of its M9 straps, the block's supply pins, as for the stock level.
[power]
workload = "test=workload"

# Counter test and crossing checks, as for the stock level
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
