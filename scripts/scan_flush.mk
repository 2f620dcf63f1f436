# Scan shift simulation of the final netlist, included by the Makefile

SCAN_FLUSH_DIR    ?= $(BUILD)/scan_flush
SCAN_FLUSH_SIM    ?= verilator
SCAN_FLUSH_KIT    := $(shell echo 'source flow/settings.tcl; puts $$platform_dir/verilog/stdcell' | tclsh)
SCAN_FLUSH_MODELS := $(sort $(wildcard models/*.sv))
SCAN_FLUSH_CHAINS ?= $(REPORTS)/3_4_scan_chains.txt
SCAN_FLUSH_HOLD   := scan_mode=1 scan_en=1 rst_n=1 hresetn=1
SCAN_FLUSH_FAULTS := si_swap se_tie

SCAN_FLUSH = python3 scripts/scan_flush.py
SCAN_FLUSH_ARGS = --kit $(SCAN_FLUSH_KIT) --models models $(addprefix --hold ,$(SCAN_FLUSH_HOLD)) \
  --clock scan_clk --period 10 --threads $(THREADS) --verilator "$(SCAN_FLUSH_SIM)"

.PHONY: scan_flush scan_flush_fault

scan_flush: $(REPORTS)/6_scan_flush.txt

# The netlist is hashed but is no prerequisite, so that this check never
# starts the layout stages. Run netlist_final first.
$(STAMPS)/6_scan_flush: FORCE | $(STAMPS)
	@$(STAMP) $@ $(RESULTS)/6_final.v scripts/scan_flush.py scripts/scan_flush.mk $(SCAN_FLUSH_MODELS) $(wildcard $(SCAN_FLUSH_KIT)/*.v)

$(REPORTS)/6_scan_flush.txt: $(STAMPS)/6_scan_flush | $(REPORTS) $(LOGS)
	$(SCAN_FLUSH) check $(RESULTS)/6_final.v $@ --work $(SCAN_FLUSH_DIR)/netlist \
	  --flow-report $(SCAN_FLUSH_CHAINS) $(SCAN_FLUSH_ARGS) 2>&1 | tee $(LOGS)/6_scan_flush.log

# Each kind of fault goes into its own copy of the netlist, and the target
# passes only where the check fails on exactly the chains that were broken.
scan_flush_fault: | $(REPORTS) $(LOGS)
	@test -f $(RESULTS)/6_final.v || { echo "scan_flush_fault: no $(RESULTS)/6_final.v"; exit 1; }
	for kind in $(SCAN_FLUSH_FAULTS); do \
	  $(SCAN_FLUSH) fault $(RESULTS)/6_final.v $(REPORTS)/6_scan_flush_fault_$$kind.txt --kind $$kind \
	    --work $(SCAN_FLUSH_DIR)/fault_$$kind $(SCAN_FLUSH_ARGS) 2>&1 | tee $(LOGS)/6_scan_flush_fault_$$kind.log \
	    || exit 1; \
	done
