# ------------------------------------------------------------------
# eco_part.mk    Flag window ECO on the routed partition
# ------------------------------------------------------------------

# The start database comes from ECO_START_BUILD (for example
# ECO_START_BUILD=build/xcor_part9), and each start gets its own build.
ECO_START_BUILD ?= build/xcor_part
ECO_PART_BUILD  ?= build/eco/$(notdir $(ECO_START_BUILD))
ECO_SYNTH_BUILD ?= build/eco/xcor_part_synth

ECO_PART_RTL      = $(call DESIGN_FILES,designs/xcor_part_eco.json)
ECO_SYNTH_NETLIST = $(ECO_SYNTH_BUILD)/results/asap7/xcor_part/base/1_2_yosys.v
ECO_START_RESULTS = $(ECO_START_BUILD)/results/asap7/xcor_part/base
ECO_PART_RESULTS  = $(ECO_PART_BUILD)/results/asap7/xcor_part/base

# The ECO runs beside the tile's detailed route in make signoff, so it
# takes ECO_CORES threads (flow/flow.mk), its views too.
ORFS_ECO = $(ORFS_PART) NUM_CORES=$(ECO_CORES) WORK_HOME=$(ECO_PART_BUILD) PART_RTL="$(ECO_PART_RTL)"

.PHONY: eco-part eco-synth-part eco-layout-part

eco-part:
	$(MAKE) eco-synth-part
	$(MAKE) eco-layout-part

# ==================================================================
# Synthesis
# ==================================================================

eco-synth-part: eco-sources
	rm -rf $(ECO_SYNTH_BUILD)
	$(ORFS_PART) NUM_CORES=$(ECO_CORES) WORK_HOME=$(ECO_SYNTH_BUILD) PART_RTL="$(ECO_PART_RTL)" $(ECO_SYNTH_NETLIST)

# ==================================================================
# Layout
# ==================================================================

# The start database and its parasitics are copied as eco_start.*,
# and the signed-off build is only read.
eco-layout-part:
	rm -rf $(ECO_PART_BUILD)
	mkdir -p $(ECO_PART_RESULTS)
	cp $(ECO_START_RESULTS)/6_final.odb $(ECO_PART_RESULTS)/eco_start.odb
	cp $(ECO_START_RESULTS)/6_final.spef $(ECO_PART_RESULTS)/eco_start.spef
	cp $(ECO_START_RESULTS)/6_final.sdc $(ECO_START_RESULTS)/6_1_fill.sdc $(ECO_PART_RESULTS)/
	python3 flow/scripts/eco_netlist.py $(ECO_SYNTH_NETLIST) xcor_part $(ECO_PART_RESULTS)/eco_netlist.tcl \
	    --start $(ECO_START_RESULTS)/1_2_yosys.v
	$(ORFS_ECO) run RUN_SCRIPT=flow/scripts/eco_part.tcl RUN_LOG_NAME_STEM=eco_part \
	    ECO_NETLIST=$(ECO_PART_RESULTS)/eco_netlist.tcl
	$(ORFS_ECO) do-gds
	$(MAKE) abstract-part PART_BUILD=$(ECO_PART_BUILD) PART_RTL="$(ECO_PART_RTL)" PART_CORES=$(ECO_CORES)

# ==================================================================
# Tile
# ==================================================================

# The tile keeps its routed database: the database, netlist, DEF and
# parasitics are copied, and only the GDS is streamed again, with the
# ECO partition's layout inside.
ECO_TILE_BUILD   ?= build/eco/xcor_tile
ECO_TILE_RESULTS  = $(ECO_TILE_BUILD)/results/asap7/xcor_tile/base

.PHONY: eco-tile

eco-tile:
	rm -rf $(ECO_TILE_BUILD)
	mkdir -p $(ECO_TILE_RESULTS) $(ECO_TILE_BUILD)/logs/asap7/xcor_tile/base \
	    $(ECO_TILE_BUILD)/reports/asap7/xcor_tile/base
	cp $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/6_1_fill.odb $(TILE_RESULTS)/6_1_fill.sdc \
	    $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.v \
	    $(TILE_RESULTS)/6_final.sdc $(TILE_RESULTS)/6_final.spef $(ECO_TILE_RESULTS)/
	$(ORFS_TILE) WORK_HOME=$(ECO_TILE_BUILD) PART_BUILD=$(ECO_PART_BUILD) do-gds
