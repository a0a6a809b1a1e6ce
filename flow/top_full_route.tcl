# Every net of the top routed again after an ECO's edits, as the flow's own route stages route
# it: every signal and clock net loses its wire, and pin access, a full global route with the
# flow's layers and adjustments (flow/top_grt_pre.tcl) and the flow's antenna repair plan
# all guides afresh, which the ECO's detailed route then follows.
#
# Why: in the top's ECO the nets that the edits changed were routed on guides from a global
# route that ran with every other net's detailed wires in place. Their guides ran across the
# die (a net whose pins lie 34 by 13 um apart had 268 guides spanning 136 by 161 um in
# top_route_8), and 64 to 92 nets ended over 2.5 times their pins' span, up to 14.3 times,
# with slew up to 2.97 ns and setup -1.32 ns at SS at sign-off; before the ECO, with guides
# from the flow's global route of the whole placed top, no net ran over 3.3 times. A full
# global route in the same session (top_route_7) and one in a session of its own with only
# the detoured nets unrouted (top_route_8) kept the detours. Routing every net again costs
# about the flow's own detailed route of the top (1 h 27 min in top_route_2), against about
# 1 h 20 min for the ECO's incremental route and the reroute step together, and it also
# frees the pins at which the incremental route found no access point (DRT-1231).
#
# Sourced by flow/top_eco.tcl and by the top's ECO round (eco/rov_top/round.tcl).

# Destroys every non-supply net's wire, then plans the guides; returns the number of nets
# unrouted
proc top_full_global_route {block report} {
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
  utl::info FLW 958 "$destroyed nets lose their wires; every net is routed again"
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  source $::env(FLOW_DIR)/top_grt_pre.tcl
  pin_access
  global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
    -congestion_report_file $report
  # The flow's global route stage repairs antennas after its route (at most 5 passes)
  repair_antennas -iterations 5
  check_placement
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
