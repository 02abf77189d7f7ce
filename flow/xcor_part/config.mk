# ------------------------------------------------------------------
# config.mk    Correlator partition flow settings
# ------------------------------------------------------------------

export DESIGN_NAME      = xcor_part
export DESIGN_NICKNAME  = xcor_part

include flow/common.mk

# ==================================================================
# Design
# ==================================================================

export VERILOG_FILES    = $(PART_RTL)
export SDC_FILE         = sdc/xcor_part_func.sdc
export FLOW_SDC         = $(SDC_FILE)

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# The banks have one typical view, used at every corner.
export MACRO_SLOW_LIBS    = $(ADDITIONAL_LIBS)
export MACRO_TYPICAL_LIBS = $(ADDITIONAL_LIBS)
export MACRO_FAST_LIBS    = $(ADDITIONAL_LIBS)

# ==================================================================
# Floorplan
# ==================================================================

# Outline 86.4 x 194.4 um. The routed database at 86.4 x 216 um
# would hold about 8,920 um2 of cells (taps, tree and repair
# included) and banks, 48% of its core. At the planned 54% that is a
# core of about 16,500 um2, so 191.5 um of core at the fixed width.
# The height is rounded up to 194.4 um, a multiple of the M6 strap
# pitch (10.8 um), which is also one of the bank grid (2.16 um) and
# of the rows (0.27 um). The width stays, because the tile's M8
# straps lie over the M6 pin straps. The core keeps two rows clear
# at the north and south edges, so the pins there stay clear of the
# M5 straps.
export DIE_AREA         = 0 0 86.4 194.4
export CORE_AREA        = 0.108 0.54 86.292 193.86

export FOOTPRINT_TCL    = flow/xcor_part/pins.tcl
export MACRO_PLACEMENT_TCL = flow/xcor_part/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL          = flow/xcor_part/pdn.tcl

# ==================================================================
# Placement
# ==================================================================

export POST_GLOBAL_PLACE_TCL = flow/xcor_part/place.tcl
export PLACE_DENSITY    = 0.62

# ==================================================================
# Clock tree and repair
# ==================================================================

export MACRO_CLOCK_PINS = fakeram7_128x64/clk

# Fast-corner hold is repaired to 15 ps. Sign-off read the routed
# block 7 ps under the flow's margin (+12.8 ps at 20, run part-7),
# and flat timing at the tile reads hold inside the block 4 to 6 ps
# worse again. Hold buffers are the platform's delay cells where they
# serve (flow/scripts/cts.tcl): at 20 ps with BUFx2 only, 7,955 of
# them took 3.6% of the core and utilization ended at 54.9% (run
# part-7); at 15 ps the tree step inserted 1,122 HB4xp67, +3.7% of
# design area against +6.8%.
export HOLD_SLACK_MARGIN = 15
export HOLD_DELAY_CELLS = HB*xp67_ASAP7_75t_*

# Post-route hold (make repair-part) from the flow's routed timing,
# as at the tile. At 2 ps, run part-9's sign-off read +3.0 ps at FF
# on the ADC inputs, where the flow's extraction reads about 5 ps
# better than sign-off's, and flat timing reads hold inside the block
# 4 to 6 ps worse than the block alone: 8 ps keeps that margin.
export REPAIR_HOLD_MARGIN = 8

# ==================================================================
# Routing
# ==================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# make signoff builds the partition alone at its head: its detailed
# routes (the flow's and the post-route repair's) take fourteen
# threads. Pinned, so routes repeat exactly.
export ROUTE_THREADS = 14
