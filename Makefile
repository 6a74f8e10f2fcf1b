include tools/tools.mk

TOP := hoylake_dpd
THREADS ?= 8

# Two outlines are laid out from one synthesized netlist, each in build folders of its own: main, release 3.0's
# outline and the block's main layout, and compact, the derivative for the eight-chain front end, whose figures
# stand in flow/compact.tcl. OUTLINE picks the one that the layout, view and check targets below work on.
OUTLINE ?= main
ifeq ($(OUTLINE),main)
OUTLINE_SUFFIX :=
OUTLINE_FILES :=
CONFIG_NAME := $(TOP)
HANDOFF_COMMITTED := handoff
LAYOUT_PICTURE := doc/layout.png
else ifeq ($(OUTLINE),compact)
OUTLINE_SUFFIX := -compact
OUTLINE_FILES := flow/compact.tcl
CONFIG_NAME := $(TOP)_compact
HANDOFF_COMMITTED := handoff/compact
LAYOUT_PICTURE := handoff/compact/layout.png
else
$(error OUTLINE is main or compact, not $(OUTLINE))
endif
CONFIG := signoff/$(CONFIG_NAME).toml
CONFIG_1474 := signoff/$(CONFIG_NAME)_1474.toml

# One layout serves both speed grades. It is synthesized and laid out against the faster grade's constraints, and
# sign-off judges it under each grade's configuration.
export SPEED_GRADE := 1474.56
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/$(TOP).func.sdc
SDC_SHIFT := constraints/$(TOP).shift.sdc
PYTHON_EXE ?= python3
FLOORPLAN_FILES := flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(OUTLINE_FILES)
PLACE_FILES := flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/scan_enable_leaves.tcl flow/spare_cells.tcl \
  flow/spare_clocks.tcl $(OUTLINE_FILES)

SYNTH_DIR := build/synth
PNR_DIR := build/pnr$(OUTLINE_SUFFIX)
NETLIST := $(SYNTH_DIR)/$(TOP).v

# sign-off checks on the RTL alone, coverage included from the RTL freeze on
BENCH_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: synth floorplan place cts clock-report clock-report-final floorplan-check-only timing-paths power-table route eco final gds views handoff picture layout signoff signoff-1228 signoff-1474 signoff-scripts early early-1228 early-1474 equiv floorplan-check model-test scantest xprop probe enable-duty access-latency bench bench-sim bench-1474 ci ci-compact clean scan-netlist scan-table scan-table-check scan-trace fault-gate-delay spare-report hold-cells leaf-gate-trace FORCE
.DELETE_ON_ERROR:

# a stage reruns when the content of its inputs changes, not their dates: each stage keeps a list of its inputs'
# hashes and rewrites it only when it differs
define record_inputs
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk FORCE
	$(record_inputs)

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	THREADS=$(THREADS) $(SYNTH_RUN) $(SYNTH_DIR) $(SDC_FUNC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/vt.txt

# floorplan and placement
LAYOUT_ENV = NETLIST=$(NETLIST) OUT_DIR=$(PNR_DIR) THREADS=$(THREADS) SDC_FUNC=$(SDC_FUNC) OUTLINE=$(OUTLINE) \
  $(if $(OUTLINE_FILES),OUTLINE_FIGURES=$(OUTLINE_FILES))

floorplan: $(PNR_DIR)/1_floorplan.odb

$(PNR_DIR)/floorplan.sha256: $(NETLIST) $(SDC_FUNC) $(FLOORPLAN_FILES) tools/tools.mk FORCE
	$(record_inputs)

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/floorplan.sha256
	$(LAYOUT_ENV) $(PNR_RUN) -log $(PNR_DIR)/1_floorplan.log flow/floorplan.tcl > /dev/null || { tail -30 $(PNR_DIR)/1_floorplan.log; exit 1; }

place: $(PNR_DIR)/2_place.def

$(PNR_DIR)/place.sha256: $(PNR_DIR)/1_floorplan.odb $(SDC_FUNC) $(PLACE_FILES) tools/tools.mk FORCE
	$(record_inputs)

$(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.def &: $(PNR_DIR)/place.sha256
	$(LAYOUT_ENV) $(PNR_RUN) -log $(PNR_DIR)/2_place.log flow/place.tcl > /dev/null || { tail -30 $(PNR_DIR)/2_place.log; exit 1; }

# clock tree
cts: $(PNR_DIR)/3_cts.odb

$(PNR_DIR)/cts.sha256: $(PNR_DIR)/2_place.odb $(SDC_FUNC) flow/setup.tcl flow/cts.tcl flow/hold_branches.tcl tools/tools.mk FORCE
	$(record_inputs)

$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/cts.sha256
	$(LAYOUT_ENV) $(PNR_RUN) -log $(PNR_DIR)/3_cts.log flow/cts.tcl > /dev/null || { tail -30 $(PNR_DIR)/3_cts.log; exit 1; }

clock-report: $(PNR_DIR)/3_cts.odb
	ODB_FILE=$(PNR_DIR)/3_cts.odb SDC_FUNC=$(SDC_FUNC) THREADS=$(THREADS) OUTLINE=$(OUTLINE) $(PNR_RUN) scripts/clock_report.tcl

# routing and the final database
route: $(PNR_DIR)/4_route.odb

$(PNR_DIR)/route.sha256: $(PNR_DIR)/3_cts.odb $(SDC_FUNC) flow/route.tcl flow/route_rules.tcl flow/hold_branches.tcl tools/tools.mk FORCE
	$(record_inputs)

$(PNR_DIR)/4_route.odb: $(PNR_DIR)/route.sha256
	$(LAYOUT_ENV) $(PNR_RUN) -log $(PNR_DIR)/4_route.log flow/route.tcl > /dev/null || { tail -30 $(PNR_DIR)/4_route.log; exit 1; }

# ECO on the routed database: repairs what still fails, or lies within ECO_HOLD_MARGIN ps of failing hold, in
# either mode, and leaves the database as it is when nothing does. The margin covers the ECO timer reading worst
# ends up to about 2 ps away from sign-off, and the reroute moving them by a picosecond or two more.
ECO_HOLD_MARGIN ?= 5
eco: $(PNR_DIR)/4_eco.odb

$(PNR_DIR)/eco.sha256: $(PNR_DIR)/4_route.odb $(SDC_FUNC) $(SDC_SHIFT) flow/eco.tcl tools/tools.mk FORCE
	$(record_inputs)

# the stage copies its result with the input's date, so it is touched to stand after its list of inputs
$(PNR_DIR)/4_eco.odb: $(PNR_DIR)/eco.sha256
	$(LAYOUT_ENV) SDC_SHIFT=$(SDC_SHIFT) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(PNR_RUN) -log $(PNR_DIR)/4_eco.log flow/eco.tcl > /dev/null || { tail -30 $(PNR_DIR)/4_eco.log; exit 1; }
	@touch $@

final: $(PNR_DIR)/5_final.def

$(PNR_DIR)/final.sha256: $(PNR_DIR)/4_eco.odb $(SDC_FUNC) flow/final.tcl tools/tools.mk FORCE
	$(record_inputs)

$(PNR_DIR)/5_final.odb $(PNR_DIR)/5_final.def &: $(PNR_DIR)/final.sha256
	$(LAYOUT_ENV) $(PNR_RUN) -log $(PNR_DIR)/5_final.log flow/final.tcl > /dev/null || { tail -30 $(PNR_DIR)/5_final.log; exit 1; }

gds: $(PNR_DIR)/5_final.gds

$(PNR_DIR)/gds.sha256: $(PNR_DIR)/5_final.def scripts/merge_gds.py FORCE
	$(record_inputs)

$(PNR_DIR)/5_final.gds: $(PNR_DIR)/gds.sha256
	$(PYTHON_EXE) scripts/merge_gds.py $(PNR_DIR)/5_final.def $@ > $(PNR_DIR)/5_final_gds.log 2>&1 || { tail -20 $(PNR_DIR)/5_final_gds.log; exit 1; }

# hand-off views
# Each session loads one corner, because a session with several corners loaded gives every timing model the slow
# corner's clock-to-output. The timing models, the parasitics, the abstract, the netlist and the shift constraints
# have no grade, and the sessions of the layout's own grade write them (VIEW_SHARED=1). The functional constraints
# are written once for each grade, by a slow-corner session.
HANDOFF_DIR := build/handoff$(OUTLINE_SUFFIX)
CORNERS := ss tt ff
VIEW_ENV = $(LAYOUT_ENV) SDC_SHIFT=$(SDC_SHIFT) VIEW_DIR=$(HANDOFF_DIR)
LIBERTY_VIEWS := $(foreach corner,$(CORNERS),$(TOP)_$(corner).lib)
SDC_VIEWS := $(TOP).1228.func.sdc $(TOP).1474.func.sdc $(TOP).shift.sdc
BUILT_VIEWS := $(TOP).lef $(TOP).v $(LIBERTY_VIEWS) $(SDC_VIEWS) $(foreach corner,$(CORNERS),$(TOP)_$(corner).spef)

views: $(addprefix $(HANDOFF_DIR)/,$(BUILT_VIEWS) $(TOP).gds $(TOP).v.sha256)

$(HANDOFF_DIR)/inputs.sha256: $(PNR_DIR)/5_final.odb $(SDC_FUNC) $(SDC_SHIFT) flow/views.tcl tools/tools.mk FORCE
	$(record_inputs)

# speed grade, corner, and 1 for a session that writes the views without a grade
view_session = $(VIEW_ENV) SPEED_GRADE=$1 VIEW_CORNER=$2 VIEW_SHARED=$3 \
  $(PNR_RUN) -log $(HANDOFF_DIR)/views_$1_$2.log flow/views.tcl > /dev/null || { tail -30 $(HANDOFF_DIR)/views_$1_$2.log; exit 1; }

$(addprefix $(HANDOFF_DIR)/$(TOP),_ss.lib _ss.spef .lef .v .shift.sdc .1474.func.sdc) &: $(HANDOFF_DIR)/inputs.sha256
	$(call view_session,1474.56,ss,1)

$(HANDOFF_DIR)/$(TOP).1228.func.sdc: $(HANDOFF_DIR)/inputs.sha256
	$(call view_session,1228.8,ss,0)

$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.spef &: $(HANDOFF_DIR)/inputs.sha256
	$(call view_session,1474.56,$*,1)

$(HANDOFF_DIR)/$(TOP).gds: $(PNR_DIR)/5_final.gds
	@mkdir -p $(@D)
	cp $< $@

# The netlist is a built output like the GDS and the SPEF, so only its digest is committed beside the other views.
$(HANDOFF_DIR)/$(TOP).v.sha256: $(HANDOFF_DIR)/$(TOP).v
	cd $(@D) && sha256sum $(TOP).v > $(@F)

# committed hand-off views: make handoff replaces the views in handoff/ with the built ones, leaving the scan
# table, and sign-off's rebuilt check compares the two on every run
COMMITTED_VIEWS := $(TOP).lef $(LIBERTY_VIEWS) $(SDC_VIEWS) $(TOP).v.sha256

handoff: $(addprefix $(HANDOFF_DIR)/,$(COMMITTED_VIEWS))
	@mkdir -p $(HANDOFF_COMMITTED)
	rm -f $(filter-out $(HANDOFF_COMMITTED)/$(TOP).scan.csv $(LAYOUT_PICTURE),$(wildcard $(HANDOFF_COMMITTED)/*.*))
	cp $^ $(HANDOFF_COMMITTED)/

# sign-off
# Both outlines are built first, and then judged under each grade's configuration in turn, never two runs at once,
# because two side by side run out of memory. Every run and script goes on after a failure, and the target fails at
# the end if any failed. SIGNOFF_ARGS (--record, --release) goes to all four runs. A recipe line that names $(MAKE)
# runs even under make -n, so the runs and scripts stand on lines of their own and make -n only prints them.
SIGNOFF_ARGS ?=
SIGNOFF_INPUTS := $(PNR_DIR)/5_final.gds $(PNR_DIR)/5_final.odb $(PNR_DIR)/2_place.def views
SIGNOFF_FAILED := build/signoff/failed.txt
SCRIPTS_FAILED := build/signoff/scripts_failed$(OUTLINE_SUFFIX).txt
signoff_run = signoff run signoff/$1.toml --out build/signoff/$1 $(SIGNOFF_ARGS)

# the layout of the outline that OUTLINE names, with its GDS and views
layout: $(SIGNOFF_INPUTS)

signoff:
	@mkdir -p build/signoff && rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory OUTLINE=main layout
	$(MAKE) --no-print-directory OUTLINE=compact layout
	$(call signoff_run,$(TOP)) || echo "sign-off under $(TOP)" >> $(SIGNOFF_FAILED)
	$(call signoff_run,$(TOP)_1474) || echo "sign-off under $(TOP)_1474" >> $(SIGNOFF_FAILED)
	$(call signoff_run,$(TOP)_compact) || echo "sign-off under $(TOP)_compact" >> $(SIGNOFF_FAILED)
	$(call signoff_run,$(TOP)_compact_1474) || echo "sign-off under $(TOP)_compact_1474" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory OUTLINE=main signoff-scripts || echo "the project's own scripts, main outline" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory OUTLINE=compact signoff-scripts || echo "the project's own scripts, compact outline" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "failed:"; cat $(SIGNOFF_FAILED); exit 1; fi

# one outline under one grade
signoff-1228: $(SIGNOFF_INPUTS)
	$(call signoff_run,$(CONFIG_NAME))

signoff-1474: $(SIGNOFF_INPUTS)
	$(call signoff_run,$(CONFIG_NAME)_1474)

# the project's own scripts on the built layout of one outline as it stands, once for both grades
signoff-scripts:
	@mkdir -p build/signoff && rm -f $(SCRIPTS_FAILED)
	$(MAKE) --no-print-directory clock-report-final || echo "clock report" >> $(SCRIPTS_FAILED)
	$(SCAN_SIM_RUN) build/scantest-final$(OUTLINE_SUFFIX) $(PNR_DIR)/5_final.odb || echo "scan shift simulation" >> $(SCRIPTS_FAILED)
	$(MAKE) --no-print-directory scan-table-check || echo "scan table check" >> $(SCRIPTS_FAILED)
	$(XPROP_SIM_RUN) build/xprop/final$(OUTLINE_SUFFIX) $(PNR_DIR)/5_final.odb || echo "four-state simulation" >> $(SCRIPTS_FAILED)
	$(MAKE) --no-print-directory floorplan-check-only || echo "floorplan check" >> $(SCRIPTS_FAILED)
	@if [ -s $(SCRIPTS_FAILED) ]; then echo "failed ($(OUTLINE) outline):"; cat $(SCRIPTS_FAILED); exit 1; fi

# worst paths for the run record, from the final database with the parasitics that sign-off extracted
TIMING_PATHS_DIR := build/timing_paths$(OUTLINE_SUFFIX)
SIGNOFF_SPEF := build/signoff/$(CONFIG_NAME)/parasitics
timing-paths:
	@mkdir -p $(TIMING_PATHS_DIR)
	set -e; for run in ss:func:$(SDC_FUNC) ff:func:$(SDC_FUNC) ff:shift:$(SDC_SHIFT); do \
	  corner=$${run%%:*}; rest=$${run#*:}; mode=$${rest%%:*}; sdc=$${rest#*:}; \
	  PATHS_CORNER=$$corner PATHS_MODE=$$mode SDC_FILE=$$sdc ODB_FILE=$(PNR_DIR)/5_final.odb \
	    SPEF_FILE=$(SIGNOFF_SPEF)/$$(echo $$corner | tr a-z A-Z).spef THREADS=$(THREADS) \
	    $(PNR_RUN) -log $(TIMING_PATHS_DIR)/$${corner}_$$mode.log scripts/timing_paths.tcl > /dev/null; \
	  grep -A100000 '^timing paths:' $(TIMING_PATHS_DIR)/$${corner}_$$mode.log > $(TIMING_PATHS_DIR)/$${corner}_$$mode.txt; \
	done

# spare cells by kind, by flop clock and within reach of ECO 2's parts, on a final database
SPARE_INPUT ?= $(PNR_DIR)/5_final.odb
spare-report:
	ODB_FILE=$(SPARE_INPUT) THREADS=$(THREADS) $(PNR_RUN) scripts/spare_report.tcl

# hold cells of a final database by the ends that they pad: register pins by clock region, memories, ports, gates
hold-cells:
	ODB_FILE=$(PNR_DIR)/5_final.odb SDC_FUNC=$(SDC_FUNC) SPEF_FILE=$(PNR_DIR)/5_final.spef THREADS=$(THREADS) \
	  $(PNR_RUN) scripts/hold_cells.tcl

# the clock-tree stage run again on the placed database in a folder of its own, up to its final trees, with each
# leaf gate's clock pin arrival followed while the gates move into the trees, and the registers that TRACE_REGISTERS
# matches (a pattern of clock pin names) if it is set; the layout's databases stay as they are
TRACE_DIR := build/leaf-gate-trace$(OUTLINE_SUFFIX)
leaf-gate-trace: $(PNR_DIR)/2_place.odb
	rm -rf $(TRACE_DIR) && mkdir -p $(TRACE_DIR) && cp $(PNR_DIR)/2_place.odb $(TRACE_DIR)/
	$(LAYOUT_ENV) OUT_DIR=$(TRACE_DIR) $(if $(TRACE_REGISTERS),TRACE_REGISTERS='$(TRACE_REGISTERS)') \
	  $(PNR_RUN) -log $(TRACE_DIR)/trace.log scripts/leaf_gate_trace.tcl > /dev/null \
	  || { tail -5 $(TRACE_DIR)/trace.log; exit 1; }
	grep -E '^(trace:|leaf gate trace:|register )' $(TRACE_DIR)/trace.log

# workload power by group and by memory port under both grades, from the sign-off runs' per-instance tables
power-table:
	set -e; for name in $(CONFIG_NAME) $(CONFIG_NAME)_1474; do \
	  python3 scripts/power_table.py build/signoff/$$name $(PNR_DIR)/5_final.def --config signoff/$$name.toml; \
	done

# The -only forms of the own checks run on the built files as they are and rebuild nothing, so that a fault
# planted in a built file is checked as planted.
clock-report-final:
	ODB_FILE=$(PNR_DIR)/5_final.odb SDC_FUNC=$(SDC_FUNC) SPEF_FILE=$(PNR_DIR)/5_final.spef THREADS=$(THREADS) \
	  OUTLINE=$(OUTLINE) $(PNR_RUN) scripts/clock_report.tcl

# layout picture, from the final DEF, drawn by OpenROAD's viewer without a display and reduced to 800 pixels wide:
# the README's for the main outline, the hand-off's for the compact one
picture: $(PNR_DIR)/5_final.def
	LAYOUT_DEF=$(PNR_DIR)/5_final.def LAYOUT_IMAGE=build/layout$(OUTLINE_SUFFIX).png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/layout_image.tcl > build/layout_image$(OUTLINE_SUFFIX).log 2>&1 || { tail -20 build/layout_image$(OUTLINE_SUFFIX).log; exit 1; }
	@mkdir -p $(dir $(LAYOUT_PICTURE))
	convert build/layout$(OUTLINE_SUFFIX).png -resize 800x -colors 256 PNG8:$(LAYOUT_PICTURE)

# congestion map of the placement, the viewer's estimate of wire demand from the placed pins, for the run records
congestion-picture: $(PNR_DIR)/2_place.def
	LAYOUT_DEF=$(PNR_DIR)/2_place.def CONGESTION_IMAGE=build/congestion$(OUTLINE_SUFFIX).png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/congestion_image.tcl > build/congestion$(OUTLINE_SUFFIX).log 2>&1 || { tail -20 build/congestion$(OUTLINE_SUFFIX).log; exit 1; }
	convert build/congestion$(OUTLINE_SUFFIX).png -resize 800x -colors 256 PNG8:build/congestion$(OUTLINE_SUFFIX)_small.png

# checks
early: early-1228 early-1474

early-1228: $(PNR_DIR)/2_place.def
	signoff run $(CONFIG) --early $< --out build/signoff-early/$(CONFIG_NAME)

early-1474: $(PNR_DIR)/2_place.def
	signoff run $(CONFIG_1474) --early $< --out build/signoff-early/$(CONFIG_NAME)_1474

equiv: $(PNR_DIR)/2_place.odb $(NETLIST)
	$(EQUIV_RUN) build/equiv $(PNR_DIR)/2_place.odb $(SYNTH_DIR)/stages $(RTL_FILES)

floorplan-check: $(PNR_DIR)/2_place.def
	$(MAKE) --no-print-directory floorplan-check-only

floorplan-check-only:
	CHECK_DEF=$(PNR_DIR)/2_place.def OUTLINE=$(OUTLINE) $(PNR_RUN) scripts/check_floorplan.tcl

model-test:
	python3 model/test_dpd_model.py

scantest: $(PNR_DIR)/2_place.odb
	$(SCAN_SIM_RUN) build/scantest$(OUTLINE_SUFFIX) $(PNR_DIR)/2_place.odb

xprop: $(NETLIST)
	$(XPROP_SIM_RUN) build/xprop/synth $(NETLIST)

# the probe testbench on the RTL, with the runs whose probes need its hierarchy and so cannot run on the flattened
# mutant netlists of sign-off
PROBE_DIR ?= build/probe
PROBE_TESTS := macro_clocks fill_after_swap uplink_later_pass core_reset_onset fabric_reset_onset
probe:
	$(PROBE_SIM_RUN) $(PROBE_DIR) $(PROBE_TESTS)

# load-enable duty of the register banks on the workload run, from counters bound into the design
DUTY_DIR ?= build/enable-duty
enable-duty:
	$(BENCH_SIM_RUN) $(DUTY_DIR) workload tests/power/enable_duty.sv
	python3 tests/power/enable_duty.py $(DUTY_DIR)/workload.log

# register access latency (review case F1): every access of the runs below followed from its acceptance to its response
# by a module bound into the design, and held to the table in doc/interface.rst
LATENCY_DIR ?= build/access-latency
LATENCY_TESTS := saturated registers
access-latency:
	set -e; for test in $(LATENCY_TESTS); do \
	  $(BENCH_SIM_RUN) $(LATENCY_DIR) $$test tests/latency/access_latency.sv; \
	  grep -h '^LATENCY' $(LATENCY_DIR)/$$test.log; \
	done

bench:
	signoff run $(CONFIG) --only $(BENCH_CHECKS) --out build/signoff-bench

# every run of the main testbench in the project's simulator too, since sign-off runs it in another; the runs go one
# after another because they share the work folder's cell list. Each run carries the stale-sum monitor, and the
# check fails a run in which the saturation stage holds a clipped sum with its valid low other than just after a
# core reset: the reason why only the core-reset cases can catch the planted fault clip_without_valid.
BENCH_SIM_DIR ?= build/bench-sim
BENCH_RUNS := $(shell python3 -c 'import json; \
  print(" ".join(arg.split("=")[1] for arg in json.load(open("design.json"))["bench"]["plusargs"]))')
bench-sim:
	@status=0; for run in $(BENCH_RUNS); do \
	  $(BENCH_SIM_RUN) $(BENCH_SIM_DIR) $$run tests/saturation/stale_sum.sv || status=1; \
	  python3 tests/saturation/stale_check.py $(BENCH_SIM_DIR)/$$run.log || status=1; \
	done; exit $$status

# the testbench at the faster grade's clocks, from its own design file
bench-1474:
	signoff run $(CONFIG_1474) --only lock,design,bench --out build/signoff-bench-1474

ci: model-test bench bench-1474 bench-sim probe access-latency synth place equiv early floorplan-check scantest xprop ci-compact

# the compact outline's placement, floorplan check and early sign-off, on the netlist that this make has built
ci-compact: $(NETLIST)
	$(MAKE) --no-print-directory OUTLINE=compact place floorplan-check early

clean:
	rm -rf $(SYNTH_DIR) build/pnr build/pnr-compact build/equiv build/signoff-early build/signoff-bench build/signoff-bench-1474 $(BENCH_SIM_DIR) build/scantest* build/xprop $(PROBE_DIR) $(LATENCY_DIR) build/handoff build/handoff-compact build/signoff \
	  build/leaf-gate-trace build/leaf-gate-trace-compact

# scan chain table for the hand-off
# These targets depend on no layout stage, so that they never start a rebuild. They read SCAN_INPUT, the final
# database unless given, and trace the netlist written from it to SCAN_NETLIST.
SCAN_INPUT ?= $(PNR_DIR)/5_final.odb
SCAN_NETLIST ?= build/scan-handoff$(OUTLINE_SUFFIX)/netlist.v
SCAN_TABLE := $(HANDOFF_COMMITTED)/$(TOP).scan.csv

# the database is copied first, because the layout stages rewrite theirs in place
define write_scan_netlist
@test -f $(SCAN_INPUT) || { echo "scan: $(SCAN_INPUT) does not exist"; exit 1; }
@mkdir -p $(dir $(SCAN_NETLIST))
cp $(SCAN_INPUT) $(dir $(SCAN_NETLIST))input.odb
DATABASE=$(dir $(SCAN_NETLIST))input.odb NETLIST=$(SCAN_NETLIST) $(PNR_RUN) tests/scan/netlist.tcl > $(dir $(SCAN_NETLIST))netlist.log 2>&1 || { tail -20 $(dir $(SCAN_NETLIST))netlist.log; exit 1; }
rm $(dir $(SCAN_NETLIST))input.odb
endef

scan-netlist:
	$(write_scan_netlist)

$(SCAN_NETLIST):
	$(write_scan_netlist)

scan-table: scan-netlist
	python3 tests/scan/chain_table.py $(SCAN_NETLIST) --sdc $(SDC_FUNC) --write $(SCAN_TABLE) 2>&1

scan-table-check: scan-netlist
	python3 tests/scan/chain_table.py $(SCAN_NETLIST) --sdc $(SDC_FUNC) --check $(SCAN_TABLE) 2>&1

# the tracer alone, on a netlist that is written from SCAN_INPUT only where none exists yet
scan-trace: $(SCAN_NETLIST)
	python3 tests/scan/chains.py $(SCAN_NETLIST) $(dir $(SCAN_NETLIST)) 2>&1

# planted faults for sign-off's fault check
# Each writes a damaged copy of a built file under build/faults/, and the fault entry puts it in place inside
# sign-off's copy of the project.
fault-gate-delay:
	@mkdir -p build/faults/gate_delay
	FAULT_INPUT=$(PNR_DIR)/5_final.odb FAULT_OUTPUT=build/faults/gate_delay/5_final.odb THREADS=$(THREADS) \
	  $(PNR_RUN) tests/faults/delay_gate.tcl
