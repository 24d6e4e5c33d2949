# ----------------------------------------------------------------------------
# grt_final_run.tcl  grt_final.tcl on a saved 5_1_grt.odb
# ----------------------------------------------------------------------------
# For a global-route result written before grt_final.tcl was part of
# grt_post.tcl: reads 5_1_grt.odb, sets the routing resources of
# grt_pre.tcl, routes it again and writes 5_1_grt.odb and its guides.
# Run as: make -C $FLOW_HOME ... run RUN_SCRIPT=flow/scripts/grt_final_run.tcl

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]
source $::env(SMG_SCRIPTS)/grt_final.tcl
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
