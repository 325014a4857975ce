# ======================================================================
# route.mk  Routing and final report settings of the trainer block
# ======================================================================

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export FASTROUTE_TCL         = $(FLOW_SCRIPTS)/fastroute.tcl
export PRE_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/upper_metal_rc.tcl
