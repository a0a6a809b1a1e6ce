# Clock arrival at a partition's registers on its final database and extracted wires, for
# the one corner loaded (CORNERS): the tool's latency and skew reports, then every register's
# clock arrival, the middle of its early and late arrival, in CLOCK_REPORT, with the SRAM
# clock pins listed apart

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

report_clock_latency -include_internal_latency
report_clock_skew -setup -include_internal_latency
report_clock_skew -hold -include_internal_latency

set corner $::env(CORNERS)
set channel [open $::env(CLOCK_REPORT) w]
puts $channel [format "%-10s %-8s %s" arrival kind pin]
set registers {}
set srams {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {[string match ICG* [$master getName]]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    utl::warn FLW 967 "[get_full_name $pin] has no clock arrival"
    continue
  }
  set arrival [expr {($late + $early) / 2.0}]
  if {[$master getType] eq "BLOCK"} {
    lappend srams [list $arrival [get_full_name $pin]]
  } else {
    lappend registers [list $arrival [get_full_name $pin]]
  }
}
foreach entry [lsort -real -index 0 $registers] {
  puts $channel [format "%-10.1f %-8s %s" {*}[lindex $entry 0] register [lindex $entry 1]]
}
foreach entry [lsort -real -index 0 $srams] {
  puts $channel [format "%-10.1f %-8s %s" {*}[lindex $entry 0] sram [lindex $entry 1]]
}
close $channel

set sum 0.0
foreach entry $registers {
  set sum [expr {$sum + [lindex $entry 0]}]
}
set sorted [lsort -real -index 0 $registers]
utl::info FLW 968 [format "%s corner: %d registers, mean clock arrival %.1f ps, earliest %.1f ps, latest %.1f ps, spread %.1f ps" \
  $corner [llength $registers] [expr {$sum / [llength $registers]}] [lindex $sorted 0 0] [lindex $sorted end 0] \
  [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]]
foreach entry [lsort -real -index 0 $srams] {
  utl::info FLW 969 [format "%s corner: SRAM clock pin %s at %.1f ps" $corner [lindex $entry 1] [lindex $entry 0]]
}
