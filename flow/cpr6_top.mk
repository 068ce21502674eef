# ==============================================================
# cpr6_top.mk  ORFS settings of cpr6_top on IHP SG13G2
# ==============================================================

# Every setting and script of cpr_top serves, apart from those below.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ==============================================================
# Design
# ==============================================================

export DESIGN_NAME   = cpr6_top
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))

# ==============================================================
# Floorplan
# ==============================================================

# Outline frozen with the RTL at commit 88f2e90 (x0 y0 x1 y1 of the core
# in um), as FP_UTILIZATION and FP_ASPECT gave it for that RTL's netlist
# in run d02. Emptied, the outline is computed again from the netlist.
export FP_CORE_AREA = 10.080 11.340 2159.520 1546.020

# Six carriers: three rows against the edges and in the middle (edges,
# arrangement A), or a north row and two middle rows back to back
# (middle, arrangement B).
export FP_SIX_ROWS    ?= edges
export FP_NORTH_SHARE = 0.55

# The plain macro edges keep 20 um, because global routing of run d01a
# overflowed at the corner where the east middle macro's pin edge meets
# the spine with the 10 um of cpr_top.
export FP_HALO_EDGE = 20.0

# ==============================================================
# Scan
# ==============================================================

export SCAN_CORE_CHAINS = 9

# ==============================================================
# Clock tree
# ==============================================================

# Inner gates over 64 registers need one more leaf level than the rest,
# so they hang directly on buffers beside their top gate.
export CLOCK_EXPRESS_SINKS = 64

# Tree buffers and gates keep out of the macros, on the side of most of
# their loads, because a clock net across the middle row detours around
# it in routing.
export CLOCK_AVOID_MACROS = 1

# Macro obstructions cover Metal1 to Metal4, so no vertical wire crosses
# the middle row. Gates whose registers lie on both sides get a clone for
# the smaller side, and groups of branch loads never span the row.
export CLOCK_SPLIT_SIDES = 1
export CLOCK_GATE_DRIVER = 1

# The tree's inner nets route on Metal4 and Metal5 (0.2 to 0.3 ns/mm
# repeated, against 0.49 with the kit's clock wire), with a repeater
# every 800 um that keeps the clock slew under 150 ps at typical. The
# placement estimates of clock nets take the same layers.
export CLOCK_ROUTING_LAYERS  = Metal4-Metal5
export CLOCK_WIRE_LAYERS     = Metal4 Metal5
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl
export CLOCK_TRUNK_SPAN      = 800
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 500 \
	-sink_clustering_size 8 -obstruction_aware

# ==============================================================
# ECO
# ==============================================================

# Drivers over their slew limit are sized up, enables of cloned gates get
# a buffer beside their driver, and the setup repair only resizes, since
# its buffering stopped on a routed net.
export ECO_CLONE_ENABLES = sg13g2_buf_4
export ECO_SLEW_ROUNDS   = 3
export ECO_SLEW_BUFFER   = sg13g2_buf_4
export ECO_SETUP_ARGS    = -skip_buffering
# Single-size cells and flops on failing paths that drive more than
# 60 fF get a buffer (run d04: an xnor2_1 into 118 fF, two derotator
# flops into 207 and 240 fF). SRAM clock paths may lose any buffer that
# drives the pin alone (run d04: carrier 1's pin 0.13 ns late, with no
# delay buffer of its own).
export ECO_SETUP_LOAD        = 60
export SRAM_TRIM_ANY_BUFFER  = 1
