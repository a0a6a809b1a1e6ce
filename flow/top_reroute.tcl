# Nets of the top's timing ECO that its route sent around the partitions, routed again
#
# The ECO's route ran changed nets far from their pins: in top_route_6, 64 nets ran over 2.5
# times their pins' span (up to 10.5 times, 2.4 ns of slew and -1,576 ps of setup at SS in
# the final report), and in top_route_7, with a full global route after the incremental one
# in the same session, 92 nets (up to 14.3 times). A session that read the ECO's database
# with read_db alone, and no load.tcl, Liberty or constraints, gave five such nets guides
# within 6 um of their pins' span from a full global route with the flow's routing layers
# and adjustments (flow/top_grt_pre.tcl). This step reads the ECO's routed
# database, destroys the wires of every net that runs over ROV_DETOUR_RATIO times its pins'
# span (flow/top_detours.py), plans every net's guides with such a global route, and routes
# those nets in the ECO's attempts (flow/eco_route_resume.tcl). Every other net keeps its
# wire. In top_route_8 its guides detoured as the ECO's had (70 nets still over 2.5 times,
# up to 13.7), so the step does not yet do what it is for; the cause is open.
#
# ECO_INPUT          the ECO's routed database (build/rov_top/eco.odb)
# ECO_OUTPUT         database written after the route
# ROV_DETOUR_RATIO   routed length over the pins' half-perimeter above which a net is routed again

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route_resume.tcl]

# The ECO's route logs keep their names; this step's route writes the same names
foreach log [glob -nocomplain $::env(LOG_DIR)/5_2_eco_route_*.log] {
  file rename -force $log [string map {5_2_eco_route_ 5_2_eco_first_route_} $log]
}

set listing $::env(RESULTS_DIR)/5_2_detours.txt
file delete $listing
exec $::env(OPENROAD_EXE) -python -exit [file join [file dirname [info script]] top_detours.py] \
  $::env(ECO_INPUT) $listing $::env(ROV_DETOUR_RATIO) >@ stdout 2>@ stderr
if {![file exists $listing]} {
  utl::error FLW 962 "flow/top_detours.py wrote no list"
}

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set names [read_names $listing]
if {![llength $names]} {
  utl::info FLW 961 "no net over $::env(ROV_DETOUR_RATIO) times its pins' span; the database is written unchanged"
  orfs_write_db $::env(ECO_OUTPUT)
  exit
}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 960 "no net $name to route again"
  }
  destroy_wire $net
}
utl::info FLW 959 "[llength $names] nets over $::env(ROV_DETOUR_RATIO) times their pins' span lose their wires"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] top_grt_pre.tcl]
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_reroute.rpt
eco_detailed_route $block [list -output_drc $::env(REPORTS_DIR)/5_route_reroute_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 -drc_report_iter_step 5]
