# Tool command lines for the Makefile stages

# synthesis
SYNTH = gatesyn --run-record $(RESULTS)/1_synth.run.json tools/synth.tcl

# place and route, and the floorplan check
PNR = laypnr -threads $(THREADS) -no_init -no_splash -exit

# equivalence: reference from the RTL, job file, check
# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with everything it reads one folder below.
EQUIV_REF = gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(LIBERTY_FILES)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
  --threads $(THREADS) --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL)
EQUIV_JOB = python3 tools/equiv_job.py --dir $(EQUIV_DIR) --top $(DESIGN) --netlist $(EQUIV_NETLIST) \
  --stages $(SYNTH_STAGES) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) $(addprefix --clock ,$(CLOCK_PORTS)) \
  $(addprefix --constant ,$(TEST_HOLD)) --threads $(THREADS) --wall $(EQUIV_WALL) $(LIBERTY_FILES)
EQUIV_RUN = (cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml)
