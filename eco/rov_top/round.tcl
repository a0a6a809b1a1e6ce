# The top's ECO round: eco/round.tcl, with the detailed route in attempts that resume from
# one that ended with violations (flow/eco_route_resume.tcl), as the base's own ECO routes.
# eco/round.tcl loads flow/eco_route.tcl itself, so the resuming procedures are loaded right
# after it, in place of its eco_detailed_route. The partitions' rounds keep eco/round.tcl
# as it stands.

# The round asks for 64 iterations; each attempt here ends at ECO_ROUTE_ITERATIONS (the
# base's top ECO setting), and the next attempt starts from its database where violations
# are left. Before the first, a full global route plans every net's guides again.
set eco_access_known [list \
  {u_crossbar.g_port\[3\].u_port.g_entry\[0\].entry_write\[154\]$_DFF_P_} \
  {u_status.g_slice\[3\].u_writes_out.count\[8\]$_SDFF_PP0_}]
proc load_resume_after {command code result op} {
  if {[file tail [lindex $command end]] eq "eco_route.tcl"} {
    trace remove execution source leave load_resume_after
    uplevel #0 [list source $::env(FLOW_DIR)/eco_route_resume.tcl]
    rename ::eco_detailed_route ::eco_detailed_route_resume
    proc ::eco_detailed_route {block route_args} {
      set at [lsearch -exact $route_args -droute_end_iter]
      if {$at >= 0} {
        set route_args [lreplace $route_args [expr {$at + 1}] [expr {$at + 1}] $::env(ECO_ROUTE_ITERATIONS)]
      }
      # The router found no access point at these two pins in every route of the top's ECO
      # so far (top_route_5, top_route_6, top_route_7), each time on an attempt that then
      # had to start again; their instances' nets are routed again from the first attempt
      set destroyed [unroute_instances $block $::eco_access_known]
      utl::info FLW 963 "$destroyed nets unrouted on [llength $::eco_access_known] instances known to lack an access point"
      # Every net's guides planned again, as in the base's top ECO (flow/top_eco.tcl); there
      # it left the detours of the incremental global route as they were (top_route_7)
      set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
      source $::env(FLOW_DIR)/top_grt_pre.tcl
      global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_full.rpt
      return [eco_detailed_route_resume $block $route_args]
    }
    utl::info FLW 965 "the detailed route resumes from an attempt that ends with violations, each attempt at most $::env(ECO_ROUTE_ITERATIONS) iterations"
  }
}
trace add execution source leave load_resume_after
source $::env(ECO_DIR)/round.tcl
