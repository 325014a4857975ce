# ======================================================================
# clock.mk  Clock tree settings of the trainer block
# ======================================================================

# SLVT buffers in clusters of up to 30 registers held the SS insertion
# near 300 ps, against 350 ps with LVT buffers in clusters of 20. The
# worst clock pin slew of run 08 (57.8 ps at TT against 60) sat on
# leaves of ten lane select registers spread across 50 um, so a leaf
# spans 35 um at most.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/clock_prepare.tcl
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 35 \
                                -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL \
                                -repair_clock_nets -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl

# Repair margins of the tree and global route stages, in ps, from the
# slack that extraction took from run 05's estimates near the margin
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 15

# The project's own scripts measure the clock and timing figures, and the
# stock metrics took five minutes a stage at this size.
export SKIP_REPORT_METRICS    = 1
