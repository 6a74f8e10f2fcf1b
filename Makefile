include tools/tools.mk

TOP := hoylake_dpd
THREADS ?= 8
CONFIG := signoff/$(TOP).toml
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/$(TOP).func.sdc
FLOORPLAN_FILES := flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_FILES := flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl

SYNTH_DIR := build/synth
PNR_DIR := build/pnr
NETLIST := $(SYNTH_DIR)/$(TOP).v

# sign-off checks on the RTL alone, to which mutants are added once the bench passes
BENCH_CHECKS ?= lock,design,bench,mutants

.PHONY: synth floorplan place cts clock-report early eqcheck floorplan-check bench ci clean FORCE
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
LAYOUT_ENV = NETLIST=$(NETLIST) OUT_DIR=$(PNR_DIR) THREADS=$(THREADS) SDC_FUNC=$(SDC_FUNC)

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

$(PNR_DIR)/cts.sha256: $(PNR_DIR)/2_place.odb $(SDC_FUNC) flow/setup.tcl flow/cts.tcl tools/tools.mk FORCE
	$(record_inputs)

$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/cts.sha256
	$(LAYOUT_ENV) $(PNR_RUN) -log $(PNR_DIR)/3_cts.log flow/cts.tcl > /dev/null || { tail -30 $(PNR_DIR)/3_cts.log; exit 1; }

clock-report: $(PNR_DIR)/3_cts.odb
	ODB_FILE=$(PNR_DIR)/3_cts.odb SDC_FUNC=$(SDC_FUNC) THREADS=$(THREADS) $(PNR_RUN) scripts/clock_report.tcl

# checks
early: $(PNR_DIR)/2_place.def
	signoff run $(CONFIG) --early $(PNR_DIR)/2_place.def --out build/signoff-early

eqcheck: $(PNR_DIR)/2_place.odb $(NETLIST)
	$(EQUIV_RUN) build/eqcheck $(PNR_DIR)/2_place.odb $(SYNTH_DIR)/stages $(RTL_FILES)

floorplan-check: $(PNR_DIR)/2_place.def
	CHECK_DEF=$(PNR_DIR)/2_place.def $(PNR_RUN) scripts/check_floorplan.tcl

model-test:
	python3 model/test_dpd_model.py

scantest: $(PNR_DIR)/2_place.odb
	$(SCAN_SIM_RUN) build/scantest $(PNR_DIR)/2_place.odb

xprop: $(NETLIST)
	$(XPROP_SIM_RUN) build/xprop/synth $(NETLIST)

bench:
	signoff run $(CONFIG) --only $(BENCH_CHECKS) --out build/signoff-bench

ci: model-test bench synth place eqcheck early floorplan-check scantest xprop

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) build/eqcheck build/signoff-early build/signoff-bench build/scantest build/xprop
