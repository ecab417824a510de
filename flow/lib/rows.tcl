# Rows around the macros
# The side keep-out holds each row's rail ends clear of the macro's Metal1 obstruction.
# Above and below, the SRAM's n-well reaches 0.225 um past its pin edge, and the kit
# wants 1.8 um of p-well to a cell's n-well on another net (NW.b1). A row 2.2 um from
# the macro broke it, so rows closer than MACRO_WELL_CLEARANCE are cut.
cut_rows -halo_width_x $::env(MACRO_KEEPOUT) -halo_width_y $::env(MACRO_WELL_CLEARANCE)
