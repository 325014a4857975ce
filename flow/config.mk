# ======================================================================
# config.mk  Flow settings of the trainer block
# ======================================================================

export PROJECT_ROOT    := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_SCRIPTS    := $(PROJECT_ROOT)/flow

export PLATFORM         = asap7
export DESIGN_NAME      = vnle_trainer
export DESIGN_NICKNAME  = vnle_trainer

# ----------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------
RTL_FILES              ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))

export VERILOG_FILES      = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/func.sdc

# ORFS unsets SDC_FILE after synthesis, so the later hooks read it under this name.
export FLOW_SDC           = $(SDC_FILE)

# The flow times func with scan_en and test_mode free, so that shift paths get hold repair.
export SDC_SCAN_FREE      = 1

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
MACRO_NAMES             = fakeregfile_128x64 fakeregfile_32x46
MACRO_LIBS              = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export ADDITIONAL_LEFS  = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS  = $(MACRO_LIBS)

# The regfile macros ship no layout.
export GDS_ALLOW_EMPTY  = fake.*

# ----------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The platform assigns DONT_USE_CELLS after this file, hence override.
# DFFHQx4 has no scan twin, so flops stay DFFHQN and are swapped for SDFH.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
export SYNTH_HIERARCHICAL = 0

# No FSM recoding, so that every register keeps its RTL name and encoding
# for the register correspondence with the RTL (the lane selects were
# recoded one-hot).
export SYNTH_ARGS         = -noabc -nofsm
export ADDER_MAP_FILE     =
export ABC_AREA           = 0

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# The planned core was 106 um by 159 um. The first full placement held
# 13,160 um2 at 78%, and the pipelined solver's placement 12,415 um2, so
# the core keeps 1.5:1 and grows to put the placed design near 52%, with
# the clock tree and repair still to come. regions.tcl derives the regions
# and pin runs from the core, so any size of whole sites and an even number
# of rows may be set here.
# Run 07 finished with 11,867 um2 of cells and taps and 1,379 um2 of
# macros in a 125.98 x 189 um core: 52.9% by the own count and 55.6% by
# the sign-off count, against 51% to 55% for both. This core (2,360 sites
# by 708 rows, 24,361 um2) puts those areas at 51.6% and 54.4%, the same
# distance inside each limit; its die of 25,054 um2 stays inside the
# 25,200 um2 goal.
CORE_WIDTH                 ?= 127.44
CORE_HEIGHT                ?= 191.16
CORE_MARGIN                 = 1.08
CORE_EDGES                  = $(shell awk 'BEGIN { printf "%.3f %.3f", $(CORE_MARGIN) + $(CORE_WIDTH), $(CORE_MARGIN) + $(CORE_HEIGHT) }')
DIE_EDGES                   = $(shell awk 'BEGIN { printf "%.3f %.3f", 2 * $(CORE_MARGIN) + $(CORE_WIDTH), 2 * $(CORE_MARGIN) + $(CORE_HEIGHT) }')

export CORE_AREA           = $(CORE_MARGIN) $(CORE_MARGIN) $(CORE_EDGES)
export DIE_AREA            = 0 0 $(DIE_EDGES)
export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/check_supply.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/connect_supply.tcl

# Chains per clock domain, numbered in this order from scan_in[0]
export SCAN_CHAINS            = clk_rx 6 clk_sol 17 clk_reg 1
export SCAN_CHAIN_MAX         = 500

# ----------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------
# Clock tree and routing settings live in files of their own, so that a
# change there reruns only the stages that read them.
include $(FLOW_SCRIPTS)/clock.mk
include $(FLOW_SCRIPTS)/route.mk
