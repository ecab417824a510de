# The partition stands as a black box with its ports alone, since OpenSTA's netlist
# reader takes no parameters on a cell
setparam -unset TAPS t:stsv_corr
