# Release 2.0, the compact derivative: release 1.1's RTL laid out afresh on
# a smaller outline. Included by the Makefile after eco/eco.mk, whose
# patched copy of the RTL it builds from.

COMPACT_NAME    := $(DESIGN)_compact
COMPACT_BUILD   := build/$(COMPACT_NAME)
COMPACT_RESULTS := $(COMPACT_BUILD)/results
COMPACT_LOGS    := $(COMPACT_BUILD)/logs
COMPACT_CONFIG  := signoff/$(COMPACT_NAME).toml

COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) RTL_FILES="$(ECO_RTL)" FLOW_VARIANT=compact \
  XCHECK_TB=$(ECO_SOURCE)/tb/$(DESIGN)_xcheck_tb.sv QUIET_TB_DIR=$(ECO_SOURCE)/tb EARLY_CONFIG=$(COMPACT_CONFIG) EARLY_OUT=build/signoff_compact_early

.PHONY: compact_build compact_checks signoff_compact signoff_compact_ci

# Any stage or check of the derivative by its release name with a prefix:
# compact_place, compact_route_global, compact_gds, compact_equiv ...
compact_%: $(ECO_SOURCE)/design.json FORCE
	$(COMPACT_MAKE) $*

# the project's own checks of the derivative's layout, and its port timing
# against release 1.1's
compact_build: $(ECO_SOURCE)/design.json
	$(COMPACT_MAKE) $(LAYOUT_GOALS)
	$(COMPACT_MAKE) $(READ_GOALS)

compact_checks: compact_build
	python3 eco/port_timing.py $(ECO_BUILD)/chip_views $(COMPACT_BUILD)/chip_views > $(COMPACT_BUILD)/reports/port_timing.txt

# sign-off of the derivative; only SIGNOFF PASS lets the target pass
signoff_compact: compact_checks
	signoff run $(COMPACT_CONFIG) -D results=$(COMPACT_RESULTS) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out build/signoff_compact 2>&1 | tee $(COMPACT_LOGS)/signoff.log
	test "$$(tail -n 1 $(COMPACT_LOGS)/signoff.log | cut -d ' ' -f 1-2)" = "SIGNOFF PASS"

# landing checks of the derivative's configuration
signoff_compact_ci: $(ECO_SOURCE)/design.json
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design --out build/signoff_compact_ci
