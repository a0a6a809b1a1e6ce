# One timing ECO round on a routed database and its extracted parasitics
#
# ECO_INPUT            routed database of the base or of the previous round
# ECO_PARASITICS       folder of its SS.spef, TT.spef and FF.spef
# ECO_OUTPUT           routed database that the round writes, without fill
# ECO_FILLERS          list of the fillers that stand again after the route
# ECO_SETUP_MARGIN     setup slack in ps that the repair works to
# ECO_SETUP_MOVES      repair_timing's moves
# ECO_SETUP_HOLD_CELLS 1 to let setup repair change the hold buffers among the hold cells
# ECO_MEASURE          1 to stop after the edits, before routing
# ECO_SLEW_*, ECO_CLOCK_PIN_*   see eco/electrical.tcl

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/eco_route.tcl
source $::env(ECO_DIR)/read_extracted.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)

proc timing_report {label} {
  foreach corner $::env(CORNERS) {
    utl::info FLW 902 [format "%s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" \
      $label $corner [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}

proc placement_of {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Each net's pins with their cells' footprints and places, to find the nets that an edit
# touched. A Vt swap keeps the cell's layout, so the master's Vt field is left out and the
# swapped cell's nets keep their wires.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
        set place [placement_of [$iterm getInst]]
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [regsub {_[A-Z]+$} [lindex $place 0] ""] \
          {*}[lrange $place 1 end]
      }]]
    }
  }
  return $pins
}

# The round's start
set before_nets [net_pins $block]
set before_cells [dict create]
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fillers [list [$inst getName] {*}[placement_of $inst]]
  } else {
    dict set before_cells [$inst getName] [placement_of $inst]
  }
}
remove_fillers
grt::set_verbose 0
global_route -start_incremental

# Parasitics, then constraints
# A net that an edit changes is estimated again, and every other net keeps its extracted wire.
estimate_parasitics -placement
read_extracted $::env(ECO_PARASITICS)
est::set_parasitics_src placement
timing_report "extracted"

# Cells for repair
# Flops and clock gates are out of reach, since their masters are all on the flow's don't-use
# list, which the flow's own stages set and a session of one's own must set again.
set_dont_use $::env(DONT_USE_CELLS)
set hold_buffers [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}]

# Slew and clock-pin slew, where the level asks for them (eco/electrical.tcl)
if {[env_var_exists_and_non_empty ECO_SLEW_SPLIT] || [env_var_exists_and_non_empty ECO_CLOCK_PIN_SLEW]} {
  source $::env(ECO_DIR)/electrical.tcl
}

# Setup repair
# Only sizing, Vt swaps and buffering: no pin swaps, cloning or buffer removal, which would
# change the netlist's structure beyond what the frozen logic allows. With ECO_SETUP_HOLD_CELLS
# at 1, a hold buffer of the base on a failing path may take another Vt or size among the hold
# cells. Where they are barred, its only faster twin is a plain buffer, which gave up 26 ps of
# hold at FF on a scan input of the ticket unit to win 8 ps of setup at SS.
if {[env_var_equals ECO_SETUP_HOLD_CELLS 1]} {
  unset_dont_use $hold_buffers
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::env(ECO_SETUP_MOVES) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
set_dont_use $hold_buffers
timing_report "setup repaired"

# Hold repair, with the delay cells that the flow keeps for it
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal
set_dont_use $hold_buffers
timing_report "hold repaired"

# Legalization of the new and resized cells, with every other cell held in place
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [placement_of $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# What the round changed
set added 0
set resized 0
set swapped 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $before_cells $name] master x y orient
  set now [[$inst getMaster] getName]
  if {$now ne $master} {
    # The kit's cells differ in Vt by their name's last field alone
    if {[regsub {_[A-Z]+$} $now ""] eq [regsub {_[A-Z]+$} $master ""]} {
      incr swapped
    } else {
      incr resized
    }
  }
  if {[lrange [placement_of $inst] 1 end] ne [list $x $y $orient]} {
    incr moved
  }
}
utl::info FLW 903 "$added cells added, $resized resized, $swapped swapped to another Vt, $moved moved"

# Fillers to stand again after the route (eco/finish.tcl): those that no new, resized or moved
# cell now covers keep their names, so that the fill changes only where cells did
set covered [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne [placement_of $inst]} {
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set kept [open $::env(ECO_FILLERS) w]
set restored 0
foreach filler $fillers {
  lassign $filler name master x y orient
  set width [[[ord::get_db] findMaster $master] getWidth]
  set clear 1
  if {[dict exists $covered $y]} {
    foreach span [dict get $covered $y] {
      if {[lindex $span 0] < $x + $width && $x < [lindex $span 1]} {
        set clear 0
        break
      }
    }
  }
  if {$clear} {
    puts $kept $filler
    incr restored
  }
}
close $kept
utl::info FLW 904 "$restored of [llength $fillers] fillers kept"

# Timing on the extracted wires, with the nets that the round changed estimated again
set after_nets [net_pins $block]
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $after_nets $name]
      && (![dict exists $before_nets $name] || [dict get $before_nets $name] ne [dict get $after_nets $name])} {
    lappend changed $net
  }
}
set sta_nets [dict create]
foreach net [get_nets *] {
  dict set sta_nets [[sta::sta_to_db_net $net] getName] $net
}
foreach net $changed {
  est::estimate_parasitic_net [dict get $sta_nets [$net getName]]
}
timing_report "legalized, [llength $changed] nets estimated"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/eco_electrical.rpt
if {[env_var_equals ECO_MEASURE 1]} {
  exit
}

# Route of the changed nets, then the detailed route in sessions of its own (flow/eco_route.tcl)
foreach net $changed {
  destroy_wire $net
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
eco_detailed_route $block [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
