# Revisions A1 and B1 sources

# The released RTL, bench and tests stay as they are. Revisions A1 and B1
# take a copy with the patches of eco/v4_spill applied in name order.
ECO_SRC := build/eco_src
ECO_PATCHES := $(sort $(wildcard eco/v4_spill/*.patch))
ECO_SOURCES := $(RTL) $(wildcard tb/* tests/cases/* tests/models/* tests/unit/dict/* model/*)

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_SOURCES)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@tar -cf - rtl tb tests/cases tests/models tests/unit/dict model | tar -xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
		echo "eco-src: applying $$patch"; \
		patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@ls $(ECO_PATCHES) > $@
