# Detailed route of the top's timing ECO, in attempts that resume. flow/eco_route.tcl's
# attempts each start from the unrouted database, and an attempt that ends with a violation
# stops the ECO. top_route_5's ECO route ended with 2 shorts at M5 and M6 after 32
# iterations and 1 h 52 min, which no later iteration removed, and a new attempt from the
# unrouted database would take as long again. Here an attempt that ends with violations,
# while retries are left, writes its routed database, and the next attempt starts from it
# with the wires of every net in the router's violation report destroyed. An attempt that
# stops on DRT-1231 is handled as in flow/eco_route.tcl, from the same input as the attempt
# that stopped. The last attempt still has to end free of violations, or the ECO stops.
#
# flow/top_eco.tcl sources this file after flow/eco_common.tcl, so that its
# eco_detailed_route takes the place of flow/eco_route.tcl's. The partitions' ECO keeps
# flow/eco_route.tcl, whose stages are signed off. Run by openroad with ECO_RESUME_CHILD
# set, this file is one attempt. tests/cases/eco_access_failures.tcl reads its procedures
# on any database.

source [file join [file dirname [file normalize [info script]]] eco_route.tcl]
set ::eco_resume_script [file normalize [info script]]

# The nets named in a violation report of the router ('srcs: net:NAME ...'). A missing
# report, one without a violation, or a violation that names no signal net of the block
# stops the ECO.
proc violation_nets {block report} {
  if {![file exists $report]} {
    utl::error FLW 979 "the router's violation report $report is missing"
  }
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set nets [dict create]
  set violations 0
  set named 0
  foreach line $lines {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr violations
      continue
    }
    if {![string match "srcs:*" $line]} {
      continue
    }
    set found 0
    foreach word [split $line " \t"] {
      if {![string match "net:*" $word]} {
        continue
      }
      set name [string range $word 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {"\\\[" "\[" "\\\]" "\]"} $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 978 "no net $name of the block in the violation report $report"
      }
      if {![$net isSpecial]} {
        dict set nets [$net getName] 1
        set found 1
      }
    }
    incr named $found
  }
  if {$violations == 0 || $named < $violations} {
    utl::error FLW 975 "the violation report $report names $violations violations, $named of them with a signal net"
  }
  return [dict keys $nets]
}

# Destroys the wires of every signal net on the named instances; returns how many
proc unroute_instances {block names} {
  set destroyed 0
  foreach name $names {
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
  return $destroyed
}

proc write_names {path names} {
  set file [open $path w]
  puts $file [join $names "\n"]
  close $file
}

proc read_names {path} {
  if {![file exists $path]} {
    return {}
  }
  set file [open $path]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return $names
}

# Routes the block as it stands in up to ECO_ROUTE_RETRIES + 1 attempts (4 retries where
# unset); returns the number of retries that it took.
proc eco_detailed_route {block route_args} {
  set retries [expr {[info exists ::env(ECO_ROUTE_RETRIES)] ? $::env(ECO_ROUTE_RETRIES) : 4}]
  set ::env(ECO_ROUTE_INPUT) $::env(RESULTS_DIR)/5_2_eco_unrouted.odb
  set ::env(ECO_ROUTE_UNROUTE) $::env(RESULTS_DIR)/5_2_eco_unroute.txt
  set ::env(ECO_ROUTE_UNROUTE_NETS) $::env(RESULTS_DIR)/5_2_eco_unroute_nets.txt
  set ::env(ECO_ROUTE_ARGS) $route_args
  set report [lindex $route_args [expr {[lsearch -exact $route_args -output_drc] + 1}]]
  orfs_write_db $::env(ECO_ROUTE_INPUT)
  file delete $::env(ECO_ROUTE_UNROUTE) $::env(ECO_ROUTE_UNROUTE_NETS)
  set names {}
  for {set attempt 0} {1} {incr attempt} {
    set ::env(ECO_ROUTE_LOG) $::env(LOG_DIR)/5_2_eco_route_$attempt.log
    set ::env(ECO_ROUTE_PARTIAL) $::env(RESULTS_DIR)/5_2_eco_partial_$attempt.odb
    file delete $::env(ECO_ROUTE_PARTIAL) $report
    set ::env(ECO_RESUME_CHILD) 1
    set failed [catch {exec $::env(OPENROAD_EXE) -no_init -threads $::env(NUM_CORES) -exit \
      $::eco_resume_script >@ stdout 2>@ stderr} message]
    unset ::env(ECO_RESUME_CHILD)
    if {!$failed} {
      return $attempt
    }
    set log $::env(ECO_ROUTE_LOG)
    if {$attempt >= $retries || ![file exists $log]} {
      utl::error FLW 988 "detailed route attempt $attempt failed ($message); see $log"
    }
    if {![catch {exec grep -q DRT-1231 $log}]} {
      foreach inst [access_failures $block $log] {
        lappend names [$inst getName]
      }
      set names [lsort -unique $names]
      write_names $::env(ECO_ROUTE_UNROUTE) $names
      utl::warn FLW 984 "detailed route attempt $attempt stopped on DRT-1231; attempt [expr {$attempt + 1}] unroutes the nets of [join $names {, }]"
    } elseif {[file exists $::env(ECO_ROUTE_PARTIAL)]} {
      set nets [violation_nets $block $report]
      set ::env(ECO_ROUTE_INPUT) $::env(ECO_ROUTE_PARTIAL)
      set names {}
      file delete $::env(ECO_ROUTE_UNROUTE)
      write_names $::env(ECO_ROUTE_UNROUTE_NETS) $nets
      utl::warn FLW 974 "detailed route attempt $attempt ended with violations; attempt [expr {$attempt + 1}] starts from its database and unroutes [join $nets {, }]"
    } else {
      utl::error FLW 988 "detailed route attempt $attempt failed ($message); see $log"
    }
  }
}

# One attempt, in a session of its own
if {[info exists ::env(ECO_RESUME_CHILD)]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  read_db $::env(ECO_ROUTE_INPUT)
  set block [ord::get_db_block]
  set destroyed [unroute_instances $block [read_names $::env(ECO_ROUTE_UNROUTE)]]
  foreach name [read_names $::env(ECO_ROUTE_UNROUTE_NETS)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 972 "no net $name to unroute"
    }
    incr destroyed [destroy_wire $net]
  }
  utl::info FLW 969 "$destroyed nets unrouted where an earlier attempt found no access point or left a violation"
  tee -file $::env(ECO_ROUTE_LOG) [list detailed_route {*}$::env(ECO_ROUTE_ARGS)]
  if {![design_is_routed]} {
    utl::error FLW 995 "the ECO left unrouted nets"
  }
  set report [lindex $::env(ECO_ROUTE_ARGS) [expr {[lsearch -exact $::env(ECO_ROUTE_ARGS) -output_drc] + 1}]]
  if {![file exists $report]} {
    utl::error FLW 981 "the router wrote no violation report $report"
  }
  set file [open $report]
  set violations [llength [regexp -all -inline {violation type} [read $file]]]
  close $file
  if {$violations > 0} {
    orfs_write_db $::env(ECO_ROUTE_PARTIAL)
    utl::error FLW 980 "the ECO's detailed route left $violations violations ($report)"
  }
  orfs_write_db $::env(ECO_OUTPUT)
}
