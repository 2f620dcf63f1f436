# Vicosa-CBR stages after placement: scan chains, clock trees, repair,
# routing, fill and GDS. Included by the Makefile, whose variables it uses.

FAST_LIBERTY_FILES := $(subst _SS_,_FF_,$(LIBERTY_FILES))
ROUTE_COMMON := $(LAYOUT_COMMON) flow/corners.tcl flow/path_classes.tcl $(FAST_LIBERTY_FILES)

.PHONY: scan_chains cts repair route_global route_detail route_timing fill gds netlist_final check_final clock_report clock_report_route

scan_chains: $(RESULTS)/3_4_scan_chains.odb
cts: $(RESULTS)/4_1_cts.odb
repair: $(RESULTS)/4_3_repair_shift.odb
route_global: $(RESULTS)/5_1_grt.odb
route_detail: $(RESULTS)/5_2_route.odb
route_timing: $(REPORTS)/5_5_timing_func.rpt $(REPORTS)/5_5_timing_shift.rpt
fill: $(RESULTS)/5_3_fill.odb
gds: $(RESULTS)/6_final.gds
netlist_final: $(RESULTS)/6_final.v
check_final: $(REPORTS)/5_6_check.txt
clock_report: $(REPORTS)/4_4_clock_func.rpt $(REPORTS)/4_4_clock_shift.rpt
clock_report_route: $(REPORTS)/5_4_clock_func.rpt $(REPORTS)/5_4_clock_shift.rpt

# The report stamps are pattern targets, which make would otherwise delete
# after each run and so run them again.
.SECONDARY: $(foreach mode,func shift,$(STAMPS)/4_4_clock_$(mode) $(STAMPS)/5_4_clock_$(mode) $(STAMPS)/5_5_timing_$(mode))

# scan chains
$(STAMPS)/3_4_scan_chains: FORCE $(RESULTS)/3_1_place.odb
	@$(STAMP) $@ $(RESULTS)/3_1_place.odb flow/scan_chains.tcl $(LAYOUT_COMMON) $(FUNC_SDC)

$(RESULTS)/3_4_scan_chains.odb: $(STAMPS)/3_4_scan_chains
	$(PNR) -log $(LOGS)/3_4_scan_chains.log flow/scan_chains.tcl

# clock trees
$(STAMPS)/4_1_cts: FORCE $(RESULTS)/3_4_scan_chains.odb
	@$(STAMP) $@ $(RESULTS)/3_4_scan_chains.odb flow/cts.tcl flow/spares.tcl $(ROUTE_COMMON) $(FUNC_SDC)

$(RESULTS)/4_1_cts.odb: $(STAMPS)/4_1_cts
	$(PNR) -log $(LOGS)/4_1_cts.log flow/cts.tcl

# setup and hold repair, functional mode, then hold in shift
$(STAMPS)/4_2_repair: FORCE $(RESULTS)/4_1_cts.odb
	@$(STAMP) $@ $(RESULTS)/4_1_cts.odb flow/repair.tcl $(ROUTE_COMMON) $(FUNC_SDC)

$(RESULTS)/4_2_repair.odb: $(STAMPS)/4_2_repair
	$(PNR) -log $(LOGS)/4_2_repair.log flow/repair.tcl

$(STAMPS)/4_3_repair_shift: FORCE $(RESULTS)/4_2_repair.odb
	@$(STAMP) $@ $(RESULTS)/4_2_repair.odb flow/repair_shift.tcl $(ROUTE_COMMON) $(SHIFT_SDC)

$(RESULTS)/4_3_repair_shift.odb: $(STAMPS)/4_3_repair_shift
	MODE=shift $(PNR) -log $(LOGS)/4_3_repair_shift.log flow/repair_shift.tcl

# clock tree report, both modes, both corners
$(STAMPS)/4_4_clock_%: FORCE $(RESULTS)/4_3_repair_shift.odb
	@$(STAMP) $@ $(RESULTS)/4_3_repair_shift.odb scripts/clock_report.tcl $(ROUTE_COMMON) $(FUNC_SDC) $(SHIFT_SDC)

# The report is written beside the target and copied to it only when every
# target is met, so that a miss leaves the report to read and runs again.
$(REPORTS)/4_4_clock_%.rpt: $(STAMPS)/4_4_clock_%
	MODE=$* CLOCK_DB=$(RESULTS)/4_3_repair_shift.odb CLOCK_REPORT=$(REPORTS)/4_4_clock_$*.txt \
	  $(PNR) -log $(LOGS)/4_4_clock_$*.log scripts/clock_report.tcl
	cp $(REPORTS)/4_4_clock_$*.txt $@

# global route
$(STAMPS)/5_1_grt: FORCE $(RESULTS)/4_3_repair_shift.odb
	@$(STAMP) $@ $(RESULTS)/4_3_repair_shift.odb flow/global_route.tcl $(ROUTE_COMMON) $(FUNC_SDC)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/5_1_grt
	$(PNR) -log $(LOGS)/5_1_grt.log flow/global_route.tcl

# detailed route and antenna repair
# A grade with a routed hold margin in its settings routes to 5_2_1_detail
# and repairs hold on the extracted routes, functional mode first, then
# shift; the last of these is its 5_2_route.
ROUTED_HOLD := $(shell echo 'set ::env(FLOW_VARIANT) "$(FLOW_VARIANT)"; source flow/settings.tcl; puts $$routed_hold_margin' | tclsh)
SKEW_REPAIR := $(shell echo 'set ::env(FLOW_VARIANT) "$(FLOW_VARIANT)"; source flow/settings.tcl; \
  puts [expr {[info exists clock_skew_repair] ? $$clock_skew_repair : ""}]' | tclsh)

ifeq ($(ROUTED_HOLD),)
$(STAMPS)/5_2_route: FORCE $(RESULTS)/5_1_grt.odb
	@$(STAMP) $@ $(RESULTS)/5_1_grt.odb flow/detail_route.tcl $(ROUTE_COMMON) $(FUNC_SDC)

$(RESULTS)/5_2_route.odb: $(STAMPS)/5_2_route
	$(PNR) -log $(LOGS)/5_2_route.log flow/detail_route.tcl
else
$(STAMPS)/5_2_1_detail: FORCE $(RESULTS)/5_1_grt.odb
	@$(STAMP) $@ $(RESULTS)/5_1_grt.odb flow/detail_route.tcl $(ROUTE_COMMON) $(FUNC_SDC)

$(RESULTS)/5_2_1_detail.odb: $(STAMPS)/5_2_1_detail
	ROUTE_STAGE=5_2_1_detail $(PNR) -log $(LOGS)/5_2_1_detail.log flow/detail_route.tcl

$(STAMPS)/5_2_2_hold_func: FORCE $(RESULTS)/5_2_1_detail.odb
	@$(STAMP) $@ $(RESULTS)/5_2_1_detail.odb $(RESULTS)/5_2_1_detail.spef flow/route_hold.tcl flow/hold_checks.tcl $(ROUTE_COMMON) \
	  $(FUNC_SDC)

$(RESULTS)/5_2_2_hold_func.odb: $(STAMPS)/5_2_2_hold_func
	MODE=func HOLD_START=5_2_1_detail HOLD_STAGE=5_2_2_hold_func $(PNR) -log $(LOGS)/5_2_2_hold_func.log \
	  flow/route_hold.tcl

ifeq ($(SKEW_REPAIR),)
$(STAMPS)/5_2_route: FORCE $(RESULTS)/5_2_2_hold_func.odb
	@$(STAMP) $@ $(RESULTS)/5_2_2_hold_func.odb $(RESULTS)/5_2_2_hold_func.spef flow/route_hold.tcl flow/hold_checks.tcl \
	  $(ROUTE_COMMON) $(SHIFT_SDC)

$(RESULTS)/5_2_route.odb: $(STAMPS)/5_2_route
	MODE=shift HOLD_START=5_2_2_hold_func HOLD_STAGE=5_2_route $(PNR) -log $(LOGS)/5_2_route.log flow/route_hold.tcl
else
# A grade with a skew repair in its settings ends the shift round in
# 5_2_3_hold_shift, and the repair on that database writes 5_2_route.
$(STAMPS)/5_2_3_hold_shift: FORCE $(RESULTS)/5_2_2_hold_func.odb
	@$(STAMP) $@ $(RESULTS)/5_2_2_hold_func.odb $(RESULTS)/5_2_2_hold_func.spef flow/route_hold.tcl flow/hold_checks.tcl \
	  $(ROUTE_COMMON) $(SHIFT_SDC)

$(RESULTS)/5_2_3_hold_shift.odb: $(STAMPS)/5_2_3_hold_shift
	MODE=shift HOLD_START=5_2_2_hold_func HOLD_STAGE=5_2_3_hold_shift $(PNR) -log $(LOGS)/5_2_3_hold_shift.log \
	  flow/route_hold.tcl

$(STAMPS)/5_2_route: FORCE $(RESULTS)/5_2_3_hold_shift.odb
	@$(STAMP) $@ $(RESULTS)/5_2_3_hold_shift.odb $(RESULTS)/5_2_3_hold_shift.spef flow/clock_eco.tcl flow/hold_checks.tcl \
	  $(ROUTE_COMMON) $(FUNC_SDC)

$(RESULTS)/5_2_route.odb: $(STAMPS)/5_2_route
	MODE=func ECO_START=5_2_3_hold_shift $(PNR) -log $(LOGS)/5_2_route.log flow/clock_eco.tcl
endif
endif

# clock tree report on the extracted routes
$(STAMPS)/5_4_clock_%: FORCE $(RESULTS)/5_2_route.odb
	@$(STAMP) $@ $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route.spef scripts/clock_report.tcl $(ROUTE_COMMON) $(FUNC_SDC) $(SHIFT_SDC)

$(REPORTS)/5_4_clock_%.rpt: $(STAMPS)/5_4_clock_%
	MODE=$* CLOCK_DB=$(RESULTS)/5_2_route.odb CLOCK_REPORT=$(REPORTS)/5_4_clock_$*.txt \
	  CLOCK_PARASITICS=$(RESULTS)/5_2_route.spef $(PNR) -log $(LOGS)/5_4_clock_$*.log scripts/clock_report.tcl
	cp $(REPORTS)/5_4_clock_$*.txt $@

# timing on the extracted routes, both modes
$(STAMPS)/5_5_timing_%: FORCE $(RESULTS)/5_2_route.odb
	@$(STAMP) $@ $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route.spef flow/route_timing.tcl $(ROUTE_COMMON) $(FUNC_SDC) $(SHIFT_SDC)

# The report is written beside the target and copied to it only when no
# slack in the mode is negative.
$(REPORTS)/5_5_timing_%.rpt: $(STAMPS)/5_5_timing_%
	MODE=$* $(PNR) -log $(LOGS)/5_5_timing_$*.log flow/route_timing.tcl
	cp $(REPORTS)/5_5_timing_$*.txt $@

# fill
$(STAMPS)/5_3_fill: FORCE $(RESULTS)/5_2_route.odb
	@$(STAMP) $@ $(RESULTS)/5_2_route.odb flow/fill.tcl $(ROUTE_COMMON)

$(RESULTS)/5_3_fill.odb: $(STAMPS)/5_3_fill
	$(PNR) -log $(LOGS)/5_3_fill.log flow/fill.tcl

# threshold mix, utilization and size of the final layout
$(STAMPS)/5_6_check: FORCE $(RESULTS)/5_3_fill.odb
	@$(STAMP) $@ $(RESULTS)/5_3_fill.def scripts/check_final.tcl scripts/check_common.tcl $(LAYOUT_COMMON)

$(REPORTS)/5_6_check.txt: $(STAMPS)/5_6_check
	CHECK_DEF=$(RESULTS)/5_3_fill.def CHECK_REPORT=$@ $(PNR) -log $(LOGS)/5_6_check.log scripts/check_final.tcl

# netlist of the filled design, for gate-level simulation
$(STAMPS)/6_netlist: FORCE $(RESULTS)/5_3_fill.odb
	@$(STAMP) $@ $(RESULTS)/5_3_fill.odb flow/netlist.tcl flow/settings.tcl $(VARIANT_SETTINGS)

$(RESULTS)/6_final.v: $(STAMPS)/6_netlist
	NETLIST_STAGE=5_3_fill NETLIST_OUT=$@ $(PNR) -log $(LOGS)/6_netlist.log flow/netlist.tcl

# GDS merge
$(RESULTS)/6_final.gds: $(RESULTS)/5_3_fill.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd def_file=$(RESULTS)/5_3_fill.def -rd out=$@ \
	  -rd platform=/opt/orfs/flow/platforms/asap7 2>&1 | tee $(LOGS)/6_gds.log

# hand-off views
# Liberty for each mode at SS, TT and FF, each written in a run of its own
# with only that corner loaded, the abstract and pin table, the constraints
# of each mode as timed, and copies of the GDS, netlist, SPEF and the skew
# report at the crossing registers.
VIEWS := $(BUILD)/views
VIEW_COMMON := $(ROUTE_COMMON) $(subst _SS_,_TT_,$(LIBERTY_FILES))
VIEW_NAMES := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(mode)_$(corner)))
VIEW_FILES := $(VIEWS)/$(DESIGN).lef \
  $(foreach name,$(VIEW_NAMES),$(VIEWS)/$(DESIGN)_$(name).lib) \
  $(foreach mode,func shift,$(VIEWS)/$(DESIGN)_$(mode).sdc $(VIEWS)/$(DESIGN)_clock_$(mode).rpt) \
  $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef

.PHONY: views check_views
.SECONDARY: $(foreach name,$(VIEW_NAMES),$(STAMPS)/7_lib_$(name)) $(foreach mode,func shift,$(STAMPS)/7_sdc_$(mode))

views: $(VIEW_FILES)
check_views: $(REPORTS)/7_views.rpt

$(VIEWS):
	mkdir -p $@

$(STAMPS)/7_lib_%: FORCE $(RESULTS)/5_3_fill.odb | $(VIEWS)
	@$(STAMP) $@ $(RESULTS)/5_3_fill.odb $(RESULTS)/5_2_route.spef flow/views.tcl $(VIEW_COMMON) $(FUNC_SDC) $(SHIFT_SDC)

$(VIEWS)/$(DESIGN)_%.lib: $(STAMPS)/7_lib_%
	MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) VIEWS_DIR=$(VIEWS) \
	  $(PNR) -log $(LOGS)/7_lib_$*.log flow/views.tcl

$(STAMPS)/7_sdc_%: FORCE $(RESULTS)/5_3_fill.odb | $(VIEWS)
	@$(STAMP) $@ $(RESULTS)/5_3_fill.odb flow/view_sdc.tcl $(ROUTE_COMMON) $(FUNC_SDC) $(SHIFT_SDC)

$(VIEWS)/$(DESIGN)_%.sdc: $(STAMPS)/7_sdc_%
	MODE=$* VIEW_CORNER=ss VIEWS_DIR=$(VIEWS) $(PNR) -log $(LOGS)/7_sdc_$*.log flow/view_sdc.tcl

$(STAMPS)/7_abstract: FORCE $(RESULTS)/5_3_fill.odb | $(VIEWS)
	@$(STAMP) $@ $(RESULTS)/5_3_fill.odb flow/abstract.tcl flow/settings.tcl $(VARIANT_SETTINGS)

$(VIEWS)/$(DESIGN).lef: $(STAMPS)/7_abstract
	VIEWS_DIR=$(VIEWS) $(PNR) -log $(LOGS)/7_abstract.log flow/abstract.tcl

$(VIEWS)/$(DESIGN).gds: $(RESULTS)/6_final.gds | $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(RESULTS)/6_final.v | $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).spef: $(RESULTS)/5_3_fill.odb | $(VIEWS)
	cp $(RESULTS)/5_2_route.spef $@

$(VIEWS)/$(DESIGN)_clock_%.rpt: $(REPORTS)/5_4_clock_%.rpt | $(VIEWS)
	cp $< $@

# views against the final layout and each other; the report is copied to
# the target only when every check passes
$(REPORTS)/7_views.rpt: $(VIEW_FILES) scripts/check_views.py
	python3 scripts/check_views.py --period $(CLK_ROOT_PERIOD) $(VIEWS) $(RESULTS) $(REPORTS)/7_views.txt
	cp $(REPORTS)/7_views.txt $@
