# Detailed route of a timing ECO, with its retry where the router stops on a pin without
# access point (DRT-1231). Sourced by flow/eco_common.tcl; procedures only, so that
# tests/cases/eco_access_failures.tcl can read them on any database.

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

# Detailed route, run again where it stops on a pin without access point (DRT-1231), which
# can happen on nets that the ECO did not touch: the wires of every signal net on the
# instances that the router names are destroyed, and the route runs again on the guides.
proc eco_detailed_route {block route_args} {
  set retries [expr {[info exists ::env(ECO_ROUTE_RETRIES)] ? $::env(ECO_ROUTE_RETRIES) : 4}]
  for {set attempt 0} {1} {incr attempt} {
    set log $::env(LOG_DIR)/5_2_eco_route_$attempt.log
    if {![catch {tee -file $log [list detailed_route {*}$route_args]} message]} {
      return $attempt
    }
    if {$message ne "DRT-1231" || $attempt >= $retries} {
      utl::error FLW 988 "detailed route stopped with $message after $attempt retries"
    }
    set destroyed 0
    set names {}
    foreach inst [access_failures $block $log] {
      lappend names [$inst getName]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          incr destroyed [destroy_wire $net]
        }
      }
    }
    utl::warn FLW 984 "detailed route stopped on DRT-1231 at [join $names {, }]: $destroyed nets unrouted, route [expr {$attempt + 1}] of [expr {$retries + 1}] follows"
  }
}
