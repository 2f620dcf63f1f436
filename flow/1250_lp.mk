# Release 3.1, the low-power 1,250 MHz grade: release 1.1's RTL with one
# more patch (clock gates), on release 3.0's outline, pins and clocks.
# Included by the Makefile after flow/1250.mk.

LP_NAME    := $(DESIGN)_1250_lp
LP_BUILD   := build/$(LP_NAME)
LP_SOURCE  := $(LP_BUILD)/source
LP_RESULTS := $(LP_BUILD)/results
LP_REPORTS := $(LP_BUILD)/reports
LP_LOGS    := $(LP_BUILD)/logs
LP_STAMPS  := $(LP_BUILD)/stamps
LP_PATCH   := eco/release_3_1.patch eco/release_3_1_fixes.patch eco/release_3_1_order.patch \
  eco/release_3_1_search.patch eco/release_3_1_mends.patch eco/release_3_1_names.patch
LP_TESTS   := port_base_held invalidate_waiting invalidate_open stall_long max_sdu_small invalidate_ahead \
  invalidate_stored stall_skewed invalidate_search invalidate_repeat stall_held invalidate_full invalidate_random \
  stall_apart invalidate_wait invalidate_slots invalidate_flowing
LP_CONFIG  := signoff/$(LP_NAME).toml
LP_PERIOD_NS := $(shell awk '/^set clk_root_period / {print $$3 / 1000}' constraints/vicosa_cbr_1250.sdc)
LP_RTL     := $(addprefix $(LP_SOURCE)/,$(sort $(RTL_FILES) \
  $(shell sed -n 's|^+++ b/\(rtl/[a-z0-9_]*\.sv\).*|\1|p' $(LP_PATCH))))

LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) RTL_FILES="$(LP_RTL)" FLOW_VARIANT=1250_lp \
  XCHECK_TB=$(LP_SOURCE)/tb/$(DESIGN)_xcheck_tb.sv QUIET_TB_DIR=$(LP_SOURCE)/tb EARLY_CONFIG=$(LP_CONFIG) \
  EARLY_OUT=build/signoff_1250_lp_early CLOCK_GATE_FAULT='u_merge/u_table/g_port[17].u_gate/u_cell'

.PHONY: lp_source lp_build lp_checks lp_drop_in signoff_lp signoff_lp_ci

lp_source: $(LP_SOURCE)/design.json

$(LP_STAMPS):
	mkdir -p $@

# patched copy of the RTL and testbench
# Release 1.1's patch and then this release's six, each applied exactly:
# its clock gates, its fixes of the datapath and of the hresetn crossing, its
# invalidate and aligner mends, the store search, the aligner's marks with
# the invalidate slots, the four with their tests, and the aligner's one-bit
# prefetch arrays declared as packed rows. The testbench is
# release 1.1's with those tests, and the design description runs it at the
# grade's clk_root period (ns).
$(LP_STAMPS)/source: FORCE | $(LP_STAMPS)
	@$(STAMP) $@ $(RTL_FILES) $(wildcard tb/*.sv) design.json $(ECO_PATCH) $(LP_PATCH) eco/design.py \
	  constraints/vicosa_cbr_1250.sdc

$(LP_SOURCE)/design.json: $(LP_STAMPS)/source
	rm -rf $(LP_SOURCE)
	mkdir -p $(LP_SOURCE)
	cp -r rtl tb $(LP_SOURCE)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(LP_SOURCE) < $(ECO_PATCH)
	for file in $(LP_PATCH); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(LP_SOURCE) < $$file || exit 1; \
	done
	python3 eco/design.py design.json $(LP_SOURCE) $(LP_PERIOD_NS) $(LP_TESTS) > $@.new
	mv $@.new $@

# Any stage or check of the release by its name with a prefix: lp_place,
# lp_route_global, lp_gds, lp_equiv ...
lp_%: $(LP_SOURCE)/design.json FORCE
	$(LP_MAKE) $*

# the project's own checks of the release's layout, and its port timing and
# abstract against release 3.0's
lp_build: $(LP_SOURCE)/design.json
	$(LP_MAKE) $(LAYOUT_GOALS)
	$(LP_MAKE) $(READ_GOALS)

lp_checks: lp_build
	python3 eco/port_timing.py $(GRADE_BUILD)/chip_views $(LP_BUILD)/chip_views > $(LP_REPORTS)/port_timing.txt
	$(MAKE) --no-print-directory lp_drop_in

# The chip takes this abstract in place of release 3.0's, which is release
# 2.0's, so the files must be equal.
LP_DROP_IN_FROM ?= $(GRADE_BUILD)/views

lp_drop_in:
	cmp $(LP_DROP_IN_FROM)/$(DESIGN).lef $(LP_BUILD)/views/$(DESIGN).lef
	cmp $(LP_DROP_IN_FROM)/$(DESIGN)_pins.csv $(LP_BUILD)/views/$(DESIGN)_pins.csv
	@echo "lp_drop_in: abstract and pin table equal to release 3.0's"

# sign-off of the release; only SIGNOFF PASS lets the target pass
signoff_lp: lp_checks
	signoff run $(LP_CONFIG) -D results=$(LP_RESULTS) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out build/signoff_1250_lp 2>&1 | tee $(LP_LOGS)/signoff.log
	test "$$(tail -n 1 $(LP_LOGS)/signoff.log | cut -d ' ' -f 1-2)" = "SIGNOFF PASS"

# Power by group of a sign-off run's power check, as doc/plan.rst tables it:
# make lp_power_groups (release 3.1), or POWER_OUT=build/so_1250_power for
# a power run of release 3.0.
POWER_OUT ?= build/signoff_1250_lp
POWER_GROUPS ?= $(LP_REPORTS)/power_groups.txt

.PHONY: lp_power_groups
lp_power_groups:
	mkdir -p $(dir $(POWER_GROUPS))
	python3 scripts/power_groups.py $(POWER_OUT) > $(POWER_GROUPS).new
	mv $(POWER_GROUPS).new $(POWER_GROUPS)
	cat $(POWER_GROUPS)

# Pictures for the docs: the routed layout before fill for the README
# (flow/picture.tcl), and where the spare cells sit in the filled DEF
# (scripts/spare_picture.py).
# Both PNG files are generated and committed with these commands.
LP_PLATFORM_LEFS = $(wildcard $(shell echo 'source flow/settings.tcl; puts $$platform_dir' | tclsh)/lef/asap7sc7p5t_28_*_1x_220121a.lef \
  $(shell echo 'source flow/settings.tcl; puts $$platform_dir' | tclsh)/lef/fake*.lef)

.PHONY: lp_pictures
lp_pictures: $(LP_SOURCE)/design.json
	$(LP_MAKE) picture PICTURE_SOURCE=$(LP_RESULTS)/5_2_route.def
	python3 scripts/spare_picture.py $(LP_RESULTS)/5_3_fill.def doc/spares.png $(LP_PLATFORM_LEFS)

# landing checks of the release's configuration, and its bench, coverage
# and mutants on its patched RTL
signoff_lp_ci: $(LP_SOURCE)/design.json
	signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff_1250_lp_ci
