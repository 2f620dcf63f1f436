# Vicosa-CBR timing views at the chip, against the routed block, outside CI.
# Included by the Makefile, whose variables it uses.

# The views and the routed results they were written from. Both are only
# read, and neither is a prerequisite, so that a kept layout is never rebuilt.
VIEWS_DIR ?= $(BUILD)/views
CHIP_DIR ?= $(BUILD)/chip_views
CHIP_MODES ?= func shift
CHIP_CORNERS ?= ss tt ff
CHIP_TOLERANCE ?= 5
CHIP_RUNS = $(foreach mode,$(CHIP_MODES),$(foreach corner,$(CHIP_CORNERS),$(mode)_$(corner)))

# every run of one mode and corner, block and chip
chip_mode = $(firstword $(subst _, ,$(1)))
chip_corner = $(lastword $(subst _, ,$(1)))
chip_env = MODE=$(call chip_mode,$(2)) VIEW_CORNER=$(call chip_corner,$(2)) CHIP_OUT=$(1) \
  RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(1)

# Each corner runs in a session of its own, the block first, because the
# chip's outside clocks take the arrivals of the block's reference registers.
define chip_run
mkdir -p $(1)
$(call chip_env,$(1),$(2)) BLOCK_NETLIST=$(RESULTS)/6_final.v BLOCK_PARASITICS=$(RESULTS)/5_2_route.spef \
  $(PNR) -log $(1)/block_$(2).log chip/block_sta.tcl
python3 chip/make_wrapper.py $(call chip_mode,$(2)) $(3)/$(DESIGN)_$(2).lib $(1)/$(DESIGN)_chip_$(2).v
$(call chip_env,$(1),$(2)) CHIP_VIEW=$(3)/$(DESIGN)_$(2).lib CHIP_ABSTRACT=$(3)/$(DESIGN).lef \
  CHIP_NETLIST=$(1)/$(DESIGN)_chip_$(2).v CHIP_REFERENCE=$(1)/block_$(2)_reference.txt \
  $(PNR) -log $(1)/chip_$(2).log chip/chip_sta.tcl
endef

.PHONY: chip_views chip_views_fault

# The runs go one after another, since each takes THREADS.
.NOTPARALLEL: chip_views

$(CHIP_DIR)/chip_%.txt: FORCE
	rm -f $(CHIP_DIR)/block_$*.txt $(CHIP_DIR)/block_$*_reference.txt $@
	$(call chip_run,$(CHIP_DIR),$*,$(VIEWS_DIR))

chip_views: $(foreach run,$(CHIP_RUNS),$(CHIP_DIR)/chip_$(run).txt)
	python3 scripts/check_chip_views.py --tolerance $(CHIP_TOLERANCE) --runs '$(CHIP_RUNS)' \
	  $(CHIP_DIR) $(VIEWS_DIR) $(CHIP_DIR)/chip_views.rpt

# planted fault: the functional SS view with every arc of ch0_valid removed
# The check must end with exit 1 and name the missing arc. A run that fails
# for other reasons only, or cannot run, does not count as a catch.
CHIP_FAULT_DIR ?= $(BUILD)/chip_views_fault
CHIP_FAULT_PIN := ch0_valid

chip_views_fault:
	rm -rf $(CHIP_FAULT_DIR)
	mkdir -p $(CHIP_FAULT_DIR)/views
	cp $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_func.sdc $(CHIP_FAULT_DIR)/views
	awk -v pin='$(CHIP_FAULT_PIN)' -f chip/drop_arcs.awk $(VIEWS_DIR)/$(DESIGN)_func_ss.lib \
	  > $(CHIP_FAULT_DIR)/views/$(DESIGN)_func_ss.lib
	! cmp -s $(VIEWS_DIR)/$(DESIGN)_func_ss.lib $(CHIP_FAULT_DIR)/views/$(DESIGN)_func_ss.lib
	$(call chip_run,$(CHIP_FAULT_DIR),func_ss,$(CHIP_FAULT_DIR)/views)
	status=0; python3 scripts/check_chip_views.py --tolerance $(CHIP_TOLERANCE) --runs func_ss \
	  $(CHIP_FAULT_DIR) $(CHIP_FAULT_DIR)/views $(CHIP_FAULT_DIR)/chip_views.rpt || status=$$?; \
	if [ $$status -ne 1 ]; then echo "chip_views_fault: the check ended with $$status, not 1"; exit 1; fi
	grep -E '^FAIL func ss ingress $(CHIP_FAULT_PIN) (setup|hold): no path' $(CHIP_FAULT_DIR)/chip_views.rpt
	@echo "chip_views_fault: caught"
