# Gate buffers (flow/gate_buffers.tcl) with their registers drawn in to them, for the
# ticket unit's word gates (ROV_GATE_BUFFERS_TCL in its config.mk).
#
# ticket_route_3 read 78.2 ps and 66.5 ps of clock-pin slew at the typical corner on two
# words, against 60 ps. Their buffers switched in 20 to 42 ps, and the rest was lost on
# leaf wires of 110 to 120 um to eight flops that placement had set in a ring around the
# buffer, each beside its own data. Words whose flops lay within the gate span
# (ROV_GATE_SPAN, 30 um) all read under 57 ps. So after the buffers go in, each register
# on a gate buffer's net that lies farther than ROV_GATE_REACH um from the buffer moves
# along the line to it, to that distance. The tree stage's detailed placement legalizes
# them, and its repair, which runs after, sees the data wires that grew.
#
# ROV_GATE_REACH   distance in um from a gate buffer within which its registers are held

source [file join [file dirname [info script]] gate_buffers.tcl]

rename insert_gate_buffers insert_gate_buffers_spread

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Draws the registers of every gate buffer's net to within reach um of the buffer.
# Returns the number of registers moved.
proc draw_in_gate_registers {reach_um} {
  set block [ord::get_db_block]
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  set moved 0
  set farthest 0.0
  foreach driver [$block getInsts] {
    if {![string match gate_buf* [$driver getName]]} {
      continue
    }
    # insert_buffer names the gate's side of the buffer gate_net*, and its registers stay
    # on the net that the gate drove
    set net [[$driver findITerm Y] getNet]
    lassign [inst_centre $driver] driver_x driver_y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $driver || ![[$inst getMaster] isSequential]} {
        continue
      }
      lassign [inst_centre $inst] x y
      set distance [expr {hypot($x - $driver_x, $y - $driver_y)}]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance <= $reach} {
        continue
      }
      set scale [expr {1.0 - $reach / $distance}]
      lassign [$inst getLocation] left bottom
      $inst setLocation [expr {$left - round(($x - $driver_x) * $scale)}] \
        [expr {$bottom - round(($y - $driver_y) * $scale)}]
      incr moved
    }
  }
  utl::info FLW 994 [format "%d registers drawn in to within %s um of their gate buffer (farthest was %.1f um)" \
    $moved $reach_um [expr {$farthest / [$block getDbUnitsPerMicron]}]]
  return $moved
}

proc insert_gate_buffers {gate_buffer span_limit split_limit} {
  set gated [insert_gate_buffers_spread $gate_buffer $span_limit $split_limit]
  draw_in_gate_registers $::env(ROV_GATE_REACH)
  return $gated
}
