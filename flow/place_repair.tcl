# Setup repair on the global placement, before legalization. scan_en and test_mode
# are held at 0 for it, as in the functional mode: the paths they open are shift
# paths at 10 ns, and are left free for the hold repair after the clock tree.
set test_pins [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_pins
estimate_parasitics -placement
repair_timing_helper -setup
unset_case_analysis $test_pins

# Supply pins of the repair buffers
global_connect
