# rov_ticket constraints, func and shift modes (ps, fF)

# ORFS reads a copy of this file from its results folder, so the shared settings are looked up
# beside SDC_FILE when they are not beside the file that is read.
set constraints_dir [file dirname [info script]]
if {![file exists $constraints_dir/rov_modes.tcl] && [info exists ::env(SDC_FILE)]} {
    set constraints_dir [file dirname $::env(SDC_FILE)]
}
source $constraints_dir/rov_modes.tcl

# Clock
# The top's clk period, which is rounded down so that aclk is exactly twice it
set clk_period 1041.665
if {$rov_mode eq "shift"} {
    set clk_period 10000
}

# clk is the ticket unit's branch of the top's root clock gate.
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# scan_en and test_mode are 0 in func and 1 in shift, which is what sets the two modes apart. The
# scan flops' SI setup and hold checks carry no condition on SE, so func still times the shift paths
# for hold, and the flow repairs them in that mode.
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
set inner_budget [expr {$boundary_share * $clk_period}]

# Stamps in and tickets out, west, straight to the top's rs and td ports
set_port_budget $clk_reference {rs_*} [expr {$budget(stamp) + $port_margin}]
set_port_budget $clk_reference {td_*} [expr {$budget(ticket) + $port_margin}]

# Retire links from the top's retire stage, east
set_port_budget $clk_reference {rt0_* rt1_* rt2_* rt3_*} $inner_budget

# Register fields, east
set_port_budget $clk_reference {st_* idle} $inner_budget

# Core reset, east, registered on both sides
set_port_budget $clk_reference rst_n $inner_budget

# Test, east
set_port_budget $clk_reference {scan_in* scan_out* scan_en test_mode} $test_budget
