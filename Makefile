# ======================================================================
# Makefile  Build, flow and checks of the trainer block
# ======================================================================

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -eu -o pipefail -c

NUM_CORES   ?= 8
RTL_FILES   ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))
FLOW_DIR    ?= $(CURDIR)/build/flow

.PHONY: all
all: place

# ======================================================================
# Physical flow
# ======================================================================
# Each stage runs when the content of its inputs changes. A stage's hash
# stamp folds in the previous stage's, and scripts/stamp.sh rewrites a
# stamp only when its hash changes, so restored build folders are kept.

# FLOW_HOME comes from the environment, and only the flow targets need it.
ifndef FLOW_HOME
  FLOW_HOME = $(error FLOW_HOME is not set)
endif

DESIGN_CONFIG := $(CURDIR)/flow/config.mk
RESULTS       := $(FLOW_DIR)/results/asap7/vnle_trainer/base
STAMPS        := $(FLOW_DIR)/stamps

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(FLOW_DIR) \
         NUM_CORES=$(NUM_CORES) RTL_FILES="$(RTL_FILES)"

SYNTH_INPUTS     := $(DESIGN_CONFIG) constraints/func.sdc $(RTL_FILES)
FLOORPLAN_INPUTS := flow/regions.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl \
                    flow/pdn.tcl flow/check_supply.tcl
PLACE_INPUTS     := flow/scan_stitch.tcl flow/connect_supply.tcl flow/check_place.tcl
CTS_INPUTS       := flow/clock.mk flow/clock_prepare.tcl flow/clock_tree.tcl flow/post_cts.tcl
ROUTE_INPUTS     := flow/route.mk flow/fastroute.tcl
ECO_INPUTS       := flow/eco_extract.tcl flow/eco.tcl flow/eco_util.tcl
FINAL_INPUTS     := flow/upper_metal_rc.tcl

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------------
$(STAMPS)/synth.hash: FORCE
	scripts/stamp.sh $@ $(SYNTH_INPUTS)

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash FORCE
	scripts/stamp.sh $@ $< $(FLOORPLAN_INPUTS)

$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash FORCE
	scripts/stamp.sh $@ $< $(PLACE_INPUTS)

$(STAMPS)/cts.hash: $(STAMPS)/place.hash FORCE
	scripts/stamp.sh $@ $< $(CTS_INPUTS)

$(STAMPS)/route.hash: $(STAMPS)/cts.hash FORCE
	scripts/stamp.sh $@ $< $(ROUTE_INPUTS)

$(STAMPS)/eco.hash: $(STAMPS)/route.hash FORCE
	scripts/stamp.sh $@ $< $(ECO_INPUTS)

$(STAMPS)/final.hash: $(STAMPS)/eco.hash FORCE
	scripts/stamp.sh $@ $< $(FINAL_INPUTS)

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------
$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done
	$(ORFS) do-floorplan
	touch $@

# The placed database is checked for unmatched constraints, unconstrained
# endpoints, illegal macros and unconnected supplies.
$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_6_check_place
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	$(ORFS) do-cts
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/cts.done
	$(ORFS) do-route
	touch $@

# The ECO reads the routed database of the base variant and writes its
# own as variant eco, from which the final report and GDS are made. With
# no violation it copies the routed database unchanged.
ECO_RESULTS := $(FLOW_DIR)/results/asap7/vnle_trainer/eco

ECO_ORFS    = $(ORFS) FLOW_VARIANT=eco ECO_SOURCE=../base

$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(STAMPS)/route.done
	rm -f $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(ECO_RESULTS)/5_route.odb
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.hash $(STAMPS)/eco.done
	$(ORFS) FLOW_VARIANT=eco do-final
	$(ORFS) FLOW_VARIANT=eco do-gds
	touch $@

.PHONY: synth floorplan place cts route eco final
synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place:     $(STAMPS)/place.done
cts:       $(STAMPS)/cts.done
route:     $(STAMPS)/route.done
eco:       $(STAMPS)/eco.done
final:     $(STAMPS)/final.done

# ======================================================================
# Floorplan and scan check
# ======================================================================
CHECK_DB ?= $(RESULTS)/3_place.odb

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DB=$(CHECK_DB)

# The damaged copy must fail, and for each of the faults it carries.
check-floorplan-bad: place
	if $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	     CHECK_DB=$(CHECK_DB) CHECK_CASE=$(CURDIR)/tests/cases/floorplan_bad.tcl > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the damaged floorplan passed"; exit 1; \
	fi
	for fault in 'orientation of' 'bit order of rx_data' 'scan_out\[3\] is on the north edge'; do \
	  grep -q "FAIL.*$$fault" $(FLOW_DIR)/check_floorplan_bad.log || { echo "check-floorplan-bad: missed '$$fault'"; exit 1; }; \
	done
	echo "check-floorplan-bad: every fault detected"

# ======================================================================
# Housekeeping
# ======================================================================
.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_DIR)

# ======================================================================
# Model, unit benches and sign-off groups
# ======================================================================
SIGNOFF_CONFIG := signoff/vnle_trainer.toml
SIGNOFF_CORES  ?= 8

.PHONY: model units xprop scan-flush bench mutants coverage early ci
model:
	python3 model/solver.py --schedule

units:
	tests/solver/run.sh
	tests/capture/run.sh verilator
	tests/engine/run.sh
	tests/infra/run.sh verilator

# No control output unknown after reset, four-state (Icarus)
xprop:
	tests/xprop/run.sh

# Pattern flush through every chain of the placed netlist, and a cut copy
scan-flush: place
	tests/scan/run.sh $(RESULTS) $(FLOW_DIR)/reports/asap7/vnle_trainer/base

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff-bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only mutants --out build/signoff-mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only coverage --out build/signoff-coverage

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(RESULTS)/3_place.odb --out build/signoff-early

ci: model xprop bench mutants coverage place check-floorplan check-floorplan-bad early

# ======================================================================
# Full sign-off and the project's own target scripts
# ======================================================================
# signoff exits 0 on OPEN (every miss listed in signoff/pending) and 1 on
# FAIL. The target scripts run on the final database with the parasitics
# that the sign-off run extracted, one corner and mode a session.
SIGNOFF_OUT  ?= build/signoff
SIGNOFF_ARGS ?=
MEASURE_DIR  ?= build/measure
FINAL_DB     := $(ECO_RESULTS)/6_final.odb
OPENROAD_RUN := openroad -exit -no_splash -threads 4

.PHONY: signoff-run measure signoff
signoff-run: final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)

measure:
	mkdir -p $(MEASURE_DIR)
	status=0; \
	for corner in SS:slow FF:fast; do \
	  spef=$(SIGNOFF_OUT)/parasitics/$${corner%%:*}.spef; \
	  for mode in func shift; do \
	    DB=$(FINAL_DB) SPEF=$$spef CORNER=$${corner#*:} MODE=$$mode OUT=$(MEASURE_DIR)/offsets_$${corner#*:}_$$mode.csv \
	      $(OPENROAD_RUN) scripts/clock_report.tcl > $(MEASURE_DIR)/clock_$${corner#*:}_$$mode.log 2>&1 || status=1; \
	    tail -1 $(MEASURE_DIR)/clock_$${corner#*:}_$$mode.log; \
	  done; \
	  DB=$(FINAL_DB) SPEF=$$spef CORNER=$${corner#*:} \
	    $(OPENROAD_RUN) scripts/hold_buffers.tcl > $(MEASURE_DIR)/hold_$${corner#*:}.log 2>&1 || status=1; \
	  tail -1 $(MEASURE_DIR)/hold_$${corner#*:}.log; \
	done; \
	for script in cell_mix outline; do \
	  DB=$(FINAL_DB) $(OPENROAD_RUN) scripts/$$script.tcl > $(MEASURE_DIR)/$$script.log 2>&1 || status=1; \
	  tail -1 $(MEASURE_DIR)/$$script.log; \
	done; \
	exit $$status

# Everything from a clean checkout to GDS, the sign-off run, then the
# project's scripts; every step runs even when an earlier one fails.
signoff: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory measure || status=1; \
	$(MAKE) --no-print-directory scan-flush || status=1; \
	$(MAKE) --no-print-directory xprop || status=1; \
	exit $$status
