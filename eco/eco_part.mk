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

ORFS_ECO = $(ORFS_PART) WORK_HOME=$(ECO_PART_BUILD) PART_RTL="$(ECO_PART_RTL)"

.PHONY: eco-part eco-synth-part eco-layout-part

eco-part:
	$(MAKE) eco-synth-part
	$(MAKE) eco-layout-part

# ==================================================================
# Synthesis
# ==================================================================

eco-synth-part: eco-sources
	rm -rf $(ECO_SYNTH_BUILD)
	$(ORFS_PART) WORK_HOME=$(ECO_SYNTH_BUILD) PART_RTL="$(ECO_PART_RTL)" $(ECO_SYNTH_NETLIST)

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
	$(MAKE) abstract-part PART_BUILD=$(ECO_PART_BUILD) PART_RTL="$(ECO_PART_RTL)"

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

# The ECO keeps the released tile's database: make eco-tile copies it
# and streams only the GDS again. Sign-off's [frozen] check stops on a
# start that is the final layout itself, so this compare stands in:
# each copied file must equal the released tile's byte for byte.
# ECO_TILE_BUILD names another ECO tile build, for example a damaged
# copy to see the compare fail.
ECO_TILE_KEPT = 1_2_yosys.v 6_1_fill.odb 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef

.PHONY: check-eco-tile-kept

check-eco-tile-kept:
	@status=0; \
	for file in $(ECO_TILE_KEPT); do \
	    if [ ! -f $(TILE_RESULTS)/$$file ] || [ ! -f $(ECO_TILE_RESULTS)/$$file ]; then \
	        echo "$$file  fail  missing"; status=1; \
	    elif cmp -s $(TILE_RESULTS)/$$file $(ECO_TILE_RESULTS)/$$file; then \
	        echo "$$file  pass  equal to the released tile's"; \
	    else \
	        echo "$$file  fail  differs from the released tile's"; status=1; \
	    fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS  eco_tile_kept: $(words $(ECO_TILE_KEPT)) files"; \
	else echo "FAIL  eco_tile_kept"; fi; \
	exit $$status
