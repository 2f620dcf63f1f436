# Long bench runs outside sign-off, in the simulator (poppy)

# A quiet channel past the range of the aligner's 20-bit counter, once per
# channel: about 2.1 million clk_root cycles, 8 s of simulation.
QUIET_DIR   := $(BUILD)/quiet
QUIET_CELLS := $(shell echo 'source flow/settings.tcl; puts $$platform_dir' | tclsh)/verilog/stdcell
QUIET_TB_DIR ?= tb
QUIET_FILES := $(sort $(wildcard models/*.sv)) $(QUIET_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(QUIET_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v $(QUIET_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(QUIET_TB_DIR)/cbr_ref_model.sv $(QUIET_TB_DIR)/$(DESIGN)_tb.sv
QUIET_SIM    = poppy sim --top $(DESIGN)_tb --seed 1 --threads $(THREADS) --build-threads $(THREADS) \
  --timescale 1ns/1ps +test=quiet +seed=1
QUIET_FAULT_SED ?= tests/cases/aligner_quiet_wrap.sed

.PHONY: quiet_test quiet_test_fault

quiet_test: | $(LOGS)
	mkdir -p $(QUIET_DIR)
	printf '%s\n' $(RTL_FILES) $(QUIET_FILES) > $(QUIET_DIR)/rtl.f
	$(QUIET_SIM) -f $(QUIET_DIR)/rtl.f 2>&1 | tee $(LOGS)/quiet_test.log
	test "$$(tail -n 1 $(LOGS)/quiet_test.log)" = "BENCH PASS"

# The same run on a copy of the RTL in which channel 0's counter wraps to 0
# instead of stopping. It must fail on the held fragment, not on a compile
# error, and the copy must differ from the RTL.
quiet_test_fault: | $(LOGS)
	rm -rf $(QUIET_DIR)/fault
	mkdir -p $(QUIET_DIR)/fault
	sed -f $(QUIET_FAULT_SED) rtl/cbr_aligner.sv > $(QUIET_DIR)/fault/cbr_aligner.sv
	if cmp -s rtl/cbr_aligner.sv $(QUIET_DIR)/fault/cbr_aligner.sv; then \
	  echo "quiet_test_fault: $(QUIET_FAULT_SED) left the aligner as it was"; exit 1; \
	fi
	printf '%s\n' $(filter-out rtl/cbr_aligner.sv,$(RTL_FILES)) $(QUIET_DIR)/fault/cbr_aligner.sv $(QUIET_FILES) \
	  > $(QUIET_DIR)/fault.f
	if $(QUIET_SIM) -f $(QUIET_DIR)/fault.f > $(LOGS)/quiet_test_fault.log 2>&1; then \
	  echo "quiet_test_fault: the run on the wrapping counter passed"; exit 1; \
	fi
	grep 'held with channel 0 quiet' $(LOGS)/quiet_test_fault.log
	test "$$(tail -n 1 $(LOGS)/quiet_test_fault.log)" != "BENCH PASS"
	echo "quiet_test_fault: the run on the wrapping counter failed as it must"
