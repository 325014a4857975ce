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

# The flow's own make runs its steps one at a time, also under make -j.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(FLOW_DIR) \
         NUM_CORES=$(NUM_CORES) RTL_FILES="$(RTL_FILES)"

SYNTH_INPUTS     := $(DESIGN_CONFIG) constraints/func.sdc $(RTL_FILES)
FLOORPLAN_INPUTS := flow/regions.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl \
                    flow/pdn.tcl flow/check_supply.tcl
PLACE_INPUTS     := flow/scan_stitch.tcl flow/connect_supply.tcl flow/check_place.tcl
CTS_INPUTS       := flow/clock.mk flow/clock_prepare.tcl flow/clock_tree.tcl flow/offset_plan.tcl flow/post_cts.tcl
ROUTE_INPUTS     := flow/route.mk flow/fastroute.tcl
ECO_INPUTS       := flow/eco_extract.tcl flow/eco.tcl flow/eco_slew.tcl flow/eco_util.tcl flow/offset_plan.tcl \
                    flow/offset_trim.tcl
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
# no violation it copies the routed database unchanged. The slew round
# then extracts that result and resizes the drivers of nets still over
# their slew limit.
ECO_RESULTS := $(FLOW_DIR)/results/asap7/vnle_trainer/eco

ECO_ORFS    = $(ORFS) FLOW_VARIANT=eco ECO_SOURCE=../base

$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(STAMPS)/route.done
	rm -f $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  ECO_EXTRACT_SOURCE=../base ECO_EXTRACT_SPEF=5_4_eco.spef
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_slew_extract \
	  ECO_EXTRACT_SOURCE=. ECO_EXTRACT_SPEF=5_5_slew.spef
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_slew.tcl RUN_LOG_NAME_STEM=5_5_slew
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
# Release 1.3: tap freeze ECO
# ======================================================================
# rtl/ and tb/ stay as released. The freeze patches are applied to a copy,
# whose RTL is synthesized with the flow's settings as the reference of
# the ECO's equivalence check.
FREEZE_DIR     := $(CURDIR)/build/freeze
FREEZE_SRC     := $(FREEZE_DIR)/src
FREEZE_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch eco/tests.patch)
FREEZE_RTL      = $(sort $(wildcard $(FREEZE_SRC)/rtl/*.sv))
FREEZE_RESULTS := $(FLOW_DIR)/results/asap7/vnle_trainer/freeze
FREEZE_ORFS     = $(ORFS) FLOW_VARIANT=freeze RTL_FILES="$(FREEZE_RTL)"

$(STAMPS)/freeze_sources.hash: FORCE
	scripts/stamp.sh $@ $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv tests/infra/* tests/engine/*) $(FREEZE_PATCHES)

$(FREEZE_SRC)/done: $(STAMPS)/freeze_sources.hash
	rm -rf $(FREEZE_SRC)
	mkdir -p $(FREEZE_SRC)/tests
	cp -r rtl tb $(FREEZE_SRC)/
	cp -r tests/infra tests/engine $(FREEZE_SRC)/tests/
	for patch in $(FREEZE_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(FREEZE_SRC) < $$patch; done
	touch $@

$(STAMPS)/freeze_synth.hash: $(STAMPS)/freeze_sources.hash FORCE
	scripts/stamp.sh $@ $< $(DESIGN_CONFIG) constraints/func.sdc

$(STAMPS)/freeze_synth.done: $(STAMPS)/freeze_synth.hash $(FREEZE_SRC)/done
	$(FREEZE_ORFS) do-yosys-canonicalize do-yosys
	touch $@

# The ECO starts from release 1.2's final database and chain report and
# writes variant freeze, which the flow's final stage then completes.
FREEZE_INPUTS := flow/freeze_extract.tcl flow/freeze_edit.tcl flow/eco_util.tcl
FREEZE_FLOW    = $(ORFS) FLOW_VARIANT=freeze

$(STAMPS)/freeze.hash: $(STAMPS)/final.hash FORCE
	scripts/stamp.sh $@ $< $(FREEZE_INPUTS)

$(STAMPS)/freeze.done: $(STAMPS)/freeze.hash $(STAMPS)/final.done
	rm -f $(FREEZE_RESULTS)/5_route.odb
	$(FREEZE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/freeze_extract.tcl RUN_LOG_NAME_STEM=5_6_freeze_extract \
	  FREEZE_EXTRACT_DB=../eco/6_final.odb FREEZE_EXTRACT_SDC=../eco/6_final.sdc FREEZE_EXTRACT_SPEF=5_6_freeze_start.spef
	$(FREEZE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/freeze_edit.tcl RUN_LOG_NAME_STEM=5_6_freeze \
	  FREEZE_SOURCE=../eco FREEZE_CHAINS=$(FLOW_DIR)/reports/asap7/vnle_trainer/base/scan_chains.txt
	test -f $(FREEZE_RESULTS)/5_route.odb
	$(FREEZE_FLOW) do-final
	$(FREEZE_FLOW) do-gds
	touch $@

.PHONY: freeze-sources freeze-synth freeze
freeze-sources: $(FREEZE_SRC)/done
freeze-synth:   $(STAMPS)/freeze_synth.done
freeze:         $(STAMPS)/freeze.done

# ======================================================================
# Global placement, floorplan and scan checks
# ======================================================================
# CI stops after global placement and scan stitching, and these checks and
# the early sign-off run take a legalized copy of that database. make place
# runs every step of placement again and goes on to detailed placement.
GLOBAL_DB ?= $(RESULTS)/3_3_place_gp_legal.odb
CHECK_DB  ?= $(GLOBAL_DB)

$(STAMPS)/global_place.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(GLOBAL_DB): $(STAMPS)/global_place.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/legal_copy.tcl RUN_LOG_NAME_STEM=3_3_legal_copy LEGAL_DB=$@

.PHONY: global-place check-floorplan check-floorplan-bad check-scan-ports check-scan-ports-bad check-outline-bad
global-place: $(GLOBAL_DB)

check-floorplan: global-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DB=$(CHECK_DB)

# The damaged copy must fail, and for each of the faults it carries.
check-floorplan-bad: global-place
	if $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	     CHECK_DB=$(CHECK_DB) CHECK_CASE=$(CURDIR)/tests/cases/floorplan_bad.tcl > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the damaged floorplan passed"; exit 1; \
	fi
	for fault in 'orientation of' 'bit order of rx_data' 'scan_out\[3\] is on the north edge'; do \
	  grep -q "FAIL.*$$fault" $(FLOW_DIR)/check_floorplan_bad.log || { echo "check-floorplan-bad: missed '$$fault'"; exit 1; }; \
	done
	echo "check-floorplan-bad: every fault detected"

check-scan-ports: global-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_scan_ports.tcl RUN_LOG_NAME_STEM=check_scan_ports \
	  CHECK_DB=$(CHECK_DB)

check-scan-ports-bad: global-place
	if $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_scan_ports.tcl RUN_LOG_NAME_STEM=check_scan_ports_bad \
	     CHECK_DB=$(CHECK_DB) CHECK_CASE=$(CURDIR)/tests/cases/scan_ports_bad.tcl > $(FLOW_DIR)/check_scan_ports_bad.log 2>&1; then \
	  echo "check-scan-ports-bad: the damaged ports passed"; exit 1; \
	fi
	for fault in 'scan_in\[0\] meets' 'scan_out\[1\] meets'; do \
	  grep -q "FAIL.*$$fault" $(FLOW_DIR)/check_scan_ports_bad.log || { echo "check-scan-ports-bad: missed '$$fault'"; exit 1; }; \
	done
	echo "check-scan-ports-bad: every fault detected"

# The outline script itself runs on the final database (make measure), and
# its damaged case on any database.
check-outline-bad: global-place
	if DB=$(CHECK_DB) CASE=$(CURDIR)/tests/cases/outline_bad.tcl $(OPENROAD_RUN) scripts/outline.tcl \
	     > $(FLOW_DIR)/check_outline_bad.log 2>&1; then \
	  echo "check-outline-bad: the damaged outline passed"; exit 1; \
	fi
	for fault in 'not long north to south' '(own count) outside' '(sign-off count) outside' 'above M7'; do \
	  grep -qF "$$fault" $(FLOW_DIR)/check_outline_bad.log || { echo "check-outline-bad: missed '$$fault'"; exit 1; }; \
	done
	echo "check-outline-bad: every fault detected"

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

.PHONY: model units xprop xprop-freeze scan-flush scan-flush-freeze bench bench-freeze mutants coverage early ci
# The freeze cases must fail when release 1.2's model is held to 1.3's results.
model:
	python3 model/solver.py --schedule
	python3 model/vnle_model.py --check-freeze
	mkdir -p build
	if python3 model/vnle_model.py --check-freeze --release 1.2 --expect 1.3 > build/model_freeze_bad.log 2>&1; then \
	  echo "model: release 1.2 passed release 1.3's freeze cases"; exit 1; \
	fi
	echo "model: release 1.2 fails release 1.3's freeze cases, as it must"

units:
	tests/solver/run.sh
	tests/capture/run.sh verilator
	tests/engine/run.sh
	tests/infra/run.sh verilator

# Unit testbenches of the register, tap and wrapper units and of the
# correlation engine on the ECO's sources. The bad copy keeps the compares
# of release 1.2, where the wrap tests must fail, and holds first_pending
# at 0, where the engine's first snapshot check must fail. The engine
# bench writes into the build folder of the copy it runs from.
FREEZE_BAD_SRC := $(FREEZE_DIR)/bad/src

units-freeze: $(FREEZE_SRC)/done
	INFRA_BUILD=$(CURDIR)/build/infra-freeze $(FREEZE_SRC)/tests/infra/run.sh verilator
	$(FREEZE_SRC)/tests/engine/run.sh

units-freeze-bad: $(FREEZE_SRC)/done
	rm -rf $(FREEZE_BAD_SRC)
	mkdir -p $(FREEZE_BAD_SRC)
	cp -r $(FREEZE_SRC)/rtl $(FREEZE_SRC)/tb $(FREEZE_SRC)/tests $(FREEZE_BAD_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(FREEZE_BAD_SRC) < tests/cases/regs_wrap_bad.patch
	patch -p1 --no-backup-if-mismatch -d $(FREEZE_BAD_SRC) < tests/cases/first_pending_bad.patch
	if INFRA_BUILD=$(CURDIR)/build/infra-freeze-bad $(FREEZE_BAD_SRC)/tests/infra/run.sh verilator \
	     > build/infra-freeze-bad.log 2>&1; then \
	  echo "units-freeze-bad: the compares of release 1.2 passed the wrap tests"; exit 1; \
	fi
	for run in run run_slow_clocks; do \
	  for label in "dropped count wrapped to 0" "singular count wrapped to 0"; do \
	    grep -q "^ERROR [0-9]*: $$label:" build/infra-freeze-bad/verilator/tb_regs/$$run.log \
	      || { echo "units-freeze-bad: $$run missed '$$label'"; exit 1; }; \
	  done; \
	done
	echo "units-freeze-bad: both wrap tests fail on the compares of release 1.2"
	if $(FREEZE_BAD_SRC)/tests/engine/run.sh 1 24 > build/engine-freeze-bad.log 2>&1; then \
	  echo "units-freeze-bad: the engine bench passed with first_pending held at 0"; exit 1; \
	fi
	for label in "snapshot first flag 0, expected 1" "0 snapshots flagged first after 3 clk_sol resets"; do \
	  grep -q "^ERROR [0-9]* $$label$$" $(FREEZE_BAD_SRC)/build/engine/run_icarus_24_1.log \
	    || { echo "units-freeze-bad: the engine bench missed '$$label'"; exit 1; }; \
	done
	echo "units-freeze-bad: the engine bench fails with first_pending held at 0"

# No control output unknown after reset, four-state (Icarus)
xprop:
	tests/xprop/run.sh rtl build/xprop

xprop-freeze: $(FREEZE_SRC)/done
	tests/xprop/run.sh $(FREEZE_SRC)/rtl build/xprop-freeze

# Pattern flush through every chain of the placed netlist, and a cut copy.
# The ECO's copy is cut at a new flip-flop, in a chain that it spliced.
FREEZE_SCAN_REPORT := $(FLOW_DIR)/reports/asap7/vnle_trainer/freeze/scan_chains.txt
FREEZE_CUT_FLOP    ?= u_regs.freeze$$_SDFFE_PN0P_

scan-flush: place
	tests/scan/run.sh $(RESULTS)/3_place.odb $(FLOW_DIR)/reports/asap7/vnle_trainer/base/scan_chains.txt build/scan

scan-flush-freeze:
	for file in $(FREEZE_RESULTS)/6_final.odb $(FREEZE_SCAN_REPORT); do \
	  test -r $$file || { echo "scan-flush-freeze: no $$file, the ECO has not been run"; exit 1; }; \
	done
	tests/scan/run.sh $(FREEZE_RESULTS)/6_final.odb $(FREEZE_SCAN_REPORT) build/scan-freeze '$(FREEZE_CUT_FLOP)'

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff-bench

# The ECO's configuration on the patched RTL and bench
bench-freeze: $(FREEZE_SRC)/done
	signoff run signoff/vnle_trainer_freeze.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff-freeze-bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only mutants --out build/signoff-mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only coverage --out build/signoff-coverage

# Constraints and taps on the globally placed and stitched database
early: global-place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(GLOBAL_DB) --out build/signoff-early

# CI pins its thread counts, so that its global placement repeats exactly.
# Two makes run side by side. One runs the flow up to global placement,
# which is serial and the longest, then the checks on its database two at
# a time, the longest first. The other runs the model, the simulations and
# the sign-off groups of both releases, one at a time.
# A single make -j2 over both lists started the flow only after it had
# passed once over every goal, that is after the bench and coverage runs.
CI_FLOW   := global-place early check-floorplan check-floorplan-bad check-scan-ports check-scan-ports-bad \
             check-outline-bad
CI_BESIDE := model xprop xprop-freeze units-freeze units-freeze-bad bench mutants coverage bench-freeze
ci:
	status=0; \
	$(MAKE) -j2 -k --no-print-directory NUM_CORES=4 SIGNOFF_CORES=4 $(CI_FLOW) & flow=$$!; \
	$(MAKE) -j1 -k --no-print-directory NUM_CORES=4 SIGNOFF_CORES=4 $(CI_BESIDE) || status=1; \
	wait $$flow || status=1; \
	exit $$status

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

.PHONY: signoff-run measure clock-report-bad clock-gates-bad signoff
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
	for script in cell_mix outline clock_gates; do \
	  DB=$(FINAL_DB) $(OPENROAD_RUN) scripts/$$script.tcl > $(MEASURE_DIR)/$$script.log 2>&1 || status=1; \
	  tail -1 $(MEASURE_DIR)/$$script.log; \
	done; \
	exit $$status

# The damaged tree is measured at SS in function mode, where its detour
# puts one flip-flop past the insertion limit.
clock-report-bad:
	mkdir -p $(MEASURE_DIR)/bad
	if CASE=tests/cases/clock_report_bad.tcl DB=$(FINAL_DB) SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef CORNER=slow MODE=func \
	     OUT=$(MEASURE_DIR)/bad/offsets_slow_func.csv $(OPENROAD_RUN) scripts/clock_report.tcl \
	     > $(MEASURE_DIR)/bad/clock_report.log 2>&1; then \
	  echo "clock-report-bad: the damaged tree passed"; exit 1; \
	fi
	for fault in 'no clk_sol arrival at u_history_ram1\.u_macro/rclk' 'skew clk_sol' \
	             'latest arrival clk_sol [0-9.]* ps at u_pass_ctrl\.'; do \
	  grep -q "FAIL.*$$fault" $(MEASURE_DIR)/bad/clock_report.log || { echo "clock-report-bad: missed '$$fault'"; exit 1; }; \
	done
	echo "clock-report-bad: every fault detected"

# The damaged case needs a database whose macro clock pins are gated.
# GATED_DB names it, the final database by default.
GATED_DB ?= $(FINAL_DB)

clock-gates-bad:
	mkdir -p $(MEASURE_DIR)/bad
	if CASE=tests/cases/clock_gates_bad.tcl DB=$(GATED_DB) $(OPENROAD_RUN) scripts/clock_gates.tcl \
	     > $(MEASURE_DIR)/bad/clock_gates.log 2>&1; then \
	  echo "clock-gates-bad: the damaged gates passed"; exit 1; \
	fi
	for fault in 'g_bank\[2\]\.u_bank_ram\.u_macro/rclk: wrong enable' 'u_history_ram1\.u_macro/wclk: no gate' \
	             'g_bank\[6\]\.u_bank_ram\.u_macro/wclk: 2 gates' 'g_bank\[0\]\.u_bank_ram\.u_macro/wclk: SE not scan_en'; do \
	  grep -q "^FAIL $$fault" $(MEASURE_DIR)/bad/clock_gates.log || { echo "clock-gates-bad: missed '$$fault'"; exit 1; }; \
	done
	echo "clock-gates-bad: every fault detected"

# Everything from a clean checkout to GDS, the sign-off run, then the
# project's scripts; every step runs even when an earlier one fails.
# Release 1.2 and the ECO on its final database each have their own
# configuration, measurements, scan flush and four-state run. The two
# lists are independent, so make -j2 runs release 1.2's while the ECO is
# built. Each writes its exit status, and signoff fails if either failed.
FREEZE_CONFIG      := signoff/vnle_trainer_freeze.toml
FREEZE_SIGNOFF_OUT ?= build/signoff-freeze
FREEZE_MEASURE_DIR ?= build/measure-freeze
FREEZE_DB          := $(FREEZE_RESULTS)/6_final.odb
SIGNOFF_STATUS     := build/signoff-status

.PHONY: signoff-base signoff-freeze units-freeze units-freeze-bad
signoff-base: final
	mkdir -p $(SIGNOFF_STATUS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory measure || status=1; \
	$(MAKE) --no-print-directory scan-flush || status=1; \
	$(MAKE) --no-print-directory xprop || status=1; \
	echo $$status > $(SIGNOFF_STATUS)/base

signoff-freeze: freeze freeze-synth
	mkdir -p $(SIGNOFF_STATUS)
	status=0; \
	signoff run $(FREEZE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(FREEZE_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory measure FINAL_DB=$(FREEZE_DB) SIGNOFF_OUT=$(FREEZE_SIGNOFF_OUT) \
	  MEASURE_DIR=$(FREEZE_MEASURE_DIR) || status=1; \
	$(MAKE) --no-print-directory scan-flush-freeze || status=1; \
	$(MAKE) --no-print-directory xprop-freeze || status=1; \
	$(MAKE) --no-print-directory units-freeze || status=1; \
	echo $$status > $(SIGNOFF_STATUS)/freeze

signoff:
	rm -rf $(SIGNOFF_STATUS)
	status=0; \
	$(MAKE) --no-print-directory -k signoff-base signoff-freeze || status=1; \
	for list in base freeze; do \
	  test "$$(cat $(SIGNOFF_STATUS)/$$list 2>/dev/null)" = 0 || { echo "signoff: the $$list list failed"; status=1; }; \
	done; \
	exit $$status

# ======================================================================
# Hand-off views for chip integration
# ======================================================================
# Views of the final database, each read back by a tool that uses it, and
# a failed read-back fails the target. The SPEF are the sign-off run's own
# extraction, and its report gives the slack that the netlist must repeat.
# Nothing here is committed. handoff-docs writes the result tables into
# the documents, naming the run in HANDOFF_RUN_ID.
HANDOFF_DIR     ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_RUN_ID  ?=
PYTHON_EXE      ?= python3
FINAL_GDS       := $(ECO_RESULTS)/6_final.gds
FINAL_NETLIST   := $(ECO_RESULTS)/6_final.v
FLOW_LOGS       := $(FLOW_DIR)/logs/asap7/vnle_trainer/base
SCAN_REPORT     := $(FLOW_DIR)/reports/asap7/vnle_trainer/base/scan_chains.txt
ECO_LOGS        := $(FLOW_DIR)/logs/asap7/vnle_trainer/eco

# Release 1.3 is the freeze ECO's database, so the views and tables are
# the ECO's, with its sign-off run, measurements and chain report.
HANDOFF_DB      ?= $(FREEZE_DB)
HANDOFF_GDS     ?= $(FREEZE_RESULTS)/6_final.gds
HANDOFF_NETLIST ?= $(FREEZE_RESULTS)/6_final.v
HANDOFF_SIGNOFF ?= $(FREEZE_SIGNOFF_OUT)
HANDOFF_MEASURE ?= $(FREEZE_MEASURE_DIR)
HANDOFF_SCAN    ?= $(FREEZE_SCAN_REPORT)
HANDOFF_CONFIG  ?= $(FREEZE_CONFIG)
HANDOFF_SPEF    ?= $(HANDOFF_SIGNOFF)/parasitics
HANDOFF_ROUTE   := openroad -exit -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_STA     := sta -exit -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_LIBS    := LIBERTY_COPIES=$(HANDOFF_DIR)/liberty

.PHONY: handoff handoff-bad pin-order pin-order-bad offset-table offset-table-bad hold-table \
        hold-buffers-bad handoff-docs

handoff:
	mkdir -p $(HANDOFF_DIR)/logs
	for file in $(HANDOFF_DB) $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_SPEF)/SS.spef $(HANDOFF_SPEF)/FF.spef; do \
	  test -r $$file || { echo "handoff: cannot read $$file"; exit 1; }; \
	done
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/vnle_trainer.gds
	cp $(HANDOFF_NETLIST) $(HANDOFF_DIR)/vnle_trainer.v
	cp $(HANDOFF_SPEF)/SS.spef $(HANDOFF_DIR)/vnle_trainer_SS.spef
	cp $(HANDOFF_SPEF)/FF.spef $(HANDOFF_DIR)/vnle_trainer_FF.spef
	status=0; \
	step() { local name=$$1; shift; "$$@" > $(HANDOFF_DIR)/logs/$$name.log 2>&1 || status=1; \
	         echo "$$name: $$(tail -n 1 $(HANDOFF_DIR)/logs/$$name.log)"; }; \
	step write_lef env DB=$(HANDOFF_DB) OUT=$(HANDOFF_DIR) $(HANDOFF_ROUTE) scripts/handoff/write_lef.tcl; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    step write_sdc_$${mode}_$$corner env DB=$(HANDOFF_DB) MODE=$$mode CORNER=$$corner \
	      SPEF=$(HANDOFF_DIR)/vnle_trainer_$$corner.spef OUT=$(HANDOFF_DIR) $(HANDOFF_LIBS) \
	      $(HANDOFF_ROUTE) scripts/handoff/write_sdc.tcl; \
	  done; \
	done; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    step write_model_$${mode}_$$corner env DB=$(HANDOFF_DB) MODE=$$mode CORNER=$$corner \
	      SPEF=$(HANDOFF_DIR)/vnle_trainer_$$corner.spef OUT=$(HANDOFF_DIR) $(HANDOFF_LIBS) \
	      $(HANDOFF_ROUTE) scripts/handoff/write_model.tcl; \
	  done; \
	done; \
	for corner in SS FF; do \
	  step write_sdf_$$corner env DB=$(HANDOFF_DB) CORNER=$$corner SPEF=$(HANDOFF_DIR)/vnle_trainer_$$corner.spef \
	    OUT=$(HANDOFF_DIR) $(HANDOFF_LIBS) $(HANDOFF_ROUTE) scripts/handoff/write_sdf.tcl; \
	done; \
	step pin_order env DB=$(HANDOFF_DB) OUT=$(HANDOFF_DIR)/pins $(HANDOFF_ROUTE) scripts/pin_order.tcl; \
	step check_lef env DB=$(HANDOFF_DB) LEF=$(HANDOFF_DIR)/vnle_trainer.lef $(HANDOFF_ROUTE) scripts/handoff/check_lef.tcl; \
	step check_gds $(PYTHON_EXE) scripts/handoff/check_gds.py $(HANDOFF_DIR)/vnle_trainer.gds $(HANDOFF_DIR)/vnle_trainer.lef; \
	mkdir -p $(HANDOFF_DIR)/check; \
	for mode in func shift; do \
	  step signoff_slack_$$mode python3 scripts/handoff/signoff_slack.py $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_CONFIG) $(HANDOFF_DB) $$mode \
	    $(HANDOFF_DIR)/check/reference_$$mode.csv; \
	  for corner in SS FF; do \
	    step check_netlist_$${mode}_$$corner env NETLIST=$(HANDOFF_DIR)/vnle_trainer.v \
	      SPEF=$(HANDOFF_DIR)/vnle_trainer_$$corner.spef SDC=$(HANDOFF_DIR)/vnle_trainer_$${mode}_$$corner.sdc CORNER=$$corner \
	      MODE=$$mode REFERENCE=$(HANDOFF_DIR)/check/reference_$$mode.csv $(HANDOFF_LIBS) \
	      $(HANDOFF_STA) scripts/handoff/check_netlist.tcl; \
	    step check_sdf_$${mode}_$$corner env NETLIST=$(HANDOFF_DIR)/vnle_trainer.v \
	      SDF=$(HANDOFF_DIR)/vnle_trainer_$$corner.sdf SDC=$(HANDOFF_DIR)/vnle_trainer_$${mode}_$$corner.sdc CORNER=$$corner \
	      MODE=$$mode REFERENCE=$(HANDOFF_DIR)/check/reference_$$mode.csv $(HANDOFF_LIBS) \
	      $(HANDOFF_STA) scripts/handoff/check_sdf.tcl; \
	  done; \
	done; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    step check_model_$${mode}_$$corner env MODEL=$(HANDOFF_DIR)/vnle_trainer_$${mode}_$$corner.lib \
	      NETLIST=$(HANDOFF_DIR)/vnle_trainer.v SDC=$(HANDOFF_DIR)/vnle_trainer_$${mode}_$$corner.sdc MODE=$$mode \
	      CORNER=$$corner OUT=$(HANDOFF_DIR)/check $(HANDOFF_STA) scripts/handoff/check_model.tcl; \
	  done; \
	  step compare_models_$$mode python3 scripts/handoff/compare_models.py \
	    $(HANDOFF_DIR)/vnle_trainer_$${mode}_SS.lib $(HANDOFF_DIR)/vnle_trainer_$${mode}_FF.lib; \
	done; \
	(cd $(HANDOFF_DIR) && sha256sum vnle_trainer.* vnle_trainer_* > SHA256SUMS); \
	exit $$status

# Each read-back must fail on a damaged view, for each of its faults.
handoff-bad:
	mkdir -p $(HANDOFF_DIR)/bad
	$(PYTHON_EXE) tests/cases/handoff_bad.py $(HANDOFF_DIR) $(HANDOFF_DIR)/bad
	bad=$(HANDOFF_DIR)/bad; \
	expect() { local log=$$1; shift; \
	  if [ "$$(tail -n 1 $$log | cut -c1-4)" != FAIL ]; then echo "handoff-bad: $$log passed"; return 1; fi; \
	  for fault in "$$@"; do \
	    grep -q "FAIL.*$$fault" $$log || { echo "handoff-bad: $$log missed '$$fault'"; return 1; }; \
	  done; echo "handoff-bad: $$(basename $$log .log) failed on every fault"; }; \
	DB=$(HANDOFF_DB) LEF=$$bad/vnle_trainer.lef $(HANDOFF_ROUTE) scripts/handoff/check_lef.tcl > $$bad/check_lef.log 2>&1 || true; \
	expect $$bad/check_lef.log 'size [0-9.]* x [0-9.]* um, the die is' 'scan_out\[7\] is missing' 'reg_ack has shapes'; \
	$(PYTHON_EXE) scripts/handoff/check_gds.py $$bad/vnle_trainer.gds $(HANDOFF_DIR)/vnle_trainer.lef > $$bad/check_gds.log 2>&1 || true; \
	expect $$bad/check_gds.log 'outline' 'pins without a label' 'instances of fakeregfile_32x46'; \
	for mode in func shift; do \
	  MODEL=$$bad/vnle_trainer_$${mode}_SS.lib NETLIST=$(HANDOFF_DIR)/vnle_trainer.v \
	    SDC=$(HANDOFF_DIR)/vnle_trainer_$${mode}_SS.sdc MODE=$$mode CORNER=SS OUT=$$bad \
	    $(HANDOFF_STA) scripts/handoff/check_model.tcl > $$bad/check_model_$$mode.log 2>&1 || true; \
	done; \
	expect $$bad/check_model_func.log 'rx_burst of the netlist is missing' 'tap_strobe is timed on clk_sol' \
	  'rx_data\[7\] has arcs setup,'; \
	expect $$bad/check_model_shift.log 'test_mode of the netlist is missing' 'scan_in\[5\] has no arc' \
	  'scan_out\[23\] is timed on clk_sol in the model and on clk_reg'; \
	python3 scripts/handoff/compare_models.py $(HANDOFF_DIR)/vnle_trainer_func_SS.lib $(HANDOFF_DIR)/vnle_trainer_func_SS.lib \
	  > $$bad/compare_models.log 2>&1 || true; \
	expect $$bad/compare_models.log 'not faster at the fast corner'; \
	CASE=tests/cases/netlist_bad.tcl NETLIST=$(HANDOFF_DIR)/vnle_trainer.v SPEF=$(HANDOFF_DIR)/vnle_trainer_SS.spef \
	  SDC=$(HANDOFF_DIR)/vnle_trainer_func_SS.sdc CORNER=SS MODE=func REFERENCE=$(HANDOFF_DIR)/check/reference_func.csv \
	  $(HANDOFF_LIBS) $(HANDOFF_STA) scripts/handoff/check_netlist.tcl > $$bad/check_netlist.log 2>&1 || true; \
	expect $$bad/check_netlist.log 'setup slack' 'unconstrained endpoints'; \
	NETLIST=$(HANDOFF_DIR)/vnle_trainer.v SDF=$$bad/vnle_trainer_SS.sdf SDC=$(HANDOFF_DIR)/vnle_trainer_func_SS.sdc \
	  CORNER=SS MODE=func REFERENCE=$(HANDOFF_DIR)/check/reference_func.csv $(HANDOFF_LIBS) \
	  $(HANDOFF_STA) scripts/handoff/check_sdf.tcl > $$bad/check_sdf.log 2>&1 || true; \
	expect $$bad/check_sdf.log 'entries of vnle_trainer_SS.sdf match no arc' 'cell and net arcs: [0-9]* of' \
	  'timing checks: [0-9]* of' "setup slack of group 'clk_sol'"

# ----------------------------------------------------------------------
# Edge pin order
# ----------------------------------------------------------------------
pin-order:
	mkdir -p $(HANDOFF_DIR)
	DB=$(HANDOFF_DB) OUT=$(HANDOFF_DIR)/pins $(HANDOFF_ROUTE) scripts/pin_order.tcl > $(HANDOFF_DIR)/pin_order.log 2>&1 || \
	  { grep FAIL $(HANDOFF_DIR)/pin_order.log; exit 1; }
	tail -n 1 $(HANDOFF_DIR)/pin_order.log

pin-order-bad:
	mkdir -p $(HANDOFF_DIR)/bad
	if CASE=tests/cases/pin_order_bad.tcl DB=$(HANDOFF_DB) OUT=$(HANDOFF_DIR)/bad/pins $(HANDOFF_ROUTE) scripts/pin_order.tcl \
	     > $(HANDOFF_DIR)/bad/pin_order.log 2>&1; then \
	  echo "pin-order-bad: the damaged pin order passed"; exit 1; \
	fi
	for fault in 'rx_burst is on M6' 'tap_strobe is on the north edge' 'order on the west edge breaks at place 200'; do \
	  grep -q "FAIL.*$$fault" $(HANDOFF_DIR)/bad/pin_order.log || { echo "pin-order-bad: missed '$$fault'"; exit 1; }; \
	done
	echo "pin-order-bad: every fault detected"

# ----------------------------------------------------------------------
# Offset table and hold buffers
# ----------------------------------------------------------------------
offset-table:
	mkdir -p $(HANDOFF_DIR)/doc
	python3 scripts/offset_table.py --measure $(HANDOFF_MEASURE) --run "$(HANDOFF_RUN_ID)" --out $(HANDOFF_DIR)/doc/offsets.rst

offset-table-bad:
	mkdir -p $(HANDOFF_DIR)
	if python3 scripts/offset_table.py --measure tests/cases/offsets_bad --run "damaged case" > $(HANDOFF_DIR)/offsets_bad.log; then \
	  echo "offset-table-bad: the damaged tables passed"; exit 1; \
	fi
	for fault in 'SS has 7 K3 macro pins' 'no measured offset for u_history_ram1' 'has plan 30 at SS and 40 at FF'; do \
	  grep -q "FAIL.*$$fault" $(HANDOFF_DIR)/offsets_bad.log || { echo "offset-table-bad: missed '$$fault'"; exit 1; }; \
	done
	echo "offset-table-bad: every fault detected"

# Hold buffers at both corners and in both modes. A session fails on
# negative slack, but its summary row is written first. The stage
# databases give each repair's buffers, and the flow logs only a note,
# since RSZ-0032 counts a repair's last pass.
HOLD_DB     ?= $(HANDOFF_DB)
HOLD_DIR    ?= $(HANDOFF_DIR)/hold
HOLD_SPEF   ?= $(HANDOFF_SPEF)
FREEZE_LOGS := $(FLOW_DIR)/logs/asap7/vnle_trainer/freeze
HOLD_STAGES ?= $(RESULTS)/4_1_cts.odb $(RESULTS)/5_1_grt.odb $(RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.odb \
               $(FINAL_DB) $(filter-out $(FINAL_DB),$(HOLD_DB))
HOLD_LOGS   ?= $(FLOW_LOGS)/4_1_cts.log $(FLOW_LOGS)/5_1_grt.log $(ECO_LOGS)/5_4_eco.log \
               $(if $(filter $(FREEZE_DB),$(HOLD_DB)),$(FREEZE_LOGS)/5_6_freeze.log)

hold-table:
	mkdir -p $(HOLD_DIR)
	status=0; \
	for corner in SS:slow FF:fast; do \
	  for mode in func shift; do \
	    name=hold_$${corner#*:}_$$mode; \
	    DB=$(HOLD_DB) SPEF=$(HOLD_SPEF)/$${corner%%:*}.spef CORNER=$${corner#*:} MODE=$$mode \
	      OUT=$(HOLD_DIR)/$$name.csv HOLD_STAGES="$(HOLD_STAGES)" HOLD_LOGS="$(HOLD_LOGS)" $(HANDOFF_LIBS) \
	      $(HANDOFF_ROUTE) scripts/hold_buffers.tcl > $(HOLD_DIR)/$$name.log 2>&1 || status=1; \
	    echo "$$name: $$(tail -n 1 $(HOLD_DIR)/$$name.log)"; \
	  done; \
	done; \
	exit $$status

# At SS, where the final database meets hold, the removed buffers must
# fail hold and the stage count, and the oversized ones the area. The
# stage list cut short after global route no longer ends at the final
# count, and a log whose repair restarted its count cannot stand in for
# the stage databases.
hold-buffers-bad:
	mkdir -p $(HANDOFF_DIR)/bad
	expect() { local name=$$1 log=$(HANDOFF_DIR)/bad/$$1.log; shift; \
	  if [ "$$(tail -n 1 $$log | cut -c1-4)" != FAIL ]; then echo "hold-buffers-bad: $$name passed"; return 1; fi; \
	  for fault in "$$@"; do \
	    grep -q "FAIL.*$$fault" $$log || { echo "hold-buffers-bad: $$name missed '$$fault'"; return 1; }; \
	  done; echo "hold-buffers-bad: $$name failed as it must"; }; \
	run() { local name=$$1; shift; \
	  env DB=$(HANDOFF_DB) SPEF=$(HOLD_SPEF)/SS.spef CORNER=slow "$$@" \
	    $(HANDOFF_ROUTE) scripts/hold_buffers.tcl > $(HANDOFF_DIR)/bad/$$name.log 2>&1 || true; }; \
	run hold_buffers_bad CASE=tests/cases/hold_buffers_bad.tcl HOLD_STAGES="$(HOLD_STAGES)"; \
	expect hold_buffers_bad 'worst hold slack' 'but the stage databases end at'; \
	run hold_buffers_large CASE=tests/cases/hold_buffers_large.tcl HOLD_STAGES="$(HOLD_STAGES)"; \
	expect hold_buffers_large 'hold buffers [0-9.]*% of the cell area'; \
	run hold_stages_short HOLD_STAGES="$(wordlist 1,2,$(HOLD_STAGES))"; \
	expect hold_stages_short 'but the stage databases end at [0-9]* (base/5_1_grt.odb)'; \
	run hold_log_restart HOLD_LOGS=tests/cases/hold_log_restart.log; \
	expect hold_log_restart 'restarted its count'

# ----------------------------------------------------------------------
# Result tables of the documents
# ----------------------------------------------------------------------
# Reads what handoff, hold-table, make measure and the sign-off run left
# for the final database, and rewrites the generated blocks of the
# specification and the integration notes.
handoff-docs: offset-table
	test -n "$(HANDOFF_RUN_ID)" || { echo "handoff-docs: name the run, e.g. HANDOFF_RUN_ID='run 06'"; exit 1; }
	python3 scripts/handoff/doc_tables.py hold --folder $(HANDOFF_DIR)/hold --run "$(HANDOFF_RUN_ID)" \
	  --out $(HANDOFF_DIR)/doc/hold.rst
	python3 scripts/handoff/doc_tables.py pins --folder $(HANDOFF_DIR)/pins --run "$(HANDOFF_RUN_ID)" \
	  --out $(HANDOFF_DIR)/doc/pins.rst
	python3 scripts/handoff/doc_tables.py budgets --folder $(HANDOFF_DIR) --run "$(HANDOFF_RUN_ID)" \
	  --out $(HANDOFF_DIR)/doc/budgets.rst
	python3 scripts/handoff/doc_tables.py scan --report $(HANDOFF_SCAN) --run "$(HANDOFF_RUN_ID)" \
	  --out $(HANDOFF_DIR)/doc/scan.rst
	python3 scripts/handoff/doc_tables.py signoff --report $(HANDOFF_SIGNOFF)/report.json --database $(HANDOFF_DB) \
	  --run "$(HANDOFF_RUN_ID)" --out $(HANDOFF_DIR)/doc/signoff.rst
	python3 scripts/handoff/doc_tables.py splice \
	  $(foreach name,offsets hold pins budgets scan signoff,--fragment $(name)=$(HANDOFF_DIR)/doc/$(name).rst) \
	  doc/specification.rst doc/integration.rst

# ======================================================================
# Power by group, over the workload and idle
# ======================================================================
# The split reads the power check's own files in the sign-off run's
# folder. The idle figure is the same check run again by signoff, on a
# generated configuration that counts only the last POWER_IDLE_NS of the
# workload. The bench waits 1 us and reads four registers after the last
# tap strobe before it ends, so that window holds no burst.
POWER_DIR     ?= build/power
POWER_IDLE_NS ?= 1000
POWER_SPLIT   := $(PYTHON_EXE) scripts/power_split.py

.PHONY: power-idle power-split power-split-bad
power-idle: $(POWER_DIR)/signoff-idle/report.json

$(POWER_DIR)/signoff-idle/report.json: $(SIGNOFF_OUT)/report.json
	mkdir -p $(POWER_DIR)
	$(POWER_SPLIT) window --config $(SIGNOFF_CONFIG) --signoff $(SIGNOFF_OUT) --idle-ns $(POWER_IDLE_NS) \
	  --out $(POWER_DIR)/vnle_trainer_idle.toml
	signoff run $(POWER_DIR)/vnle_trainer_idle.toml -j $(SIGNOFF_CORES) --only power --out $(POWER_DIR)/signoff-idle

power-split: $(POWER_DIR)/signoff-idle/report.json
	$(POWER_SPLIT) split --config $(SIGNOFF_CONFIG) --signoff $(SIGNOFF_OUT) --idle $(POWER_DIR)/signoff-idle \
	  --odb $(FINAL_DB) --csv $(POWER_DIR)/power_split.csv > $(POWER_DIR)/power_split.txt || \
	  { cat $(POWER_DIR)/power_split.txt; exit 1; }
	cat $(POWER_DIR)/power_split.txt

power-split-bad: $(POWER_DIR)/signoff-idle/report.json
	$(PYTHON_EXE) tests/cases/power_split_bad.py $(SIGNOFF_OUT) $(POWER_DIR)/signoff-idle $(POWER_DIR)/bad
	bad=$(POWER_DIR)/bad; \
	for entry in missing:'instances.tsv is missing' unparsed:'unparsed number' total:'adds up to [0-9.]* mW, sign-off states' \
	             busy:'rx_burst toggles in the idle window' whole:'counted the whole workload'; do \
	  name=$${entry%%:*}; \
	  case $$name in \
	    busy|whole) folders="--signoff $(SIGNOFF_OUT) --idle $$bad/$$name" ;; \
	    *) folders="--signoff $$bad/$$name" ;; \
	  esac; \
	  if $(POWER_SPLIT) split --config $(SIGNOFF_CONFIG) $$folders > $$bad/$$name.log 2>&1; then \
	    echo "power-split-bad: $$name passed"; exit 1; \
	  fi; \
	  grep -q "FAIL.*$${entry#*:}" $$bad/$$name.log || { echo "power-split-bad: $$name missed '$${entry#*:}'"; exit 1; }; \
	  echo "power-split-bad: $$name failed as it must: $$(tail -n 1 $$bad/$$name.log)"; \
	done

# ======================================================================
# Area by unit
# ======================================================================
# Each unit is synthesised alone by the flow's own scripts through
# flow/unit.mk, once per mapping, and the table of the specification's
# Size section is rebuilt from those runs, the flow's synthesis and the
# final database. The unit runs are independent, so make -j runs them
# side by side, each on one thread.
AREA_DIR      ?= build/area
AREA_RUN_ID   ?=
AREA_SPEF     ?= $(SIGNOFF_OUT)/parasitics/SS.spef
AREA_OPENROAD := openroad -exit -no_splash -threads 1
AREA_SYNTH    := $(foreach unit,solver solver_parts lane regressor pass_ctrl capture tap_port regs top_parts, \
                   $(unit).speed $(unit).area) top.area
AREA_UNITS    := vnle_regs* vnle_capture* vnle_regressor* vnle_lane* vnle_pass_ctrl* vnle_solver* vnle_rsqrt* \
                 vnle_tap_port*

AREA_TOP_solver        = vnle_solver
AREA_TOP_solver_parts  = vnle_solver
AREA_KEEP_solver_parts = vnle_solver_mac* vnle_rsqrt*
AREA_TOP_lane          = vnle_lane
AREA_TOP_regressor     = vnle_regressor
AREA_TOP_pass_ctrl     = vnle_pass_ctrl
AREA_TOP_capture       = vnle_capture
AREA_TOP_tap_port      = vnle_tap_port
AREA_TOP_regs          = vnle_regs
AREA_TOP_top_parts     = vnle_trainer
AREA_KEEP_top_parts    = $(AREA_UNITS)
AREA_TOP_top           = vnle_trainer

.PHONY: area-table area-table-bad unit-cells unit-cells-bad

$(AREA_DIR)/synth/%/done: $(SYNTH_INPUTS) flow/unit.mk flow/unit_keep.tcl
	mkdir -p $(AREA_DIR)/synth/$*
	UNIT_KEEP="$(AREA_KEEP_$(basename $*))" \
	  $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/unit.mk \
	  WORK_HOME=$(abspath $(AREA_DIR))/synth/$* NUM_CORES=1 RTL_FILES="$(RTL_FILES)" \
	  UNIT_TOP=$(AREA_TOP_$(basename $*)) UNIT_NAME=$* UNIT_ABC_AREA=$(if $(filter .area,$(suffix $*)),1,0) \
	  do-yosys-canonicalize do-yosys > $(AREA_DIR)/synth/$*.log 2>&1
	touch $@

$(AREA_DIR)/final.instances: scripts/area_dump.tcl
	mkdir -p $(AREA_DIR)
	DB=$(FINAL_DB) SPEF=$(AREA_SPEF) OUT=$(AREA_DIR)/final $(AREA_OPENROAD) scripts/area_dump.tcl \
	  > $(AREA_DIR)/area_dump.log 2>&1 || { grep FAIL $(AREA_DIR)/area_dump.log; exit 1; }
	tail -n 1 $(AREA_DIR)/area_dump.log

area-table: $(foreach run,$(AREA_SYNTH),$(AREA_DIR)/synth/$(run)/done) $(AREA_DIR)/final.instances
	test -n "$(AREA_RUN_ID)" || { echo "area-table: name the run, e.g. AREA_RUN_ID='run 08'"; exit 1; }
	python3 scripts/area_table.py --units $(AREA_DIR)/synth --netlist $(RESULTS)/1_2_yosys.v \
	  --stat $(FLOW_DIR)/reports/asap7/vnle_trainer/base/synth_stat.txt --dump $(AREA_DIR)/final \
	  --run "$(AREA_RUN_ID)" --source "commit $$(git rev-parse --short HEAD)" --out $(AREA_DIR)/area.rst
	python3 scripts/handoff/doc_tables.py splice --fragment area=$(AREA_DIR)/area.rst doc/specification.rst

# A netlist that its report does not count, and a dump with a broken line
area-table-bad:
	mkdir -p $(AREA_DIR)/bad
	for case in 'synth_stat_bad.txt:final:counts 82215' 'synth_stat.txt:bad:unparsed line'; do \
	  stat=$${case%%:*}; rest=$${case#*:}; dump=$${rest%%:*}; fault=$${rest#*:}; \
	  if [ $$stat = synth_stat.txt ]; then stat=$(FLOW_DIR)/reports/asap7/vnle_trainer/base/$$stat; \
	  else stat=tests/cases/area_bad/$$stat; fi; \
	  if [ $$dump = bad ]; then dump=tests/cases/area_bad/final; else dump=$(AREA_DIR)/final; fi; \
	  if python3 scripts/area_table.py --units $(AREA_DIR)/synth --netlist $(RESULTS)/1_2_yosys.v --stat $$stat \
	       --dump $$dump --run "damaged case" --source "damaged case" --out $(AREA_DIR)/bad/area.rst \
	       > $(AREA_DIR)/bad/area_table.log 2>&1; then \
	    echo "area-table-bad: the damaged case passed ($$fault)"; exit 1; \
	  fi; \
	  grep -q "FAIL.*$$fault" $(AREA_DIR)/bad/area_table.log || { echo "area-table-bad: missed '$$fault'"; exit 1; }; \
	  echo "area-table-bad: failed on '$$fault' as it must"; \
	done

# Cells of the flow's netlist by planned unit, written into the Size
# section. The damaged case pairs the netlist with another run's count.
unit-cells:
	test -n "$(AREA_RUN_ID)" || { echo "unit-cells: name the run, e.g. AREA_RUN_ID='run 10'"; exit 1; }
	mkdir -p $(AREA_DIR)
	python3 scripts/unit_cells.py --netlist $(RESULTS)/1_2_yosys.v \
	  --stat $(FLOW_DIR)/reports/asap7/vnle_trainer/base/synth_stat.txt --run "$(AREA_RUN_ID)" \
	  --out $(AREA_DIR)/unit_cells.rst
	python3 scripts/handoff/doc_tables.py splice --fragment unit_cells=$(AREA_DIR)/unit_cells.rst doc/specification.rst

unit-cells-bad:
	mkdir -p $(AREA_DIR)/bad
	if python3 scripts/unit_cells.py --netlist $(RESULTS)/1_2_yosys.v --stat tests/cases/area_bad/synth_stat_bad.txt \
	     --run "damaged case" --out $(AREA_DIR)/bad/unit_cells.rst > $(AREA_DIR)/bad/unit_cells.log 2>&1; then \
	  echo "unit-cells-bad: the damaged case passed"; exit 1; \
	fi
	grep -q "FAIL.*counts 82215" $(AREA_DIR)/bad/unit_cells.log || { echo "unit-cells-bad: missed the cell count"; exit 1; }
	echo "unit-cells-bad: failed on the cell count as it must"
