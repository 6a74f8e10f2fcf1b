SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# synthesis: the script takes the output folder, the constraints and the sources
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# layout stages: one Tcl script each, settings from the environment
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

# four-state simulation: file list, then options
SIM_RUN = $(SIM) sim

# netlist simulations of a database or netlist: work folder, then the input
SCAN_SIM_RUN = tools/scan_sim.sh
XPROP_SIM_RUN = tools/xprop_sim.sh

# probe testbench on the RTL: work folder, then the runs
PROBE_SIM_RUN = tools/probe_sim.sh

# main testbench on the RTL: work folder, the run, then more sources such as bind files
BENCH_SIM_RUN = tools/bench_sim.sh

# equivalence of a placed database with the RTL: work folder, database, sources
EQUIV_RUN = tools/eqcheck/run.sh

# netlist simulations: work folder, then a database or netlist
SCAN_SIM_RUN = tools/scan_sim.sh
XPROP_SIM_RUN = tools/xprop_sim.sh
