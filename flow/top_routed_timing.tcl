# Slew, setup and hold of the top on its timing ECO's routed and extracted wires, ahead of
# the finishing steps.
#
# The top's ECO (flow/top_eco.tcl) repairs on the extracted wires of the nets that it leaves
# alone and on an estimate of those that it changes or adds, then routes them. Its clock-pin
# buffers (eco_leaf_buf*) and its hold buffers were judged on that estimate: in top_route_13
# the ECO read setup +21.3 ps and hold +0.1 ps, and once routed the flow's final report and
# sign-off both read setup -20.2 ps at SS (6 endpoints), hold -54.0 ps at FF (174 endpoints)
# and 6 pins over the 320 ps slew limit, the worst a leaf clock buffer's input at 388.6 ps
# at the far end of a 427 um branch net. This step reads the ECO's routed database, extracts
# it in a session of its own, as the final report does, and on those wires:
#   1. gives the loads of each data net that read over ROUTED_TIMING_SLEW ps at a loaded
#      corner, of each clock net over ROUTED_TIMING_CLOCK_SLEW ps, and register clock pins
#      over ROUTED_TIMING_CLOCK_PIN_SLEW ps, a buffer of their own, halfway from the driver
#      to their middle (a clock net's buffer is ROUTED_TIMING_CLOCK_BUFFER and its new net
#      stays a clock net);
#   1b. brings the clock arrivals of the registers on port paths within
#      ROUTED_TIMING_PORT_SKEW ps of their mean, by faster Vt on late registers' clock paths
#      and a buffer ahead of early ones;
#   2. repairs setup by Vt swaps and sizing alone (ROUTED_TIMING_SETUP_MARGIN ps);
#   3. repairs hold with the flow's hold buffers (HOLD_SLACK_MARGIN ps), and gives what that
#      leaves delay cells ahead of the endpoint as far as its setup allows;
# New cells are legalized clear of the partitions' corners (ROUTED_TIMING_CORNER_KEEPOUT).
# The step then routes the changed nets as the ECO does: on guides from a full global route
# with no wire in place (flow/top_full_route.tcl), in attempts that resume from one that ends
# with violations (flow/eco_route_resume.tcl). A cell that only took another Vt keeps its
# layout and its nets keep their wires. The instances named in ROUTED_TIMING_UNROUTE_FIRST
# lose their nets' wires ahead of the route and of each resuming attempt, as a retry after
# DRT-1231 at their pins would.
#
# ECO_INPUT   the ECO's routed database (build/rov_top/eco.odb)
# ECO_OUTPUT  database written after the route

source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_route_resume.tcl]
source [file join [file dirname [info script]] top_full_route.tcl]
source [file join [file dirname [info script]] rename_nets.tcl]
rename eco_detailed_route eco_detailed_route_resumed
proc eco_detailed_route {block route_args} {
  top_guides_for_unwired $block routed_timing $::env(REPORTS_DIR)/congestion_routed_timing_full.rpt
  set retries [eco_detailed_route_resumed $block $route_args]
  top_detour_report $::env(ECO_OUTPUT) $::env(RESULTS_DIR)/5_2_routed_timing_detours.txt 2.5
  return $retries
}

# An attempt that resumes from one that ended with violations unroutes the nets in the
# router's report, and here also those of ROUTED_TIMING_UNROUTE_FIRST's instances. In
# top_route_14 attempt 0, which took those nets again from the start, routed them with no
# access failure; attempt 1 started from its wires and stopped on DRT-1231 at
# entry_write[154]'s SE in its pin access, as the ECO's routes had at that pin.
rename violation_nets violation_nets_reported
proc violation_nets {block report} {
  set nets [violation_nets_reported $block $report]
  if {[env_var_exists_and_non_empty ROUTED_TIMING_UNROUTE_FIRST]} {
    foreach name [lsearch -all -inline -not -exact [split $::env(ROUTED_TIMING_UNROUTE_FIRST)] {}] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 936 "no instance $name to unroute"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets [$net getName]
        }
      }
    }
  }
  return [lsort -unique $nets]
}

# The ECO's route logs keep their names; this step's route writes the same names
foreach log [glob -nocomplain $::env(LOG_DIR)/5_2_eco_route_*.log] {
  file rename -force $log [string map {5_2_eco_route_ 5_2_eco_first_route_} $log]
}

# A Vt swap keeps the cell's footprint and pins, so a swapped cell counts as unchanged: it
# stays where it is and its nets keep their wires. The kit's cells differ in Vt by their
# name's last field alone.
proc inst_signature {inst} {
  lassign [$inst getLocation] x y
  return "[regsub {_[A-Z]+$} [[$inst getMaster] getName] {}] $x $y [$inst getOrient]"
}
set before_nets [net_signatures $block]
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [inst_signature $inst] [$inst getPlacementStatus]]
}
set before_masters [dict create]
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
}

# Extracted wires, read at each loaded corner
set ::env(ECO_SPEF) $::env(RESULTS_DIR)/5_2_routed_timing.spef
exec $::env(OPENROAD_EXE) -no_init -threads $::env(NUM_CORES) -exit \
  [file join [file dirname [info script]] top_extract.tcl] >@ stdout 2>@ stderr
# The constraints count the port budgets from the register at the mean clock arrival, which
# they pick when they are read (at_mean_arrival), so they are read again once the wires are
# known, as sign-off reads them. Picked on the estimates that the session starts from, the
# reference lay 21.7 ps earlier on top_route_13's database and hold at FF read -66.2 ps with
# 944 endpoints missing, against -54.0 ps and 174 endpoints at sign-off; read again after
# the extraction, this session read sign-off's figures at both corners.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
proc read_extracted {} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  est::set_parasitics_src placement
  read_constraints
}
read_extracted
# Each net that an edit changed is estimated again; every other net keeps its extracted wire
proc estimate_changed {block} {
  set now [net_signatures $block]
  set estimated 0
  foreach net [get_nets *] {
    set name [[sta::sta_to_db_net $net] getName]
    if {![dict exists $::before_nets $name] || [dict get $::before_nets $name] ne [dict get $now $name]} {
      est::estimate_parasitic_net $net
      incr estimated
    }
  }
  read_constraints
  sta::worst_slack_cmd max
  return $estimated
}
proc electrical_report {label} {
  utl::info FLW 940 [format "%s: %d slew and %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
proc hold_report {label} {
  foreach corner $::env(CORNERS) {
    set missed 0
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
      incr missed
    }
    utl::info FLW 941 "$label $corner: $missed endpoints miss hold"
  }
}
# New cells keep a site free on each side, as in the ECO (flow/top_eco.tcl), and stay
# ROUTED_TIMING_CORNER_KEEPOUT um from each partition's corners. In top_route_14 a buffer of
# this step was legalized 0.54 um above u_slice1's north-east corner, and its net's wire ran
# into the slice's obstruction and shorted two nets there (one of them a slice pin's), the
# only violations that the route left from its 10th pass to its 32nd.
# Each corner holds a hard placement blockage of that half-width while the new cells are
# legalized; cells that were placed before stay where they are.
proc corner_blockages {block} {
  set keep [expr {round($::env(ROUTED_TIMING_CORNER_KEEPOUT) * [$block getDbUnitsPerMicron])}]
  set made {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach x [list [$box xMin] [$box xMax]] {
      foreach y [list [$box yMin] [$box yMax]] {
        lappend made [odb::dbBlockage_create $block [expr {$x - $keep}] [expr {$y - $keep}] \
          [expr {$x + $keep}] [expr {$y + $keep}]]
      }
    }
  }
  if {![llength $made]} {
    utl::error FLW 939 "no partition found for the corner blockages"
  }
  return $made
}
proc legalize_padded {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {![dict exists $::before_insts [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names]} {
    set_placement_padding -instances [get_cells $names] -left 1 -right 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before_insts $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $::before_insts $name] 0] eq [inst_signature $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set blockages [corner_blockages $block]
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  corner_report $block $names
}
# New cells within the keep-out of a partition's corner; any stops the step
proc corner_report {block names} {
  set keep [expr {round($::env(ROUTED_TIMING_CORNER_KEEPOUT) * [$block getDbUnitsPerMicron])}]
  set corners {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      foreach x [list [$box xMin] [$box xMax]] {
        foreach y [list [$box yMin] [$box yMax]] {
          lappend corners [list $x $y]
        }
      }
    }
  }
  set near {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    foreach corner $corners {
      lassign $corner x y
      if {[$box xMax] > $x - $keep && [$box xMin] < $x + $keep && [$box yMax] > $y - $keep && [$box yMin] < $y + $keep} {
        lappend near $name
      }
    }
  }
  if {[llength $near]} {
    utl::error FLW 938 "[llength $near] new cells within $::env(ROUTED_TIMING_CORNER_KEEPOUT) um of a partition's corner: [join [lrange $near 0 9] {, }]"
  }
  utl::info FLW 937 "[llength $names] new cells, none within $::env(ROUTED_TIMING_CORNER_KEEPOUT) um of a partition's corner"
}
eco_report "extracted"
electrical_report "extracted"
hold_report "extracted"

# 1. Slew
# Both modes hold scan_en and test_mode by case analysis, and sign-off checks slew in both:
# the case is lifted here so that the nets behind them are judged too.
proc pin_center {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
unset_case_analysis [get_ports {scan_en test_mode}]
set far [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= min($::env(ROUTED_TIMING_SLEW), $::env(ROUTED_TIMING_CLOCK_SLEW),
                                   $::env(ROUTED_TIMING_CLOCK_PIN_SLEW))} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set type [$net getSigType]
  if {($type eq "SIGNAL" && $slew > $::env(ROUTED_TIMING_SLEW))
      || ($type eq "CLOCK" && $slew > $::env(ROUTED_TIMING_CLOCK_SLEW))
      || ([get_property $pin is_register_clock] && $slew > $::env(ROUTED_TIMING_CLOCK_PIN_SLEW))} {
    dict lappend far [$net getName] $pin
  }
}
set_case_analysis [expr {$::rov_mode eq "shift"}] [get_ports {scan_en test_mode}]
# The loads west and east of the driver each get a buffer of their own, so that no new net
# spans both sides of it
dict for {name all_pins} $far {
  set net [get_nets -of_objects [lindex $all_pins 0]]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
  if {$driver eq ""} {
    utl::warn FLW 942 "$name: driven by a port, left as it is"
    continue
  }
  lassign [pin_center $driver] dx dy
  set sides [dict create]
  foreach pin $all_pins {
    lassign [pin_center $pin] px py
    dict lappend sides [expr {$px < $dx ? "west" : "east"}] $pin
  }
  dict for {side pins} $sides {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [pin_center $pin] px py
      set x [expr {$x + $px / [llength $pins]}]
      set y [expr {$y + $py / [llength $pins]}]
    }
    set x [expr {($x + $dx) / 2.0}]
    set y [expr {($y + $dy) / 2.0}]
    set clock [expr {[[$block findNet $name] getSigType] eq "CLOCK"}]
    set cell [expr {$clock ? $::env(ROUTED_TIMING_CLOCK_BUFFER) : $::env(ROUTED_TIMING_BUFFER)}]
    set buffer [insert_buffer -net $net -load_pins $pins -buffer_cell $cell -location [list $x $y] \
      -buffer_name routed_timing_buf -net_name routed_timing_net]
    if {$clock} {
      [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
    }
    utl::info FLW 943 [format "%s: %d loads %s of the driver over %s ps get a %s at %.1f %.1f" \
      $name [llength $pins] $side [expr {$clock ? $::env(ROUTED_TIMING_CLOCK_SLEW) : $::env(ROUTED_TIMING_SLEW)}] \
      $cell $x $y]
  }
}
legalize_padded $block
utl::info FLW 944 "[estimate_changed $block] changed nets estimated"
eco_report "slew"
electrical_report "slew"

# 1b. Port skew
# Sign-off holds the clock arrival at every register on a port path within 5% of the period
# of their mean, at each corner. top_route_13 read 92.2 ps against 52.1 at SS: crossbar entry
# registers two buffers below their clock gate came late, and those that hang on the first
# buffer below it came early. In rounds, until every such register of clk lies within
# ROUTED_TIMING_PORT_SKEW ps of the mean at both loaded corners (the max arrival at the slow
# one, the min at the fast one), or ROUTED_TIMING_PORT_ROUNDS have run:
#  - a late register's clock path takes a faster Vt, one cell a round, from the register up;
#    a cell is swapped only if no port register that it clocks lies before the mean, and the
#    walk ends at the first cell that clocks one;
#  - the early registers on one clock net get a ROUTED_TIMING_PORT_DELAY_BUFFER of their own
#    ahead of their clock pins, at their middle.
proc port_registers {} {
  set regs [dict create]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk aclk}} {
      lappend inputs $port
    }
  }
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 1e9] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$cell ne ""} {
      dict set regs [get_full_name $cell] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 10 -slack_max 1e9] {
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$cell ne ""} {
      dict set regs [get_full_name $cell] 1
    }
  }
  set pins {}
  foreach name [dict keys $regs] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_full_name $clocks] eq "clk"} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}
# Each port register's distance from the mean at the slow and the fast corner, in ps
proc port_offsets {pins} {
  set offsets [dict create]
  foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
    set sum 0.0
    set arrivals [dict create]
    foreach name $pins {
      set arrival [get_property [get_pins $name] $property]
      if {$arrival eq ""} {
        utl::error FLW 935 "$name has no clock arrival at the $corner corner"
      }
      dict set arrivals $name $arrival
      set sum [expr {$sum + $arrival}]
    }
    set mean [expr {$sum / [llength $pins]}]
    dict for {name arrival} $arrivals {
      dict lappend offsets $name [expr {$arrival - $mean}]
    }
  }
  return $offsets
}
proc port_skew_report {label offsets} {
  foreach corner {slow fast} index {0 1} {
    set early 0.0
    set late 0.0
    set out 0
    dict for {name pair} $offsets {
      set offset [lindex $pair $index]
      set early [expr {min($early, $offset)}]
      set late [expr {max($late, $offset)}]
      if {abs($offset) > $::env(ROUTED_TIMING_PORT_SKEW)} {
        incr out
      }
    }
    utl::info FLW 934 [format "%s %s: %d port registers of clk from %.1f to %+.1f ps of their mean, %d beyond %s ps" \
      $label $corner [dict size $offsets] $early $late $out $::env(ROUTED_TIMING_PORT_SKEW)]
  }
}
# The cell that drives a pin's net, and the clock input of a clock buffer or gate
proc clock_driver {pin} {
  set driver [lindex [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] 0]
  if {$driver eq ""} {
    return ""
  }
  return [get_cells -of_objects $driver]
}
proc clock_input {cell} {
  foreach name {A CLK} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin ne ""} {
      return $pin
    }
  }
  return ""
}
# Register clock pins below a clock cell, kept for the round
proc clock_sinks {cell} {
  set key [get_full_name $cell]
  if {[dict exists $::sinks_cache $key]} {
    return [dict get $::sinks_cache $key]
  }
  set sinks {}
  foreach out [get_pins -of_objects $cell -filter "direction==output"] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $out] -filter "direction==input"] {
      if {[get_property $pin is_register_clock]} {
        lappend sinks [get_full_name $pin]
      } elseif {[get_property [get_cells -of_objects $pin] is_buffer] || [get_property $pin lib_pin_name] eq "CLK"} {
        lappend sinks {*}[clock_sinks [get_cells -of_objects $pin]]
      }
    }
  }
  dict set ::sinks_cache $key $sinks
  return $sinks
}
proc faster_vt {master} {
  foreach {from to} {_R _SL _L _SL} {
    if {[string match *$from $master]} {
      set faster [string range $master 0 end-[string length $from]]$to
      if {[get_lib_cells -quiet $faster] ne ""} {
        return $faster
      }
    }
  }
  return ""
}
set port_pins [port_registers]
set port_swapped 0
set port_buffers 0
for {set round 0} {1} {incr round} {
  set offsets [port_offsets $port_pins]
  port_skew_report "port skew round $round" $offsets
  set late {}
  set early [dict create]
  dict for {name pair} $offsets {
    if {max([lindex $pair 0], [lindex $pair 1]) > $::env(ROUTED_TIMING_PORT_SKEW)} {
      lappend late $name
    } elseif {min([lindex $pair 0], [lindex $pair 1]) < -$::env(ROUTED_TIMING_PORT_SKEW)} {
      dict lappend early [get_full_name [get_nets -of_objects [get_pins $name]]] $name
    }
  }
  if {(![llength $late] && ![dict size $early]) || $round >= $::env(ROUTED_TIMING_PORT_ROUNDS)} {
    break
  }
  set swapped [dict create]
  set ::sinks_cache [dict create]
  foreach name $late {
    set cell [clock_driver [get_pins $name]]
    while {$cell ne ""} {
      set cell_name [get_full_name $cell]
      set faster [faster_vt [get_property $cell ref_name]]
      set before_mean 0
      foreach sink [clock_sinks $cell] {
        if {[dict exists $offsets $sink] && min([lindex [dict get $offsets $sink] 0], [lindex [dict get $offsets $sink] 1]) < 0} {
          set before_mean 1
          break
        }
      }
      if {$before_mean} {
        break
      }
      if {$faster ne "" && ![dict exists $swapped $cell_name]} {
        replace_cell $cell $faster
        dict set swapped $cell_name $faster
        break
      }
      set input [clock_input $cell]
      set cell [expr {$input eq "" ? "" : [clock_driver $input]}]
    }
  }
  dict for {net_name pins} $early {
    set x 0.0
    set y 0.0
    foreach name $pins {
      lassign [pin_center [get_pins $name]] px py
      set x [expr {$x + $px / [llength $pins]}]
      set y [expr {$y + $py / [llength $pins]}]
    }
    set buffer [insert_buffer -load_pins [get_pins $pins] -buffer_cell $::env(ROUTED_TIMING_PORT_DELAY_BUFFER) \
      -location [list $x $y] -buffer_name port_skew_buf -net_name port_skew_net]
    [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
    incr port_buffers
  }
  incr port_swapped [dict size $swapped]
  utl::info FLW 933 "port skew round $round: [dict size $swapped] clock cells to a faster Vt, [dict size $early] clock nets' early registers behind a buffer"
  if {![dict size $swapped] && ![dict size $early]} {
    break
  }
  legalize_padded $block
  utl::info FLW 944 "[estimate_changed $block] changed nets estimated"
}
utl::info FLW 932 "port skew: $port_swapped clock cells to a faster Vt, $port_buffers buffers ahead of early registers"
eco_report "port skew"
electrical_report "port skew"

# 2. Setup, by Vt swaps and sizing only: no buffers on the routed wires
set hold_buffers [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}]
repair_timing -setup -setup_margin $::env(ROUTED_TIMING_SETUP_MARGIN) -sequence vt_swap,sizeup \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
legalize_padded $block
utl::info FLW 944 "[estimate_changed $block] changed nets estimated"
eco_report "setup"

# 3. Hold, with the delay cells that the flow keeps for it
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal
# repair_timing can leave endpoints that it does not mend (RSZ-0064), such as a port's path
# into a partition's pin: each gets delay cells ahead of its pin, one at a time, at most
# ROUTED_TIMING_HOLD_STAGES, while its hold reads under the margin. Each stage takes the first
# cell of ROUTED_TIMING_HOLD_CELLS, longest first, after which the endpoint's setup still reads
# ROUTED_TIMING_SETUP_MARGIN or more; where none does, the stage is undone and the endpoint
# is left as it is.
proc pin_slack {pin min_max} {
  set path [lindex [find_timing_paths -to $pin -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}
proc estimate_pin_nets {pin_name buffer_name} {
  est::estimate_parasitic_net [get_nets -of_objects [get_pins $pin_name]]
  if {$buffer_name ne ""} {
    est::estimate_parasitic_net [get_nets -of_objects [get_pins $buffer_name/A]]
  }
}
# Puts the pin back on the delay cell's input net and deletes the cell and its output net
proc undo_delay_cell {block buffer_name pin_name} {
  set inst [$block findInst $buffer_name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  $iterm disconnect
  $iterm connect $in_net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  estimate_pin_nets $pin_name ""
}
# Each loaded corner has its own copy of a cell: replace_cell takes the name, the dont-use
# list every copy
set hold_cells $::env(ROUTED_TIMING_HOLD_CELLS)
foreach cell $hold_cells {
  unset_dont_use [get_lib_cells $cell]
}
set left {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  lappend left [get_full_name [get_property $path endpoint]]
}
set mended 0
foreach name [lsort -unique $left] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    utl::info FLW 949 "$name: a port, left as it is"
    continue
  }
  set stages 0
  while {$stages < $::env(ROUTED_TIMING_HOLD_STAGES)} {
    set hold [pin_slack $pin min]
    if {$hold eq "" || $hold >= $::env(HOLD_SLACK_MARGIN)} {
      break
    }
    lassign [pin_center $pin] x y
    set buffer [insert_buffer -load_pins [list $pin] -buffer_cell [lindex $::env(ROUTED_TIMING_HOLD_CELLS) 0] \
      -location [list $x $y] -buffer_name routed_hold_buf -net_name routed_hold_net]
    set buffer_name [get_full_name $buffer]
    set fits 0
    foreach cell $hold_cells {
      replace_cell $buffer $cell
      estimate_pin_nets $name $buffer_name
      set setup [pin_slack $pin max]
      if {$setup eq "" || $setup >= $::env(ROUTED_TIMING_SETUP_MARGIN)} {
        set fits 1
        break
      }
    }
    if {!$fits} {
      undo_delay_cell $block $buffer_name $name
      break
    }
    incr stages
    incr mended
  }
  utl::info FLW 947 [format "%s: hold %s ps and setup %s ps after %d delay cells" $name \
    [pin_slack $pin min] [pin_slack $pin max] $stages]
}
utl::info FLW 948 "[llength [lsort -unique $left]] endpoints left by the repair, $mended delay cells added"
foreach cell $hold_cells {
  set_dont_use [get_lib_cells $cell]
}
set_dont_use $hold_buffers
legalize_padded $block
utl::info FLW 944 "[estimate_changed $block] changed nets estimated"
eco_report "hold"
electrical_report "hold"
hold_report "hold"

# What the step changed
set swapped 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_masters $name] && [dict get $before_masters $name] ne [[$inst getMaster] getName]} {
    if {[regsub {_[A-Z]+$} [dict get $before_masters $name] {}] eq [regsub {_[A-Z]+$} [[$inst getMaster] getName] {}]} {
      incr swapped
    } else {
      incr resized
    }
  }
}
utl::info FLW 945 "$swapped cells swapped to another Vt, $resized resized"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/routed_timing_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/routed_timing_hold.rpt

# Instances at whose pins the ECO's routes stopped on DRT-1231 lose their nets' wires now
if {[env_var_exists_and_non_empty ROUTED_TIMING_UNROUTE_FIRST]} {
  set names [lsearch -all -inline -not -exact [split $::env(ROUTED_TIMING_UNROUTE_FIRST)] {}]
  utl::info FLW 946 "[unroute_instances $block $names] nets of [join $names {, }] unrouted ahead of the route"
}

rename_nets_apart $block
eco_reroute $block $before_nets $before_insts
