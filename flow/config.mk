# ----------------------------------------------------------------------------
# config.mk  ORFS settings of the system-matrix generator
# ----------------------------------------------------------------------------

SMG_ROOT    := $(abspath $(dir $(DESIGN_CONFIG))/..)
export SMG_SCRIPTS := $(SMG_ROOT)/flow/scripts
SRAM_DIR    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
HD_LIB_DIR  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_NAMES  := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM        = sky130hd
export DESIGN_NAME     = smg_top
export DESIGN_NICKNAME = smg

# one module per file, all of rtl/
export VERILOG_FILES   = $(sort $(wildcard $(SMG_ROOT)/rtl/*.sv))
export SMG_FUNC_SDC    = $(SMG_ROOT)/constraints/smg_func.sdc
export SMG_SHIFT_SDC   = $(SMG_ROOT)/constraints/smg_shift.sdc
export SDC_FILE        = $(SMG_ROOT)/flow/smg_flow.sdc

# ----------------------------------------------------------------------------
# Memories and corners
# ----------------------------------------------------------------------------
# The LEFs and Liberty files are run-time copies made by scripts/kit_views.py
# (make kit). The LEFs give each input pin a gate area for antenna repair. The
# Liberty files leave out the 0.04 ns address and mask pin limit, which stops
# repair_design at the slow corner although the pin drivers are fixed cells;
# sign-off reads the kit's own Liberty with the limit.
SMG_KIT ?= $(SMG_ROOT)/build/kit
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SMG_KIT)/lef/$(name).lef)
export ADDITIONAL_GDS  = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(SMG_KIT)/lib/$(name)_TT_1p8V_25C.lib)

# The SRAMs have a typical view only, so it stands in both corners.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(HD_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(HD_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
# Unpacked arrays are mapped to flops before synthesis can join them into
# wide memory words, and equal flops are kept apart, so that the rtl check
# pairs every register with the RTL.
export SYNTH_CANONICALIZE_TCL  = $(SMG_SCRIPTS)/synth_named.tcl
export SYNTH_MINIMUM_KEEP_SIZE = 1000
# ORFS's area script maps for delay as well. The speed script times every
# cone of a module against one critical delay and rebuilds the adders that
# have slack at the typical corner as maj3 ripples, which are 2.6 times
# slower at ss (run P5: twelve maj3 cells, -1.53 ns in the multiplier).
export ABC_AREA                = 1
# The configuration tables are flops by design and exceed the stock memory check.
export SYNTH_MEMORY_MAX_BITS   = 16384
# Booth multipliers with Kogge-Stone carry chains. The stock array multiplier
# put the Gram product registers 9 ns past the core period after placement.
export SYNTH_OPERATIONS_ARGS   = -booth -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
# No full-adder cells: the platform's map turned every carry chain back into a
# ripple of fa_1 and ha_1 cells (run P2: a 16-bit counter took 11.7 ns at ss).
export ADDER_MAP_FILE          =

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline was fixed at RTL freeze at the one that 46% utilization and a
# 1.4 to 1 core gave run P13 (Pamba-SMG Specification, section 8.1). It is
# given by its coordinates, so that it no longer grows with the synthesized
# area (run P15, sized by utilization: 6,502,100 um2 against the 6,480,000
# goal).
SMG_UTILIZATION ?= 46
# 1.4 wide to 1 high, and ORFS takes height over width
export CORE_ASPECT_RATIO  = 0.7143
export DIE_AREA           = 0 0 3007.785 2154.175
export CORE_AREA          = 10.12 10.88 2997.36 2143.36
export KEEPOUT_SIZE       = 200

export PRE_FLOORPLAN_TCL  = $(SMG_SCRIPTS)/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(SMG_SCRIPTS)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(SMG_SCRIPTS)/macro_place.tcl
export MACRO_HALO         = 5
export TAPCELL_TCL        = $(SMG_SCRIPTS)/tapcell.tcl
export PDN_TCL            = $(SMG_SCRIPTS)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The floorplan's repair of the ABC buffer tree takes longer than placing
# the design; timing is repaired after placement and after the clock tree.
export REMOVE_ABC_BUFFERS   = 1
export PRE_IO_PLACEMENT_TCL = $(SMG_SCRIPTS)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(SMG_SCRIPTS)/global_place_post.tcl
export SCAN_CHAINS          = 8
# The cells fill a sixth of the room between the macros. A lower density
# spreads them for met1 to met4 routing. The placer's routability loop is
# left out: in run P7 it halved the global-routing overflow around the
# register file without removing it, and left setup at placement at -1.43 ns
# against -0.18 ns without it (run P6).
export PLACE_DENSITY          = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL   = $(SMG_SCRIPTS)/global_place_pre.tcl
export PRE_DETAIL_PLACE_TCL   = $(SMG_SCRIPTS)/padding.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Timing is repaired in the post hook, after the SDC is read again with the
# tree built, so that port budgets follow the clock arrival.
export SMG_FLOW_SDC           = $(SMG_ROOT)/flow/smg_flow.sdc
export PRE_CTS_TCL            = $(SMG_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(SMG_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# 1 moves each macro clock pin over 0.15 ns from its aim to the net that
# fits best after the last leaf balance (trial P21e); off until a run has
# taken it through routing.
export SMG_SRAM_REAIM        ?= 0

# ----------------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------------
# The extracted parasitics of run P13 took 0.43 ns of hold and 0.49 ns of
# setup that the flow's estimates had shown met with a hold margin of
# 0.1 ns, and sign-off found 699 slew misses at ss where global-route repair
# had seen and cleared 149. Every repair therefore aims past the limits.
export SETUP_SLACK_MARGIN     = 0.1
export HOLD_SLACK_MARGIN      = 0.15
export SLEW_MARGIN            = 30
export CAP_MARGIN             = 30

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER            = met1
export MAX_ROUTING_LAYER            = met4
# The repair on global-route parasitics runs in the post hook, before the
# antenna diodes and without the slew and capacitance margins (see
# flow/scripts/grt_post.tcl), so the stock one is left out.
export SKIP_INCREMENTAL_REPAIR      = 1
export PRE_GLOBAL_ROUTE_TCL         = $(SMG_SCRIPTS)/grt_pre.tcl
# A few tracks of overflow are left to the detailed router rather than
# stopping the run, since each global route costs 20 minutes. Run P21 left
# 312 edges of one or two tracks with the adjustments of grt_pre.tcl. With
# met1 at 0.35 it left none, but long nets then ran on met1 and setup before
# repair read -18.8 ns. A run that routes with overflow is recorded so.
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export POST_GLOBAL_ROUTE_TCL        = $(SMG_SCRIPTS)/grt_post.tcl
# Antennas are repaired in the post hook with a ratio margin, in place of the
# stock repair without one.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
