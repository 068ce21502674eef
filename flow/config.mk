# ==============================================================
# config.mk  ORFS settings of cpr_top on IHP SG13G2
# ==============================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR     := $(PROJECT_ROOT)/flow
SRAM_NAME    := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_VIEWS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ==============================================================
# Design
# ==============================================================

export DESIGN_NAME   = cpr_top
export PLATFORM      = ihp-sg13g2
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE      = $(FLOW_DIR)/cpr_top.sdc

# ==============================================================
# Libraries and corners
# ==============================================================

# SRAM views come from the kit, whose slow Liberty gives the pins their
# real 64 fF capacitance limit.
export ADDITIONAL_LEFS      = $(SRAM_VIEWS)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS       = $(SRAM_VIEWS)/gds/$(SRAM_NAME).gds
export ADDITIONAL_TYP_LIBS  = $(SRAM_VIEWS)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export CORNERS              = slow fast

# ==============================================================
# Synthesis
# ==============================================================

# On one RTL snapshot taken through placement, the ABC area script (which
# maps for delay on this kit) reached WNS -1.13 ns with 54,187 logic cells.
# The speed script reached -2.20 ns with 49,587 cells and 4.5% more area.
# Removing the ABC buffers at the floorplan reached -1.13 ns, against
# -2.39 ns when they were kept and repaired. Cell counts leave them out.
export SYNTH_SCRIPT           = $(FLOW_DIR)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 8510
export ABC_AREA               ?= 1
export REMOVE_ABC_BUFFERS     ?= 1
export SYNTH_ARGS             ?=

# ==============================================================
# Floorplan
# ==============================================================

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# Outline. The core is frozen (x0 y0 x1 y1 in um) at the outline that
# FP_UTILIZATION and FP_ASPECT gave for the netlist of run r05. Emptied,
# the outline is computed again from the netlist.
export FP_UTILIZATION = 0.53
export FP_ASPECT      = 1.4
export FP_MARGIN      = 10.0
export FP_CORE_AREA   ?= 10.080 11.340 1836.480 1315.440

# Macro keep-outs in um. The pin edge gets the wider halo for the 348
# Metal2 pins of each SRAM. The back-to-back middle rows stand FP_BACK_GAP
# apart, because both of those edges carry Metal2 shapes within 0.03 um of
# the boundary. FP_NORTH_SHARE is the part of the free height that goes to
# the north channel.
export FP_HALO_PIN    = 20.0
export FP_HALO_EDGE   = 10.0
export FP_BACK_GAP    = 10.0
export FP_NORTH_SHARE = 0.40

# Four carriers: macro rows against the north and south edges (edges), or
# back to back in the middle (middle), which failed global routing in r03.
export FP_FOUR_ROWS   ?= edges

# ==============================================================
# Scan
# ==============================================================

export SCAN_CORE_CHAINS              = 7
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# ==============================================================
# Placement
# ==============================================================

export PRE_IO_PLACEMENT_TCL   = $(FLOW_DIR)/pins.tcl
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/capture_place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_connect.tcl
export PLACE_DENSITY          ?= 0.60
export GPL_TIMING_DRIVEN      ?= 1
export GPL_ROUTABILITY_DRIVEN ?= 1
export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5

# ==============================================================
# Clock tree
# ==============================================================

# The fanout limit of 8 binds the tree. The trunk from the southwest pin
# to a hub that drives the carrier, shared and register-file gates, and
# the branches from those gates to the inner gates and SRAM clock pins,
# are built by clock_trunk.tcl. The tree builder then builds only the
# nets below the inner gates, which it would otherwise centre on their
# own registers, doubling the wire back towards the die centre.
export PRE_CTS_TCL       = $(FLOW_DIR)/clock_trunk.tcl
export CTS_CLUSTER_SIZE  ?= 8
export CTS_BUF_DISTANCE  ?= 500
export HOLD_SLACK_MARGIN ?= 0.05

# Port budgets count from the mean clock arrival, so the constraints are
# read again once the tree exists, and timing is repaired after that in
# post_cts.tcl rather than by the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export CPR_SDC_FILE           = $(FLOW_DIR)/cpr_top.sdc

# Sign-off's slow corner takes the maximum RC. In run r06 the long nets
# that the flow had left at +0.25 ns read -0.28 ns there, so the repair
# after the tree and after global routing keeps a setup margin.
export SETUP_SLACK_MARGIN ?= 0.30

# ==============================================================
# Routing and finish
# ==============================================================

# Global-route capacity left free per layer (fastroute.tcl).
export GRT_ADJUST_METAL2 ?= 0.30
export GRT_ADJUST_METAL3 ?= 0.30
export GRT_ADJUST_UPPER  ?= 0.30

# Decap cells next to some cells break Metal1 spacing (M1.b) in the
# kit's rule deck, so only plain fillers are used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
