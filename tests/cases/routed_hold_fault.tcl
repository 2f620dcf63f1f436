# Settings of the routed hold checks' planted fault: the grade's, with the
# signal layers cut to M2 to M4
source flow/1250.tcl
set signal_layers M2-M4
