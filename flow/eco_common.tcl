# Steps that the timing ECO shares between levels (flow/eco.tcl on a partition,
# flow/top_eco.tcl on the top). Sourcing this file loads the routed database, reads the
# constraints over the built tree, notes every cell and net as it stands, reports the
# timing on estimated wires and opens the incremental global route. The level's script
# then makes its edits and calls eco_repair and eco_reroute.
#
# ECO_INPUT   routed database (build/LEVEL/routed.odb)
# ECO_OUTPUT  database written after detailed routing (by flow/eco_route.tcl)
# ECO_ROUTE_ITERATIONS  last detailed-route iteration (64 where unset)
# ECO_ROUTE_RETRIES     detailed routes run again after DRT-1231 (4 where unset)
# ECO_MEASURE 1 to stop after the edits and report timing on estimated wires, without
#             routing; 2 to stop after the incremental global route

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# Signature of every instance and of every net's pins, to find what the edits touched
proc inst_signature {inst} {
  lassign [$inst getLocation] x y
  return "[[$inst getMaster] getName] $x $y [$inst getOrient]"
}
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [inst_signature [$iterm getInst]]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "port [$bterm getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc eco_report {label} {
  foreach name $::env(CORNERS) {
    utl::info FLW 990 [format "%s %s: setup %.1f ps, hold %.1f ps, setup tns %.1f ps" $label $name \
      [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name] \
      [sta::total_negative_slack -max -scene $name]]
  }
  # Clock-pin slew, the worst of the loaded corners (the slow one), against the 60 ps that
  # sign-off allows at the typical corner
  set worst 0.0
  set worst_pin ""
  set over 0
  set drivers [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > 60.0} {
      incr over
      set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
      if {$driver ne ""} {
        dict incr drivers [get_property [get_cells -of_objects $driver] ref_name]
      }
    }
  }
  if {[dict size $drivers] > 0} {
    utl::info FLW 996 "$label: drivers of the pins over: $drivers"
  }
  utl::info FLW 991 [format "%s: clock-pin slew worst %.1f ps at %s, %d pins over 60 ps" \
    $label $worst $worst_pin $over]
}

# Unchanged cells stay where they are; new and resized ones are legalized around them
proc legalize_new {block before_insts} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before_insts $name] 0] eq [inst_signature $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Slew, then setup, then hold, as the clock tree stage repairs them. Buffer removal stays
# off: the global router's incremental mode stops on it (GRT-0703).
proc eco_repair {block before_insts} {
  set ::env(SKIP_BUFFER_REMOVAL) 1
  repair_design_helper
  repair_timing_helper -setup
  set hold_buffers [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}]
  unset_dont_use $hold_buffers
  repair_timing_helper -hold
  set_dont_use $hold_buffers
  legalize_new $block $before_insts
  estimate_parasitics -placement
  eco_report "repaired"
}

# The detailed route with its retry after DRT-1231
source [file join [file dirname [info script]] eco_route.tcl]

# The nets whose pins changed lose their wires, then the incremental global route and a
# detailed route, whose last attempt writes ECO_OUTPUT routed and free of violations.
proc eco_reroute {block before_nets before_insts} {
  set after_nets [net_signatures $block]
  set changed 0
  set added 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [dict get $after_nets $name]} {
      continue
    }
    if {[dict exists $before_nets $name]} {
      incr changed
    } else {
      incr added
    }
    destroy_wire $net
  }
  set new_insts 0
  foreach inst [$block getInsts] {
    if {![dict exists $before_insts [$inst getName]]} {
      incr new_insts
    }
  }
  utl::info FLW 994 "$new_insts cells added, $changed nets changed and $added added"

  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $::env(REPORTS_DIR)/eco_setup.rpt
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} > $::env(REPORTS_DIR)/eco_hold.rpt
  if {[env_var_equals ECO_MEASURE 1]} {
    exit
  }

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  if {[env_var_equals ECO_MEASURE 2]} {
    exit
  }
  set iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 64}]
  eco_detailed_route $block [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
    -droute_end_iter $iterations -verbose 1 -drc_report_iter_step 5]
}

set before_nets [net_signatures $block]
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [inst_signature $inst] [$inst getPlacementStatus]]
}

# Timing of the routed database as it stands, on estimated wires, for comparison
estimate_parasitics -placement
eco_report "before"

grt::set_verbose 0
global_route -start_incremental
