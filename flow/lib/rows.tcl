# Rows around the macros
# The side keep-out holds each row's rail ends clear of the macro's Metal1 obstruction.
# Macros are placed off the row grid in y, with the same clearance built in.
cut_rows -halo_width_x $::env(MACRO_KEEPOUT) -halo_width_y 0
