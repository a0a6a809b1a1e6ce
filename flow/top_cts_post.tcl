source [file join [file dirname [info script]] top_clock_procs.tcl]
set block [ord::get_db_block]

# Fanout of the test pins
# Both modes hold scan_en and test_mode by case analysis, which keeps repair away from
# their nets (an OR2x2 behind test_mode drove 87 pins at 1.3 ns of slew in top_route_2),
# so the case is lifted while repair buffers them. Reading the constraints below sets it
# again.
# The repair also buffers the register tree's long branches, which the builder leaves
# unbuffered even with CTS_BUF_DISTANCE set: kept off the clock nets here, it left one
# branch's slew as it was, the balance then aimed at 809 ps in place of 655 ps, and hold
# repair added 6,323 buffers in place of 4,026, which overflowed global routing at the
# shader ports (top_grt_13). The balance below runs after this repair, and the global
# route stage's repair keeps off the clock nets.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design_helper

# Root gates ahead of the tree
# One buffer at the clock entry drives a buffer beside each root gate.
set gate_pins {}
foreach entry $::root_gate_clocks {
  lassign $entry gate_name net_name
  set pin [[$block findInst $gate_name] findITerm CLK]
  $pin connect [$block findNet $net_name]
  lappend gate_pins [get_pins $gate_name/CLK]
}
set port_box [[$block findBTerm clk] getBBox]
set entry_location [list [expr {[$port_box xMin] / 1000.0}] [expr {[$port_box yMin] / 1000.0 - 3}]]
insert_buffer -load_pins $gate_pins -buffer_cell BUFx24_ASAP7_75t_R -location $entry_location \
  -buffer_name root_gate_clk -net_name root_gate_clk_net
foreach entry $::root_gate_clocks {
  set gate_name [lindex $entry 0]
  set box [[$block findInst $gate_name] getBBox]
  insert_buffer -load_pins [get_pins $gate_name/CLK] -buffer_cell BUFx12_ASAP7_75t_R \
    -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]] \
    -buffer_name root_gate_clk -net_name root_gate_clk_net
}

# Balance against the partitions' views
# Each partition's registers are reached at its pin's arrival plus the middle of its
# view's earliest and latest clock tree paths, which stands for their mean, as in the
# timing ECO. At each corner the latest of these and the top's registers sets the
# target, and the others are delayed to it: the partitions at their root gates, and
# the top's own registers ahead of the tree's root buffer. Balancing the views' latest
# paths instead took the common chain to 459 ps, which every port path's hold check
# carries without credit for the shared clock path, and left the ticket unit's
# registers about 100 ps early.
set ::clock_tree_built 1
read_sdc $::env(ROV_SDC_FILE)
estimate_parasitics -placement

proc balance_clocks {round entry_location} {
  set block [ord::get_db_block]
  set refresh {estimate_parasitics -placement}
  foreach corner {slow fast} {
    set registers($corner) [register_arrival $corner]
    set target($corner) $registers($corner)
    foreach pair [root_gates] {
      lassign $pair partition gate
      set master [[$partition getMaster] getName]
      set total($partition,$corner) [expr {[clock_arrival [get_pins [$partition getName]/clk] max $corner] \
        + ([view_clock_tree_path $master $corner max] + [view_clock_tree_path $master $corner min]) / 2.0}]
      set target($corner) [expr {max($target($corner), $total($partition,$corner))}]
    }
  }
  set tree_loads {}
  foreach iterm [[$block findNet clk] getITerms] {
    if {[$iterm isInputSignal] && ![string match root_gate_clk* [[$iterm getInst] getName]]} {
      lappend tree_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $tree_loads] == 0} {
    utl::error FLW 986 "clk drives no tree"
  }
  set probe [lindex $tree_loads 0]
  set targets {}
  foreach corner {slow fast} {
    lappend targets [expr {[clock_arrival $probe max $corner] + $target($corner) - $registers($corner)}]
  }
  set stages [delay_clock_to $tree_loads $probe $targets $entry_location $refresh]
  utl::info FLW 987 [format "round %d, top registers: %s delay stages for %.1f and %.1f ps at the slow and fast corners" \
    $round $stages [expr {$target(slow) - $registers(slow)}] [expr {$target(fast) - $registers(fast)}]]
  foreach pair [root_gates] {
    lassign $pair partition gate
    set pin [get_pins [$gate getName]/CLK]
    set box [$gate getBBox]
    set targets {}
    foreach corner {slow fast} {
      lappend targets [expr {[clock_arrival $pin max $corner] + $target($corner) - $total($partition,$corner)}]
    }
    set stages [delay_clock_to $pin $pin $targets \
      [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]] $refresh]
    utl::info FLW 988 [format "round %d, %s: %s delay stages for %.1f and %.1f ps" $round [$partition getName] \
      $stages [expr {$target(slow) - $total($partition,slow)}] [expr {$target(fast) - $total($partition,fast)}]]
  }

  # aclk delayed to clk
  # The register block's aclk tree is small, so every path between the two clocks would
  # lose the clk registers' latency. Stages at the aclk port bring the aclk registers'
  # mean arrival to clk's.
  set port_box [[$block findBTerm aclk] getBBox]
  set aclk_location [list [expr {[$port_box xMin] / 1000.0 - 3}] [expr {[$port_box yMin] / 1000.0}]]
  set aclk_loads {}
  foreach iterm [[$block findNet aclk] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend aclk_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set probe [lindex $aclk_loads 0]
  set targets {}
  set shifts {}
  foreach corner {slow fast} {
    set shift [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival aclk $corner]}]
    lappend shifts $shift
    lappend targets [expr {[clock_arrival $probe max $corner aclk] + $shift}]
  }
  set stages [delay_clock_to $aclk_loads $probe $targets $aclk_location $refresh aclk]
  utl::info FLW 983 [format "round %d, aclk: %s delay stages for %.1f and %.1f ps" $round $stages {*}$shifts]
}

balance_clocks 0 $entry_location
balance_leaves 15 0.85 {estimate_parasitics -placement}

# Constraints again over the finished tree, so that the port budgets count from the
# registers' mean clock arrival. ORFS has dropped SDC_FILE by this stage.
read_sdc $::env(ROV_SDC_FILE)
estimate_parasitics -placement

# Setup and hold repair at both corners, hold to the margin of HOLD_SLACK_MARGIN
# The shader ports' 1,640 entry registers each need about 100 ps of hold delay against
# their budgets' minimum of 0, which took the resizer past its default limit of buffers
# (RSZ-0060 at 4,277)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/cts_hold_before_repair.rpt
repair_timing_helper -max_buffer_percent 40
detailed_placement

# Balance again after legalization
# The first round's stages read 35 to 80 ps over their targets once the repair's buffers
# were legalized around them (top_grt_8), so each group is brought up once more to the
# latest at each corner, and hold is repaired for what moved.
estimate_parasitics -placement
balance_clocks 1 $entry_location
read_sdc $::env(ROV_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] top_clock_report.tcl]
