# unknown-value check of every output after reset, RTL and routed netlist
XCHECK_DIR     := $(BUILD)/xcheck
XCHECK_TB      := tb/$(DESIGN)_xcheck_tb.sv
XCHECK_NETLIST ?= $(RESULTS)/6_final.v
XCHECK_CELLS   := $(shell echo 'source flow/settings.tcl; puts $$platform_dir' | tclsh)/verilog/stdcell
XCHECK_MODELS  := $(sort $(wildcard models/*.sv))
XCHECK_SIM      = poppy sim --top $(DESIGN)_xcheck_tb --seed 1 --threads $(THREADS) --build-threads $(THREADS) \
  --timescale 1ns/1ps

# The sequential models hold the clock gate of release 3.1's RTL.
XCHECK_RTL_FILES := $(RTL_FILES) $(XCHECK_MODELS) $(XCHECK_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(XCHECK_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v $(XCHECK_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(XCHECK_TB)
XCHECK_KIT_MODELS := $(addprefix $(XCHECK_CELLS)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)

.PHONY: xcheck_rtl xcheck_netlist xcheck_fault

xcheck_rtl: | $(REPORTS) $(LOGS)
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_RTL_FILES) > $(XCHECK_DIR)/rtl.f
	$(XCHECK_SIM) -f $(XCHECK_DIR)/rtl.f 2>&1 | tee $(LOGS)/xcheck_rtl.log
	grep -x 'XCHECK PASS' $(LOGS)/xcheck_rtl.log
	grep -E '^(xcheck|XCHECK)' $(LOGS)/xcheck_rtl.log > $(REPORTS)/xcheck_rtl.txt

# The kit has behavioural models of its RVT cells only, and the netlist also
# uses LVT and SLVT cells of the same functions, so renamed copies of the RVT
# models are made here. They keep the UDP names, which every model file
# defines again anyway. The netlist is not a prerequisite, so that this
# target never rebuilds a layout stage.
xcheck_netlist: | $(REPORTS) $(LOGS)
	test -f $(XCHECK_NETLIST) || { echo "xcheck: no netlist $(XCHECK_NETLIST)"; exit 1; }
	rm -rf $(XCHECK_DIR)/cells
	mkdir -p $(XCHECK_DIR)/cells
	for model in $(XCHECK_KIT_MODELS); do \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(XCHECK_DIR)/cells/$$(basename $$model | sed "s/RVT/$${vt}VT/"); \
	  done; \
	done
	printf '%s\n' $(XCHECK_KIT_MODELS) $(XCHECK_DIR)/cells/*.v $(XCHECK_MODELS) $(XCHECK_NETLIST) $(XCHECK_TB) \
	  > $(XCHECK_DIR)/netlist.f
	$(XCHECK_SIM) -nospecify -f $(XCHECK_DIR)/netlist.f 2>&1 | tee $(LOGS)/xcheck_netlist.log
	grep -x 'XCHECK PASS' $(LOGS)/xcheck_netlist.log
	grep -E '^(xcheck|XCHECK)' $(LOGS)/xcheck_netlist.log > $(REPORTS)/xcheck_netlist.txt

# Two planted faults on the RTL. The run that never sees a reset must fail
# for an unknown output, and the run without ingress frames must fail because
# eg_data was never checked, not for a compile error in either case.
xcheck_fault: | $(REPORTS) $(LOGS)
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_RTL_FILES) > $(XCHECK_DIR)/rtl.f
	if $(XCHECK_SIM) -f $(XCHECK_DIR)/rtl.f +no_reset > $(LOGS)/xcheck_fault.log 2>&1; then \
	  echo "xcheck_fault: the run without reset passed"; exit 1; \
	fi
	grep -E 'unknown \(|XCHECK FAIL' $(LOGS)/xcheck_fault.log | grep -v '^ ' > $(REPORTS)/xcheck_fault.txt
	grep -q 'XCHECK FAIL' $(REPORTS)/xcheck_fault.txt
	grep -q 'unknown (' $(REPORTS)/xcheck_fault.txt
	echo "xcheck_fault: the run without reset failed as it must"
	if $(XCHECK_SIM) -f $(XCHECK_DIR)/rtl.f +no_traffic > $(LOGS)/xcheck_fault_traffic.log 2>&1; then \
	  echo "xcheck_fault: the run without traffic passed"; exit 1; \
	fi
	grep -E '^(xcheck|XCHECK)|not exercised|XCHECK FAIL' $(LOGS)/xcheck_fault_traffic.log | grep -v '^ ' \
	  > $(REPORTS)/xcheck_fault_traffic.txt
	grep -q 'XCHECK FAIL' $(REPORTS)/xcheck_fault_traffic.txt
	grep -q 'eg_data not exercised' $(REPORTS)/xcheck_fault_traffic.txt
	! grep -q 'unknown (' $(LOGS)/xcheck_fault_traffic.log
	echo "xcheck_fault: the run without traffic failed as it must"

# scan shift simulation (scripts/scan_flush.mk), built by the simulator's
# Verilator-compatible front end
SCAN_FLUSH_SIM = poppy verilate
