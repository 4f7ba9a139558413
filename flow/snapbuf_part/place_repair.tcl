# SETUP REPAIR AFTER PLACEMENT
# The misses left after global placement lie on RVT gates of short logic paths, and a Vt swap closes
# them. Hold waits for the clock tree, because the clocks are still ideal here.
estimate_parasitics -placement
repair_timing_helper -setup
