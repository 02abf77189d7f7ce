# ------------------------------------------------------------------
# common.mk    Flow settings shared by both levels
# ------------------------------------------------------------------

export PLATFORM         = asap7
export FLOW_DIR         = flow

# ==================================================================
# Libraries and corners
# ==================================================================

# LVT comes first, so it gives the flops and clock buffers. RVT holds
# the ICG and the port driver that the constraints name, and SLVT
# serves the critical paths.
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_TYPICAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS)

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/setup.tcl

# ==================================================================
# Synthesis
# ==================================================================

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE         :=
export SYNTH_REPEATABLE_BUILD  = 1

# ==================================================================
# Floorplan and placement
# ==================================================================

export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scripts/scan_swap.tcl

# ==================================================================
# Clock tree and repair
# ==================================================================

export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/cts.tcl
export HOLD_SLACK_MARGIN      = 10

# Slew and load are repaired with 20% to spare. Without it a 100-load
# net of the partition's bank controller passed on the estimates and
# reached 0.41 ns after detailed routing, against the library's 0.32.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# The flow times scan shift at the functional period, so the test
# controls stay free in the constraints it reads.
export FLOW_SCAN_FREE   = 1

# ==================================================================
# Routing and fill
# ==================================================================

# Decap fills a third of the free rows before detailed routing and
# plain fill cells the rest after it (FILL_CELLS, set in flow.mk).
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/decap.tcl
# Detailed routing is most of a run and the one step that scales with
# threads. Eight unless a level's config.mk pins another figure.
# Pinned, so routes repeat exactly.
export ROUTE_THREADS    = 8
export DECAP_CELLS      = DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L \
                          DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
export DECAP_SHARE      = 0.33
