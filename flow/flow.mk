# ------------------------------------------------------------------
# flow.mk    Physical design targets on OpenROAD-flow-scripts
# ------------------------------------------------------------------

FLOW_HOME  ?= /opt/orfs/flow

# Threads are pinned for every run, whatever the shell says, so that
# runs repeat exactly. make signoff builds the partition alone at its
# head, so the partition takes fourteen of the fifteen cores; the tile
# is built beside the partition's sign-off (six jobs) and the late
# ECO, so it takes eight, and the ECO four. Detailed routing takes
# ROUTE_THREADS from each level's config.mk. Other runs take four.
override NUM_CORES = 4
PART_CORES = 14
TILE_CORES = 8
ECO_CORES  = 4

# DFFHQx4 has no scan twin, so it is kept out of synthesis. The
# platform assigns this list itself, hence the command line. Its fill
# list carries decap, which is placed before routing instead. Fill
# needs cells of every Vt in use (DPL-0050).
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_FILL     = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

DESIGN_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

PART_RTL    ?= $(call DESIGN_FILES,designs/xcor_part.json)
PART_BUILD  ?= build/xcor_part
PART_CONFIG ?= flow/xcor_part/config.mk
TILE_RTL    ?= $(call DESIGN_FILES,designs/xcor_tile.json)
TILE_BUILD  ?= build/xcor_tile
TILE_CONFIG ?= flow/xcor_tile/config.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
       DONT_USE_CELLS="$(FLOW_DONT_USE)" FILL_CELLS="$(FLOW_FILL)"

ORFS_PART = $(ORFS) NUM_CORES=$(PART_CORES) DESIGN_CONFIG=$(PART_CONFIG) \
            WORK_HOME=$(PART_BUILD) PART_RTL="$(PART_RTL)"
ORFS_TILE = $(ORFS) NUM_CORES=$(TILE_CORES) DESIGN_CONFIG=$(TILE_CONFIG) \
            WORK_HOME=$(TILE_BUILD) TILE_RTL="$(TILE_RTL)" PART_BUILD=$(PART_BUILD)

# ==================================================================
# Partition
# ==================================================================

.PHONY: synth-part floorplan-part place-part cts-part route-part abstract-part

synth-part:
	$(ORFS_PART) synth

floorplan-part:
	$(ORFS_PART) floorplan

place-part:
	$(ORFS_PART) place

cts-part:
	$(ORFS_PART) cts

route-part:
	$(ORFS_PART) finish

# Views of the partition for the tile, one corner per session, and
# the partition's hold slack at each input (flow/scripts/hold_slack.tcl),
# which the tile's flow adds to the views' hold requirement. The
# source stage of the views defaults to the routed database.
ABSTRACT_SOURCE ?= 6_final

abstract-part:
	for corner in slow typical fast; do \
	    $(ORFS_PART) run RUN_SCRIPT=flow/scripts/abstract.tcl CORNERS=$$corner \
	        ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done
	$(ORFS_PART) run RUN_SCRIPT=flow/scripts/hold_slack.tcl RUN_LOG_NAME_STEM=hold_slack

# ==================================================================
# Tile
# ==================================================================

.PHONY: synth-tile floorplan-tile place-tile cts-tile route-tile

synth-tile:
	$(ORFS_TILE) synth

floorplan-tile:
	$(ORFS_TILE) floorplan

place-tile:
	$(ORFS_TILE) place

cts-tile:
	$(ORFS_TILE) cts

route-tile:
	$(ORFS_TILE) finish

# ==================================================================
# Post-route repair
# ==================================================================

# Sizes up every driver over its slew limit and repairs hold to
# REPAIR_HOLD_MARGIN (ps, set in each level's config.mk), both on the
# flow's extraction of the routed database; then the final report and
# GDS follow again, unless nothing changed. The database before the repair stays as
# repair_start.odb beside its parasitics.
PART_RESULTS = $(PART_BUILD)/results/asap7/xcor_part/base
TILE_RESULTS = $(TILE_BUILD)/results/asap7/xcor_tile/base

.PHONY: repair-part repair-tile vt-swap-tile

repair-part:
	rm -f $(PART_RESULTS)/repair.unchanged
	cp $(PART_RESULTS)/6_1_fill.odb $(PART_RESULTS)/repair_start.odb
	cp $(PART_RESULTS)/6_final.spef $(PART_RESULTS)/repair_start.spef
	$(ORFS_PART) run RUN_SCRIPT=flow/scripts/repair.tcl RUN_LOG_NAME_STEM=repair
	if [ ! -f $(PART_RESULTS)/repair.unchanged ]; then $(ORFS_PART) do-6_report do-gds; fi

# Drivers over their slew limit take faster threshold flavours of the
# same cell on the routed database, with no new routing.
vt-swap-tile:
	rm -f $(TILE_RESULTS)/vt_swap.unchanged
	cp $(TILE_RESULTS)/6_1_fill.odb $(TILE_RESULTS)/swap_start.odb
	cp $(TILE_RESULTS)/6_final.spef $(TILE_RESULTS)/swap_start.spef
	$(ORFS_TILE) run RUN_SCRIPT=flow/scripts/vt_swap.tcl RUN_LOG_NAME_STEM=vt_swap
	if [ ! -f $(TILE_RESULTS)/vt_swap.unchanged ]; then $(ORFS_TILE) do-6_report do-gds; fi

repair-tile:
	rm -f $(TILE_RESULTS)/repair.unchanged
	cp $(TILE_RESULTS)/6_1_fill.odb $(TILE_RESULTS)/repair_start.odb
	cp $(TILE_RESULTS)/6_final.spef $(TILE_RESULTS)/repair_start.spef
	$(ORFS_TILE) run RUN_SCRIPT=flow/scripts/repair.tcl RUN_LOG_NAME_STEM=repair
	if [ ! -f $(TILE_RESULTS)/repair.unchanged ]; then $(ORFS_TILE) do-6_report do-gds; fi

# ==================================================================
# Sign-off
# ==================================================================

# Every level is built again from its sources, then judged whole, in
# two lines of work: the partition's sign-off runs while the tile is
# built against the partition's routed views, and the tile's sign-off,
# flat timing and the project's own checks follow. Sign-off runs and
# checks go ahead after a failure, and the target fails at the end if
# any of them did. SIGNOFF_FLAGS passes options such as --record. The
# wall time and the machine's peak memory (sampled each minute) go to
# build/stamps/resources.txt, and each step's start and end times to
# build/stamps/steps.txt.
SIGNOFF_OUT    = build/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 6
STAMPS        ?= build/stamps

# A grade's sign-off (flow/grade_1200.mk) runs the same two lines with
# its own configurations, named here, and its own checks.
PART_SIGNOFF_NAME    ?= xcor_part
TILE_SIGNOFF_NAME    ?= xcor_tile
SIGNOFF_SCRIPTS_MAKE ?= $(MAKE) -j1 -k signoff-scripts
STEP           = echo "$$(date +%s) $(1)" >> $(STAMPS)/steps.txt

.PHONY: signoff signoff-run signoff-scripts part-built part-signoff tile-built tile-signoff

signoff:
	rm -rf $(PART_BUILD) $(TILE_BUILD) $(STAMPS)
	mkdir -p $(STAMPS)
	start=$$(date +%s); \
	( while true; do free -m | awk '/^Mem:/ {print $$3}' >> $(STAMPS)/memory.txt; sleep 60; done ) & sampler=$$!; \
	$(MAKE) -j 2 eco-signoff; status=$$?; \
	kill $$sampler; \
	echo "wall_s $$(( $$(date +%s) - start ))" > $(STAMPS)/resources.txt; \
	echo "peak_used_mb $$(sort -n $(STAMPS)/memory.txt | tail -1)" >> $(STAMPS)/resources.txt; \
	cat $(STAMPS)/resources.txt $(STAMPS)/*.status; \
	if [ $$status -ne 0 ] || grep -qv " 0$$" $(STAMPS)/*.status; then exit 1; fi

# The two lines run side by side, each of its steps in order.
part-built:
	$(call STEP,part-built start)
	$(MAKE) -j1 route-part
	$(MAKE) -j1 repair-part
	$(MAKE) -j1 abstract-part
	$(call STEP,part-built end)

part-signoff: part-built
	$(call STEP,part-signoff start)
	signoff run signoff/$(PART_SIGNOFF_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out $(SIGNOFF_OUT)/$(PART_SIGNOFF_NAME); \
	echo "$(PART_SIGNOFF_NAME) $$?" > $(STAMPS)/part.status
	$(call STEP,part-signoff end)

tile-built: part-built
	$(call STEP,tile-built start)
	$(MAKE) -j1 route-tile
	$(MAKE) -j1 vt-swap-tile
	$(MAKE) -j1 repair-tile
	$(call STEP,tile-built end)

# The tile's levels check reads the partition's finished run.
tile-signoff: tile-built part-signoff
	$(call STEP,tile-signoff start)
	signoff run signoff/$(TILE_SIGNOFF_NAME).toml -j 14 $(SIGNOFF_FLAGS) \
	    --out $(SIGNOFF_OUT)/$(TILE_SIGNOFF_NAME); \
	echo "$(TILE_SIGNOFF_NAME) $$?" > $(STAMPS)/tile.status
	$(call STEP,tile-signoff end)
	$(SIGNOFF_SCRIPTS_MAKE); echo "scripts $$?" > $(STAMPS)/scripts.status
	$(call STEP,tile-scripts end)

# The late ECO starts from the routed partition once the partition's
# sign-off has ended, so that its detailed route goes beside the
# tile's with the memory of two routers and nothing else (about 16 GB
# each). Its sign-off follows beside the tile's route. The tile's ECO
# sign-off follows the tile's own: started 25 minutes after it (the
# release run at 73e3d09), the two runs filled the 48 GB and the
# out-of-memory killer stopped the ECO one. Flat timing across the
# tile and the ECO partition comes last.
ECO_FLAT_OUT   = build/flat_eco

.PHONY: eco-built eco-part-signoff eco-tile-signoff eco-signoff

eco-built: part-signoff
	$(call STEP,eco-built start)
	$(MAKE) -j1 eco-part; echo "eco-part $$?" > $(STAMPS)/eco_part.status
	$(call STEP,eco-built end)

eco-part-signoff: eco-built
	$(call STEP,eco-part-signoff start)
	signoff run signoff/xcor_part_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/xcor_part_eco; \
	echo "xcor_part_eco $$?" > $(STAMPS)/part_eco.status
	$(call STEP,eco-part-signoff end)

eco-tile-signoff: eco-part-signoff tile-signoff
	$(call STEP,eco-tile-signoff start)
	$(MAKE) -j1 eco-tile; echo "eco-tile $$?" > $(STAMPS)/eco_tile.status
	signoff run signoff/xcor_tile_eco.toml -j 14 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/xcor_tile_eco; \
	echo "xcor_tile_eco $$?" > $(STAMPS)/tile_eco.status
	$(call STEP,eco-tile-signoff end)
	$(MAKE) -j1 flat-timing FLAT_OUT=$(ECO_FLAT_OUT) \
	    FLAT_PART_NETLIST=$(ECO_PART_RESULTS)/6_final.v \
	    FLAT_PART_PARASITICS=$(SIGNOFF_OUT)/xcor_part_eco/parasitics \
	    FLAT_TILE_PARASITICS=$(SIGNOFF_OUT)/xcor_tile_eco/parasitics; \
	echo "flat-eco $$?" > $(STAMPS)/flat_eco.status
	python3 scripts/ir_sum.py --part $(SIGNOFF_OUT)/xcor_part_eco/report.json \
	    --tile $(SIGNOFF_OUT)/xcor_tile_eco/report.json; echo "ir-sum-eco $$?" > $(STAMPS)/ir_eco.status
	$(MAKE) -j1 eco-own-checks; echo "own-eco $$?" > $(STAMPS)/own_eco.status
	$(call STEP,eco-scripts end)

eco-signoff: tile-signoff eco-tile-signoff

# Every own check of the release build runs on the ECO build too: the
# ECO partition inside the released tile, with the partition's ECO
# netlist where a check reads the synthesized one.
ECO_OWN_OUT = build/checks/eco

.PHONY: eco-own-checks

eco-own-checks:
	$(MAKE) -j1 own-checks OWN_OUT=$(ECO_OWN_OUT) OWN_PINS_OUT=$(ECO_OWN_OUT)/pins \
	    OWN_PART_RESULTS=$(ECO_PART_RESULTS) OWN_TILE_RESULTS=$(ECO_TILE_RESULTS) \
	    OWN_PART_NETLIST=$(ECO_SYNTH_NETLIST) OWN_MARKERS=$(SIGNOFF_OUT)/xcor_tile_eco/drc/violations.txt \
	    OWN_PIN_STAGE=6_final

# Both sign-off runs and the project's own checks on levels already
# built.
signoff-run:
	status=0; \
	signoff run signoff/xcor_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/xcor_part || status=1; \
	signoff run signoff/xcor_tile.toml -j 14 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/xcor_tile || status=1; \
	$(MAKE) -k signoff-scripts || status=1; \
	exit $$status

# Checks of the project's own join here: a scripts/*.mk adds its
# targets to SIGNOFF_SCRIPTS.
SIGNOFF_SCRIPTS ?=
-include scripts/*.mk

signoff-scripts: $(SIGNOFF_SCRIPTS)

# ==================================================================
# CI
# ==================================================================

# ci-flow builds the partition from nothing through global placement
# and gates the placed database. ci-early holds both levels'
# constraints to the limits, with the tile synthesized against a
# black-box partition, so it needs no partition view.
CI_PART_BUILD   = build/ci/part-flow
CI_PART_PLACED  = $(CI_PART_BUILD)/results/asap7/xcor_part/base/3_3_place_gp.odb
CI_TILE_BUILD   = build/ci/tile-synth
CI_TILE_NETLIST = $(CI_TILE_BUILD)/results/asap7/xcor_tile/base/1_2_yosys.v

.PHONY: ci-flow ci-gate ci-tile-synth ci-early

ci-flow:
	rm -rf $(CI_PART_BUILD)
	$(ORFS_PART) WORK_HOME=$(CI_PART_BUILD) $(CI_PART_PLACED)
	$(MAKE) ci-gate

# GATE_SDC=FILE gates other constraints on the same database.
ci-gate:
	$(ORFS_PART) WORK_HOME=$(CI_PART_BUILD) run RUN_SCRIPT=flow/scripts/ci_gate.tcl \
	    RUN_LOG_NAME_STEM=ci_gate GATE_DB=$(CI_PART_PLACED) $(if $(GATE_SDC),GATE_SDC=$(GATE_SDC))

ci-tile-synth:
	rm -rf $(CI_TILE_BUILD)
	$(ORFS_TILE) WORK_HOME=$(CI_TILE_BUILD) PART_BLACKBOX=1 $(CI_TILE_NETLIST)

ci-early: ci-flow ci-tile-synth
	status=0; \
	signoff run signoff/xcor_part.toml -j $(NUM_CORES) --early $(CI_PART_PLACED) --out build/ci/part-early || status=1; \
	signoff run signoff/xcor_tile.toml -j $(NUM_CORES) --early $(CI_TILE_NETLIST) --out build/ci/tile-early || status=1; \
	exit $$status

# ==================================================================
# Single flow steps
# ==================================================================

# Any step of the underlying flow, for example part-do-3_3_place_gp
part-%:
	$(ORFS_PART) $*

tile-%:
	$(ORFS_TILE) $*

# ==================================================================
# Stage reports
# ==================================================================

# Figures of a built stage, for example: make report-part STAGE=3_place
# (functional mode) or REPORT_SDC=sdc/xcor_part_shift.sdc for shift.
STAGE ?= 3_place
REPORT_ARGS = RUN_SCRIPT=flow/scripts/report.tcl REPORT_STAGE=$(STAGE) RUN_LOG_NAME_STEM=report_$(STAGE) \
              $(if $(REPORT_SDC),REPORT_SDC=$(REPORT_SDC))

report-part:
	$(ORFS_PART) run $(REPORT_ARGS)

report-tile:
	$(ORFS_TILE) run $(REPORT_ARGS)

# Partition registers against the tile's own registers, per corner
balance-tile:
	$(ORFS_TILE) run RUN_SCRIPT=flow/xcor_tile/balance.tcl REPORT_STAGE=$(STAGE) \
	    RUN_LOG_NAME_STEM=balance_$(STAGE)

# Worst ten paths at SS (setup) and FF (hold) into named units of the
# routed partition, for example UNIT_PATHS="u_commit u_bank_ctrl".
UNIT_PATHS ?= u_commit u_bank_ctrl

unit-paths-part:
	$(ORFS_PART) run RUN_SCRIPT=flow/scripts/unit_paths.tcl RUN_LOG_NAME_STEM=unit_paths UNIT_PATHS="$(UNIT_PATHS)"

# ==================================================================
# Layout picture
# ==================================================================

# Release 1.0's routed tile drawn from its database as the grade's
# (flow/grade_1200.mk): partitions, memories, placed cells by module
# and the tile's own signal routes on M4 to M7, without supply wires
# (runs/xcor_tile_routed.png).
.PHONY: pictures

pictures:
	mkdir -p build/pictures
	openroad -python -no_splash -exit flow/scripts/placement_png.py $(TILE_RESULTS)/6_final.odb \
	    build/pictures/xcor_tile.csv --wires
	klayout -zz -r flow/scripts/placement_draw.py -rd csv=build/pictures/xcor_tile.csv \
	    -rd png=runs/xcor_tile_routed.png -rd wires=M4,M5,M6,M7 -rd width=1000
