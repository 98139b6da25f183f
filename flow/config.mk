# ============================================================================
# config.mk                      io_home_agent settings for the flow
# ============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = io_home_agent
export DESIGN_NICKNAME = io_home_agent

FLOW_RTL ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_FILES = $(FLOW_RTL)
export SDC_FILE      = $(PROJECT_DIR)/constraints/io_home_agent.sdc

TRACKER_ENTRIES ?= 32
export VERILOG_TOP_PARAMS = TRACKER_ENTRIES $(TRACKER_ENTRIES)

# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------

# LVT first, so flops and clock buffers are LVT and SLVT serves repair.
export ASAP7_USE_VT = LVT SLVT

MACRO_NAMES = fakeram_256x64 fakeram7_64x256 fakeregfile_64x64
MACRO_LEFS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# The fake macros have no layout.
export GDS_ALLOW_EMPTY = fake.*

# Synthesis maps at the slow corner, and the back end times both.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT       = $(FLOW_DIR)/synth.tcl
export SYNTH_ARGS         = -noabc

# The stock adder map gives slow carry chains at this clock.
export ADDER_MAP_FILE =

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# Rows stop 2 um short of every macro edge.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
# Cells fill about 37% of the rows. The overflow of run R07 at 0.60 came
# from the trunks' spacing rule, and at 0.45 the wires between the west
# data pins and the east write path cost 140 ps (run R08).
export PLACE_DENSITY         = 0.60
export GPL_TIMING_DRIVEN     = 1

# The detailed placer's improvement pass left a complex cell inside its
# neighbour's padding in run R32a (DPL-0033 after improve_placement), so
# the legalized placement is kept as it is.
export ENABLE_DPO = 0

# Repair keeps 15% under Liberty's 320 ps slew limit and 10% under its
# capacitance limits, so that routed wires stay within them.
export SLEW_MARGIN = 15
export CAP_MARGIN  = 10
export GPL_ROUTABILITY_DRIVEN = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
