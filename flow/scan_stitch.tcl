# Scan stitching by location, on the global placement without pins. Each clock's scan flops are
# cut into stripes across the scan pins' edge, one for each of its chains. A chain runs in from
# the edge through one half of its stripe and back out through the other, so that its scan_in and
# scan_out pins can both stand on that edge. SDFH has only QN, so every chain inverts.

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set chain_clocks [lrepeat $chain_count clk]
if {[env_var_exists_and_non_empty SCAN_CHAIN_CLOCKS]} {
  set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
}
if {[llength $chain_clocks] != $chain_count} {
  utl::error FLW 940 "SCAN_CHAIN_CLOCKS names [llength $chain_clocks] clocks for $chain_count chains"
}

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {net} {
  if {[info exists ::scan_clock_root($net)]} {
    return $::scan_clock_root($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[llength $inputs] == 1 && ![[$inst getMaster] isSequential]} {
      set root [clock_root [[lindex $inputs 0] getNet]]
    }
  }
  set ::scan_clock_root($net) $root
  return $root
}

# Scan flops by clock, each as {name along depth}: along runs parallel to the scan edge, depth
# away from it
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set edge $::env(SCAN_EDGE)
array set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  switch $edge {
    north {set point [list $x [expr {[$die yMax] / $units - $y}]]}
    south {set point [list $x [expr {$y - [$die yMin] / $units}]]}
    east {set point [list $y [expr {[$die xMax] / $units - $x}]]}
    west {set point [list $y [expr {$x - [$die xMin] / $units}]]}
    default {utl::error FLW 941 "SCAN_EDGE is '$edge', expected north, south, east or west"}
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock ni $chain_clocks} {
    utl::error FLW 942 "[$inst getName] is clocked from '$clock', which has no scan chain"
  }
  lappend flops($clock) [list [$inst getName] {*}$point]
}

# One half of a stripe, in bands across it, taken in turn from each end. The band depth
# sqrt(3 A / n) keeps the hops across the half and along its depth about equal.
proc scan_leg {leg outward} {
  if {[llength $leg] < 2} {
    return $leg
  }
  set alongs [lmap flop $leg {lindex $flop 1}]
  set depths [lmap flop $leg {lindex $flop 2}]
  set width [expr {max([tcl::mathfunc::max {*}$alongs] - [tcl::mathfunc::min {*}$alongs], 0.27)}]
  set depth [expr {max([tcl::mathfunc::max {*}$depths] - [tcl::mathfunc::min {*}$depths], 0.27)}]
  set band [expr {sqrt(3.0 * $width * $depth / [llength $leg])}]
  set keyed {}
  foreach flop $leg {
    lassign $flop name along distance
    set index [expr {int($distance / $band)}]
    if {!$outward} {
      set index [expr {-$index}]
    }
    set key [expr {$index % 2 ? -$along : $along}]
    lappend keyed [list $index $key $name]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# Chains of each clock, stripe by stripe along the edge
array set chains {}
foreach clock [lsort -unique $chain_clocks] {
  if {![info exists flops($clock)]} {
    utl::error FLW 943 "no scan flop is clocked from $clock"
  }
  set indices [lsearch -all -exact $chain_clocks $clock]
  set ordered [lsort -real -index 1 $flops($clock)]
  set total [llength $ordered]
  set start 0
  set stripes 0
  foreach index $indices {
    incr stripes
    set end [expr {$stripes * $total / [llength $indices]}]
    set stripe [lrange $ordered $start [expr {$end - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set chains($index) [concat \
      [scan_leg [lrange $stripe 0 [expr {$half - 1}]] 1] \
      [scan_leg [lrange $stripe $half end] 0]]
    set start $end
  }
}

# Drivers left without a load once a scan output leaves the tie-off, back to the tie cell
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] || ![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      return
    }
    lappend drivers $inst
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
}

# Stitching: scan_in[k], SI and QN from flop to flop, scan_out[k]
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $net
  }
  set length 0.0
  set previous ""
  set position 0
  foreach name $chains($index) {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_${index}_$position"]
      $output connect $net
    }
    set box [$inst getBBox]
    if {$previous ne ""} {
      set length [expr {$length + (abs([$box xMin] - [$previous xMin]) + abs([$box yMin] - [$previous yMin])) / double($units)}]
    }
    set previous $box
    incr position
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $net
  if {$tie_net ne "NULL"} {
    remove_dead_drivers $tie_net
  }
  utl::info FLW 944 "Scan chain $index: [llength $chains($index)] flops on [lindex $chain_clocks $index], [format %.0f $length] um from flop to flop"
}
