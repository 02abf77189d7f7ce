# ------------------------------------------------------------------
# config.mk    Correlator tile flow settings, 1.2 GHz grade
# ------------------------------------------------------------------

# The grade builds the released tile's floorplan, pins and flow
# settings around the grade's partition; only what differs from
# release 1.0 is set here.

include flow/xcor_tile/config.mk

# ==================================================================
# Design
# ==================================================================

export SDC_FILE         = sdc/xcor_tile_1200_func.sdc
export FLOW_SDC         = $(SDC_FILE)

# ==================================================================
# Floorplan
# ==================================================================

# The grid is strengthened on the same layers and feed points
# (flow/xcor_tile_1200/pdn.tcl).
export PDN_TCL          = flow/xcor_tile_1200/pdn.tcl

# ==================================================================
# Post-route repair
# ==================================================================

# The clock buffers that release 1.0's tile takes to a faster flavour
# are named for its own tree; the grade's tree has its own.
export REPAIR_CLOCK_EARLIER =
