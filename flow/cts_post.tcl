# Macro clock pins back on the tree: each joins the leaf of the ungated register
# tree whose driver is nearest to it

set block [ord::get_db_block]

# Leaf nets, found from the clock net through the tree's buffers only, so that no
# macro lands behind a clock gate or an inverter. The tree's dummy loads are buffers
# without an output net.
proc register_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set has_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        set has_registers 1
      } elseif {[string match BUF* [$master getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    if {$has_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

foreach pin $::detached_clock_pins {
  lassign $pin inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf [register_leaves [$block findNet $net_name]] {
    set driver [leaf_driver $leaf]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  if {$best eq ""} {
    utl::error FLW 961 "no register leaf of $net_name for $inst_name/$pin_name"
  }
  lassign $best distance leaf
  $iterm connect $leaf
  utl::info FLW 962 "$inst_name/$pin_name on [$leaf getName], driver [format %.1f [expr {$distance / 1000.0}]] um away"
}

# The scan enable reaches every flop unbuffered, because case analysis holds it constant
# in both modes and repair_design passes over constant nets. It is buffered here with the
# case taken off, and the constraints below set it again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design_helper

# Constraints again over the built tree, so that the port budgets count from the
# registers' mean clock arrival. ORFS has dropped SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(ROV_SDC_FILE)
estimate_parasitics -placement

# Setup repair, then hold repair at both corners to HOLD_SLACK_MARGIN. Hold may use the
# kit's hold buffers, which the platform bars with the other fractional-drive cells: each
# gives the delay of two or three plain buffers, and the scan chains need one on most links.
repair_timing_helper -setup
set hold_buffers [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}]
unset_dont_use $hold_buffers
repair_timing_helper -hold
set_dont_use $hold_buffers
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
