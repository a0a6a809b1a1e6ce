# Data slew and clock-pin slew in an ECO round, ahead of its timing repair (eco/round.tcl)
#
# ECO_SLEW_SPLIT       slew in ps above which a data net's loads get a buffer of their own
# ECO_SLEW_BUFFER      that buffer
# ECO_CLOCK_PIN_SLEW   clock-pin slew in ps at the typical corner, where sign-off judges it,
#                      above which a leaf net's registers are drawn in to its driver
# ECO_CLOCK_PIN_REACH  distance in um from the driver to which they are drawn in

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Far loads of long data nets
# repair_design sizes and buffers by its own estimate of each wire, and read the ticket unit's
# far loads within their limit where the extracted trunk put them over it. The loads of a data
# net that read over ECO_SLEW_SPLIT ps at any corner get a buffer of their own at their middle.
if {[env_var_exists_and_non_empty ECO_SLEW_SPLIT]} {
  set far [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(ECO_SLEW_SPLIT)} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[$net getSigType] eq "SIGNAL"} {
      dict lappend far [$net getName] $pin
    }
  }
  dict for {name pins} $far {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [centre [[sta::sta_to_db_pin $pin] getBBox]] pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set units [$block getDbUnitsPerMicron]
    set x [expr {$x / [llength $pins] / $units}]
    set y [expr {$y / [llength $pins] / $units}]
    insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -buffer_cell $::env(ECO_SLEW_BUFFER) -location [list $x $y] -buffer_name eco_slew_buf \
      -net_name eco_slew_net
    utl::info FLW 908 [format "%s: %d loads over %s ps get a buffer at %.1f %.1f" \
      $name [llength $pins] $::env(ECO_SLEW_SPLIT) $x $y]
  }
  utl::info FLW 908 [format "after the far loads' buffers: %d slew violations" [sta::max_slew_violation_count]]
}

# Clock-pin slew
# The frozen clock tree keeps its cells, their masters and places, and the registers on each
# leaf net, so a leaf whose registers read too much slew keeps its buffer. Its registers move
# instead: those farther from the buffer than the reach are drawn in along the line to it, and
# the leaf net, now shorter, is routed again with the round's other changed nets.
if {[env_var_exists_and_non_empty ECO_CLOCK_PIN_SLEW]} {
  if {"typical" ni $::env(CORNERS)} {
    utl::error FLW 906 "clock-pin slew is judged at the typical corner, which CORNERS lacks"
  }
  set typical [list [sta::find_scene typical]]

  proc typical_slew {pin scenes} {
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    return [expr {max([sta::Vertex_slew_scenes_string $vertex rise $scenes max 0 3],
                      [sta::Vertex_slew_scenes_string $vertex fall $scenes max 0 3])}]
  }

  set leaves [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [typical_slew $pin $typical]
    if {$slew > $::env(ECO_CLOCK_PIN_SLEW)} {
      set name [[[sta::sta_to_db_pin $pin] getNet] getName]
      if {![dict exists $leaves $name] || [dict get $leaves $name] < $slew} {
        dict set leaves $name $slew
      }
    }
  }

  set reach [expr {round($::env(ECO_CLOCK_PIN_REACH) * [$block getDbUnitsPerMicron])}]
  set drawn 0
  dict for {name slew} $leaves {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lassign [centre [$driver getBBox]] driver_x driver_y
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $driver} {
        continue
      }
      lassign [centre [$inst getBBox]] x y
      set distance [expr {hypot($x - $driver_x, $y - $driver_y)}]
      if {$distance <= $reach} {
        continue
      }
      set scale [expr {1.0 - double($reach) / $distance}]
      lassign [$inst getLocation] left bottom
      $inst setLocation [expr {$left - round(($x - $driver_x) * $scale)}] \
        [expr {$bottom - round(($y - $driver_y) * $scale)}]
      incr moved
    }
    utl::info FLW 907 [format "%s: clock-pin slew %.1f ps at the typical corner, %d registers drawn in to %s" \
      $name $slew $moved [$driver getName]]
    incr drawn $moved
  }
  utl::info FLW 907 "[dict size $leaves] leaf nets over $::env(ECO_CLOCK_PIN_SLEW) ps, $drawn registers drawn in"
}
