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
# The platform's bar on the small xp and x1p drives is lifted. They took
# 1,158 um2 more off the placed cells of run 09b (specification, Size).
override export DONT_USE_CELLS = SDF* ICG* DFFHQx4*

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
export SYNTH_HIERARCHICAL = 0

# No FSM recoding, so that every register keeps its RTL name and encoding
# for the register correspondence with the RTL (the lane selects were
# recoded one-hot).
export SYNTH_ARGS         = -noabc -nofsm
export ADDER_MAP_FILE     =
# The area script maps the flat design against its own longest path, so
# units far from the solver's paths get area recovery.
export ABC_AREA           = 1

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# The core keeps 1.5:1, long north to south, and is sized so that the
# final cells and taps sit inside 51% to 55% by both counts of
# scripts/outline.tcl. regions.tcl derives the regions and pin runs from
# the core, so any size of whole sites and an even number of rows may be
# set here. Release 1.1 (run 08) had 11,860 um2 of cells and taps in a
# 127.44 x 191.16 um core. Run 09b placed the area-mapped netlist with
# the xp cells at 9,427 um2, and run 09a's tree stage added 675 um2 to
# its placement, so about 10,100 um2 are expected, with the 1,379 um2 of
# macros. This core (2,193 sites by 658 rows, 21,039 um2) puts them at
# 51.4% (own count) and 54.6% (sign-off count), and takes 10,027 to
# 10,192 um2 of cells and taps inside both limits.
CORE_WIDTH                 ?= 118.422
CORE_HEIGHT                ?= 177.66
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
