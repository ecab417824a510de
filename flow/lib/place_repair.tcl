# Setup repair at placement, against ideal clocks, then the supplies of the new cells
estimate_parasitics -placement
repair_timing_helper -setup
global_connect
