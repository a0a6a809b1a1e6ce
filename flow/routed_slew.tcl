# Data slew on the timing ECO's routed and extracted wires, ahead of the finishing steps.
#
# The ECO repairs slew on the extracted wires of the nets that it leaves alone and on an
# estimate of those that it changes. In ticket_route_5 it drew 15 registers in to their
# word buffers; one of them sat on the data net into g_bank[1]'s drain-copy words, whose
# estimate met the limit and whose route then read 334.4 ps against 320 ps on 30 D pins, the
# same figure in the flow's final report and in sign-off. This step reads the ECO's routed
# database, extracts it in a session of its own, and gives the loads of each data net that
# read over ROUTED_SLEW_SPLIT ps at any loaded corner a buffer of their own at their middle
# (the far-load split of the ECO rounds, eco/electrical.tcl), then routes the changed nets as
# the ECO does. Where no load reads over the threshold the database is written unchanged.
#
# ECO_INPUT          the ECO's routed database (build/LEVEL/eco.odb)
# ECO_OUTPUT         database written after the route
# ROUTED_SLEW_SPLIT  slew in ps above which a data load is split off
# ROUTED_SLEW_BUFFER the buffer that drives the loads split off

source [file join [file dirname [info script]] eco_common.tcl]

# The ECO's route logs keep their names; this step's route writes the same names
foreach log [glob -nocomplain $::env(LOG_DIR)/5_2_eco_route_*.log] {
  file rename -force $log [string map {5_2_eco_route_ 5_2_eco_first_route_} $log]
}

set ::env(ECO_SPEF) $::env(RESULTS_DIR)/5_2_routed_slew.spef
exec $::env(OPENROAD_EXE) -no_init -threads $::env(NUM_CORES) -exit \
  [file join [file dirname [info script]] top_extract.tcl] >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
eco_report "extracted"

proc slew_violations {label} {
  utl::info FLW 970 [format "%s: %d slew and %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
slew_violations "extracted"

# Loads over the threshold at any loaded corner, by net. Both modes hold scan_en and
# test_mode by case analysis, and sign-off checks slew in both: the case is lifted here so
# that the nets behind them are judged too.
unset_case_analysis [get_ports {scan_en test_mode}]
set far [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $::env(ROUTED_SLEW_SPLIT)} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict lappend far [$net getName] $pin
  }
}
set_case_analysis [expr {$::rov_mode eq "shift"}] [get_ports {scan_en test_mode}]

if {[dict size $far] == 0} {
  utl::info FLW 971 "no data load over $::env(ROUTED_SLEW_SPLIT) ps; the database is written unchanged"
  orfs_write_db $::env(ECO_OUTPUT)
  exit
}

set units [$block getDbUnitsPerMicron]
dict for {name pins} $far {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {$x / [llength $pins] / $units}]
  set y [expr {$y / [llength $pins] / $units}]
  insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
    -buffer_cell $::env(ROUTED_SLEW_BUFFER) -location [list $x $y] \
    -buffer_name routed_slew_buf -net_name routed_slew_net
  utl::info FLW 972 [format "%s: %d loads over %s ps get a %s at %.1f %.1f" \
    $name [llength $pins] $::env(ROUTED_SLEW_SPLIT) $::env(ROUTED_SLEW_BUFFER) $x $y]
}

legalize_new $block $before_insts
# The nets that the split changed are estimated again; every other net keeps its extracted wire
est::set_parasitics_src placement
set now [net_signatures $block]
foreach net [get_nets *] {
  set name [[sta::sta_to_db_net $net] getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [dict get $now $name]} {
    est::estimate_parasitic_net $net
  }
}
eco_report "split"
slew_violations "split"
eco_reroute $block $before_nets $before_insts
