# ======================================================================
# unit.mk  Synthesis of one block with the flow's settings
# ======================================================================

include $(dir $(DESIGN_CONFIG))config.mk

export DESIGN_NAME            = $(UNIT_TOP)
export DESIGN_NICKNAME        = $(UNIT_NAME)
export ABC_AREA               = $(UNIT_ABC_AREA)
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/unit_keep.tcl

# Another cell set, for a trial synthesis
ifdef UNIT_DONT_USE
override export DONT_USE_CELLS = $(UNIT_DONT_USE)
endif
