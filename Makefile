# ----------------------------------------------------------------------------
# Makefile  Build targets of the system-matrix generator
# ----------------------------------------------------------------------------

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
# Implementation flow through placement
# ----------------------------------------------------------------------------
FLOW_HOME    ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_WORK    ?= $(ROOT)/build/flow
NUM_CORES    ?= 8

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(ROOT)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) \
       FLOW_VARIANT=$(FLOW_VARIANT) \
       NUM_CORES=$(NUM_CORES)

FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/smg/$(FLOW_VARIANT)

.PHONY: kit synth floorplan place cts route finish check-floorplan clean-flow

# Run-time SRAM views that the flow reads (scripts/kit_views.py)
KIT = $(ROOT)/build/kit

kit:
	python3 $(ROOT)/scripts/kit_views.py $(KIT)

synth: kit
	$(ORFS) synth

floorplan: kit
	$(ORFS) floorplan

place: kit
	$(ORFS) place

cts: kit
	$(ORFS) cts

route: kit
	$(ORFS) route

finish: kit
	$(ORFS) finish

# ECO on a routed database (flow/scripts/eco.tcl): reads the variant ECO_BASE
# and the sign-off run's parasitics of it, and writes the variant FLOW_VARIANT
# through 6_final.odb and the GDS. The base's netlist and placed database are
# copied along, for sign-off and the floorplan check.
ECO_BASE     ?= base
ECO_SPEF_DIR ?= $(ROOT)/build/signoff/full/parasitics
ECO_PORT_SKEW ?= 1
ECO_DESIGN_ESTIMATE ?= 0

.PHONY: eco

ECO_BASE_RESULTS = $(FLOW_WORK)/results/sky130hd/smg/$(ECO_BASE)

eco: kit
	mkdir -p $(FLOW_RESULTS)
	cd $(ECO_BASE_RESULTS) && cp -p 1_2_yosys.v 1_synth.odb 1_synth.sdc 3_place.odb 3_place.sdc spare_map.csv $(FLOW_RESULTS)/
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_BASE_RESULTS=$(ECO_BASE_RESULTS) \
	    ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_PORT_SKEW=$(ECO_PORT_SKEW) ECO_DESIGN_ESTIMATE=$(ECO_DESIGN_ESTIMATE)
	test -f $(FLOW_RESULTS)/6_1_fill.odb
	$(ORFS) do-6_report do-gds

check-floorplan:
	test -f $(FLOW_RESULTS)/3_place.odb || $(MAKE) --no-print-directory place
	openroad -python -exit $(ROOT)/scripts/check_floorplan.py \
	    --results $(FLOW_RESULTS) --config $(ROOT)/flow/config.mk --pending $(ROOT)/signoff/pending

clean-flow:
	rm -rf $(FLOW_WORK)/results/sky130hd/smg/$(FLOW_VARIANT) \
	       $(FLOW_WORK)/logs/sky130hd/smg/$(FLOW_VARIANT) \
	       $(FLOW_WORK)/reports/sky130hd/smg/$(FLOW_VARIANT) \
	       $(FLOW_WORK)/objects/sky130hd/smg/$(FLOW_VARIANT)

# ----------------------------------------------------------------------------
# Function: model, bench, proofs, four-state run
# ----------------------------------------------------------------------------
SIGNOFF_CONFIG = signoff/smg.toml
SIGNOFF_CORES ?= 8
FORMAL_WORK   ?= $(ROOT)/build/formal

.PHONY: model-test bench mutants formal xprop

model-test:
	cd $(ROOT) && python3 -m pytest -q -p no:cacheprovider tests/test_model.py

bench:
	cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage \
	    -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants:
	cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) --only mutants \
	    -j $(SIGNOFF_CORES) --out build/signoff/mutants

formal:
	mkdir -p $(FORMAL_WORK)
	cd $(ROOT) && sby -f -j 3 --prefix $(FORMAL_WORK)/gram_lane_nowrap formal/gram_lane_nowrap.sby

xprop:
	$(ROOT)/scripts/xprop_sim.sh

# ----------------------------------------------------------------------------
# Checks on the placed database
# ----------------------------------------------------------------------------
.PHONY: early

early: place
	cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb \
	    -j $(SIGNOFF_CORES) --out build/signoff/early

# ----------------------------------------------------------------------------
# Hand-off views and own layout checks
# ----------------------------------------------------------------------------
# clock-report times each mode and corner in a session of its own, two at a
# time, on the SPEF that handoff writes, so it runs after handoff.
HANDOFF   = $(ROOT)/build/handoff
REPORTS   = $(ROOT)/build/reports
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds

# Folder of sign-off's own CORNER.spef files, copied in place of a new
# extraction when given
PARASITICS_DIR ?=

.PHONY: handoff clock-report layout-report

handoff:
	cd $(ROOT) && PARASITICS_DIR=$(PARASITICS_DIR) scripts/handoff.sh $(FINAL_ODB) $(FINAL_GDS) $(HANDOFF)

clock-report:
	mkdir -p $(REPORTS)
	status=0; \
	for mode in func shift; do \
	  pids=; \
	  for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    ( cd $(ROOT) && ODB=$(FINAL_ODB) SDC=$(ROOT)/constraints/smg_$$mode.sdc CORNER=$$corner \
	      SPEF=$(HANDOFF)/spef/smg_top_$$corner.spef openroad -threads 2 -exit scripts/clock_report.tcl \
	      > $(REPORTS)/clock_$${mode}_$$corner.log 2>&1 ) & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	for log in $(REPORTS)/clock_*.log; do echo "$$log: $$(tail -n 1 $$log)"; done; \
	exit $$status

layout-report:
	mkdir -p $(REPORTS)
	cd $(ROOT) && openroad -python -exit scripts/layout_report.py --odb $(FINAL_ODB) \
	    --spare-map $(FLOW_RESULTS)/spare_map.csv > $(REPORTS)/layout.log 2>&1; \
	status=$$?; cat $(REPORTS)/layout.log; exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# make signoff rebuilds the layout to GDS, runs the sign-off command on it and
# then the project's own scripts. Every part runs, and the target fails if any
# of them fails; a failure that stands in signoff/pending leaves the command's
# verdict at SIGNOFF OPEN.
SIGNOFF_OUT = build/signoff/full

.PHONY: signoff own-checks scan-sim

scan-sim:
	mkdir -p $(REPORTS)
	cd $(ROOT) && SCAN_BUILD=$(ROOT)/build/scan scripts/scan_shift_sim.sh $(FINAL_ODB) > $(REPORTS)/scan.log 2>&1; \
	status=$$?; tail -n 12 $(REPORTS)/scan.log; exit $$status

own-checks:
	mkdir -p $(REPORTS)
	status=0; \
	for target in scan-sim xprop layout-report check-floorplan handoff clock-report; do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "$$target failed"; status=1; }; \
	done; \
	exit $$status

# A variant that already has its final database (an ECO variant, made by
# 'make eco') is judged as it is; otherwise the flow runs to GDS first.
# SIGNOFF_FLAGS = --record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff:
	test -f $(FINAL_ODB) -a -f $(FINAL_GDS) || $(MAKE) --no-print-directory finish
	status=0; \
	cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) -j $(SIGNOFF_CORES) \
	    $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------
# The function checks and the proof run beside the flow, which takes most of
# the time; each writes its own log under build/ci.
CI_LOGS = $(ROOT)/build/ci

.PHONY: ci ci-function ci-flow

ci-function:
	mkdir -p $(CI_LOGS)
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory xprop
	cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    -j 4 --out build/signoff/ci-function
	$(MAKE) --no-print-directory formal

ci-flow:
	mkdir -p $(CI_LOGS)
	$(MAKE) --no-print-directory place NUM_CORES=8
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory early SIGNOFF_CORES=4

ci:
	mkdir -p $(CI_LOGS)
	$(MAKE) --no-print-directory ci-function > $(CI_LOGS)/function.log 2>&1 & function_pid=$$!; \
	$(MAKE) --no-print-directory ci-flow > $(CI_LOGS)/flow.log 2>&1; flow_status=$$?; \
	wait $$function_pid; function_status=$$?; \
	tail -n 40 $(CI_LOGS)/function.log; tail -n 60 $(CI_LOGS)/flow.log; \
	echo "function checks exit $$function_status, flow checks exit $$flow_status"; \
	test $$function_status -eq 0 && test $$flow_status -eq 0

# ----------------------------------------------------------------------------
# Run records
# ----------------------------------------------------------------------------
# The committed pictures under runs/ are made by this target from the named
# database, for example: make picture STAGE=3_place PNG=runs/p3_placed.png
STAGE ?= 3_place
PNG   ?= build/$(STAGE).png

.PHONY: picture

picture:
	cd $(ROOT) && QT_QPA_PLATFORM=offscreen ODB=$(FLOW_RESULTS)/$(STAGE).odb PNG=$(PNG) openroad -exit scripts/layout_png.tcl
