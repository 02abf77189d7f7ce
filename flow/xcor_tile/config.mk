# ------------------------------------------------------------------
# config.mk    Correlator tile flow settings
# ------------------------------------------------------------------

export DESIGN_NAME      = xcor_tile
export DESIGN_NICKNAME  = xcor_tile

include flow/common.mk

# ==================================================================
# Design
# ==================================================================

export VERILOG_FILES    = $(TILE_RTL)
export SDC_FILE         = sdc/xcor_tile_func.sdc
export FLOW_SDC         = $(SDC_FILE)

# The partition enters as its abstract from the partition build. The
# dump register files have one typical view, used at every corner.
export PART_VIEWS       = $(PART_BUILD)/results/asap7/xcor_part/base
REGFILE_LIB             = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# CI synthesizes the tile before any partition view exists. With
# PART_BLACKBOX = 1 the partition is a black box from its RTL ports,
# which serves synthesis and the early sign-off and nothing after.
ifeq ($(PART_BLACKBOX),1)
export SYNTH_BLACKBOXES = xcor_part
PART_LIBS               =
else
PART_LIBS               = $(PART_VIEWS)/xcor_part_slow.lib
endif

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PART_VIEWS)/xcor_part.lef
# The design's file list carries the partition's RTL too, and its
# bank wrapper compiles only with the bank's view at hand. The tile
# itself uses the partition's view.
export ADDITIONAL_LIBS  = $(REGFILE_LIB) $(PART_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export MACRO_SLOW_LIBS    = $(REGFILE_LIB) $(PART_VIEWS)/xcor_part_slow.lib
export MACRO_TYPICAL_LIBS = $(REGFILE_LIB) $(PART_VIEWS)/xcor_part_typical.lib
export MACRO_FAST_LIBS    = $(REGFILE_LIB) $(PART_VIEWS)/xcor_part_fast.lib
export ADDITIONAL_GDS   = $(PART_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY  = fake.*

# ==================================================================
# Floorplan
# ==================================================================

# Outline 389.664 x 278.37 um (1.4:1). Across: four 86.4 um
# partitions, three 10.08 um channels and two 6.912 um margins (the
# planned 7 um on the M5 track grid), 389.664 um. Up: the width over
# 1.4, 278.33 um, rounded to whole rows, 278.37 um. That leaves 4.86
# um below the partitions, 194.4 um of partition and a 79.11 um band
# above them. As in the partition, two rows stay clear at the north
# and south edges for the pins there.
export DIE_AREA         = 0 0 389.664 278.37
export CORE_AREA        = 0.108 0.54 389.556 277.83

export FOOTPRINT_TCL    = flow/xcor_tile/pins.tcl
export POST_FLOORPLAN_TCL = flow/xcor_tile/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/xcor_tile/macros.tcl
export POST_MACRO_PLACE_TCL = flow/xcor_tile/channels.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL          = flow/xcor_tile/pdn.tcl

# ==================================================================
# Placement
# ==================================================================

export POST_GLOBAL_PLACE_TCL = flow/xcor_tile/place.tcl
export PLACE_DENSITY    = 0.62

# Nets of more than 32 loads are split by the flow's buffering
# (sdc/xcor_tile_func.sdc, flow-only). In run tile-8 a scan-enable
# net of about 110 pins passed the slew margin on the estimates and
# missed the limit by 16% after detailed routing.
export FLOW_MAX_FANOUT  = 32

# ==================================================================
# Clock tree
# ==================================================================

export MACRO_CLOCK_PINS = fakeregfile_128x64/wclk fakeregfile_128x64/rclk

# Flip-flops over 45 um from their leaf buffer get a leaf of their
# own (flow/scripts/cts.tcl). In run tile-4 the register tree's
# leaves held their flops within 27 um but for five corner-turn
# station flops 64 to 69 um away, which missed the clock slew limit.
export CTS_LEAF_REACH   = 45

# Fast-corner hold is repaired to 15 ps with the platform's delay
# cells, as in the partition. At 10 ps with BUFx2 (run tile-4) the
# tile's own sign-off read +2.0 ps and flat timing -0.2 ps at FF on a
# port into u_part3; the partition's own margin is now 5 ps smaller,
# so its inputs ask that much more of the tile. At 20 ps with BUFx2
# alone the tree step ran out of buffers (RSZ-0060).
export HOLD_SLACK_MARGIN = 15

# Hold into the partitions is repaired to their hold budgets: the
# partition's own slack at each input (written by make abstract-part)
# is added to the view's requirement at its pin
# (sdc/xcor_tile_func.sdc, flow-only). Run flat-9 found three inputs
# 0.5 to 4.5 ps short of their 15 ps budget with the views alone.
ifneq ($(PART_BLACKBOX),1)
export FLOW_PART_HOLD_SLACK = $(PART_VIEWS)/xcor_part_hold_slack.tcl
endif
export HOLD_DELAY_CELLS = HB*xp67_ASAP7_75t_*

# Port delays allow for sign-off taking another reference register
# than the flow at each corner (sdc/xcor_tile_func.sdc, flow-only; the
# flow scripts now read the constraints after the parasitics, as
# sign-off does). Run tile-9's repair read hold from dump_strobe as
# met at +4.1 ps, where sign-off at FF read -7.76 ps.
export FLOW_PORT_REFERENCE = flow/scripts/port_reference.tcl

# Slew is repaired with 30% to spare. At 20% eleven drivers of long
# band nets ended over the 0.32 ns limit after routing (run tile-4,
# up to 0.323 ns after the threshold swap, a BUFx2 driving 195 um to
# u_part3), 26% over what the placement estimate had allowed.
export SLEW_MARGIN      = 30

# Post-route hold (make repair-tile, part of make signoff). The tree
# step repairs hold on placement estimates. After routing, the flow's
# extraction and sign-off read the same paths within 0.3 ps (run
# tile-5: -3.98 and -4.0 ps into u_dump_ram2's write data), so the
# repair takes its endpoints from the flow's routed timing at 2 ps.
export REPAIR_HOLD_MARGIN = 2

# The tile's hold is repaired by threshold swap first
# (flow/scripts/repair.tcl), so that a few endpoints need no router:
# a detailed route after an inserted buffer goes over the whole tile,
# and in run tile-13 it left 199 spacing violations between the clock
# nets' non-default wires and the rails. Buffers follow only where
# the swaps fall short.
export REPAIR_HOLD_SWAP = 1

# Two corner-turn station-1 registers capture earlier: flat timing
# across runs tile-13 and part-15 read hold from the partitions'
# ct_out at -2.0 ps (FF) into u_corner_turn/station1_p1_s3[6] and at
# -1.3 ps (FF) and -0.3 ps (SS) into station1_p3_s2[5], where the
# tile's own timing against the partition views read +13.8 and
# +9.2 ps: the views' earliest clock-to-ct_out arcs are 15 to 17 ps
# later than the flat paths. Each register has no tile cell that can
# be slowed, so the leaf buffers that clock them take the SLVT flavour
# (3.8 and 4.2 ps earlier at FF); the leaf of station1_p3_s2[5] also
# clocks u_int_timing/dump_req[3], whose setup slack at SS falls from
# +51.7 to +41.0 ps.
export REPAIR_CLOCK_EARLIER = clkbuf_leaf_16_clk_regs clkbuf_leaf_9_clk_regs

# ==================================================================
# Routing
# ==================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The tile's detailed route goes beside the late ECO's four-thread
# run in make signoff, so it takes ten threads. Pinned, so routes
# repeat exactly.
export ROUTE_THREADS = 10
