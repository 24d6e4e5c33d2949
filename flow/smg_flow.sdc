# ----------------------------------------------------------------------------
# smg_flow.sdc  Implementation constraints: functional mode, scan enable free
# ----------------------------------------------------------------------------

source $::env(SMG_FUNC_SDC)

# The flow leaves scan_en free, so that repair buffers the scan enable tree
# and fixes hold on the shift paths, which the functional clocks then time.
unset_case_analysis [get_ports scan_en]
