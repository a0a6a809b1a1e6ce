# The top's ECO round: eco/round.tcl, with the detailed route in attempts that resume from
# one that ended with violations (flow/eco_route_resume.tcl), as the base's own ECO routes.
# eco/round.tcl loads flow/eco_route.tcl itself, so the resuming procedures are loaded right
# after it, in place of its eco_detailed_route. The partitions' rounds keep eco/round.tcl
# as it stands.

# The round asks for 64 iterations; each attempt here ends at ECO_ROUTE_ITERATIONS (the
# base's top ECO setting), and the next attempt starts from its database where violations
# are left. Before the first, the nets without a wire get the guides of a full global route
# with no wire in place, and every other net keeps its wire (flow/top_full_route.tcl), as in
# the base's top ECO.
proc load_resume_after {command code result op} {
  if {[file tail [lindex $command end]] eq "eco_route.tcl"} {
    trace remove execution source leave load_resume_after
    uplevel #0 [list source $::env(FLOW_DIR)/eco_route_resume.tcl]
    uplevel #0 [list source $::env(FLOW_DIR)/top_full_route.tcl]
    rename ::eco_detailed_route ::eco_detailed_route_resume
    proc ::eco_detailed_route {block route_args} {
      set at [lsearch -exact $route_args -droute_end_iter]
      if {$at >= 0} {
        set route_args [lreplace $route_args [expr {$at + 1}] [expr {$at + 1}] $::env(ECO_ROUTE_ITERATIONS)]
      }
      top_guides_for_unwired $block eco $::env(REPORTS_DIR)/congestion_eco_full.rpt
      set retries [eco_detailed_route_resume $block $route_args]
      top_detour_report $::env(ECO_OUTPUT) $::env(RESULTS_DIR)/eco_detours.txt 2.5
      return $retries
    }
    utl::info FLW 965 "the detailed route resumes from an attempt that ends with violations, each attempt at most $::env(ECO_ROUTE_ITERATIONS) iterations"
  }
}
trace add execution source leave load_resume_after
source $::env(ECO_DIR)/round.tcl
