# Slice 2's root gate made 300 ps slower, for the skew check

set gate [root_gate u_slice2]
if {$gate eq ""} {
    error "skew_late_slice: no root gate found for u_slice2"
}
set clock_in [get_pins $gate/CLK]
set clock_out [get_pins $gate/GCLK]
set delay [expr {[get_property $clock_out arrival_max_rise] - [get_property $clock_in arrival_max_rise]}]
set_assigned_delay -cell -from $clock_in -to $clock_out [expr {$delay + 300}]
puts "skew_late_slice: $gate CLK to GCLK annotated at [format %.1f $delay] + 300 ps"
