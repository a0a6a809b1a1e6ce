# Routing of the top after an ECO's edits. The nets that the edits changed or added have
# lost their wires; they are routed on guides from a full global route of the whole top with
# no wire in place, planned in a session of its own on a copy of the database, while every
# other net keeps its detailed wire and the guides that it was routed on. The ECO's detailed
# route then routes the nets without a wire around the kept ones.
#
# Why the guides come from a route with no wire in place: in the top's ECO the changed nets
# were first routed on guides from a global route that ran with every other net's detailed
# wires in place. Their guides ran across the die (a net whose pins lie 34 by 13 um apart
# had 268 guides spanning 136 by 161 um in top_route_8), and 64 to 92 nets ended over 2.5
# times their pins' span, up to 14.3 times, with slew up to 2.97 ns and setup -1.32 ns at
# SS at sign-off; a full global route in the same session (top_route_7) and one in a session
# of its own with only the detoured nets unrouted (top_route_8) kept the detours. With no
# wire in place, as in the flow's own global route of the whole placed top, no net ran over
# 3.3 times. Why the other nets keep their wires: routing every net again (top_route_11)
# took the ECO's detailed route 20 passes and 3 h 26 min on 8 threads, more than the main
# route, and left 7 violations at u_slice1's north-east corner.
#
# Sourced by flow/top_eco.tcl and by the top's ECO round (eco/rov_top/round.tcl). Run by
# openroad with TOP_GUIDE_CHILD set, this file is the session that plans the guides.

# Destroys every non-supply net's wire, then plans the guides, and with ANTENNAS 1 repairs
# antennas on them as the flow's global route stage does; returns the number of nets unrouted
proc top_full_global_route {block report {antennas 1}} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 958 "$destroyed nets lose their wires for a global route of every net"
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  source $::env(FLOW_DIR)/top_grt_pre.tcl
  pin_access
  global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
    -congestion_report_file $report
  # The flow's global route stage repairs antennas after its route (at most 5 passes)
  if {$antennas} {
    repair_antennas -iterations 5
    check_placement
  }
  return $destroyed
}

# Nets of a routed database that run over RATIO times their pins' span (flow/top_detours.py),
# listed in LISTING and counted in the log; a list that is not written stops the step
proc top_detour_report {database listing ratio} {
  file delete $listing
  exec $::env(OPENROAD_EXE) -python -exit [file join $::env(FLOW_DIR) top_detours.py] \
    $database $listing $ratio >@ stdout 2>@ stderr
  if {![file exists $listing]} {
    utl::error FLW 962 "flow/top_detours.py wrote no list for $database"
  }
}

# Guide file of write_guides as a dict from net name to the net's block of lines
proc top_read_guides {path} {
  set guides [dict create]
  set file [open $path]
  set name ""
  set lines {}
  while {[gets $file line] >= 0} {
    if {$name eq ""} {
      set name $line
      set lines [list $line]
    } else {
      lappend lines $line
      if {$line eq ")"} {
        dict set guides $name [join $lines "\n"]
        set name ""
      }
    }
  }
  close $file
  if {$name ne ""} {
    utl::error FLW 957 "guide file $path ends inside the guides of $name"
  }
  return $guides
}

# Gives every net without a wire the guides of a full global route with no wire in place,
# planned in a session of its own on a copy of the database (LABEL names its files); every
# net that has a wire keeps its guides. A net without a wire that the global route gave no
# guide, or a guide file that is not written, stops the step. Returns the number of nets
# that got new guides.
proc top_guides_for_unwired {block label report} {
  set unwired {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unwired [$net getName]
    }
  }
  set copy $::env(RESULTS_DIR)/5_2_${label}_wired.odb
  set kept $::env(RESULTS_DIR)/5_2_${label}_kept.guide
  set full $::env(RESULTS_DIR)/5_2_${label}_full.guide
  set merged $::env(RESULTS_DIR)/5_2_${label}_guides.guide
  file delete $copy $kept $full $merged
  write_db $copy
  write_guides $kept
  set ::env(TOP_GUIDE_CHILD) 1
  set ::env(TOP_GUIDE_INPUT) $copy
  set ::env(TOP_GUIDE_OUTPUT) $full
  set ::env(TOP_GUIDE_REPORT) $report
  set failed [catch {exec $::env(OPENROAD_EXE) -no_init -threads $::env(NUM_CORES) -exit \
    [file join $::env(FLOW_DIR) top_full_route.tcl] >@ stdout 2>@ stderr} message]
  unset ::env(TOP_GUIDE_CHILD)
  if {$failed || ![file exists $full]} {
    utl::error FLW 956 "the global route of the whole top wrote no guides $full ($message)"
  }
  set old [top_read_guides $kept]
  set new [top_read_guides $full]
  set missing {}
  foreach name $unwired {
    if {![dict exists $new $name]} {
      lappend missing $name
    }
    dict unset old $name
  }
  if {[llength $missing]} {
    utl::error FLW 955 "[llength $missing] nets without a wire got no guide: [join [lrange $missing 0 9] {, }]"
  }
  set file [open $merged w]
  dict for {name lines} $old {
    puts $file $lines
  }
  foreach name $unwired {
    puts $file [dict get $new $name]
  }
  close $file
  read_guides $merged
  file delete $copy
  utl::info FLW 954 "[llength $unwired] nets without a wire routed on the guides of a global route with no wire in place; [dict size $old] nets keep their wires and guides"
  return [llength $unwired]
}

# The session that plans the guides: every wire of the copy destroyed, the flow's global
# route of the whole top, its guides written. Antennas are not repaired here, since the
# copy is dropped; the nets without a wire are short and few, and sign-off's antenna check
# reads the routed wires.
if {[info exists ::env(TOP_GUIDE_CHILD)]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  read_db $::env(TOP_GUIDE_INPUT)
  top_full_global_route [ord::get_db_block] $::env(TOP_GUIDE_REPORT) 0
  write_guides $::env(TOP_GUIDE_OUTPUT)
}
