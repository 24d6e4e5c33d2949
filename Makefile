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
# and the sign-off run's parasitics of it (or, with ECO_SPEF_DIR = extract,
# extracts it with sign-off's rules), and writes the variant FLOW_VARIANT
# through 6_final.odb and the GDS. ECO_ROUNDS rounds of repair and routing
# run, each after the first on its own extraction of the last one's routing.
# The base's netlist and placed database are copied along, for sign-off and
# the floorplan check.
ECO_BASE     ?= base
ECO_SPEF_DIR ?= $(ROOT)/build/signoff/full/parasitics
ECO_PORT_SKEW ?= 0
ECO_CLOCK_PINS ?= 1
ECO_DESIGN_ESTIMATE ?= 0
# From the second round on: held SRAM pin drivers placed at pins over this
# slew (ns), and axi_clk's root delay cell sized down where its mean latency
# lies over 100 ps from core_clk's (flow/scripts/eco_pin_fixes.tcl and
# eco_axi_root.tcl). Empty or 0 leaves them out.
ECO_SRAM_PLACE_SLEW ?= 0.0395
ECO_AXI_ROOT ?= 1
ECO_ROUNDS ?= 1
ECO_BASE_ODB ?= 6_final.odb
# A later round of another variant's ECO: ECO_ROUND_START above 1 and its
# routed database as ECO_INPUT_ODB
ECO_ROUND_START ?= 1
ECO_INPUT_ODB ?=
# the earlier round's detailed-routing report, whose nets are routed again
ECO_DRC_REPORT ?=

.PHONY: eco

ECO_BASE_RESULTS = $(FLOW_WORK)/results/sky130hd/smg/$(ECO_BASE)

eco: kit
	@if [ $(ECO_ROUND_START) -gt 1 ]; then \
	  case "$(ECO_INPUT_ODB)" in \
	    "") echo "eco: ECO_ROUND_START $(ECO_ROUND_START) needs ECO_INPUT_ODB, the earlier round's routed database" >&2; exit 1 ;; \
	    $(FLOW_RESULTS)/*) echo "eco: ECO_INPUT_ODB lies in $(FLOW_VARIANT)'s own results, which this target clears" >&2; exit 1 ;; \
	  esac; \
	  test -f $(ECO_INPUT_ODB) || { echo "eco: missing $(ECO_INPUT_ODB)" >&2; exit 1; }; \
	fi
	mkdir -p $(FLOW_RESULTS)
	cd $(ECO_BASE_RESULTS) && cp -p 1_2_yosys.v 1_synth.odb 1_synth.sdc 3_place.odb 3_place.sdc spare_map.csv $(FLOW_RESULTS)/
	rm -f $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/eco_round*.odb
	input=$(ECO_INPUT_ODB); spefs=$(if $(filter 1,$(ECO_ROUND_START)),$(ECO_SPEF_DIR),extract); drc=$(ECO_DRC_REPORT); \
	for round in $$(seq $(ECO_ROUND_START) $(ECO_ROUNDS)); do \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco.tcl \
	    RUN_LOG_NAME_STEM=$$(if [ $$round -eq 1 ]; then echo 6_0_eco; else echo 6_0_eco_round$$round; fi) \
	    ECO_BASE_RESULTS=$(ECO_BASE_RESULTS) ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_INPUT_ODB=$$input \
	    ECO_SPEF_DIR=$$spefs ECO_PORT_SKEW=$(ECO_PORT_SKEW) ECO_CLOCK_PINS=$(ECO_CLOCK_PINS) ECO_DESIGN_ESTIMATE=$(ECO_DESIGN_ESTIMATE) \
	    ECO_SRAM_PLACE_SLEW=$(ECO_SRAM_PLACE_SLEW) ECO_AXI_ROOT=$(ECO_AXI_ROOT) \
	    ECO_ROUND=$$round ECO_ROUNDS=$(ECO_ROUNDS) ECO_DRC_REPORT=$$drc || exit 1; \
	  test -f $(FLOW_RESULTS)/6_1_fill.odb && break; \
	  input=$(FLOW_RESULTS)/eco_round$$round.odb; spefs=extract; drc=; \
	done
	test -f $(FLOW_RESULTS)/6_1_fill.odb
	$(ORFS) do-6_report do-gds

check-floorplan:
	test -f $(PLACED_ODB) || $(MAKE) --no-print-directory $(PLACED_TARGET)
	openroad -python -exit $(ROOT)/scripts/check_floorplan.py \
	    --results $(FLOW_RESULTS) --config $(ROOT)/flow/config.mk --pending $(ROOT)/signoff/pending \
	    --placed $(PLACED_STAGE).odb $(if $(filter 3_3_place_gp,$(PLACED_STAGE)),--global-placement)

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

.PHONY: model-test bench mutants formal xprop mutant-proof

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

# Survivor 2 of the mutant check (the channel ingest counting beats outside a
# block) is equivalent at the ports. The mutant is made from the RTL here, the
# proof task must pass, and the loose task, which also compares the bank
# address while no bank is written, must fail.
mutant-proof:
	mkdir -p $(FORMAL_WORK)
	sed -e "s/^module smg_chest_ingest (/module smg_chest_ingest_mut (/" \
	    -e "s/end else if (in_block) begin/end else if (1'b1) begin/" \
	    $(ROOT)/rtl/smg_chest_ingest.sv > $(FORMAL_WORK)/chest_ingest_mutant.sv
	test $$(diff $(ROOT)/rtl/smg_chest_ingest.sv $(FORMAL_WORK)/chest_ingest_mutant.sv | grep -c '^>') -eq 2
	cd $(ROOT) && sby -f --prefix $(FORMAL_WORK)/chest_beat_equiv formal/chest_beat_equiv.sby prove
	cd $(ROOT) && if sby -f --prefix $(FORMAL_WORK)/chest_beat_equiv formal/chest_beat_equiv.sby loose; then \
	  echo "mutant-proof: FAIL, the loose task passed, so the miter compares nothing" >&2; exit 1; fi
	@echo "mutant-proof: PASS, the beat-count mutant is equivalent and the loose miter fails on it"


# ----------------------------------------------------------------------------
# Checks on the placed database
# ----------------------------------------------------------------------------
# check-floorplan and early judge the detailed placement. CI gives
# PLACED_STAGE=3_3_place_gp, the global placement, which already holds the
# scan chains and the SRAM pin drivers of its post hook.
PLACED_STAGE ?= 3_place
PLACED_ODB    = $(FLOW_RESULTS)/$(PLACED_STAGE).odb
PLACED_TARGET = $(if $(filter 3_3_place_gp,$(PLACED_STAGE)),place-global,place)

.PHONY: place-global early

place-global: kit
	$(ORFS) 3_3_place_gp

early:
	$(MAKE) --no-print-directory $(PLACED_TARGET)
	cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) \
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

# The base revision and B1 are flow variants of their own, B1 made by
# 'make b1'. Each gets build/handoff/VARIANT. HANDOFF_BASE_ONLY=1 writes the
# base alone; otherwise a missing B1 stops the target before any session.
HANDOFF_BASE      ?= $(FLOW_VARIANT)
HANDOFF_B1        ?= $(HANDOFF_BASE)_b1
HANDOFF_BASE_ONLY ?= 0
HANDOFF_VARIANTS   = $(HANDOFF_BASE) $(if $(filter 1,$(HANDOFF_BASE_ONLY)),,$(HANDOFF_B1))

# Sign-off runs whose extraction a variant's views take, where the run's
# report names that variant's final database
HANDOFF_SIGNOFF_RUNS ?= $(foreach variant,$(HANDOFF_VARIANTS),$(ROOT)/build/signoff/$(variant)) $(ROOT)/$(SIGNOFF_OUT)

# The committed pin order was written from PIN_ORDER_VARIANT's final
# database. The check compares every line below the header, which names the
# variant, so that B1 is held to the base's pins too.
PIN_ORDER         = $(ROOT)/doc/pin_order.csv
PIN_ORDER_VARIANT ?= base_eco
PIN_ORDER_ODB      = $(FLOW_WORK)/results/sky130hd/smg/$(PIN_ORDER_VARIANT)/6_final.odb

.PHONY: handoff pin-order pin-order-update clock-report layout-report

handoff:
	@missing=; \
	for variant in $(HANDOFF_VARIANTS); do \
	  test -f $(FLOW_WORK)/results/sky130hd/smg/$$variant/6_final.odb || missing="$$missing $$variant"; \
	done; \
	if [ -n "$$missing" ]; then \
	  echo "handoff: no final database for$$missing (base $(HANDOFF_BASE), B1 $(HANDOFF_B1) from 'make b1')." >&2; \
	  echo "handoff: nothing written; HANDOFF_BASE_ONLY=1 writes the base alone." >&2; \
	  exit 1; \
	fi
	for variant in $(HANDOFF_VARIANTS); do \
	  cd $(ROOT) && SIGNOFF_RUNS="$(HANDOFF_SIGNOFF_RUNS)" HANDOFF_THREADS=2 \
	    scripts/handoff.sh $(FLOW_WORK)/results/sky130hd/smg/$$variant $(HANDOFF)/$$variant || exit 1; \
	done

pin-order:
	mkdir -p $(HANDOFF)/$(PIN_ORDER_VARIANT)
	openroad -python -exit $(ROOT)/scripts/pin_order.py $(PIN_ORDER_ODB) \
	    $(HANDOFF)/$(PIN_ORDER_VARIANT)/pin_order.csv $(PIN_ORDER_VARIANT)
	@tail -n +2 $(PIN_ORDER) > $(HANDOFF)/pin_order.committed; \
	tail -n +2 $(HANDOFF)/$(PIN_ORDER_VARIANT)/pin_order.csv > $(HANDOFF)/pin_order.database; \
	diff $(HANDOFF)/pin_order.committed $(HANDOFF)/pin_order.database > $(HANDOFF)/pin_order.diff; \
	status=$$?; \
	if [ $$status -ne 0 ]; then \
	  head -n 20 $(HANDOFF)/pin_order.diff; \
	  echo "pin-order: FAIL, $(PIN_ORDER) differs from $(PIN_ORDER_VARIANT)'s database (diff exit $$status)"; \
	  exit 1; \
	fi; \
	echo "pin-order: PASS, $(PIN_ORDER) matches $(PIN_ORDER_VARIANT)'s database"

pin-order-update:
	openroad -python -exit $(ROOT)/scripts/pin_order.py $(PIN_ORDER_ODB) $(PIN_ORDER) $(PIN_ORDER_VARIANT)

clock-report:
	mkdir -p $(REPORTS)
	status=0; \
	for mode in func shift; do \
	  pids=; \
	  for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    ( cd $(ROOT) && ODB=$(FINAL_ODB) SDC=$(ROOT)/constraints/smg_$$mode.sdc CORNER=$$corner \
	      SPEF=$(HANDOFF)/$(FLOW_VARIANT)/spef/smg_top_$$corner.spef openroad -threads 2 -exit scripts/clock_report.tcl \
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
# then the project's own scripts and the lane proof. Every part runs, and the
# target fails if any of them fails; a failure that stands in signoff/pending
# leaves the command's verdict at SIGNOFF OPEN.
SIGNOFF_OUT = build/signoff/full

.PHONY: signoff own-checks scan-sim

scan-sim:
	mkdir -p $(REPORTS)
	cd $(ROOT) && SCAN_BUILD=$(ROOT)/build/scan scripts/scan_shift_sim.sh $(FINAL_ODB) > $(REPORTS)/scan.log 2>&1; \
	status=$$?; tail -n 12 $(REPORTS)/scan.log; exit $$status

# make signoff runs the lane proof beside the flow and leaves it out here.
OWN_CHECKS ?= scan-sim xprop formal layout-report check-floorplan handoff clock-report

own-checks:
	mkdir -p $(REPORTS)
	status=0; \
	for target in $(OWN_CHECKS); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "$$target failed"; status=1; }; \
	done; \
	exit $$status

# A variant that already has its final database (an ECO variant, made by
# 'make eco') is judged as it is; otherwise the flow runs to GDS first.
# SIGNOFF_FLAGS = --record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

# Revision B1 is then made on the variant's routed database and judged by
# smg-b1 and the layer comparison, before the own checks, whose hand-off
# views cover both revisions.
SIGNOFF_B1_OUT = build/signoff/$(SIGNOFF_VARIANT)_b1

# The ECO (SIGNOFF_ECO_ROUNDS rounds on its own extraction, none with 0)
# takes the flow's routed layout to the variant FLOW_VARIANT_eco, which is
# the one judged, revised to B1 and handed off.
SIGNOFF_ECO_ROUNDS ?= 5
SIGNOFF_VARIANT     = $(if $(filter 0,$(SIGNOFF_ECO_ROUNDS)),$(FLOW_VARIANT),$(FLOW_VARIANT)_eco)
SIGNOFF_FINAL       = $(FLOW_WORK)/results/sky130hd/smg/$(SIGNOFF_VARIANT)/6_final

# The lane proof (three cores, over an hour) runs beside the flow from the
# start, with its log in build/reports/formal.log, and is waited for last.
signoff:
	mkdir -p $(REPORTS)
	$(MAKE) --no-print-directory formal > $(REPORTS)/formal.log 2>&1 & formal_pid=$$!; \
	status=0; \
	if ! test -f $(FINAL_ODB) -a -f $(FINAL_GDS); then $(MAKE) --no-print-directory finish || status=1; fi; \
	if [ $$status -eq 0 ] && [ "$(SIGNOFF_VARIANT)" != "$(FLOW_VARIANT)" ] && ! test -f $(SIGNOFF_FINAL).odb -a -f $(SIGNOFF_FINAL).gds; then \
	  $(MAKE) --no-print-directory eco ECO_BASE=$(FLOW_VARIANT) FLOW_VARIANT=$(SIGNOFF_VARIANT) \
	    ECO_SPEF_DIR=extract ECO_ROUNDS=$(SIGNOFF_ECO_ROUNDS) || status=1; \
	fi; \
	if [ $$status -ne 0 ]; then \
	  echo "signoff: the flow or the ECO stopped before GDS; waiting for the lane proof"; \
	  wait $$formal_pid; tail -n 5 $(REPORTS)/formal.log; exit 1; \
	fi; \
	cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) -D variant=$(SIGNOFF_VARIANT) -j $(SIGNOFF_CORES) \
	    $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory b1 B1_BASE=$(SIGNOFF_VARIANT) || status=1; \
	cd $(ROOT) && signoff run signoff/smg_b1.toml -D base=$(SIGNOFF_VARIANT) -D variant=$(SIGNOFF_VARIANT)_b1 \
	    -j $(SIGNOFF_CORES) --out $(SIGNOFF_B1_OUT) || status=1; \
	$(MAKE) --no-print-directory b1-layers B1_BASE=$(SIGNOFF_VARIANT) || status=1; \
	$(MAKE) --no-print-directory own-checks FLOW_VARIANT=$(SIGNOFF_VARIANT) HANDOFF_BASE=$(SIGNOFF_VARIANT) \
	    OWN_CHECKS="scan-sim xprop layout-report check-floorplan handoff clock-report" || status=1; \
	echo "== formal (ran beside the flow)"; \
	wait $$formal_pid || { echo "formal failed"; status=1; }; \
	tail -n 5 $(REPORTS)/formal.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------
# The flow runs through global placement, and the floorplan check and the
# early sign-off run judge that database. The function checks run beside it
# with four cores, since the placer keeps few of its four busy. The early
# run comes last and gets all eight. The lane proof takes over an hour, so it
# runs in make signoff instead. Each lane writes its own log under build/ci,
# and each step its wall time there, on a line that begins with "ci:". Both
# checks run on the placement even when one of them fails.
CI_LOGS           = $(ROOT)/build/ci
CI_FLOW_CORES     ?= 4
CI_FUNCTION_CORES ?= 4
CI_EARLY_CORES    ?= 8
CI_TIME           = /usr/bin/time -f "ci: %e s  %C"

.PHONY: ci ci-function ci-flow

ci-function:
	mkdir -p $(CI_LOGS)
	$(CI_TIME) $(MAKE) --no-print-directory model-test
	$(CI_TIME) $(MAKE) --no-print-directory xprop
	cd $(ROOT) && $(CI_TIME) signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    -j $(CI_FUNCTION_CORES) --out build/signoff/ci-function

ci-flow:
	mkdir -p $(CI_LOGS)
	$(CI_TIME) $(MAKE) --no-print-directory place-global NUM_CORES=$(CI_FLOW_CORES)
	status=0; \
	$(CI_TIME) $(MAKE) --no-print-directory check-floorplan PLACED_STAGE=3_3_place_gp || status=1; \
	$(CI_TIME) $(MAKE) --no-print-directory early PLACED_STAGE=3_3_place_gp SIGNOFF_CORES=$(CI_EARLY_CORES) || status=1; \
	exit $$status

ci:
	mkdir -p $(CI_LOGS)
	$(MAKE) --no-print-directory ci-function > $(CI_LOGS)/function.log 2>&1 & function_pid=$$!; \
	$(MAKE) --no-print-directory ci-flow > $(CI_LOGS)/flow.log 2>&1; flow_status=$$?; \
	wait $$function_pid; function_status=$$?; \
	tail -n 40 $(CI_LOGS)/function.log; tail -n 60 $(CI_LOGS)/flow.log; \
	grep -h "^ci: " $(CI_LOGS)/function.log $(CI_LOGS)/flow.log; \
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

# ----------------------------------------------------------------------------
# Revision B1
# ----------------------------------------------------------------------------
# B1 is made with spare cells on the routed base B1_BASE, in the flow variant
# B1_BASE_b1 (flow/scripts/b1_eco.tcl). Only the changed connections are
# routed, in a scratch session that holds every other wire, so that layers
# below mcon stay those of the base. Its RTL is a copy of rtl/ and tb/ with
# the patches of eco/ applied in order; the arbitration patch awaits the joint
# detector team and is left out with B1_ARBITRATION=0, in the RTL and in the
# ECO alike. b1-synth synthesizes that copy for sign-off's equivalence check.
B1_BASE         ?= p13e
B1_ARBITRATION  ?= 1
B1_CORES        ?= 4
B1_VARIANT       = $(B1_BASE)_b1
B1_SOURCES       = $(ROOT)/build/b1/src
B1_SYNTH_WORK    = $(ROOT)/build/b1eco/flow
B1_SYNTH_VARIANT = b1synth
B1_SYNTH         = $(B1_SYNTH_WORK)/results/sky130hd/smg/$(B1_SYNTH_VARIANT)/1_2_yosys.v
B1_BASE_RESULTS  = $(FLOW_WORK)/results/sky130hd/smg/$(B1_BASE)
B1_RESULTS       = $(FLOW_WORK)/results/sky130hd/smg/$(B1_VARIANT)
B1_PATCHES       = $(if $(filter 0,$(B1_ARBITRATION)),,eco/b1_arbitration.patch) eco/b1_gram_sat.patch \
                   $(if $(wildcard $(ROOT)/eco/b1_bench.patch),eco/b1_bench.patch)

B1_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
          DESIGN_CONFIG=$(ROOT)/flow/config.mk \
          WORK_HOME=$(FLOW_WORK) \
          FLOW_VARIANT=$(B1_VARIANT) \
          NUM_CORES=$(B1_CORES)

.PHONY: b1-sources b1-synth b1 b1-layers

b1-sources:
	rm -rf $(B1_SOURCES)
	mkdir -p $(B1_SOURCES)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(B1_SOURCES)/
	for patch in $(B1_PATCHES); do \
	  echo "b1-sources: applying $$patch"; \
	  patch -p1 -d $(B1_SOURCES) --forward --batch --no-backup-if-mismatch -r - -i $(ROOT)/$$patch || exit 1; \
	done

b1-synth: kit b1-sources
	$(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(B1_SYNTH_WORK) \
	    FLOW_VARIANT=$(B1_SYNTH_VARIANT) NUM_CORES=$(B1_CORES) \
	    VERILOG_FILES="$$(ls $(B1_SOURCES)/rtl/*.sv | sort | tr '\n' ' ')" synth
	test -f $(B1_SYNTH)

# The base's synthesis, placement and SDC are copied along for sign-off and
# the handoff; the netlist is B1's own.
b1: kit b1-synth
	test -f $(B1_BASE_RESULTS)/6_final.odb
	mkdir -p $(B1_RESULTS)
	cd $(B1_BASE_RESULTS) && cp -p 1_synth.odb 1_synth.sdc 3_place.odb 3_place.sdc spare_map.csv $(B1_RESULTS)/
	cp -p $(B1_SYNTH) $(B1_RESULTS)/1_2_yosys.v
	rm -f $(B1_RESULTS)/6_1_fill.odb
	$(B1_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/b1_eco.tcl RUN_LOG_NAME_STEM=6_0_b1 \
	    B1_BASE_RESULTS=$(B1_BASE_RESULTS) B1_ARBITRATION=$(B1_ARBITRATION)
	test -f $(B1_RESULTS)/6_1_fill.odb
	$(B1_ORFS) do-6_report do-gds

# Layers below mcon must match the base exactly (Pamba-SMG Specification,
# section 11.2).
PYTHON_EXE ?= python3
B1_LAYERS_LOG = $(ROOT)/build/b1/layers_$(B1_VARIANT).log

b1-layers:
	mkdir -p $(ROOT)/build/b1
	$(PYTHON_EXE) $(ROOT)/scripts/gds_layer_diff.py --threads $(B1_CORES) \
	    $(B1_BASE_RESULTS)/6_final.gds $(B1_RESULTS)/6_final.gds > $(B1_LAYERS_LOG) 2>&1; \
	status=$$?; cat $(B1_LAYERS_LOG); exit $$status
