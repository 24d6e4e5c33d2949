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

.PHONY: synth floorplan place check-floorplan clean-flow

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

check-floorplan: place
	openroad -python -exit $(ROOT)/scripts/check_floorplan.py \
	    --results $(FLOW_RESULTS) --config $(ROOT)/flow/config.mk

clean-flow:
	rm -rf $(FLOW_WORK)/results/sky130hd/smg/$(FLOW_VARIANT) \
	       $(FLOW_WORK)/logs/sky130hd/smg/$(FLOW_VARIANT) \
	       $(FLOW_WORK)/reports/sky130hd/smg/$(FLOW_VARIANT) \
	       $(FLOW_WORK)/objects/sky130hd/smg/$(FLOW_VARIANT)
