include = "signoff/hoylake_dpd_compact_1474.limits.toml"
design = "design_1474.json"

# the 1474.56 MHz grade of the compact outline's layout, with the clock periods of its own design file

# the fabric clock is divided from the core's source outside the block, edge-aligned, and timed against it
related_clocks = [["clk_core", "clk_fabric"]]

[files]
synth = "build/synth/hoylake_dpd.v"
def = "build/pnr-compact/5_final.def"
gds = "build/pnr-compact/5_final.gds"

# the constraints take the speed grade's periods and port budgets from SPEED_GRADE
[[mode]]
name = "func"
sdc = ["constraints/hoylake_dpd.func.sdc"]
vars = { SPEED_GRADE = "1474.56" }

[[mode]]
name = "shift"
sdc = ["constraints/hoylake_dpd.shift.sdc"]

# memories: the kit's views, with models of our own because the register file's model has other ports and the
# 64x256 RAM ships none
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n", "rst_obs_n"]
modes = ["func"]
reason = "each asynchronous reset port enters a synchronizer of two to four flops in its own domain"

# observation FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_obs_fifo.write_gray"]
reason = "Gray-coded write pointer, one bit changing per write"

[[crossing]]
scheme = "synchroniser"
from = ["u_obs_fifo.write_req", "u_obs_fifo.read_req", "u_obs_fifo.u_read_req_sync.stage2*", "u_obs_fifo.u_write_req_sync.stage2*"]
reason = "four-phase reset handshake: each side's request, and its acknowledge of the other side's request, held until answered"

[[crossing]]
scheme = "qualified"
from = ["u_obs_fifo.g_entry*"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written, four words behind the writer"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after the floorplan"

# workload power at TT, release 2.1's target at 1474.56 MHz (the memories' part is an estimate on typical views)
[[goal]]
figure = "power_mw"
max = 96.0

# unread inputs
[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the register interface has no protection levels, so the AXI4-Lite protection bits are accepted and ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

# hand-off views of the compact outline at 1474.56 MHz: the committed copies in handoff/compact/ equal the ones that
# make views has just built; the timing models, the abstract, the shift constraints and the netlist serve both grades
[[rebuilt]]
committed = "handoff/compact/hoylake_dpd.lef"
built = "build/handoff-compact/hoylake_dpd.lef"

[[rebuilt]]
committed = "handoff/compact/hoylake_dpd_*.lib"
built = "build/handoff-compact/hoylake_dpd_*.lib"

[[rebuilt]]
committed = "handoff/compact/hoylake_dpd.1474.func.sdc"
built = "build/handoff-compact/hoylake_dpd.1474.func.sdc"

[[rebuilt]]
committed = "handoff/compact/hoylake_dpd.shift.sdc"
built = "build/handoff-compact/hoylake_dpd.shift.sdc"

[[rebuilt]]
committed = "handoff/compact/hoylake_dpd.v.sha256"
built = "build/handoff-compact/hoylake_dpd.v.sha256"

# probe testbench: its clock pin run works on the flattened netlists of the mutant check as well; the planted fault
# of the compact outline's floorplan bounds is judged under the 1228.8 MHz configuration, on the same layout
[[extra_bench]]
top = "hoylake_dpd_probe_tb"
files = ["tb/hoylake_dpd_probe_tb.sv"]
plusargs = ["+test=macro_clocks"]
