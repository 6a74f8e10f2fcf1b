include = "signoff/hoylake_dpd.limits.toml"
name = "hoylake_dpd_eco"

# ECO 1 on release 1.0: the patched copy's sources and synthesis, and the layout that eco/layout.tcl makes from the
# released final database
design = "build/eco/design.json"

# the fabric clock is divided from the core's source outside the block, edge-aligned, and timed against it
related_clocks = [["clk_core", "clk_fabric"]]

[files]
synth = "build/eco/synth/hoylake_dpd.v"
def = "build/eco/pnr/5_final.def"
gds = "build/eco/pnr/5_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hoylake_dpd.func.sdc"]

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
reason = "each asynchronous reset port enters a two-flop synchronizer in its own domain"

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
from = ["u_obs_fifo.entries*"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written, four words behind the writer"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after the floorplan"

# unread inputs
[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the register interface has no protection levels, so the AXI4-Lite protection bits are accepted and ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

# the released layout stays as it was, apart from the new cells, their wires and the fillers they displace
[frozen]
start = "build/pnr/5_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# the ECO's own targets, derived in its run record
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 30

# hand-off views of the ECO
[[rebuilt]]
committed = "handoff/eco1/hoylake_dpd.lef"
built = "build/eco/handoff/hoylake_dpd.lef"

[[rebuilt]]
committed = "handoff/eco1/hoylake_dpd_*.lib"
built = "build/eco/handoff/hoylake_dpd_*.lib"

[[rebuilt]]
committed = "handoff/eco1/hoylake_dpd.*.sdc"
built = "build/eco/handoff/hoylake_dpd.*.sdc"

[[rebuilt]]
committed = "handoff/eco1/hoylake_dpd.v.sha256"
built = "build/eco/handoff/hoylake_dpd.v.sha256"

[[rebuilt]]
committed = "handoff/eco1/hoylake_dpd.scan.csv"
built = "build/eco/handoff/hoylake_dpd.scan.csv"

# probe testbench, as in the release
[[extra_bench]]
top = "hoylake_dpd_probe_tb"
files = ["build/eco/src/tb/hoylake_dpd_probe_tb.sv"]
plusargs = ["+test=macro_clocks"]

# planted faults: a wrong ECO change caught by the patched testbench, and the ECO's scan table checked by the tracer
[[fault]]
name = "eco_dropped_not_set"
patch = "tests/faults/eco_dropped_not_set.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
name = "eco_scan_table_length"
patch = "tests/faults/eco_scan_table_length.patch"
command = "make eco-scan-table-check THREADS=4"
says = "chain 5 length: table 487, netlist 486"
needs = ["build/eco/pnr/5_final.odb"]
