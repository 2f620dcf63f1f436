# Release 1.1: the patch on a copy of the RTL and testbench, its synthesis,
# and the ECO on the routed database of release 1.0. Included by the
# Makefile, whose variables it uses.

ECO_NAME    := $(DESIGN)_eco
ECO_BUILD   := build/$(ECO_NAME)
ECO_SOURCE  := $(ECO_BUILD)/source
ECO_RESULTS := $(ECO_BUILD)/results
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_STAMPS  := $(ECO_BUILD)/stamps
ECO_PATCH   := eco/release_1_1.patch
ECO_RTL     := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_UNITS   := $(shell echo 'source eco/settings.tcl; puts $$eco_units' | tclsh)
ECO_CONFIG  := signoff/$(ECO_NAME).toml

# The release stages from fill on run again in the ECO's folder. The files
# that the ECO writes stand in for the release's stages up to routing, and
# make must not try to build them the release's way.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" \
  XCHECK_TB=$(ECO_SOURCE)/tb/$(DESIGN)_xcheck_tb.sv \
  -o $(ECO_RESULTS)/1_synth.v -o $(ECO_RESULTS)/5_2_route.odb

.PHONY: eco_source eco_synth eco_equiv eco_route eco_checks signoff_eco signoff_eco_ci

eco_source: $(ECO_SOURCE)/design.json
eco_synth: $(ECO_RESULTS)/1_synth.v
eco_route: $(ECO_RESULTS)/5_2_route.odb

$(ECO_LOGS) $(ECO_REPORTS) $(ECO_STAMPS):
	mkdir -p $@

# patched copy of the RTL and testbench
# The patch must apply exactly, so that an edit of rtl/ or tb/ that moves
# its context stops the build here.
$(ECO_STAMPS)/source: FORCE | $(ECO_STAMPS)
	@$(STAMP) $@ $(RTL_FILES) $(wildcard tb/*.sv) design.json $(ECO_PATCH) eco/design.py

$(ECO_SOURCE)/design.json: $(ECO_STAMPS)/source
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	python3 eco/design.py design.json $(ECO_SOURCE) > $@.new
	mv $@.new $@

# synthesis of the patched RTL, with the release's script
$(ECO_RESULTS)/1_synth.v: $(ECO_SOURCE)/design.json FORCE
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" synth

# registers that the change reaches, and their new cones
$(ECO_STAMPS)/6_0_cones: FORCE $(ECO_RESULTS)/1_synth.v $(RESULTS)/1_synth.v | $(ECO_STAMPS)
	@$(STAMP) $@ $(RESULTS)/1_synth.v $(ECO_RESULTS)/1_synth.v eco/cones.py eco/settings.tcl $(LIBERTY_FILES)

$(ECO_RESULTS)/6_0_cones.tcl: $(ECO_STAMPS)/6_0_cones | $(ECO_REPORTS)
	python3 eco/cones.py --old $(RESULTS)/1_synth.v --new $(ECO_RESULTS)/1_synth.v --top $(DESIGN) \
	  --report $(ECO_REPORTS)/6_0_cones.txt --patch $@ $(addprefix --prove ,$(addsuffix /,$(ECO_UNITS))) \
	  $(LIBERTY_FILES)

# the same edit on the release's synthesized netlist: the netlist before
# layout, proved equal to the patched RTL and then to the final netlist
$(ECO_STAMPS)/6_0_netlist: FORCE $(ECO_RESULTS)/6_0_cones.tcl | $(ECO_STAMPS)
	@$(STAMP) $@ $(ECO_RESULTS)/6_0_cones.tcl $(RESULTS)/1_synth.v eco/synth_netlist.tcl eco/patch.tcl \
	  eco/settings.tcl flow/common.tcl flow/settings.tcl $(LIBERTY_FILES)

$(ECO_RESULTS)/1_synth_eco.v: $(ECO_STAMPS)/6_0_netlist | $(ECO_LOGS) $(ECO_REPORTS)
	ECO_CONES=$(ECO_RESULTS)/6_0_cones.tcl ECO_RELEASE_NETLIST=$(RESULTS)/1_synth.v RESULTS_DIR=$(ECO_RESULTS) \
	  REPORTS_DIR=$(ECO_REPORTS) $(PNR) -log $(ECO_LOGS)/6_0_netlist.log eco/synth_netlist.tcl

# equivalence of that netlist with the patched RTL, guided by the release
# synthesis's inner stages, which describe all but the new cones
ECO_EQUIV_DIR := $(ECO_BUILD)/equiv

$(ECO_STAMPS)/6_0_equiv: FORCE $(ECO_RESULTS)/1_synth_eco.v | $(ECO_STAMPS)
	@$(STAMP) $@ $(ECO_RESULTS)/1_synth_eco.v $(ECO_RTL) $(SYNTH_STAGES)/hints.lec $(LIBERTY_FILES) \
	  tools/equiv_job.py tools/tools.mk

$(ECO_REPORTS)/6_0_equiv.json: EQUIV_DIR = $(ECO_EQUIV_DIR)
$(ECO_REPORTS)/6_0_equiv.json: EQUIV_RTL = $(ECO_RTL)
$(ECO_REPORTS)/6_0_equiv.json: EQUIV_NETLIST = $(ECO_RESULTS)/1_synth_eco.v
$(ECO_REPORTS)/6_0_equiv.json: EQUIV_WALL = 600
$(ECO_REPORTS)/6_0_equiv.json: $(ECO_STAMPS)/6_0_equiv | $(ECO_REPORTS) $(ECO_LOGS)
	$(call equiv_steps,$(ECO_LOGS)/6_0_equiv)

eco_equiv: $(ECO_REPORTS)/6_0_equiv.json

# new cones into the routed release database, placement and global route
$(ECO_STAMPS)/6_1_eco: FORCE $(ECO_RESULTS)/6_0_cones.tcl $(RESULTS)/5_3_fill.odb | $(ECO_STAMPS)
	@$(STAMP) $@ $(ECO_RESULTS)/6_0_cones.tcl $(RESULTS)/5_3_fill.odb eco/netlist.tcl eco/patch.tcl \
	  eco/scan_path.tcl eco/settings.tcl \
	  $(ROUTE_COMMON) $(FUNC_SDC)

$(ECO_RESULTS)/6_1_eco_grt.odb: $(ECO_STAMPS)/6_1_eco | $(ECO_LOGS) $(ECO_REPORTS)
	ECO_START=$(RESULTS)/5_3_fill.odb ECO_CONES=$(ECO_RESULTS)/6_0_cones.tcl RESULTS_DIR=$(ECO_RESULTS) \
	  REPORTS_DIR=$(ECO_REPORTS) $(PNR) -log $(ECO_LOGS)/6_1_eco.log eco/netlist.tcl

# detailed route of the touched nets, extraction and the chain report
$(ECO_STAMPS)/6_2_route: FORCE $(ECO_RESULTS)/6_1_eco_grt.odb | $(ECO_STAMPS)
	@$(STAMP) $@ $(ECO_RESULTS)/6_1_eco_grt.odb eco/route.tcl eco/chains.tcl eco/scan_path.tcl \
	  $(REPORTS)/3_4_scan_chains.txt \
	  $(ROUTE_COMMON) $(FUNC_SDC)

$(ECO_RESULTS)/5_2_route.odb: $(ECO_STAMPS)/6_2_route
	RELEASE_CHAINS=$(REPORTS)/3_4_scan_chains.txt RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) \
	  $(PNR) -log $(ECO_LOGS)/6_2_route.log eco/route.tcl

# exceptions of the frozen check, compared with the committed copy at sign-off
$(ECO_REPORTS)/frozen.toml: $(ECO_RESULTS)/5_2_route.odb eco/frozen.py
	python3 eco/frozen.py $(ECO_REPORTS)/6_1_eco_cells.txt $(RESULTS)/5_3_fill.def > $@.new
	mv $@.new $@

# fill, GDS, views and the project's own checks of the ECO layout, by the
# release's rules
eco_checks: $(ECO_RESULTS)/5_2_route.odb $(ECO_REPORTS)/frozen.toml $(ECO_REPORTS)/6_0_equiv.json 
	$(ECO_MAKE) fill $(LAYOUT_GOALS)
	$(ECO_MAKE) $(READ_GOALS)
	python3 eco/port_timing.py $(BUILD)/chip_views $(ECO_BUILD)/chip_views > $(ECO_REPORTS)/port_timing.txt

# sign-off of the ECO; only SIGNOFF PASS lets the target pass
signoff_eco: eco_checks
	signoff run $(ECO_CONFIG) -D results=$(ECO_RESULTS) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out build/signoff_eco 2>&1 | tee $(ECO_LOGS)/signoff.log
	test "$$(tail -n 1 $(ECO_LOGS)/signoff.log | cut -d ' ' -f 1-2)" = "SIGNOFF PASS"

# landing checks of the patched design's configuration
signoff_eco_ci: $(ECO_SOURCE)/design.json
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design --out build/signoff_eco_ci
