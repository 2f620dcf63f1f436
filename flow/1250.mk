# Release 3.0, the 1,250 MHz grade of release 2.0: release 1.1's RTL on
# release 2.0's outline and pins, closed at a clk_root period of 800 ps.
# Included by the Makefile after eco/eco.mk, whose patched copy of the RTL
# it builds from.

GRADE_NAME    := $(DESIGN)_1250
GRADE_BUILD   := build/$(GRADE_NAME)
GRADE_RESULTS := $(GRADE_BUILD)/results
GRADE_LOGS    := $(GRADE_BUILD)/logs
GRADE_CONFIG  := signoff/$(GRADE_NAME).toml

GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) RTL_FILES="$(ECO_RTL)" FLOW_VARIANT=1250 \
  XCHECK_TB=$(ECO_SOURCE)/tb/$(DESIGN)_xcheck_tb.sv QUIET_TB_DIR=$(ECO_SOURCE)/tb EARLY_CONFIG=$(GRADE_CONFIG) EARLY_OUT=build/signoff_1250_early

.PHONY: grade_build grade_checks signoff_grade signoff_grade_ci

# Any stage or check of the grade by its name with a prefix: grade_place,
# grade_route_global, grade_gds, grade_equiv ...
grade_%: $(ECO_SOURCE)/design.json FORCE
	$(GRADE_MAKE) $*

# the project's own checks of the grade's layout, and its port timing and
# abstract against release 2.0's
grade_build: $(ECO_SOURCE)/design.json
	$(GRADE_MAKE) $(LAYOUT_GOALS)
	$(GRADE_MAKE) $(READ_GOALS)

grade_checks: grade_build
	python3 eco/port_timing.py $(COMPACT_BUILD)/chip_views $(GRADE_BUILD)/chip_views > $(GRADE_BUILD)/reports/port_timing.txt
	$(MAKE) --no-print-directory grade_drop_in

# The chip takes the grade's abstract in place of release 2.0's, so both
# must be the same file, and so must the pin tables.
GRADE_DROP_IN_FROM ?= $(COMPACT_BUILD)/views

.PHONY: grade_drop_in
grade_drop_in:
	cmp $(GRADE_DROP_IN_FROM)/$(DESIGN).lef $(GRADE_BUILD)/views/$(DESIGN).lef
	cmp $(GRADE_DROP_IN_FROM)/$(DESIGN)_pins.csv $(GRADE_BUILD)/views/$(DESIGN)_pins.csv
	@echo "grade_drop_in: abstract and pin table equal to release 2.0's"

# sign-off of the grade; only SIGNOFF PASS lets the target pass
signoff_grade: grade_checks
	signoff run $(GRADE_CONFIG) -D results=$(GRADE_RESULTS) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out build/signoff_1250 2>&1 | tee $(GRADE_LOGS)/signoff.log
	test "$$(tail -n 1 $(GRADE_LOGS)/signoff.log | cut -d ' ' -f 1-2)" = "SIGNOFF PASS"

# landing checks of the grade's configuration
signoff_grade_ci: $(ECO_SOURCE)/design.json
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design --out build/signoff_1250_ci
