# Timing ECO on a routed partition: a clock buffer under each clock gate whose registers
# lie spread out, a buffer ahead of each SRAM clock pin, then slew, setup and hold repair,
# and an incremental global and detailed route of the nets that changed. Unchanged cells
# keep their place and their wires.
#
# ECO_INPUT   routed database (build/LEVEL/routed.odb)
# ECO_OUTPUT  database written after detailed routing
# ECO_GATE_BUFFER, ECO_GATE_SPAN, ECO_GATE_SPLIT, ECO_SRAM_BUFFER: see the steps below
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

# 1. A buffer under each clock gate whose registers span more than the gate drives well.
#    A gated net is left alone where it already has a tree (its loads are buffers).
set gate_buffer $::env(ECO_GATE_BUFFER)
set gated 0
set split 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  # The span counts the gate and its registers; the buffer goes to the registers' middle
  lassign [$inst getLocation] gate_x gate_y
  set xs [list $gate_x]
  set ys [list $gate_y]
  set sink_xs {}
  set sink_ys {}
  set registers 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![[[$iterm getInst] getMaster] isSequential]} {
      set registers 0
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend sink_xs $x
    lappend sink_ys $y
  }
  if {!$registers || [llength $sink_xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
  if {$span < $::env(ECO_GATE_SPAN)} {
    continue
  }
  set sorted_xs [lsort -integer $sink_xs]
  set sorted_ys [lsort -integer $sink_ys]
  set width [expr {[lindex $sorted_xs end] - [lindex $sorted_xs 0]}]
  set height [expr {[lindex $sorted_ys end] - [lindex $sorted_ys 0]}]
  if {($width + $height) / 1000.0 <= $::env(ECO_GATE_SPLIT)} {
    set cx [expr {([lindex $sorted_xs 0] + [lindex $sorted_xs end]) / 2000.0}]
    set cy [expr {([lindex $sorted_ys 0] + [lindex $sorted_ys end]) / 2000.0}]
    insert_buffer -net [$net getName] -buffer_cell $gate_buffer -location [list $cx $cy] \
      -buffer_name eco_gate_buf -net_name eco_gate_net
    incr gated
    continue
  }
  # Registers spread wider than ECO_GATE_SPLIT um: two buffers, one for each half along
  # the longer side
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list [expr {$width >= $height ? $x : $y}] $x $y \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set loads [lsort -integer -index 0 $loads]
  set half [expr {[llength $loads] / 2}]
  foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    set xs [lsort -integer [lmap load $group {lindex $load 1}]]
    set ys [lsort -integer [lmap load $group {lindex $load 2}]]
    set cx [expr {([lindex $xs 0] + [lindex $xs end]) / 2000.0}]
    set cy [expr {([lindex $ys 0] + [lindex $ys end]) / 2000.0}]
    set pins [lmap load $group {lindex $load 3}]
    if {[llength $pins] > 1} {
      insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $gate_buffer \
        -location [list $cx $cy] -buffer_name eco_gate_buf -net_name eco_gate_net
    } else {
      insert_buffer -load_pins $pins -buffer_cell $gate_buffer \
        -location [list $cx $cy] -buffer_name eco_gate_buf -net_name eco_gate_net
    }
  }
  incr gated
  incr split
}
utl::info FLW 992 "$gated clock gates got a buffer under them ($gate_buffer), $split of them two"

# 2. A buffer ahead of each SRAM's clock pins, beside them, so that their load leaves the
#    register leaf that they were joined to
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {[$net getSigType] ne "CLOCK" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    dict lappend pins [$net getName] $iterm
  }
  dict for {net_name iterms} $pins {
    set names {}
    set x 0
    set y 0
    foreach iterm $iterms {
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]"
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$x / [llength $iterms] / 1000.0}]
    set y [expr {$y / [llength $iterms] / 1000.0}]
    if {[llength $names] > 1} {
      insert_buffer -net $net_name -load_pins $names -buffer_cell $::env(ECO_SRAM_BUFFER) \
        -location [list $x $y] -buffer_name eco_sram_buf -net_name eco_sram_net
    } else {
      insert_buffer -load_pins $names -buffer_cell $::env(ECO_SRAM_BUFFER) \
        -location [list $x $y] -buffer_name eco_sram_buf -net_name eco_sram_net
    }
    incr srams
  }
}
utl::info FLW 993 "$srams SRAM clock nets got a buffer"

foreach net [$block getNets] {
  if {[string match eco_gate_net* [$net getName]] || [string match eco_sram_net* [$net getName]]} {
    $net setSigType CLOCK
  }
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
eco_report "clock buffers"

# 3. Slew, then setup, then hold, as the clock tree stage repairs them. Buffer removal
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

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 64 \
  -verbose 1 -drc_report_iter_step 5]
if {[env_var_equals ECO_MEASURE 2]} {
  exit
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 995 "the ECO left unrouted nets"
}
orfs_write_db $::env(ECO_OUTPUT)
