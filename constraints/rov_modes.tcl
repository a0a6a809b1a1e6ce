# Mode and port budgets shared by every level's constraints

# A Tcl global wins over the environment variable of the same name, so that both signoff's [[mode]]
# vars and the flow's exported make variables reach the SDC.
proc rov_setting {name default} {
    if {[info exists ::$name]} {
        return [set ::$name]
    }
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

# Mode
set rov_mode [rov_setting ROV_MODE func]
if {$rov_mode ni {func shift}} {
    error "ROV_MODE is '$rov_mode', expected func or shift"
}

# Partition timing views are written with ROV_TIMING_VIEW set to 1, which drops the driving cells,
# because write_timing_model adds a driving cell's delay to every arc of the view.
set rov_timing_view [rov_setting ROV_TIMING_VIEW 0]

# Clock gates in shift mode
# Every clock gate is an ICG whose SE takes scan_en, which holds it open through a shift. The
# Liberty's CLK to GCLK arcs carry conditions on ENA and SE, and OpenSTA disables them once SE is
# a constant 1, so no clock would reach a register behind a gate. Shift mode therefore holds the
# gates' SE pins at 0 for the timer: the arcs then stand on ENA, which stays free, and the clock
# reaches every register through the gates' own delays, which do not depend on which of ENA and
# SE opens the gate. The scan flops' SE pins keep the 1 from scan_en, so their SI paths are timed.
# Every level's constraints call this after setting the test pins, at the top over the
# partitions' netlists as well when the hierarchy is timed flat.
proc rov_open_clock_gates {} {
    set gate_enables {}
    foreach pin [get_pins -quiet -hierarchical */SE] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $pin direction] eq "input" && [string match ICG* [get_property $cell ref_name]]} {
            lappend gate_enables $pin
        }
    }
    if {![llength $gate_enables]} {
        error "rov_open_clock_gates: no clock gate's SE pin in the design"
    }
    # The clock gates' SE pins at 0 in shift, for the timer only, for the reason above
    set_case_analysis 0 $gate_enables
    return [llength $gate_enables]
}

# Uncertainty
set setup_uncertainty 30
set hold_uncertainty 8

# Budgets at the top's ports
if {$rov_mode eq "func"} {
    array set budget {shader 450 stamp 400 ticket 450 l2 550 register 800 other 400}
} else {
    array set budget {shader 3000 stamp 3000 ticket 3000 l2 3000 register 3000 other 3000}
}
set port_driver BUFx4_ASAP7_75t_R
set port_load 10

# Budgets at the partitions' pins
# A pin between a partition and the top has a register within a few cells of it on both sides, so
# each side gets half the period: 521 ps at 960 MHz, which leaves the inside 491 ps after the 30 ps
# of setup uncertainty for a scan flop's clock-to-output or setup (about 120 or 40 ps at SS) and a
# few cells. A pin that leads straight to a top port gives the outside that port's budget and
# 75 ps for the port buffer, a gate and at most a channel's width of wire. The test pins come from
# the east edge, so the outside also gets 300 ps for up to 400 um of buffered wire across the top.
set boundary_share 0.5
set port_margin 75
set test_budget [expr {$budget(other) + 300}]

# Input and output delays for the ports that the patterns name, with minimum delays of 0
proc set_port_budget {reference patterns delay} {
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $delay $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $delay $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}
