# ------------------------------------------------------------------
# docs.mk    Generated tables of the integration document
# ------------------------------------------------------------------

# The tables are read from the pin-order CSVs that scripts/pin_order.py
# writes. PIN_TABLE_CSV names another folder of them, for instance a
# hand-off side (build/handoff/released).
PIN_TABLE_CSV ?= build/handoff

.PHONY: pin-tables check-pin-tables

pin-tables:
	python3 scripts/pin_tables.py --pins $(PIN_TABLE_CSV) --docs doc

check-pin-tables:
	python3 scripts/pin_tables.py --pins $(PIN_TABLE_CSV) --docs doc --check
