# The timing ECO's reading of the router's DRT-1231 lines (flow/eco_route.tcl), on any
# database: a line that names a pin of the block, with its brackets escaped or not, gives
# its instance; a line that names nothing in the block, a log without such a line and a
# missing log each stop with an error. The top's reading of a violation report
# (flow/eco_route_resume.tcl), from which an attempt that ended with violations hands their
# nets to the next, is tested alike.
#   ECO_TEST_ODB=DATABASE ECO_TEST_WORK=FOLDER openroad -no_init -exit tests/cases/eco_access_failures.tcl

source [file join [file dirname [info script]] .. .. flow eco_route_resume.tcl]
read_db $::env(ECO_TEST_ODB)
set block [ord::get_db_block]
set work $::env(ECO_TEST_WORK)
file mkdir $work

# The first signal net or instance whose name matches, or the test stops
proc first_named {objects pattern what {signal 0}} {
  foreach object $objects {
    if {[string match $pattern [$object getName]] && !($signal && [$object isSpecial])} {
      return $object
    }
  }
  puts "FAIL  no $what to test with"
  exit 1
}

set inst [first_named [$block getInsts] {*\[*} "instance with a bus bit in its name"]
set name [$inst getName]
set plain [string map {"\\\[" "\[" "\\\]" "\]"} $name]

proc write_log {path lines} {
  set file [open $path w]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

set failures 0
foreach {case spelled} [list plain $plain escaped $name] {
  set log $work/$case.log
  write_log $log [list "\[INFO DRT-0195\] Start detailed routing." \
    "\[ERROR DRT-1231\] Pin $spelled/D without access point."]
  if {[catch {access_failures $block $log} found]} {
    puts "FAIL  $case: the line naming $spelled/D stopped: $found"
    incr failures
  } elseif {[lmap i $found {$i getName}] ne [list $name]} {
    puts "FAIL  $case: read [lmap i $found {$i getName}] for $name"
    incr failures
  } else {
    puts "PASS  $case: $spelled/D read as $name"
  }
}

foreach {case lines} [list \
    unknown [list "\[ERROR DRT-1231\] Pin u_nowhere.count\[3\]/D without access point."] \
    other [list "\[ERROR DRT-0001\] Something else failed."] \
    missing {}] {
  set log $work/$case.log
  file delete $log
  if {$case ne "missing"} {
    write_log $log $lines
  }
  if {[catch {access_failures $block $log} message]} {
    puts "PASS  $case: stopped with $message"
  } else {
    puts "FAIL  $case: read [llength $message] instances where it should stop"
    incr failures
  }
}
# The violation report of an attempt that ended with violations: the nets that it names
# are read, and a report that names no net of the block, or none at all, stops the ECO
# A net whose bus bit is escaped, as the router prints it
set net [first_named [$block getNets] {*\\\[*} "signal net with an escaped bus bit in its name" 1]
set net_name [$net getName]
set report $work/violations.rpt
write_log $report [list "violation type: Short" "\tsrcs: net:$net_name net:$net_name" \
  "\tbbox = ( 1.0, 2.0 ) - ( 1.1, 2.1 ) on Layer M5"]
if {[catch {violation_nets $block $report} found]} {
  puts "FAIL  violations: the report naming $net_name stopped: $found"
  incr failures
} elseif {$found ne [list $net_name]} {
  puts "FAIL  violations: read $found for $net_name"
  incr failures
} else {
  puts "PASS  violations: the report's net read as $net_name"
}
foreach {case lines} [list \
    unknown_net [list "violation type: Short" "\tsrcs: net:u_nowhere.net\\\[3\\\] net:$net_name"] \
    no_net [list "violation type: Short" "\tsrcs: obs:M5 inst:u_nowhere"] \
    empty [list "" "\tbbox = ( 1.0, 2.0 ) - ( 1.1, 2.1 ) on Layer M5"] \
    missing {}] {
  set report $work/violations_$case.rpt
  file delete $report
  if {$case ne "missing"} {
    write_log $report $lines
  }
  if {[catch {violation_nets $block $report} message]} {
    puts "PASS  violations $case: stopped with $message"
  } else {
    puts "FAIL  violations $case: read $message where it should stop"
    incr failures
  }
}
exit [expr {$failures > 0}]
