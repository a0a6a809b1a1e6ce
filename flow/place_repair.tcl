# Setup repair on the global placement, before legalization
estimate_parasitics -placement
repair_timing_helper -setup

# Supply pins of the repair buffers
global_connect
