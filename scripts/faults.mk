# Vicosa-CBR own checks, each seen to fail on one planted fault. Included
# by the Makefile, whose variables it uses.

# Every fault is planted in a copy under FAULTS, and the results it is made
# from are only read. They are not prerequisites either, so that a kept set
# of results is never rebuilt: run the flow up to fill and equiv first, and
# set FAULTS outside BUILD when BUILD holds a kept set.
FAULTS ?= $(BUILD)/faults
FAULT_RESULTS := $(RESULTS)
FAULT_NAMES := macro_orientation macro_row pin_pitch macro_halo slvt_share utilization clock_insertion route_timing \
  view_corners equivalence
ifneq ($(ROUTED_HOLD),)
FAULT_NAMES += routed_hold
endif
ifneq ($(CLOCK_GATE_FAULT),)
FAULT_NAMES += clock_gate
endif
SLVT_LEF = $(shell echo 'source flow/settings.tcl; puts [lsearch -inline $$cell_lefs *_SL_*]' | tclsh)

.PHONY: check_faults $(addprefix fault_,$(FAULT_NAMES))

# The faults run one after another, since each check takes THREADS.
.NOTPARALLEL: check_faults

check_faults: $(foreach name,$(FAULT_NAMES),$(FAULTS)/$(name).verdict)
	@echo "faults:"
	@cat $^
	@! grep -q 'NOT CAUGHT' $^

$(addprefix fault_,$(FAULT_NAMES)): fault_%: $(FAULTS)/%.verdict
	@grep -q ': caught' $<

# A fault counts as caught only when the check exits 1, writes its verdict
# and names the planted fault in it. A crash or a missing tool leaves no
# verdict, and a fault that could not be planted is not caught either.
# Arguments: fault, planting commands (they print the expected words),
# check commands, report, verdict pattern.
define catch
@rm -rf $(FAULTS)/$(1) && mkdir -p $(FAULTS)/$(1)
@if ! { $(2); } > $(FAULTS)/$(1)/expected.txt 2> $(FAULTS)/$(1)/plant.log; then \
  echo "$(1): NOT CAUGHT, not planted (see $(FAULTS)/$(1)/plant.log)" > $@; \
else \
  status=0; { $(3); } > $(FAULTS)/$(1)/check.out 2>&1 || status=$$?; \
  if [ $$status -eq 1 ] && grep -qE '$(5)' $(4) 2>/dev/null \
     && grep -F -f $(FAULTS)/$(1)/expected.txt $(4) > $(FAULTS)/$(1)/caught.txt; then \
    echo "$(1): caught: $$(head -c 300 $(FAULTS)/$(1)/caught.txt | head -1)" > $@; \
  else \
    echo "$(1): NOT CAUGHT, exit $$status (see $(4))" > $@; \
  fi; \
fi
@cat $@
endef

floorplan_check = CHECK_DEF=$(FAULTS)/$(1)/3_1_place.def CHECK_REPORT=$(FAULTS)/$(1)/check.txt \
  $(PNR) -log $(FAULTS)/$(1)/check.log scripts/check_floorplan.tcl
final_check = CHECK_DEF=$(FAULTS)/$(1)/5_3_fill.def CHECK_REPORT=$(FAULTS)/$(1)/check.txt \
  $(PNR) -log $(FAULTS)/$(1)/check.log scripts/check_final.tcl

# floorplan check
FAULT_MACRO := u_buffer/g_bank[0].u_high/u_ram
FAULT_HALO_MACRO := u_aligner/g_channel[1].u_store/u_regfile

$(FAULTS)/macro_orientation.verdict: FORCE
	$(call catch,macro_orientation,python3 tests/faults/macro_orientation.py $(FAULT_RESULTS)/3_1_place.def \
	  $(FAULTS)/macro_orientation/3_1_place.def '$(FAULT_MACRO)',$(call floorplan_check,macro_orientation),\
	  $(FAULTS)/macro_orientation/check.txt,^FAILED)

$(FAULTS)/macro_row.verdict: FORCE
	$(call catch,macro_row,python3 tests/faults/macro_row.py $(FAULT_RESULTS)/3_1_place.def \
	  $(FAULTS)/macro_row/3_1_place.def '$(FAULT_HALO_MACRO)',$(call floorplan_check,macro_row),\
	  $(FAULTS)/macro_row/check.txt,^FAILED)

$(FAULTS)/pin_pitch.verdict: FORCE
	$(call catch,pin_pitch,python3 tests/faults/pin_pitch.py $(FAULT_RESULTS)/3_1_place.def \
	  $(FAULTS)/pin_pitch/3_1_place.def 'ch0_data[5]' 24,$(call floorplan_check,pin_pitch),\
	  $(FAULTS)/pin_pitch/check.txt,^FAILED)

$(FAULTS)/macro_halo.verdict: FORCE
	$(call catch,macro_halo,python3 tests/faults/halo_cell.py $(FAULT_RESULTS)/3_1_place.def \
	  $(FAULTS)/macro_halo/3_1_place.def '$(FAULT_HALO_MACRO)',$(call floorplan_check,macro_halo),\
	  $(FAULTS)/macro_halo/check.txt,^FAILED)

# final layout check
$(FAULTS)/slvt_share.verdict: FORCE
	$(call catch,slvt_share,python3 tests/faults/slvt_swap.py $(FAULT_RESULTS)/5_3_fill.def \
	  $(FAULTS)/slvt_share/5_3_fill.def $(SLVT_LEF),$(call final_check,slvt_share),\
	  $(FAULTS)/slvt_share/check.txt,^FAILED)

$(FAULTS)/utilization.verdict: FORCE
	$(call catch,utilization,python3 tests/faults/decap_fill.py $(FAULT_RESULTS)/5_3_fill.def \
	  $(FAULTS)/utilization/5_3_fill.def,$(call final_check,utilization),\
	  $(FAULTS)/utilization/check.txt,^FAILED)

# clock report
# Two delay cells of about 65 ps each at the slow corner go after the clk_d2
# scan mux in a copy of the routed database, and the report reads the routed
# SPEF. The two new nets have no parasitics in it, and the old root net keeps
# its own without the mux pin, which the timer warns about. Insertion delay
# is judged in mode func alone.
FAULT_CLOCK_STAGES := 2
FAULT_CLOCK_MASTER := HB4xp67_ASAP7_75t_L

$(FAULTS)/clock_insertion.verdict: FORCE
	$(call catch,clock_insertion,FAULT_SOURCE=$(FAULT_RESULTS)/5_2_route.odb FAULT_DB=$(FAULTS)/clock_insertion/5_2_route.odb \
	  FAULT_STAGES=$(FAULT_CLOCK_STAGES) FAULT_MASTER=$(FAULT_CLOCK_MASTER) \
	  $(PNR) -log $(FAULTS)/clock_insertion/plant.txt tests/faults/clock_delay_chain.tcl > /dev/null \
	  && printf '%s\n' 'clk_d2 ss: insertion' 'clk_d2 -> clk_root ss: skew',\
	  MODE=func CLOCK_DB=$(FAULTS)/clock_insertion/5_2_route.odb CLOCK_REPORT=$(FAULTS)/clock_insertion/clock_func.txt \
	  CLOCK_PARASITICS=$(FAULT_RESULTS)/5_2_route.spef $(PNR) -log $(FAULTS)/clock_insertion/check.log scripts/clock_report.tcl,\
	  $(FAULTS)/clock_insertion/clock_func.txt,^FAILED)

# Two delay cells go behind one clock gate (CLOCK_GATE_FAULT), which makes
# its group of registers about 100 ps late, so the clk_root tree's skew must
# fail at both corners.
$(FAULTS)/clock_gate.verdict: FORCE
	$(call catch,clock_gate,FAULT_SOURCE=$(FAULT_RESULTS)/5_2_route.odb FAULT_DB=$(FAULTS)/clock_gate/5_2_route.odb \
	  FAULT_ROOT='$(CLOCK_GATE_FAULT)' FAULT_PIN=GCLK FAULT_STAGES=$(FAULT_CLOCK_STAGES) FAULT_MASTER=$(FAULT_CLOCK_MASTER) \
	  $(PNR) -log $(FAULTS)/clock_gate/plant.txt tests/faults/clock_delay_chain.tcl > /dev/null \
	  && printf '%s\n' 'clk_root ss: skew' 'clk_root ff: skew',\
	  MODE=func CLOCK_DB=$(FAULTS)/clock_gate/5_2_route.odb CLOCK_REPORT=$(FAULTS)/clock_gate/clock_func.txt \
	  CLOCK_PARASITICS=$(FAULT_RESULTS)/5_2_route.spef $(PNR) -log $(FAULTS)/clock_gate/check.log scripts/clock_report.tcl,\
	  $(FAULTS)/clock_gate/clock_func.txt,^FAILED)

# route timing
# The routed layout is timed with clk_root at 700 ps, which no release meets,
# and the stage must stop on the negative setup slack in functional mode.
FAULT_PERIOD_SDC := tests/cases/period_700.sdc

$(FAULTS)/route_timing.verdict: FORCE
	$(call catch,route_timing,test -f $(FAULT_RESULTS)/5_2_route.odb && echo 'negative slack in func mode',\
	  MODE=func PERIOD_SDC=$(FAULT_PERIOD_SDC) RESULTS_DIR=$(FAULT_RESULTS) REPORTS_DIR=$(FAULTS)/route_timing \
	  $(PNR) -log $(FAULTS)/route_timing/check.log flow/route_timing.tcl,\
	  $(FAULTS)/route_timing/check.log,route timing: negative slack)

# routed hold round, on a grade with a routed hold margin
# The checks that end a round run on the first detailed route, before any
# routed repair, with settings that cut the signal layers to M2 to M4, so
# hold stays under the margin and the fresh global route overflows. Both
# must be named.
ifneq ($(ROUTED_HOLD),)
$(FAULTS)/routed_hold.verdict: FORCE
	$(call catch,routed_hold,test -f $(FAULT_RESULTS)/5_2_1_detail.odb \
	  && printf '%s\n' 'ps margin after repair' 'gcell edges over the derated capacity',\
	  FLOW_VARIANT=../tests/cases/routed_hold_fault MODE=func CHECK_STAGE=5_2_1_detail RESULTS_DIR=$(FAULT_RESULTS) \
	  REPORTS_DIR=$(FAULTS)/routed_hold $(PNR) -log $(FAULTS)/routed_hold/check.log scripts/check_routed_hold.tcl,\
	  $(FAULTS)/routed_hold/check.log,routed hold: under .* gcell edges over the derated capacity)
endif

# hand-off views
# The fast functional view is written again with the slow corner loaded
# beside it, and stands among links to the views of make views.
FAULT_VIEWS := $(VIEWS)

$(FAULTS)/view_corners.verdict: FORCE
	$(call catch,view_corners,mkdir -p $(FAULTS)/view_corners/views \
	  && ln -s $(abspath $(filter-out %_func_ff.lib,$(wildcard $(FAULT_VIEWS)/*))) $(FAULTS)/view_corners/views \
	  && MODE=func RESULTS_DIR=$(FAULT_RESULTS) FAULT_VIEW=$(FAULTS)/view_corners/views/$(DESIGN)_func_ff.lib \
	  $(PNR) -log $(FAULTS)/view_corners/plant.txt tests/faults/view_two_corners.tcl > /dev/null \
	  && echo 'FAIL corner order func',\
	  python3 scripts/check_views.py --period $(CLK_ROOT_PERIOD) $(FAULTS)/view_corners/views $(FAULT_RESULTS) $(FAULTS)/view_corners/check.txt,\
	  $(FAULTS)/view_corners/check.txt,^FAILED)

# equivalence, whose commands stand with the tools
include tools/faults.mk
