# ------------------------------------------------------------------
# eco.mk    Patched source copy for the flag window ECO
# ------------------------------------------------------------------

ECO_SRC     = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources

# rtl/ stays as signed off, and the patches go into a fresh copy.
# Fuzz is refused, so a hunk that does not match the released lines
# exactly fails the target instead of landing elsewhere.
eco-sources:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/rtl
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch \
	        -i $(CURDIR)/$$patch || exit 1; \
	done
