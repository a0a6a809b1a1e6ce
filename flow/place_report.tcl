# Placed timing at the slow corner in the functional mode: summary and the worst
# paths with their logic depth
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_placed_timing.rpt
set channel [open $report w]
puts $channel "setup wns [format %.1f [sta::worst_slack -max -scene slow]] ps"
puts $channel "setup tns [format %.1f [sta::total_negative_slack -max -scene slow]] ps"
puts $channel "hold wns [format %.1f [sta::worst_slack -min -scene fast]] ps"

# Cell area, utilization of the core by cells, taps and macros, and the SLVT share
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $channel "cells $cells, cell area [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"
puts $channel "utilization [format %.1f [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]%"
puts $channel "slvt [format %.1f [expr {100.0 * $slvt_cells / $cells}]]% of cells"

# Worst paths, all and between registers. Every pipeline decision is judged at 1.0 GHz, so each
# slack is also given with the period 41.7 ps shorter and the port budgets as they are.
proc report_paths {channel title path_ends} {
  puts $channel ""
  puts $channel $title
  puts $channel [format "%8s %8s %6s  %-60s %s" slack {at 1 ns} depth startpoint endpoint]
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    set depth [expr {[llength [get_property $path_end points]] / 2 - 1}]
    puts $channel [format "%8.1f %8.1f %6d  %-60s %s" $slack [expr {$slack - 41.665}] $depth \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
report_paths $channel "Worst paths" [find_timing_paths -path_delay max -scenes slow \
  -group_path_count 20 -unique_paths_to_endpoint -sort_by_slack]
report_paths $channel "Worst paths between registers" [find_timing_paths -path_delay max -scenes slow \
  -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 10 -unique_paths_to_endpoint -sort_by_slack]
close $channel

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $::env(REPORTS_DIR)/3_placed_paths.rpt
utl::info FLW 920 "Placed timing written to $report"
