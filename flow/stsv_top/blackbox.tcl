# The partition stands as a black box with its ports alone, since OpenSTA's netlist
# reader takes no parameters on a cell
setparam -unset TAPS t:stsv_corr

# Both banks take the same write data, and synthesis merged their data registers into one
# set that placement put beside bank 1, 900 um from bank 0's pins (run r29). Each bank
# keeps its own, so that they can stand at its pins.
setattr -set keep 1 {stsv_sram_256x32*/t:$dff}
