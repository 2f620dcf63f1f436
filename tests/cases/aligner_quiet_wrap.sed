# channel 0's saturation compare reads channel 1's quiet counter (mutant 1 of the mutants check)
s/quiet_cycles\[channel\] != 20'hFFFFF/quiet_cycles[1] != 20'hFFFFF/
