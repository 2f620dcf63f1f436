# Vicosa-CBR build stages: synthesis, floorplan and global placement

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN  := vicosa_cbr
THREADS ?= 4
BUILD   := build/$(DESIGN)
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
LOGS    := $(BUILD)/logs
STAMPS  := $(BUILD)/stamps

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
LIBERTY_FILES := $(shell echo 'source flow/settings.tcl; puts $$liberty_files' | tclsh)
KIT_FILES := $(LIBERTY_FILES) \
             $(shell echo 'source flow/settings.tcl; puts "$$tech_lef $$cell_lefs"' | tclsh) \
             $(shell echo 'source flow/settings.tcl; puts "$$platform_dir/setRC.tcl $$platform_dir/openRoad/make_tracks.tcl"' | tclsh)

# A derivative builds in its own folder with its settings file read over
# flow/settings.tcl (FLOW_VARIANT=compact reads flow/compact.tcl).
FLOW_VARIANT ?=
# A grade's settings file may read a derivative's first (source flow/NAME.tcl),
# and that one another's.
VARIANT_SETTINGS := $(if $(FLOW_VARIANT),$(shell file=flow/$(FLOW_VARIANT).tcl; \
  while [ -n "$$file" ]; do echo $$file; file=$$(sed -n 's|^source \(flow/[a-z0-9_]*\.tcl\)$$|\1|p' $$file); done))
export FLOW_VARIANT

# The settings name the file that sets the grade's clock period, read ahead
# of each mode's constraints.
GRADE_SDC := $(shell echo 'set ::env(FLOW_VARIANT) "$(FLOW_VARIANT)"; source flow/settings.tcl; puts $$grade_sdc' | tclsh)
CLK_ROOT_PERIOD := $(shell sed -n 's/^set clk_root_period //p' $(GRADE_SDC))
FUNC_SDC  := $(GRADE_SDC) constraints/$(DESIGN)_common.sdc constraints/$(DESIGN)_func.sdc /opt/signoff/sdc.tcl
SHIFT_SDC := $(GRADE_SDC) constraints/$(DESIGN)_common.sdc constraints/$(DESIGN)_shift.sdc /opt/signoff/sdc.tcl
LAYOUT_COMMON := flow/settings.tcl $(VARIANT_SETTINGS) flow/common.tcl $(KIT_FILES)

include tools/tools.mk

export THREADS RTL_FILES
export OMP_NUM_THREADS := $(THREADS)
export RESULTS_DIR := $(RESULTS)
export REPORTS_DIR := $(REPORTS)
export SYNTH_NETLIST := $(RESULTS)/1_synth.v
export SYNTH_REPORTS := $(REPORTS)
export SYNTH_STAGES := $(RESULTS)/1_synth_stages

STAMP = python3 scripts/stamp.py

.PHONY: all synth floorplan place check equiv early ci ci-signoff picture model signoff clean FORCE
.DELETE_ON_ERROR:

all: place check

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_5_scan.odb
place: $(REPORTS)/3_2_timing_func.rpt $(REPORTS)/3_2_timing_shift.rpt
check: $(REPORTS)/3_3_check.txt
equiv: $(REPORTS)/3_4_equiv.json

$(RESULTS) $(REPORTS) $(LOGS) $(STAMPS):
	mkdir -p $@

# Each stage depends on a stamp that changes only with the content of the
# stage's inputs, kit files included, so a touched but unchanged file reruns
# nothing.

# synthesis
$(STAMPS)/1_synth: FORCE | $(STAMPS)
	@$(STAMP) $@ $(RTL_FILES) tools/synth.tcl tools/tools.mk flow/settings.tcl $(VARIANT_SETTINGS) scripts/cells_by_unit.py \
	  $(LIBERTY_FILES) $(FUNC_SDC)

$(RESULTS)/1_synth.v: $(STAMPS)/1_synth | $(RESULTS) $(REPORTS) $(LOGS)
	rm -rf $(SYNTH_STAGES)
	$(SYNTH) 2>&1 | tee $(LOGS)/1_synth.log
	python3 scripts/cells_by_unit.py $@ $(LIBERTY_FILES) > $(REPORTS)/1_synth_units.txt

# floorplan
$(STAMPS)/2_1_floorplan: FORCE $(RESULTS)/1_synth.v
	@$(STAMP) $@ $(RESULTS)/1_synth.v flow/floorplan.tcl $(LAYOUT_COMMON) $(FUNC_SDC)

$(RESULTS)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan
	$(PNR) -log $(LOGS)/2_1_floorplan.log flow/floorplan.tcl

$(STAMPS)/2_2_pins: FORCE $(RESULTS)/2_1_floorplan.odb
	@$(STAMP) $@ $(RESULTS)/2_1_floorplan.odb flow/pins.tcl $(LAYOUT_COMMON)

$(RESULTS)/2_2_pins.odb: $(STAMPS)/2_2_pins
	$(PNR) -log $(LOGS)/2_2_pins.log flow/pins.tcl

$(STAMPS)/2_3_macros: FORCE $(RESULTS)/2_2_pins.odb
	@$(STAMP) $@ $(RESULTS)/2_2_pins.odb flow/macros.tcl $(LAYOUT_COMMON)

$(RESULTS)/2_3_macros.odb: $(STAMPS)/2_3_macros
	$(PNR) -log $(LOGS)/2_3_macros.log flow/macros.tcl

$(STAMPS)/2_4_power: FORCE $(RESULTS)/2_3_macros.odb
	@$(STAMP) $@ $(RESULTS)/2_3_macros.odb flow/power.tcl $(LAYOUT_COMMON)

$(RESULTS)/2_4_power.odb: $(STAMPS)/2_4_power
	$(PNR) -log $(LOGS)/2_4_power.log flow/power.tcl

$(STAMPS)/2_5_scan: FORCE $(RESULTS)/2_4_power.odb
	@$(STAMP) $@ $(RESULTS)/2_4_power.odb flow/scan.tcl $(LAYOUT_COMMON) $(FUNC_SDC)

$(RESULTS)/2_5_scan.odb: $(STAMPS)/2_5_scan
	$(PNR) -log $(LOGS)/2_5_scan.log flow/scan.tcl

# placement
$(STAMPS)/3_1_place: FORCE $(RESULTS)/2_5_scan.odb
	@$(STAMP) $@ $(RESULTS)/2_5_scan.odb flow/place.tcl $(LAYOUT_COMMON) $(FUNC_SDC)

$(RESULTS)/3_1_place.odb: $(STAMPS)/3_1_place
	$(PNR) -log $(LOGS)/3_1_place.log flow/place.tcl

$(STAMPS)/3_2_timing_func: FORCE $(RESULTS)/3_1_place.odb
	@$(STAMP) $@ $(RESULTS)/3_1_place.odb flow/timing.tcl $(LAYOUT_COMMON) $(FUNC_SDC)

$(STAMPS)/3_2_timing_shift: FORCE $(RESULTS)/3_1_place.odb
	@$(STAMP) $@ $(RESULTS)/3_1_place.odb flow/timing.tcl $(LAYOUT_COMMON) $(SHIFT_SDC)

$(REPORTS)/3_2_timing_%.rpt: $(STAMPS)/3_2_timing_%
	MODE=$* $(PNR) -log $(LOGS)/3_2_timing_$*.log flow/timing.tcl

# floorplan check of the placed design
$(STAMPS)/3_3_check: FORCE $(RESULTS)/3_1_place.odb
	@$(STAMP) $@ $(RESULTS)/3_1_place.def scripts/check_floorplan.tcl scripts/check_common.tcl $(LAYOUT_COMMON)

$(REPORTS)/3_3_check.txt: $(STAMPS)/3_3_check
	CHECK_DEF=$(RESULTS)/3_1_place.def CHECK_REPORT=$@ $(PNR) -log $(LOGS)/3_3_check.log scripts/check_floorplan.tcl

# netlist of the placed design
$(STAMPS)/3_1_netlist: FORCE $(RESULTS)/3_1_place.odb
	@$(STAMP) $@ $(RESULTS)/3_1_place.odb flow/netlist.tcl flow/settings.tcl $(VARIANT_SETTINGS)

$(RESULTS)/3_1_place.v: $(STAMPS)/3_1_netlist
	$(PNR) -log $(LOGS)/3_1_netlist.log flow/netlist.tcl

# equivalence of the placed netlist with the RTL
# Scan flops are swapped but not stitched at this point. The test controls
# are held in functional mode, and the scan outputs, tied low in the RTL and
# driven by the chains later, are left out on both sides.
EQUIV_DIR    := $(BUILD)/equiv
EQUIV_RTL     = $(RTL_FILES)
EQUIV_NETLIST = $(RESULTS)/3_1_place.v
EQUIV_WALL    = 300
CLOCK_PORTS  := clk_root hclk scan_clk
SCAN_OUTPUTS := scan_out
TEST_HOLD    := scan_en=0 scan_mode=0

$(STAMPS)/3_4_equiv: FORCE $(RESULTS)/3_1_place.v
	@$(STAMP) $@ $(RESULTS)/3_1_place.v $(RESULTS)/1_synth.v $(SYNTH_STAGES)/hints.lec $(RTL_FILES) \
	  $(LIBERTY_FILES) tools/equiv_job.py tools/tools.mk

# The steps serve this check and, with the variables above set for its own
# target, the ECO's in eco/eco.mk. The argument is the log's stem.
define equiv_steps
rm -rf $@ $(EQUIV_DIR)
mkdir -p $(EQUIV_DIR)/in
$(EQUIV_REF) 2>&1 | tee $(1)_ref.log
$(EQUIV_JOB)
$(EQUIV_RUN) 2>&1 | tee $(1).log
cp $(EQUIV_DIR)/report.json $@
endef

$(REPORTS)/3_4_equiv.json: $(STAMPS)/3_4_equiv
	$(call equiv_steps,$(LOGS)/3_4_equiv)

# early sign-off of the placed design
# It reads the database with the scan chains stitched, because the SDC bounds
# the scan ports in functional mode and those bounds must match paths.
EARLY_CONFIG ?= signoff/$(DESIGN).toml
EARLY_OUT    ?= build/signoff_early

early: $(RESULTS)/3_4_scan_chains.odb
	signoff run $(EARLY_CONFIG) -j $(THREADS) --early $(RESULTS)/3_4_scan_chains.def --out $(EARLY_OUT)

# landing checks
# Each step runs in its own make call, in order, and the first failure ends
# the run.
# The mutants step repeats the bench many times and nothing else runs beside
# it, so it takes twice the threads of the layout stages.
SIGNOFF_JOBS ?= 8

# Release 1.0's RTL is frozen, so its coverage and mutants stand as they
# were; those of release 3.1's patched RTL run in their place.
ci-signoff:
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff_ci

# The layout stages of releases 1.0 to 3.0 are left to make signoff, whose
# byte comparison shows that they have not moved. Release 3.1's run here
# through global placement, with the four-state check and the long quiet
# run on its patched RTL.
CI_STEPS := ci-signoff signoff_eco_ci signoff_compact_ci signoff_grade_ci signoff_lp_ci xcheck_rtl xcheck_fault \
  lp_xcheck_rtl lp_quiet_test lp_place lp_equiv lp_scan_chains lp_early lp_check

ci:
	@for step in $(CI_STEPS); do \
	  start=$$SECONDS; \
	  echo "ci: $$step"; \
	  if ! $(MAKE) --no-print-directory $$step; then \
	    echo "ci: $$step FAILED after $$((SECONDS - start)) s"; \
	    exit 1; \
	  fi; \
	  echo "ci: $$step passed in $$((SECONDS - start)) s"; \
	done

clean:
	rm -rf $(BUILD)

# layout picture for the README, from the placed DEF (made by flow/picture.tcl,
# reduced to 640 pixels and 8 colours)
PICTURE_SOURCE ?= $(RESULTS)/3_1_place.def

picture: $(PICTURE_SOURCE)
	PICTURE_DEF=$(PICTURE_SOURCE) PICTURE_PNG=$(BUILD)/layout_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
	convert $(BUILD)/layout_full.png -resize 640x -colors 8 PNG8:doc/layout.png

# protocol models, outside CI
model:
	$(MAKE) -C model BUILD=$(abspath build)

# scan chains, clock trees, repair, routing, fill and GDS
include flow/route.mk

# timing views read at the chip, against the routed block
include chip/chip.mk

# full sign-off of every release, each after the project's own checks of
# its final layout and netlist: release 1.0, the release 1.1 ECO on its
# routed database, the release 2.0 derivative, its release 3.0 speed grade
# and the release 3.1 low-power grade (SIGNOFF_FLAGS=--record renews
# runs/signoff.csv). Only SIGNOFF PASS lets each pass. Releases 1.0 to 3.0
# must also come out byte for byte as their release runs built them, since
# a setting of a later release that leaked into them would still sign off.
# The layouts build SIGNOFF_PARALLEL at a time, each at THREADS, while the
# sign-off runs go one after another in release order, since one takes
# most of the memory.
SIGNOFF_FLAGS ?=
SIGNOFF_PARALLEL ?= 2

.PHONY: signoff_releases signoff_release release_checks release_sums
# The release runs built every layout at 8 threads, and make signoff builds
# them so whatever THREADS says, so that the byte comparison sets like
# against like.
RELEASE_THREADS := 8

signoff:
	$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) THREADS=$(RELEASE_THREADS) SIGNOFF_CHAIN=1 signoff_releases

signoff_releases: signoff_release signoff_eco signoff_compact release_sums signoff_grade signoff_lp

release_sums: release_checks eco_checks compact_checks grade_checks
	sha256sum --strict -c signoff/releases.sha256

# A release's layout to GDS with its reports and views comes first. The
# checks that only read its final netlist and views follow in a make call of
# their own: they name none of those files as a prerequisite, so that calling
# one alone never rebuilds a layout stage, and make would otherwise start them
# beside the layout, before the files exist. Every release builds this way.
LAYOUT_GOALS := gds route_timing clock_report_route check_final netlist_final check_views
READ_GOALS := chip_views scan_flush xcheck_netlist

.PHONY: release_layout
release_layout: $(LAYOUT_GOALS)

release_checks: release_layout quiet_test
	$(MAKE) --no-print-directory $(READ_GOALS)

signoff_release: release_checks
	signoff run signoff/$(DESIGN).toml -D results=$(RESULTS) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff \
	  2>&1 | tee $(LOGS)/signoff.log
	test "$$(tail -n 1 $(LOGS)/signoff.log | cut -d ' ' -f 1-2)" = "SIGNOFF PASS"

# gate-level checks: unknown values after reset, scan shift
include tools/sim.mk
include tools/long_sim.mk
include scripts/scan_flush.mk

# own checks seen to fail on planted faults
include scripts/faults.mk

# release 1.1, an ECO on the routed database of release 1.0
# The ECO's stages after routing call this Makefile again on the ECO's
# folder, which must then see only the release's rules.
ifeq ($(BUILD),build/$(DESIGN))
include eco/eco.mk

# release 2.0, the compact derivative of release 1.1
include flow/compact.mk

# release 3.0, the 1,250 MHz grade of release 2.0
include flow/1250.mk

# release 3.1, the low-power 1,250 MHz grade
include flow/1250_lp.mk

# Within make signoff, each release's port timing is compared with the
# previous release's views once those are built, and the sign-off runs
# follow in release order.
ifeq ($(SIGNOFF_CHAIN),1)
eco_checks: | release_checks
compact_checks: | eco_checks
grade_checks: | compact_checks
lp_checks: | grade_checks
signoff_eco: | signoff_release
signoff_compact: | signoff_eco
signoff_grade: | signoff_compact
signoff_lp: | signoff_grade
endif
endif
