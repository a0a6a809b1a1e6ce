# Placed timing at the slow corner in the functional mode (scan_en and test_mode at
# 0): summary and the worst paths with their logic depth

set_case_analysis 0 [get_ports {scan_en test_mode}]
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
puts $channel ""
puts $channel [format "%8s %6s  %-60s %s" slack depth startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -unique_paths_to_endpoint -sort_by_slack] {
  set depth [expr {[llength [get_property $path_end points]] / 2 - 1}]
  puts $channel [format "%8.1f %6d  %-60s %s" [get_property $path_end slack] $depth \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $channel

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $::env(REPORTS_DIR)/3_placed_paths.rpt
unset_case_analysis [get_ports {scan_en test_mode}]
utl::info FLW 920 "Placed timing written to $report"
