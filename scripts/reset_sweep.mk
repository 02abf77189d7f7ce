# ------------------------------------------------------------------
# reset_sweep.mk    Reset sweep of the tile's assertions
# ------------------------------------------------------------------

RESET_SWEEP_OUT    ?= build/reset_sweep
RESET_SWEEP_DESIGN ?= designs/xcor_tile.json
RESET_SWEEP_ARGS   ?=

.PHONY: reset-sweep

# One rst_n or hresetn pulse at every cycle of a frame around an
# integration end, one bench binary for all runs, four side by side.
reset-sweep:
	python3 tb/reset_sweep.py --design $(RESET_SWEEP_DESIGN) --out $(RESET_SWEEP_OUT) \
	    --jobs 4 $(RESET_SWEEP_ARGS)
