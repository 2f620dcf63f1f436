# Equivalence fault of scripts/faults.mk, checked with eqcheck

# The job of make equiv runs twice on one reference: on the placed netlist
# as it is, which must pass, and on a copy in which one two-input gate has
# become its dual of the same drive and flavour (AND2 and OR2, NAND2 and
# NOR2). The copy is only checked once the netlist itself passes, so a
# reference that no longer matches the netlist is not taken for a catch.
# Only exit 1 with the verdict NOT-EQUIVALENT counts.
# The gate is the nearest such one to the next-state input of ahb_hreadyout
# (tests/faults/gate_swap.py). An AND2x2 alone was not enough, because
# release 2.0's placed netlist has none within five gates of that flop. The
# same swap beside eg_valid was caught on an earlier netlist but ended with
# no answer (exit 2) on the frozen one after 801 s, as did swaps deeper in
# the datapath (gearbox, AHB read decode) at 300 s, so the faulty copy gets
# a wall of 900 s.
FAULT_NETLIST ?= $(FAULT_RESULTS)/3_1_place.v
FAULT_GATE := u_ahb/ahb_hreadyout$$_SDFFE_PP1P_
FAULT_EQUIV_WALL := 900
EQUIV_FAULT = $(FAULTS)/equivalence

$(FAULTS)/equivalence.verdict: FORCE
	$(call catch,equivalence,mkdir -p $(EQUIV_FAULT)/netlist $(EQUIV_FAULT)/swapped \
	  && cp $(FAULT_NETLIST) $(EQUIV_FAULT)/netlist/3_1_place.v \
	  && python3 tests/faults/gate_swap.py $(FAULT_NETLIST) $(EQUIV_FAULT)/swapped/3_1_place.v '$(FAULT_GATE)' \
	    $(LIBERTY_FILES) >&2 \
	  && printf '%s\n' '"verdict":"NOT-EQUIVALENT"',\
	  $(let RESULTS EQUIV_DIR,$(EQUIV_FAULT)/netlist $(EQUIV_FAULT)/netlist/equiv,\
	    mkdir -p $(EQUIV_DIR)/in && $(EQUIV_REF) && $(EQUIV_JOB) && $(EQUIV_RUN)) \
	  && $(let RESULTS EQUIV_DIR,$(EQUIV_FAULT)/swapped $(EQUIV_FAULT)/swapped/equiv,\
	    mkdir -p $(EQUIV_DIR)/in && cp $(EQUIV_FAULT)/netlist/equiv/in/ref.v $(EQUIV_FAULT)/netlist/equiv/in/ref.v.boxes $(EQUIV_DIR)/in \
	    && $(EQUIV_JOB) --wall $(FAULT_EQUIV_WALL) && $(EQUIV_RUN)),\
	  $(EQUIV_FAULT)/swapped/equiv/report.json,"exit_code": ?1[^0-9])

# release 1.1: the ECO's netlist before layout against the patched RTL, with
# the release's synthesis stages as hints and the wall of make eco_equiv
.PHONY: eco_fault_equivalence

eco_fault_equivalence:
	$(ECO_MAKE) SYNTH_STAGES=$(SYNTH_STAGES) EQUIV_WALL=600 FAULT_NETLIST=$(ECO_RESULTS)/1_synth_eco.v \
	  fault_equivalence
