# Clock report of the top: each root gate's enable slack, and each partition's clock,
# the arrival at its pin plus the insertion delay of its view, against the mean
# arrival at the top's own registers. Written at each corner.

source [file join [file dirname [info script]] top_clock_procs.tcl]
# mean_clock_arrival comes with the constraints' helpers, which the final report's
# flattened SDC does not source
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}

set channel [open $::env(REPORTS_DIR)/top_clock.rpt w]
foreach corner {slow fast} {
  set side [expr {$corner eq "slow" ? "max" : "min"}]
  puts $channel "$corner corner: top registers' late clk arrival [format %.1f [register_arrival $corner]] ps on average"
  puts $channel "  mean of early and late: clk [format %.1f [mean_clock_arrival clk $corner]] ps, aclk [format %.1f [mean_clock_arrival aclk $corner]] ps"
  puts $channel [format "  %-10s %-44s %8s %8s %8s %8s %8s" partition "root gate" gate pin view total enable]
  puts $channel [format "  %-10s %-44s %8s %8s %8s %8s %8s" "" "" (late) (late) (late) (late) "(slack)"]
  puts $channel "  enable: setup slack at the slow corner, hold slack at the fast corner"
  foreach pair [root_gates] {
    lassign $pair partition gate
    set pin_arrival [clock_arrival [get_pins [$partition getName]/clk] max $corner]
    set insertion [view_insertion [[$partition getMaster] getName] $corner]
    set gate_arrival [clock_arrival [get_pins [$gate getName]/CLK] max $corner]
    set paths [find_timing_paths -to [get_pins [$gate getName]/ENA] -path_delay $side -scenes $corner]
    set enable_slack [get_property [lindex $paths 0] slack]
    puts $channel [format "  %-10s %-44s %8.1f %8.1f %8.1f %8.1f %8.1f" [$partition getName] \
      [$gate getName] $gate_arrival $pin_arrival $insertion [expr {$pin_arrival + $insertion}] \
      $enable_slack]
  }
}
close $channel
report_clock_skew -setup > $::env(REPORTS_DIR)/top_clock_skew.rpt
utl::info FLW 980 "Clock report written to $::env(REPORTS_DIR)/top_clock.rpt"
