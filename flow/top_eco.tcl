# Timing ECO on the routed top: stronger root gates with the clock arrival at each
# partition's pin kept, then slew, setup and hold repair against the partitions' final
# views, and an incremental global and detailed route of the nets that changed. Unchanged
# cells keep their place and their wires. The partitions' ECO is flow/eco.tcl.
#
# ECO_INPUT      routed database (build/rov_top/routed.odb)
# ECO_OUTPUT     database written after detailed routing
# ECO_ROOT_GATE  clock gate cell for the root gates
# ECO_ROUTE_ITERATIONS  last detailed-route iteration
# ECO_CLOCK_SLEW, ECO_CLOCK_BUFFER  clock-pin slew at the slow corner (ps) above which
#                a pin gets a buffer of this cell beside it
# ECO_MEASURE 1 to stop after the edits and report timing on estimated wires, without routing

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
        dict incr ::eco_over_drivers [get_property [get_cells -of_objects $driver] ref_name]
      }
    }
  }
  if {[info exists ::eco_over_drivers]} {
    utl::info FLW 996 "$label: drivers of the pins over: $::eco_over_drivers"
    unset ::eco_over_drivers
  }
  utl::info FLW 991 [format "%s: clock-pin slew worst %.1f ps at %s, %d pins over 60 ps" \
    $label $worst $worst_pin $over]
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

# Root gates: each becomes ECO_ROOT_GATE, since the synthesized ICGx1 drives its
# partition's clock pin (about 14 fF) with a slow slew
source [file join [file dirname [info script]] top_clock_procs.tcl]
set strong [[ord::get_db] findMaster $::env(ECO_ROOT_GATE)]
set partition_arrival [dict create]
sta::worst_slack_cmd max
foreach pair [root_gates] {
  lassign $pair partition gate
  set pin [get_pins [$partition getName]/clk]
  dict set partition_arrival [$partition getName] [list [clock_arrival $pin max slow] [get_property $pin slew_max]]
  $gate swapMaster $strong
}
estimate_parasitics -placement
sta::worst_slack_cmd max

# Clock pins still slower than ECO_CLOCK_SLEW ps at the slow corner, where a long leaf
# wire reaches them: the pins of one net over the limit get a buffer at their middle
proc clock_pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
set slow_pins [dict create]
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins */clk]] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $::env(ECO_CLOCK_SLEW)} {
    dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set leaf_buffers 0
dict for {net_name pins} $slow_pins {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [clock_pin_location $pin] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  if {[llength $pins] > 1} {
    insert_buffer -net $net_name -load_pins $pins -buffer_cell $::env(ECO_CLOCK_BUFFER) \
      -location [list $x $y] -buffer_name eco_leaf_buf -net_name eco_leaf_net
  } else {
    insert_buffer -load_pins $pins -buffer_cell $::env(ECO_CLOCK_BUFFER) \
      -location [list $x $y] -buffer_name eco_leaf_buf -net_name eco_leaf_net
  }
  incr leaf_buffers
}
foreach net [$block getNets] {
  if {[string match eco_leaf_net* [$net getName]]} {
    $net setSigType CLOCK
  }
}
utl::info FLW 998 "$leaf_buffers clock nets got a buffer beside their pins over [expr {$::env(ECO_CLOCK_SLEW)}] ps"
estimate_parasitics -placement
sta::worst_slack_cmd max

# Each partition's registers are brought to the top's own: the clock at the partition's
# pin plus the middle of its view's earliest and latest clock tree paths, at the slow
# corner, against the top registers' mean late arrival. The middle stands for the
# partition registers' mean arrival, from which its port budgets count (the tree stage
# balanced the latest path, which left the ticket unit's registers about 100 ps early).
# Delay buffers ahead of the root gate are added, or the tree stage's removed.
# The delay buffer that drives a root gate's clock pin directly, or nothing
proc delay_ahead {gate} {
  set net [[$gate findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] eq "BUFx2_ASAP7_75t_R"
          && [regexp {^(clock|root)_delay} [$driver getName]]} {
        return $driver
      }
    }
  }
  return ""
}

set registers [register_arrival slow]
foreach pair [root_gates] {
  lassign $pair partition gate
  set pin [get_pins [$partition getName]/clk]
  lassign [dict get $partition_arrival [$partition getName]] before slew_before
  set master [[$partition getMaster] getName]
  set insertion [expr {([view_clock_tree_path $master slow max] + [view_clock_tree_path $master slow min]) / 2.0}]
  set wanted [expr {$registers - $insertion}]
  set after [clock_arrival $pin max slow]
  set box [$gate getBBox]
  set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
  set added 0
  set removed 0
  set step 25.0
  while {$added < 16 && $after < $wanted - $step / 2} {
    set previous $after
    insert_buffer -load_pins [get_pins [$gate getName]/CLK] -buffer_cell BUFx2_ASAP7_75t_R \
      -location $location -buffer_name root_delay_buf -net_name root_delay_net
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set after [clock_arrival $pin max slow]
    set step [expr {max(10.0, $after - $previous)}]
    incr added
  }
  while {$added == 0 && $removed < 16 && $after > $wanted + $step / 2} {
    set driver [delay_ahead $gate]
    if {$driver eq ""} {
      break
    }
    set previous $after
    remove_buffers [list [$driver getName]]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set after [clock_arrival $pin max slow]
    set step [expr {max(10.0, $previous - $after)}]
    incr removed
  }
  utl::info FLW 997 [format "%s: %s; clock at its pin %.1f ps (slew %.1f ps) before, %.1f ps (slew %.1f ps) with %d delay buffers added and %d removed, against %.1f ps for registers at %.1f ps through %.1f ps of mean insertion" \
    [$partition getName] $::env(ECO_ROOT_GATE) $before $slew_before $after [get_property $pin slew_max] \
    $added $removed $wanted $registers $insertion]
}

proc legalize_new {block before_insts} {
  # Unchanged cells stay where they are; new and resized ones are legalized around them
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

legalize_new $block $before_insts
estimate_parasitics -placement
eco_report "root gates"

# Slew, then setup, then hold, as the clock tree stage repairs them. Buffer removal
#    stays off: the global router's incremental mode stops on it (GRT-0703).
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
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set new_insts 0
foreach inst [$block getInsts] {
  if {![dict exists $before_insts [$inst getName]]} {
    incr new_insts
  }
}
utl::info FLW 994 "$new_insts cells added, $changed nets changed and $added added"

set setup_report $::env(REPORTS_DIR)/eco_setup.rpt
set hold_report $::env(REPORTS_DIR)/eco_hold.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $setup_report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} > $hold_report
if {[env_var_equals ECO_MEASURE 1]} {
  exit
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -verbose 1 -drc_report_iter_step 5]
if {[env_var_equals ECO_MEASURE 2]} {
  exit
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 995 "the ECO left unrouted nets"
}
# A net that bears an instance's name cannot stand in the Verilog netlist: the tree stage
# named its delay buffers and their nets alike until it was corrected
source [file join [file dirname [info script]] rename_nets.tcl]
rename_nets_apart $block
orfs_write_db $::env(ECO_OUTPUT)
