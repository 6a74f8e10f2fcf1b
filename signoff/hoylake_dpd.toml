include = "signoff/hoylake_dpd.limits.toml"
design = "design.json"

# the fabric clock is divided from the core's source outside the block, edge-aligned, and timed against it
related_clocks = [["clk_core", "clk_fabric"]]

[files]
synth = "build/synth/hoylake_dpd.v"
def = "build/pnr/5_final.def"
gds = "build/pnr/5_final.gds"

# the constraints take the speed grade's periods and port budgets from SPEED_GRADE
[[mode]]
name = "func"
sdc = ["constraints/hoylake_dpd.func.sdc"]
vars = { SPEED_GRADE = "1228.8" }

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

# workload power at TT, release 2.1's target at 1228.8 MHz (the memories' part is an estimate on typical views)
[[goal]]
figure = "power_mw"
max = 80.0

# unread inputs
[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the register interface has no protection levels, so the AXI4-Lite protection bits are accepted and ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

# hand-off views of the 1228.8 MHz grade: the committed copies in handoff/ equal the ones that make views has just
# built; the timing models, the abstract, the shift constraints and the netlist serve both grades
[[rebuilt]]
committed = "handoff/hoylake_dpd.lef"
built = "build/handoff/hoylake_dpd.lef"

[[rebuilt]]
committed = "handoff/hoylake_dpd_*.lib"
built = "build/handoff/hoylake_dpd_*.lib"

[[rebuilt]]
committed = "handoff/hoylake_dpd.1228.func.sdc"
built = "build/handoff/hoylake_dpd.1228.func.sdc"

[[rebuilt]]
committed = "handoff/hoylake_dpd.shift.sdc"
built = "build/handoff/hoylake_dpd.shift.sdc"

[[rebuilt]]
committed = "handoff/hoylake_dpd.v.sha256"
built = "build/handoff/hoylake_dpd.v.sha256"

# the project's own checks, each seen to fail on one planted fault
[[fault]]
name = "floorplan_macro_off_grid"
build = "python3 tests/faults/move_macro.py build/pnr/2_place.def"
command = "make floorplan-check-only THREADS=4"
says = "u_gt2.u_macro off the row grid"
needs = ["build/pnr/2_place.def"]

[[fault]]
name = "clock_gate_late"
build = "make fault-gate-delay THREADS=4 && cp build/faults/gate_delay/5_final.odb build/pnr/5_final.odb"
command = "make clock-report-final THREADS=4"
says = "FAIL u_cg_act clock pin"
needs = ["build/pnr/5_final.odb", "build/pnr/5_final.spef"]

[[fault]]
name = "scan_table_length"
patch = "tests/faults/scan_table_length.patch"
command = "make scan-table-check THREADS=4"
says = "chain 5 length: table 586, netlist 585"
needs = ["build/pnr/5_final.odb"]

[[fault]]
name = "scan_chain_cut"
build = "make scan-netlist SCAN_NETLIST=build/faults/scan_cut/netlist.v THREADS=4 && python3 tests/faults/cut_scan_chain.py build/faults/scan_cut/netlist.v"
command = "make scan-trace SCAN_NETLIST=build/faults/scan_cut/netlist.v THREADS=4"
says = "chain 7 is broken, net scan_in[3]"
needs = ["build/pnr/5_final.odb"]

# probe testbench: its probes are bound to the macros and the clock gate cells, so its clock pin run also works on the
# flattened netlists of the mutant check; its other runs need the RTL's hierarchy and run in make probe
[[extra_bench]]
top = "hoylake_dpd_probe_tb"
files = ["tb/hoylake_dpd_probe_tb.sv"]
plusargs = ["+test=macro_clocks"]

[[fault]]
name = "capture_ram_falling_edge"
patch = "tests/faults/capture_ram_falling_edge.patch"
command = "make probe"
says = "u_cap_obs.u_macro.u_clock_probe last rose"

[[fault]]
name = "read_gate_open"
patch = "tests/faults/read_gate_open.patch"
command = "make probe"
says = "u_gt0.u_macro.u_read_probe rose with its enable low"

[[fault]]
name = "basis_gate_misses_write"
patch = "tests/faults/basis_gate_misses_write.patch"
command = "make probe"
says = "u_basis0.u_macro.u_clock_probe held with its enable high"

[[fault]]
name = "fill_close_to_swap"
patch = "tests/faults/fill_close_to_swap.patch"
command = "make probe"
says = "fill started 2 cycles after the page change"

[[fault]]
name = "later_pass_in_uplink"
patch = "tests/faults/later_pass_in_uplink.patch"
command = "make probe"
says = "second pass entered its capture window"

# the basis generator's operand hazard assertion, on a step constant set one step short
[[fault]]
patch = "tests/faults/basis_e4_early.patch"
fails = "bench"

# the saturation event without its valid: a clipped value left in the stage must not set SATURATED
[[fault]]
patch = "tests/faults/clip_without_valid.patch"
fails = "bench"
