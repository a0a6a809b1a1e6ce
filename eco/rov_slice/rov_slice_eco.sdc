# rov_slice constraints at 1.0 GHz for the timing ECO, func and shift modes (ps, fF)

source [file join [file dirname [info script]] .. .. constraints rov_modes.tcl]

# Clock
# The ECO revision's clk period. The pin budgets stay those of the base revision in
# picoseconds (half of its 1,041.665 ps), since the top's port budgets are absolute times.
set clk_period 1000
set base_period 1041.665
if {$rov_mode eq "shift"} {
    set clk_period 10000
    set base_period 10000
}

# clk is this slice's branch of the top's root clock gate.
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The payload register file has only a typical view, so its delays carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Test pins
# scan_en and test_mode are 0 in func and 1 in shift, which is what sets the two modes apart.
# In shift the clock gates' SE pins are then held at 0 for the timer, so that the clock reaches
# the registers behind them (rov_open_clock_gates gives the reason).
set_case_analysis [expr {$rov_mode eq "shift"}] [get_ports {scan_en test_mode}]
if {$rov_mode eq "shift"} {
    rov_open_clock_gates
}

# Port electrical
if {!$rov_timing_view} {
    set_driving_cell -lib_cell $port_driver [all_inputs]
}
set_load $port_load [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set inner_budget [expr {$boundary_share * $base_period}]

# Writes, retire link, register fields and core reset, north
set_port_budget $clk_reference {xw_* rt_* cf_* st_* idle rst_n} $inner_budget

# L2 bank, south, straight to the top's l2b port
set_port_budget $clk_reference {l2_*} [expr {$budget(l2) + $port_margin}]

# Test, north
set_port_budget $clk_reference {scan_in* scan_out* scan_en test_mode} $test_budget
