# Timing ECO on a routed partition, timed on its extracted wires: a clock buffer under each
# clock gate whose registers lie spread out and that has none yet, where the level names a
# buffer for it, a buffer ahead of each SRAM clock pin, then slew, setup and hold repair,
# and an incremental global and detailed route of the nets that changed. Unchanged cells
# keep their place and their wires. Loading and routing are the steps that every level's
# ECO shares (flow/eco_common.tcl, whose head lists the settings that it reads).
#
# ECO_CLOCK_SLEW, ECO_CLOCK_BUFFER, ECO_GATE_BUFFER, ECO_GATE_SPAN, ECO_GATE_SPLIT,
# ECO_SRAM_BUFFER, ECO_SETUP_MARGIN: see the steps below

source [file join [file dirname [info script]] eco_common.tcl]

# Extracted wires
# Repair on estimated wires left 53 data pins over the slew limit that extraction then read
# (ticket_route_2). The routed wires are extracted in a session of their own, as the top's
# ECO does, and read at both corners. With the estimator's source set to placement, each
# net that an edit changes is estimated again and every other net keeps its extracted wire.
set ::env(ECO_SPEF) $::env(RESULTS_DIR)/5_2_eco_routed.spef
exec $::env(OPENROAD_EXE) -no_init -threads $::env(NUM_CORES) -exit \
  [file join [file dirname [info script]] top_extract.tcl] >@ stdout 2>@ stderr

proc read_extracted {block before_nets} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  est::set_parasitics_src placement
  set nets [dict create]
  foreach net [get_nets *] {
    dict set nets [[sta::sta_to_db_net $net] getName] $net
  }
  set estimated 0
  dict for {name pins} [net_signatures $block] {
    if {(![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins)
        && [dict exists $nets $name]} {
      est::estimate_parasitic_net [dict get $nets $name]
      incr estimated
    }
  }
  sta::worst_slack_cmd max
  utl::info FLW 976 "$estimated changed nets estimated, the others extracted"
}

proc electrical_report {label} {
  utl::info FLW 977 [format "%s: %d slew and %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

read_extracted $block $before_nets
eco_report "extracted"
electrical_report "extracted"

# Clock pins over ECO_CLOCK_SLEW ps at the slow corner on the extracted wires: the gate
# buffer that drives them becomes ECO_CLOCK_BUFFER. The ticket unit's word gate nets read
# up to 1.7 times their estimated clock slew once extracted (103 ps against 60 ps).
if {[env_var_exists_and_non_empty ECO_CLOCK_SLEW]} {
  set stronger [[ord::get_db] findMaster $::env(ECO_CLOCK_BUFFER)]
  set resized [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(ECO_CLOCK_SLEW)} {
      continue
    }
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match gate_buf* [$driver getName]]
          && [[$driver getMaster] getName] ne $::env(ECO_CLOCK_BUFFER)} {
        $driver swapMaster $stronger
        dict set resized [$driver getName] 1
      }
    }
  }
  utl::info FLW 978 "[dict size $resized] gate buffers with clock pins over $::env(ECO_CLOCK_SLEW) ps became $::env(ECO_CLOCK_BUFFER)"

  # The same leaves' registers farther than ECO_CLOCK_REACH um from their buffer are drawn
  # in along the line to it. ticket_route_4 kept 78.4 ps at the typical corner on a word
  # whose buffer, swapped, stood at the side of its ring of flops, 18 um from the farthest:
  # the leaf's wire, not the buffer, held the slew. Drawing every word in to 8 um at the
  # tree stage overflowed global routing, so only the leaves that read over the limit move
  # here, and the legalization and route of the changed nets below take them.
  if {[env_var_exists_and_non_empty ECO_CLOCK_REACH]} {
    set units [$block getDbUnitsPerMicron]
    set reach [expr {$::env(ECO_CLOCK_REACH) * $units}]
    set drawn 0
    foreach name [dict keys $resized] {
      set driver [$block findInst $name]
      set box [$driver getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $driver || ![[$inst getMaster] isSequential]} {
          continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {hypot($x - $driver_x, $y - $driver_y)}]
        if {$distance <= $reach} {
          continue
        }
        set scale [expr {1.0 - $reach / $distance}]
        lassign [$inst getLocation] left bottom
        $inst setLocation [expr {$left - round(($x - $driver_x) * $scale)}] \
          [expr {$bottom - round(($y - $driver_y) * $scale)}]
        incr drawn
      }
    }
    utl::info FLW 979 "$drawn registers of those buffers drawn in to within $::env(ECO_CLOCK_REACH) um of them"
  }
}

# 1. A buffer under each clock gate whose registers span more than the gate drives well
#    (flow/gate_buffers.tcl), where the level names one. A gated net is left alone where it
#    already has a tree, as where the clock tree stage gave it its buffer.
if {[env_var_exists_and_non_empty ECO_GATE_BUFFER]} {
  source [file join [file dirname [info script]] gate_buffers.tcl]
  insert_gate_buffers $::env(ECO_GATE_BUFFER) $::env(ECO_GATE_SPAN) $::env(ECO_GATE_SPLIT)
}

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
  if {[string match eco_sram_net* [$net getName]]} {
    $net setSigType CLOCK
  }
}

legalize_new $block $before_insts
read_extracted $block $before_nets
eco_report "clock buffers"

# 3. Slew repair with the test pins free, then setup and hold, and the route of what changed
# Both modes hold scan_en and test_mode by case analysis, which keeps repair_design off the
# nets behind them, though their slew is checked. The case is lifted for repair_design only.
set ::env(SKIP_BUFFER_REMOVAL) 1
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis [expr {$::rov_mode eq "shift"}] [get_ports {scan_en test_mode}]
electrical_report "slew repaired"

# Setup is repaired to ECO_SETUP_MARGIN ps. The route of the changed nets and sign-off's own
# extraction took 14 ps from the slice's worst port path, which the ECO had read at +4.8 ps.
if {[env_var_exists_and_non_empty ECO_SETUP_MARGIN]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
}
repair_timing_helper -setup
unset -nocomplain ::env(SETUP_SLACK_MARGIN)
set hold_buffers [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}]
unset_dont_use $hold_buffers
repair_timing_helper -hold
set_dont_use $hold_buffers
legalize_new $block $before_insts
read_extracted $block $before_nets
eco_report "repaired"
electrical_report "repaired"

# A second slew round where the first left violations. repair_design left 17 load pins of
# the ticket unit's long select nets 13 ps over the limit while their drivers met it, so
# this round works to a 20% margin.
if {[sta::max_slew_violation_count] > 0} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set ::env(SLEW_MARGIN) 20
  repair_design_helper
  unset ::env(SLEW_MARGIN)
  set_case_analysis [expr {$::rov_mode eq "shift"}] [get_ports {scan_en test_mode}]
  legalize_new $block $before_insts
  read_extracted $block $before_nets
  eco_report "second slew round"
  electrical_report "second slew round"
}
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_electrical.rpt

eco_reroute $block $before_nets $before_insts
