# rov_top constraints at 1.0 GHz for the timing ECO, func and shift modes (ps, fF)

source [file join [file dirname [info script]] .. .. constraints rov_modes.tcl]
set reset_bound 1000

# Clocks
# The ECO revision's periods: clk at 1.0 GHz and aclk at 500 MHz, exactly twice clk. The port
# budgets and the reset bound stay those of the base revision in picoseconds, since the
# requirements give them as absolute times.
set clk_period 1000
set aclk_period 2000
if {$rov_mode eq "shift"} {
    set clk_period 10000
    set aclk_period 10000
}

# aclk is clk divided by two in the clock generator and rises with every second clk edge. It comes in
# on its own port, so it is a clock of its own there, and paths between clk and aclk are timed as
# synchronous.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name aclk -period $aclk_period [get_ports aclk]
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

# clk interfaces
set clk_reference [at_mean_arrival clk]

# Shader writes, north
set_port_budget $clk_reference {sw*} $budget(shader)

# Rasterizer stamps and ticket return, west
set_port_budget $clk_reference {rs_*} $budget(stamp)
set_port_budget $clk_reference {td_*} $budget(ticket)

# L2 banks, south
set_port_budget $clk_reference {l2b*} $budget(l2)

# Test, east
set clk_chains {}
foreach port [get_ports {scan_in* scan_out*}] {
    if {![string match {*\[3\]} [get_full_name $port]]} {
        lappend clk_chains $port
    }
}
set_port_budget $clk_reference $clk_chains $budget(other)
set_port_budget $clk_reference {scan_en test_mode} $budget(other)

# Core reset, north
# rst_n asserts asynchronously at its synchronizer and, in test mode, drives the reset network
# directly. It is bounded to one core period from the pin instead of a budget, and its removal and
# hold checks are dropped because the synchronizer releases it on clk.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# In shift mode the synchronizer passes rst_n straight to the output gates of the ports that the
# core reset holds, and the bound above would leave no room for those ports' output budgets. The
# tester holds rst_n steady through a shift and reads only scan_out, so these paths are false there.
if {$rov_mode eq "shift"} {
    set_false_path -from [get_ports rst_n] -to [get_ports {sw*_ready rs_ready td_valid l2b*_valid}]
}

# aclk interfaces
set aclk_reference [at_mean_arrival aclk]

# Register port, east
set_port_budget $aclk_reference {axi_*} $budget(register)

# Scan chain 3 holds the register block's flops
set_port_budget $aclk_reference {scan_in[3] scan_out[3]} $budget(other)

# Register reset, east
# aresetn asserts asynchronously like rst_n and is bounded the same way. Its own synchronizer
# releases it on aclk.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]

# The register port's handshakes meet aresetn the same way in shift mode
if {$rov_mode eq "shift"} {
    set_false_path -from [get_ports aresetn] -to [get_ports {axi_awready axi_wready axi_bvalid axi_arready axi_rvalid}]
}
