# ------------------------------------------------------------------
# own.mk    The project's own checks on both levels' routed databases
# ------------------------------------------------------------------

# Each check that sign-off does not make runs here on the routed
# database of its level (6_final), each with its log under
# build/checks/final. Every check runs, and the target fails at the
# end if any of them did. The four-state check reads the synthesized
# netlists, since Icarus cannot read the package's arrays in the RTL,
# and the pin order the placed databases, where the pins were fixed.
# The bank-pad check reads the tile sign-off's DRC markers, so it
# follows that run.

SIGNOFF_SCRIPTS += own-checks

# The defaults are release 1.0's builds. A grade passes its own
# results folders, flow configurations, sign-off folder and core
# clock period (flow/grade_1200.mk), and the late ECO's build its own
# results folders and the partition's ECO netlist (eco-own-checks).
OWN_OUT          ?= build/checks/final
OWN_PART_RESULTS ?= build/xcor_part/results/asap7/xcor_part/base
OWN_TILE_RESULTS ?= build/xcor_tile/results/asap7/xcor_tile/base
OWN_PART_CONFIG  ?= flow/xcor_part/config.mk
OWN_TILE_CONFIG  ?= flow/xcor_tile/config.mk
OWN_CLK_NS       ?= 0.909
OWN_PINS_OUT     ?= build/handoff
OWN_PART_DB      ?= $(OWN_PART_RESULTS)/6_final.odb
OWN_TILE_DB      ?= $(OWN_TILE_RESULTS)/6_final.odb
OWN_PART_V       ?= $(OWN_PART_RESULTS)/6_final.v
OWN_PART_NETLIST ?= $(OWN_PART_RESULTS)/1_2_yosys.v
OWN_TILE_V       ?= $(OWN_TILE_RESULTS)/6_final.v
OWN_MARKERS      ?= build/signoff/xcor_tile/drc/violations.txt
# The pin order is read from the placed databases, where the pins were
# fixed; the ECO build has only routed ones and reads those.
OWN_PIN_STAGE    ?= 3_place
OWN_PY            = openroad -threads 4 -python -no_splash -exit

OWN_CHECKS = floorplan-part floorplan-tile corner-turn scan-shift xcheck slvt pin-order bank-pads

.PHONY: own-checks $(addprefix own-,$(OWN_CHECKS))

own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory own-$$check || status=1; \
	done; \
	echo; grep -h "^PASS\|^FAIL" $(foreach check,$(OWN_CHECKS),$(OWN_OUT)/$(check).log); \
	exit $$status

own-floorplan-part:
	@mkdir -p $(OWN_OUT)
	$(OWN_PY) scripts/check_floorplan.py --level part --db $(OWN_PART_DB) \
	    --config $(OWN_PART_CONFIG) --netlist $(OWN_PART_NETLIST) > $(OWN_OUT)/floorplan-part.log 2>&1; \
	status=$$?; cat $(OWN_OUT)/floorplan-part.log; exit $$status

own-floorplan-tile:
	@mkdir -p $(OWN_OUT)
	$(OWN_PY) scripts/check_floorplan.py --level tile --db $(OWN_TILE_DB) \
	    --config $(OWN_TILE_CONFIG) --netlist $(OWN_TILE_RESULTS)/1_2_yosys.v > $(OWN_OUT)/floorplan-tile.log 2>&1; \
	status=$$?; cat $(OWN_OUT)/floorplan-tile.log; exit $$status

own-corner-turn:
	@mkdir -p $(OWN_OUT)
	$(OWN_PY) scripts/corner_turn_check.py --netlist $(OWN_TILE_DB) \
	    --part-lef $(OWN_PART_RESULTS)/xcor_part.lef > $(OWN_OUT)/corner-turn.log 2>&1; \
	status=$$?; cat $(OWN_OUT)/corner-turn.log; exit $$status

own-scan-shift:
	@mkdir -p $(OWN_OUT)
	python3 scripts/scan_shift_sim.py --level both --part-db $(OWN_PART_DB) --tile-db $(OWN_TILE_DB) \
	    --work $(OWN_OUT)/scan_shift > $(OWN_OUT)/scan-shift.log 2>&1; \
	status=$$?; cat $(OWN_OUT)/scan-shift.log; exit $$status

own-xcheck:
	@mkdir -p $(OWN_OUT)
	python3 scripts/xcheck.py --level both --clk-ns $(OWN_CLK_NS) --work $(OWN_OUT)/xcheck \
	    --part-netlist $(OWN_PART_NETLIST) --tile-netlist $(OWN_TILE_RESULTS)/1_2_yosys.v > $(OWN_OUT)/xcheck.log 2>&1; \
	status=$$?; cat $(OWN_OUT)/xcheck.log; exit $$status

own-slvt:
	@mkdir -p $(OWN_OUT)
	python3 scripts/slvt_share.py $(OWN_PART_V) $(OWN_TILE_V) > $(OWN_OUT)/slvt.log 2>&1; \
	status=$$?; cat $(OWN_OUT)/slvt.log; exit $$status

own-pin-order:
	@mkdir -p $(OWN_OUT)
	$(OWN_PY) scripts/pin_order.py --level both --out $(OWN_PINS_OUT) --stage $(OWN_PIN_STAGE) \
	    --part-results $(OWN_PART_RESULTS) --tile-results $(OWN_TILE_RESULTS) > $(OWN_OUT)/pin-order.log 2>&1; \
	status=$$?; cat $(OWN_OUT)/pin-order.log; exit $$status

own-bank-pads:
	@mkdir -p $(OWN_OUT)
	$(OWN_PY) scripts/bank_pad_markers.py --tile-db $(OWN_TILE_DB) --part-db $(OWN_PART_DB) \
	    --markers $(OWN_MARKERS) > $(OWN_OUT)/bank-pads.log 2>&1; \
	status=$$?; cat $(OWN_OUT)/bank-pads.log; exit $$status
