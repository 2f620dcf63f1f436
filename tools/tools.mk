# Tool command lines for the Makefile stages

# synthesis
SYNTH = gatesyn --run-record $(RESULTS)/1_synth.run.json tools/synth.tcl

# place and route, and the floorplan check
PNR = laypnr -threads $(THREADS) -no_init -no_splash -exit
