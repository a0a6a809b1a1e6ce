# The top's ECO round: eco/round.tcl, with the detailed route in attempts that resume from
# one that ended with violations (flow/eco_route_resume.tcl), as the base's own ECO routes.
# eco/round.tcl loads flow/eco_route.tcl itself, so the resuming procedures are loaded right
# after it, in place of its eco_detailed_route. The partitions' rounds keep eco/round.tcl
# as it stands.

proc load_resume_after {command code result op} {
  if {[file tail [lindex $command end]] eq "eco_route.tcl"} {
    trace remove execution source leave load_resume_after
    uplevel #0 [list source $::env(FLOW_DIR)/eco_route_resume.tcl]
    utl::info FLW 965 "the detailed route resumes from an attempt that ends with violations"
  }
}
trace add execution source leave load_resume_after
source $::env(ECO_DIR)/round.tcl
