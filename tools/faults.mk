# Equivalence fault of scripts/faults.mk, checked with eqcheck

# The job of make equiv runs twice on one reference: on the placed netlist
# as it is, which must pass, and on a copy in which one AND2 has become an
# OR2 of the same drive. The copy is only checked once the netlist itself
# passes, so a reference that no longer matches the netlist is not taken
# for a catch. Only exit 1 with the verdict NOT-EQUIVALENT counts.
# The gate is the AND2 nearest the next-state input of ahb_hreadyout, which
# eqcheck traced to that port in frame 293. The same swap beside eg_valid was
# caught on an earlier netlist but ended with no answer (exit 2) on the
# frozen one after 801 s, as did swaps deeper in the datapath (gearbox, AHB
# read decode) at 300 s, so the faulty copy gets a wall of 900 s.
FAULT_NETLIST ?= $(FAULT_RESULTS)/3_1_place.v
FAULT_GATE := u_ahb/ahb_hreadyout$$_SDFFE_PP1P_
FAULT_EQUIV_WALL := 900
EQUIV_FAULT = $(FAULTS)/equivalence

$(FAULTS)/equivalence.verdict: FORCE
	$(call catch,equivalence,mkdir -p $(EQUIV_FAULT)/netlist $(EQUIV_FAULT)/swapped \
	  && cp $(FAULT_NETLIST) $(EQUIV_FAULT)/netlist/3_1_place.v \
	  && python3 tests/faults/gate_swap.py $(FAULT_NETLIST) $(EQUIV_FAULT)/swapped/3_1_place.v '$(FAULT_GATE)' >&2 \
	  && printf '%s\n' '"verdict":"NOT-EQUIVALENT"',\
	  $(let RESULTS EQUIV_DIR,$(EQUIV_FAULT)/netlist $(EQUIV_FAULT)/netlist/equiv,\
	    mkdir -p $(EQUIV_DIR)/in && $(EQUIV_REF) && $(EQUIV_JOB) && $(EQUIV_RUN)) \
	  && $(let RESULTS EQUIV_DIR,$(EQUIV_FAULT)/swapped $(EQUIV_FAULT)/swapped/equiv,\
	    mkdir -p $(EQUIV_DIR)/in && cp $(EQUIV_FAULT)/netlist/equiv/in/ref.v $(EQUIV_FAULT)/netlist/equiv/in/ref.v.boxes $(EQUIV_DIR)/in \
	    && $(EQUIV_JOB) --wall $(FAULT_EQUIV_WALL) && $(EQUIV_RUN)),\
	  $(EQUIV_FAULT)/swapped/equiv/report.json,"exit_code": ?1[^0-9])
