# Setup and hold of a routed database on its extracted parasitics, at each corner in one mode,
# with the setup endpoints at the slow corner that fail or nearly fail grouped by path class
#
# ECO_REPORT_ODB          database
# ECO_REPORT_PARASITICS   folder of SS.spef, TT.spef and FF.spef
# ECO_REPORT_FILE         report written
# ROV_MODE                func or shift

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(ECO_DIR)/read_extracted.tcl
read_db $::env(ECO_REPORT_ODB)
read_extracted $::env(ECO_REPORT_PARASITICS)

set report [open $::env(ECO_REPORT_FILE) w]
proc figure {text} {
  puts $::report $text
  utl::info FLW 901 $text
}

# Slack by corner
foreach corner $::env(CORNERS) {
  foreach {side label} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    figure [format "%s %s %s: wns %.1f ps, tns %.1f ps, %d failing endpoints" $::env(ROV_MODE) \
      $spef_corner($corner) $label [sta::worst_slack -$side -scene $corner] \
      [sta::total_negative_slack -$side -scene $corner] [llength $ends]]
  }
}

# Path classes: where a failing path starts and ends, by port group, SRAM, clock gate or module
proc place_of {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return "port [lindex [split $name _] 0]_*"
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match fakeregfile* $master]} {
    return "SRAM [lindex [split $name ./] 0]"
  }
  set module [lindex [split $name .] 0]
  if {[string first . $name] < 0} {
    set module "slice"
  }
  if {[string match ICG* $master]} {
    return "gate enable $module"
  }
  return $module
}

# Endpoints within 50 ps of failing count too, so that the classes next in line show
set classes [dict create]
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max 50]
foreach end $ends {
  set class "[place_of [get_property $end startpoint]] to [place_of [get_property $end endpoint]]"
  set slack [expr {[get_property $end slack]}]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 0 0.0 $slack]
  }
  lassign [dict get $classes $class] failing near tns wns
  if {$slack < 0} {
    incr failing
    set tns [expr {$tns + $slack}]
  } else {
    incr near
  }
  dict set classes $class [list $failing $near $tns [expr {min($wns, $slack)}]]
}
figure "setup at SS by path class: failing endpoints, endpoints within 50 ps, wns ps, tns ps"
foreach {class figures} [lsort -stride 2 -real -index {1 3} $classes] {
  lassign $figures failing near tns wns
  figure [format "  %-44s %5d %5d %8.1f %9.1f" $class $failing $near $wns $tns]
}

# SLVT share of the standard cells, fill and taps aside
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  incr slvt [string match *_SL [$master getName]]
}
figure [format "SLVT: %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $report
