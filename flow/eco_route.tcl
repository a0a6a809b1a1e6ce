# Detailed route of a timing ECO. The level's ECO writes its database just before detailed
# routing, and each attempt routes it in a new openroad session, which writes ECO_OUTPUT.
# Where the router stops on a pin without access point (DRT-1231), which can happen on nets
# that the ECO did not touch, the next attempt first destroys the wires of every signal net
# on the instances that the router named. The attempts run in sessions of their own because
# a second detailed_route in the session of a failed one left 243 violations that no later
# iteration removed, on a slice that routed clean before the ECO. An attempt that leaves a
# violation or an unrouted net stops the ECO.
#
# Sourced by flow/eco_common.tcl for its procedures; run by openroad with ECO_ROUTE_CHILD
# set, it is one attempt. tests/cases/eco_access_failures.tcl reads the procedures on any
# database.

set ::eco_route_script [file normalize [info script]]

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    return 1
  }
  return 0
}

# The instances named in the router's DRT-1231 lines of a log (a pin without access
# point: the name of the pin, INSTANCE/PIN, or of the instance). A line from which no
# instance of the block can be read stops the ECO.
proc access_failures {block log} {
  if {![file exists $log]} {
    utl::error FLW 985 "detailed route failed and its log $log is missing"
  }
  set file [open $log]
  set lines [split [read $file] "\n"]
  close $file
  set insts [dict create]
  set read 0
  foreach line $lines {
    if {![string match "*DRT-1231*" $line]} {
      continue
    }
    incr read
    set found 0
    foreach word [split $line " "] {
      set word [string trimright [string trimleft $word "("] ".,:;)"]
      set names [list $word]
      set slash [string last "/" $word]
      if {$slash > 0} {
        lappend names [string range $word 0 [expr {$slash - 1}]]
      }
      # The database keeps a bus bit's brackets escaped; the line may print them either way
      set candidates {}
      foreach name $names {
        set plain [string map {"\\\[" "\[" "\\\]" "\]"} $name]
        lappend candidates $name $plain [string map {"\[" "\\\[" "\]" "\\\]"} $plain]
      }
      foreach name $candidates {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
          dict set insts $name $inst
          set found 1
          break
        }
      }
    }
    if {!$found} {
      utl::error FLW 986 "no instance could be read from the router's line: $line"
    }
  }
  if {$read == 0} {
    utl::error FLW 987 "detailed route failed without DRT-1231 in $log"
  }
  return [dict values $insts]
}

# Routes the block as it stands in up to ECO_ROUTE_RETRIES + 1 attempts (4 retries where
# unset); returns the number of retries that it took.
proc eco_detailed_route {block route_args} {
  set retries [expr {[info exists ::env(ECO_ROUTE_RETRIES)] ? $::env(ECO_ROUTE_RETRIES) : 4}]
  set ::env(ECO_ROUTE_INPUT) $::env(RESULTS_DIR)/5_2_eco_unrouted.odb
  set ::env(ECO_ROUTE_UNROUTE) $::env(RESULTS_DIR)/5_2_eco_unroute.txt
  set ::env(ECO_ROUTE_ARGS) $route_args
  orfs_write_db $::env(ECO_ROUTE_INPUT)
  file delete $::env(ECO_ROUTE_UNROUTE)
  set names {}
  for {set attempt 0} {1} {incr attempt} {
    set ::env(ECO_ROUTE_LOG) $::env(LOG_DIR)/5_2_eco_route_$attempt.log
    set ::env(ECO_ROUTE_CHILD) 1
    set failed [catch {exec $::env(OPENROAD_EXE) -no_init -threads $::env(NUM_CORES) -exit \
      $::eco_route_script >@ stdout 2>@ stderr} message]
    unset ::env(ECO_ROUTE_CHILD)
    if {!$failed} {
      return $attempt
    }
    set log $::env(ECO_ROUTE_LOG)
    if {$attempt >= $retries || ![file exists $log] || [catch {exec grep -q DRT-1231 $log}]} {
      utl::error FLW 988 "detailed route attempt $attempt failed ($message); see $log"
    }
    foreach inst [access_failures $block $log] {
      lappend names [$inst getName]
    }
    set names [lsort -unique $names]
    set file [open $::env(ECO_ROUTE_UNROUTE) w]
    puts $file [join $names "\n"]
    close $file
    utl::warn FLW 984 "detailed route attempt $attempt stopped on DRT-1231; attempt [expr {$attempt + 1}] unroutes the nets of [join $names {, }]"
  }
}

# One attempt, in a session of its own
if {[info exists ::env(ECO_ROUTE_CHILD)]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  read_db $::env(ECO_ROUTE_INPUT)
  set block [ord::get_db_block]
  if {[file exists $::env(ECO_ROUTE_UNROUTE)]} {
    set file [open $::env(ECO_ROUTE_UNROUTE)]
    set destroyed 0
    foreach name [split [string trim [read $file]] "\n"] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 983 "no instance $name to unroute"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          incr destroyed [destroy_wire $net]
        }
      }
    }
    close $file
    utl::info FLW 982 "$destroyed nets unrouted on the instances where an earlier attempt found no access point"
  }
  tee -file $::env(ECO_ROUTE_LOG) [list detailed_route {*}$::env(ECO_ROUTE_ARGS)]
  if {![design_is_routed]} {
    utl::error FLW 995 "the ECO left unrouted nets"
  }
  set report [lindex $::env(ECO_ROUTE_ARGS) [expr {[lsearch -exact $::env(ECO_ROUTE_ARGS) -output_drc] + 1}]]
  if {![file exists $report]} {
    utl::error FLW 981 "the router wrote no violation report $report"
  }
  set violations [llength [regexp -all -inline {violation type} [read [open $report]]]]
  if {$violations > 0} {
    utl::error FLW 980 "the ECO's detailed route left $violations violations ($report)"
  }
  orfs_write_db $::env(ECO_OUTPUT)
}
